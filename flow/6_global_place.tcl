# Global placement
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] unit_groups.tcl]

load_stage 5_scan_swap
load_timing func
set_routing_layers -signal $signal_layers -clock $signal_layers

# Core and notch corners
set block [ord::get_db_block]
set xs {}
set ys {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend xs [microns [lindex $point 0]]
    lappend ys [microns [lindex $point 1]]
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]
set core_x0 [expr {[lindex $xs 0] + $die_margin_x}]
set core_x1 [expr {[lindex $xs end] - $die_margin_x}]
set core_y1 [expr {[lindex $ys end] - $die_margin_y}]
set notch_x [expr {[lindex $xs 1] - $die_margin_x}]
set notch_y [expr {[lindex $ys 1] - $die_margin_y}]

# Memory rows
set lower_insts [lmap name $lower_row { find_macro $name }]
set upper_insts [lmap name $upper_row { find_macro $name }]

# Gap mouths
# Soft blockages in front of every gap and row end keep the placer from filling the openings
# that the ciphertext and the south pins route through. They are taken out again after global
# placement, so buffers and legalization may still use the space. Each mouth starts at the
# nearer face of the two macros beside its opening.
set mouths {}
foreach {insts side depth_sign} [list $lower_insts yMax 1 $upper_insts yMin -1 $upper_insts yMax 1] {
    set first [lindex $insts 0]
    set last [lindex $insts end]
    set openings [list [list $core_x0 [microns [[$first getBBox] xMin]] [microns [[$first getBBox] $side]]]]
    foreach left [lrange $insts 0 end-1] right [lrange $insts 1 end] {
        set faces [list [microns [[$left getBBox] $side]] [microns [[$right getBBox] $side]]]
        set face [expr {$depth_sign > 0 ? [tcl::mathfunc::max {*}$faces] : [tcl::mathfunc::min {*}$faces]}]
        lappend openings [list [microns [[$left getBBox] xMax]] [microns [[$right getBBox] xMin]] $face]
    }
    lappend openings [list [microns [[$last getBBox] xMax]] $core_x1 [microns [[$last getBBox] $side]]]
    foreach opening $openings {
        lassign $opening x0 x1 face
        set x0 [expr {max($core_x0, $x0 - $mouth_overhang)}]
        set x1 [expr {min($core_x1, $x1 + $mouth_overhang)}]
        set y0 [expr {$face + $depth_sign * $macro_halo}]
        set y1 [expr {$y0 + $depth_sign * $mouth_depth}]
        set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu [expr {min($y0, $y1)}]] [dbu $x1] [dbu [expr {max($y0, $y1)}]]]
        $blockage setSoft
        lappend mouths $blockage
    }
}
puts "gap mouths: [llength $mouths] soft blockages"

pad_engines
global_placement -density $place_density

foreach blockage $mouths {
    odb::dbBlockage_destroy $blockage
}

save_stage 6_global_place
