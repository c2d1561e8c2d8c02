# Fill, final checks and the final database, DEF and netlist
source [file join [file dirname [info script]] backend.tcl]

load_corner_stage 15_antennas {slow fast}
load_tree_timing func
set block [ord::get_db_block]

# Fill
# Fill cells only, since decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement

# Checks
drt::check_drc -output_file $stage_dir/16_route_drc.rpt
set violations [count_markers $stage_dir/16_route_drc.rpt]
set antennas [check_antennas -report_file $stage_dir/16_antennas.rpt]

set wire_length 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
        set wire_length [expr {$wire_length + [$wire getLength]}]
    }
}
set wire_length [microns $wire_length]

# Final files
# They are written before extraction, which drops the router's patches.
write_def $stage_dir/final.def
write_verilog -remove_cells $fill_cells $stage_dir/final.v
save_stage final

# Timing on extracted wires
# Faults of the route are counted above and only warn here, so that the figures are written.
foreach corner {slow fast} {
    extract_parasitics -ext_model_file [rules_file $corner] -allow_connection_faults
    write_spef $stage_dir/final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/final_$corner.spef
}
load_tree_timing func
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $stage_dir/final_setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $stage_dir/final_hold_paths.rpt
report_clock_skew -corner slow -digits 3 > $stage_dir/final_clocks.rpt
report_clock_latency -corner slow -digits 3 >> $stage_dir/final_clocks.rpt
report_clock_skew -corner fast -digits 3 >> $stage_dir/final_clocks.rpt
report_clock_latency -corner fast -digits 3 >> $stage_dir/final_clocks.rpt
switch_test_controls
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/final_limits.rpt

write_figures $stage_dir/final.rpt [list \
    setup_wns_ns [format %.3f [worst_slack -max -corner slow]] \
    setup_tns_ns [format %.3f [total_negative_slack -max -corner slow]] \
    hold_wns_ns [format %.3f [worst_slack -min -corner fast]] \
    hold_tns_ns [format %.3f [total_negative_slack -min -corner fast]] \
    router_violations $violations \
    antenna_nets $antennas \
    wire_length_um [format %.0f $wire_length]]
