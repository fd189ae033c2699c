# EXTRACTION AS AT SIGN-OFF
# The kit's extraction rules, with each cut layer's resistance from the kit's
# technology LEF: the platform's setRC.tcl stores a tenth of it in the
# database (2 ohm for Via1 against 20). One nominal extraction is written,
# and a copy for each corner with the capacitance scaled as at sign-off,
# 1.12 at slow and 0.88 at fast.
set kit_tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set kit_rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_capacitance [dict create slow 1.12 typ 1 fast 0.88]

proc set_kit_cut_resistance {} {
    global kit_tech_lef
    set lef [open $kit_tech_lef]
    set layer ""
    set cut 0
    set found 0
    while {[gets $lef line] >= 0} {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} { set cut 0 }
        if {[regexp {^\s+TYPE\s+CUT\s*;} $line]} { set cut 1 }
        if {$cut && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            incr found
        }
    }
    close $lef
    if {$found < 7} { error "set_kit_cut_resistance: $found cut resistances in $kit_tech_lef" }
}

proc extract_as_signoff {name} {
    global kit_rcx_rules corner_capacitance
    set_kit_cut_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_rcx_rules
    write_spef $name.spef

    # A net whose wires no longer reach its pins is extracted without
    # connections. The router left such opens once, so they stop the flow.
    set opens [exec awk {/^\*D_NET/ { net = $2 } /^\*CONN/ { getline; if ($0 ~ /^\*CAP/) { print net } }} $name.spef]
    if {$opens ne ""} { error "extract_as_signoff: nets without connections in $name.spef: [lrange $opens 0 9]" }

    # A net can also come out in pieces that no resistor joins, which
    # sign-off's parasitics check fails. Run signoff_release_clean_1_5_b
    # routed net11726 so, with every pin reached.
    if {[catch {exec python3 scripts/spef_split_nets.py $name.spef} message]} { error "extract_as_signoff: $message" }

    dict for {corner scale} $corner_capacitance {
        exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $name.spef > ${name}_$corner.spef
        if {[catch {exec grep -m1 -x "\\*C_UNIT $scale PF" ${name}_$corner.spef}]} {
            error "extract_as_signoff: no C_UNIT line in $name.spef"
        }
    }
}
