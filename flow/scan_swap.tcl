source flow/platform.tcl
read_physical_views
read_verilog $::env(OUT)/synth.v
link_design fmtrig

# SWAP FLOPS FOR SCAN FLOPS
# sg13g2_sdfrbpq_1 adds SCD and SCE to the pins of sg13g2_dfrbpq_1, and odb's
# swapMaster refuses masters whose pin lists differ, so each flop is rebuilt
# under its own name with the same connections. SCD stays open until the
# chains are stitched after global placement.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_dfrbpq_1"} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    # A flop that drives a port carries the port's name, and the SPEF reader
    # then takes the port net's inner nodes for pins of that flop.
    if {[$block findBTerm [string map {\\ {}} $name]] ne "NULL"} { set name "${name}_reg" }
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops to [$scan_master getName]"

read_sdc $::env(FLOW_SDC)
write_stage 2_1_scan_swap
