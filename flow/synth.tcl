yosys -import

set out $::env(OUT)
set slow_lib $::env(STDCELL_SLOW_LIB)
set sram_lib $::env(SRAM_SLOW_LIB)

# READ
# SYNTH_KEEP_HIERARCHY=1 keeps the RTL modules through mapping, for the area
# by unit (scripts/unit_area.py). Its netlist is a measurement only and never
# goes to the floorplan.
read_liberty -lib $slow_lib
read_liberty -lib $sram_lib
set flatten [expr {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY) ? {} : {-flatten}}]
set keep_hierarchy [expr {$flatten eq {} ? {--keep-hierarchy} : {}}]
# The compact derivative's design file defines FMTRIG_COMPACT, which the
# Makefile passes in SYNTH_DEFINES. Assertions are for the bench and the
# formal check only, and are dropped here.
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) { lappend defines -D $define }
}
read_slang -j 8 --top fmtrig {*}$keep_hierarchy {*}$defines {*}$::env(RTL_FILES)
hierarchy -check -top fmtrig
chformal -remove
yosys proc

# Only register outputs and ports keep public names. Flattening leaves several
# names on one net, and the cleanup would otherwise name a register's net after
# whichever alias sorts first (a parent's port wire, say).
select -set register_nets {t:$*dff*} {t:$*dlatch*} %u {%co:+[Q]} w:* %i
yosys rename -hide w:* @register_nets %d

# GENERIC SYNTHESIS
synth -top fmtrig {*}$flatten -run :fine
# The generic ABC pass inside synth rewrites the Kogge-Stone adders for area,
# which cost the tracking loop about 1 ns, so mapping is left to the one ABC
# run below.
synth -top fmtrig -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Name every flop after the register it holds, so that the netlist, the SDC
# queries and the equivalence check all see the RTL's register names.
splitnets
yosys rename -wire -move-to-cell -suffix _reg {t:$_*DFF*} {t:$_*DLATCH*}

# TECHNOLOGY MAPPING
# All flops map to sg13g2_dfrbpq_1, whose scan twin sg13g2_sdfrbpq_1 has the
# same pins plus SCD and SCE, so the later swap is a plain master change. No
# register uses an inverted output, and the Q-only scan flop is 63.50 um2
# against 68.95 for sg13g2_sdfrbp_1, with clock-to-output and setup within
# 0.02 ns of it at the slow corner.
set dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt -undriven

set constr_file $out/abc.constr
set fh [open $constr_file w]
puts $fh "set_driving_cell sg13g2_buf_4"
puts $fh "set_load 6.0"
close $fh
set period_ps [expr {round($::env(SAMPLE_PERIOD_NS) * 1000)}]
set abc_dont_use [list {*}$dont_use_args \
    -dont_use sg13g2_antennanp -dont_use sg13g2_dlygate* -dont_use sg13g2_ebufn* -dont_use sg13g2_einvn*]

# DELAY MAPPING
# Without dc2, which would rebalance the adders for area, and without ABC's
# buffering and sizing: placement repair buffers and sizes with the wires
# known, and ABC's buffers were counted at the floorplan and then reworked.
# Mapping the logic outside the input cones of the endpoints near critical
# for area saved nothing (trials y2 and y3 in runs/area_1_4.rst): the area
# that area mapping saves is in the adders near critical.
set abc_script "+strash;&get,-n;&fraig,-x;&put;scorr;dretime;&get,-n;&dch,-f;&nf,-D,$period_ps;&put;stime,-p"
abc -liberty $slow_lib -constr $constr_file -D $period_ps -script $abc_script {*}$abc_dont_use

# CLEAN UP
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
check -assert

# REPORTS
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
tee -q -o $out/reports/synth_stat.rpt stat -liberty $slow_lib -liberty $sram_lib
if {$flatten eq {}} {
    tee -q -o $out/reports/synth_units.json stat -json -liberty $slow_lib -liberty $sram_lib
}
tee -q -o $out/reports/synth_logic.rpt stat -liberty $slow_lib \
    t:* t:sg13g2_buf_* %d t:sg13g2_tie* %d t:RM_* %d
