run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
flow_pdn_channels,2026-12-25,e4ce6f5,2_3_pdn,,,,,,,pdngen PDN-0179 until Metal5 straps were centred between rails and TopMetal1 was counted from the east edge
flow_first_placement,2026-12-25,e4ce6f5,3_3_detail_place,-1.638,-89.347,-0.291,0,,634292,first full netlist; tracking loop worst; 15 chained rebuffer cells on the loop path
flow_first_placement_rebuffers,2026-12-25,e4ce6f5,3_3_detail_place,-1.181,-56.695,-0.291,0,,632536,chained rebuffers removed and setup repaired again without buffering; loop still worst
place_delay_mapping_9_units,2026-12-25,b22bd18,3_3_detail_place,0.206,0.000,-0.256,0,,713890,ABC mapped for delay without dc2 and with no generic ABC pass; NUM_UNITS 9 trial (31720 logic cells)
place_delay_mapping,2026-12-25,b22bd18,3_3_detail_place,0.039,0.000,-0.291,0,,675187,same mapping with NUM_UNITS 8 (30326 logic cells); loop slack +0.681 ns
cts_first_tree,2026-12-25,30d32d0,4_1_cts,0.150,0.000,0.040,,,,clock pin buffer and 300 um buffer distance and SRAM taps on leaf-parent nets; placement estimate of insertion 2.74 ns against 3.33 ns for the first build
route_pass1,2026-12-25,30d32d0,6_final,0.439,0.000,0.026,0,0,746560,extracted; loop +1.291 ns; 2998 pins over the slew limit on two tie nets; shift rst_n path -1.640 ns (fixed in shift.sdc)
route_pass2,2026-12-25,73ab98e,6_final,0.147,0.000,-0.022,0,0,,a tie cell per load and port buffers; hold missed at SRAM data inputs at slow; 83 slew pins on the test_mode tree
route_pass3,2026-12-25,73ab98e,6_final,0.242,0.000,0.062,0,0,775667,test_mode tree repaired at placement and hold margin 0.12 ns; loop +1.124 ns; 3 SRAM inputs and one 465 um net over the slew limit
route_pass4,2026-12-25,73ab98e,6_final,0.051,0.000,-0.100,0,0,,repair_design with 400 um max wire length at global route (862 buffers); hold -0.100 ns at one SRAM data input at slow and clock skew 0.808 ns; dropped and pass 3 kept
signoff_second_pass,2026-12-25,9bf8303,6_final,0.026,0.000,0.024,0,0,775670,make signoff from a clean checkout in 52 min; SIGNOFF OPEN with electrical pending; clk skew 0.894 ns over 0.6 ns
route_pass5,2026-12-25,3682465,6_final,0.381,0.000,0.076,0,0,770180,bank registers and clock gates at their SRAM pin edges; post-route repair with the kit's extraction; signoff run: clk skew 0.318 ns; 14 SRAM address and data inputs over slew and 5 bank registers over 300 fF
route_pass6,2026-12-25,3682465,6_final,0.025,0.000,0.071,0,0,,a driver of its own at every SRAM input and 500 um wire limit at placement; SRAM inputs clean; one 480 um o21ai net over slew; event reporter arbiter 0.03 ns after clock trunks were routed again
route_pass7,2026-12-25,7cebbe1,6_final,0.028,0.000,0.071,0,0,,post-route setup margin 0.25 ns and a buffer beside each driver left over slew; electrical clean; clock trunks routed again in the post-route round cost the event reporter 0.2 ns
route_pass8,2026-12-25,7cebbe1,6_final,0.225,0.000,0.084,0,0,787627,clock trunk on the default rule so the post-route round leaves it alone; signoff run --record: SIGNOFF PASS; clk skew 0.530 ns; IR 0.19%
eco_layout,2026-12-25,52b75aa,6_final,0.231,0.000,0.084,0,0,789926,"hop hold ECO on route_pass8: 21 flops and 81 logic cells added, 10 removed, 0 moved; signoff run --record on fmtrig_eco: SIGNOFF PASS"
release_base,2026-12-25,52b75aa,6_final,0.225,0.000,0.084,0,0,787627,"signoff run --release on fmtrig (route_pass8): SIGNOFF PASS, 30 passed"
release_eco,2026-12-25,4dd04ce,6_final,0.231,0.000,0.084,0,0,789926,"signoff run --release on fmtrig_eco: SIGNOFF PASS, 31 passed"
signoff_release_clean,2026-12-25,cd518b6,6_final,0.225,0.000,0.084,0,0,787627,make gds final then make signoff-base and make signoff-eco from a clean checkout: both SIGNOFF PASS with every own check; base final.def identical to route_pass8
cts_leaf_buffers,2026-12-25,0bc249c,4_1_cts,,,,,,,release 1.0 placement; tree before repair at placement parasitics; clock power (OpenSTA default activity) 18.6 mW with the default sg13g2_buf_16 leaves and 10.9 mW with sg13g2_buf_4 leaves; insertion 3.123 and 3.166 ns; buf_2 leaves 9.4 mW and 3.206 ns
power_pass1,2026-12-25,01c7091,6_final,0.254,0.000,0.047,0,0,782530,RTL of 01c7091 and the flow of fc6f3a1 except the post-route order; clock gates on rarely loaded groups; buf_4 leaves; hold at tree stage to zero; post-route hold before setup; sign-off: 41.2 mW; hold +0.047 ns on bank 10 A_DIN after setup repair sized up drivers; clk skew 0.486 ns; 804 delay cells
power_pass2,2026-12-25,fc6f3a1,6_final,0.254,0.000,0.056,0,0,782754,"power_pass1 from detail route with setup before hold at post-route and a 0.08 ns hold margin; sign-off: 41.18 mW; hold +0.056 ns; clk skew 0.488 ns; 818 delay cells; DRC and LVS clean; its sign-off failed gatesim, size and equiv only because its folder held no synthesized netlist, and record"
eco_power_pass1,2026-12-25,4d3ccca,6_final,0.254,0.000,0.055,0,0,,hop hold ECO on power_pass1: 21 flops 81 logic 10 tie cells added; 8 removed; 0 moved; new flops on free clk and ring_clk leaves (flow's report)
record_1_1,2026-12-25,ad99d24,6_final,0.254,0.000,0.056,0,0,782754,make gds final then make signoff-base and signoff-eco with SIGNOFF_FLAGS=--record from a clean checkout: both SIGNOFF PASS (41.18 and 40.46 mW); reset_xcheck failed to compile ring_regs (fixed in f985470)
signoff_release_clean_1_1,2026-12-25,afc17ad,6_final,0.254,0.000,0.056,0,0,782754,make signoff-base and make signoff-eco from a clean checkout of afc17ad: both SIGNOFF PASS with every own check; ECO setup +0.254 ns hold +0.057 ns
spares_pass1,2026-12-26,dc78e13,6_final,0.262,0.000,0.046,0,0,,first base with spares (flow of dc78e13 before its tie net names and spare reset choice); 762 spare logic cells 147 spare flops 1768 ties 1752 diodes; 600 gated clock leaves to sg13g2_buf_4; flow's report: hold +0.046 ns on bank 10 A_DIN
eco_metal_trial1,2026-12-26,dc78e13,6_final,0.219,0.000,0.046,0,0,,metal-only hop hold on spares_pass1: 134 spares bound; signoff --only: frozen equiv crossings could not read the netlist (tie cell and net of one name); antenna 4 nets; parasitics 1482 tie nets partial; slack and electrical pass; with nets renamed in copies frozen and equiv pass and crossings fails on two loop spares reset from rst_n
spares_pass2,2026-12-26,dc78e13,6_final,0.225,0.000,0.088,0,0,803766,tie nets renamed; spare resets from synchronized nets; hold fix stage put 29 delay cells on endpoints under 0.09 ns; signoff: every check but clocks (two reserve spare flops 229 ps of clock slew at typ on a leaf net 740 um long) and record; 42.27 mW
eco_metal_pass2,2026-12-26,dc78e13,6_final,0.174,0.000,0.087,0,0,803766,metal-only hop hold on spares_pass2: 135 spares used 2 spare diodes moved for antennas; signoff: frozen (0 added removed moved) equiv crossings antenna slack pass; fails clocks (base's two spare pins) and record; 41.48 mW
spares_pass3,2026-12-26,168d46a,6_final,0.225,0.000,0.088,0,0,,"spares_pass2 from its post-route database with the hold fix stage giving the two slow clock pins a leaf buffer; signoff --only clocks,slack pass; the trial ECO on it found the kept 740 um clock net over the antenna ratio at the new buffer (fixed in a3fbd23)"
signoff_release_clean_1_2,2026-12-26,a3fbd23,6_final,0.225,0.000,0.088,0,0,803870,make signoff SIGNOFF_FLAGS=--record in a clean checkout (started at d486625 and moved to a3fbd23 before the hold fix stage): base SIGNOFF PASS 42.28 mW skew 0.536 ns insertion 2.473 ns 30 delay cells and 2 clock leaf buffers in the hold fix; metal-only ECO SIGNOFF PASS 41.49 mW setup +0.227 hold +0.087 with 0 cells added removed or moved and 135 spares used; every own check passed on both; make views and views-eco written
measure_1_2_base,2026-12-26,eecd205,6_final,-0.285,,0.088,0,,,signoff --only timing of fmtrig_125 on the 1.2 base layout (clean build of a3fbd23): failing classes reset release -0.197 configuration into the loop -0.166 evt_ready -0.119 event reporter -0.285 CORDIC -0.080 (runs/timing_classes_1_3.rst)
measure_1_2_eco,2026-12-26,eecd205,6_final,-0.283,,0.087,0,,,signoff --only timing of fmtrig_125_eco on the 1.2 ECO layout: as the base with recovery -0.247 and the ring reset's load control into the unit shadows -0.095
t1,2026-12-26,3e3a419,5_1_global_route,-0.26,-1.43,0.00,0,,,8.0 ns flow with regional reset synchronizers and one-hot gain shadows only (old CORDIC and reporter): worst class CORDIC; reset release +0.76 at global route
t2,2026-12-26,dfccc2a,6_final,0.405,0.000,0.037,0,,,all 1.3 RTL with the precedence matrix reporter: global route -0.08 / -0.24 ns; signoff --only timing at 8.0 ns setup +0.405 hold +0.037 (15 new clock leaf buffers on unit shadows cost the shift hold paths 0.05 ns after routing); 8.51 ns setup +0.915
t3,2026-12-26,dfccc2a,6_final,0.430,0.000,0.089,0,,,worktree of dfccc2a with an uncommitted reporter: as t2 but the grant precomputed into one-hot registers instead of the matrix: global route -0.10 / -1.59 ns with evt_ready -0.08; signoff --only timing at 8.0 ns setup +0.430 hold +0.089; not kept
p4,2026-12-26,49dc4e4,6_final,0.405,0.000,0.090,0,,,t2 from its post-route database with the hold fix sizing up three clock leaves instead of 15 leaf buffers: clk skew 0.492 ns insertion 2.452 ns (check_clock_tree PASS); view SDC of both grades written
t2c,2026-12-26,06a5f2c,6_final,0.403,0.000,0.089,0,,,metal-only ECO on p4: 151 spares used with 7 spare buffers for long wires; signoff --only timing of fmtrig_125_eco setup +0.403 hold +0.089 and of fmtrig_eco +0.913; frozen equiv crossings antenna routing placement structure pass; skew 0.491 ns
signoff_release_clean_1_3_a,2026-12-26,06a5f2c,6_final,,,,0,,,clean checkout: base flow built; four-state reset check failed to compile in Icarus (reporter blocked_next[u][v] and a parameter member); stopped during its sign-offs
signoff_release_clean_1_3_b,2026-12-26,d1d978f,6_final,0.263,0.000,,0,,,clean checkout of the Icarus-compatible RTL 23f3610: every path class passes at 8.0 ns but clk skew 0.774 ns at slow (own check) and two spare clock pins at 151.9 ps typical (signoff clocks) in both grades; ECO stage stopped on a net over the fanout limit
p6eco,2026-12-26,5f452de,6_final,,,,0,,,"ECO stage of 5f452de on the base of signoff_release_clean_1_3_b: one base load follows to the fanout buffer; 181 spares used with 3 spare buffers for fanout and 4 for long wires; signoff of fmtrig_125_eco --only timing frozen equiv antenna: frozen equiv antenna slack pass; electrical fails (17 pins of one net at 3.257 ns slew, slow); clocks fails (the base's two spare pins)"
p6eco_2,2026-12-26,5f452de,6_final,,,,0,,,"p6eco with a trial long-wire rule at 100 um and nets ordered by added wire (not committed): 3 buffers for long wires, then no free spare buffer within 200 um of 28 weak drivers including the failing net _06431_; the base needs more spare buffers"
p8,2026-12-26,5f452de,6_final,,,,0,,,hold fix of 5f452de (0.225 ns slow-corner limit) on the post-route database of signoff_release_clean_1_3_b: 5 leaves resized and 6 leaf buffers; skew still 0.774 ns; signoff clocks still 151.9 ps at typical on spare_reserve_22_q_0; the limit went back to 0.24 ns
p8b,2026-12-26,c191b86,6_final,0.263,0.000,0.094,0,,,hold fix judging clock pins at typical as well (140 ps) on the post-route database of signoff_release_clean_1_3_b: 4 leaves resized and 8 leaf buffers including spare_reserve_22_q_0; signoff --only clocks slack electrical under fmtrig_125 all pass; clk skew still 0.775 ns (own check fails)
p9,2026-12-26,16dd386,4_1_cts,,,,,,,tree stage rerun on the placement of signoff_release_clean_1_3_b with a buffer every 150 um instead of 300 (not committed): tree-stage skew estimate 1.37 ns against 1.40 (latency 2.40 to 3.78 ns); no help for the south channel's late registers
q1,2026-12-26,7090e01,4_1_cts,0.12,,,,,,tree stage on the placement of signoff_release_clean_1_3_b with a tap buffer for each clk region (west block; south and north channels) and the SRAM taps hung after the tree (not committed): 70 delay buffers; tree-stage arrival spread 0.66 ns but latest arrival 3.57 ns (1.19 and 3.43 in run B); SRAMs of banks 1 and 4 fed from nets 880 and 792 um away
q3,2026-12-26,7090e01,5_2_detail_route,-0.11,-1.080,0.08,0,,,region taps as q1 with each SRAM tap put on the clock net before the tree and a buf_4 in each reserve cluster (not committed; run from the global placement of run B): 108 delay buffers; own clock check on the routed database fails: clk skew 0.675 ns and insertion 3.192 ns at slow; region medians 2.78 to 2.90 ns but each region's own spread 0.34 to 0.47 ns; setup and hold figures are the global-route stage's
q5,2026-12-26,7090e01,4_1_cts,0.09,,,,,,every branch buffer of clk moved to its loads' centroid and registers on branch nets given a leaf buffer (not committed): tree-stage spread 0.99 ns; the west block's registers 0.25 ns later than in run B; a first try with repair_clock_nets after the moves hung the SRAM of bank 2 on a repair net 4.58 ns late (-1.33 ns on its read path); stopped in detailed routing
q7,2026-12-26,7090e01,4_1_cts,0.19,,,,,,only branch buffers whose loads all lie in the other channel moved (not committed): two moved; tree-stage spread 1.01 ns with the south channel's late tail unchanged (a north-channel buffer drove leaves spread over 800 um of the south channel); stopped in global routing
q8,2026-12-26,bd6cff1,6_final,0.313,0.000,0.079,0,,,branch buffers with a load over 400 um away moved to their loads' centroid when that brings the farthest load 100 um nearer (19 moved) and 165 registers on branch nets given a leaf buffer; run from the global placement of signoff_release_clean_1_3_b with a buf_4 in each reserve cluster; flow's final report at 8.0 ns; own clock check passes: clk skew 0.583 ns and insertion 2.645 ns at slow (0.774 and 2.663 in run B); sign-off's clocks check under fmtrig_125 fails on one window shadow register 700 um from its leaf at 155 ps (typical)
q8b,2026-12-26,bd6cff1,6_final,,,,0,,,hold fix of q8 rerun with sinks over 300 um from their leaf driver given a leaf buffer whether or not the driver is sized up (4 registers): sign-off's clocks check under fmtrig_125 passes; own clock check unchanged (skew 0.583 ns)
q8beco,2026-12-26,9052dd8,6_final,,,,0,,,ECO of 9052dd8 on the base of trial q8b (reserve clusters with a buf_4): 3 fanout and 26 long-wire buffers; 21 long wires left for want of a free spare buffer within 200 um; sign-off's electrical check under fmtrig_125_eco fails: the sg13g2_nor4_1 net _06431_ with two spare inputs 146 and 157 um away at 3.134 ns of slew (slow; limit 2.507) and _06456_ at 2.585 ns; slack passes
q8beco2,2026-12-26,9052dd8,6_final,,,,0,,,ECO with a slew rule ahead of the distance rule (nets with new inputs on weak drivers estimated on placement parasitics over 1.4 ns get their new inputs behind the nearest free spare buffer): 7 slew buffers (_06431_ estimated 2.16 ns); sign-off's electrical and slack checks under fmtrig_125_eco pass
signoff_release_clean_1_3_e,2026-12-26,da21d4a,6_final,0.271,0.000,0.079,0,0,,"make signoff SIGNOFF_FLAGS=--record in a clean checkout, 149 minutes: SIGNOFF PASS of fmtrig (setup +0.781 ns at 8.51 ns), fmtrig_125 (+0.271 ns at 8.0 ns), fmtrig_eco (+0.775 ns) and fmtrig_125_eco (+0.265 ns); hold +0.079/+0.078 ns; recovery +0.617/+0.590 ns at 8.0 ns; clk skew 0.583 ns, insertion 2.645 ns; power 44.5/47.2 mW base, 43.7/46.4 mW ECO; every own check passed; release 1.3"
x1,2026-12-26,6620ffb,1_synth,,,,,,671024,"synthesis of the 1.3 RTL at 8.0 ns with the 1.3 script less ABC's buffer, upsize and dnsize: the same mapping (32,724 logic cells) without its 1,624 buffers; 11,786 um2 less; 53.71% starting utilization (area counted with flops at the scan flop's area)"
x2,2026-12-26,6620ffb,1_synth,,,,,,623906,"synthesis trial: the whole netlist mapped for area (dc2 and &nf -R 1000, no buffering): 52.16%, but the CORDIC and loop adders lose their delay structure (AR-4), not pursued"
D3,2026-12-26,6620ffb,1_synth,,,,,,627994,"synthesis trial: dc2 ahead of the delay mapping (&nf -D 8000): 52.29%; dc2 rebalances the Kogge-Stone adders for area, which 1.0 found 1 ns slower on the loop, not pursued"
y2,2026-12-26,6620ffb,1_synth,,,,,,671839,"synthesis trial (AR-4): logic outside the input cones of the 944 endpoints under 1.5 ns of setup slack in the placed 1.3 database mapped for area, the rest for delay, no buffering: 40% of the gate-level cells mapped for area, 53.74%, 815 um2 more than x1; area mapping of the logic with slack saves nothing"
y3,2026-12-26,6620ffb,1_synth,,,,,,672434,"synthesis trial: the logic of the low-slack units (ring registers, shadows, readout, capture control; by source file) mapped for area: 53.76%, no saving"
v0,2026-12-26,7d76b01,3_3_detail_place,0.114,0.000,-0.141,0,,746079,"flops mapped to sg13g2_dfrbpq_1 and no ABC buffering: 52.40% starting utilization (632,133 um2 of cells); placement against the 1.3 base at the same stage (+0.237 ns, loop +0.794, 784,360 um2): worst is now the recovery of the capture region's reset, +0.11 ns (1.3 +0.53), through a chain of 15 sg13g2_buf_1 that the placer's repair built; loop +0.653; congestion 22.30% against 23.04%"
v1,2026-12-26,7d76b01,3_3_detail_place,,,,,,,"repair_design -buffer_gain 4.0 in place of the reset chains: stopped with EST-0104 (inconsistent parasitics state), not pursued"
v2,2026-12-26,899e352,3_3_detail_place,0.239,0.000,-0.141,0,,751566,"reset trees built by place (two nets of 3,377 and 837 loads, 662 chained buffers removed, three levels of sg13g2_buf_4): recovery +3.47 ns at placement, worst +0.239 (1.3 +0.237), loop +0.653; after the tree stage the SRAM read of bank 5 misses setup by 0.07 ns: the south taps hang on register-tree nets at 2.93 to 3.04 ns while the bank data registers are at 2.39 to 2.51 ns (1.3: 2.83 and 2.68 to 2.82)"
v3,2026-12-26,f419165,4_1_cts,-0.31,-40.13,,,,,"SRAM taps chosen by estimated arrival inside a window from the earliest register to the bank's data registers: the tree's arrivals before the later tree edits put most taps on nets 800 to 1,800 um away; worse, not kept"
v4,2026-12-26,f419165,4_1_cts,0.08,0.000,0.000,,,,"each SRAM clock hung on its bank gate's leaf net through two sg13g2_buf_4 at the gate and the sg13g2_buf_8 tap: SRAM clocks 0.17 to 0.20 ns before their data registers, read slack +0.80 to +0.84 ns at the tree stage (1.3: +0.38 to +0.72); worst after the tree stage's repair +0.08 ns, on evt_ready into the reporter (1.3: +0.21)"
w1,2026-12-26,8b593ce,6_final,0.365,0.000,0.077,0,,,"first routed build of the 1.4 flow (SRAM clocks on their bank gate's leaf net): sign-off's timing passes under fmtrig_125 (setup +0.365 ns, hold +0.077 ns, recovery +1.181 ns, removal +0.408 ns) and fmtrig (+0.875 ns); the own clock tree check fails: clk skew 0.844 ns at slow (SRAM of bank 0 at 1.79 ns to the reporter's time_high_q at 2.68 ns), 0.717 ns among registers alone; the level-1 branch clkbuf_1_0_1_clk_regs reaches its 1,113 registers between 1.90 and 2.02 ns (1.3: 0.583 ns, registers 2.04 to 2.65 ns)"
w2,2026-12-26,8b593ce,6_final,0.266,0.000,-0.080,0,,,"working tree on 8b593ce; branch balance inside the hold fix stage, two rounds, on the post-route extraction with the new buffers' wires unrouted: 24 buffers; the flow's final report has hold -0.080 ns at slow and -0.021 ns at fast on the data inputs of the SRAM of bank 3, whose tap moved later by three buffers; 228 delay cells"
w3,2026-12-26,8b593ce,6_final,0.283,0.000,-0.127,0,,,"working tree on 8b593ce; clock balance as a stage of its own before the hold fix, routed and extracted, two rounds: clk skew 0.592 ns at slow and insertion 2.841 ns, now at the reporter's slot 5 registers, which the second round moved from the earliest sinks to the latest; the hold fix, judging the fast corner only, left the SRAM data inputs of bank 3 at -0.127 ns at slow; 310 delay cells"
w4,2026-12-26,8b593ce,6_final,0.191,0.000,0.023,0,,,"working tree on 8b593ce; clock balance in one round, a branch moved when it has room for 0.15 ns of its move; hold fix at the slow and fast corners, one delay cell an endpoint: clk skew 0.660 ns at slow (SRAM of bank 0 earliest, under a branch moved only in part); SRAM data inputs of bank 3 at +0.023 ns of hold at slow after one delay cell for a deficit of 0.271 ns; 45 balance buffers, 227 delay cells"
w5,2026-12-26,8b593ce,5_4_hold_fix,,,,0,,,"working tree on 8b593ce; clock balance moving only branches with room for all of their move (72 buffers on 32 branches); stopped in the hold fix, whose script was changed while it ran"
w6,2026-12-26,ee5946b,6_final,0.116,0.000,0.063,0,,,"w5's balanced database with the hold fix giving an endpoint up to three delay cells (274, 106 and 33 endpoints in its passes; 374 cells): clk skew 0.493 ns at slow, insertion 2.727 ns; sign-off's timing group under fmtrig_125 passes: setup +0.268 ns, hold +0.071 ns; flow's final report setup +0.116 ns on rd_ready into rd_data"
signoff_release_clean_1_4_a,2026-12-26,d238137,6_final,0.268,0.000,0.071,0,0,814461,"make signoff SIGNOFF_FLAGS=--record in a clean checkout, 115 minutes: SIGNOFF PASS of fmtrig (setup +0.778 ns at 8.51 ns), fmtrig_125 (+0.268 ns at 8.0 ns), fmtrig_eco (+0.775 ns) and fmtrig_125_eco (+0.265 ns); hold +0.071/+0.071 ns; recovery +1.008/+1.005 ns and removal +0.362/+0.363 ns at 8.0 ns; loop +0.636/+0.637 ns at 8.0 ns; clk skew 0.493/0.494 ns, insertion 2.727/2.728 ns; power 41.6/44.1 mW base, 40.8/43.3 mW ECO; starting utilization 52.43% (632,133 um2 of cells); every own check passed; release 1.4"
w6eco,2026-12-26,ee5946b,6_final,0.265,0.000,0.071,0,,,"make eco-layout on the base of trial w6: 261 spares used (207 logic, 21 flops, 33 buffers), 21 long wires left without a spare buffer; sign-off under fmtrig_125_eco passes the timing group and the frozen, equiv, crossings and antenna checks (setup +0.265 ns, hold +0.071 ns); under fmtrig_eco the timing group (+0.775 ns); changed masks Metal1 to Metal5, Via1 to Via4"
c1,2026-12-26,1c25e2c,6_final,0.340,0.000,0.091,0,,,"first build of the compact derivative (make VARIANT=compact, 309 rows, six 1024x32 SRAMs): flow's final report at 8.0 ns setup +0.340 ns, hold +0.091 ns, loop +0.672 ns; clk skew 0.503 ns, insertion 2.534 ns at slow; 24 hold delay cells, 6 balance buffers; sign-off under fmtrig_compact_125 and fmtrig_compact failed structure and constrained only: 25 pin registers upsized to sg13g2_sdfrbpq_2 in global placement were left out of the scan chains"
c1eco,2026-12-26,1c25e2c,6_final,-1.109,-1.388,0.093,0,,,"hop hold trial on c1, the derivative's first base with spares: 171 patch cells mapped onto 316 spare cells (1.4: 120 onto 207; ring region 140 NAND2 against 101 spares), 384 spares used; frozen, equiv, crossings and antenna pass under fmtrig_compact_125_eco; setup -1.109 ns at 8.0 ns on the hop counter, whose logic went to reserve clusters 300 um from the loop group once the ring group's NAND2 ran out"
c2,2026-12-26,2ae39aa,6_final,0.264,0.000,0.091,0,,,"c1 rebuilt from global placement with the derivative's own hop hold groups (1,053 spare logic cells, 126 flops) and registers kept at sg13g2_sdfrbpq_1: flow's final report at 8.0 ns setup +0.264 ns, hold +0.091 ns, loop +0.568 ns; 8 balance buffers, 82 hold delay cells; clk skew 0.445 ns, insertion 2.403 ns at slow; sign-off's timing, structure and constrained groups pass under fmtrig_compact_125 (setup +0.258 ns, hold +0.091 ns)"
c2eco,2026-12-26,2ae39aa,6_final,0.255,0.000,0.093,0,,,"hop hold on c2 before its base was closed: 171 patch cells mapped onto 316 spare cells, 379 spares used; sign-off's timing, frozen, equiv, crossings, antenna, structure and constrained groups pass under fmtrig_compact_125_eco (setup +0.255 ns, hold +0.093 ns); flow's loop +0.567 ns"
signoff_release_clean_1_5_a,2026-12-26,a56a920,6_final,0.258,0.000,0.091,0,0,764232,"make signoff SIGNOFF_FLAGS=--record in a clean checkout, both configurations side by side from 22:22:55: both GDS by 23:06, SIGNOFF PASS of fmtrig (+0.778 ns), fmtrig_125 (+0.268 ns), fmtrig_compact (+0.768 ns) and fmtrig_compact_125 (+0.258 ns, hold +0.091 ns, loop +0.568 ns, 41.3 mW) by 23:45 with every own check of both bases; stopped in the ECO sign-offs when the disk filled up (errno 28 in DRC, LVS, gatesim, power and mutants); not a release run; the released base equals 1.4 by DEF at every stage"
r1,2026-12-27,8c1dd2d,6_final,0.176,0.000,0.090,0,,,"released configuration laid out from the reset load control RTL (a7a3b72) in session build b18: flow's final report at 8.0 ns setup +0.176 ns (unit 5 shadow into its trigger unit), hold +0.090 ns, loop +0.448 ns; shift setup +0.078 ns, +5.934 ns when re-reported with 367b180's SDC on the same layout; its ECO stopped in the report section because flow/eco_metal.tcl was edited while the stage ran (OpenROAD reads the script as it goes), not a flow fault"
c3,2026-12-27,8c1dd2d,6_final,0.360,0.000,0.087,0,,,"compact derivative laid out from a7a3b72 beside r1: flow's final report at 8.0 ns setup +0.360 ns, hold +0.087 ns, loop +0.755 ns; shift setup -0.930 ns from rst_n through the bypassed synchronizer and the reset tree into u_config_shadow.u_rst_copy, which the SDC's synchronizer pattern bounded to one sample period; +5.773 ns with 367b180's SDC; sign-off's structure, equiv, rtl, crossings, electrical, parasitics, slack, corners, constrained, clocks, exceptions and sdc checks pass under fmtrig_compact_125 with that SDC (setup +0.342 ns, hold +0.087 ns)"
c3eco,2026-12-27,367b180,6_final,-0.273,,0.079,0,,,"hop hold on c3: first stopped on net _05159_ over the fanout limit (fixed in 367b180 by splitting a net's spare loads over several buffers); then flow's final report at 8.0 ns setup -0.273 ns on the hop hold counter's nine-cell path over ring-group spares 100 to 200 um apart, loop +0.715 ns; 181 patch cells mapped onto 338 spare cells"
c3eco2,2026-12-27,81174cd,6_final,0.360,0.000,0.078,0,,,"c3eco with the binding refinement of 81174cd (106, 46, 22, 21, 22 and 7 items moved in six rounds): setup +0.360 ns at 8.0 ns (the base's own worst path), hold +0.078 ns, loop +0.753 ns, 403 spares used, 13 spare buffers for long wires"
signoff_release_clean_1_5_b,2026-12-27,81174cd,6_final,0.349,0.000,0.093,0,0,807671,"make signoff SIGNOFF_FLAGS=--record in a clean checkout from 09:20:30: GDS 10:12:30 (released) and 10:04:44 (compact); fmtrig, fmtrig_125, fmtrig_eco and fmtrig_125_eco SIGNOFF FAIL on parasitics alone (net11726 left in two pieces by the flow's extraction), setup +0.859/+0.349 ns, hold +0.093 ns, 41.3/43.8 mW base; compact sign-offs run by hand in the same checkout (base without --record: 29 checks pass, record fails; setup +0.803/+0.293 ns, hold +0.089 ns, 39.2/41.6 mW); make signoff stopped at 12:16 during the compact base sign-offs; compact ECO sign-offs by hand with --record: SIGNOFF PASS (setup +0.802/+0.292 ns, hold +0.088 ns); not a release run"
signoff_release_clean_1_5_c,2026-12-27,1c77689,6_final,0.349,0.000,0.093,0,0,807671,"make signoff SIGNOFF_FLAGS=--record in a clean checkout from 12:54:46: layouts equal to run b; fmtrig and fmtrig_125 SIGNOFF FAIL on parasitics (net11726: sign-off extracts final.odb itself, which kept the router's encoding); released ECO sign-offs stopped; fmtrig_compact, fmtrig_compact_125, fmtrig_compact_eco and fmtrig_compact_125_eco SIGNOFF PASS (setup +0.803/+0.293/+0.802/+0.292 ns) with every own check; ended 15:59:16"
signoff_release_clean_1_5_d,2026-12-27,ef88df7,6_final,0.349,0.000,0.093,0,0,807671,"make signoff-one SIGNOFF_FLAGS=--record in a clean checkout from 14:40:16, released configuration alone: final database written with net11726 re-encoded; fmtrig, fmtrig_125, fmtrig_eco and fmtrig_125_eco SIGNOFF PASS (setup +0.859/+0.349/+0.859/+0.349 ns, hold +0.093/+0.093/+0.091/+0.091 ns) with every own check; 135 minutes"
signoff_release_clean_1_5_e,2026-12-27,d086b59,6_final,0.349,0.000,0.093,0,0,807671,"make signoff SIGNOFF_FLAGS=--record of the release commit in a clean checkout from 18:09:41 to 20:57:58: all eight sign-offs SIGNOFF PASS (setup +0.859/+0.349/+0.859/+0.349 ns released, +0.803/+0.293/+0.802/+0.292 ns compact) with every own check of all four layouts; released final.odb equal byte for byte to run d"
