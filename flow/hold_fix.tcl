source flow/platform.tcl
read_db $::env(OUT)/5_3_post_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set reports $::env(OUT)/reports
foreach corner $corners { read_spef -corner $corner $::env(OUT)/5_3_post_route_$corner.spef }

# HOLD ON THE EXTRACTED LAYOUT
# The post-route repair times the nets that it changes on estimates, and the
# setup repair before it speeds up short paths too, so a few SRAM data inputs
# ended near +0.046 ns of hold at the fast corner. Each endpoint under the
# margin gets a delay cell at its pin, if its setup slack can pay for it.
# Ports keep the chip's own budget and are only listed.
set hold_margin 0.09
set setup_floor 1.0
report_checks -path_delay min -scenes fast -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
    -slack_max $hold_margin -format end -digits 3 > $reports/hold_fix_before.rpt
set endpoints {}
set report [open $reports/hold_fix_before.rpt]
foreach line [split [read $report] \n] {
    if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> pin slack]} {
        if {$slack < $hold_margin} { lappend endpoints [list $pin $slack] }
    }
}
close $report
puts "hold fix: [llength $endpoints] endpoints under $hold_margin ns at the fast corner"

# Brackets of the instance name are escaped, those of a bus pin are not
proc quoted {name} {
    set split [string last / $name]
    return "[string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]][string range $name $split end]"
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental

set inserted 0
set skipped {}
foreach endpoint $endpoints {
    lassign $endpoint name slack
    if {[string first / $name] < 0} {
        lappend skipped "$name hold $slack (port)"
        continue
    }
    set pin [get_pins [quoted $name]]
    set setup [get_property $pin slack_max]
    if {$setup < $setup_floor} {
        lappend skipped "$name hold $slack setup $setup"
        continue
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $pin] \
        -buffer_name hold_fix_$inserted -net_name hold_fix_net_$inserted
    puts [format "hold fix: %s hold %.3f setup %.3f" $name $slack $setup]
    incr inserted
}
foreach line $skipped { puts "hold fix: left alone: $line" }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ROUTE AGAIN
# Only the nets of the new cells lost their wires.
foreach inst [$block getInsts] {
    if {![string match hold_fix_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
global_route -end_incremental -congestion_report_file $reports/hold_fix_congestion.rpt
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -verbose 1 -output_drc $reports/hold_fix_drc.rpt
check_antennas -report_file $reports/hold_fix_antennas.rpt
if {![design_is_routed]} { error "hold fix: nets left unrouted" }
puts "hold fix: $inserted delay cells inserted, [llength $skipped] endpoints left alone"

write_stage 5_4_hold_fix
