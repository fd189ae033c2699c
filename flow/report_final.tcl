set corners {slow typ fast}
source flow/platform.tcl
read_db $::env(OUT)/final.odb
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $::env(OUT)/final_$corner.spef
}

set mode $::env(REPORT_MODE)
set reports $::env(OUT)/reports
set loop_patterns $::env(LOOP_REGISTERS)

# WORST PATHS
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
        -format full_clock_expanded > $reports/final_${mode}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
        -format full_clock_expanded > $reports/final_${mode}_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_${mode}_electrical.rpt

# Ten worst endpoints with every pin, for their depth and wire share
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {input_pins fanout} -digits 3 > $reports/final_${mode}_worst_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {input_pins fanout} -digits 3 > $reports/final_${mode}_worst_hold_fast.rpt

# TRACKING LOOP
set loop_clock_pins {}
set loop_data_pins {}
foreach pattern $loop_patterns {
    lappend loop_clock_pins {*}[get_pins -quiet $pattern/CLK]
    lappend loop_data_pins {*}[get_pins -quiet $pattern/D]
}
if {![llength $loop_clock_pins]} { error "report: no loop registers match $loop_patterns" }
# Taking the slack from find_timing_paths ended in a segmentation fault with
# three corners and a SPEF loaded, so it is read back from the report.
set loop_report $reports/final_${mode}_loop_slow.rpt
report_checks -path_delay max -scenes slow -from $loop_clock_pins -to $loop_data_pins \
    -format full_clock_expanded -digits 3 > $loop_report
set loop_file [open $loop_report]
set loop_slack ""
regexp {(-?[0-9.]+)\s+slack} [read $loop_file] -> loop_slack
close $loop_file

# SUMMARY
set summary [open $reports/final_summary_$mode.rpt w]
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $summary [format "%s setup_wns_%s_ns %.3f" $mode $corner [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
    puts $summary [format "%s setup_tns_%s_ns %.3f" $mode $corner [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
    puts $summary [format "%s hold_wns_%s_ns %.3f" $mode $corner [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    puts $summary [format "%s hold_tns_%s_ns %.3f" $mode $corner [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
if {$loop_slack ne ""} {
    puts $summary [format "%s loop_slack_slow_ns %.3f" $mode $loop_slack]
}
close $summary
