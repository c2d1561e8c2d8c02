# Buffer trees, electrical repair, timing repair and detailed placement
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] unit_groups.tcl]
source [file join [file dirname [info script]] buffer_tree.tcl]

load_stage 7_scan_stitch
load_timing func
tighten_bus_outputs $placement_output_margin
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    return [expr {$area / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
}

# Repeater strips
# Logic is legalized while the gaps, the pin channel and the south strip are still blocked. Their
# blockages are then taken out, so that the buffers of the repairs below and of later stages may
# use those rows.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
pad_engines
detailed_placement
set opened 0
foreach blockage [$block getBlockages] {
    if {[odb::dbBoolProperty_find $blockage repeater_strip] ne "NULL"} {
        odb::dbBlockage_destroy $blockage
        incr opened
    }
}
puts "repeater strips opened: $opened blockages"

# Buffer trees for rst_n, scan_en and other wide nets
build_buffer_trees $tree_min_fanout
global_connect

# Port buffers
# Sign-off's electrical check asks for a buffer between each switching port and the logic; the
# timing-driven placement does not keep those of synthesis. Setup repair took out four input
# buffers (run bufp_1), so the input buffers are kept from being removed or resized; the repairs
# still buffer the nets behind them. Output buffers stay free, since held at one size they could
# not drive the wire to their port (run c2).
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
}
buffer_ports -inputs -outputs
set input_buffers 0
set output_buffers 0
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
        continue
    }
    set from_port 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getBTerms]] > 0} {
            set from_port 1
        }
    }
    if {$from_port} {
        $inst setDoNotTouch 1
        incr input_buffers
    } else {
        incr output_buffers
    }
}
puts "port buffers: $input_buffers inputs, $output_buffers outputs"

# Each port buffer stands at its pin, and the repairs below buffer the wire behind it.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] == 0} {
            continue
        }
        lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
        if {$found} {
            set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
            set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
            $inst setLocation $x $y
        }
    }
}

# Slew and load repair
estimate_parasitics -placement
repair_design
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
pad_engines
detailed_placement

# Timing repair
# Its area is bounded to repair_area_growth of the cell area. The repair measures utilization as
# cells and macros over the core's bounding box, whatever the rows cover, so the bound is given
# in those terms.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $stage_dir/prerepair_ends.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $stage_dir/prerepair_paths.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
set area_before [cell_area]
set design_area [expr {[rsz::design_area] * 1e12}]
set core_box_area [expr {$design_area / [rsz::utilization]}]
set limit [expr {100.0 * ($design_area + $repair_area_growth * $area_before) / $core_box_area}]
puts [format "timing repair: %.0f um2 of cells, %.0f um2 with macros in a core box of %.0f um2, limit %.1f%%" \
    $area_before $design_area $core_box_area $limit]
# Area is priced below the default so that the repair may buffer, within the limit above.
price_repair_area $repair_area_per_period
# The repair ends with RSZ-0025 when it reaches the limit, and keeps what it did.
if {[catch {repair_timing -setup -skip_pin_swap -max_utilization $limit} message]} {
    if {![string match "*RSZ-0025*" $message]} {
        error $message
    }
    puts "timing repair stopped at its area limit"
}
detailed_placement

check_placement
puts [format "timing repair: cell area %.0f to %.0f um2 (%+.1f%%)" $area_before [cell_area] [expr {100.0 * ([cell_area] / $area_before - 1)}]]

foreach port {rst_n scan_en} {
    set net [[$block findBTerm $port] getNet]
    puts "$port drives [llength [$net getITerms]] pins after repair"
}

save_stage 8_detail_place
write_def $stage_dir/8_detail_place.def
