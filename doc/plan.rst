FM/PM trigger block: specification
==================================

The block ``fmtrig`` is the FM/PM trigger of one receive channel of the
spectrum analyzer's acquisition ASIC. It takes one complex sample per cycle
of the sample clock from the digital downconverter, measures its
phase and instantaneous frequency, removes the carrier offset with a
second-order tracking loop, and runs a set of duration-qualified trigger
units on the result. A trigger pulses ``trig_out``, reports a 64-bit event
record and stops a 6,144-sample pre-trigger capture, which is then read out.
Configuration arrives over an 8-bit register ring on its own 25 MHz clock.
The block is hardened once in IHP SG13G2 and placed twice on the ASIC.
From release 1.5 the same design can also be built as a compact
derivative, which holds the capture in six larger SRAMs in a smaller
outline (see Compact memory configuration and Compact derivative outline).

Ports, registers and the ring packet are specified in the interface
specification (``interface.rst``). This document gives the function, the
clocking and resets, and the physical plan.

Clocks and rates
----------------

=============  ====================  ==========================================
clock          period                use
=============  ====================  ==========================================
``clk``        8.510 ns or 8.000 ns  samples, loop, units, reporter, capture
``ring_clk``   40 ns                 register ring, configuration working copy
=============  ====================  ==========================================

The block is sold in two speed grades from one layout: 117.5 MHz
(8.510 ns) and 125 MHz (8.000 ns). Every function, latency and budget in
ns below is the same in both, and the layout is closed at 8.000 ns. The
clocks are asynchronous and run continuously. In scan shift (mode ``shift``) both run at
40 ns. The block accepts one sample in every ``clk`` cycle with every unit
enabled, so its throughput is 117.5 MS/s or 125 MS/s. ``NUM_UNITS`` sets the number of
trigger units (4 to 12). The hardened block has ``NUM_UNITS`` = 8, the
count that brings the synthesized netlist nearest to the planned 30,000
cells.

Sample pipeline
---------------

The pipeline never stalls. A sample is accepted when ``iq_valid`` is high
at a rising edge of ``clk`` outside reset, and the input register (S0) then
holds it for one cycle. Stage S\ *k* holds the sample *k* cycles later.
``iq_valid`` travels with the data as the sample's valid bit. Registers that
keep state across samples (previous phase, loop, trigger units) change only
on valid samples, unless stated otherwise below.

=====  =================  =================================================
stage  module             work
=====  =================  =================================================
S0     ``iq_input``       input registers (I, Q, valid, overrange)
S1     ``cordic_vec``     fold into the right half-plane
S2-S9  ``cordic_vec``     micro-rotations 0 to 15, two per stage
S10    ``cordic_vec``     rounded phase and magnitude
S11    ``freq_diff``      phase difference f, loop hold decision
S12    ``track_loop``     error e, estimate fe, drift d, residual r, step
S13    ``loop_fanout``    registered copies of e, r, step and hop
S14    ``trig_unit``      window compares
S15    ``trig_unit``      qualification and fire
S16    ``trig_combiner``  trigger register, drives ``trig_out``
=====  =================  =================================================

The latency from the input register to ``trig_out`` is 16 cycles for every
sample: the trigger decision for the sample held in S0 in cycle *t* is on
``trig_out`` in cycle *t* + 16. The limit is 18 cycles.

CORDIC
~~~~~~

All shifts are arithmetic (floor) shifts. x and y are 20-bit signed, z is
18-bit with 2^18 per turn and wraps.

* S1: x = 4I, y = 4Q, z = 0. If I < 0 then x = -4I, y = -4Q and
  z = 2^17 (half a turn).
* S2 to S9: micro-rotation *i* = 0 to 15, rotations 2k and 2k+1 in stage
  S(2+k). If y >= 0 then x' = x + (y >> i), y' = y - (x >> i),
  z' = z + A(i). Otherwise x' = x - (y >> i), y' = y + (x >> i),
  z' = z - A(i). Both right-hand sides use the values before the rotation.
* A(i) = round(atan(2^-i) x 2^18 / 2 pi), so A(0) = 32768. The table is:
  32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5,
  3, 1.
* S10: phase = ((z + 2) mod 2^18) >> 2, 16 bits with 2^16 per turn.
  mag = (x + 4) >> 3, 16 bits unsigned. x stays below 2^19 through every
  rotation (at most 305,250 after rotation 15), so no stage overflows.

