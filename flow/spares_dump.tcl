read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(SPARES_TSV) w]

proc box_line {kind name inst} {
    global dbu
    set box [$inst getBBox]
    return [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $kind $name [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# MACROS, REGISTERS AND SPARES
# A spare is marked used where an ECO gave its output or its D pin a load.
set core [$block getCoreArea]
puts $out [format "core\t-\t%.2f\t%.2f\t%.2f\t%.2f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        puts $out [box_line macro $name $inst]
    } elseif {[string match spare_* $name]} {
        if {[string match *_tie $name] || [string match *_diode $name]} continue
        regexp {^spare_(ring|shadow|loop|units|reserve)} $name -> region
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal] && $pin ne "Q" && [llength [$net getITerms]] > 1} { set used 1 }
            if {$pin eq "D" && ![string match *_tie_net [$net getName]]} { set used 1 }
        }
        puts $out [box_line [expr {$used ? "used" : "spare"}] $region $inst]
    } elseif {$master eq "sg13g2_sdfrbpq_1"} {
        puts $out [box_line register $name $inst]
    }
}
close $out
