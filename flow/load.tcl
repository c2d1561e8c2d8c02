# Libraries and stage databases for every layout stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set stage_dir $::env(STAGE_DIR)
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd


proc load_libraries {} {
    global pdk platform stage_dir data_macro check_macro
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $stage_dir/lef/sky130_fd_sc_hd_merged.lef
    read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    foreach macro [list $data_macro $check_macro] {
        read_lef $pdk/sky130_sram_macros/lef/$macro.lef
        read_liberty $stage_dir/lib/${macro}_TT_1p8V_25C.lib
    }
}

# The south-edge revision places the base's routed logic again, and its repairs keep that logic:
# sign-off's frozen check allows only sizes, buffers, inverter pairs, cloned gates and swaps of
# like pins against the base.
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
proc keep_variant_logic {} {
    global variant
    if {$variant eq "south"} {
        keep_repair_logic
    }
}

proc load_stage {name} {
    global stage_dir
    load_libraries
    read_db $stage_dir/$name.odb
    if {[info exists ::env(LAYOUT_HOOK)]} {
        source $::env(LAYOUT_HOOK)
    }
    keep_variant_logic
}

proc load_timing {mode} {
    global platform flow_dir
    read_sdc $flow_dir/../constraints/$mode.sdc
    source $platform/setRC.tcl
}

# Read data and responses of the bus ports
# Their budgets count from the tree's mean arrival, and the registers that launch them came 0.4
# to 0.5 ns behind it once the tree was built. Placement and its repair time these outputs with
# that much less budget, so that the placer keeps the read muxes on the way to the pins.
proc tighten_bus_outputs {margin} {
    if {[info exists ::bus_budget]} {
        port_budget $::core_side [expr {$::bus_budget + $margin}] {ahb_*_hrdata* ahb_*_hreadyout ahb_*_hresp}
    }
}

proc save_stage {name} {
    global stage_dir
    write_db $stage_dir/$name.odb
}

proc find_macro {name} {
    global macro_parent
    set pattern "^${macro_parent}\[./\]${name}\[./\]u_macro$"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $name: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
