FM/PM trigger block: interface specification
============================================

This is what is seen at the ports and registers of ``fmtrig``. The function
behind them is in the specification (``plan.rst``). All buses are
little-endian (bit 0 is the least significant) and multi-byte registers
place their low byte at the lower address.

Ports
-----

Every port except the clocks and resets is synchronous to the clock named
in its row. Budgets count from the mean arrival of that clock at the
block's registers (see the integration notes).

================== ===== ========== ======== =========================================
port               dir   width      clock    meaning
================== ===== ========== ======== =========================================
``clk``            in    1                   sample clock, 8.510 ns
``rst_n``          in    1          clk      sample-domain reset, active low
``iq_i``           in    16         clk      in-phase sample, two's complement
``iq_q``           in    16         clk      quadrature sample, two's complement
``iq_valid``       in    1          clk      sample present in this cycle
``iq_ovr``         in    1          clk      sample was clipped upstream
``trig_out``       out   1          clk      trigger pulse, one cycle per trigger
``evt_valid``      out   1          clk      event record available
``evt_data``       out   64         clk      event record
``evt_ready``      in    1          clk      the record is taken at this edge
``rd_valid``       out   1          clk      capture word available
``rd_last``        out   1          clk      this word is the last of the capture
``rd_data``        out   32         clk      capture word {I[15:0], Q[15:0]}
``rd_ready``       in    1          clk      the word is taken at this edge
``ring_clk``       in    1                   register ring clock, 40 ns
``ring_rst_n``     in    1          async    ring-domain reset, active low
``ring_in``        in    8          ring_clk ring byte from the upstream node
``ring_in_frame``  in    1          ring_clk ``ring_in`` belongs to a packet
``ring_out``       out   8          ring_clk ring byte to the downstream node
``ring_out_frame`` out   1          ring_clk ``ring_out`` belongs to a packet
``scan_en``        in    1          clk      scan shift enable (0 in functional use)
``test_mode``      in    1          static   test mode (0 in functional use)
``scan_in``        in    8          clk      scan chain inputs
``scan_out``       out   8          clk      scan chain outputs
================== ===== ========== ======== =========================================

The event and readout ports are valid/ready interfaces. A transfer takes
place at a rising edge of ``clk`` at which valid and ready are both high.
Once valid is high it stays high, with the same data, until the transfer.
Ready may be held low for any time without loss.

Readout of a capture starts when the capture state becomes DONE (with
POST = 0, in the cycle after ``trig_out`` carries the trigger that ends the
capture). Counting the first cycle in DONE as cycle 0, ``rd_valid`` first
rises in cycle 6. While ``rd_ready`` is high the words then follow one per
cycle.

Event record
------------

============== ====== ==================================================
bits           field  meaning
============== ====== ==================================================
``[47:0]``     TIME   timestamp of the triggering sample (``clk`` cycles)
``[53:48]``    --     0
``[54]``       LOST   one or more later fires of this unit were lost
                      while the record was pending
``[55]``       HOP    frequency-edge unit: a hop occurred during the
                      qualification (0 for other types)
``[57:56]``    GROUP  the unit's group
``[59:58]``    TYPE   the unit's type
``[63:60]``    UNIT   unit number, 0 to ``NUM_UNITS`` - 1
============== ====== ==================================================

Ring packet
-----------

A packet is three consecutive bytes with the frame bit high on each:
header, address and data. Packets are separated by at least one cycle with
the frame bit low.

=========  ======  =====================================================
byte       bits    meaning
=========  ======  =====================================================
header     [7]     CONSUMED, set by the node that performed the packet
header     [6:5]   command: 00 write, 01 read, 10 and 11 reserved
header     [4:0]   HOP, the number of nodes still to pass
address    [7:0]   register address
data       [7:0]   write data, or read data on return
=========  ======  =====================================================

