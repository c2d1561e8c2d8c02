# Second ECO round: slew and load limits on parasitics extracted after the first round
# The first round's antenna diodes and new wires are not in the parasitics that its repair saw.
source [file join [file dirname [info script]] backend.tcl]

load_corner_stage 15_eco {slow fast}
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/15_$corner.spef
}
load_tree_timing func

report_corners "after the first round"
set setup_before [worst_slack -max -corner slow]
set limits_before [limit_violations slow $stage_dir/15_limits_first.rpt]
puts "first round: $limits_before pins over slew or load limits at the slow corner"

set touched 0
set diodes 0
if {$limits_before > 0} {
    set touched [eco_round "ECO limits" {
        repair_design
    } $stage_dir/15_limits_drc.rpt]
    if {[check_antennas] > 0} {
        set diodes_before [count_masters $diode_cell]
        repair_antennas $diode_cell -ratio_margin $antenna_margin
        set diodes [expr {[count_masters $diode_cell] - $diodes_before}]
        detailed_route {*}[route_options $stage_dir/15_limits_drc.rpt]
    }
}

set violations [count_markers $stage_dir/15_limits_drc.rpt]
set antennas [check_antennas -report_file $stage_dir/15_limits_antennas.rpt]
write_figures $stage_dir/15_limits.rpt [list \
    setup_wns_before_ns [format %.3f $setup_before] \
    limit_pins_before $limits_before \
    nets_touched $touched \
    diodes $diodes \
    router_violations $violations \
    antenna_nets $antennas]

save_stage 15_limits
write_def $stage_dir/15_limits.def
