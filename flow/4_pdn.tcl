# Power grid
source [file join [file dirname [info script]] load.tcl]

load_stage 3_tapcell

# Supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# Core grid
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch -offset [expr {$met4_strap_pitch / 2}]
# The south-edge revision's die starts higher. Its met5 straps keep the base's places, so that
# the top joins both revisions at the same supply pins.
set die_bottom [microns [[[ord::get_db_block] getDieArea] yMin]]
set met5_offset [expr {round(1000 * fmod($met5_strap_pitch / 2 - $die_bottom + 100 * $met5_strap_pitch, $met5_strap_pitch)) / 1000.0}]
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch -offset $met5_offset -extend_to_boundary

# Straps in the macro gaps
# The gaps' rows take repeaters, and a gap is only about 32 um wide, so the regular straps give
# some gaps one net alone. Each gap column gets a strap of the net that it lacks, 15 um from the
# regular one.
set block [ord::get_db_block]
set core_x0 [microns [[$block getCoreArea] xMin]]
set met4_offset [expr {$met4_strap_pitch / 2}]
proc regular_straps {x0 x1} {
    global core_x0 met4_offset met4_strap_pitch
    set found {}
    foreach {net shift} [list VGND 0.0 VPWR [expr {$met4_strap_pitch / 2}]] {
        set first [expr {$core_x0 + $met4_offset + $shift}]
        set k [expr {ceil(($x0 - $first) / $met4_strap_pitch)}]
        for {set x [expr {$first + $k * $met4_strap_pitch}]} {$x <= $x1} {set x [expr {$x + $met4_strap_pitch}]} {
            lappend found $net $x
        }
    }
    return $found
}
set gap_columns {}
set lower_insts [lmap name $lower_row { find_macro $name }]
foreach left [lrange $lower_insts 0 end-1] right [lrange $lower_insts 1 end] {
    lappend gap_columns [list [expr {[microns [[$left getBBox] xMax]] + $gap_halo}] [expr {[microns [[$right getBBox] xMin]] - $gap_halo}]]
}
foreach column $gap_columns {
    lassign $column x0 x1
    set straps [regular_straps [expr {$x0 + $met4_strap_width}] [expr {$x1 - $met4_strap_width}]]
    if {![llength $straps]} {
        error "gap at $x0 to $x1 has no regular strap"
    }
    lassign $straps net x
    set missing [expr {$net eq "VPWR" ? "VGND" : "VPWR"}]
    if {[llength $straps] > 2} {
        continue
    }
    set half [expr {$met4_strap_pitch / 4}]
    set place [expr {$x + $half <= $x1 - $met4_strap_width ? $x + $half : $x - $half}]
    add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch \
        -offset [expr {$place - $core_x0}] -nets $missing -number_of_straps 1
    puts [format "gap %.2f to %.2f: %s strap at %.2f beside %s at %.2f" $x0 $x1 $missing $place $net $x]
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM macros
# The macros carry their own met4 ring. The core's met5 straps run on across them and are joined
# to that ring by vias. A met5 strap that crosses a macro's edge held the core's met4 straps up to
# the macro's pin face, where no via fits between them and the router then left 13 spacing faults
# at bank 3's pins. The halo keeps the core's straps back from the macros, so they end at their
# last joint as before.
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -grid_over_boundary -halo $macro_grid_halo
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Bottom met5 straps
# A strap that comes within met5_pin_floor of the base's south edge is cut back to the core and
# loses its pin shapes. The met4 straps and the macros' rings join it to the straps above.
set block [ord::get_db_block]
set core [$block getCoreArea]
set pin_floor [dbu $met5_pin_floor]
set met5 [[ord::get_db_tech] findLayer met5]
foreach name {VPWR VGND} {
    set net [$block findNet $name]
    set cut 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $met5 || [$sbox yMin] >= $pin_floor} {
                continue
            }
            set x0 [expr {max([$sbox xMin], [$core xMin])}]
            set x1 [expr {min([$sbox xMax], [$core xMax])}]
            odb::dbSBox_create $swire $met5 $x0 [$sbox yMin] $x1 [$sbox yMax] [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
            incr cut
        }
    }
    set dropped 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box yMin] < $pin_floor} {
                    odb::dbBox_destroy $box
                    incr dropped
                }
            }
            if {[llength [$bpin getBoxes]] == 0} {
                odb::dbBPin_destroy $bpin
            }
        }
    }
    puts "$name: $cut met5 straps cut back to the core, $dropped pin shapes dropped"
}

check_power_grid -net VPWR
check_power_grid -net VGND

# Both nets in every gap
foreach column $gap_columns {
    lassign $column x0 x1
    foreach net {VPWR VGND} {
        set found 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met4"} {
                    continue
                }
                if {[microns [$wire xMin]] >= $x0 && [microns [$wire xMax]] <= $x1 && [$wire getDY] > [$wire getDX]} {
                    set found 1
                }
            }
        }
        if {!$found} {
            error [format "gap %.2f to %.2f has no %s strap on met4" $x0 $x1 $net]
        }
    }
}

save_stage 4_pdn
