# Antenna check of the repaired design by OpenROAD
# The router's own check passed a net whose met3 side-area ratio OpenROAD reads at the limit
# (run pass_6), so OpenROAD's check stands in for it here; the next stage repairs what it finds.
# OpenROAD reads the router's database only through DEF. The cells' abstract is the run-time copy
# in lef/, with the SRAMs'.
set stage_dir $::env(STAGE_DIR)
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
foreach lef [glob $stage_dir/lef/*.lef] {
    read_lef $lef
}
read_def $stage_dir/15_relimits.def
check_antennas -report_file $stage_dir/15_antenna_check.rpt
# With nothing over a limit no report is written; the log's count says so.
if {![file exists $stage_dir/15_antenna_check.rpt]} {
    close [open $stage_dir/15_antenna_check.rpt w]
}
