# Outline, macros, pins and blockages
source [file join [file dirname [info script]] load.tcl]

# Variant
# The south-edge revision reads the base's routed logic, less taps, diodes, buffers and scan
# wiring, in place of synthesis's netlist (base_logic.tcl).
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
set netlist [expr {$variant eq "south" ? "1_base_logic.v" : "1_synth.v"}]

load_libraries
read_verilog $stage_dir/$netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set site_width 0.46
set row_height 2.72

# Cell area, with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin_name [regsub {__(e?df)} [$master getName] {__s\1}]
    if {$twin_name ne [$master getName]} {
        set twin [$db findMaster $twin_name]
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
}

# Outline from area
# The outline follows the final cell area of the first full pass, not this netlist's, since
# taps, trees and repair add about 13% after placement. The notch takes notch_fraction squared
# of the bounding box, which is 1/9 for a third.
set outline_cell_area [expr {$frozen_cell_area * 1e6}]
set core_area [expr {$outline_cell_area / $target_utilization + $macro_area}]
set box_area [expr {$core_area / (1.0 - $notch_fraction * $notch_fraction)}]
set height [expr {sqrt($box_area / $aspect_ratio)}]
set width [expr {$aspect_ratio * $height}]
set width_source "area"
set height_source "area"

# Outline from the memory rows
set data_width [microns [[$db findMaster $data_macro] getWidth]]
set data_height [microns [[$db findMaster $data_macro] getHeight]]
set check_width [microns [[$db findMaster $check_macro] getWidth]]
set check_height [microns [[$db findMaster $check_macro] getHeight]]
set tall [expr {max($data_height, $check_height)}]
if {$width < $min_row_width} {
    set width $min_row_width
    set height [expr {$box_area / $width}]
    set width_source "memory rows"
}
# Pin channel and band
# The rows stand one pin channel apart, and all logic goes above the upper row. The channel
# carries the lower row's port 0 wires, since the macros block met1 to met4 and a net between
# the rows and the band must pass one of the upper row's gaps. H grows if the band or the
# strip under the notch would be too short.
set lower_y [expr {ceil($lower_row_offset / $row_height) * $row_height}]
set upper_y [expr {ceil(($lower_y + $tall + $pin_channel_height) / $row_height) * $row_height}]
set upper_top [expr {$upper_y + $tall}]
set band_need [expr {$upper_top + $min_band_height + $data_height + $north_margin}]
set strip_need [expr {($upper_top + $min_notch_strip) / (1.0 - $notch_fraction)}]
if {$height < max($band_need, $strip_need)} {
    set height [expr {max($band_need, $strip_need)}]
    set height_source "band"
}

set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]
set notch_width [expr {round($width * $notch_fraction / $site_width) * $site_width}]
set notch_height [expr {round($height * $notch_fraction / $row_height) * $row_height}]
set core_area [expr {$width * $height - $notch_width * $notch_height}]
set free_area [expr {$core_area - $macro_area}]

# South-edge revision
# The revision takes the base's outline as the base built it, not as the settings would size it
# today, and raises the die's south edge by the strip. Its memory rows have their own plan.
set die_y0 0.0
if {$variant eq "south"} {
    set base_dir $::env(BASE_DIR)
    source $base_dir/outline.tcl
    set die_y0 [expr {ceil($south_strip_fraction * $base_height / $row_height) * $row_height}]
    set width $base_width
    set height [expr {$base_height - $die_y0}]
    set notch_width $base_notch_width
    set notch_height $base_notch_height
    set lower_y [expr {ceil($south_lower_row_offset / $row_height) * $row_height}]
    set upper_y [expr {ceil(($lower_y + $tall + $south_check_channel_height) / $row_height) * $row_height}]
    set width_source "base outline"
    set height_source [format "base less %d rows" [expr {round($die_y0 / $row_height)}]]
    set core_area [expr {$width * $height - $notch_width * $notch_height}]
    set free_area [expr {$core_area - $macro_area}]
}

# Rectilinear die and core
set core_x0 $die_margin_x
set core_y0 [expr {$die_y0 + $die_margin_y}]
set core_x1 [expr {$core_x0 + $width}]
set core_y1 [expr {$core_y0 + $height}]
set notch_x [expr {$core_x1 - $notch_width}]
set notch_y [expr {$core_y1 - $notch_height}]
set die_x1 [expr {$core_x1 + $die_margin_x}]
set die_y1 [expr {$core_y1 + $die_margin_y}]
set die_notch_x [expr {$notch_x + $die_margin_x}]
set die_notch_y [expr {$notch_y + $die_margin_y}]

