read_db $::env(OUT)/final.odb
set lef $::env(VIEW_DIR)/$::env(VIEW_DESIGN).lef

# Every routing layer the block uses, Metal1 to TopMetal1, is blocked over
# the whole outline. Cut layers stay open, so the chip's TopMetal2 grid can
# land its vias on the supply pins, which are the TopMetal1 straps.
write_abstract_lef -bloat_occupied_layers $lef

# LAYER CHECK
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers {TopMetal1}
set block_layers [concat $signal_layers $supply_layers]
set use ""
set found {}
set file [open $lef]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} { set use obs }
    regexp {^\s*USE\s+(\S+)\s*;} $line -> use
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set allowed [expr {$use in {POWER GROUND} ? $supply_layers : $use eq "obs" ? $block_layers : $signal_layers}]
        if {$layer ni $allowed} { error "views: $lef has a $use shape on $layer" }
        dict incr found "$use $layer"
    }
}
close $file
puts "views: $lef, layers by pin use: $found"
