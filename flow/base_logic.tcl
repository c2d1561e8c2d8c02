# Netlist of the south-edge revision: the base's routed logic
# The revision places the base's netlist again, and sign-off's frozen check holds its logic to the
# base's final layout: only sizes, buffers, inverter pairs, cloned gates and swaps of like pins may
# differ. From synthesis's netlist, the revision's setup repair rebuilt cones of logic of its own
# beside those that the base's repair rebuilt, and its chains were stitched anew (15,480 changes,
# whole-south-1 on run south_12). So the revision starts from the base's routed netlist
# (BASE_NETLIST), less the cells that its own stages add again: taps, antenna diodes and every
# buffer (clock tree, port, repair and hold buffers). The chains' order is written out and the
# scan data pins are unwired, so that the revision's stitch after global placement rebuilds the
# base's chains, and global placement sees no scan wires, as in the base.
source [file join [file dirname [info script]] load.tcl]

load_libraries
read_verilog $::env(BASE_NETLIST)
link_design $design
set block [ord::get_db_block]

proc count_cells {} {
    return [llength [[ord::get_db_block] getInsts]]
}
set cells_read [count_cells]

# Taps and diodes
set physical 0
foreach inst [$block getInsts] {
    if {[regexp {__(tapvpwrvgnd|diode)_} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr physical
    }
}

# Buffers
set cells_before [count_cells]
remove_buffers
set buffers [expr {$cells_before - [count_cells]}]
puts "base netlist: $cells_read cells, $physical taps and diodes, $buffers buffers out"
set left {}
foreach inst [$block getInsts] {
    if {[regexp {__(buf|clkbuf|bufbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_} [[$inst getMaster] getName]]} {
        lappend left [$inst getName]
    }
}
if {[llength $left]} {
    error "buffers left: [llength $left], such as [lrange $left 0 4]"
}

# Chains
# Each chain is followed from its scan_in port through scan data pins, and through the inverter
# pairs that repair may have put on a scan wire, to its scan_out port.
proc inverter {inst} {
    return [regexp {__(inv|bufinv|clkinv|clkinvlp)_} [[$inst getMaster] getName]]
}

# Scan data pins and the scan_out port behind a net, through inverters: {pins port inverters}
proc scan_loads {net} {
    set pins {}
    set port ""
    set inverters {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets current parity]
        if {$current eq "NULL"} {
            continue
        }
        foreach bterm [$current getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                set port [list $bterm $parity]
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend pins [list $iterm $parity]
            } elseif {[inverter $inst]} {
                lappend inverters $inst
                lappend nets [[$inst findITerm Y] getNet] [expr {1 - $parity}]
            }
        }
    }
    return [list $pins $port $inverters]
}

set order [open $stage_dir/base_scan_order.txt w]
set scan_flops 0
set chain_count 16
set scan_inverters {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        error "scan_in\[$chain\] is not connected"
    }
    set length 0
    while {1} {
        lassign [scan_loads $net] pins port inverters
        lappend scan_inverters {*}$inverters
        if {[llength $pins] > 1} {
            error "chain $chain: [llength $pins] scan data pins on one net"
        }
        if {[llength $pins] == 0} {
            if {$port eq "" || [[lindex $port 0] getName] ne "scan_out\[$chain\]" || [lindex $port 1]} {
                set loads [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] }]
                error "chain $chain ends after $length flops without reaching scan_out\[$chain\], on net [$net getName]: $loads"
            }
            break
        }
        lassign [lindex $pins 0] iterm parity
        if {$parity} {
            error "chain $chain: an odd number of inverters before [[$iterm getInst] getName]"
        }
        set flop [$iterm getInst]
        puts $order "$chain [$flop getName]"
        incr length
        set net [[$flop findITerm Q] getNet]
        if {$length > 100000} {
            error "chain $chain does not end"
        }
    }
    puts "chain $chain: $length flops"
    incr scan_flops $length
}
close $order

# Unwiring
set unwired 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCD]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
        incr unwired
    }
}
if {$unwired != $scan_flops} {
    error "$unwired scan data pins wired, $scan_flops in the chains"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    [$block findBTerm "scan_out\[$chain\]"] disconnect
}
# Inverters that fed only scan data pins drive nothing now.
set dropped 0
set scan_inverters [lsort -unique $scan_inverters]
set found 1
while {$found} {
    set found 0
    set kept {}
    foreach inst $scan_inverters {
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            odb::dbInst_destroy $inst
            incr dropped
            set found 1
        } else {
            lappend kept $inst
        }
    }
    set scan_inverters $kept
}
# Scan outputs that drove nothing else
foreach inst [$block getInsts] {
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set net [$q getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        $q disconnect
        odb::dbNet_destroy $net
    }
}

puts "base netlist: $scan_flops flops in $chain_count chains, $dropped inverters on scan wires dropped"

