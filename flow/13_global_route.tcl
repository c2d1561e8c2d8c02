# Global route, repair on routed estimates, antenna repair
source [file join [file dirname [info script]] backend.tcl]

load_corner_stage 12_timing_repair {slow fast}
load_tree_timing func
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Routes
# Congestion is accepted so that the later stages run on a placement that still overflows. The
# overflow is reported and detailed routing shows what it costs.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_report_file $stage_dir/13_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_corners "global routes"

# Repair on routed estimates
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "after repair"

# Antennas
# The margin keeps ratios 30% under the limit, since detailed routing lengthens some wires.
set before [check_antennas -report_file $stage_dir/13_antennas_before.rpt]
set diodes [repair_antennas $diode_cell -ratio_margin $antenna_margin]
check_placement
set after [check_antennas -report_file $stage_dir/13_antennas.rpt]
puts "antennas: $before nets before repair, $after after, $diodes diodes"

write_guides $stage_dir/13_global_route.guide
write_figures $stage_dir/13_global_route.rpt [list \
    setup_wns_ns [format %.3f [worst_slack -max -corner slow]] \
    setup_tns_ns [format %.3f [total_negative_slack -max -corner slow]] \
    hold_wns_ns [format %.3f [worst_slack -min -corner fast]] \
    antenna_nets $after \
    diodes $diodes]

save_stage 13_global_route
