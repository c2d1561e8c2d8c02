# Settings and corner set-up of the stages after placement
source [file join [file dirname [info script]] load.tcl]

# Corners
# The SRAMs have a typical view only, which every corner reads. Each corner takes the
# extraction rules whose wires match its cells.
set corner_cells {
    slow    sky130_fd_sc_hd__ss_100C_1v60
    fast    sky130_fd_sc_hd__ff_n40C_1v95
    typical sky130_fd_sc_hd__tt_025C_1v80
}
set corner_rules {
    slow    max
    fast    min
    typical nom
}

# Clock trees
# Bounds on skew and register slew are options of the router's own, given by TREE_OPTIONS.
set tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set tree_root_buffer sky130_fd_sc_hd__clkbuf_16
set tree_cluster_size 32
set tree_cluster_diameter 100
set tree_options [expr {[info exists ::env(TREE_OPTIONS)] ? $::env(TREE_OPTIONS) : {}}]

# Repair after the tree
set hold_margin 0.1
set setup_margin 0.0

# Routing
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set route_bottom_layer met1
set route_top_layer met4

# Finish
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

proc rules_file {corner} {
    global corner_rules
    return $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
}

# The SRAM LEFs are the run-time copies with antenna gate areas on their inputs.
proc load_corner_stage {name corners} {
    global pdk platform stage_dir data_macro check_macro corner_cells
    define_corners {*}$corners
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $stage_dir/lef/sky130_fd_sc_hd_merged.lef
    foreach macro [list $data_macro $check_macro] {
        read_lef $stage_dir/lef/$macro.lef
    }
    foreach corner $corners {
        read_liberty -corner $corner $pdk/sky130_fd_sc_hd/lib/[dict get $corner_cells $corner].lib
        foreach macro [list $data_macro $check_macro] {
            read_liberty -corner $corner $stage_dir/lib/${macro}_TT_1p8V_25C.lib
        }
    }
    read_db $stage_dir/$name.odb
    foreach macro [list $data_macro $check_macro] {
        macro_antennas $stage_dir/lef/$macro.lef
    }
    cut_resistances $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
    if {[info exists ::env(LAYOUT_HOOK)]} {
        source $::env(LAYOUT_HOOK)
    }
    keep_variant_logic
}

# The database keeps the macro masters of the placement, which was read without antenna values,
# and a LEF read ahead of it does not replace them. The gate areas of the copy are set on the
# masters here, where they are still missing.
proc macro_antennas {lef} {
    set master ""
    set pin ""
    set file [open $lef]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set master [[ord::get_db] findMaster $name]
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $master ne "NULL"} {
            set mterm [$master findMTerm $pin]
            if {$mterm ne "NULL" && [$mterm getDefaultAntennaModel] eq "NULL"} {
                [$mterm createDefaultAntennaModel] addGateAreaEntry $area
            }
        }
    }
    close $file
}

# The platform's technology LEF gives the cuts no resistance, so extraction left every via out
# and read about 6% less slew than sign-off on long nets. The kit's nominal values are set at
# every corner, as sign-off's extraction does.
proc cut_resistances {lef} {
    set tech [ord::get_db_tech]
    set layer ""
    set count 0
    set file [open $lef]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer [$tech findLayer $name]
        } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && $layer ne "" && $layer ne "NULL"} {
            if {[$layer getType] eq "CUT"} {
                $layer setResistance $ohms
                incr count
            }
        }
    }
    close $file
    if {$count == 0} {
        error "no cut resistance found in $lef"
    }
}

# Port budgets count from the registers' mean clock arrival once the tree is built, so the SDC
# is read again behind the tree, and again once the wires are estimated or extracted.
proc load_tree_timing {mode} {
    global platform flow_dir
    set ::clock_tree_built 1
    read_sdc $flow_dir/../constraints/$mode.sdc
    source $platform/setRC.tcl
}

# Detailed routing, with a cap on its iterations where ROUTE_END_ITER is set
proc route_options {report} {
    global route_bottom_layer route_top_layer
    set options [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $report]
    if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
        lappend options -droute_end_iter $::env(ROUTE_END_ITER)
    }
    return $options
}

# Markers in a report of the router's checker
proc count_markers {report} {
    set count 0
    if {[file exists $report]} {
        set file [open $report]
        while {[gets $file line] >= 0} {
            if {[string match "violation type:*" [string trim $line]]} {
                incr count
            }
        }
        close $file
    }
    return $count
}

proc report_corners {label} {
    puts [format "%s: setup WNS %.3f TNS %.1f (slow), hold WNS %.3f TNS %.1f (fast)" $label \
        [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
        [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
}

proc write_figures {file figures} {
    set out [open $file w]
    foreach {name value} $figures {
        puts $out "$name $value"
    }
    close $out
}

# Second ECO round
set port_buffer_cell sky130_fd_sc_hd__buf_2

# Ports whose net reaches a logic gate, anything but buffers, inverters, delay cells, diodes and
# tie cells
proc unbuffered_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set logic 0
        set tied 0
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match "*__conb_*" $master]} {
                set tied 1
            } elseif {![regexp {__(buf|clkbuf|inv|clkinv|clkinvlp|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+|diode)_} $master]} {
                set logic 1
            }
        }
        if {$logic && !$tied} {
            lappend ports [$bterm getName]
        }
    }
    return $ports
}

