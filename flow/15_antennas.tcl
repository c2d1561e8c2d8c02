# Diodes for the nets that OpenROAD's antenna check finds over a limit
source [file join [file dirname [info script]] backend.tcl]

load_corner_stage 15_relimits {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
load_tree_timing func
set block [ord::get_db_block]

# Violations: each pin under a net whose report shows a violated ratio
proc violating_pins {report} {
    set pins {}
    set net ""
    set pin ""
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} {
            set net $name
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[string match "*VIOLATED*" $line]} {
            if {$net eq "" || $pin eq ""} {
                error "antenna report: a violation outside a net and pin: $line"
            }
            if {[lsearch -exact $pins [list $net $pin]] < 0} {
                lappend pins [list $net $pin]
            }
        }
    }
    close $file
    return $pins
}

set violations [violating_pins $stage_dir/15_antenna_check.rpt]
puts "antenna check: [llength $violations] pins over a limit"

# The count in the check's log must agree with the report.
set log [open $stage_dir/15_antenna_check.log]
set text [read $log]
close $log
if {![regexp {ANT-0002\] Found (\d+) net violations} $text -> net_count]} {
    error "antenna check: no count of net violations in its log"
}
set nets {}
foreach violation $violations {
    if {[lsearch -exact $nets [lindex $violation 0]] < 0} {
        lappend nets [lindex $violation 0]
    }
}
if {$net_count != [llength $nets]} {
    error "antenna check: the log counts $net_count nets, the report [llength $nets]"
}

# One diode beside each such pin; legalizing moves only the diodes.
set diode_master [[ord::get_db] findMaster $diode_cell]
set ::antenna_fixes {}
foreach violation $violations {
    lassign $violation net_name pin_name
    set net [$block findNet $net_name]
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL"} {
        error "antenna check: $net_name or $inst_name is not in the design"
    }
    lappend ::antenna_fixes [list $net $inst]
}
set touched 0
if {[llength $::antenna_fixes] > 0} {
    set touched [eco_round "ECO antennas" {
        set index 0
        foreach fix $::antenna_fixes {
            lassign $fix net inst
            set diode [odb::dbInst_create [ord::get_db_block] $diode_master "antenna_side_$index"]
            [$diode findITerm DIODE] connect $net
            $diode setLocation {*}[$inst getLocation]
            $diode setPlacementStatus PLACED
            incr index
        }
        global_connect
    } $stage_dir/15_antennas_drc.rpt]
}

set markers [count_markers $stage_dir/15_antennas_drc.rpt]
write_figures $stage_dir/15_antennas.rpt [list \
    pins_over_limit [llength $violations] \
    diodes [llength $::antenna_fixes] \
    nets_touched $touched \
    router_violations $markers]

save_stage 15_antennas
