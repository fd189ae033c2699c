source flow/platform.tcl
read_db $::env(OUT)/3_3_detail_place.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers around them. Their clock pins are taken off the
# net here and hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    lappend sram_clock_pins $iterm
    $iterm disconnect
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the clock net"

# REGISTER GROUP GATES
# Each clock gate of a register group moves to the centre of the registers
# that it clocks, so that its branch is as short as a free leaf. The bank
# gates stay where global placement held them, at their SRAM's pin edge.
set moved_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [$inst getPlacementStatus] eq "FIRM"} continue
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr sinks
    }
    if {$sinks == 0} { error "cts: clock gate [$inst getName] drives no register" }
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    incr moved_gates
}
puts "cts: $moved_gates clock gates moved to the centre of their registers"
detailed_placement

# CLOCK TREE
# Leaf clusters of at most 7 sinks keep every leaf under the Liberty fanout
# limit of 8 with one slot free for later flops. Long segments of the tree get
# a buffer every 300 um. A leaf buffer drives at most seven clock pins within
# 50 um, about 30 fF, which sg13g2_buf_4 drives with a slew under 0.15 ns at
# the slow corner. The tree builder's default was sg13g2_buf_16 everywhere,
# and the leaves alone took 14 mW of the 1.0 release's 63.5 mW.
set cluster_size 7
set buffer_distance 300
set_wire_rc -clock -layer Metal4
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_buffer sg13g2_buf_4 \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -distance_between_buffers $buffer_distance \
    -apply_ndr none \
    -repair_clock_nets
source $platform_dir/setRC.tcl

# GATED LEAVES
# The tree builder takes its own buffer list for the trees below the clock
# gates and ignores the leaf buffer there, so 712 leaves of release 1.1 were
# sg13g2_buf_16. A leaf that drives registers only gets the free tree's
# sg13g2_buf_4, which has the same pins.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set swapped_leaves 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set sinks 0
    set registers_only 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr sinks
        if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_sdfrbpq_1"} { set registers_only 0 }
    }
    if {!$registers_only || $sinks == 0 || $sinks > $cluster_size} continue
    $inst swapMaster $leaf_master
    incr swapped_leaves
}
puts "cts: $swapped_leaves register leaves from sg13g2_buf_16 to sg13g2_buf_4"

# BRANCH BUFFERS NEAR THEIR LOADS
# The tree builder puts a branch point at the centre of its region, and one
# inside the SRAM field is legalized into whichever channel is nearest, not
# the one that holds its loads. In run signoff_release_clean_1_3_b the south
# channel's registers were reached through four crossings of the field, and
# one branch buffer in the north channel drove seven leaf buffers spread
# over 800 um of the south channel, 1.3 mm of wire away at the farthest:
# those registers came 0.8 ns after the west block's earliest, for 0.77 ns
# of skew at the slow corner. A buffer of the clk tree that drives two or
# more clock buffers or gates, with a load more than 400 um away, moves to
# the centroid of its loads if that brings its farthest load at least
# 100 um nearer, deepest level first. Moving every branch buffer to its
# loads' centroid (trial q5) made the west block's registers 0.25 ns later
# at the tree stage, and moving only buffers whose loads all lie in the
# other channel moved two (trial q7). A centroid inside an SRAM or its halo
# moves to the nearest free point on the halo's edge.
set halo [expr {round(22.0 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set core [$block getCoreArea]

proc farthest_load {inst x y} {
    set farthest 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] lx ly
        set farthest [expr {max($farthest, abs($lx - $x) + abs($ly - $y))}]
    }
    return $farthest
}

proc inside_macro {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $box }
    }
    return ""
}

proc free_point {x y} {
    global core
    set box [inside_macro $x $y]
    if {$box eq ""} { return [list $x $y] }
    lassign $box x0 y0 x1 y1
    set best ""
    foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
        lassign $candidate cx cy
        if {$cx <= [$core xMin] || $cx >= [$core xMax] || $cy <= [$core yMin] || $cy >= [$core yMax]} continue
        if {[inside_macro $cx $cy] ne ""} continue
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} { set best [list $cx $cy $distance] }
    }
    if {$best eq ""} { return "" }
    return [lrange $best 0 1]
}

proc tree_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} { return [$inst findITerm X] }
    if {$master eq "sg13g2_slgcp_1"} { return [$inst findITerm GCLK] }
    return ""
}

# Buffers of the clk tree by depth, the clock gates' trees included
set branches {}
set queue [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output [tree_output $inst]
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        lappend queue [list [$output getNet] [expr {$depth + 1}]]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend branches [list $inst [expr {$depth + 1}]]
        }
    }
}
set moved_branches 0
foreach entry [lsort -integer -decreasing -index 1 $branches] {
    set inst [lindex $entry 0]
    set sum_x 0
    set sum_y 0
    set tree_loads 0
    set loads 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        lassign [$load getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr loads
        if {[tree_output $load] ne ""} { incr tree_loads }
    }
    if {$tree_loads < 2} continue
    lassign [$inst getLocation] old_x old_y
    set point [free_point [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]]
    if {$point eq ""} continue
    lassign $point x y
    set old_reach [farthest_load $inst $old_x $old_y]
    if {$old_reach <= 400 * $dbu || [farthest_load $inst $x $y] > $old_reach - 100 * $dbu} continue
    $inst setLocation $x $y
    incr moved_branches
}
puts "cts: $moved_branches branch buffers moved to the centroid of their loads"

detailed_placement

