# Global placement
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] unit_groups.tcl]

load_stage 5_scan_swap
load_timing func
tighten_bus_outputs $placement_output_margin
set_routing_layers -signal $signal_layers -clock $clock_layers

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
set core_y0 [expr {[lindex $ys 0] + $die_margin_y}]
set core_y1 [expr {[lindex $ys end] - $die_margin_y}]
set notch_x [expr {[lindex $xs 1] - $die_margin_x}]
set notch_y [expr {[lindex $ys 1] - $die_margin_y}]

# Memory rows
set upper_insts [lmap name $upper_row { find_macro $name }]

# Gap mouths
# Soft blockages in front of the upper row's gaps and row ends keep the placer from filling the
# openings that the lower row's wires and the south pins route through. They are taken out
# again after global placement, so buffers and legalization may still use the space. Each mouth
# starts at the nearer face of the two macros beside its opening.
set mouths {}
foreach {insts side depth_sign} [list $upper_insts yMax 1] {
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

# Below the upper row
# Only buffers on wires across the rows may go below the upper row. A hard blockage keeps the
# logic out of the pin channel and the south strip until detailed placement has legalized it,
# and that stage takes it out again. A soft one was not enough, since the
# legalizer moved cells from the upper row's macros into the channel.
# In the revision the upper macros stand at different heights, and the channel between the check
# macros lies above the lowest of them, so the blockage reaches the highest macro's bottom.
set upper_bottom [tcl::mathfunc::min {*}[lmap inst $upper_insts { microns [[$inst getBBox] yMin] }]]
set upper_bottom_high [tcl::mathfunc::max {*}[lmap inst $upper_insts { microns [[$inst getBBox] yMin] }]]
set strip [odb::dbBlockage_create $block [dbu $core_x0] [dbu $core_y0] [dbu $core_x1] [dbu $upper_bottom_high]]
odb::dbBoolProperty_create $strip repeater_strip 1

# Gaps of the upper row
# Their rows take repeaters only, so they are blocked in the same way up to the lower of the two
# macros' top faces.
foreach left [lrange $upper_insts 0 end-1] right [lrange $upper_insts 1 end] {
    set top [expr {min([[$left getBBox] yMax], [[$right getBBox] yMax])}]
    set strip [odb::dbBlockage_create $block [[$left getBBox] xMax] [dbu $upper_bottom] [[$right getBBox] xMin] $top]
    odb::dbBoolProperty_create $strip repeater_strip 1
}


# Strip under the notch
# The NVM pins pull the NVM controller and half of the NVM window's bus port and scheduler under
# the notch, which ended at 0.656. A partial blockage over the strip evens it out with the band.
set upper_top [tcl::mathfunc::max {*}[lmap inst $upper_insts { microns [[$inst getBBox] yMax] }]]
if {[info exists ::env(VARIANT)] && $::env(VARIANT) eq "south"} {
    set strip_max_density $south_strip_max_density
}
set notch_strip [create_blockage -region [list $notch_x $upper_top $core_x1 $notch_y] -max_density $strip_max_density]

pad_engines
# The revision draws its placement with its own seed (flow/settings.tcl).
set seed_option {}
if {[info exists ::env(VARIANT)] && $::env(VARIANT) eq "south"} {
    set seed_option [list -random_seed $south_place_seed]
}
global_placement -timing_driven {*}$seed_option -density $place_density

foreach blockage [concat $mouths [list $notch_strip]] {
    odb::dbBlockage_destroy $blockage
}

save_stage 6_global_place
