source flow/platform.tcl
read_db $::env(OUT)/3_2_spares.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK DOMAIN OF EACH SCAN FLOP
# Follow the clock pin's net back through clock gates and buffers to a port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

set flops_by_domain [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
    set domain [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops_by_domain $domain]} {
        error "scan stitch: [$inst getName] is clocked from '$domain', not clk or ring_clk"
    }
    lassign [$inst getLocation] x y
    dict lappend flops_by_domain $domain [list $inst $x $y]
}

# CHAIN ORDER
# Flops are taken up the west half of their region and back down the east
# half, in bands one row high, so both chain ends lie at the south edge near
# the scan pins.
set band [expr {round(3.78 * $dbu)}]
proc u_order {flops} {
    global band
    set xs [lsort -integer [lmap flop $flops { lindex $flop 1 }]]
    set x_split [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach flop $flops {
        lassign $flop inst x y
        set key [list [expr {$y / $band}] $x $inst]
        if {$x < $x_split} { lappend west $key } else { lappend east $key }
    }
    set order {}
    foreach key [lsort -index 0 -integer -increasing [lsort -index 1 -integer $west]] { lappend order [lindex $key 2] }
    foreach key [lsort -index 0 -integer -decreasing [lsort -index 1 -integer -decreasing $east]] { lappend order [lindex $key 2] }
    return $order
}

# Chains 0 to 6 split the sample domain into strips of equal count from west
# to east, and chain 7 holds the ring domain.
set sample_flops [lsort -index 1 -integer [dict get $flops_by_domain clk]]
set sample_chains 7
set chains {}
set count [llength $sample_flops]
for {set k 0} {$k < $sample_chains} {incr k} {
    set first [expr {$k * $count / $sample_chains}]
    set last [expr {($k + 1) * $count / $sample_chains - 1}]
    lappend chains [list clk [u_order [lrange $sample_flops $first $last]]]
}
lappend chains [list ring_clk [u_order [dict get $flops_by_domain ring_clk]]]

# A synchronizer's first stage may feed only its second stage in functional
# mode, so no chain ends on one: the last such flop trades places with the
# nearest earlier flop that is not one.
proc is_first_stage {inst} {
    return [string match {*_meta_q*} [$inst getName]]
}

# STITCH
set report [open $::env(OUT)/reports/scan_chains.rpt w]
puts $report "chain domain length first last"
for {set k 0} {$k < [llength $chains]} {incr k} {
    lassign [lindex $chains $k] domain order
    set end [expr {[llength $order] - 1}]
    if {[is_first_stage [lindex $order $end]]} {
        for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
            if {![is_first_stage [lindex $order $i]]} break
        }
        set swap [lindex $order $i]
        lset order $i [lindex $order $end]
        lset order $end $swap
    }

    set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "scan_q_[$inst getName]"]
        }
        set previous [$q getNet]
    }

    # The scan output was tied low until now; its port moves to the last Q.
    set out_bterm [$block findBTerm "scan_out\[$k\]"]
    set old_net [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $previous
    if {$old_net ne "NULL"} {
        if {[llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
            foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old_net
        }
    }
    puts $report "$k $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report

# Tie or buffer cells left without loads, except spares, whose buffers have
# no load until an ECO uses them
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} continue
        if {[string match spare_* [$inst getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$loads == 0} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                $iterm disconnect
                if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}

read_sdc $::env(FLOW_SDC)
write_stage 3_2_scan_stitch