initialize_floorplan -site unithd \
    -die_area [list 0 $die_y0 $die_x1 $die_y0 $die_x1 $die_notch_y $die_notch_x $die_notch_y $die_notch_x $die_y1 0 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $notch_y $notch_x $notch_y $notch_x $core_y1 $core_x0 $core_y1]
source $platform/make_tracks.tcl

# Macro rows
proc place_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    set box [$inst getBBox]
    $inst setLocation [expr {2 * [dbu $x] - [$box xMin]}] [expr {2 * [dbu $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

proc row_positions {insts row_width} {
    global edge_margin site_width
    set used 0.0
    foreach inst $insts {
        set used [expr {$used + [microns [[$inst getMaster] getWidth]]}]
    }
    set gap [expr {($row_width - 2 * $edge_margin - $used) / ([llength $insts] - 1)}]
    set x $edge_margin
    set positions {}
    foreach inst $insts {
        lappend positions [expr {round($x / $site_width) * $site_width}]
        set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $gap}]
    }
    return [list $gap $positions]
}

set lower_insts [lmap name $lower_row { find_macro $name }]
set upper_insts [lmap name $upper_row { find_macro $name }]
set north_insts [lmap name $north_row { find_macro $name }]

lassign [row_positions $lower_insts $width] row_gap lower_x
foreach inst $lower_insts x $lower_x {
    place_at $inst [expr {$core_x0 + $x}] [expr {$core_y0 + $lower_y}] MX
}
lassign [row_positions $upper_insts $width] row_gap upper_x
foreach inst $upper_insts x $upper_x {
    place_at $inst [expr {$core_x0 + $x}] [expr {$core_y0 + $upper_y}] $upper_row_orient
}

# Upper macros of the revision
# Each stands one channel above the macro below it, and the channel is sized by that macro's
# port 0 wires.
if {$variant eq "south"} {
    foreach inst $upper_insts x $upper_x below $lower_insts below_x $lower_x {
        if {abs($x - $below_x) > 0.001} {
            error "[$inst getName] does not stand over [$below getName]"
        }
        set channel $pin_channel_height
        if {[[$below getMaster] getName] eq $check_macro} {
            set channel $south_check_channel_height
        }
        set below_top [expr {$lower_y + [microns [[$below getMaster] getHeight]]}]
        set y [expr {ceil(($below_top + $channel) / $row_height) * $row_height}]
        $inst setPlacementStatus PLACED
        place_at $inst [expr {$core_x0 + $x}] [expr {$core_y0 + $y}] $upper_row_orient
    }
}

# Bank 3 moves west if it would reach the notch
set north_y [expr {floor(($height - $north_margin - $data_height) / $row_height) * $row_height}]
set north_end [expr {$notch_x - $core_x0 - $edge_margin}]
set north_x [expr {min($bank3_west, $north_end - 2 * $data_width - $bank3_spacing)}]
set north_x [expr {floor($north_x / $site_width) * $site_width}]
if {$variant eq "south"} {
    set east_x [expr {ceil(($base_north_x + $data_width + $bank3_spacing) / $site_width) * $site_width}]
    set bank3_spacing $south_bank3_spacing
    set north_x [expr {floor(($east_x - $data_width - $bank3_spacing) / $site_width) * $site_width}]
    set north_y [expr {floor(($height - $south_north_margin - $data_height) / $row_height) * $row_height}]
}
if {$north_x < $edge_margin} {
    error "bank 3 does not fit west of the notch"
}
set x $north_x
foreach inst $north_insts {
    place_at $inst [expr {$core_x0 + $x}] [expr {$core_y0 + $north_y}] R0
    set x [expr {ceil(($x + $data_width + $bank3_spacing) / $site_width) * $site_width}]
}

# Met3 keep-outs along the macros' top and bottom edges
# The abstracts close met3 up to those edges, and the router ran met3 wires closer to them than
# the spacing rule allows (1,376 faults in sign-off's routing check), so a strip of met3 outside
# each edge is blocked.
set met3 [[ord::get_db_tech] findLayer met3]
foreach inst [concat $lower_insts $upper_insts $north_insts] {
    set box [$inst getBBox]
    set keepout [dbu $macro_met3_keepout]
    odb::dbObstruction_create $block $met3 [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $keepout}]
    odb::dbObstruction_create $block $met3 [$box xMin] [expr {[$box yMin] - $keepout}] [$box xMax] [$box yMin]
}

