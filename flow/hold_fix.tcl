# The typical corner is loaded as well, for sign-off's clock slew limit
set corners {slow typ fast}
source flow/platform.tcl
read_db $::env(OUT)/5_4_clock_balance.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set reports $::env(OUT)/reports
foreach corner $corners { read_spef -corner $corner $::env(OUT)/5_4_clock_balance_$corner.spef }

# SLOW CLOCK PINS
# The tree builder hung two spare flops of the reserve in the east strip,
# where the registers around them are gated, straight on a leaf net 740 um
# from its driver, and their clock pins saw 229 ps of slew at the typical
# corner against 150, and 0.28 ns at the slow corner. At 8.0 ns the
# sg13g2_buf_4 leaves below the window gates of two trigger units left 15
# register pins over 0.24 ns at the slow corner. A leaf driver of such a pin
# is sized up first, which also brings its registers earlier. A pin still
# over 0.24 ns gets a leaf buffer of its own beside it, which adds a buffer
# to its insertion delay, so that stays the exception. Sign-off holds clock
# pins to 150 ps at the typical corner, where a spare pin at 0.19 ns at the
# slow corner still had 151.9 ps, so a pin over 140 ps at typical is treated
# the same way. A pin more than 300 um from its leaf driver gets the leaf
# buffer whether or not the driver is sized up, since the wire sets its
# slew: in
# trial q8 a window shadow register 700 um from its leaf stayed at 155 ps at
# the typical corner once its driver was sized up, against 140 in this
# stage's estimate, after the router had put two antenna diodes on the wire.
# Giving one to every sink over 150 um from its driver at the tree stage
# took 116 buffers and stopped the post-route repair (RSZ-0074).
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental

proc slow_clock_pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
        set name [string map {[ \\[ ] \\]} [string map {\\ {}} [$inst getName]]]
        set pin [get_pins $name/CLK]
        set slew [get_property $pin slew_max]
        if {$slew > 0.24} {
            lappend pins [list $inst $slew]
            continue
        }
        if {$slew < 0.14} continue
        sta::redirect_string_begin
        report_slews -corner typ -digits 3 $pin
        set typical [sta::redirect_string_end]
        set typical_slew [lindex [lsort -real [regexp -all -inline {\d+\.\d+} $typical]] end]
        if {$typical_slew ne "" && $typical_slew > 0.14} { lappend pins [list $inst $slew] }
    }
    return $pins
}

set next_size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set resized {}
set far_pins {}
for {set round 1} {$round <= 2} {incr round} {
    set drivers {}
    foreach pin [slow_clock_pins $block] {
        set net [[[lindex $pin 0] findITerm CLK] getNet]
        lassign [[lindex $pin 0] getLocation] sink_x sink_y
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] driver_x driver_y
            if {abs($driver_x - $sink_x) + abs($driver_y - $sink_y) > 300 * [$block getDefUnits]} {
                if {[lsearch -exact -index 0 $far_pins [lindex $pin 0]] < 0} { lappend far_pins $pin }
                continue
            }
            set drivers [lsort -unique [concat $drivers [list [$iterm getInst]]]]
        }
    }
    foreach driver $drivers {
        set master [[$driver getMaster] getName]
        if {![dict exists $next_size $master]} continue
        set bigger [dict get $next_size $master]
        set name [string map {[ \\[ ] \\]} [string map {\\ {}} [$driver getName]]]
        replace_cell [get_cells $name] $bigger
        $driver setPlacementStatus PLACED
        lappend resized $driver
        puts "hold fix: clock leaf [$driver getName] from $master to $bigger"
    }
}
set resized [lsort -unique $resized]

set dbu [$block getDefUnits]
set far_sinks {}
foreach pin [concat $far_pins [slow_clock_pins $block]] {
    lassign $pin inst slew
    if {[lsearch -exact -index 0 $far_sinks $inst] >= 0} continue
    lassign [$inst getLocation] x y
    lappend far_sinks [list $inst $x $y $slew]
}
set index 0
set buffered_sinks {}
foreach sink $far_sinks {
    lassign $sink inst x y slew
    set name [string map {[ \\[ ] \\]} [string map {\\ {}} [$inst getName]]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/CLK] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name hold_fix_clock_$index -net_name hold_fix_clock_net_$index
    set leaf_net [[$inst findITerm CLK] getNet]
    $leaf_net setSigType CLOCK
    lappend buffered_sinks [string map {\\ {}} [$inst getName]]
    puts [format "hold fix: %s gets a clock leaf buffer of its own (%.3f ns of slew)" [$inst getName] $slew]
    incr index
}

