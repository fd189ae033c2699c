source flow/platform.tcl
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out $::env(OUT)
set reports $out/reports
file mkdir $reports $out/eco

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf_\d+|dlygate)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_diode {iterm} {
    return [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![is_diode $iterm]} { incr count }
    }
    return $count
}

# Fanout as the Liberty limit counts it, antenna diodes included
proc fanout {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# DATABASE VIEW FOR THE CONE SCRIPT
# Each net's driver is given through buffers and delay cells, so the script
# can tell whether a base net still carries the same function here.
proc effective_driver {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
            }
            return "none"
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} { return "[$inst getName] [[$driver getMTerm] getName]" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "none" }
    }
    return "none"
}

set dump [open $out/eco/database.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(sg13g2_(s?dfr|dl[hl]|s?lgcp)|RM_)} $master]} { puts $dump "inst [$inst getName] $master" }
}
foreach bterm [$block getBTerms] { puts $dump "port [$bterm getName] [$bterm getIoType]" }
foreach net [$block getNets] {
    if {![$net isSpecial]} { puts $dump "net [$net getName] [effective_driver $net]" }
}
close $dump

# CONES
exec -ignorestderr python3 scripts/eco_cones.py --eco $::env(ECO_NETLIST_JSON) --base $::env(ECO_BASE_JSON) \
    --liberty $::env(STDCELL_SLOW_LIB) --database $out/eco/database.txt --patch $out/eco/patch.txt \
    --report $reports/eco_cones.rpt >@ stdout

# STARTING POINT
# Fill comes out first, so that new cells find free sites, and every other
# cell's place is recorded to count moves at the end.
remove_fillers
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
        foreach bterm [$net getBTerms] { lappend pins [list port [$bterm getName]] }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set nets_before [net_signatures]
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental

# SCAN CHAINS AS BUILT
# Each chain is traced from its scan_in port through buffers, inverters and
# delay cells to the SCD pin of the next flop.
proc is_pass_cell {inst} {
    return [regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate)} [[$inst getMaster] getName]]
}

proc next_flop {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
            if {[is_pass_cell $inst] && [[$iterm getMTerm] getName] eq "A"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return ""
}

proc trace_chains {} {
    global block
    set chains {}
    for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
        set flops {}
        set net [[$block findBTerm "scan_in\[$k\]"] getNet]
        while {[set flop [next_flop $net]] ne ""} {
            if {[llength $flops] > 20000} { error "eco: chain $k does not end" }
            lappend flops $flop
            set net [[$flop findITerm Q] getNet]
            if {$net eq "NULL"} break
        }
        lappend chains $flops
    }
    return $chains
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

set chains [trace_chains]
set chains_before {}
set chain_domains {}
foreach flops $chains {
    lappend chains_before [llength $flops]
    lappend chain_domains [clock_port [[lindex $flops 0] findITerm CLK]]
}

# PATCH
# Specifications come from the cone script: new:K is a new net, net:NAME an
# existing one, pin:INST:PIN an existing output, port:NAME an input port
# (taken behind its input buffer) and const:V a tie cell for this load alone.
set new_nets [dict create]
set new_insts {}
set new_flops {}
set ties {}
set deferred {}

proc net_for {spec iterm} {
    global block new_nets ties
    set kind [lindex [split $spec :] 0]
    set value [string range $spec [expr {[string length $kind] + 1}] end]
    switch $kind {
        new {
            if {![dict exists $new_nets $value]} {
                dict set new_nets $value [odb::dbNet_create $block "eco_net_$value"]
            }
            return [dict get $new_nets $value]
        }
        net {
            set net [$block findNet $value]
            if {$net eq "NULL"} { error "eco: no net $value" }
            return $net
        }
        pin {
            set split [string last : $value]
            set inst [$block findInst [string range $value 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} { error "eco: no instance for $value" }
            set output [$inst findITerm [string range $value [expr {$split + 1}] end]]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "eco_[$inst getName]_[[$output getMTerm] getName]"]
            }
            return [$output getNet]
        }
        port {
            set net [[$block findBTerm $value] getNet]
            set loads [$net getITerms]
            set buffer [[lindex $loads 0] getInst]
            if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
                return [[$buffer findITerm X] getNet]
            }
            return $net
        }
        const {
            set index [llength $ties]
            set cell [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "eco_tie_$index"]
            set net [odb::dbNet_create $block "eco_tie_net_$index"]
            [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
            lappend ties [list $tie $iterm]
            return $net
        }
    }
    error "eco: cannot read '$spec'"
}