# Placement blockages
# Each macro is blocked with its halo: macro_halo on its top and bottom faces, where its pins and
# the lower row's wires need room, and gap_halo on its sides. The gaps, the pin channel and the
# strip along the south edge keep their rows, for repeaters and ties only (6_global_place.tcl).
proc block {x0 y0 x1 y1} {
    odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

proc block_macro {inst bottom_halo top_halo} {
    global core_x0 core_x1 core_y0 gap_halo
    set box [$inst getBBox]
    block [expr {max($core_x0, [microns [$box xMin]] - $gap_halo)}] [expr {max($core_y0, [microns [$box yMin]] - $bottom_halo)}] \
        [expr {min($core_x1, [microns [$box xMax]] + $gap_halo)}] [expr {[microns [$box yMax]] + $top_halo}]
}

proc row_span {insts} {
    set y0 1e9
    set y1 -1e9
    foreach inst $insts {
        set box [$inst getBBox]
        set y0 [expr {min($y0, [microns [$box yMin]])}]
        set y1 [expr {max($y1, [microns [$box yMax]])}]
    }
    return [list $y0 $y1]
}

# In the revision the check macros stand only a channel of south_check_channel_height apart, and
# the lower one's outputs face it. Their faces there keep a halo of 3 um, so the channel holds
# rows for the buffers of those outputs.
foreach inst $lower_insts upper $upper_insts {
    set top_halo $macro_halo
    set bottom_halo $macro_halo
    if {$variant eq "south" && [[$inst getMaster] getName] eq $check_macro} {
        set top_halo $south_check_channel_halo
        set bottom_halo $south_check_channel_halo
    }
    block_macro $inst $macro_halo $top_halo
    block_macro $upper $bottom_halo $macro_halo
}
lassign [row_span $upper_insts] y0 y1
set upper_bottom $y0
set upper_top $y1
lassign [row_span $north_insts] y0 y1
set north_bottom $y0
set north_west [microns [[[lindex $north_insts 0] getBBox] xMin]]
set north_east [microns [[[lindex $north_insts end] getBBox] xMax]]
set block_east [expr {$north_east + $macro_halo}]
if {$notch_x - $block_east < $narrow_space} {
    set block_east $notch_x
}
block [expr {$north_west - $macro_halo}] [expr {$y0 - $macro_halo}] $block_east $core_y1

# Rows under the blockages
# Rows are cut where a blockage crosses them, and pieces narrower than narrow_space are dropped,
# so that taps go only where cells can go.
set site_dbu [dbu $site_width]
foreach row [$block getRows] {
    set box [$row getBBox]
    set cuts {}
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area yMin] < [$box yMax] && [$area yMax] > [$box yMin] && [$area xMin] < [$box xMax] && [$area xMax] > [$box xMin]} {
            lappend cuts [list [$area xMin] [$area xMax]]
        }
    }
    if {![llength $cuts]} {
        continue
    }
    set pieces {}
    set start [$box xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_start cut_end
        if {$cut_start > $start} {
            lappend pieces [list $start $cut_start]
        }
        set start [expr {max($start, $cut_end)}]
    }
    if {$start < [$box xMax]} {
        lappend pieces [list $start [$box xMax]]
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set origin [$box xMin]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece piece_start piece_end
        set piece_start [expr {$origin + (($piece_start - $origin + $site_dbu - 1) / $site_dbu) * $site_dbu}]
        set sites [expr {($piece_end - $piece_start) / $site_dbu}]
        if {$sites * $site_width < $narrow_space} {
            continue
        }
        odb::dbRow_create $block ${name}_$index $site $piece_start $y $orient HORIZONTAL $sites $site_dbu
        incr index
    }
}