# HOLD ON THE EXTRACTED LAYOUT
# The post-route repair times the nets that it changes on estimates, and the
# setup repair before it speeds up short paths too, so a few SRAM data inputs
# ended near +0.046 ns of hold at the fast corner. Each endpoint under the
# margin gets a delay cell at its pin, if its setup slack can pay for it.
# Ports keep the chip's own budget and are only listed.
# A register behind a new clock leaf buffer captures later by the buffer's
# wires as well, which have no parasitics until they are routed. At 8.0 ns
# the shift paths into 15 such unit shadows lost 0.05 ns after routing, so
# those endpoints take a wider margin. Hold is judged at the slow corner as
# well as the fast one: an SRAM clock moved later by the clock balance stage
# left that SRAM's data inputs 0.13 ns short of hold at the slow corner and
# met at the fast one (trial w3).
set hold_margin 0.09
set buffered_margin 0.16
set setup_floor 1.0
# An endpoint far under the margin needs more than one delay cell: a moved
# SRAM clock left data inputs 0.27 ns short at the slow corner, and one
# cell left them at +0.02 ns (trial w4). Endpoints still under the margin
# after a pass, on the new cells' estimated wires, get another, three at most.
# Brackets of the instance name are escaped, those of a bus pin are not
proc quoted {name} {
    set split [string last / $name]
    return "[string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]][string range $name $split end]"
}

set inserted 0
set skipped {}
for {set pass 1} {$pass <= 3} {incr pass} {
    report_checks -path_delay min -scenes {slow fast} -group_path_count 400 -endpoint_path_count 1 -sort_by_slack \
        -slack_max $buffered_margin -format end -digits 3 > $reports/hold_fix_before_$pass.rpt
    set endpoints {}
    set report [open $reports/hold_fix_before_$pass.rpt]
    foreach line [split [read $report] \n] {
        if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> pin slack]} {
            set register [string map {\\ {}} [file dirname $pin]]
            set margin [expr {$register in $buffered_sinks ? $buffered_margin : $hold_margin}]
            if {$slack < $margin} { lappend endpoints [list $pin $slack] }
        }
    }
    close $report
    puts "hold fix: pass $pass, [llength $endpoints] endpoints under $hold_margin ns at the slow or fast corner"
    set count 0
    foreach endpoint $endpoints {
        lassign $endpoint name slack
        if {[string first / $name] < 0} {
            if {$pass == 1} { lappend skipped "$name hold $slack (port)" }
            continue
        }
        set pin [get_pins [quoted $name]]
        set setup [get_property $pin slack_max]
        if {$setup < $setup_floor} {
            if {$pass == 1} { lappend skipped "$name hold $slack setup $setup" }
            continue
        }
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $pin] \
            -buffer_name hold_fix_$inserted -net_name hold_fix_net_$inserted
        puts [format "hold fix: %s hold %.3f setup %.3f" $name $slack $setup]
        incr inserted
        incr count
    }
    if {$count == 0} break
}
foreach line $skipped { puts "hold fix: left alone: $line" }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ROUTE AGAIN
# Only the nets of the new and resized cells lost their wires.
foreach inst [$block getInsts] {
    if {![string match hold_fix_* [$inst getName]] && $inst ni $resized} continue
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

# The clock net that kept its 740 um wire now ends on a leaf buffer's small
# input, over the antenna ratio, so antennas are repaired as after the
# post-route repair.
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $reports/hold_fix_antennas.rpt]} break
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    check_placement -verbose
    filler_placement $fill_cells
    detailed_route -verbose 1 -output_drc $reports/hold_fix_drc.rpt
}
if {[check_antennas -report_file $reports/hold_fix_antennas.rpt]} { error "hold fix: antenna violations left" }
if {![design_is_routed]} { error "hold fix: nets left unrouted" }
puts "hold fix: $inserted delay cells inserted, [llength $skipped] endpoints left alone, [llength $resized] clock leaves resized, [llength $far_sinks] clock leaf buffers"

write_stage 5_4_hold_fix
