source flow/platform.tcl
read_db $::env(OUT)/3_1_global_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
set core [$block getCoreArea]

proc plain {name} { return [string map {\\ {}} $name] }

proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# CLOCK DOMAIN OF A FLOP
# The clock pin's net is followed back through gates and buffers to a port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc driver_master {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[[$iterm getInst] getMaster] getName] }
    }
    return ""
}

# A reset that comes from a port through buffers alone is a synchronizer's
# own, and a spare must not share it
proc synchronized_reset {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return 0 }
        set master [driver_master $net]
        if {$master eq "" || [string match sg13g2_tie* $master]} { return 0 }
        if {![string match sg13g2_buf_* $master]} { return 1 }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set net [[[$iterm getInst] findITerm A] getNet] }
        }
    }
    return 0
}

# FLOPS OF THE BASE
# Domain, place and reset of every scan flop, for the spares' clock, reset
# and scan enable.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
    set domain [clock_port [$inst findITerm CLK]]
    set reset_net [[$inst findITerm RESET_B] getNet]
    set has_reset [expr {$reset_net ne "NULL" && [synchronized_reset $reset_net]}]
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y $domain $has_reset]
}
puts "spares: [llength $flops] scan flops in the base"

proc nearest_flop {x y {domain ""} {needs_reset 0}} {
    global flops
    set best ""
    set best_distance 0
    foreach flop $flops {
        lassign $flop inst fx fy flop_domain has_reset
        if {$domain ne "" && $flop_domain ne $domain} continue
        if {$needs_reset && !$has_reset} continue
        set distance [expr {hypot($fx - $x, $fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    return $best
}

proc centroid {patterns} {
    global block
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
                break
            }
        }
    }
    if {$count == 0} { error "spares: nothing matches $patterns" }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# SPARE CELLS
# Every input that an ECO may take over has a tie cell and an antenna diode
# of its own. A metal-only change moves the input and its diode to the new
# net and leaves the tie unloaded.
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set diode [$db findMaster sg13g2_antennanp]
set inventory [dict create]

proc place_near {inst x y} {
    global core
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc tie_input {inst pin x y master} {
    global block diode
    set name [$inst getName]
    set net [odb::dbNet_create $block "${name}_${pin}_tie_net"]
    set tie [odb::dbInst_create $block $master "${name}_${pin}_tie"]
    [$tie findITerm [expr {[$master getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
    [$inst findITerm $pin] connect $net
    place_near $tie $x $y
    return $net
}

proc guard_input {inst pin x y} {
    global block diode
    set net [[$inst findITerm $pin] getNet]
    set guard [odb::dbInst_create $block $diode "[$inst getName]_${pin}_diode"]
    [$guard findITerm A] connect $net
    place_near $guard $x $y
}

proc add_logic {name master_name x y} {
    global block db tie_low inventory group
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    place_near $inst $x $y
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        tie_input $inst [$mterm getName] $x [expr {$y + [um 3.78]}] $tie_low
        guard_input $inst [$mterm getName] $x [expr {$y - [um 3.78]}]
    }
    dict incr inventory "$group $master_name"
}

# A flop takes the clock port net of its domain, so the tree builder gives it
# a leaf of the free tree, and the scan enable net of the nearest flop of its
# domain. Its reset is that of the group's reference register, or else that
# of the nearest flop of its domain with a synchronized reset.
proc add_flop {name domain with_reset x y} {
    global reset_reference
    global block db tie_low tie_high inventory group
    set master [$db findMaster sg13g2_sdfrbpq_1]
    set inst [odb::dbInst_create $block $master $name]
    place_near $inst $x $y
    [$inst findITerm CLK] connect [[$block findBTerm $domain] getNet]
    set neighbour [lindex [nearest_flop $x $y $domain 0] 0]
    [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
    if {$with_reset} {
        if {$reset_reference ne ""} {
            set reset_flop $reset_reference
        } else {
            set reset_flop [lindex [nearest_flop $x $y $domain 1] 0]
        }
        [$inst findITerm RESET_B] connect [[$reset_flop findITerm RESET_B] getNet]
        set kind reset
    } else {
        tie_input $inst RESET_B $x [expr {$y + [um 3.78]}] $tie_high
        set kind "no reset"
    }
    tie_input $inst D $x [expr {$y + [um 3.78]}] $tie_low
    guard_input $inst D $x [expr {$y - [um 3.78]}]
    dict incr inventory "$group sg13g2_sdfrbpq_1 ($kind)"
}

# Cells of a group are laid out on a square spiral around its anchor, one
# spare with its ties and diodes every 12 um, so legalization moves them little.
proc spiral_point {anchor_x anchor_y index} {
    set step [um 12.0]
    set ring [expr {int(ceil((sqrt($index + 1) - 1) / 2))}]
    set side [expr {2 * $ring}]
    set first [expr {$side == 0 ? 0 : ($side - 1) * ($side - 1)}]
    set offset [expr {$index - $first}]
    if {$ring == 0} { return [list $anchor_x $anchor_y] }
    set edge [expr {$offset / $side}]
    set along [expr {$offset % $side}]
    switch $edge {
        0 { set dx $ring; set dy [expr {-$ring + 1 + $along}] }
        1 { set dx [expr {$ring - 1 - $along}]; set dy $ring }
        2 { set dx [expr {-$ring}]; set dy [expr {$ring - 1 - $along}] }
        default { set dx [expr {-$ring + 1 + $along}]; set dy [expr {-$ring}] }
    }
    return [list [expr {$anchor_x + $dx * $step}] [expr {$anchor_y + $dy * $step}]]
}

proc add_group {prefix anchor_x anchor_y domain mix} {
    global group
    set index 0
    foreach {kind count} $mix {
        for {set k 0} {$k < $count} {incr k} {
            lassign [spiral_point $anchor_x $anchor_y $index] x y
            switch $kind {
                flop_reset { add_flop "${prefix}_q_$index" $domain 1 $x $y }
                flop { add_flop "${prefix}_q_$index" $domain 0 $x $y }
                default { add_logic "${prefix}_${kind}_$index" "sg13g2_$kind" $x $y }
            }
            incr index
        }
    }
    return $index
}

# HOP HOLD GROUPS
# Half again the hop hold's need of each type, as its cones mapped onto the
# spare types, by region (scripts/eco_spares.py on each configuration's own
# netlists: release 1.4 in runs/spares_base.rst, the compact derivative's
# trial c1eco in runs/compact_1_5.rst). Buffers and delay cells are added for
# long ECO nets and hold. The ring group's flops carry the COMMIT transfer
# query's name, and the shadow group's the shadow load query's, so that
# transfer bits on them stay under the crossing's constraints.
proc first_match {pattern} {
    global block
    foreach inst [$block getInsts] {
        if {[string match $pattern [plain [$inst getName]]]} { return $inst }
    }
    error "spares: nothing matches $pattern"
}

if {[info exists ::env(FMTRIG_VARIANT)] && $::env(FMTRIG_VARIANT) eq "compact"} {
    set ring_mix {
        flop_reset 8 flop 8 nand2_1 210 a21oi_1 72 nor2_1 44 inv_1 30 mux2_1 15 o21ai_1 11
        buf_4 2 buf_8 1 dlygate4sd3_1 2
    }
    set loop_mix {
        flop_reset 9 inv_1 14 nand2_1 11 a21oi_1 9 nor2_1 9 o21ai_1 3 xnor2_1 3
        buf_4 2 buf_8 1 dlygate4sd3_1 3
    }
} else {
    set ring_mix {
        flop_reset 8 flop 8 nand2_1 101 a21oi_1 35 inv_1 29 nor2_1 26 mux2_1 15 o21ai_1 12
        buf_4 2 buf_8 1 dlygate4sd3_1 2
    }
    set loop_mix {
        flop_reset 9 nor2_1 12 inv_1 11 nand2_1 9 a21oi_1 8 o21ai_1 8 xnor2_1 2 xor2_1 2
        buf_4 2 buf_8 1 dlygate4sd3_1 3
    }
}

set group ring
set reset_reference [first_match {u_ring_regs.global_work_q*}]
lassign [centroid {u_ring_regs.global_work_q* u_ring_regs.cfg_xfer_global_q*}] x y
add_group spare_ring_cfg_xfer $x $y ring_clk $ring_mix

set group shadows
set reset_reference ""
lassign [centroid {u_config_shadow.global_shadow_q*}] x y
add_group spare_shadow $x $y clk {
    flop 8 a21oi_1 8 inv_1 8 o21ai_1 8 buf_4 2 dlygate4sd3_1 3
}

set group loop
set reset_reference [first_match {u_track_loop.loop_hold_q}]
lassign [centroid {u_track_loop.loop_hold_q}] x y
add_group spare_loop $x $y clk $loop_mix

set group units
lassign [centroid {g_unit*.u_trig_unit.hop_seen_q*}] x y
add_group spare_units $x $y clk {
    nand2_1 20 nor2_1 3 buf_4 1
}

# RESERVE
# Clusters on a 140 um grid, so that no register is more than about 100 um
# from one. Each cluster has a buffer, so that an ECO input far from a weak
# driver finds a spare buffer near that driver: with buffers only in the hop
# hold's groups, trial p6eco left a rewired sg13g2_nor4_1 net at 3.26 ns of
# slew at the slow corner. A grid point inside an SRAM or its halo moves to the nearest
# free edge of that halo, which puts clusters at the channel mouths. Points
# left without a register within 100 um are dropped, and a register still
# out of reach gets a cluster of its own.
set pitch [um 140.0]
set halo [um 22.0]
set reach [um 100.0]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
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

set points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set point [free_point $x $y]
        if {$point eq ""} continue
        lassign $point px py
        set flop [nearest_flop $px $py]
        if {hypot([lindex $flop 1] - $px, [lindex $flop 2] - $py) > $reach} continue
        set duplicate 0
        foreach other $points {
            if {hypot([lindex $other 0] - $px, [lindex $other 1] - $py) < $pitch / 2} { set duplicate 1; break }
        }
        if {!$duplicate} { lappend points [list $px $py] }
    }
}

# Groups placed above also count as clusters
foreach anchor_group {{u_ring_regs.global_work_q* u_ring_regs.cfg_xfer_global_q*} {u_config_shadow.global_shadow_q*}
        {u_track_loop.loop_hold_q} {g_unit*.u_trig_unit.hop_seen_q*}} {
    lappend hop_anchors [lrange [centroid $anchor_group] 0 1]
}

proc covered {x y} {
    global points hop_anchors reach
    foreach point [concat $points $hop_anchors] {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} { return 1 }
    }
    return 0
}

set added_for_reach 0
foreach flop $flops {
    lassign $flop inst x y
    if {[covered $x $y]} continue
    lappend points [list $x $y]
    incr added_for_reach
}

set group reserve
set reset_reference ""
set index 0
foreach point $points {
    lassign $point x y
    set domain [lindex [nearest_flop $x $y] 3]
    set prefix "spare_reserve_$index"
    set alternate [lindex {a21oi_1 o21ai_1 xor2_1 xnor2_1} [expr {$index % 4}]]
    add_group $prefix $x $y $domain [list flop_reset 1 inv_1 1 nand2_1 1 nor2_1 1 mux2_1 1 $alternate 1 buf_4 1]
    incr index
}
puts "spares: [llength $points] reserve clusters, $added_for_reach of them for registers out of reach"

# Farthest register from any cluster, as a check on the grid
set farthest 0
foreach flop $flops {
    lassign $flop inst x y
    set nearest ""
    foreach point [concat $points $hop_anchors] {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    set farthest [expr {max($farthest, $nearest)}]
}

# INVENTORY
set report [open $::env(OUT)/reports/spares.rpt w]
puts $report "group    type                              count"
set total_logic 0
set total_flops 0
dict for {key count} $inventory {
    lassign $key group_name master_name
    puts $report [format "%-8s %-33s %5d" $group_name [lrange $key 1 end] $count]
    if {[string match sg13g2_sdfrbpq_1* $master_name]} { incr total_flops $count } else { incr total_logic $count }
}
# DONT TOUCH
# Spare logic, ties and tie nets are dont_touch, so no repair resizes,
# buffers or removes them. Supplies are connected first, since global_connect
# skips dont_touch cells. Flops stay free, because the tree builder stops on
# a dont_touch sink.
global_connect
set ties 0
set diodes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {[string match *_tie $name]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
        }
        $inst setDoNotTouch 1
        incr ties
    } elseif {[string match *_diode $name]} {
        incr diodes
    } elseif {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        $inst setDoNotTouch 1
    }
}
puts $report ""
puts $report "spare logic cells $total_logic"
puts $report "spare flops $total_flops"
puts $report "tie cells $ties"
puts $report "antenna diodes $diodes"
puts $report "reserve clusters [llength $points]"
puts $report [format "farthest register from a cluster %.1f um" [expr {$farthest / double($dbu)}]]
close $report
puts "spares: $total_logic logic cells, $total_flops flops, $ties ties, $diodes diodes,\
    farthest register [format %.1f [expr {$farthest / double($dbu)}]] um from a cluster"

read_sdc $::env(FLOW_SDC)
write_stage 3_2_spares
