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

# Re-encodes a net's wire from the statements that
# scripts/wire_order_repair.py gives, in the order it chose.
proc wire_order_encode {net stmts} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach stmt $stmts {
        foreach item $stmt {
            set args [lrange $item 1 end]
            switch [lindex $item 0] {
                path    { $encoder newPath [$tech findLayer [lindex $args 0]] [lindex $args 1] }
                point   { $encoder addPoint {*}$args }
                techvia { $encoder addTechVia [$tech findVia [lindex $args 0]] }
                via     { $encoder addVia [$block findVia [lindex $args 0]] }
                rect    { $encoder addRect {*}$args }
                default { error "wire_order_encode: unknown item '$item'" }
            }
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
}

# The extractor orders each wire into a tree first, and for some of the
# router's encodings that ordering leaves part of a net as a tree of its own
# (net11726 in run signoff_release_clean_1_5_b). Such wires are re-encoded
# with the same statements in another order. The final stage writes the
# database after this, because sign-off extracts the database itself.
proc repair_wire_order {name} {
    write_db $name.wire_order.odb
    if {[catch {exec openroad -python -exit scripts/wire_order_repair.py $name.wire_order.odb $name.wire_order.tcl >& $name.wire_order.log} message]} {
        error "repair_wire_order: scripts/wire_order_repair.py failed, see $name.wire_order.log: $message"
    }
    file delete $name.wire_order.odb
    source $name.wire_order.tcl
}

proc extract_as_signoff {name} {
    global kit_rcx_rules corner_capacitance
    set_kit_cut_resistance
    repair_wire_order $name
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
