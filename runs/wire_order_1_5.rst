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

Commit 1c77689, with the step moved before the final database is written
in ef88df7 (below). Before ``extract_parasitics``, ``extract_as_signoff``
writes the database in memory to a file, and
``scripts/wire_order_repair.py`` orders a copy of every wire in OpenROAD's
Python, lists the nets whose pins end in more than one tree, and for each
tries the same statements in other orders (each segment moved to the front
in turn, then the list reversed) until the ordering joins the pins. The
extraction session re-encodes those nets from the generated Tcl. The
shapes, vias and patches do not change, and ``spef_split_nets.py`` still
stops the flow if a net comes out in pieces.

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

Sign-off extracts the database
------------------------------

Run ``signoff_release_clean_1_5_c`` (``make signoff`` of 1c77689) repaired
net11726 at every extraction of the released flow, and the flow's SPEF had
every net joined. Sign-off's parasitics check still failed on net11726 at
every corner:

.. code-block:: text

   1 of 46076 loaded nets have no or partial parasitics (unrouted or open?): net11726

Sign-off does not read the flow's SPEF. It runs its own extraction on
``final.odb`` (``parasitics/slow_1p08V_125C.tcl`` in its run folder), and
the database still held the router's encoding, because 1c77689 re-encoded
the wires only in the extraction session's memory.

Commit ef88df7 moves the repair into its own step, ``repair_wire_order``,
which the final stage runs before it writes ``final.odb`` and
``final.def``, and which every extraction still runs first. We ran the new
final stage by hand on run ``c``'s released ``5_4_hold_fix.odb`` and then
the extraction as sign-off's script makes it on the new ``final.odb``:

===========================================  ===============  ================
released base                                run ``c``        ef88df7
===========================================  ===============  ================
nets split in ``final.odb``'s encoding       1 (net11726)     0
sign-off's extraction of ``final.odb``       net11726 split   every net joined
``final.def`` against run ``c``                               first two
                                                              statements of
                                                              net11726 swapped
===========================================  ===============  ================

Net11726's 35 statements are equal as a set to the router's. The same
final stage on run ``c``'s compact base and compact ECO databases, which
have no split net, wrote ``final.odb``, ``final.def``, ``final.v`` and
``final.spef`` equal byte for byte (the SPEF's date line aside) to run
``c``'s.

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
