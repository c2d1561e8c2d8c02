# Last ECO rounds: slew and load limits on sign-off's extraction of the round before
# A round's new buffers and rewired nets are not in the parasitics that its repair saw, and the
# router can take a rewired net round through the macros' gaps or the band's crowded rows: in the
# revision two such nets ran 3.1 and 2.2 mm for 0.48 and 0.45 mm between their pins (1.914 ns at
# sign-off, run south_12), and in the base the buffer that mended one pin drove 2.8 mm for 1.26 mm
# (1.739 ns, run r19). So each round extracts its result with sign-off's own extraction and
# repairs what is still over a limit at either corner, until nothing is or relimit_rounds have run.
source [file join [file dirname [info script]] backend.tcl]

load_corner_stage 15_limits {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
load_tree_timing func
switch_test_controls
set block [ord::get_db_block]
set relimit_rounds 3
# The rounds also size cells for setup on sign-off's extraction, and go on while setup misses.
# Sizes alone keep the logic that the revision's frozen check holds. In the revision they took a
# 1x port buffer and 1x inverters behind a long port net from -0.613 to -0.075 ns at sign-off
# (trials t4 and t5).
file delete -force $stage_dir/15_relimits_drc.rpt

proc signoff_parasitics {label} {
    global stage_dir flow_dir variant corner_cells
    write_def $stage_dir/$label.def
    set out $stage_dir/${label}_parasitics
    if {[catch {exec signoff run $flow_dir/../signoff/linosa_mee.toml -D variant=$variant -D layout=$label \
        --only parasitics --out $out > $out.log 2>@1} message]} {
        error "sign-off extraction of $label failed: $message"
    }
    foreach corner {slow fast} {
        set spef $out/parasitics/[regsub {^.*__} [dict get $corner_cells $corner] {}].spef
        if {![file exists $spef]} {
            error "sign-off extraction of $label wrote no $spef"
        }
        read_spef -corner $corner $spef
    }
}

set figures {}
set touched_all 0
set macro_buffers_all 0
set detour_buffers_all 0
set diodes_all 0
for {set round 1} {$round <= $relimit_rounds + 1} {incr round} {
    signoff_parasitics 15_relimits_$round
    set slow [limit_violations slow $stage_dir/15_relimits_${round}_slow.rpt]
    set fast [limit_violations fast $stage_dir/15_relimits_${round}_fast.rpt]
    report_corners "round $round"
    puts "round $round: $slow pins over slew or load limits at the slow corner, $fast at the fast"
    lappend figures limit_pins_slow_$round $slow limit_pins_fast_$round $fast \
        setup_wns_slow_$round [format %.3f [worst_slack -max -corner slow]]
    if {($slow + $fast == 0 && [worst_slack -max -corner slow] >= 0) || $round > $relimit_rounds} {
        break
    }

    set ::round_reports [list $stage_dir/15_relimits_${round}_slow.rpt $stage_dir/15_relimits_${round}_fast.rpt]
    set ::round_def $stage_dir/15_relimits_$round.def
    set touched [eco_round "ECO limits round $round" {
        set ::macro_buffers [buffer_macro_outputs $::round_reports]
        set ::detour_buffers [split_detours $::round_reports $::round_def]
        repair_design
        free_detours
        resize_for_setup
    } $stage_dir/15_relimits_drc.rpt]
    incr touched_all $touched
    incr macro_buffers_all $::macro_buffers
    incr detour_buffers_all $::detour_buffers
    if {[check_antennas] > 0} {
        set diodes_before [count_masters $diode_cell]
        repair_antennas $diode_cell -ratio_margin $antenna_margin
        incr diodes_all [expr {[count_masters $diode_cell] - $diodes_before}]
        detailed_route {*}[route_options $stage_dir/15_relimits_drc.rpt]
    }
}

set violations [count_markers $stage_dir/15_relimits_drc.rpt]
set antennas [check_antennas -report_file $stage_dir/15_relimits_antennas.rpt]
write_figures $stage_dir/15_relimits.rpt [list {*}$figures \
    macro_outputs_buffered $macro_buffers_all \
    detours_buffered $detour_buffers_all \
    nets_touched $touched_all \
    diodes $diodes_all \
    router_violations $violations \
    antenna_nets $antennas]

save_stage 15_relimits
write_def $stage_dir/15_relimits.def