# Pins
proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Pins are spread at a fixed pitch from the middle of the span, on tracks of their layer.
proc place_group {names side fixed low high} {
    global pin_pitch_met2 pin_pitch_met3 pin_depth
    if {$side in {west east notch_west}} {
        set layer met3
        set pitch $pin_pitch_met3
        set track_offset 0.34
        set track_pitch 0.68
    } else {
        set layer met2
        set pitch $pin_pitch_met2
        set track_offset 0.23
        set track_pitch 0.46
    }
    set length [expr {$pitch * ([llength $names] - 1)}]
    if {$length > $high - $low} {
        error "[llength $names] pins do not fit on the $side span $low to $high"
    }
    set start [expr {($low + $high - $length) / 2}]
    set start [expr {round(($start - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
    set half [expr {$pin_depth / 2}]
    foreach name $names {
        switch $side {
            west { set location [list $half $start] ; set size [list $pin_depth 0.3] }
            east { set location [list [expr {$fixed - $half}] $start] ; set size [list $pin_depth 0.3] }
            notch_west { set location [list [expr {$fixed - $half}] $start] ; set size [list $pin_depth 0.3] }
            south { set location [list $start [expr {$fixed + $half}]] ; set size [list 0.28 $pin_depth] }
            notch_south { set location [list $start [expr {$fixed - $half}]] ; set size [list 0.28 $pin_depth] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        set start [expr {$start + $pitch}]
    }
}

# Pins of the revision
# Every pin that the base has off its south edge is copied from the base's placed design, shape
# and status as written there (the database calls a fixed pin FIRM). The south pins are placed
# afresh below the gaps, in the base's order.
proc copy_base_pins {path} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]} {
        error "$path has no units"
    }
    set scale [expr {double([$block getDbUnitsPerMicron]) / $def_units}]
    set start [string first "\nPINS " $text]
    set end [string first "\nEND PINS" $text]
    if {$start < 0 || $end < 0} {
        error "$path has no pins"
    }
    set pins [string range $text $start $end]
    set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;}
    set copied 0
    foreach {match name layer x0 y0 x1 y1 status x y orient} [regexp -all -inline -- $pattern $pins] {
        if {$y + $y0 <= 0} {
            continue
        }
        if {$orient ne "N"} {
            error "base pin $name has orientation $orient"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || $bterm eq ""} {
            error "base pin $name is not a port of the netlist"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] \
            [expr {round(($x + $x0) * $scale)}] [expr {round(($y + $y0) * $scale)}] \
            [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}]
        $bpin setPlacementStatus [string map {FIXED FIRM} $status]
        incr copied
    }
    puts "pins copied from the base: $copied"
    return $copied
}

if {$variant eq "south"} {
    if {[copy_base_pins $base_dir/8_detail_place.def] == 0} {
        error "no pins read from the base"
    }
} else {
    # The NVM window takes the lower half of the band's west edge, the RAM window the upper.
    set band_low [expr {$upper_top + $macro_halo}]
    set band_high [expr {$die_y1 - $pin_edge_keepout}]
    set band_middle [expr {($band_low + $band_high) / 2}]
    place_group [ports_like {ahb_nvm_*}] west 0 $band_low $band_middle
    place_group [concat [ports_like {clk rst_n}] [ports_like {ahb_ram_*}]] west 0 $band_middle $band_high
    place_group [ports_like {nvm_*}] east $die_x1 $band_low $die_notch_y
    place_group [ports_like {ent_*}] notch_south $die_notch_y $die_notch_x $die_x1
    place_group [ports_like {alarm_*}] notch_west $die_notch_x $die_notch_y $die_y1
}

# Notch on the pin layers
# The database blocks the notch from its very edges, and the router counts every notch pin,
# which must touch the edge, as a short against that blockage. On the two pin layers the
# blockage gets a pocket in front of each pin, one wide-metal spacing deep and wide, so the pin
# stands at legal spacing from it. No wire fits in a pocket, and elsewhere the blockage keeps to
# the edge: pulled back along the whole edge, it let the router run wires outside the die. The
# pieces between the pockets reach 5 um into the notch, so that the router takes them for wide
# metal, as sign-off takes the notch, and keeps wires at the wide spacing from them.
proc notch_pockets {obstruction edge spacing} {
    set block [ord::get_db_block]
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set gap [dbu $spacing]
    set wide [dbu 5.0]
    set spans {}
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] {
                if {[$shape getTechLayer] ne $layer} {
                    continue
                }
                if {$edge eq "west" && [$shape xMax] == $x0 && [$shape yMin] >= $y0} {
                    lappend spans [list [expr {[$shape yMin] - $gap}] [expr {[$shape yMax] + $gap}]]
                } elseif {$edge eq "south" && [$shape yMax] == $y0 && [$shape xMin] >= $x0} {
                    lappend spans [list [expr {[$shape xMin] - $gap}] [expr {[$shape xMax] + $gap}]]
                }
            }
        }
    }
    odb::dbObstruction_destroy $obstruction
    if {$edge eq "west"} {
        odb::dbObstruction_create $block $layer [expr {$x0 + $gap}] $y0 $x1 $y1
        set low $y0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span start end
            if {$start > $low} {
                odb::dbObstruction_create $block $layer $x0 $low [expr {$x0 + $wide}] $start
            }
            set low [expr {max($low, $end)}]
        }
        if {$low < $y1} {
            odb::dbObstruction_create $block $layer $x0 $low [expr {$x0 + $wide}] $y1
        }
    } else {
        odb::dbObstruction_create $block $layer $x0 [expr {$y0 + $gap}] $x1 $y1
        set low $x0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span start end
            if {$start > $low} {
                odb::dbObstruction_create $block $layer $low $y0 $start [expr {$y0 + $wide}]
            }
            set low [expr {max($low, $end)}]
        }
        if {$low < $x1} {
            odb::dbObstruction_create $block $layer $low $y0 $x1 [expr {$y0 + $wide}]
        }
    }
    return [llength $spans]
}

