source flow/platform.tcl
read_db $::env(OUT)/2_1_scan_swap.odb
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.48
set row_height 3.78

# DIE SIZE
# The outline was sized at RTL freeze from that netlist: standard cells and
# the SRAMs filled 53% of the core, on a 2:1 die long east-west, which gave
# 324 rows. It is fixed since, so a later netlist keeps the outline and only
# the utilization it reports changes. The margins keep the pins clear of the
# rows and put the core's corner on the site and row grid. The compact
# derivative's outline is the smallest that left 8,000 um2 of cells below
# 53% for its first netlist.
set compact [expr {[info exists ::env(FMTRIG_VARIANT)] && $::env(FMTRIG_VARIANT) eq "compact"}]
set target_utilization 0.53
set rows [expr {$compact ? $::env(COMPACT_ROWS) : 324}]
set margin_x 10.08
set margin_y 11.34
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set die_height [expr {$rows * $row_height + 2 * $margin_y}]
set die_width [expr {2 * $die_height}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%%" $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]

set start [open $::env(OUT)/reports/floorplan_start.json w]
puts $start [format {{"target_utilization": %.4f, "cell_area_um2": %.1f, "macro_area_um2": %.1f, "core_area_um2": %.1f, "die_um": [%.3f, %.3f]}} \
    $target_utilization $cell_area $macro_area $core_area $die_width $die_height]
close $start

# ROUTING TRACKS
# Metal1 to Metal5 follow the cells' grid (0.48 across, 0.42 along the rows)
# rather than the kit's own pitches, which the cell pins miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM FIELD
# Three columns by four rows against the east strip. The outer rows sit on the
# core's north and south edges and the middle pair stands back to back, so
# every pin edge faces one of the two horizontal channels. The compact
# derivative has two rows on the north and south edges around one channel.
set east_strip 80.0
set column_gap 30.0
set back_gap 10.0
set halo 20.0
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

proc snap {value pitch} {
    return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

set field_x0 [expr {$core_x1 - $east_strip - 3 * $macro_width - 2 * $column_gap}]
set field_x0 [expr {$core_x0 + [snap [expr {$field_x0 - $core_x0}] $site_width]}]
set core_middle [expr {($core_y0 + $core_y1) / 2}]
if {$compact} {
    set row_y [list $core_y0 [expr {$core_y1 - $macro_height}]]
    set row_orient {MX R0}
} else {
    set row_y [list \
        $core_y0 \
        [snap [expr {$core_middle - $back_gap / 2 - $macro_height}] 0.01] \
        [snap [expr {$core_middle + $back_gap / 2}] 0.01] \
        [expr {$core_y1 - $macro_height}]]
    set row_orient {MX R0 MX R0}
}

# Banks are assigned in instance-name order, west to east and south to north.
# In the compact derivative, pair p takes column p, its even bank in the south
# row and its odd bank in the north row.
set named {}
foreach inst $macros { lappend named [list [$inst getName] $inst] }
set macros {}
foreach entry [lsort -dictionary -index 0 $named] { lappend macros [lindex $entry 1] }
if {[llength $macros] != [expr {$compact ? 6 : 12}]} { error "floorplan: found [llength $macros] SRAMs" }
set index 0
foreach inst $macros {
    if {$compact} {
        set column [expr {$index / 2}]
        set row [expr {$index % 2}]
    } else {
        set column [expr {$index % 3}]
        set row [expr {$index / 3}]
    }
    set x [expr {$field_x0 + $column * ($macro_width + $column_gap)}]
    set y [lindex $row_y $row]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [lindex $row_orient $row] -exact
    $inst setPlacementStatus FIRM
    incr index
}

# ROWS AROUND THE MACROS
cut_rows -halo_width_x $halo -halo_width_y $halo

# CHANNEL MOUTHS
# Routes between the channels pass through the gaps between columns. Soft
# blockages in front of each gap keep global placement from packing logic
# there. The compact derivative's one channel has no such routes.
set mouth_depth 50.0
if {!$compact} {
    set channel_edges [list \
        [list [expr {$core_y0 + $macro_height}] 1] \
        [list [expr {[lindex $row_y 1]}] -1] \
        [list [expr {[lindex $row_y 2] + $macro_height}] 1] \
        [list [lindex $row_y 3] -1]]
}
foreach column [expr {$compact ? {} : {1 2}}] {
    set gap_x1 [expr {$field_x0 + $column * ($macro_width + $column_gap)}]
    set gap_x0 [expr {$gap_x1 - $column_gap}]
    foreach edge $channel_edges {
        lassign $edge y direction
        set y_far [expr {$y + $direction * $mouth_depth}]
        set blockage [odb::dbBlockage_create $block \
            [expr {round(($gap_x0 - $halo) * $dbu)}] [expr {round(min($y, $y_far) * $dbu)}] \
            [expr {round(($gap_x1 + $halo) * $dbu)}] [expr {round(max($y, $y_far) * $dbu)}]]
        $blockage setSoft
    }
}

# PINS
# Each group is laid out in order along its edge, bus bits ascending, on the
# cells' track grid: Metal3 on the west and east edges, Metal2 on the south
# and north edges.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] { lappend group [get_full_name $port] }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# A pin's location is its centre, half its length inside the die edge.
proc place_edge_pins {names edge start pitch} {
    global die_width die_height
    set inset 0.3
    set offset $start
    foreach name $names {
        switch $edge {
            west  { place_pin -pin_name $name -layer Metal3 -location [list $inset $offset] -pin_size {0.6 0.3} }
            east  { place_pin -pin_name $name -layer Metal3 -location [list [expr {$die_width - $inset}] $offset] -pin_size {0.6 0.3} }
            south { place_pin -pin_name $name -layer Metal2 -location [list $offset $inset] -pin_size {0.3 0.6} }
            north { place_pin -pin_name $name -layer Metal2 -location [list $offset [expr {$die_height - $inset}]] -pin_size {0.3 0.6} }
        }
        set offset [expr {$offset + $pitch}]
    }
}

proc centred_start {names centre pitch grid} {
    return [snap [expr {$centre - ([llength $names] - 1) * $pitch / 2}] $grid]
}

set pin_pitch_h 2.52
set pin_pitch_v 2.40

# I/Q from the downconverter, centred on the west edge
set iq_pins [port_names {iq_i* iq_q* iq_valid iq_ovr}]
place_edge_pins $iq_pins west [centred_start $iq_pins [expr {$die_height / 2}] $pin_pitch_h 0.42] $pin_pitch_h

# Clock at the southwest corner, with the sample reset beside it
place_edge_pins {clk rst_n} south [snap [expr {$core_x0 + 4.8}] 0.48] $pin_pitch_v

# Scan and test in the west half of the south edge
set scan_pins [port_names {scan_en test_mode scan_in* scan_out*}]
place_edge_pins $scan_pins south [snap [expr {$die_width * 0.15}] 0.48] $pin_pitch_v

# Ring in the west half of the north edge, above the ring node
set ring_pins [port_names {ring_clk ring_rst_n ring_in_frame}]
lappend ring_pins {*}[lsearch -all -inline -not [port_names ring_in*] ring_in_frame]
lappend ring_pins ring_out_frame
lappend ring_pins {*}[lsearch -all -inline -not [port_names ring_out*] ring_out_frame]
place_edge_pins $ring_pins north [centred_start $ring_pins [expr {$die_width * 0.25}] $pin_pitch_v 0.48] $pin_pitch_v

# East edge: readout facing the north channel, trigger at mid height, event
# records facing the south channel beside the event reporter. The compact
# derivative has them in the north and south halves of its one channel.
if {$compact} {
    set channel_height [expr {[lindex $row_y 1] - [lindex $row_y 0] - $macro_height}]
    set channel_south [expr {$core_middle - $channel_height / 4}]
    set channel_north [expr {$core_middle + $channel_height / 4}]
} else {
    set channel_south [expr {([lindex $row_y 0] + $macro_height + [lindex $row_y 1]) / 2}]
    set channel_north [expr {([lindex $row_y 2] + $macro_height + [lindex $row_y 3]) / 2}]
}
set readout_pins [port_names {rd_valid rd_last rd_ready rd_data*}]
place_edge_pins $readout_pins east [centred_start $readout_pins $channel_north $pin_pitch_h 0.42] $pin_pitch_h
place_edge_pins trig_out east [snap $core_middle 0.42] $pin_pitch_h
set event_pins [port_names {evt_valid evt_ready evt_data*}]
place_edge_pins $event_pins east [centred_start $event_pins $channel_south $pin_pitch_h 0.42] $pin_pitch_h

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "floorplan: ports without a pin: $unplaced" }

write_stage 2_2_floorplan
