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

# Fanout as sign-off counts it against the limit of 8, antenna diodes aside
proc fanout {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc root_of {net} {
    while {[set driver [driver_of $net]] ne "" && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# DATABASE VIEW FOR THE CONE SCRIPT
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

# Spare flops are left out, so the cone script takes none of them for a
# register of the ECO netlist.
set dump [open $out/eco/database.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} continue
    if {[regexp {^(sg13g2_(s?dfr|dl[hl]|s?lgcp)|RM_)} $master]} { puts $dump "inst [$inst getName] $master" }
}
foreach bterm [$block getBTerms] { puts $dump "port [$bterm getName] [$bterm getIoType]" }
foreach net [$block getNets] {
    if {![$net isSpecial]} { puts $dump "net [$net getName] [effective_driver $net]" }
}
close $dump

# CONES ON THE SPARE TYPES
exec -ignorestderr python3 scripts/eco_cones.py --eco $::env(ECO_NETLIST_JSON) --base $::env(ECO_BASE_JSON) \
    --liberty $::env(STDCELL_SLOW_LIB) --database $out/eco/database.txt --patch $out/eco/patch.txt \
    --report $reports/eco_cones.rpt >@ stdout
exec -ignorestderr python3 scripts/eco_spares.py --patch $out/eco/patch.txt --liberty $::env(STDCELL_SLOW_LIB) \
    --out $out/eco/patch_spares.txt --report $reports/eco_spares.rpt --work $out/eco/mapping >@ stdout

# STARTING POINT
# Every cell's master and place, and every net's pins, are recorded to prove
# at the end that only connections changed.
proc net_signatures {} {
    global block
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        foreach bterm [$net getBTerms] { lappend pins [list port [$bterm getName]] }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc cell_places {} {
    global block
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

set nets_before [net_signatures]
set places_before [cell_places]

foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental

# SPARES OF THE BASE
# A flop's domain is the port its clock comes from, and its reset the root of
# its RESET_B net, or none where a tie holds it.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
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

proc reset_root {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    set driver [driver_of $net]
    if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { return none }
    return [[root_of $net] getName]
}

proc spare_region {name} {
    regexp {^spare_(ring|shadow|loop|units|reserve)} $name -> region
    return $region
}

set spares [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie $name] || [string match *_diode $name]} continue
    set master [[$inst getMaster] getName]
    set key $master
    if {$master eq "sg13g2_sdfrbpq_1"} {
        set key [list $master [clock_port [$inst findITerm CLK]] [reset_root $inst]]
    }
    dict lappend spares $key $inst
}
set spare_count [dict create]
dict for {key insts} $spares {
    dict set spare_count $key [llength $insts]
}

# PATCH
# Flops of the patch carry their clock port and reset (const:1 or like:REG);
# cells carry PIN=SPEC with the cone script's specs.
proc read_pins {fields} {
    set pins {}
    foreach connection $fields {
        set equals [string first = $connection]
        lappend pins [string range $connection 0 [expr {$equals - 1}]] [string range $connection [expr {$equals + 1}] end]
    }
    return $pins
}

set items {}
set endpoints {}
set patch [open $out/eco/patch_spares.txt]
while {[gets $patch line] >= 0} {
    set fields [split $line " "]
    switch [lindex $fields 0] {
        cell - flop { lappend items [list [lindex $fields 0] [lindex $fields 1] [lindex $fields 2] [read_pins [lrange $fields 3 end]]] }
        connect - endpoint { lappend endpoints [lrange $fields 0 3] }
        "" {}
        default { error "eco: cannot read patch line '$line'" }
    }
}
close $patch

# Which item drives and which items read each new net
set drivers [dict create]
set readers [dict create]
foreach item $items {
    lassign $item kind name master pins
    foreach {pin spec} $pins {
        if {![string match new:* $spec]} continue
        if {$pin in {Q Q_N X Y}} { dict set drivers $spec $name } else { dict lappend readers $spec $name }
    }
}
foreach endpoint $endpoints {
    lassign $endpoint kind name pin spec
    if {[string match new:* $spec]} { dict lappend readers $spec "endpoint:$name" }
}

# FIXED POSITIONS
# Existing nets sit at their driver, pins at their cell, ports at their pin,
# and registers of the base that an endpoint changes at their own place.
proc spec_position {spec} {
    global block
    set kind [lindex [split $spec :] 0]
    set value [string range $spec [expr {[string length $kind] + 1}] end]
    switch $kind {
        net {
            set net [$block findNet $value]
            set driver [driver_of $net]
            if {$driver ne ""} { return [center [$driver getInst]] }
        }
        pin {
            set inst [$block findInst [string range $value 0 [expr {[string last : $value] - 1}]]]
            if {$inst ne "NULL"} { return [center $inst] }
        }
        port {
            set box [[lindex [[$block findBTerm $value] getBPins] 0] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return ""
}

set position [dict create]
set fixed [dict create]
foreach endpoint $endpoints {
    lassign $endpoint kind name pin spec
    set inst [$block findInst $name]
    if {$kind eq "endpoint" && $inst ne "NULL"} { dict set fixed "endpoint:$name" [center $inst] }
}

proc neighbours {item} {
    global drivers readers
    lassign $item kind name master pins
    set found {}
    foreach {pin spec} $pins {
        if {[string match new:* $spec]} {
            if {[dict exists $drivers $spec] && [dict get $drivers $spec] ne $name} { lappend found [dict get $drivers $spec] }
            if {[dict exists $readers $spec]} {
                foreach reader [dict get $readers $spec] { if {$reader ne $name} { lappend found $reader } }
            }
        } elseif {![string match const:* $spec] && ![string match like:* $spec] && $pin ne "CLK"} {
            set place [spec_position $spec]
            if {$place ne ""} { lappend found [list at {*}$place] }
        }
    }
    return $found
}

# Each unbound item moves to the mean of its neighbours, as in a force model
proc relax {} {
    global items position fixed
    set start {0 0}
    foreach {name place} $fixed { set start $place; break }
    foreach item $items {
        set name [lindex $item 1]
        if {![dict exists $fixed $name] && ![dict exists $position $name]} { dict set position $name $start }
    }
    for {set round 0} {$round < 60} {incr round} {
        foreach item $items {
            set name [lindex $item 1]
            if {[dict exists $fixed $name]} continue
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach other [neighbours $item] {
                if {[lindex $other 0] eq "at"} {
                    set place [lrange $other 1 2]
                } elseif {[dict exists $fixed $other]} {
                    set place [dict get $fixed $other]
                } elseif {[dict exists $position $other]} {
                    set place [dict get $position $other]
                } else continue
                set sum_x [expr {$sum_x + [lindex $place 0]}]
                set sum_y [expr {$sum_y + [lindex $place 1]}]
                incr count
            }
            if {$count} { dict set position $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
        }
    }
}

# BINDING
# The hold term of the loop register goes first, then the flops, then the
# rest of the logic. Each takes the nearest free spare of its type, and a
# flop also the domain and reset that its register needs.
set bound [dict create]
set used [dict create]

proc spare_key {item} {
    global block
    lassign $item kind name master pins
    if {$kind ne "flop"} { return $master }
    array set pin_of $pins
    set domain [lindex [split $pin_of(CLK) :] 1]
    if {$pin_of(RESET_B) eq "const:1"} {
        set reset none
    } else {
        set sibling [$block findInst [string range $pin_of(RESET_B) 5 end]]
        if {$sibling eq "NULL"} { error "eco: no register for $pin_of(RESET_B)" }
        set reset [reset_root $sibling]
    }
    return [list $master $domain $reset]
}

proc bind {item} {
    global spares used bound fixed position
    set name [lindex $item 1]
    set key [spare_key $item]
    if {![dict exists $spares $key]} { error "eco: no spare of kind $key for $name" }
    lassign [dict get $position $name] x y
    set best ""
    foreach spare [dict get $spares $key] {
        if {[dict exists $used [$spare getName]]} continue
        lassign [center $spare] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: every spare of kind $key is taken, none left for $name" }
    dict set used [$best getName] $name
    dict set bound $name $best
    dict set fixed $name [center $best]
}

set hold_term {}
set pending [list "endpoint:u_track_loop.loop_hold_q"]
while {[llength $pending]} {
    set reader [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach item $items {
        lassign $item kind name master pins
        if {$kind ne "cell" || $name in $hold_term} continue
        foreach {pin spec} $pins {
            if {$pin ni {X Y} || ![dict exists $readers $spec]} continue
            if {$reader in [dict get $readers $spec]} {
                lappend hold_term $name
                lappend pending $name
            }
        }
    }
}

relax
foreach item $items { if {[lindex $item 1] in $hold_term} { bind $item } }
relax
foreach item $items { if {[lindex $item 0] eq "flop"} { bind $item } }
relax
foreach item $items { if {![dict exists $bound [lindex $item 1]]} { bind $item } }
puts "eco: [dict size $bound] patch items bound to spares, [llength $hold_term] of them in the loop hold term"

# REFINEMENT
# Items bound early take the nearest spares, so later ones can land far from
# their neighbours. In trial c3eco the hop hold counter's nine-cell path ran
# over spares 100 to 200 um apart and missed setup at 8.0 ns by 0.273 ns.
# Each item therefore moves to the free spare of its kind nearest the mean of
# its neighbours when that is at least 5 um nearer, over a few rounds.
proc rebind {item} {
    global spares used bound fixed
    set name [lindex $item 1]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbours $item] {
        if {[lindex $other 0] eq "at"} {
            set place [lrange $other 1 2]
        } elseif {[dict exists $fixed $other]} {
            set place [dict get $fixed $other]
        } else continue
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
        incr count
    }
    if {!$count} { return 0 }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set current [dict get $bound $name]
    lassign [center $current] cx cy
    set best ""
    set best_distance [expr {hypot($cx - $x, $cy - $y) - 5000}]
    foreach spare [dict get $spares [spare_key $item]] {
        if {[dict exists $used [$spare getName]]} continue
        lassign [center $spare] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} { return 0 }
    dict unset used [$current getName]
    dict set used [$best getName] $name
    dict set bound $name $best
    dict set fixed $name [center $best]
    return 1
}

for {set round 0} {$round < 6} {incr round} {
    set moved 0
    foreach item $items { incr moved [rebind $item] }
    puts "eco: refinement round $round moved $moved items"
    if {!$moved} break
}

# REWIRING
# An input taken over leaves its tie, and its antenna diode goes with it to
# the new net. Constant 0 stays on the spare's own low tie; constant 1 takes
# the nearest high tie net of the base.
set new_nets [dict create]
proc net_for {spec} {
    global block new_nets bound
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
    }
    error "eco: cannot read '$spec'"
}

set high_ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tiehi" || [string match spare_* [$inst getName]]} continue
    lappend high_ties [[$inst findITerm L_HI] getNet]
}
proc nearest_high_tie {inst} {
    global high_ties
    lassign [center $inst] x y
    set best ""
    foreach net $high_ties {
        if {[fanout $net] >= 8} continue
        lassign [center [[driver_of $net] getInst]] tx ty
        set distance [expr {hypot($tx - $x, $ty - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no high tie with a free slot for [$inst getName]" }
    return $best
}

proc take_input {spare pin net} {
    global block
    set iterm [$spare findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} { $old setDoNotTouch 0 }
    $iterm disconnect
    $iterm connect $net
    set diode [$block findInst "[$spare getName]_${pin}_diode"]
    if {$diode ne "NULL"} {
        [$diode findITerm A] disconnect
        [$diode findITerm A] connect $net
    }
}

# The scan chain's net already leaves each spare flop's Q, and the function
# joins it there.
foreach item $items {
    lassign $item kind name master pins
    if {$kind ne "flop"} continue
    set q [[dict get $bound $name] findITerm Q]
    foreach {pin spec} $pins {
        if {$pin eq "Q" && [$q getNet] ne "NULL"} { dict set new_nets [string range $spec 4 end] [$q getNet] }
    }
}

set const_high 0
foreach item $items {
    lassign $item kind name master pins
    set spare [dict get $bound $name]
    $spare setDoNotTouch 0
    foreach {pin spec} $pins {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: [$spare getName] has no pin $pin" }
        if {$kind eq "flop" && $pin in {CLK RESET_B}} continue
        if {$pin in {Q Q_N X Y}} {
            if {[$iterm getNet] eq "NULL"} { $iterm connect [net_for $spec] }
        } elseif {$spec eq "const:0"} {
            continue
        } elseif {$spec eq "const:1"} {
            take_input $spare $pin [nearest_high_tie $spare]
            incr const_high
        } else {
            take_input $spare $pin [net_for $spec]
        }
    }
}

foreach endpoint $endpoints {
    lassign $endpoint kind name pin spec
    if {[dict exists $bound $name]} {
        take_input [dict get $bound $name] $pin [net_for $spec]
    } else {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco: no register $name" }
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect [net_for $spec]
    }
}
puts "eco: [llength $endpoints] endpoints rewired, $const_high inputs on high ties"

# FANOUT ON OLD NETS
# An input that took an old net over the Liberty fanout limit of 8 moves, with
# its diode, to the nearest net of the same buffer tree that has a free slot.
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
set over_limit {}
dict for {name spare} $bound {
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [$net isSpecial] || [fanout $net] <= 8} continue
        if {![dict exists $nets_before [$net getName]]} continue
        lassign [center $spare] x y
        set best ""
        foreach candidate [buffer_tree [root_of $net]] {
            if {$candidate eq $net || [fanout $candidate] >= 7} continue
            set driver [driver_of $candidate]
            if {$driver eq ""} continue
            lassign [center [$driver getInst]] cx cy
            set distance [expr {hypot($cx - $x, $cy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            lappend over_limit [$net getName]
            continue
        }
        take_input $spare [[$iterm getMTerm] getName] $best
        incr spread
    }
}
puts "eco: $spread spare inputs moved to a buffered copy of their net"

# A net with no buffered copy gets a spare buffer near the spares that it
# feeds, and those move behind it. More than seven such spares are split
# west to east over several buffers, so that no copy is over the limit.
set fanout_buffers 0
foreach net_name [lsort -unique $over_limit] {
    set net [$block findNet $net_name]
    if {[fanout $net] <= 8} continue
    set moved_loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![dict exists $used [$inst getName]]} continue
        lassign [center $inst] x y
        lappend moved_loads [list $x $inst [[$iterm getMTerm] getName]]
    }
    set moved_loads [lsort -integer -index 0 $moved_loads]
    set groups [expr {([llength $moved_loads] + 6) / 7}]
    set group_size [expr {([llength $moved_loads] + $groups - 1) / $groups}]
    set copies {}
    for {set first 0} {$first < [llength $moved_loads]} {incr first $group_size} {
        set group [lrange $moved_loads $first [expr {$first + $group_size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign [center [lindex $load 1]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set best ""
        foreach key {sg13g2_buf_4 sg13g2_buf_8} {
            if {![dict exists $spares $key]} continue
            foreach spare [dict get $spares $key] {
                if {[dict exists $used [$spare getName]]} continue
                lassign [center $spare] sx sy
                set distance [expr {hypot($sx - $x, $sy - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $spare
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} { error "eco: no spare buffer left for $net_name" }
        dict set used [$best getName] "fanout:$net_name:$fanout_buffers"
        dict set bound "fanout:$net_name:$fanout_buffers" $best
        $best setDoNotTouch 0
        take_input $best A $net
        set copy [odb::dbNet_create $block "eco_fanout_$fanout_buffers"]
        [$best findITerm X] connect $copy
        foreach load $group { take_input [lindex $load 1] [lindex $load 2] $copy }
        lappend copies [list $best $copy]
        incr fanout_buffers
    }

    # A net that was already full keeps loads too many beside the new
    # buffers, so its base loads nearest a buffer with room follow the spares.
    foreach pair $copies {
        lassign $pair buffer copy
        lassign [center $buffer] bx by
        set candidates {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
            if {[lsearch -exact -index 0 $copies $inst] >= 0} continue
            lassign [center $inst] ix iy
            lappend candidates [list [expr {abs($ix - $bx) + abs($iy - $by)}] $inst [[$iterm getMTerm] getName]]
        }
        foreach candidate [lsort -integer -index 0 $candidates] {
            if {[fanout $net] <= 8 || [fanout $copy] >= 8} break
            take_input [lindex $candidate 1] [lindex $candidate 2] $copy
            puts "eco: [[lindex $candidate 1] getName] [lindex $candidate 2] follows to [$copy getName]"
        }
    }
    if {[fanout $net] > 8} { error "eco: $net_name still over the fanout limit" }
    foreach pair $copies {
        if {[fanout [lindex $pair 1]] > 8} { error "eco: [[lindex $pair 1] getName] over the fanout limit" }
    }
    if {[llength $copies] > 1} { puts "eco: $net_name split over [llength $copies] spare buffers" }
}
puts "eco: $fanout_buffers spare buffers put in for fanout"

# SLEW OF WEAK DRIVERS
# A distance rule alone (below) misses a weak driver whose net takes new
# inputs nearer than 200 um: in trial q8beco the sg13g2_nor4_1 net _06431_
# took two spare inputs 146 and 157 um from its driver and had 3.13 ns of
# slew at the slow corner at sign-off, against 2.507. Every net of the base
# that the ECO gave inputs is estimated on placement parasitics, which put
# that net at 2.16 ns and its neighbour _06456_ (2.59 ns at sign-off) at
# 2.05. A net whose driver is not a strong buffer and whose slow-corner slew
# is estimated over 1.4 ns moves its new inputs behind the free spare buffer
# nearest its driver, if that buffer is nearer than the farthest of those
# inputs, worst net first. This comes before the distance rule, which had
# taken every free buffer near _06431_'s driver in trial q8beco2.
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set slew_limit 1.4
set slew_nets {}
set slew_loads [dict create]
dict for {name spare} $bound {
    if {[regexp {^(long|fanout|slew):} $name]} continue
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [$net isSpecial]} continue
        if {![dict exists $nets_before [$net getName]]} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        if {[regexp {^sg13g2_buf_(4|8|16)$} [[[$driver getInst] getMaster] getName]]} continue
        dict lappend slew_loads [$net getName] [list $spare [[$iterm getMTerm] getName]]
    }
}
dict for {net_name loads} $slew_loads {
    set driver [driver_of [$block findNet $net_name]]
    set pin_name [string map {[ \\[ ] \\]} [string map {\\ {}} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    set slew [get_property [get_pins $pin_name] slew_max]
    if {$slew > $slew_limit} { lappend slew_nets [list $net_name $slew] }
}
set slew_buffers 0
foreach entry [lsort -real -decreasing -index 1 $slew_nets] {
    lassign $entry net_name slew
    set net [$block findNet $net_name]
    lassign [center [[driver_of $net] getInst]] x y
    set loads [dict get $slew_loads $net_name]
    set farthest 0
    foreach load $loads {
        lassign [center [lindex $load 0]] lx ly
        set farthest [expr {max($farthest, abs($lx - $x) + abs($ly - $y))}]
    }
    set best ""
    foreach key {sg13g2_buf_4 sg13g2_buf_8} {
        if {![dict exists $spares $key]} continue
        foreach spare [dict get $spares $key] {
            if {[dict exists $used [$spare getName]]} continue
            lassign [center $spare] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $spare
                set best_distance $distance
            }
        }
    }
    if {$best eq "" || $best_distance >= $farthest} {
        puts [format "eco: %s left at %.2f ns of estimated slew, no free spare buffer nearer its driver than its inputs" \
            $net_name $slew]
        continue
    }
    dict set used [$best getName] "slew:$net_name"
    dict set bound "slew:$net_name" $best
    $best setDoNotTouch 0
    take_input $best A $net
    set copy [odb::dbNet_create $block "eco_slew_$slew_buffers"]
    [$best findITerm X] connect $copy
    foreach load $loads { take_input {*}$load $copy }
    puts [format "eco: %s (%.2f ns estimated) feeds %d new inputs through %s, %.0f um from its driver" \
        $net_name $slew [llength $loads] [$best getName] [expr {double($best_distance) / $dbu}]]
    incr slew_buffers
}
puts "eco: $slew_buffers spare buffers put in for slew"

# LONG WIRES ON WEAK DRIVERS
# With the buffers that the slew rule left: at 8.0 ns an input bound 360 um
# from the sg13g2_nor4_1 that drives its old net took that net to 3.46 ns of
# slew at the slow corner. An input more than 200 um from a driver that is
# not a strong buffer moves behind the free spare buffer nearest that
# driver, if the buffer is nearer than the input.
set long_limit [expr {200 * $dbu}]
set long_loads [dict create]
dict for {name spare} $bound {
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [$net isSpecial]} continue
        if {![dict exists $nets_before [$net getName]]} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        if {[regexp {^sg13g2_buf_(4|8|16)$} [[[$driver getInst] getMaster] getName]]} continue
        lassign [center [$driver getInst]] dx dy
        lassign [center $spare] sx sy
        if {abs($dx - $sx) + abs($dy - $sy) <= $long_limit} continue
        dict lappend long_loads [$net getName] [list $spare [[$iterm getMTerm] getName]]
    }
}
set long_buffers 0
dict for {net_name loads} $long_loads {
    set net [$block findNet $net_name]
    lassign [center [[driver_of $net] getInst]] x y
    set best ""
    foreach key {sg13g2_buf_4 sg13g2_buf_8} {
        if {![dict exists $spares $key]} continue
        foreach spare [dict get $spares $key] {
            if {[dict exists $used [$spare getName]]} continue
            lassign [center $spare] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $spare
                set best_distance $distance
            }
        }
    }
    if {$best eq "" || $best_distance >= $long_limit} {
        puts "eco: long wire of $net_name left as it is, no free spare buffer within [expr {$long_limit / $dbu}] um of its driver"
        continue
    }
    dict set used [$best getName] "long:$net_name"
    dict set bound "long:$net_name" $best
    $best setDoNotTouch 0
    take_input $best A $net
    set copy [odb::dbNet_create $block "eco_long_$long_buffers"]
    [$best findITerm X] connect $copy
    foreach load $loads { take_input {*}$load $copy }
    puts [format "eco: %s feeds %d far inputs through %s, %.0f um from its driver" \
        $net_name [llength $loads] [$best getName] [expr {double($best_distance) / $dbu}]]
    incr long_buffers
}
puts "eco: $long_buffers spare buffers put in for long wires"


# NOTHING BUT CONNECTIONS
set places_after [cell_places]
if {$places_after ne $places_before} {
    foreach {name place} $places_after {
        if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
            puts "eco: $name changed: $place"
        }
    }
    error "eco: a cell was added, removed, resized or moved"
}

# ROUTING
# Wires of every net whose pins changed are destroyed, so the incremental
# global route and the detailed route take them up again. Fill stays.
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
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { error "eco: [$net getName] has a non-default rule" }
}
puts "eco: $rerouted nets to route, $added_nets of them new"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -verbose 1 -output_drc $reports/eco_drc.rpt

# ANTENNAS
# The trial on the first base with spares left four rewired nets over the
# antenna ratio, three of them at registers of the base whose D the ECO
# changes. A net over the ratio takes the nearest free spare diode, one whose
# spare input is still tied, and is routed again.
proc antenna_violations {file} {
    set found [dict create]
    set net ""
    set pin ""
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *VIOLATED* $line] && $net ne ""} { dict set found $net $pin }
    }
    close $handle
    return $found
}

set free_diodes {}
foreach inst [$block getInsts] {
    if {![string match spare_*_diode [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL" && [string match *_tie_net [$net getName]]} { lappend free_diodes $inst }
}

set antenna_diodes {}
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $reports/eco_antennas.rpt]} break
    global_route -start_incremental
    dict for {net_name pin_name} [antenna_violations $reports/eco_antennas.rpt] {
        set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
        if {$inst eq "NULL"} { error "eco: no instance for antenna pin $pin_name" }
        lassign [center $inst] x y
        set best ""
        foreach diode $free_diodes {
            lassign [center $diode] dx dy
            set distance [expr {hypot($dx - $x, $dy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $diode
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "eco: no free spare diode for $net_name" }
        set free_diodes [lsearch -all -inline -not -exact $free_diodes $best]
        set net [$block findNet $net_name]
        set anode [$best findITerm A]
        [$anode getNet] setDoNotTouch 0
        $anode disconnect
        $anode connect $net
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        lappend antenna_diodes [format "%s %s %s %.1f um" $net_name $pin_name [$best getName] \
            [expr {$best_distance / double($dbu)}]]
    }
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    detailed_route -verbose 1 -output_drc $reports/eco_drc.rpt
}
foreach line $antenna_diodes { puts "eco: antenna diode $line" }
check_antennas -report_file $reports/eco_antennas.rpt
if {![design_is_routed]} { error "eco: nets left unrouted" }
if {[cell_places] ne $places_before} { error "eco: routing changed a cell" }

# SPARE USE
set report [open $reports/eco_size.rpt w]
puts $report "ECO size against the estimate of about 100 gates and ten flops"
puts $report ""
set used_by [dict create]
dict for {name spare} $bound {
    set master [[$spare getMaster] getName]
    dict incr used_by [list [spare_region [$spare getName]] $master]
}
set left_by [dict create]
dict for {key insts} $spares {
    foreach inst $insts {
        if {[dict exists $used [$inst getName]]} continue
        dict incr left_by [list [spare_region [$inst getName]] [lindex $key 0]]
    }
}
puts $report [format "%-8s %-24s %5s %5s" region type used left]
foreach key [lsort -unique [concat [dict keys $used_by] [dict keys $left_by]]] {
    set used_count [expr {[dict exists $used_by $key] ? [dict get $used_by $key] : 0}]
    set left_count [expr {[dict exists $left_by $key] ? [dict get $left_by $key] : 0}]
    puts $report [format "%-8s %-24s %5d %5d" {*}$key $used_count $left_count]
}
puts $report ""
puts $report [format "%-34s %6d" "spares used" [dict size $bound]]
puts $report [format "%-34s %6d" "cells added, removed or moved" 0]
puts $report [format "%-34s %6d" "nets routed again" [expr {$rerouted - $added_nets}]]
puts $report [format "%-34s %6d" "nets added" $added_nets]
puts $report [format "%-34s %6d" "inputs moved for fanout" $spread]
puts $report [format "%-34s %6d" "inputs on high ties" $const_high]
puts $report [format "%-34s %6d" "spare buffers for fanout" $fanout_buffers]
puts $report [format "%-34s %6d" "spare buffers for long wires" $long_buffers]
puts $report [format "%-34s %6d" "spare diodes for antennas" [llength $antenna_diodes]]
foreach line $antenna_diodes { puts $report "  $line" }
puts $report ""
puts $report "binding (patch item, spare)"
foreach name [lsort [dict keys $bound]] {
    set spare [dict get $bound $name]
    lassign [center $spare] x y
    puts $report [format "  %-44s %-36s %8.1f %8.1f" $name [$spare getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $report ""
puts $report "cone extraction"
set cones [open $reports/eco_cones.rpt]
puts $report [read $cones]
close $cones
close $report
puts "eco: [dict size $bound] spares used, [expr {$rerouted - $added_nets}] nets routed again, $added_nets new"

# The SDC was read for the slew estimate above.
write_stage 5_4_hold_fix
