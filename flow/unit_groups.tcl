# Spare sites beside every cell of the cipher engines and their mask generators, which need
# the most wire for their area
proc pad_engines {} {
    global engine_padding
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {([string match u_*_cipher.* $name] || [string match u_*_maskgen.* $name]) && ![[$inst getMaster] isBlock]} {
            lappend insts $inst
        }
    }
    set_placement_padding -instances $insts -left $engine_padding -right $engine_padding
    puts "engine padding: [llength $insts] cells"
}

# Read stage of the NVM window: the registers and gates behind its read data and responses, the
# block slots with their tags and state among them. Cells are collected backwards from the output
# ports through the port's own gates, up to and including its registers.
proc read_stage_cells {} {
    global read_stage_unit read_stage_outputs read_stage_registers
    set block [ord::get_db_block]
    set nets {}
    foreach bterm [$block getBTerms] {
        foreach pattern $read_stage_outputs {
            if {[string match $pattern [$bterm getName]]} {
                lappend nets [$bterm getNet]
            }
        }
    }
    set cells [dict create]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ![string match $read_stage_unit.* [$inst getName]] || [dict exists $cells $inst]} {
                continue
            }
            dict set cells $inst 1
            if {[$master isSequential]} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        foreach pattern $read_stage_registers {
            if {[string match $read_stage_unit.$pattern [$inst getName]]} {
                dict set cells $inst 1
            }
        }
    }
    return [dict keys $cells]
}

# The read stage goes into a region at the west end of the band in front of the window's pins, as
# wide as its cells need at read_stage_density.
proc place_read_stage {x0 y0 y1} {
    global read_stage_density read_stage_region_type
    set block [ord::get_db_block]
    set cells [read_stage_cells]
    if {![llength $cells]} {
        error "read stage: no cells found"
    }
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set width [expr {ceil($area / ($y1 - $y0) / $read_stage_density)}]
    set region [odb::dbRegion_create $block read_stage]
    $region setRegionType $read_stage_region_type
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu [expr {$x0 + $width}]] [dbu $y1]
    set group [odb::dbGroup_create $region read_stage]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "read stage: %d cells, %.0f um2, region x %.1f to %.1f, y %.1f to %.1f" \
        [llength $cells] $area $x0 [expr {$x0 + $width}] $y0 $y1]
}
