# CLOCK BALANCE
# A branch whose earliest sink arrives more than 0.45 ns before the latest
# sink of its clock gets sg13g2_buf_4 at its input, up to four, if its own
# latest sink leaves room for the whole move. Only the highest such branches
# move, in one round, since the new wires read short until they are routed.
# The hold fix works on this stage's own extraction afterwards.
set corners {slow}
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
set dbu [$block getDefUnits]

proc clock_input {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}
proc late_arrival {iterm} {
    set inst [$iterm getInst]
    set name [string map {[ \\[ ] \\]} [string map {\\ {}} [$inst getName]]]
    set value [get_property [get_pins $name/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {$value eq "" || [string match *INF $value]} { error "clock balance: no clock arrival at [$inst getName]" }
    return $value
}
proc clock_branches {block} {
    # Sinks and their chain of tree cells up to the cell that the clock port drives
    set sinks {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdfrbp* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[[$inst getMaster] isBlock]} {
            set iterm [$inst findITerm A_CLK]
        } else {
            continue
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set chain {}
        set net [$iterm getNet]
        set root ""
        while {$net ne "NULL"} {
            if {[llength [$net getBTerms]]} { set root [[lindex [$net getBTerms] 0] getName]; break }
            set driver [net_driver $net]
            if {$driver eq ""} break
            lappend chain $driver
            set input [clock_input $driver]
            if {$input eq ""} break
            set net [$input getNet]
        }
        if {$root eq ""} continue
        # The cell at the port drives the whole clock
        lappend sinks [list $iterm $root [lrange $chain 0 end-1]]
    }
    return $sinks
}
# Branches to move, highest first, none inside another
proc branches_to_move {sinks} {
    set latest [dict create]
    set below [dict create]
    foreach sink $sinks {
        lassign $sink iterm root chain
        set arrival [late_arrival $iterm]
        if {![dict exists $latest $root] || $arrival > [dict get $latest $root]} { dict set latest $root $arrival }
        set depth [llength $chain]
        foreach node $chain {
            incr depth -1
            set key [list $root $depth $node]
            if {![dict exists $below $key]} { dict set below $key [list $arrival $arrival] }
            lassign [dict get $below $key] low high
            dict set below $key [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
        }
    }
    set chosen {}
    foreach key [lsort -integer -index 1 [dict keys $below]] {
        lassign $key root depth node
        lassign [dict get $below $key] low high
        set limit [dict get $latest $root]
        # A branch is moved only if it has room for all of the move, less
        # 0.05 ns; otherwise its own branches are looked at
        set need [expr {$limit - 0.45 - $low}]
        set room [expr {$limit - 0.25 - $high}]
        if {$need < 0.03 || $room < $need - 0.05} continue
        lappend chosen [list $node $root $low $high $limit]
    }
    set kept {}
    foreach entry $chosen {
        set node [lindex $entry 0]
        set inside 0
        foreach sink $sinks {
            set chain [lindex $sink 2]
            set index [lsearch -exact $chain $node]
            if {$index < 0} continue
            set above [lrange $chain [expr {$index + 1}] end]
            foreach other $chosen {
                if {[lsearch -exact $above [lindex $other 0]] >= 0} { set inside 1; break }
            }
            break
        }
        if {!$inside} { lappend kept $entry }
    }
    return $kept
}

set branch_count 0
if {[llength [branches_to_move [clock_branches $block]]]} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    foreach clock_round {1} {
        set sinks [clock_branches $block]
        set kept [branches_to_move $sinks]
        if {![llength $kept]} break
        foreach entry $kept {
            lassign $entry node root low high limit
            set node_sinks {}
            foreach sink $sinks { if {[lsearch -exact [lindex $sink 2] $node] >= 0} { lappend node_sinks [lindex $sink 0] } }
            lassign [$node getLocation] x y
            for {set k 1} {$k <= 4} {incr k} {
                set input [clock_input $node]
                set name [string map {[ \\[ ] \\]} [string map {\\ {}} [$node getName]]]
                insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/[[$input getMTerm] getName]] \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name clock_balance_$branch_count -net_name clock_balance_net_$branch_count
                [[clock_input $node] getNet] setSigType CLOCK
                incr branch_count
                set low 1e9
                set high -1e9
                foreach iterm $node_sinks {
                    set arrival [late_arrival $iterm]
                    set low [expr {min($low, $arrival)}]
                    set high [expr {max($high, $arrival)}]
                }
                if {$low >= $limit - 0.45 || $high > $limit - 0.25 - 0.05} break
            }
            puts [format "clock balance: branch %s (%d sinks) %d buffers, now %.3f to %.3f ns against %.3f at slow" \
                [$node getName] [llength $node_sinks] [expr {min($k, 4)}] $low $high $limit]
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # ROUTE AGAIN
    # Only the nets of the new buffers lost their wires.
    foreach inst [$block getInsts] {
        if {![string match clock_balance_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental -congestion_report_file $reports/clock_balance_congestion.rpt
    set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    filler_placement $fill_cells
    check_placement -verbose
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    detailed_route -verbose 1 -output_drc $reports/clock_balance_drc.rpt
    for {set round 1} {$round <= 3} {incr round} {
        if {![check_antennas -report_file $reports/clock_balance_antennas.rpt]} break
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        check_placement -verbose
        filler_placement $fill_cells
        detailed_route -verbose 1 -output_drc $reports/clock_balance_drc.rpt
    }
    if {[check_antennas -report_file $reports/clock_balance_antennas.rpt]} { error "clock balance: antenna violations left" }
    if {![design_is_routed]} { error "clock balance: nets left unrouted" }
}
puts "clock balance: $branch_count buffers"

write_stage 5_4_clock_balance
