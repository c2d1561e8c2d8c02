# Timing repair behind the clock trees, setup at the slow corner and hold at the fast one
source [file join [file dirname [info script]] backend.tcl]

load_corner_stage 11_cts {slow fast}
load_tree_timing func
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc placed_utilization {} {
    set block [ord::get_db_block]
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + double([$box dx]) * [$box dy]}]
    }
    return [expr {100.0 * $cells / $rows}]
}

proc macro_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return [expr {$area / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
}

# The budgets' reference register is picked again once the tree has wires.
estimate_parasitics -placement
load_tree_timing func
report_corners "after the tree"

# Slew and load
repair_design
estimate_parasitics -placement

# Setup, bounded in area as at placement
# The repair counts cells and macros against the core's bounding box, not the rows.
set design_area [expr {[rsz::design_area] * 1e12}]
set cell_area [expr {$design_area - [macro_area]}]
set limit [expr {100.0 * [rsz::utilization] * (1.0 + $repair_area_growth * $cell_area / $design_area)}]
puts [format "setup repair: rows %.1f%% full, limit %.1f%% of the core box" [placed_utilization] $limit]
# From here on the repair may rebuild logic and swap pins. Keeping the synthesized gates left
# 138 ns of final TNS where this leaves 5 ns on the same placement. Rebuilt logic could join the
# two shares of a variable, so the share check reads the routed netlist.
# The bus ports' read data are repaired against a budget post_tree_output_margin tighter than
# their own, since routing and sign-off's extraction take that much more from them than this
# stage's estimate (+0.467 ns here, -0.147 ns on sign-off's extraction of the routed base at
# commit b2a5f78). The real budgets are read again behind the repair.
tighten_bus_outputs $post_tree_output_margin
repair_timing -setup -setup_margin $setup_margin -max_utilization $limit
load_tree_timing func
report_corners "after setup repair"

# Hold
repair_timing -hold -hold_margin $hold_margin
report_corners "after hold repair"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
puts [format "rows %.1f%% full after repair" [placed_utilization]]

# Reports
estimate_parasitics -placement
report_corners "placed behind the tree"
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $stage_dir/12_setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $stage_dir/12_hold_paths.rpt
report_clock_skew -corner slow -digits 3 > $stage_dir/12_clock_skew.rpt
report_clock_latency -corner slow -digits 3 >> $stage_dir/12_clock_skew.rpt
write_figures $stage_dir/12_timing_repair.rpt [list \
    setup_wns_ns [format %.3f [worst_slack -max -corner slow]] \
    setup_tns_ns [format %.3f [total_negative_slack -max -corner slow]] \
    hold_wns_ns [format %.3f [worst_slack -min -corner fast]] \
    hold_tns_ns [format %.3f [total_negative_slack -min -corner fast]]]

save_stage 12_timing_repair