# Constant inputs of the macros
# Synthesis shares one constant among registers' data pins and several macros' unused port 1
# pins, through the base's repair inverters. The flow's timer does not time a constant net, so
# its repairs leave such a net as long as placement makes it, while sign-off checks its slew
# (1.808 ns at five port 1 address pins of u_bank1_hi in signoff_south_1). Each constant macro
# input gets a tie cell of its own, which placement puts beside its pin: a cloned constant.
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
proc constant_value {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "*__conb_*" $master]} {
            return [expr {[[$iterm getMTerm] getName] eq "HI" ? 1 : 0}]
        }
        if {[inverter $inst]} {
            set value [constant_value [[$inst findITerm A] getNet]]
            return [expr {$value eq "" ? "" : 1 - $value}]
        }
        return ""
    }
    return ""
}
set ties_added 0
set touched {}
set tied_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set value [constant_value $net]
        if {$value eq ""} {
            continue
        }
        incr tied_pins
        # A tie of its own already
        set drivers [lmap t [$net getITerms] { expr {[$t isOutputSignal] ? [[$t getInst] getMaster] : [continue]} }]
        if {[llength [$net getITerms]] == 2 && [[lindex $drivers 0] getName] eq "sky130_fd_sc_hd__conb_1"} {
            continue
        }
        set pin [string map {[ _ ] ""} [[$iterm getMTerm] getName]]
        set name "[$inst getName]_tie_$pin"
        set tie [odb::dbInst_create $block $tie_master $name]
        set tie_net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm [expr {$value ? "HI" : "LO"}]] connect $tie_net
        $iterm disconnect
        $iterm connect $tie_net
        lappend touched [$net getName]
        incr ties_added
    }
}
# Inverters and ties that drove only those pins
set swept 0
while {[llength $touched]} {
    set touched [lassign $touched name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set iterms [$net getITerms]
    set loads [lmap t $iterms { expr {[$t isOutputSignal] ? [continue] : $t} }]
    set drivers [lmap t $iterms { expr {[$t isOutputSignal] ? [$t getInst] : [continue]} }]
    if {[llength $loads] || [llength $drivers] != 1} {
        continue
    }
    set inst [lindex $drivers 0]
    if {![inverter $inst] && ![string match "*__conb_*" [[$inst getMaster] getName]]} {
        continue
    }
    if {[inverter $inst]} {
        lappend touched [[[$inst findITerm A] getNet] getName]
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    incr swept
}
puts "base netlist: $tied_pins constant macro pins, $ties_added ties added, $swept cells left without loads removed"

# Sizes
# The base's sizes were chosen for the base's placement, and the revision's repairs add their own
# on top of them (routed cell area 1.023 mm2 against the base's 0.969 in signoff_south_1). With
# REVISION_SIZES = synthesis, each cell that synthesis also made takes synthesis's drive again
# (a register keeps its scan flavour), and each cell of the base's repairs the smallest drive of
# its function; the revision's repairs then size for its own placement.
if {[info exists ::env(REVISION_SIZES)] && $::env(REVISION_SIZES) eq "synthesis"} {
    set synth_master [dict create]
    set file [open $::env(SYNTH_NETLIST)]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(sky130_fd_sc_hd__\S+)\s+(\\\S+|\S+)\s*\(} $line -> master name]} {
            dict set synth_master [string map {\\ ""} $name] $master
        }
    }
    close $file
    set db [ord::get_db]
    proc family {master} {
        regexp {^(.*)_([0-9]+)$} $master -> family drive
        return [list $family $drive]
    }
    proc smallest {family} {
        foreach drive {0 1 2 3 4 6 8 12 16} {
            set master [[ord::get_db] findMaster ${family}_$drive]
            if {$master ne "NULL"} {
                return $master
            }
        }
        return NULL
    }
    set from_synthesis 0
    set smallest_drive 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match "*__conb_*" [$master getName]]} {
            continue
        }
        lassign [family [$master getName]] family drive
        set name [string map {\\ ""} [$inst getName]]
        set target NULL
        if {[dict exists $synth_master $name]} {
            lassign [family [dict get $synth_master $name]] synth_family synth_drive
            if {$synth_family eq $family || [string map {__ __s} $synth_family] eq $family} {
                set target [$db findMaster ${family}_$synth_drive]
                set counter from_synthesis
            }
        } else {
            set target [smallest $family]
            set counter smallest_drive
        }
        if {$target ne "NULL" && [$target getName] ne [$master getName]} {
            if {![$inst swapMaster $target]} {
                error "[$inst getName]: no swap from [$master getName] to [$target getName]"
            }
            incr $counter
        }
    }
    puts "base netlist: $from_synthesis cells back to synthesis's drive, $smallest_drive repair cells to the smallest"
}
puts "base netlist: [count_cells] cells written"
write_verilog $stage_dir/1_base_logic.v
