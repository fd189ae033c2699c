Power grid: Metal5 straps against the rail via stacks
=====================================================

The first power grid runs on the full floorplan stopped in pdngen::

   [WARNING PDN-0178] Remaining channel (10.0800, 48.9200) - (840.0000, 68.2600) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Every reported channel was a band of about five rows around one pair of
horizontal Metal5 straps. The rails connect to TopMetal1 through via stacks
that pass Metal5, and a strap close to a rail blocks the stack's Metal5 pad.
pdngen's ``-offset`` places the strap centre, so the first straps sat 0.3 um
off a rail edge rather than in the middle of the gap between two rails.

Each 2.2 um strap is now centred in a rail gap (offset 12.5 rows, pitch 24
rows, 1.58 um between the VDD and VSS straps). That left 0.57 um to each rail
and removed every channel on the provisional netlist.

With the full netlist the die grew, and the same error came back in the east
strip only::

   [WARNING PDN-0178] Remaining channel (2379.3600, 389.1200) - (2439.3600, 835.6000) on Metal1 for nets: VDD, VSS

The strip's rows are cut off from the rest of the grid by the SRAM field and
its halo (60 um of rows), and the TopMetal1 pitch of 75.6 um, counted from
the west edge, put no strap pair there. The TopMetal1 offset is now counted
back from the east edge so that the last pair always lands in the strip.

.. list-table::
   :header-rows: 1

   * - run
     - Metal5 strap
     - TopMetal1 offset
     - result
   * - first
     - 2.2 um, centre 0.3 um from a rail edge
     - 13.6 um
     - PDN-0179, 20 channels
   * - centred
     - 2.2 um, centred in a rail gap
     - 13.6 um
     - clean on the provisional netlist
   * - full netlist
     - centred
     - 13.6 um
     - PDN-0179 in the east strip
   * - east offset
     - centred
     - from the east edge
     - clean, ``check_power_grid`` connected on VDD and VSS

Static IR drop has not been analysed yet.
