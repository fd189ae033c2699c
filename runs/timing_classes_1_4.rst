Path classes at 8.000 ns, release 1.4
=====================================

Sign-off's endpoint table under ``fmtrig_125`` grouped by path class with
``scripts/path_classes.py`` (``--period 8.0 --sdc constraints/func.sdc``),
before and after: release 1.3 from run ``signoff_release_clean_1_3_e``
(commit da21d4a), release 1.4 from run ``signoff_release_clean_1_4_a``
(commit d238137), each from that run's ``build/signoff/fmtrig_125``. The
depth column is not filled (``--depth`` was not given). Slacks in ns.

Release 1.3
-----------

Setup and recovery at slow_1p08V_125C, func mode, sign-off's endpoint table of run ``signoff_release_clean_1_3_e``

====================================== ======== ===== ======= ======= ========= ============================================================
class                                     worst depth failing  < 0.05 endpoints worst path
====================================== ======== ===== ======= ======= ========= ============================================================
reset release                            +0.617     -       0       0      4190 u_rst_sync_capture.rst_out_q/Q -> u_readout.store_q[124]/RESET_B
loop register to loop register           +6.233     -       0       0        43 u_track_loop.drift_q[22]/Q -> u_track_loop.drift_q[23]/SCD
configuration into the loop              +0.959     -       0       0         3 u_config_shadow.gain_k1_select_shadow_q[10]/Q -> u_track_loop.estimate_q[22]/D
other paths into the loop                +0.313     -       0       0        50 u_freq_diff.freq_q[15]/Q -> u_track_loop.estimate_q[20]/D
configuration, other paths               +0.758     -       0       0      1097 u_config_shadow.g_unit[2].window_shadow_q[36]/Q -> g_unit[2].u_trig_unit.keep_q/D
other paths into the bank enables        +1.891     -       0       0        26 u_capture_ctrl.state_q[2]/Q -> u_capture_ctrl.enable_pin_q[1]/D
evt_ready to the output registers        +0.271     -       0       0       223 evt_ready -> u_event_reporter.g_entry[2].entry_low_q[12]/D
rd_ready to the output registers         +0.800     -       0       0        45 rd_ready -> rd_data[0]_reg/D
event reporter                           +0.937     -       0       0      1528 u_event_reporter.pending_q[0]/Q -> evt_data[34]_reg/D
SRAM read                                +0.464     -       0       0       384 g_bank[0].u_sram.u_macro/A_DOUT[9] -> u_readout.g_bank[0].data_q[9]/D
CORDIC stage                             +0.501     -       0       0       897 u_cordic_vec.vector_q[95]/Q -> u_cordic_vec.vector_q[152]/D
other                                    +0.643     -       0       0      8298 u_rst_sync_capture.rst_out_q/Q -> u_event_reporter.g_slot[3].u_low_gate.u_cell/GATE
====================================== ======== ===== ======= ======= ========= ============================================================

Hold and removal at fast_1p32V_m40C, func mode

====================================== ======== ======= =========
class                                     worst  < 0.05 endpoints
====================================== ======== ======= =========
reset release                            +0.263       0      4184
loop register to loop register           +0.164       0        83
configuration into the loop              +0.233       0         1
other paths into the loop                +0.141       0        12
configuration, other paths               +0.086       0      1632
other paths into the bank enables        +0.123       0        26
evt_ready to the output registers        +0.157       0        22
rd_ready to the output registers         +0.174       0        11
event reporter                           +0.091       0      1718
SRAM read                                +2.040       0       384
CORDIC stage                             +0.107       0       898
other                                    +0.079       0      7024
====================================== ======== ======= =========


Release 1.4
-----------

Setup and recovery at slow_1p08V_125C, func mode, sign-off's endpoint table of run ``signoff_release_clean_1_4_a``

====================================== ======== ===== ======= ======= ========= ============================================================
class                                     worst depth failing  < 0.05 endpoints worst path
====================================== ======== ===== ======= ======= ========= ============================================================
reset release                            +1.008     -       0       0      4191 rst_n -> u_rst_to_ring.rst_out_q/RESET_B
loop register to loop register           +6.203     -       0       0        33 u_track_loop.drift_q[23]/Q -> u_track_loop.drift_q[14]/SCD
configuration into the loop              +6.591     -       0       0         4 u_config_shadow.status_xfer_drift_q[23]/Q -> u_track_loop.drift_q[1]/SCD
other paths into the loop                +0.636     -       0       0        59 u_freq_diff.freq_q[2]/Q -> u_track_loop.estimate_q[1]/D
configuration, other paths               +0.521     -       0       0       967 u_config_shadow.g_unit[1].window_shadow_q[36]/Q -> g_unit[1].u_trig_unit.keep_q/D
other paths into the bank enables        +0.694     -       0       0        26 u_capture_ctrl.state_q[1]/Q -> u_capture_ctrl.enable_pin_q[5]/D
evt_ready to the output registers        +0.680     -       0       0       224 evt_ready -> u_event_reporter.g_entry[2].entry_low_q[33]/D
rd_ready to the output registers         +0.268     -       0       0        45 rd_ready -> rd_data[29]_reg/D
event reporter                           +0.999     -       0       0      1483 u_event_reporter.blocked_q[3]/Q -> u_event_reporter.g_entry[2].entry_high_q[13]/D
SRAM read                                +0.442     -       0       0       384 g_bank[4].u_sram.u_macro/A_DOUT[25] -> u_readout.g_bank[4].data_q[25]/D
CORDIC stage                             +0.436     -       0       0       885 u_cordic_vec.vector_q[225]/Q -> u_cordic_vec.vector_q[289]/D
other                                    +1.062     -       0       0      8483 u_rst_sync_capture.rst_out_q/Q -> u_config_shadow.g_unit[2].qualify_shadow_q[1]/D
====================================== ======== ===== ======= ======= ========= ============================================================

Hold and removal at fast_1p32V_m40C, func mode

====================================== ======== ======= =========
class                                     worst  < 0.05 endpoints
====================================== ======== ======= =========
reset release                            +0.362       0      4185
loop register to loop register           +0.194       0        80
configuration into the loop              +0.165       0         4
other paths into the loop                +0.165       0        12
configuration, other paths               +0.095       0      1640
other paths into the bank enables        +0.203       0        26
evt_ready to the output registers        +0.295       0         5
rd_ready to the output registers         +0.247       0        10
event reporter                           +0.091       0      1685
SRAM read                                +2.127       0       384
CORDIC stage                             +0.131       0       890
other                                    +0.071       0      7074
====================================== ======== ======= =========


The classes near critical in 1.3 moved little: the CORDIC stage went from
+0.501 to +0.436 ns and the SRAM read from +0.464 to +0.442 ns; the worst
path into the loop rose from +0.313 to +0.636 ns, reset release from
+0.617 to +1.008 ns (the reset trees) and ``evt_ready`` from +0.271 to
+0.680 ns. ``rd_ready`` to the output registers fell from +0.800 to
+0.268 ns and is now the worst class. In the first routed build of 1.4
(trial ``w1``, before the clock balance stage) it was +0.443 ns and the
SRAM read +0.792 ns: the stage moved early branches later, which raised
the mean clock arrival of the port registers that the port budgets count
from (2.100 to 2.265 ns at the slow corner, sign-off's clocks check),
while the ``rd_data`` registers stayed where they were, and it moved the
SRAM clocks later against their data registers.
