# Clock-pin slew of the final layout in each mode, one corner a session (CLOCK_CORNER)
source [file join [file dirname [info script]] backend.tcl]

set corner $::env(CLOCK_CORNER)
load_corner_stage final [list $corner]
read_spef $stage_dir/final_$corner.spef

set suffix [expr {[info exists ::env(CLOCK_SLEW_TEST_LIMIT)] ? "_test" : ""}]
set report [open $stage_dir/clock_slew_$corner$suffix.rpt w]
set over 0
foreach mode {func shift} {
    load_tree_timing $mode

    # A tighter limit for the check's own test
    if {[info exists ::env(CLOCK_SLEW_TEST_LIMIT)]} {
        set_max_transition $::env(CLOCK_SLEW_TEST_LIMIT) [current_design]
    }
    set sinks [concat [all_registers] [get_cells -hierarchical -filter "ref_name =~ *sdlclkp*"]]
    set pins [get_pins -of_objects $sinks -filter "is_clock==1"]
    if {![llength $pins]} {
        error "no clock pins found"
    }

    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }

    # Pins over the SDC's or the views' limit, clock pins only
    set listing $stage_dir/clock_slew_$corner$suffix.violators
    report_check_types -max_slew -violators > $listing
    set violators {}
    set file [open $listing]
    while {[gets $file line] >= 0} {
        if {![string match "*VIOLATED*" $line]} {
            continue
        }
        set name [lindex $line 0]
        set pin [get_pins -quiet $name]
        if {[llength $pin] && [get_property $pin is_clock]} {
            lappend violators $name
        }
    }
    close $file
    incr over [llength $violators]
    puts $report [format "%-6s %-5s %6d clock pins, worst %.3f ns at %s, %d over the limit" \
        $mode $corner [llength $pins] $worst $worst_pin [llength $violators]]
    foreach name $violators {
        puts $report "    over: $name"
    }
}
close $report
puts "clock slew at $corner: $over clock pins over their limit"
if {$over} {
    exit 1
}
