# ECO round on the routed design, on extracted parasitics
source [file join [file dirname [info script]] backend.tcl]

load_corner_stage 14_detail_route {slow fast}
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/14_$corner.spef
}
load_tree_timing func
set block [ord::get_db_block]

report_corners "routed"
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
if {$setup_before >= $setup_margin && $hold_before >= 0} {
    puts "no violations left, the routed design is kept"
    save_stage 15_eco
    exit
}

# Cells and nets before the edits
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
}

# Edits
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move in legalizing. Tie cells stay free too, since their padding
# can't be met between locked neighbours.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [lindex [dict get $cells_before $name] 0] eq $master && $master ne "sky130_fd_sc_hd__conb_1"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed or moved lose their wires.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] ||
        [dict get $pins_before $name] != [llength [$net getITerms]])} {
        dict set touched $name $net
    }
}
set rewired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "ECO: [llength [dict keys $touched]] nets touched, $rewired wires taken out"

global_route -end_incremental
detailed_route {*}[route_options $stage_dir/15_route_drc.rpt]

# Rerouted long nets can break antenna rules again.
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_route {*}[route_options $stage_dir/15_route_drc.rpt]
}

set violations [count_markers $stage_dir/15_route_drc.rpt]
set antennas [check_antennas -report_file $stage_dir/15_antennas.rpt]
write_figures $stage_dir/15_eco.rpt [list \
    setup_wns_before_ns [format %.3f $setup_before] \
    hold_wns_before_ns [format %.3f $hold_before] \
    nets_rewired $rewired \
    router_violations $violations \
    antenna_nets $antennas]

save_stage 15_eco