# PIN BUFFERS
# Each clock port is driven by a weak cell at chip level, so a large buffer
# right at the pin takes the long run toward the root of its tree off the
# port. Cutting that run further into a chain of buffers 250 um apart made
# the latency 0.2 ns longer, so it stays one wire.
proc pin_buffer {port_name} {
    global block dbu
    set pin_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set inset [expr {round(2.0 * $dbu)}]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net $port_name \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${port_name}_pin_buffer -net_name ${port_name}_trunk
    return [[lindex [[[$block findBTerm $port_name] getNet] getITerms] 0] getInst]
}

foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set buffer [pin_buffer [get_full_name $source]]
        puts "cts: [$buffer getName] at the [get_full_name $source] pin"
    }
}

# SRAM CLOCK TAPS
# An SRAM's read path (6.74 ns from its clock to its output at the slow
# corner) ends at its bank's data registers, which the bank's clock gate
# clocks three levels below the free tree's leaf net (the gate, a buffer and
# a leaf buffer). Fed from the register tree net nearest the pin, as up to
# release 1.3, the south banks' taps were clocked up to 0.64 ns after their
# data registers at this stage of trial v2, and bank 5's read missed setup by
# 0.07 ns. Each SRAM's clock now hangs on the same leaf net as its bank's
# clock gate, through three buffers (two sg13g2_buf_4 at the gate, and the
# sg13g2_buf_8 tap beside the pin), so that it follows its data registers
# through the same levels and shares their path as far as the gate.
proc is_clock_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set chain_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach iterm $sram_clock_pins {
    set inst [$iterm getInst]
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "cts: no bank number in [$inst getName]"
    }
    set gate [$block findInst "u_readout.g_bank\\\[$bank\\\].u_gate.u_cell"]
    if {$gate eq "NULL"} { error "cts: no clock gate for bank $bank" }
    set source [[$gate findITerm CLK] getNet]
    if {$source eq "NULL"} { error "cts: the clock gate of bank $bank has no clock" }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set macro_box [$inst getBBox]
    set clearance [expr {round(25.0 * $dbu)}]
    if {$y < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
        set y [expr {$y - $clearance}]
    } else {
        set y [expr {$y + $clearance}]
    }
    lassign [$gate getLocation] gx gy

    # gate side: two buffers; pin side: the tap
    set net $source
    foreach {suffix master px py} [list a $chain_master $gx $gy b $chain_master $gx $gy "" $tap_master $x $y] {
        set name [expr {$suffix eq "" ? "sram_clock_tap_$bank" : "sram_clock_tap_${bank}_$suffix"}]
        set buffer [odb::dbInst_create $block $master $name]
        set out_net [odb::dbNet_create $block [expr {$suffix eq "" ? "sram_clock_$bank" : "sram_clock_${bank}_$suffix"}]]
        $out_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out_net
        $buffer setLocation $px $py
        $buffer setPlacementStatus PLACED
        set net $out_net
    }
    $iterm connect $net
    puts [format "cts: bank %d SRAM clock from %s (the bank gate's clock), gate %.0f um from the pin" \
        $bank [$source getName] [expr {(abs($gx - $x) + abs($gy - $y)) / double($dbu)}]]
}

# EARLY REGISTERS
# A register that the tree builder hung directly on a branch net, beside
# buffers, is clocked one leaf level early: such registers were the earliest
# of clk in run signoff_release_clean_1_3_b, 0.2 ns ahead of the registers
# behind leaf buffers. Each gets a leaf buffer of its own.
set early_registers 0
foreach entry $branches {
    set net [[[lindex $entry 0] findITerm X] getNet]
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[tree_output [$iterm getInst]] ne ""} {
            incr buffers
        } elseif {[[[$iterm getInst] getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
            lappend registers $iterm
        }
    }
    if {$buffers == 0} continue
    foreach iterm $registers {
        set register [$iterm getInst]
        set leaf [odb::dbInst_create $block $leaf_master "clkbuf_early_$early_registers"]
        set leaf_net [odb::dbNet_create $block "clknet_early_$early_registers"]
        $leaf_net setSigType CLOCK
        $iterm disconnect
        [$leaf findITerm A] connect $net
        [$leaf findITerm X] connect $leaf_net
        $iterm connect $leaf_net
        lassign [$register getLocation] x y
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        incr early_registers
    }
}
puts "cts: $early_registers registers on branch nets get a leaf buffer of their own"

# PORT BUDGETS FOLLOW THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

report_clock_latency -scenes slow > $::env(OUT)/reports/cts_latency_slow.rpt
report_clock_latency -scenes fast > $::env(OUT)/reports/cts_latency_fast.rpt
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Setup and hold at the slow and fast corners together. Hold is repaired here
# only to zero, and not on paths with less than 0.3 ns of setup: the 1.0
# release's margin of 0.12 ns on placement parasitics put two delay cells on
# a branch that its worst setup path shared with a short one. The post-route
# stage repairs hold with its margin on extracted parasitics.
repair_design -match_cell_footprint -slew_margin 10 -cap_margin 10 -max_wire_length 500
repair_timing -setup -setup_margin 0.10 -max_passes 10 -repair_tns 100
repair_timing -hold -hold_margin 0.0 -setup_margin 0.3 -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose

# TRUNK WIRES
# The trunk keeps the default width and spacing. With a double-width rule the
# router's incremental rounds (post-route repair, the ECO) wrote back the
# trunk wires without their tapered segments at the pins, which left the
# nets open, and routing them again moved clock arrivals by up to 0.2 ns.

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_latency -scenes slow > $::env(OUT)/reports/cts_latency_slow.rpt
report_clock_latency -scenes fast > $::env(OUT)/reports/cts_latency_fast.rpt

write_stage 4_1_cts
