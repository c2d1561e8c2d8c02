# ECO round on the routed design, on extracted parasitics: timing, limits and antennas
source [file join [file dirname [info script]] backend.tcl]

load_corner_stage 14_detail_route {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/14_$corner.spef
}
load_tree_timing func

report_corners "routed"
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
set limits_before [limit_violations slow $stage_dir/15_limits_before.rpt]
puts "routed: $limits_before pins over slew or load limits at the slow corner"

# Timing and limits
set touched 0
if {$setup_before < $setup_margin || $hold_before < 0 || $limits_before > 0} {
    set touched [eco_round "ECO timing" {
        repair_design
        repair_timing -setup -setup_margin $setup_margin
        repair_timing -hold -hold_margin $hold_margin
    } $stage_dir/15_route_drc.rpt]
}

# Rerouted long nets can break antenna rules again.
set diodes 0
if {[check_antennas] > 0} {
    set diodes_before [count_masters $diode_cell]
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    set diodes [expr {[count_masters $diode_cell] - $diodes_before}]
    detailed_route {*}[route_options $stage_dir/15_route_drc.rpt]
}

set violations [count_markers $stage_dir/15_route_drc.rpt]
set antennas [check_antennas -report_file $stage_dir/15_antennas.rpt]
write_figures $stage_dir/15_eco.rpt [list \
    setup_wns_before_ns [format %.3f $setup_before] \
    hold_wns_before_ns [format %.3f $hold_before] \
    limit_pins_before $limits_before \
    nets_touched $touched \
    diodes $diodes \
    router_violations $violations \
    antenna_nets $antennas]

save_stage 15_eco
write_def $stage_dir/15_eco.def
