# Units by the region they serve, for sizing the memory channel

proc unit_side {name} {
    global channel_units band_units
    foreach pattern $channel_units {
        if {[string match $pattern $name]} {
            return channel
        }
    }
    foreach pattern $band_units {
        if {[string match $pattern $name]} {
            return band
        }
    }
    return shared
}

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