proc connect_pin {inst pin spec} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    $iterm connect [net_for $spec $iterm]
}

set endpoints {}
set patch [open $out/eco/patch.txt]
while {[gets $patch line] >= 0} {
    set fields [split $line " "]
    switch [lindex $fields 0] {
        cell - flop {
            lassign $fields kind name master_name
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} { error "eco: no master $master_name" }
            if {[$block findInst $name] ne "NULL"} { error "eco: $name exists already" }
            set inst [odb::dbInst_create $block $master $name]
            lappend new_insts $inst
            if {$kind eq "flop"} { lappend new_flops $inst }
            foreach connection [lrange $fields 3 end] {
                set equals [string first = $connection]
                set pin [string range $connection 0 [expr {$equals - 1}]]
                set spec [string range $connection [expr {$equals + 1}] end]
                if {$kind eq "flop" && ($pin eq "CLK" || [string match like:* $spec])} {
                    lappend deferred [list $inst $pin $spec]
                } else {
                    connect_pin $inst $pin $spec
                }
            }
        }
        connect {
            lassign $fields kind name pin spec
            connect_pin [$block findInst $name] $pin $spec
        }
        endpoint {
            lassign $fields kind name pin spec
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: no register $name" }
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            $iterm disconnect
            connect_pin $inst $pin $spec
            lappend endpoints [list $name $pin [expr {$old eq "NULL" ? "" : [$old getName]}]]
        }
        "" {}
        default { error "eco: cannot read patch line '$line'" }
    }
}
close $patch
puts "eco: [llength $new_insts] cells from the patch, [llength $new_flops] of them flops, [llength $ties] tie cells"

