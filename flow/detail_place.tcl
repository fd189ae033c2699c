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
