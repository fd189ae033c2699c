source flow/platform.tcl
read_db $::env(OUT)/3_2_scan_stitch.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# TIE CELLS
# Synthesis leaves one tie cell for each constant, and the high one held the
# reset pins of every flop without a reset (1,787 loads, 19 ns of slew after
# routing). Each load gets a tie cell of its own beside it.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 2 $library/$cell/$port
}

# PORT BUFFERS
# Every port that switches meets a single buffer at its pin. buffer_ports
# leaves out the clock ports, whose buffers come with the tree, and test_mode,
# which is under case analysis here.
buffer_ports -inputs -outputs
set pin_box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
insert_buffer -buffer_cell sg13g2_buf_2 -net test_mode \
    -location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDefUnits]}] 13.0] \
    -buffer_name test_mode_input -net_name test_mode_buffered

# RESET TREES
# Without ABC's fanout buffers, the timing-driven placer's repair strung each
# regional reset net (hundreds of RESET_B loads across a region) as a chain of
# up to 15 sg13g2_buf_1 in series, which cost the recovery checks 0.4 ns at
# placement (trial v0 in runs/area_1_4.rst). Each net that reaches more than
# 64 loads through buffers alone, at least one of them a flop's reset, loses
# those buffers and gets a tree built by place: the loads are split in halves
# across the wider side until each group has eight at most, a buffer drives
# each group from the load nearest the group's centroid, and the buffers are
# grouped the same way, level by level, until the driver has eight loads or
# fewer. Legalization and the repair below settle the buffers.
proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_groups {items} {
    if {[llength $items] <= 8} { return [list $items] }
    set xs {}; set ys {}
    foreach item $items { lappend xs [lindex $item 1]; lappend ys [lindex $item 2] }
    set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]]
}

proc reset_roots {block} {
    # Driver pin of each net that heads a buffer tree, with its buffers and loads
    set roots [dict create]
    foreach net [$block getNets] {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        if {[$net getSigType] ne "SIGNAL"} continue
        set buffers {}
        set loads {}
        set resets 0
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending current]
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend buffers $inst
                    set below [[$inst findITerm X] getNet]
                    if {$below ne "NULL"} { lappend pending $below }
                } else {
                    lappend loads $iterm
                    if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr resets }
                }
            }
        }
        if {[llength $loads] > 64 && $resets > 0 && [llength [$net getBTerms]] == 0} {
            dict set roots $net [list $buffers $loads]
        }
    }
    return $roots
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set tree_count 0
dict for {root content} [reset_roots $block] {
    lassign $content buffers loads
    foreach load $loads { $load disconnect }
    foreach buffer $buffers {
        set output [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        if {$output ne "NULL" && $output ne $root} { odb::dbNet_destroy $output }
    }
    set items {}
    foreach load $loads { lappend items [list $load {*}[iterm_xy $load]] }
    set level 0
    while {[llength $items] > 8} {
        set next {}
        set k 0
        foreach group [split_groups $items] {
            set sx 0; set sy 0
            foreach item $group { incr sx [lindex $item 1]; incr sy [lindex $item 2] }
            set cx [expr {$sx / [llength $group]}]; set cy [expr {$sy / [llength $group]}]
            set best ""
            foreach item $group {
                set d [expr {abs([lindex $item 1] - $cx) + abs([lindex $item 2] - $cy)}]
                if {$best eq "" || $d < $best} { set best $d; set at [lrange $item 1 2] }
            }
            set name "reset_tree_${tree_count}_${level}_$k"
            set buffer [odb::dbInst_create $block $buffer_master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            [$buffer findITerm X] connect $net
            foreach item $group { [lindex $item 0] connect $net }
            $buffer setLocation [lindex $at 0] [lindex $at 1]
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] {*}$at]
            incr k
        }
        set items $next
        incr level
    }
    foreach item $items { [lindex $item 0] connect $root }
    puts "detail place: reset tree $tree_count on [$root getName]: [llength $loads] loads, [llength $buffers] buffers removed, $level levels"
    incr tree_count
}
global_connect

# ELECTRICAL REPAIR
# Slew, capacitance and the Liberty fanout limit of 8 at both corners. The
# scan enable and the new chain nets are buffered here for the first time.
# The resizer leaves nets under case analysis alone, but sign-off holds the
# test_mode tree to the same limits, so its case analysis is lifted here.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -match_cell_footprint -slew_margin 10 -cap_margin 10 -max_wire_length 500
set_case_analysis 0 [get_ports test_mode]

# SETUP REPAIR
# Setup is repaired against the slow and fast corners together. Hold waits for
# the clock tree, since ideal clocks say nothing about skew.
repair_timing -setup -setup_margin 0.10 -max_passes 10 -repair_tns 100

# repair_timing strings rebuffer cells in series on side branches of the
# paths it works on (15 in a row, 1.6 ns, on the tracking loop). Every
# rebuffer driven by another one is removed, and a second pass repairs
# without new buffers. The list is never empty when remove_buffers runs,
# since an empty list would strip every buffer in the design.
proc chained_rebuffers {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
                lappend names [$inst getName]
            }
        }
    }
    return $names
}
set chained [chained_rebuffers $block]
puts "detail place: removing [llength $chained] chained rebuffer cells"
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.10 -max_passes 10 -repair_tns 100 -skip_buffering
}

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

write_stage 3_3_detail_place