Each node forwards every byte and frame bit with one ``ring_clk`` cycle of
delay. On the header of a write or read packet that is not yet consumed,
a node with HOP = 0 forwards the header with CONSUMED set and performs the
packet, and a node with HOP > 0 forwards it with HOP - 1. Consumed headers
and reserved commands are forwarded unchanged. The performing node of a
read replaces the data byte with the register's value as it forwards it.
It performs a write in the cycle after the data byte, and only if the frame
bit is then low, so a frame of any other length than three bytes is never
written. The master takes a packet as performed only if it returns as
exactly three bytes with CONSUMED set. A packet cut short by a reset
upstream, or restarted by the master, is therefore dropped, and the master
sends it again. The first byte that a node takes after its reset is
handled as a header, so the rest of a frame cut by the release is
handled as a frame of its own. The rest of a cut three-byte packet is too
short to be performed.

Registers
---------

Working registers are written over the ring and take effect in the sample
path at the next COMMIT. Status registers are read-only and show the sample
domain as it was at the last SNAPSHOT. Reserved bits and unused addresses
read as 0 and ignore writes.

Global registers
~~~~~~~~~~~~~~~~

=========  ===========  ======  =======  ===============================================
address    name         access  reset    fields
=========  ===========  ======  =======  ===============================================
0x00       ID           R       0x46     block identifier
0x01       UNITS        R       N        ``NUM_UNITS``
0x02       COMMIT       W       --       [0] ARM: arm the capture with this commit,
                                         reads as 0
0x03       SNAPSHOT     W       --       any write requests a status snapshot
0x03       XFER_STATUS  R       0x00     [0] COMMIT_BUSY, [1] SNAPSHOT_BUSY,
                                         [2] SAMPLE_RESET (sample domain in reset),
                                         1 from the second rising edge of
                                         ``ring_clk`` after the fall of ``rst_n``
                                         until the fourth after its rise, each
                                         one edge later for a change next to
                                         an edge
0x04       LOOP_CTRL    RW      0x00     [0] HOLD, [1] OVR_HOLD, [2] SQ_HOLD,
                                         [7:3] reserved in the base revision,
                                         HOP_HOLD in the ECO revision
0x05       LOOP_GAIN    RW      0xA4     [3:0] K1, [7:4] K2
0x06-0x07  HOP_THR      RW      0xFFFF   step above which a sample is a hop
0x08-0x09  SQUELCH      RW      0x0000   magnitude below which SQ_HOLD holds
0x0A-0x0B  TRIG_MASK    RW      0x0FFF   [11:0] units that drive ``trig_out``
0x0C-0x0D  POST         RW      0x0000   [12:0] post-trigger samples, above
                                         6,143 taken as 6,143
=========  ===========  ======  =======  ===============================================

Status registers
~~~~~~~~~~~~~~~~

=========  ===========  ======  ===============================================
address    name         reset   fields
=========  ===========  ======  ===============================================
0x10       CAP_STATE    0x00    [2:0] capture state (0 IDLE to 4 DONE)
0x11-0x12  CAP_INDEX    0x0000  [12:0] capture write index
0x13-0x15  LOOP_FE      0       loop estimate fe, 24 bits signed
0x16-0x18  LOOP_DRIFT   0       loop drift d, 24 bits signed
0x20+u     LOST(u)      0x00    fires of unit u lost since the previous snapshot,
                                saturating at 255
=========  ===========  ======  ===============================================

Status registers return to 0 on a ring reset and are loaded at the end of
each SNAPSHOT transfer.

Unit registers
~~~~~~~~~~~~~~

Unit u (0 to ``NUM_UNITS`` - 1) occupies addresses 0x40 + 16u to
0x48 + 16u. Addresses of absent units read as 0.

=======  =====  =======  ===========================================================
offset   name   reset    fields
=======  =====  =======  ===========================================================
0x0      CTRL   0x00     [0] ENABLE, [1] DIR (0 inside, 1 outside), [3:2] TYPE,
                         [5:4] GROUP, [7:6] reserved
0x1-0x2  LO     0x8000   lower threshold, signed
0x3-0x4  HI     0x7FFF   upper threshold, signed
0x5-0x6  HYST   0x0000   hysteresis, unsigned
0x7-0x8  HOLD   0x0001   samples to qualify (0 is taken as 1)
=======  =====  =======  ===========================================================

