# Picture of the placement, or of the layout that PICTURE_STAGE names
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set stage_dir $::env(STAGE_DIR)
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro [list $data_macro $check_macro] {
    read_lef $pdk/sky130_sram_macros/lef/$macro.lef
}
set picture_stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "8_detail_place"}]
set picture_file [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "place.png"}]
read_def $stage_dir/$picture_stage.def

# Placement
set view {}
foreach control {"Rows/*" "Tracks/Pref" "Tracks/Non Pref" "Nets/Power" "Nets/Ground" "Instances/Physical/*"} {
    lappend view -display_option [list $control false]
}
save_image {*}$view -width 2000 $stage_dir/$picture_file
