read_db $::env(TREE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(TREE_TSV) w]

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [format "%.2f\t%.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# MACROS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out [format "macro\t%s\t%.2f\t%.2f\t%.2f\t%.2f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# CLOCK NETS
# Each edge runs from a net's driver to one of its loads. The level of an
# edge is the number of clock cells between the pin buffer and its driver.
set level_of [dict create]
set queue {}
set root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
dict set level_of [$root getName] 0
lappend queue $root
while {[llength $queue]} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set level [dict get $level_of [$driver getName]]
    foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            set kind sink
            if {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} { set kind [expr {$master eq "sg13g2_slgcp_1" ? "gate" : "buffer"}] }
            if {[[$inst getMaster] isBlock]} { set kind sram }
            puts $out "edge\t$level\t$kind\t[centre $driver]\t[centre $inst]"
            if {$kind in {buffer gate} && ![dict exists $level_of [$inst getName]]} {
                dict set level_of [$inst getName] [expr {$level + 1}]
                lappend queue $inst
            }
        }
    }
}
close $out
