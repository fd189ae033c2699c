set mode $::env(VIEW_MODE)
set corners [lmap corner $::env(VIEW_CORNERS) { lindex [split $corner _] 0 }]
source flow/platform.tcl
set_thread_count $::env(VIEW_THREADS)

read_db $::env(OUT)/final.odb
foreach corner $corners full_name $::env(VIEW_CORNERS) {
    read_spef -corner $corner $::env(VIEW_DIR)/$::env(VIEW_DESIGN)_$full_name.spef
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set sdc $::env(VIEW_DIR)/$::env(VIEW_DESIGN)_$::env(VIEW_NAME).sdc
write_sdc -no_timestamp $sdc
puts "views: $sdc at $::env(VIEW_CORNERS), sample period $::env(SAMPLE_PERIOD_NS) ns"
