set_thread_count 8

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The Makefile names the configuration's SRAM, 1024x32 in the compact derivative
set sram_cell [expr {[info exists ::env(SRAM_CELL)] ? $::env(SRAM_CELL) : "RM_IHPSG13_1P_512x32_c2_bm_bist"}]

# CORNERS
# Stages repair at slow and fast. A script that sets corners before sourcing
# this file gets its own list, for example the typical corner for reports.
# The SRAM's fast view is characterised at -55 C; it stands in for -40 C.
if {![info exists corners]} { set corners {slow fast} }
set corner_libraries [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C ${sram_cell}_slow_1p08V_125C] \
    typ  [list sg13g2_stdcell_typ_1p20V_25C ${sram_cell}_typ_1p20V_25C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C ${sram_cell}_fast_1p32V_m55C]]
define_corners {*}$corners
foreach corner $corners {
    lassign [dict get $corner_libraries $corner] cells sram
    read_liberty -corner $corner $platform_dir/lib/$cells.lib
    read_liberty -corner $corner $sram_dir/lib/$sram.lib
}

# PHYSICAL VIEWS
proc read_physical_views {} {
    global platform_dir sram_dir sram_cell
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/$sram_cell.lef
}

# Cells the flow never inserts
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# The compact derivative's pin registers each drive six banks from one
# channel, and its first placement sized 25 of them, and later a spare flop,
# up to sg13g2_sdfrbpq_2, which the scan chains, the tree and the ECO do not
# take as registers. Registers keep sg13g2_sdfrbpq_1 there, and buffers carry
# the load. The released list is left as its databases were built.
if {[info exists ::env(FMTRIG_VARIANT)] && $::env(FMTRIG_VARIANT) eq "compact"} {
    lappend dont_use_cells sg13g2_sdfrbpq_2
}

# Checkpoint with the constraints in force. Cells added by the stage (repair
# and timing-driven buffers) join the supply nets first.
proc write_stage {name} {
    global_connect
    write_db $::env(OUT)/$name.odb
    write_sdc -no_timestamp $::env(OUT)/$name.sdc
}
