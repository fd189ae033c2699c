# Dump each standard cell of a placed database with its worst setup slack at
# the slow corner and the cells that its outputs drive (I lines), for
# scripts/unit_area.py, which attributes the cells to RTL units; and the setup
# slack of each endpoint (E lines: register data inputs, macros' worst input,
# output ports), for scripts/delay_endpoints.py.
# UNIT_SLACK_DB names the database, UNIT_SLACK_OUT the dump.
set corners {slow}
source flow/platform.tcl
read_db $::env(UNIT_SLACK_DB)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set dbu [[ord::get_db_block] getDefUnits]
set out [open $::env(UNIT_SLACK_OUT) w]
puts $out [format "period_ns %s" $::env(SAMPLE_PERIOD_NS)]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set worst ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [string match *CLK* [[$iterm getMTerm] getName]]} { continue }
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {![llength $pin]} { continue }
            set s [get_property $pin slack_max]
            if {$s ne "" && $s ne "INF" && ($worst eq "" || $s < $worst)} { set worst $s }
        }
        puts $out "E [$inst getName] [expr {$worst eq {} ? {NA} : $worst}]"
        continue
    }
    set mname [$master getName]
    if {[string match sg13g2_fill* $mname] || [string match sg13g2_decap* $mname]} { continue }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set slack ""
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin]} {
            set s [get_property $pin slack_max]
            if {$s ne "" && $s ne "INF" && ($slack eq "" || $s < $slack)} { set slack $s }
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { lappend loads [[$load getInst] getName] }
        }
        foreach bterm [$net getBTerms] { lappend loads "port:[$bterm getName]" }
    }
    if {$slack eq ""} { set slack NA }
    # Endpoint slack: a register's data input, a macro's worst input
    if {[$master isBlock] == 0 && [string match sg13g2_*dfrbp* $mname]} {
        set d [get_pins -quiet [$inst getName]/D]
        if {[llength $d]} { puts $out "E [$inst getName] [get_property $d slack_max]" }
    }
    puts $out "I [$inst getName] $mname [format %.3f $area] $slack [join $loads { }]"
    incr count
}
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} { continue }
    puts $out "E port:[get_full_name $port] [get_property $port slack_max]"
}
close $out
puts "unit_slack: $count cells to $::env(UNIT_SLACK_OUT)"