# DEAD CONES
# Cells whose outputs lost every load are removed, starting from the nets the
# changed registers let go, together with antenna diodes left on a dead net.
set removed {}
set removed_diodes 0
set pending {}
foreach endpoint $endpoints {
    set name [lindex $endpoint 2]
    if {$name ne ""} { lappend pending $name }
}
while {[llength $pending]} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [load_count $net] > 0} continue
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(sg13g2_(s?dfr|dl[hl]|s?lgcp)|RM_)} $master] || [$inst getPlacementStatus] eq "FIRM"} continue
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} { set live 1 }
        }
        if {$live} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
            if {![$iterm isOutputSignal]} { lappend inputs [$pin_net getName] }
        }
        lappend removed [list [$inst getName] $master]
        odb::dbInst_destroy $inst
        lappend pending {*}$inputs
    }
    foreach iterm [$net getITerms] {
        if {[is_diode $iterm]} {
            odb::dbInst_destroy [$iterm getInst]
            incr removed_diodes
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
puts "eco: [llength $removed] cells without loads removed, and $removed_diodes antenna diodes"

# PLACEMENT
# Each new cell starts at the mean of its neighbours: the drivers of the
# existing nets it reads, every pin of its own new nets, and other new cells
# as they move. Ties go beside their load.
set new_set [dict create]
foreach inst $new_insts { dict set new_set $inst 1 }
foreach tie $ties { dict set new_set [lindex $tie 0] 1 }
set movable [dict keys $new_set]

set neighbours [dict create]
foreach inst $movable {
    set fixed {}
    set free {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set fresh [expr {[string match eco_* [$net getName]] || [load_count $net] <= 8}]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [is_diode $other]} continue
            if {[dict exists $new_set $other_inst]} {
                lappend free $other_inst
            } elseif {$fresh || [$other isOutputSignal]} {
                lappend fixed [center $other_inst]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    dict set neighbours $inst [list $fixed $free]
}

set core [$block getCoreArea]
set anchor_x 0
set anchor_y 0
set anchors 0
dict for {inst lists} $neighbours {
    foreach point [lindex $lists 0] {
        set anchor_x [expr {$anchor_x + [lindex $point 0]}]
        set anchor_y [expr {$anchor_y + [lindex $point 1]}]
        incr anchors
    }
}
if {$anchors == 0} { error "eco: the new cells connect to nothing placed" }
set position [dict create]
foreach inst $movable { dict set position $inst [list [expr {$anchor_x / $anchors}] [expr {$anchor_y / $anchors}]] }
for {set round 0} {$round < 50} {incr round} {
    set next [dict create]
    foreach inst $movable {
        lassign [dict get $neighbours $inst] fixed free
        set points $fixed
        foreach other $free { lappend points [dict get $position $other] }
        if {![llength $points]} {
            dict set next $inst [dict get $position $inst]
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set next $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    set position $next
}

set rows [$block getRows]
foreach inst $movable {
    lassign [dict get $position $inst] x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    set best ""
    foreach row $rows {
        set distance [expr {abs([[$row getBBox] yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    $inst setOrient [$best getOrient]
    $inst setLocation [expr {int($x)}] [[$best getBBox] yMin]
    $inst setPlacementStatus PLACED
}

# Every cell already placed is locked, so only the new cells are legalized.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $new_set $inst]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# CLOCK, RESET AND SCAN ENABLE
# Each new flop joins the nearest leaf net of the tree it belongs to that has
# fewer than 8 loads, so the Liberty fanout limit still holds. Trees are
# followed from their root through buffers only, so an ungated flop never
# lands behind a clock gate.
proc tree_leaves {root pin} {
    set leaves {}
    set pending [list $root]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $pin && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
                lappend sinks $inst
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set below [[$inst findITerm X] getNet]
                if {$below ne "NULL"} { lappend pending $below }
            }
        }
        if {[llength $sinks]} { lappend leaves [list $net $sinks] }
    }
    return $leaves
}

proc nearest_leaf {leaves inst} {
    lassign [center $inst] x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net sinks
        if {[fanout $net] >= 8} continue
        set sx 0
        set sy 0
        foreach sink $sinks {
            lassign [center $sink] cx cy
            set sx [expr {$sx + $cx}]
            set sy [expr {$sy + $cy}]
        }
        set distance [expr {abs($sx / [llength $sinks] - $x) + abs($sy / [llength $sinks] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc root_of {net} {
    while {[set driver [driver_of $net]] ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

set trees [dict create]
proc leaves_for {key root pin} {
    global trees
    if {![dict exists $trees $key]} { dict set trees $key [tree_leaves $root $pin] }
    return [dict get $trees $key]
}

set leaf_report {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach item $deferred {
    lassign $item inst pin spec
    set kind [lindex [split $spec :] 0]
    set value [string range $spec [expr {[string length $kind] + 1}] end]
    if {$pin eq "CLK"} {
        if {$kind eq "port"} {
            set root [[$block findBTerm $value] getNet]
        } else {
            set root [net_for $spec ""]
        }
        set leaves [leaves_for clock:$spec $root CLK]
    } else {
        set sibling [$block findInst $value]
        set root [root_of [[$sibling findITerm $pin] getNet]]
        set leaves [leaves_for reset:[$root getName] $root $pin]
    }
    set leaf [nearest_leaf $leaves $inst]
    if {$leaf eq ""} { error "eco: no leaf with a free slot for [$inst getName]/$pin" }
    [$inst findITerm $pin] connect $leaf
    lappend leaf_report [format "%-40s %-8s %s (%d loads)" [$inst getName] $pin [$leaf getName] [fanout $leaf]]
}
foreach inst $new_flops {
    set leaf [nearest_leaf [leaves_for scan_enable [root_of $scan_enable] SCE] $inst]
    if {$leaf eq ""} { error "eco: no scan enable leaf with a free slot for [$inst getName]" }
    [$inst findITerm SCE] connect $leaf
    lappend leaf_report [format "%-40s %-8s %s (%d loads)" [$inst getName] SCE [$leaf getName] [fanout $leaf]]
}

# FANOUT ON OLD NETS
# A new cell that took an old net over the Liberty fanout limit of 8 moves to
# the nearest net of the same buffer tree that has a free slot.
proc buffer_tree {root} {
    set nets [list $root]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set below [[$inst findITerm X] getNet]
            if {$below ne "NULL" && [lsearch -exact $nets $below] < 0} { lappend nets $below }
        }
    }
    return $nets
}

set spread 0
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [$net isSpecial] || [fanout $net] <= 8} continue
        if {![dict exists $nets_before [$net getName]]} continue
        lassign [center $inst] x y
        set best ""
        foreach candidate [buffer_tree [root_of $net]] {
            if {$candidate eq $net || [fanout $candidate] >= 8} continue
            foreach other [$candidate getITerms] {
                lassign [center [$other getInst]] cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} continue
        $iterm disconnect
        $iterm connect $best
        incr spread
    }
}
puts "eco: $spread new cell inputs moved to a buffered copy of their net"

# SCAN CHAINS
# A new flop goes between the two neighbouring flops of a chain of its own
# domain where it adds the least wire. The chain ends stay as they are.
proc distance {a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set chain_report {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
    set domain [clock_port [$inst findITerm CLK]]
    set best ""
    for {set k 0} {$k < [llength $chains]} {incr k} {
        if {[lindex $chain_domains $k] ne $domain} continue
        set flops [lindex $chains $k]
        for {set i 0} {$i < [llength $flops] - 1} {incr i} {
            set before [lindex $flops $i]
            set after [lindex $flops [expr {$i + 1}]]
            set cost [expr {[distance $before $inst] + [distance $inst $after] - [distance $before $after]}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $k $i]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} { error "eco: no scan chain on $domain for [$inst getName]" }
    lassign $best k i
    set flops [lindex $chains $k]
    set after [lindex $flops [expr {$i + 1}]]
    set scan_net [[$after findITerm SCD] getNet]
    [$after findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_net
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block "scan_q_[$inst getName]"] }
    [$after findITerm SCD] connect [$q getNet]
    lset chains $k [linsert $flops [expr {$i + 1}] $inst]
    lappend chain_report [format "%-40s chain %d after %s, %.1f um more wire" [$inst getName] $k \
        [[lindex $flops $i] getName] [expr {$best_cost / double($dbu)}]]
}

# Trace again: the chains must hold what was inserted
set traced [trace_chains]
for {set k 0} {$k < [llength $chains]} {incr k} {
    if {[llength [lindex $traced $k]] != [llength [lindex $chains $k]]} {
        error "eco: chain $k traces [llength [lindex $traced $k]] flops, [llength [lindex $chains $k]] expected"
    }
}

# ROUTING
# Wires of every net whose pins changed are destroyed, so the incremental
# global route and the detailed route take them up again.
set nets_after [net_signatures]
set rerouted 0
set added_nets 0
dict for {name pins} $nets_after {
    if {[dict exists $nets_before $name]} {
        if {[dict get $nets_before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    } else {
        incr added_nets
    }
    incr rerouted
}

# The router writes back the wires that it does not route, and drops the
# tapered segments of nets with a non-default rule on the way, which leaves
# them open. The base's clock tree uses no such rule for that reason.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { error "eco: [$net getName] has a non-default rule" }
}
puts "eco: $rerouted nets to route, $added_nets of them new"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
detailed_route -verbose 1 -output_drc $reports/eco_drc.rpt
check_antennas -report_file $reports/eco_antennas.rpt
if {![design_is_routed]} { error "eco: nets left unrouted" }

# MOVED CELLS
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name]} continue
    if {[dict get $places_before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} { lappend moved $name }
}

# SIZE REPORT
set logic_added [expr {[llength $new_insts] - [llength $new_flops]}]
set report [open $reports/eco_size.rpt w]
puts $report "ECO size against the estimate of about 100 gates and ten flops"
puts $report ""
puts $report [format "%-34s %6d" "logic cells added" $logic_added]
puts $report [format "%-34s %6d" "tie cells added" [llength $ties]]
puts $report [format "%-34s %6d" "flops added" [llength $new_flops]]
puts $report [format "%-34s %6d" "cells removed" [llength $removed]]
puts $report [format "%-34s %6d" "antenna diodes removed" $removed_diodes]
puts $report [format "%-34s %6d" "existing cells moved" [llength $moved]]
puts $report [format "%-34s %6d" "nets routed again" [expr {$rerouted - $added_nets}]]
puts $report [format "%-34s %6d" "nets added" $added_nets]
puts $report [format "%-34s %6d" "inputs moved for fanout" $spread]
puts $report ""
puts $report "scan chains (chain, domain, flops before, flops after)"
for {set k 0} {$k < [llength $chains]} {incr k} {
    puts $report [format "  %d %-8s %5d %5d" $k [lindex $chain_domains $k] [lindex $chains_before $k] \
        [llength [lindex $chains $k]]]
}
puts $report ""
puts $report "new flops in the scan chains"
foreach line $chain_report { puts $report "  $line" }
puts $report ""
puts $report "tree leaves taken by new flops"
foreach line $leaf_report { puts $report "  $line" }
puts $report ""
puts $report "cells removed"
foreach cell $removed { puts $report "  [lindex $cell 0] [lindex $cell 1]" }
puts $report ""
puts $report "existing cells moved"
foreach name $moved { puts $report "  $name" }
puts $report ""
puts $report "cone extraction"
set cones [open $reports/eco_cones.rpt]
puts $report [read $cones]
close $cones
close $report
puts "eco: [llength $new_flops] flops and $logic_added logic cells added, [llength $removed] removed,\
    [llength $moved] moved, [expr {$rerouted - $added_nets}] nets routed again"

read_sdc $::env(FLOW_SDC)
write_stage 5_2_detail_route
