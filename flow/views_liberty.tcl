set view_corner $::env(VIEW_CORNER)
set corners [list [lindex [split $view_corner _] 0]]
source flow/platform.tcl
set_thread_count $::env(VIEW_THREADS)
set cells [lindex [dict get $corner_libraries $corners] 0]
if {![string match *_$view_corner $cells]} { error "views: corner $view_corner would load $cells" }

read_db $::env(OUT)/final.odb
read_spef $::env(VIEW_DIR)/$::env(VIEW_DESIGN)_$view_corner.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set model $::env(VIEW_DIR)/$::env(VIEW_DESIGN)_$view_corner.lib
write_timing_model -library_name $::env(VIEW_DESIGN)_$view_corner -cell_name $::env(VIEW_DESIGN) $model
puts "views: $model from [dict get $corner_libraries $corners]"
