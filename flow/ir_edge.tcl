# Static drop of the routed block fed only at the ends of its met5 straps, as a top feeds it
# The block's supply pins cover the whole length of every met5 strap, so sign-off's drop feeds
# each strap along its length. A top can reach the straps only at the block's edges, since met5
# is the top routing layer. The analysis runs twice, with the pins as they are and with only the
# pin shapes at the die's edges kept as sources. It writes each net's pin voltages to
# ir_edge/FEED_NET.csv and its power to ir_edge/summary.txt, which scripts/check_ir_edge.py judges.
#
# The specification states the drop limit at 1.60 V, so the cells take the slow corner's
# library and parasitics. Their activity is the workload's, as sign-off's power check counted it
# on the final netlist (IR_ACTIVITY, the activity.tcl of a sign-off run on this layout). Each SRAM
# macro draws 8 mW on top of its Liberty power, as sign-off's power adds it.
source [file join [file dirname [info script]] backend.tcl]

set corner slow
set supply 1.60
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
# The file sets ::so::activity(NAME) to {transitions per second, share of time high}, NAME being
# the pin's full name with '/' as '.'. Only those lines are read.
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
set_pdnsim_net_voltage -net VPWR -voltage $supply
set_pdnsim_net_voltage -net VGND -voltage 0.0
# The pin shapes at the strap ends are as long as the strap is wide.
set end_length [expr {2 * $met5_strap_width}]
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
