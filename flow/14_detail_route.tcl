# Detailed routing on met1 to met4, then parasitics of each corner for the ECO
source [file join [file dirname [info script]] backend.tcl]

load_corner_stage 13_global_route {slow fast}
load_tree_timing func

# Routes
# met5 carries the power grid alone.
detailed_route {*}[route_options $stage_dir/14_route_drc.rpt]

# Checks
set violations [count_markers $stage_dir/14_route_drc.rpt]
set antennas [check_antennas -report_file $stage_dir/14_antennas.rpt]
puts "routed: $violations router violations, $antennas antenna nets"
write_figures $stage_dir/14_detail_route.rpt [list \
    router_violations $violations \
    antenna_nets $antennas]

save_stage 14_detail_route
write_def $stage_dir/14_detail_route.def
write_verilog $stage_dir/14_detail_route.v

# Parasitics
# Extraction drops the router's patches from the database in memory, so it runs only after the
# stage is saved. Nets that the router left open are kept, so that the ECO can still time them.
foreach corner {slow fast} {
    extract_parasitics -ext_model_file [rules_file $corner] -allow_connection_faults
    write_spef $stage_dir/14_$corner.spef
}