# ECO round on a routed design
# The edits run between the incremental global routes. Cells that were there before and keep
# their master stay where they are in legalizing; tie cells stay free, since their padding can't
# be met between locked neighbours. Nets whose pins changed or moved lose their wires, and the
# detailed router wires them again. Returns the number of nets rewired.
proc eco_round {label edits report} {
    set block [ord::get_db_block]
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [llength [$net getITerms]]
    }

    global_route -start_incremental
    uplevel #0 $edits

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
    puts "$label: [llength [dict keys $touched]] nets touched, $rewired wires taken out"

    global_route -end_incremental
    if {[llength [dict keys $touched]] > 0} {
        detailed_route {*}[route_options $report]
    }
    return [llength [dict keys $touched]]
}

# Test controls in limit checks
# Each mode holds scan_en and scan_mode constant, and the timer then checks no slew or load on
# their nets, but sign-off does: scan_mode's net to the macros' selects ran 2.8 mm behind one
# buffer at 1.739 ns (run r19). Limit checks and their repairs lift that case analysis.
proc switch_test_controls {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
}

# Pins over the slew and load limits at a corner, from a report of the violators
proc limit_violations {corner file} {
    report_check_types -max_slew -max_capacitance -corner $corner -violators > $file
    set count 0
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[string match "*(VIOLATED)*" $line]} {
            incr count
        }
    }
    close $handle
    return $count
}

# Macro outputs over their load limit
# The SRAM views limit their data outputs to 27.56 fF, and repair buffers no net that a macro
# drives. In the revision, setup repair put the first gate behind six outputs of the lower check
# macro 480 um away, up to 77.9 fF (whole-south-1). Each macro output in the report of violators
# gets a buffer just outside the macro's halo in front of its pin; the repair that follows takes
# the rest of the net. A pin in several reports gets one buffer. Returns the number of buffers.
set macro_output_buffer sky130_fd_sc_hd__buf_4
proc buffer_macro_outputs {reports} {
    global macro_halo macro_output_buffer
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set buffered 0
    set done [dict create]
    foreach report $reports {
        set section ""
        set file [open $report]
        while {[gets $file line] >= 0} {
            if {[regexp {^max (\S+)} $line -> name]} {
                set section $name
                continue
            }
            if {$section ne "capacitance" || ![string match "*(VIOLATED)*" $line]} {
                continue
            }
            # A port over a limit is left to the repair that follows.
            if {[regexp {^[^/\s]+\s} $line]} {
                continue
            }
            if {![regexp {^(\S+)/([^/\s]+)\s} $line -> inst_name pin_name]} {
                error "limit report: no pin in a violation: $line"
            }
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
                continue
            }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [dict exists $done $inst_name/$pin_name]} {
                continue
            }
            dict set done $inst_name/$pin_name 1
            # An output that a buffer of an earlier round already drives alone stays as it is:
            # the legalizer found no nearer place for that buffer.
            set loads {}
            foreach load [[$iterm getNet] getITerms] {
                if {$load ne $iterm} {
                    lappend loads [[$load getInst] getName]
                }
            }
            if {[llength $loads] == 1 && [string match macro_out* [lindex $loads 0]]} {
                puts "macro output $inst_name/$pin_name: its buffer [lindex $loads 0] stands where the legalizer put it"
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "macro output $inst_name/$pin_name has no pin shape"
            }
            set box [$inst getBBox]
            set out [expr {round(($macro_halo + 2) * $units)}]
            set gaps [dict create \
                south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
                west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
            set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
            switch $side {
                south { set y [expr {[$box yMin] - $out}] }
                north { set y [expr {[$box yMax] + $out}] }
                west { set x [expr {[$box xMin] - $out}] }
                east { set x [expr {[$box xMax] + $out}] }
            }
            insert_buffer -buffer_cell $macro_output_buffer -net [get_nets -of_objects [sta::find_pin $inst_name/$pin_name]] \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name macro_out -net_name macro_out_net
            incr buffered
        }
        close $file
    }
    puts "macro outputs buffered: $buffered"
    return $buffered
}

