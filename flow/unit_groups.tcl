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
