source flow/platform.tcl
read_db $::env(OUT)/2_3_pdn.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# SRAM PIN EDGES
# Each bank's output registers, clock gate, enable register and the drivers of
# its control pins are placed in the first rows outside the halo in front of
# its pins, and held there. The placer left them where the readout and capture
# logic pulled them, up to 500 um from the bank, which broke the A_DOUT load
# limit and spread each gated clock branch over both channels.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site [expr {round(0.48 * $dbu)}]
set halo [expr {round(20.0 * $dbu)}]

# Rows on the pin side of a bank that span its width, nearest first
proc bank_rows {macro_box pin_y direction} {
    global block halo
    set found {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > [$macro_box xMin] || [$box xMax] < [$macro_box xMax]} continue
        if {$direction > 0 && [$box yMin] >= $pin_y + $halo} {
            lappend found [list [expr {[$box yMin] - $pin_y}] $row]
        } elseif {$direction < 0 && [$box yMax] <= $pin_y - $halo} {
            lappend found [list [expr {$pin_y - [$box yMax]}] $row]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Place a cell in a row at the first free site at or after x, and hold it
proc place_in_row {inst row x row_end_name} {
    global site
    upvar $row_end_name row_end
    set box [$row getBBox]
    set x [expr {max($x, $row_end)}]
    set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    set row_end [expr {$x + [[$inst getMaster] getWidth]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc pin_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set bank_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "global place: no bank number in [$inst getName]"
    }
    dict set bank_macros $bank $inst
}

foreach bank [lsort -integer [dict keys $bank_macros]] {
    set macro [dict get $bank_macros $bank]
    set macro_box [$macro getBBox]
    set pin_box [[$macro findITerm {A_DOUT[0]}] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set direction [expr {$pin_y > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? 1 : -1}]
    set rows [bank_rows $macro_box $pin_y $direction]
    if {[llength $rows] < 4} { error "global place: bank $bank has [llength $rows] rows at its pin edge" }

    # Output registers in the two nearest rows, each under its A_DOUT pin
    set registers {}
    for {set bit 0} {$bit < 32} {incr bit} {
        set name "u_readout.g_bank\\\[$bank\\\].data_q\\\[$bit\\\]"
        set register [$block findInst $name]
        if {$register eq "NULL"} { error "global place: no register $name" }
        set x [pin_x [$macro findITerm "A_DOUT\[$bit\]"]]
        lappend registers [list $x $register]
    }
    set row_end(0) 0
    set row_end(1) 0
    set rank 0
    set width [[[lindex $registers 0 1] getMaster] getWidth]
    foreach entry [lsort -integer -index 0 $registers] {
        lassign $entry x register
        set slot [expr {$rank % 2}]
        place_in_row $register [lindex $rows $slot] [expr {$x - $width / 2}] row_end($slot)
        incr rank
    }

    # Clock gate, enable register and control pin drivers in the third row,
    # centred on the control pins
    set control_row [lindex $rows 2]
    set control_x [pin_x [$macro findITerm A_MEN]]
    set row_end(2) [expr {$control_x - round(40.0 * $dbu)}]
    set gate [$block findInst "u_readout.g_bank\\\[$bank\\\].u_gate.u_cell"]
    set enable [$block findInst "u_capture_ctrl.enable_pin_q\\\[$bank\\\]"]
    if {$gate eq "NULL" || $enable eq "NULL"} { error "global place: bank $bank clock gate or enable register not found" }
    place_in_row $gate $control_row 0 row_end(2)
    place_in_row $enable $control_row 0 row_end(2)

    # The enable's next-state gate shares its inputs with the other eleven
    # banks' gates, so the placer gathered all twelve at the capture state
    # registers and left a minimum-size gate driving the wire to a distant
    # bank (465 um, 3.06 ns of slew). It is held beside its register, so the
    # long wires become the shared state nets, which repair buffers as trees.
    set next_state [driver_of [[$enable findITerm D] getNet]]
    if {$next_state ne "" && ![[[$next_state getInst] getMaster] isSequential]
        && [llength [[$next_state getNet] getITerms]] == 2} {
        place_in_row [$next_state getInst] $control_row 0 row_end(2)
    }

    # An input pin whose driver also drives other banks gets a driver of its
    # own: a copy of the inverter or buffer, else a buffer on the shared net.
    # The control and address drivers go in the third row, and each data
    # input's driver in the fourth row under its pin. The channel's shared
    # address and data nets reach the six banks of a channel across 1,300 um
    # and broke the SRAM input slew limit of 0.6 ns without them.
    set row_end(3) 0
    set pins {A_MEN A_REN A_WEN}
    for {set bit 0} {$bit < 9} {incr bit} { lappend pins "A_ADDR\[$bit\]" }
    for {set bit 0} {$bit < 32} {incr bit} { lappend pins "A_DIN\[$bit\]" }
    foreach pin $pins {
        set iterm [$macro findITerm $pin]
        set net [$iterm getNet]
        set driver [driver_of $net]
        if {$driver eq ""} { error "global place: bank $bank $pin has no driver" }
        set cell [$driver getInst]
        set shared 0
        foreach load [$net getITerms] {
            if {![$load isOutputSignal] && [$load getInst] ne $macro} { set shared 1 }
        }
        if {$shared} {
            set master [$cell getMaster]
            set input [$cell findITerm A]
            if {[string match {sg13g2_inv_*} [$master getName]] || [string match {sg13g2_buf_*} [$master getName]]} {
                set source [$input getNet]
            } else {
                set master [[ord::get_db] findMaster sg13g2_buf_2]
                set source $net
            }
            set name [string tolower "bank${bank}_[string map {[ _ ] {}} $pin]_driver"]
            set cell [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block "${name}_net"]
            [$cell findITerm A] connect $source
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "OUTPUT"} { [$cell findITerm [$mterm getName]] connect $output }
            }
            $iterm disconnect
            $iterm connect $output
        }
        if {[string match A_DIN* $pin]} {
            place_in_row $cell [lindex $rows 3] [expr {[pin_x $iterm] - [[$cell getMaster] getWidth] / 2}] row_end(3)
        } else {
            place_in_row $cell $control_row 0 row_end(2)
        }
    }
}
global_connect

# GLOBAL PLACEMENT
# Timing-driven, so the placer weights the nets of the worst paths between its
# virtual repair passes. The scan chains are not stitched yet and pull on nothing.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 3_1_global_place
