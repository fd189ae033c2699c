read_db $::env(OUT)/final.odb
set netlist $::env(VIEW_DIR)/$::env(VIEW_DESIGN)

# Cells without a signal pin (fill) stay out of both netlists
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lmap pin [$master getMTerms] { if {[$pin getSigType] in {POWER GROUND}} continue; set pin }]
        if {![llength $signals]} { lappend physical [$master getName] }
    }
}

write_verilog -remove_cells $physical $netlist.v
write_verilog -include_pwr_gnd -remove_cells $physical $netlist.pg.v
puts "views: $netlist.v and $netlist.pg.v, leaving out $physical"
