# Static drop of the routed block fed only at the ends of its met5 straps, as a top feeds it
source [file join [file dirname [info script]] backend.tcl]

# The specification states the limit at 1.60 V, the slow corner's supply.
set corner slow
set supply 1.60
# Each SRAM draws this on top of its Liberty power, as sign-off's power check adds it.
set macro_power 0.008
set min_annotated 0.95
set activity_file $::env(IR_ACTIVITY)
set out_dir $stage_dir/ir_edge
file mkdir $out_dir
foreach old [glob -nocomplain $out_dir/*] {
    file delete $old
}

# The platform's wire values are left out, since the analysis would take them for the grid's
# layers and vias in place of the kit's, whose cuts are up to 65 times more resistive. The
# parasitics come from the final extraction.
load_corner_stage final [list $corner]
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/func.sdc
read_spef -corner $corner $stage_dir/final_$corner.spef

# Workload activity
# IR_ACTIVITY is the activity.tcl that a sign-off run's power check counted on this layout's final
# netlist. It sets ::so::activity(NAME) to {transitions per second, share of time high}, NAME
# being the pin's full name with '/' as '.'. Only those lines are read.
namespace eval ::so {}
set file [open $activity_file]
set read 0
while {[gets $file line] >= 0} {
    if {[string match "set *::so::activity(*" $line]} {
        eval $line
        incr read
    }
}
close $file
if {$read == 0} {
    error "no activity in $activity_file"
}
set per_unit [sta::time_ui_sta 1.0]
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
    incr pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
        lassign $::so::activity($name) density duty
        set_power_activity -pins $pin -density [expr {$density * $per_unit}] -duty $duty
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[info exists ::so::activity($name)]} {
        lassign $::so::activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * $per_unit}] -duty $duty
    }
}
puts [format "ir_edge: activity on %d of %d pins from %s" $annotated $pins $activity_file]
if {$annotated < $min_annotated * $pins} {
    error "activity found for only $annotated of $pins pins: is $activity_file from this layout?"
}

# Macro power
set cell_power [lindex [sta::design_power [sta::cmd_scene]] 3]
set added 0.0
foreach inst [get_cells -hierarchical *] {
    if {[string match sky130_sram_* [get_property $inst ref_name]]} {
        set power [expr {[lindex [sta::instance_power $inst [sta::cmd_scene]] 3] + $macro_power}]
        set_pdnsim_inst_power -inst [get_full_name $inst] -power $power -corner $corner
        set added [expr {$added + $macro_power}]
    }
}
set power [expr {1000 * ($cell_power + $added)}]
puts [format "ir_edge: power %.1f mW with %.1f mW added to the macros, supply %.2f V" $power [expr {1000 * $added}] $supply]
write_figures $out_dir/summary.txt [list supply_v $supply power_mw [format %.3f $power] \
    macro_mw [format %.3f [expr {1000 * $added}]] annotated_pins $annotated pins $pins]

# Analysis
# Sign-off feeds each net over its supply pins, which cover every met5 strap along its length. A
# top can reach the straps only at the block's edges, so the second feed keeps only the pin shapes
# at the strap ends. Each net's pin voltages go to ir_edge/FEED_NET.csv, and
# scripts/check_ir_edge.py judges them.
set_pdnsim_net_voltage -net VPWR -voltage $supply
set_pdnsim_net_voltage -net VGND -voltage 0.0
# The pin shapes at the strap ends are 1.6 um long, those along the straps hundreds of um.
set end_length 10.0
set block [ord::get_db_block]
foreach feed {pins edges} {
    foreach net {VPWR VGND} {
        if {$feed eq "edges"} {
            set kept 0
            set removed 0
            foreach bpin [[$block findBTerm $net] getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[microns [expr {[$box xMax] - [$box xMin]}]] > $end_length} {
                        odb::dbBox_destroy $box
                        incr removed
                    } else {
                        incr kept
                    }
                }
            }
            puts "ir_edge: $net fed at $kept strap ends, $removed strap-long pin shapes left out"
        }
        puts "ir_edge: $net fed at the $feed"
        analyze_power_grid -net $net -corner $corner -voltage_file $out_dir/${feed}_$net.csv
    }
}