Phase difference and hold decision (S11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

f = (phase - phase_prev) mod 2^16, read as a 16-bit signed number, where
phase_prev is the phase of the previous valid sample (0 after reset).

The loop hold bit for the sample is computed here and registered beside f
as ``loop_hold_q``:

    hold = not valid or HOLD or (OVR_HOLD and overrange)
           or (SQ_HOLD and mag < SQUELCH)

HOLD, OVR_HOLD and SQ_HOLD are LOOP_CTRL bits, and SQUELCH is a register.

Tracking loop (S12)
~~~~~~~~~~~~~~~~~~~

fe and d are 24-bit signed with 8 fraction bits in units of f. r is 16-bit,
wraps, and is read as a signed number like f. K1 and K2 are the LOOP_GAIN
fields. sat16 and sat24 clamp to the two's-complement range of 16 and 24
bits. With F = 256 f:

    E   = F - fe                              (25 bits)
    e   = sat16(E >> 8)
    d'  = sat24(d + (E >> K2))
    fe' = sat24(fe + d + (E >> K1))
    r'  = (r + e) mod 2^16

fe and d take fe' and d' when ``loop_hold_q`` is 0, and keep their values
when it is 1. r takes r' on every valid sample. Both estimates use the
previous sample's values, so the loop closes in one cycle.

The loop is built in carry-save form to keep one adder on the path. The
shifted error is formed without the subtraction, from the identity
E >> K = (F >> K) + not(fe >> K) + c, where c is the carry out of the low
K bits of F - fe. fe + d is added beside it, the gain shift is a one-hot
decode of the committed gain, and saturation shares one AND-OR level with
the hold multiplexer, whose only select is the register ``loop_hold_q``.
Every hold term enters that register's input. The results are exactly
those of the equations above.

The frequency step is s = f - f_prev (17 bits), where f_prev is f of the
previous valid sample (0 after reset). step = abs(s), 16 bits unsigned.
hop = valid and step > HOP_THR.

The stage registers e, r', step, hop and valid for the units. fe and d are
the loop state.

Fan-out (S13)
~~~~~~~~~~~~~

``loop_fanout`` registers one copy of e, r, step, hop and valid for each
group of four units (units 0 to 3 use copy 0 and so on). The copies are
equal. They are kept apart only to shorten the wires to the units.

Trigger units (S14, S15)
~~~~~~~~~~~~~~~~~~~~~~~~

Each unit has a type, a direction, a group, two signed thresholds LO and
HI, a hysteresis HYST, a hold count HOLD and an enable (the unit's
registers in the interface specification). The compared value v is:

=========  ================  ===========================================
TYPE       name              v
=========  ================  ===========================================
0          frequency edge    e
1          hop settling      step
2          phase hit         r
3          reserved          the unit never fires
=========  ================  ===========================================

At S14 the unit registers two compare bits (bounds computed in 18 bits):

* inside = LO < v < HI
* wide = LO - HYST < v < HI + HYST
* narrow = LO + HYST < v < HI - HYST
* with DIR = 0: set = inside and keep = wide
* with DIR = 1: set = not inside and keep = not narrow

At S15 a valid sample updates the qualification state (active, count,
fired) as follows, with H = max(HOLD, 1):

* Types 0 and 2: an inactive unit becomes active with count 1 on a sample
  with set. An active unit counts up (saturating at 65,535) on a sample
  with keep, and on a sample without keep it becomes inactive with count 0
  and fired 0.
* Type 1: a sample with hop arms the unit and clears active, count and
  fired. The sample itself does not count. While armed, the unit qualifies
  as above. A fire disarms it and clears active and count.
* The unit fires on the sample whose update brings its count to exactly
  H while it has not fired in this qualification. It then sets fired, so
  it fires once per qualification. HOLD is changed only while the unit is
  disabled or inactive, because a count already past a lowered H never
  fires.
* TYPE and GROUP are changed only while the unit is disabled. A COMMIT
  that changes them on an enabled unit leaves its behaviour undefined
  until the unit has been disabled once.

The fire register is written every cycle: it is 1 for exactly one cycle,
the S15 cycle of the sample that completed the qualification, and 0 in
every other cycle, valid or not. The other state holds through cycles
without a valid sample.

A frequency-edge unit keeps a hop flag. It is set by a sample with hop
while the unit is active (the sample that makes the unit active included),
cleared when the unit becomes inactive, and registered beside the fire.
The event record reports it, and the ECO's hold starts from it.

The enable (the unit's CTRL bit 0 in the committed set) drives the unit's
clock gate. The gate closes one cycle after the enable falls, and that
cycle clears every register of the unit (compare bits, active, count,
fired, armed, hop flag and fire) whether or not a sample is valid. A unit
that is enabled again starts a fresh qualification. Its first sample is
the one that enters S14 at the edge after the COMMIT's load. The sample
that entered S14 at the load edge is not seen, and neither is its hop.
The combiner and the reporter AND each fire with its unit's enable.

Combiner (S16)
~~~~~~~~~~~~~~

trig = OR over units u of (fire[u] and enable[u] and TRIG_MASK[u]),
registered at S16 and driven straight to ``trig_out``. A unit outside the
mask still reports events.

Event reporter
~~~~~~~~~~~~~~

The reporter keeps one pending slot for each unit. Its 48-bit timestamp
counter is 0 after the second rising edge of ``clk`` that follows the rise
of ``rst_n`` and counts up by one at every later edge. The timestamp of an
event is the counter's value in the cycle in which ``trig_out`` carries
the trigger decision of the event's sample (S16), whether or not the unit
is in the mask.

* A fire (ANDed with enable) of the sample in S15 in cycle t reaches the
  reporter in cycle t + 1, with its timestamp, the unit's hop flag, and
  the unit's type and group from the committed set.
* At the end of cycle t + 1 it fills the unit's slot, which is pending
  from cycle t + 2. If the slot is still pending and is not granted in
  cycle t + 1, the fire is lost instead: the slot's lost bit is set and
  the unit's lost count increments, saturating at 255. A slot granted in
  the same cycle is refilled with the new event.
* The output buffer holds four records. In any cycle in which at least one
  slot is pending and the buffer held fewer than four records at the start
  of the cycle, the arbiter grants one slot. The record enters the buffer
  at the end of that cycle and the slot is freed. A record that leaves the
  buffer in a cycle frees its place for the next cycle's grant, not for
  the same cycle's.
* A slot stays pending when its unit is disabled, and is reported.
* The arbiter serves the lowest-numbered group that has a pending slot.
  Within a group it round-robins: it grants the first pending unit of that
  group after the unit it last granted in that group, counting upward and
  wrapping. After reset each group grants its lowest-numbered pending unit
  first. A pending slot competes in the group recorded with its event.
  Groups are ordered at
  fixed priority and units within a group take turns, the hybrid order of
  "Proposal of a Novel Hybrid Arbitration Policy for the Effective Bus
  Utilization Control" (Lee and Yoon, 2010).
* ``evt_valid`` is high while the buffer holds a record, and
  ``evt_data`` is its oldest record. The record leaves at a rising edge at
  which ``evt_valid`` and ``evt_ready`` are both high. Both outputs come
  straight from registers.

A record is {source[15:0], timestamp[47:0]}. Its source field is given in
the interface specification.

Capture
~~~~~~~

The capture buffer is a ring of 6,144 words in twelve 512-word banks. Word
index w is in bank w / 512 at row w mod 512. A word is {I, Q} of one
sample. The capture write stream is the S0 sample delayed by 16 cycles, so
a sample is written in the cycle in which its own trigger decision is at
S16. Only the addressed bank is enabled. The compact derivative maps the
same word indices onto six banks of 1,024 words (see Compact memory
configuration).

``capture_ctrl`` runs these states, taken in sample order over valid
samples (P is the committed POST, clamped to 6,143):

=========  ============================================================
state      a valid sample at the write stage
=========  ============================================================
IDLE (0)   is not written
FILLING 1  is written. After the 6,144th sample since arming, ARMED.
ARMED (2)  is written. If its trigger is set: DONE when P = 0, else POST.
POST (3)   is written. After P samples in POST, DONE.
DONE (4)   is not written. Readout runs.
=========  ============================================================

Arming (a COMMIT with ARM set, applied in IDLE) clears the write index to 0
and enters FILLING. An arm request in any other state is dropped. Triggers
in FILLING and POST do not affect the capture. With P = 0 the triggering
sample is the last word written and the buffer holds it and the 6,143
samples before it. With P > 0 it holds 6,144 - P samples up to and
including the triggering one, and the P after it.

Readout
~~~~~~~

In DONE, ``readout`` reads all 6,144 words, oldest first: from the write
index after the last written word, wrapping. ``rd_last`` marks the last
word, which is the last one written. A word leaves at a rising edge at
which ``rd_valid`` and ``rd_ready`` are both high. The capture returns
to IDLE at the edge after the one at which the last word leaves.

Reads are issued against credits into an 8-entry output buffer beside the
port (the head register and seven words), so no word is lost while
``rd_ready`` is low. A read issued in cycle c is at the bank's pins in
cycle c + 1, and the macro takes it at the end of that cycle. The bank
output register loads at the end of cycle c + 2, the bank select register
at the end of c + 3, and the word is written into the buffer at the end of
c + 4. With the buffer empty it is on ``rd_data`` in cycle c + 5. The first
read is issued in the cycle after DONE is entered, so ``rd_valid`` first
rises 6 cycles after the first cycle in DONE. With ``rd_ready`` held high
the stream then carries one word per cycle.

Compact memory configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact derivative (release 1.5) is this design built with another
memory configuration. It has the same function, ports, registers,
revisions (base and hop hold) and speed grades, and holds the 6,144
capture words in six 1024x32 single-port SRAMs
(``RM_IHPSG13_1P_1024x32_c2_bm_bist``, 416.64 x 336.46 um) behind the
``sram_1024x32`` wrapper, which ties BIST off and ``A_DLY`` to 1 as
``sram_512x32`` does. The design files ``design_compact.json`` and
``design_compact_125.json`` define ``FMTRIG_COMPACT``, which selects the
configuration in ``fmtrig_pkg``, ``capture_ctrl``, ``readout`` and
``fmtrig``, and add ``sram_1024x32`` and ``bank_rule``. The top module
stays ``fmtrig``, so the testbench, coverage and mutants run on the
derivative's RTL. It is built with ``make VARIANT=compact``.

=====================  ==================================  ==============================================
item                   released                            compact derivative
=====================  ==================================  ==============================================
design files           ``design.json``,                    ``design_compact.json``,
                       ``design_125.json``                 ``design_compact_125.json``
SRAMs                  12 x 512x32                         6 x 1024x32
bank of index i        i / 512                             2p + (i mod 2), with pair p = i / 2048
row of index i         i mod 512                           (i mod 2048) / 2
bank read              one cycle                           two cycles
output buffer          8 words (head and 7)                9 words (head and 8)
read credits           8                                   9
sign-off, 8.51 ns      ``fmtrig``, ``fmtrig_eco``          ``fmtrig_compact``, ``fmtrig_compact_eco``
sign-off, 8.0 ns       ``fmtrig_125``, ``fmtrig_125_eco``  ``fmtrig_compact_125``, ``fmtrig_compact_125_eco``
=====================  ==================================  ==============================================

In the derivative the write index and the read index are each a 13-bit
capture index i (0 to 6,143), from which bank and row are decoded into the
bank pin registers. CAP_INDEX shows the same linear index in both
configurations (bank x 512 + row in the released one). In the derivative
consecutive indices are always in different banks, including
2,047 to 2,048 and the wrap from 6,143 to 0. Capture and readout each step
through the indices in order, at most one a cycle, so a bank is accessed
at most every other cycle whatever the pattern of ``iq_valid`` or
``rd_ready``.

The 1024x32 macro reads in 7.25 ns at the slow corner, against 6.38 ns
for the 512x32 (both at the lightest slew and load of their Liberty
tables). Read in one cycle as in the released configuration, the bank
output register would keep about +0.04 ns of setup slack at 8.51 ns and
-0.47 ns at 8.0 ns. Every bank read therefore takes two cycles: the
output register loads at the second edge after the one at which the macro
takes the read. ``A_DOUT`` holds in between, because the bank is not
accessed in the next cycle. The read pipeline is one stage longer:

=======  ===================================  =====================================
cycle    released                             compact derivative
=======  ===================================  =====================================
c        read issued                          read issued
c + 1    at the pins, macro reads at the end  at the pins, macro reads at the end
c + 2    bank read, output register loads     bank read, first cycle
         at the end
c + 3    bank select register loads           bank read, second cycle, output
                                              register loads at the end
c + 4    word written into the buffer         bank select register loads
c + 5    word on ``rd_data``                  word written into the buffer
c + 6                                         word on ``rd_data``
=======  ===================================  =====================================

The buffer holds nine words and the credits are nine, so the stream still
carries one word per cycle whenever ``rd_ready`` is high and loses nothing
while it is low. ``rd_valid`` first rises 7 cycles after the first cycle in
DONE, one cycle later than in the released configuration. Readout order,
data, ``rd_last``, throughput and the trigger latency (16 cycles) are
unchanged.

``bank_rule`` states the access rule as assertions on the bank pin
registers and the output register loads:

* A bank read is never followed by an access (read or write) of the same
  bank in the next cycle.
* Each bank output register loads exactly two cycles after its bank's
  read, and at no other time.

They are checked in every testbench run and proved by the formal check in
``tests/bank_rule``, in functional mode (``test_mode`` low). Synthesis
drops them.

Configuration
-------------

The ring node, the register working copy and the status copy are clocked
by ``ring_clk``. The committed set, which the sample path uses, is held in
shadow registers clocked by ``clk``. Ring writes change only the working
copy, so a multi-register change takes effect in one ``clk`` cycle at
COMMIT.

COMMIT transfer
~~~~~~~~~~~~~~~

* A write to COMMIT copies the working registers and the ARM bit into a
  transfer register in the ``ring_clk`` domain and toggles the commit
  toggle. The transfer register then stays unchanged until the transfer
  ends.
* The sample side synchronizes the toggle with two flip-flops and
  registers it once more. When the registered toggle differs from its acknowledge bit, it loads the
  shadow registers from the transfer register in one cycle, issues the arm
  request if ARM was set, and copies the toggle into the acknowledge bit.
  The capture takes the arm request at the edge after the load, and arms
  if it is in IDLE in the cycle between them.
* The ring side synchronizes the acknowledge bit. The transfer ends when
  it equals the toggle. A transfer ends within 6 ``ring_clk`` cycles of
  the COMMIT write when the sample domain is out of reset.
* A COMMIT that arrives while a transfer is under way is queued (one
  deep, ARM bits ORed) and started when the transfer ends, with the
  working registers as they are then. While the sample domain is out of
  reset, COMMIT writes at least 8 ``ring_clk`` cycles apart each apply
  exactly the registers of their own write.
* XFER_STATUS shows a transfer under way or queued.
* The loop gains K1 and K2 are also held decoded, one-hot, in
  ``gain_k1_select_shadow_q`` and ``gain_k2_select_shadow_q``. They are
  loaded from the transfer register on the same load as the other shadows,
  so a COMMIT reaches the loop on the next sample and the decode is not on
  the loop path. Their names keep them under the COMMIT crossing's bound.

SNAPSHOT transfer
~~~~~~~~~~~~~~~~~

A write to SNAPSHOT toggles the snapshot toggle. The sample side captures
the status (capture state, write index, fe, d, lost counts) into a holding
register in one cycle, clears the lost counts, and acknowledges. A fire
lost in that same cycle counts toward the next snapshot. When the ring side
sees the acknowledge, it copies the holding register into the status
registers. Queuing and timing are as for COMMIT. A ring reset that cuts a
SNAPSHOT after the sample side has captured drops that snapshot, and the
lost counts it cleared are not reported.

Both transfers cross between asynchronous clocks as held data qualified by
a two-stage synchronizer on the toggle. Their paths are bounded by one
``clk`` period.

Resets
------

``rst_n`` resets the sample domain and ``ring_rst_n`` the ring domain. Both
are active low, asserted asynchronously and released through a two-stage
``reset_sync`` in their own domain. The chip releases ``rst_n``
synchronously to ``clk`` (see the integration notes), so that both copies
of the block start their timestamps on the same edge. Each reset is also
synchronized into the other domain.

In the sample domain the RTL gives each region its own synchronizer:

=========================  =============================================
synchronizer               registers
=========================  =============================================
``u_rst_sync_input``       input register, CORDIC
``u_rst_sync_loop``        phase difference, loop, fan-out, arm request
``u_rst_sync_units``       trigger units, combiner
``u_rst_sync_reporter``    event reporter
``u_rst_sync_capture``     capture write control
``u_rst_sync_readout``     readout
=========================  =============================================

All six have the same two stages and take ``rst_n`` directly. Their inputs
are alike, so synthesis merges the six into one (``u_rst_sync_capture``),
and placement builds one reset tree from it for every region. The release of
``rst_n`` is timed from the chip's register into that synchronizer
(recovery), so both copies of the block leave reset on the same edge. A
release that missed that timing could free the two copies a cycle apart,
which is why the recovery of ``rst_n`` is a checked path and not a false
path.

=======================  ==============================================
reset                    effect
=======================  ==============================================
``rst_n`` alone          The sample pipeline, loop, units, reporter
                         (slots, buffer and lost counts), timestamp,
                         capture state and write index, and the readout
                         buffer are cleared. The committed set is kept,
                         because the shadow registers and their load
                         control are outside this reset. A COMMIT or
                         SNAPSHOT whose load falls in the load control's
                         first cycles of the reset (below) is applied
                         whole at that load, but its ARM is dropped and
                         the status of that SNAPSHOT is undefined. Any
                         other COMMIT or SNAPSHOT that arrives or is under
                         way during the reset is applied after it ends.
                         The SRAM contents are kept.
``ring_rst_n`` alone     The ring node and the working registers return to
                         their defaults and queued transfers are dropped.
                         The sample domain stays on its last COMMIT: while
                         its load control sees the ring reset, it blocks
                         loads and copies the synchronized toggles into
                         its acknowledge bits. A COMMIT under way is
                         applied whole, ARM included, or not at all,
                         because the transfer register is never reset.
both together            The committed set returns to its defaults, in
                         addition to the above. The two resets count as
                         together, and return the committed set to its
                         defaults, when they overlap or when one is
                         asserted before the second rising edge of ``clk``
                         after the other is released.
=======================  ==============================================

The load control of both transfers on the sample side reads each reset
through a copy of two flip-flops on ``clk``, so that a reset that falls
inside a cycle never loads part of a set. The copy follows the reset's
synchronizer two rising edges of ``clk`` late, in assertion (three when
the reset falls next to an edge) and in release. After a release of
``rst_n`` by a chip register, loads resume at the fifth rising edge of
``clk``. A load at an edge before the copy shows the reset is performed as
outside it. It takes a whole set, because the transfer registers hold
still until their acknowledge returns.

On the ring side the transfer handshake (toggles, queue flags and the
acknowledge synchronizers) is reset through a copy of ``ring_rst_n`` on
``ring_clk`` in the same way, so that no transfer starts in the middle of
a cycle. It leaves reset two ``ring_clk`` edges after the ring node, before
the node can perform its first packet. A ring reset can still cut a start at the ``ring_clk`` edge at
which it asserts, and change a toggle there. The third register on each
toggle makes the sample side see the ring reset's copy no later than that
change, so the transfer register is never loaded then.

While a reset is asserted, and until it is released, no port of its domain
accepts a transfer: ``iq_valid`` and ``ring_in_frame`` are ignored, and
``trig_out``, ``evt_valid``, ``rd_valid`` and ``ring_out_frame`` are low.
The first sample accepted after ``rst_n`` rises is the one sampled at the
third rising edge of ``clk`` after the rise, the first edge at which the
counter steps from 0 to 1.
Likewise the first ring byte taken after ``ring_rst_n`` rises is the one
sampled at the third rising edge of ``ring_clk`` after the rise.

Minimum reset lengths, with both clocks running:

==========================  ==========================================
reset                       minimum assertion
==========================  ==========================================
``rst_n`` alone             4 ``clk`` cycles
``ring_rst_n`` alone        4 ``ring_clk`` cycles
both (defaults loaded)      both asserted together for 4 ``ring_clk``
                            cycles
==========================  ==========================================

A shorter overlap, or resets that count as together without
overlapping, also load the defaults, but only the lengths above clear
every pipeline and handshake.

At power-up both resets must be asserted together for that time, since the
committed set has no other reset.

Test mode
---------

With ``test_mode`` high the reset synchronizers are bypassed, every clock
gate is open and every SRAM bank is deselected. ``scan_en`` selects scan
shift on the eight chains that the flow stitches between ``scan_in[k]``
and ``scan_out[k]``. In the RTL ``scan_out`` is tied low.

Hop hold (ECO revision)
-----------------------

The ECO revision adds one function after netlist freeze. After a
frequency-edge event that saw a hop, the tracking loop holds fe and d for
a programmed number of valid samples, so that it does not pull on the hop
transient. The count HOP_HOLD (0 to 31) is LOOP_CTRL bits 7 to 3, which
are reserved in the base revision. Everything else is as in the base.

* The start condition in cycle t is that some unit u has its fire register
  set, its enable set and its hop flag set: the S15 cycle of the sample
  that completed a frequency-edge qualification during which a hop was
  seen (DR-8). Only frequency-edge units set the hop flag. TRIG_MASK does
  not take part.
* The start is registered (``hop_start_q``, 1 in cycle t + 1). In cycle
  t + 1 the hold counter (``hop_count_q``, 5 bits) is loaded with the
  committed HOP_HOLD, and holds that value from cycle t + 2.
* In every other cycle, a nonzero counter decrements by one when the
  sample whose hold bit is formed in that cycle is valid, and keeps its
  value otherwise. That sample is the one in S10, which enters S11 with
  its hold bit at the end of the cycle.
* The hold term is ``hop_count_q`` != 0. It is ORed into the input of
  ``loop_hold_q`` beside the base terms, so the first held sample is the
  one in S10 in cycle t + 2 (in S11, with ``loop_hold_q`` set, in cycle
  t + 3). Exactly HOP_HOLD valid samples are held, however many cycles
  without a valid sample fall between them. The residual phase r keeps
  accumulating as in the base.
* A start during a hold reloads the counter with HOP_HOLD, so the hold
  ends HOP_HOLD valid samples after the last start.
* With HOP_HOLD = 0 the counter stays 0 and the revision behaves exactly
  as the base, bit for bit and cycle for cycle.
* A COMMIT that changes HOP_HOLD during a hold leaves the running count
  alone. The new value is used from the next start.
* ``rst_n`` clears ``hop_start_q`` and ``hop_count_q``, so a sample reset
  ends a hold. ``ring_rst_n`` alone leaves the committed HOP_HOLD and a
  running hold unchanged. Both resets together return HOP_HOLD to 0.

The ECO adds 10 ``ring_clk`` flip-flops (the working copy and the COMMIT
transfer register of the field) and 11 ``clk`` flip-flops (the committed
field, the start register and the counter). The loop's hold multiplexer is
unchanged, since its only select is still ``loop_hold_q``.

From release 1.2 the ECO is a metal-only change on the base's spare cells
(see Spare cells). Its changed cones are mapped onto the spare types alone
and each gate is bound to the nearest free spare of its type, the loop's
hold term first. A flip-flop takes a spare of its clock domain whose reset
is already that of its register, or a spare with RESET_B tied where its
register has no reset. An input that the ECO takes leaves its tie cell, and
its antenna diode goes with it to the new net. Constants come from existing
tie nets, and the base's cells whose cones lose their loads stay in place.
No cell of the base is added, removed, resized or moved, fill included, and
only the changed nets are routed again. A rewired net that still breaks an
antenna rule takes the nearest diode of an unused spare input. A net over
the fanout limit of 8 moves its new loads to a buffered copy, or behind a
spare buffer.

The COMMIT crossing's constraints select its registers by name
(``*cfg_xfer*_q*`` to ``*shadow*_q*``). The spare flip-flops beside the
register file are named ``spare_ring_cfg_xfer_q_N`` and those beside the
shadows ``spare_shadow_q_N``, so a transfer bit on either keeps the
crossing's bound, and the ECO revision's crossing entry names the former.

Timing budget
-------------

Budgets are at the slow corner (1.08 V, 125 C) with 5% on-chip variation,
0.25 ns setup uncertainty and scan flip-flops (about 0.54 ns clock to
output and 0.30 ns setup), for the 125 MHz grade. The 117.5 MHz grade has
0.51 ns more on every register path and the same port budgets in ns. Port
delays count from the mean arrival of ``clk`` at the block's registers.

===================================  ==========================================
path                                 budget at 8.000 ns
===================================  ==========================================
I/Q port to the input register       8.0 - 3.0 - 0.25 = 4.75 ns
trigger register to ``trig_out``     8.0 - 3.8 - 0.25 = 3.95 ns
buffer heads to ``evt_*``, ``rd_*``  8.0 - 4.3 - 0.25 = 3.45 ns
``evt_ready``, ``rd_ready`` inward   3.45 ns, at most two logic levels
``rst_n`` to the synchronizers       8.0 - 3.0 - 0.25 = 4.75 ns (recovery)
synchronized reset to its region     about 7.0 ns of wire and buffers
SRAM ``A_DOUT`` to bank register     about 0.98 ns after the 6.45 ns access
loop register to loop register       about 6.5 ns of logic and wire
CORDIC stage                         two micro-rotations, about 6.5 ns
ring ports                           40 - 16 - 0.25 = 23.75 ns
===================================  ==========================================

The loop budget is 8.0 ns less 0.54 ns clock to output, 0.30 ns setup,
0.25 ns uncertainty and about 0.40 ns of derate. The loop's gains come
decoded from registers. Each CORDIC stage forms its second micro-rotation
for both directions and picks one on the first rotation's y sign, so the
sign is not on the adders' path.

In the compact derivative the paths from ``A_DOUT`` to the bank output
registers have a multicycle path of 2 for setup and 1 for hold in the SDC,
because every bank read takes two cycles. That leaves
16.0 - 1.05 x 7.25 - 0.25 = 8.14 ns for setup and wire at 8.0 ns, against
0.14 ns in one cycle. The exception is valid only because ``A_DOUT``
stays stable for both cycles, which the bank access rule guarantees (see
Compact memory configuration).

Sign-off margins at 8.000 ns are +0.05 ns of setup at the slow corner,
+0.10 ns on the worst path into the loop registers, +0.05 ns of hold at
the fast corner, +0.15 ns of recovery in the base revision and +0.05 ns in
the ECO revision, which cannot add a buffer to a reset net, and +0.05 ns of
removal. At 8.510 ns the margins of release 1.2 hold: +0.10 ns of setup,
+0.05 ns of hold and +0.2 ns into the loop.

Floorplan
---------

The die is a 2:1 rectangle, long east-west, sized so that the standard
cells (with scan flip-flops) and the SRAMs fill 53% of the core at the start
of placement. The outline was fixed at that size at the 1.0 freeze. Release
1.3 added 6.3% of logic cells in the same outline and started at 54.1%;
release 1.4 brings the start back under 53% in the same outline (area plan
below). The figures below are from the flow at commit 73ab98e
(``runs/route_first_pass.rst``, pass 2 onward).

===============================  ==========================================
item                             value
===============================  ==========================================
standard cells after scan swap   653,202 um2
SRAMs                            12 x 416.64 x 191.34 um = 956,639 um2
core                             2,474.40 x 1,224.72 um (53.1% used)
die                              2,494.80 x 1,247.40 um
===============================  ==========================================

The RTL is frozen at commit 73ab98e, and with it the outline: a die of
2,494.80 x 1,247.40 um (3.112 mm2) and a core of 2,474.40 x 1,224.72 um.
Later changes to the function go in as ECOs on the routed database. The
clock gates of release 1.1 changed the RTL after the freeze for power
alone (commits 01c7091 and f985470), with the function and the outline
unchanged. The floorplan script now keeps the outline's 324 rows whatever
the netlist's area.

Area plan (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~

Starting utilization is the floorplan's own figure (``floorplan_start.json``):
every standard cell of the scan-swapped netlist, each flop at its scan
flop's area, plus the twelve SRAMs, over the core area, before spares and
placement repair. It is at most 53.0% in the fixed outline, and the
floorplan check (``scripts/check_floorplan.py``) fails above that, with no
lower bound, since the die area goal holds the outline.

The area was measured by unit before anything changed
(``runs/area_1_4.rst``): flops are 55% of the cells' area at the floorplan
(5,465 of them), and 82% of the logic lies more than 1 ns from critical at
8.0 ns, but mapping that logic for area saved nothing, since the area that
ABC's area mapping saves is in the adders near critical. The plan therefore
takes the area where it is:

* Every flop maps to ``sg13g2_dfrbpq_1``, whose scan twin
  ``sg13g2_sdfrbpq_1`` is 63.50 um2 against 68.95 for ``sg13g2_sdfrbp_1``.
  No register uses an inverted output, and the two scan flops' clock to
  output and setup differ by less than 0.02 ns at the slow corner.
* ABC maps for delay with no buffering or sizing; placement repair buffers
  and sizes with the wires known. Its buffers had been counted at the
  floorplan and then reworked.
* The reset nets, which ABC's buffers had split, get a buffer tree built by
  place in the detail placement stage, eight loads a buffer.
* All logic keeps the delay mapping, and the RTL stays frozen.

The synthesized netlist is 32,436 logic cells in 632,133 um2 at the
floorplan, 52.4% of the core (release 1.3: 682,869 um2, 54.1%).

Data flows west to east, so the plan follows it:

* The SRAM field fills the east of the core: three columns of four macros,
  30 um apart in x. The north row is flush with the core's north edge with
  its pins facing south (R0), the south row is flush with the south edge
  with its pins facing north (MX), and the middle rows stand back to back
  (upper MX, lower R0) 10 um apart. Two horizontal channels of
  (1,224.72 - 4 x 191.34 - 10) / 2 = 224.7 um remain, each faced by the
  pin edges of six banks: banks 0 to 5 on one channel and 6 to 11 on the
  other.
* An 80 um strip east of the field joins both channels and holds the
  trigger register, the event buffer and reporter, and the readout select
  and buffer, next to their east-edge pins.
* The logic region west of the field is about 1,065 um wide. The input
  registers sit at the west edge, the CORDIC along the middle band, the
  loop and its fan-out near the centre of the region, the trigger units
  around them, and the capture delay's last stages at the mouths of the
  two channels. The ring node and register file sit below their pins on
  the north edge.
* Every macro has a 20 um halo, and soft blockages across the mouths of
  the 30 um gaps between columns keep the placer from packing logic where
  routes must pass.

Spare cells
~~~~~~~~~~~

The base carries spare cells for the hop hold and for a fix not yet
known, so that either can be made in metal alone. They are inserted after
global placement and before the scan chains are stitched, all under the
prefix ``spare_``, which the scan stage's clean-up of unloaded buffers and
tie cells skips. Spare logic and its tie cells are ``dont_touch``. Each
input that an ECO may take (every logic input and each flip-flop's D) has
a tie cell and an ``sg13g2_antennanp`` diode of its own beside the spare.
Spare flip-flops stay free for the tree builder: each takes its domain's
clock port net before the tree is built, the scan enable of its nearest
neighbour, and joins its domain's chain. RESET_B is wired to the
synchronized reset of the register that the spare stands in for, or tied
where that register has none.

The hop hold's groups hold half again the need of each type found by
mapping its cones onto the spare types (runs/spares_base.rst; redone on the
release 1.4 netlists, where the ring side's cones take more NAND2), placed on a
spiral around the centroid of the registers they serve, with buffers and
delay cells for long nets and hold.

===========  ==============================  ==============================================
group        centred on                      cells
===========  ==============================  ==============================================
ring side    ``u_ring_regs`` global working  8 flops with the ring reset, 8 without; 101 NAND2,
             and transfer registers          35 AOI21, 29 INV, 26 NOR2, 15 MUX2, 12 OAI21,
                                             2 ``buf_4``, 1 ``buf_8``, 2 delay cells
shadows      ``u_config_shadow`` global      8 flops without reset; 8 AOI21, 8 INV, 8 OAI21,
             shadows                         2 ``buf_4``, 3 delay cells
loop         ``u_track_loop.loop_hold_q``    9 flops with the sample reset; 12 NOR2, 11 INV,
                                             9 NAND2, 8 AOI21, 8 OAI21, 2 XNOR2, 2 XOR2,
                                             2 ``buf_4``, 1 ``buf_8``, 3 delay cells
trigger      the units' hop flags            20 NAND2, 3 NOR2, 1 ``buf_4``
units
reserve      a 140 um grid                   a cluster at each point: 1 flop with its
                                             neighbours' synchronized reset, INV, NAND2,
                                             NOR2, MUX2, one of AOI21, OAI21, XOR2, XNOR2,
                                             and a ``buf_4`` (release 1.3)
===========  ==============================  ==============================================

The reserve grid covers the standard-cell area. A grid point inside an
SRAM or its halo moves to the nearest free edge of the halo, which puts
clusters at the channel mouths, and a point with no register within
100 um is dropped. Every register is then within about 100 um of a
cluster. Spares are budgeted in counts, not as a share of the logic cells
(release 1.4): the reserve clusters follow the reach rule, and the hop
hold's groups its mapped need. In all the base of release 1.4 has 1,036
spare logic cells, 117 of them the reserve clusters' buffers, and 150 spare
flip-flops (117 reserve clusters), with 2,209 tie cells and 2,193 diodes
(run ``signoff_release_clean_1_4_a``); the base of release 1.3 had 888 and
149 (116 clusters). Spares go in after the floorplan's utilization figure
is taken, so they do not count toward it.

The hop hold patch maps to 207 spare cells (120 patch cells and 21 flops)
on the netlists of release 1.4, against 153 (108 patch cells) in release
1.3 and 113 in release 1.2, and the groups above hold them. The ECO also takes spare buffers for its
own wiring: an input that lands more than 200 um from a weak driver moves
behind the free spare buffer nearest that driver. The reserve clusters'
buffers are there for that: with buffers only in the hop hold's groups,
trial ``p6eco`` found none near the driver of a rewired ``sg13g2_nor4_1``
net, which was left at 3.26 ns of slew at the slow corner.

Pins are placed by edge: I/Q centred on the west edge, ``clk`` and
``rst_n`` on the south edge at the southwest corner, the scan ports on the
south edge in the west half, the ring on the north edge in the west half,
and ``trig_out``, the event port and the readout port on the east edge.
On the east edge the readout pins are centred on the north channel, the
event pins on the south channel and ``trig_out`` is at mid height.
Signals route on Metal1 to Metal5.

Compact derivative outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact derivative's outline is drawn by the same rule: a 2:1
rectangle, long east-west, in whole rows of 3.78 um, with 10.08 um (x) and
11.34 um (y) between die and core, at 53% starting utilization by the
floorplan's own figure (``floorplan_start.json``, as in the area plan).
The core is as wide as the die less the margins, rounded down to whole
sites of 0.48 um. To leave room for the netlist changes that closure
brings, the outline is the smallest one that leaves at least 8,000 um2 of
cell area below 53.0% for the derivative's first scan-swapped netlist,
and it is fixed from then on. That netlist had 607,180 um2 of standard
cells and 6 x 416.64 x 336.46 um = 841,096 um2 of SRAMs, 1,448,276 um2 in
all.

====  =======================  =======================  ===========  ==============
rows  die (um)                 core (um)                start        room below 53%
====  =======================  =======================  ===========  ==============
308   2,373.84 x 1,186.92      2,353.44 x 1,164.24      52.86%       3,908 um2
309   2,381.40 x 1,190.70      2,361.12 x 1,168.02      52.51%       13,377 um2
====  =======================  =======================  ===========  ==============

308 rows leave less than 8,000 um2, so the outline has 309 rows: a die of
2,381.40 x 1,190.70 um (2.836 mm2) and a core of 2,757,835 um2, 8.9%
smaller than the released die of 2,494.80 x 1,247.40 um (3.112 mm2). The
die limit of the derivative is 2,890,000 um2, and the floorplan check
fails above 53.0% as for the released block.

The floorplan keeps the released data flow, with one channel in place of
the released two and six macros in place of twelve in four rows:

* The six SRAMs fill the east of the core in three columns, 30 um apart,
  against the 80 um east strip. Pair p (banks 2p and 2p + 1) is in column
  p, counted west to east. The even bank is in the south row, flush with
  the core's south edge and mirrored (MX) so that its pins face north. The
  odd bank is in the north row, flush with the north edge with its pins
  facing south (R0).
* All six pin edges face one central channel of
  1,168.02 - 2 x 336.46 = 495.10 um. The output registers and drivers of
  each bank sit in the first rows in front of its pins.
* The capture write registers sit at the channel's west mouth. The
  readout, the event reporter and the output buffers sit at its east end
  and in the east strip.
* The logic region west of the field is
  2,361.12 - 80 - 3 x 416.64 - 2 x 30 = 971.2 um wide, about 950 um clear
  of the halos (about 1,065 um in the released floorplan). It holds the
  same units in the same order.
* Every SRAM has a 20 um halo.

Pins follow the released rules on every edge. On the east edge the
readout pins are in the north half and the event pins in the south half of
the channel's mouth, and ``trig_out`` is at mid height. The clock enters
at the southwest corner, and each SRAM's clock pin hangs on the leaf net
of its bank's clock gate, as in the released block.

The derivative carries both revisions. Its base has spare cells by the
rules above, and the hop hold is a metal-only change on them, tried on
the first base with spares before that base is closed.

Clocking
--------

``clk`` enters at the southwest corner, and the farthest sinks are the
SRAMs in the northeast, about 3.5 mm away by Manhattan distance. A buffered
trunk with the default width and spacing runs from the pin to a root near
the sinks' centroid, and the tree builder works below it with leaf
clusters of at most 7 sinks (Liberty's fanout limit is 8, and one slot is
kept for the ECO's flops). Each SRAM's clock pin hangs on the leaf net of
its bank's clock gate, through two ``sg13g2_buf_4`` beside the gate and an
``sg13g2_buf_8`` tap beside the pin, so that it follows the bank's data
registers, which the gate clocks through a buffer and a leaf buffer
(release 1.4; up to 1.3 the tap hung on the nearest register-tree net, and
in trial ``v2`` of 1.4 that put the south banks' SRAMs up to 0.64 ns after
their data registers and failed a read). Once the tree is built, two
corrections follow (release 1.3). A branch buffer with a load more than 400 um away moves to the
centroid of its loads when that brings its farthest load at least 100 um
nearer: the tree builder legalizes a branch point inside the SRAM field into
the nearest channel, and in run ``signoff_release_clean_1_3_b`` one such
buffer in the north channel drove leaf buffers spread over 800 um of the
south channel, which made the south channel's registers the latest and the
skew 0.77 ns at the slow corner. And a register that the tree builder hung
on a branch net beside buffers gets a leaf buffer of its own, since such
registers were the earliest.
``ring_clk`` has its own small tree in the north-west.

The tree builder balances its branches on its own estimates, so its skew
moves with the placement: the first routed build of release 1.4 had
0.844 ns at the slow corner, with one level-1 branch of 1,113 registers
about 0.6 ns ahead of the latest sinks. A clock balance stage after the
post-route repair (release 1.4) reads the arrivals on the extracted layout
and puts ``sg13g2_buf_4`` at the input of each highest branch whose
earliest sink is more than 0.45 ns before the clock's latest sink and which
has room to move by what it needs, then routes the new nets. The hold fix
works on that stage's extraction, at the slow and fast corners.

The insertion delay must be at most 3.0 ns and the skew at most 0.6 ns at
every corner, over every register and SRAM clock pin. Port budgets count
from the mean arrival of ``clk`` at the block's registers, so the chip must
launch the I/Q samples and capture the outputs on a clock balanced against
that arrival (see the integration notes).

The leaf buffers are ``sg13g2_buf_4``: a leaf drives at most seven clock
pins within about 50 um, near 30 fF. The tree builder ignores that choice
below the clock gates, so every leaf there that drives registers only is
changed from ``sg13g2_buf_16`` to ``sg13g2_buf_4`` once the tree is built
(release 1.2). The upper levels keep the tree builder's choice of
``sg13g2_buf_4`` to ``sg13g2_buf_16``.

Clock gates
~~~~~~~~~~~

Besides the bank output gates (twelve, or six in the compact derivative)
and the eight trigger unit gates, register groups that load rarely are
clocked through gates of their own (release 1.1). Every gate is the clock
gate wrapper, an ``sg13g2_slgcp_1`` whose test enable is ``test_mode``. A gate's enable is formed from
registers only, never from a port, because the gate samples it ahead of its
registers. Each gated group keeps its load condition at the D inputs, so
the gate only saves the clock and decides nothing that a port sees. With
``test_mode`` high every gate is open, the registers still hold by their
load conditions, and scan shift reaches every flip-flop. A gate in front of
registers with an asynchronous reset is also open while that reset is
asserted, as a copy of two flip-flops on the gate's clock shows it, so
that the enable never changes inside a cycle.

No gate clocks more than 38 registers, so that a gated branch has one
level of leaf buffers below its gate, as a bank gate has. Each gate is
placed at the centre of its registers before the tree is built.

==============================  ============  ================  ==========================================
registers                       clock         gates, registers  gate open when
==============================  ============  ================  ==========================================
unit shadows                    ``clk``       2 a unit, 38+32   COMMIT pending (synchronized toggle not
(``u_config_shadow.g_unit``)                                    equal to its acknowledge) or ring reset
status holding registers        ``clk``       5, 16 to 32       SNAPSHOT pending
event slots                     ``clk``       2 a unit, 30+24   the unit's arrival register set, or reset
(``u_event_reporter.g_slot``)
event output buffer             ``clk``       2 an entry,       a grant (push), a record waiting
(``u_event_reporter.g_entry``)                34+24             (``evt_valid``), or reset
unit working registers          ``ring_clk``  2 a unit, 38+32   the ring node's registered write term with
(``u_ring_regs.g_unit``)                                        an address in the group's range
                                                                (offsets 0 to 4, 5 to 8), or ring reset
unit transfer registers         ``ring_clk``  2 a unit, 38+32   a COMMIT write's registered term or a
(``u_ring_regs.g_xfer``)                                        queued COMMIT, with no transfer busy
status copy                     ``ring_clk``  5, 16 to 32       end of a SNAPSHOT, or ring reset
==============================  ============  ================  ==========================================

The global shadows (68 registers) stay on the free tree, because they
launch the worst paths into the loop registers and the bank enables.
The global working and transfer registers, the ARM bits, the timestamp,
the lost counts and the handshake registers are free as well. ``evt_ready``
and ``ring_in_frame`` come from ports with outside budgets, so they only
select next states and reach no gate.

Power
-----

The grid has Metal1 rails, horizontal Metal5 straps (2.2 um, in pairs at
a 90.72 um pitch, centred between rails) and vertical TopMetal1 straps
(4 um, in pairs at a 75.6 um pitch). The TopMetal1 straps are the block's
supply pins. Nothing is drawn on TopMetal2, which belongs to the chip. Each
SRAM gets Metal5 straps across its upright Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``), joined to TopMetal1. The static drop must be
at most 3% per rail, analysed with feed points where the chip's TopMetal2
straps cross the block's TopMetal1 straps.

Scan
----

Flip-flops are swapped to ``sg13g2_sdfrbpq_1`` (``sg13g2_sdfrbp_1`` up to
release 1.3) before the power grid is built, and stitched by location after global placement into eight chains:
chains 0 to 6 for the ``clk`` domain and chain 7 for the ``ring_clk``
domain, so no chain crosses a clock domain and none ends on a synchronizer's
first stage. The SRAMs are in no chain. Shift runs at 40 ns on both clocks
with ``scan_en`` and ``test_mode`` high.
