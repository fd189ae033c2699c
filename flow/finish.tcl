source flow/platform.tcl
source flow/parasitics.tcl
read_db $::env(OUT)/5_4_hold_fix.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set out $::env(OUT)

# FINAL DATABASE AND VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
global_connect
check_placement -verbose
repair_wire_order $out/final_database
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/final.v
write_sdc -no_timestamp $out/final.sdc

# PARASITICS
extract_as_signoff $out/final