# Nets that the router took round a detour
# repair_design buffers a net by its own estimate of the wires, not by the extraction read in: a
# net that the router took round the macros' crowded gaps stays over the slew limit however often
# it runs. In the revision two repair nets ran 2.44 and 2.39 mm for 0.46 mm between their pins,
# round the whole upper row of macros (1.823 and 1.639 ns at sign-off, signoff_south_1), and they
# made the worst setup paths. A load over the slew limit whose way from its driver, along the
# routed wires of the round's DEF, is more than twice the distance and detour_min um longer gets
# a buffer half way along that way, outside the macros' placement blockages
# (flow/route_midpoint.py). Both halves are kept from the round's repair, and set free again by
# free_detours after it. Returns the number of buffers.
set detour_buffer sky130_fd_sc_hd__buf_8
set detour_min 200
set detour_nets {}
proc split_detours {reports def} {
    global macro_halo gap_halo detour_buffer detour_min flow_dir
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set requests {}
    set loads [dict create]
    foreach report $reports {
        set section ""
        set file [open $report]
        while {[gets $file line] >= 0} {
            if {[regexp {^max (\S+)} $line -> name]} {
                set section $name
                continue
            }
            if {$section ne "slew" || ![string match "*(VIOLATED)*" $line]} {
                continue
            }
            if {[regexp {^[^/\s]+\s} $line]} {
                continue
            }
            if {![regexp {^(\S+)/([^/\s]+)\s} $line -> inst_name pin_name]} {
                error "limit report: no pin in a violation: $line"
            }
            set inst [$block findInst $inst_name]
            # A port's kept input buffer takes no buffer in front of it (RSZ-3017).
            if {$inst eq "NULL" || [$inst isDoNotTouch]} {
                continue
            }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[$net isSpecial] || [dict exists $loads "[$net getName] $inst_name/$pin_name"]} {
                continue
            }
            set driver NULL
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq "NULL"} {
                continue
            }
            lassign [$driver getAvgXY] found dx dy
            lassign [$iterm getAvgXY] found_load lx ly
            if {!$found || !$found_load} {
                error "split_detours: no pin shape on net [$net getName]"
            }
            dict set loads "[$net getName] $inst_name/$pin_name" [expr {abs($dx - $lx) + abs($dy - $ly)}]
            lappend requests "[$net getName] $dx $dy $lx $ly"
        }
        close $file
    }
    if {![llength $requests]} {
        puts "detours: no load over the slew limit"
        return 0
    }
    # The keep-outs are the macros' placement blockages, macro_halo on the faces and gap_halo on
    # the sides, so that a midpoint can fall in a gap's repeater rows.
    set keep_out {}
    set face_halo [expr {round($macro_halo * $units)}]
    set side_halo [expr {round($gap_halo * $units)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keep_out --keep-out [expr {[$box xMin] - $side_halo}] [expr {[$box yMin] - $face_halo}] \
                [expr {[$box xMax] + $side_halo}] [expr {[$box yMax] + $face_halo}]
        }
    }
    set answers [split [exec python3 $flow_dir/route_midpoint.py $def {*}$keep_out << [join $requests \n]] \n]
    if {[llength $answers] != [llength $requests]} {
        error "split_detours: [llength $requests] requests, [llength $answers] answers"
    }
    set buffered 0
    foreach key [dict keys $loads] answer $answers {
        lassign $key net_name pin
        lassign $answer answered length x y
        if {$answered ne $net_name} {
            error "split_detours: asked for $net_name, answered for $answered"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net isDoNotTouch]} {
            puts "detours: $pin, its net was split for another load this round: left to the next"
            continue
        }
        set distance [dict get $loads $key]
        set excess [expr {double($length - $distance) / $units}]
        if {$length <= 2 * $distance || $excess <= $detour_min} {
            puts "detours: $pin, [format %.0f [expr {double($length) / $units}]] um routed for [format %.0f [expr {double($distance) / $units}]]: left to repair"
            continue
        }
        puts "detours: $pin, [format %.0f [expr {double($length) / $units}]] um routed for [format %.0f [expr {double($distance) / $units}]]: buffer at ([format %.1f [expr {double($x) / $units}]], [format %.1f [expr {double($y) / $units}]])"
        set buffer [insert_buffer -buffer_cell $detour_buffer -load_pins [list [sta::find_pin $pin]] \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name detour -net_name detour_net]
        # Both halves keep their wires' way: the repair that follows in the round would buffer
        # them again by its estimate, straight across the macros (2.039 ns of setup lost in trial).
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
                $net setDoNotTouch 1
                lappend ::detour_nets $net
            }
        }
        incr buffered
    }
    puts "detours: $buffered buffers"
    return $buffered
}

proc free_detours {} {
    foreach net $::detour_nets {
        $net setDoNotTouch 0
    }
    set ::detour_nets {}
}

# Setup repair by sizes alone, on the parasitics read in
# The mode's case analysis on the test controls is put back for the repair and lifted again after,
# as the limit rounds need it. Sizes add no net and move no pin to another net.
proc resize_for_setup {} {
    global setup_margin
    load_tree_timing func
    if {[worst_slack -max -corner slow] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -sequence size -skip_pin_swap \
            -skip_gate_cloning -skip_buffering -skip_buffer_removal
    }
    switch_test_controls
}

# Parasitics of each corner from the routed wires, read back for timing
# Extraction drops the router's patches from the database in memory, so a stage extracts only
# after it is saved.
proc extract_corners {prefix} {
    global stage_dir
    foreach corner {slow fast} {
        extract_parasitics -ext_model_file [rules_file $corner] -allow_connection_faults
        write_spef $stage_dir/${prefix}_$corner.spef
    }
}

proc count_masters {master} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            incr count
        }
    }
    return $count
}
