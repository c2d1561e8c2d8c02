# Clock trees for clk and clk_ring
source [file join [file dirname [info script]] backend.tcl]

load_corner_stage 8_detail_place {slow fast}
load_timing func
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Trees
# The SRAM clock pins stay on clk, where the builder gives each one a leaf of the register tree.
clock_tree_synthesis \
    -root_buf $tree_root_buffer \
    -buf_list $tree_buffers \
    -sink_clustering_size $tree_cluster_size \
    -sink_clustering_max_diameter $tree_cluster_diameter \
    -apply_ndr none \
    {*}$tree_options

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_cts -out_file $stage_dir/11_cts.rpt
report_clock_skew -corner slow -digits 3
report_clock_latency -corner slow -digits 3
set report [open $stage_dir/11_macro_clocks.rpt w]
set sum 0.0
set count 0
foreach pin [get_pins -of_objects [get_cells $macro_parent.* -filter "ref_name !~ sky130_sram*"] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > -1e9 && $arrival < 1e9} {
        set sum [expr {$sum + $arrival}]
        incr count
    }
}
set wrapper_mean [expr {$sum / $count}]
puts $report [format "SRAM clock arrival at the slow corner (ns), against %.3f ns, the mean of %d registers of %s" \
    $wrapper_mean $count $macro_parent]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [get_pins [$inst getName]/clk0]
        set arrival [get_property $pin arrival_max_rise]
        set iterm [$inst findITerm clk0]
        set driver [[$iterm getNet] getFirstOutput]
        lassign [$iterm getAvgXY] found x y
        lassign [$driver getAvgXY] found_driver dx dy
        puts $report [format "%-32s %.3f (%+.3f) %s %.0f um from the pin" [$inst getName] $arrival \
            [expr {$arrival - $wrapper_mean}] [[$driver getInst] getName] [microns [expr {abs($x - $dx) + abs($y - $dy)}]]]
    }
}
close $report

save_stage 11_cts
