source flow/platform.tcl
read_db $::env(OUT)/5_2_detail_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set reports $::env(OUT)/reports

# EXTRACTED PARASITICS
# Extracted with the kit's rules in a session of its own, as at sign-off. The
# platform's own rules read about 0.2 ns of setup better on the same layout.
foreach corner $corners { read_spef -corner $corner $::env(OUT)/5_2_detail_route_$corner.spef }
puts "post route: before repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/post_route_electrical_before.rpt

# NET SIGNATURES
# A net is routed again only if one of its pins changed cell, size or place.
proc net_signatures {} {
    global block
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                [[$iterm getMTerm] getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# REPAIR
# Every cell already placed is locked, so only new and resized cells move
# when they are legalized. Slew and capacitance first, then setup, then hold
# with a margin for the fast corner's port and SRAM input paths.
remove_fillers
set before [net_signatures]
set locked [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set locked $inst 1
    }
}
global_route -start_incremental
repair_design -match_cell_footprint -slew_margin 5 -cap_margin 5

# SLEW LEFT OVER
# repair_design gives up on a net that it can't buffer along its route
# (RSZ-0075), such as a minimum-size gate driving a single load across the
# SRAM field. Such a driver gets a buffer beside it.
report_check_types -max_slew -violators > $reports/post_route_slew.rpt
set slew_report [open $reports/post_route_slew.rpt]
set slew_buffers 0
foreach line [split [read $slew_report] \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} continue
    set net [get_nets -of_objects $pin]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name post_route_slew_$slew_buffers -net_name post_route_slew_net_$slew_buffers
    incr slew_buffers
}
close $slew_report
puts "post route: $slew_buffers buffers on long nets left over"

# Setup goes before hold here, because the cells that setup repair sizes up
# shortened short paths too: in power_pass1 two SRAM data inputs ended at
# +0.047 ns of hold after a hold repair to 0.07 ns.
repair_timing -setup -setup_margin 0.25 -max_passes 10 -repair_tns 100
repair_timing -hold -hold_margin 0.08 -setup_margin 0.25 -max_buffer_percent 5

# Resized cells may now overlap their neighbours, so they move with the new
# ones, those held at the SRAM pin edges included.
set resized 0
dict for {inst master} $masters {
    if {[[$inst getMaster] getName] ne $master} {
        $inst setPlacementStatus PLACED
        dict unset locked $inst
        incr resized
    }
}
puts "post route: $resized cells resized"
detailed_placement
dict for {inst unused} $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}

puts "post route: $rerouted nets to route again"

# The router writes back the wires that it does not route, and drops the
# tapered segments of nets with a non-default rule on the way, which leaves
# them open at their pins. The clock tree uses no such rule for that reason.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { error "post route: [$net getName] has a non-default rule" }
}
global_route -end_incremental -congestion_report_file $reports/post_route_congestion.rpt

# ROUTE AGAIN
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -verbose 1 -output_drc $reports/post_route_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $reports/post_route_antennas.rpt]} break
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    check_placement -verbose
    filler_placement $fill_cells
    detailed_route -verbose 1 -output_drc $reports/post_route_drc.rpt
}
check_antennas -report_file $reports/post_route_antennas.rpt

if {![design_is_routed]} { error "post route: nets left unrouted" }

write_stage 5_3_post_route
