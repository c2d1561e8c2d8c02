# Trial global route
source [file join [file dirname [info script]] load.tcl]

load_stage 8_detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose
write_guides $stage_dir/10_global_route.guide

save_stage 10_global_route
