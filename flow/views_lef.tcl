read_db $::env(OUT)/final.odb
set lef $::env(VIEW_DIR)/$::env(VIEW_DESIGN).lef

# CELL ANTENNA DATA
# The Tcl API can't return a pin's antenna areas, so the cell and SRAM views
# are written out from the database and their antenna lines read back. A pin
# that gives an area on several layers keeps the largest.
set cell_areas {}
foreach lib [[ord::get_db] getLibs] {
    set dump $lef.[$lib getName]
    odb::write_lef $lib $dump
    set file [open $dump]
    set lines [split [read $file] \n]
    close $file
    file delete $dump
    set macro ""
    foreach line $lines {
        regexp {^\s*MACRO\s+(\S+)} $line -> macro
        regexp {^\s*PIN\s+(\S+)} $line -> pin
        if {$macro eq ""} continue
        if {[regexp {^\s*ANTENNAMODEL\s+(\S+)} $line -> model] && $model ne "OXIDE1"} {
            error "views: $macro/$pin has an $model antenna model, which the abstract does not carry"
        }
        if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind area]} {
            set key [list $macro $pin $kind]
            if {![dict exists $cell_areas {*}$key] || $area > [dict get $cell_areas {*}$key]} { dict set cell_areas {*}$key $area }
        }
    }
}

# PIN ANTENNA DATA
# An input pin carries the gate area of every cell input on its net, an
# output pin the diffusion area of its driver. Diodes and drivers on an input
# net add diffusion area too.
set pin_lines {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "views: pin $name has no net" }
    set areas [dict create GATE 0.0 DIFF 0.0]
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set master [$mterm getMaster]
        set kind [expr {[$mterm getIoType] eq "INPUT" && [$master getType] ne "CORE_ANTENNACELL" ? "GATE" : "DIFF"}]
        if {![dict exists $cell_areas [$master getName] [$mterm getName] $kind]} {
            error "views: pin $name reaches [$iterm getName] ([$master getName]), which has no antenna [string tolower $kind] area"
        }
        dict set areas $kind [expr {[dict get $areas $kind] + [dict get $cell_areas [$master getName] [$mterm getName] $kind]}]
    }
    set needed [dict get {INPUT GATE OUTPUT DIFF INOUT DIFF} [$bterm getIoType]]
    if {[dict get $areas $needed] <= 0} { error "views: pin $name reaches no cell pin with an antenna [string tolower $needed] area" }

    set layers [lsort -unique [lmap box [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]] { [$box getTechLayer] getName }]]
    if {[llength $layers] != 1} { error "views: pin $name has shapes on [llength $layers] layers" }
    set statements {}
    if {[dict get $areas DIFF] > 0} { lappend statements "    ANTENNADIFFAREA [format %.6g [dict get $areas DIFF]] LAYER $layers ;" }
    if {[dict get $areas GATE] > 0} {
        lappend statements "    ANTENNAMODEL OXIDE1 ;"
        lappend statements "      ANTENNAGATEAREA [format %.6g [dict get $areas GATE]] LAYER $layers ;"
    }
    dict set pin_lines $name $statements
}

# ABSTRACT
# Every routing layer the block uses, Metal1 to TopMetal1, is blocked over
# the whole outline. Cut layers stay open, so the chip's TopMetal2 grid can
# land its vias on the supply pins, which are the TopMetal1 straps.
write_abstract_lef -bloat_occupied_layers $lef.abstract
set file [open $lef.abstract]
set abstract [split [read -nonewline $file] \n]
close $file
file delete $lef.abstract

# The antenna lines go after each signal pin's USE statement, ahead of its
# ports, as in the kit's cell LEF.
set text {}
set pin ""
set written 0
foreach line $abstract {
    lappend text $line
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s*USE\s+SIGNAL\s*;} $line]} {
        if {![dict exists $pin_lines $pin]} { error "views: $lef has a signal pin $pin that the database does not" }
        lappend text {*}[dict get $pin_lines $pin]
        incr written
    }
}
if {$written != [dict size $pin_lines]} { error "views: antenna data written for $written of [dict size $pin_lines] signal pins" }

# LAYER CHECK
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers {TopMetal1}
set block_layers [concat $signal_layers $supply_layers]
set use ""
set found {}
foreach line $text {
    if {[regexp {^\s*OBS\s*$} $line]} { set use obs }
    regexp {^\s*USE\s+(\S+)\s*;} $line -> use
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set allowed [expr {$use in {POWER GROUND} ? $supply_layers : $use eq "obs" ? $block_layers : $signal_layers}]
        if {$layer ni $allowed} { error "views: $lef has a $use shape on $layer" }
        dict incr found "$use $layer"
    }
}

set file [open $lef w]
puts $file [join $text \n]
close $file
puts "views: $lef, layers by pin use: $found"

set summary {GATE 0 DIFF 0}
dict for {name statements} $pin_lines {
    foreach line $statements { if {[regexp {ANTENNA(GATE|DIFF)AREA} $line -> kind]} { dict incr summary $kind } }
}
puts "views: $lef, antenna data on [dict size $pin_lines] signal pins, gate area on [dict get $summary GATE], diffusion area on [dict get $summary DIFF]"