Shared resources and ordering
-----------------------------

These are the outcomes where requests can meet on one register, slot,
buffer or transfer.

* Several units fire on one sample: each fills its own slot. Records leave
  in the reporter's order: lowest group first, round-robin within a group.
* A unit fires while its slot is pending and not granted in that cycle:
  the new event is lost. The pending record gets LOST set and LOST(u)
  counts it. If the slot is granted in that cycle, the new event takes the
  slot and nothing is lost.
* ``evt_ready`` held low: the buffer fills, then slots fill, then later
  fires are lost and counted. No record that entered the buffer is lost.
* ``rd_ready`` held low: reads stop when credits run out and resume when
  words leave. No word is lost and the order is kept.
* COMMIT beside a register write: the ring carries one packet at a time.
  A COMMIT applies the working registers as written by every packet
  performed before it. A write after the COMMIT waits for the next one,
  unless the COMMIT is queued: a queued COMMIT takes the working registers
  as they are when it starts.
* A ring write during capture or readout changes only the working copy. A
  COMMIT during capture changes the trigger settings from its load cycle
  on. The post-trigger count used is the one in force when the triggering
  sample is written. Readout is not affected.
* ARM in any state but IDLE, including during readout, is dropped. The
  other settings of that COMMIT are applied.
* A COMMIT or SNAPSHOT while a transfer of the same kind is under way is
  queued (one deep) and started when it ends. A COMMIT during a pending
  SNAPSHOT, or the reverse, proceeds independently.
* A register read returns the working copy for working registers and the
  last snapshot for status registers.
* Reset during a transfer between the clocks: see the reset table in the
  specification. In short, a COMMIT is applied whole or not at all, a
  ring reset alone changes the committed set only by completing a COMMIT
  already under way, and a COMMIT or SNAPSHOT that meets a sample reset is
  performed after that reset, unless its load falls in the first two or
  three cycles of the reset.

Compact derivative
------------------

The compact derivative of release 1.5 is ``fmtrig`` built with six
1024x32 SRAMs in place of twelve 512x32 (specification, compact memory
configuration). Its ports, registers, ring packet and event record are
those above, and so are the reset behaviour, the trigger latency
(16 cycles) and the readout's order, data, ``rd_last`` and throughput. A
chip sees these differences:

* The read pipeline is one cycle longer, so ``rd_valid`` first rises in
  cycle 7 after DONE instead of cycle 6, counted as above. From the first
  word on the stream is as in the released block.
* Every bank read takes two cycles inside the block. No port, register
  or handshake changes with it. CAP_INDEX shows the same linear capture
  index, although a given word sits in another bank and row.
* The block's own SDC times the paths from the SRAM outputs to the bank
  output registers over two cycles (multicycle 2, hold 1). A chip that
  times the block flat, from its netlist and SPEF, must take that SDC,
  since those paths fail in one cycle at 8.0 ns.
* The die is 2,381.40 x 1,190.70 um (2.836 mm2) instead of
  2,494.80 x 1,247.40 um. The pins are on the same edges by the same
  rules, so their coordinates move with the outline. On the east edge the
  readout pins are in the north half and the event pins in the south half
  of the mouth of the one channel between the SRAM rows, and ``trig_out``
  is at mid height.
* The hand-off views are built with ``make VARIANT=compact`` into a folder
  of their own (``build/fmtrig_compact/views``). The cell is named
  ``fmtrig`` in both configurations, so a chip reads the views of the one
  it takes and never both.
* The scan chains are the same eight with the same ports, but they are
  stitched on the derivative's own netlist, so their lengths and the
  patterns differ.

The derivative is signed off as ``fmtrig_compact`` and
``fmtrig_compact_eco`` at 8.51 ns, and as ``fmtrig_compact_125`` and
``fmtrig_compact_125_eco`` at 8.0 ns. The ECO revision adds HOP_HOLD in
LOOP_CTRL bits 7 to 3 exactly as in the released block.
