Extraction of net11726 in two pieces
====================================

Run ``signoff_release_clean_1_5_b`` failed sign-off's parasitics check in
all four sign-offs of the released configuration on one net, net11726
(``place11726/X`` to eight inputs). The SPEF had three of its pins
(``_29704_/A2``, ``_29643_/A1``, ``_29598_/C``) in a group of their own,
which no resistor joined to the driver, though sign-off's routing check
passed and the DEF shows every shape touching. Rerouting the net in
place gave the same wire and the same split. Since 882e30b the flow stops
at such an extraction (``scripts/spef_split_nets.py``).

Cause
-----

We read the net's wire in the run's final database. The router writes each
wire as a list of unconnected statements (one segment, one via or one
patch each). Before it extracts, OpenRCX orders every wire into a tree with
odb's ``orderWires``, and the SPEF's resistors follow that tree. Run on
the database from OpenROAD's Python, ``orderWires`` gave net11726 two
trees. The second begins at ``_29704_/A2`` and holds the Metal2 segment
from (2328000, 375900) to (2328000, 380100), whose lower end lies on the
Metal2 point where the first tree has its junction (the Via1 onto
``_29630_/A2``, the Via2 to the west and the segment from the south all
meet there). The shapes are joined, and only the ordering missed the
connection.

The split depends on the order of the statements alone. With the same
shapes re-encoded in another order, ``orderWires`` gave one tree:

==================================================  =====
statements of net11726, as re-encoded               trees
==================================================  =====
router's order                                      2
router's order, every patch (RECT) left out         2
router's order, the Via1 at (2328000, 375900) left  1
out (a probe only, since it removes a shape)
segment to (2328000, 380100) moved to the front     1
segment from (2328000, 371280) moved to the front   1
that segment first and the one to (2328000,         2
380100) second
==================================================  =====

Fix
---

Commit 1c77689. Before ``extract_parasitics``, ``extract_as_signoff``
writes the database in memory to a file, and
``scripts/wire_order_repair.py`` orders a copy of every wire in OpenROAD's
Python, lists the nets whose pins end in more than one tree, and for each
tries the same statements in other orders (each segment moved to the front
in turn, then the list reversed) until the ordering joins the pins. The
extraction session re-encodes those nets from the generated Tcl. The
shapes, vias and patches do not change, the database on disk keeps the
router's encoding, and ``spef_split_nets.py`` still stops the flow if a
net comes out in pieces.

We ran ``flow/extract.tcl`` of 1c77689 by hand on a copy of the run's
final database:

.. code-block:: text

   wire_order_repair: 46076 routed wires, 1 split by the ordering: net11726
   [INFO RCX-0045] Extract 46076 nets, 290886 rsegs, 290886 caps, 411972 ccs
   spef_split_nets: every net's pins are joined in test.spef

=======================================  ===============  ===============
extraction of the run's final database   before           after
=======================================  ===============  ===============
nets split by the ordering               1 (net11726)     0
RC segments; capacitance nodes           290886; 290887   290886; 290886
``spef_split_nets.py``                   fails            passes
=======================================  ===============  ===============

Net11726's resistors are the same 14 values, now in one tree, with node 63
renamed 41. No other net's section of the SPEF changed, and three coupling
capacitors name the renamed node. On the other final databases of the
run, the script finds net11726 in the released ECO revision and no net in
the compact derivative's base or ECO revision.

Not checked
-----------

- The script tries at most one order per segment and the reversed list. A
  net that none of them joins stops the flow with its name. It has not
  happened on these databases.
- The repair follows ``orderWires`` as OpenROAD 26Q2 builds it. Whether
  the extractor's own call orders exactly as the script's does is judged
  by ``spef_split_nets.py`` after every extraction, not by the script.
- The cause inside ``orderWires`` was narrowed to the statement order, and
  not traced further in its source.