set notch_pin_sides {met2 {south 0.28} met3 {west 0.4}}
set pocketed 0
set pockets 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {![$obstruction isSystemReserved] || ![dict exists $notch_pin_sides $layer]} {
        continue
    }
    if {[$box xMin] != [dbu $die_notch_x] || [$box yMin] != [dbu $die_notch_y]} {
        error "a reserved blockage on $layer is not the notch's"
    }
    incr pockets [notch_pockets $obstruction {*}[dict get $notch_pin_sides $layer]]
    incr pocketed
}
if {$pocketed != [dict size $notch_pin_sides]} {
    error "found $pocketed of the notch's blockages on the pin layers"
}
puts "notch blockages: $pockets pin pockets"

set gaps {}
foreach left [lrange $lower_insts 0 end-1] right [lrange $lower_insts 1 end] {
    lappend gaps [list [microns [[$left getBBox] xMax]] [microns [[$right getBBox] xMin]]]
}
place_group [ports_like {key_*}] south $die_y0 {*}[lindex $gaps 0]
place_group [ports_like {ring_* clk_ring rst_ring_n}] south $die_y0 {*}[lindex $gaps 1]
place_group [ports_like {scan_*}] south $die_y0 {*}[lindex $gaps 2]

set unplaced [lmap bterm [$block getBTerms] { expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]} }]
if {[llength $unplaced]} {
    error "ports without a side: $unplaced"
}

# Report
set report [open $stage_dir/floorplan.rpt w]
foreach {label value} [list \
    "flops counted as scan flops" $flops \
    "cell area, scan-swapped (um2)" [format %.0f $cell_area] \
    "cell area for the outline (um2)" [format %.0f $outline_cell_area] \
    "macro area (um2)" [format %.0f $macro_area] \
    "width W (um)" [format %.2f $width] \
    "height H (um)" [format %.2f $height] \
    "width set by" $width_source \
    "height set by" $height_source \
    "notch (um)" [format "%.2f x %.2f" $notch_width $notch_height] \
    "core area (mm2)" [format %.4f [expr {$core_area / 1e6}]] \
    "die area (mm2)" [format %.4f [expr {($die_x1 * ($die_y1 - $die_y0) - ($die_x1 - $die_notch_x) * ($die_y1 - $die_notch_y)) / 1e6}]] \
    "utilization at that area" [format %.3f [expr {$outline_cell_area / $free_area}]] \
    "row gap (um)" [format %.2f $row_gap] \
    "pin channel height (um)" [format %.2f [expr {$upper_y - $lower_y - $tall}]]] {
    puts [format "%-32s %s" $label $value]
    puts $report [format "%-32s %s" $label $value]
}
foreach inst [concat $lower_insts $upper_insts $north_insts] {
    set box [$inst getBBox]
    set line [format "macro %-36s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    puts $line
    puts $report $line
}
close $report

# Outline for the revision
if {$variant ne "south"} {
    set outline [open $stage_dir/outline.tcl w]
    foreach name {width height notch_width notch_height lower_y upper_y north_x north_y} {
        puts $outline [format "set base_%s %.3f" $name [set $name]]
    }
    close $outline
}

save_stage 2_floorplan
