# Second ECO round: slew and load limits on sign-off's extraction of the first round, and a
# buffer at any port that repair left without one
# The first round's antenna diodes and new wires are not in the parasitics that its repair saw.
source [file join [file dirname [info script]] backend.tcl]

load_corner_stage 15_eco {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/eco_parasitics/parasitics/[regsub {^.*__} [dict get $corner_cells $corner] {}].spef
}
load_tree_timing func
switch_test_controls
set block [ord::get_db_block]

report_corners "after the first round"
set setup_before [worst_slack -max -corner slow]
set limits_before [limit_violations slow $stage_dir/15_limits_first.rpt]
puts "first round: $limits_before pins over slew or load limits at the slow corner"

# Ports that meet logic: setup repair in the placement stage can put a gate or a new buffer on
# a port's net beside its kept input buffer (three entropy inputs in whole-7).
set ::unbuffered_ports [unbuffered_ports]
puts "first round: [llength $::unbuffered_ports] ports without a buffer of their own"

set touched 0
set ::macro_buffers 0
if {$limits_before > 0 || [llength $::unbuffered_ports] > 0} {
    set touched [eco_round "ECO limits" {
        foreach port $::unbuffered_ports {
            set buffer [insert_buffer -buffer_cell $port_buffer_cell \
                -net [get_nets -of_objects [get_ports $port]] -buffer_name port_buffer -net_name port_net]
            [[ord::get_db_block] findInst [get_full_name $buffer]] setDoNotTouch 1
        }
        set ::macro_buffers [buffer_macro_outputs $::stage_dir/15_limits_first.rpt]
        repair_design
    } $stage_dir/15_limits_drc.rpt]
}
# A margin under the limits in this repair touched 48 nets in place of 14, and the router took one
# of them 1 mm round (setup -2.1 ns, run c3b), so the repair holds to the limits themselves.
set diodes 0
if {[check_antennas] > 0} {
    set diodes_before [count_masters $diode_cell]
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    set diodes [expr {[count_masters $diode_cell] - $diodes_before}]
    detailed_route {*}[route_options $stage_dir/15_limits_drc.rpt]
}
set ports_after [llength [unbuffered_ports]]

set violations [count_markers $stage_dir/15_limits_drc.rpt]
set antennas [check_antennas -report_file $stage_dir/15_limits_antennas.rpt]
write_figures $stage_dir/15_limits.rpt [list \
    setup_wns_before_ns [format %.3f $setup_before] \
    limit_pins_before $limits_before \
    ports_buffered [llength $::unbuffered_ports] \
    macro_outputs_buffered $::macro_buffers \
    ports_unbuffered_after $ports_after \
    nets_touched $touched \
    diodes $diodes \
    router_violations $violations \
    antenna_nets $antennas]

save_stage 15_limits
write_def $stage_dir/15_limits.def
