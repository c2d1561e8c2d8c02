# Scan chains stitched by location
source [file join [file dirname [info script]] load.tcl]

load_stage 6_global_place

set block [ord::get_db_block]

# Clock source and edge of a flop
# The clock pin is followed back through buffers, inverters and clock gates to a port.
proc clock_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    set inverted [string match "*dfrtn*" [[$flop getMaster] getName]]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "no clock source for [$flop getName]"
        }
        if {[string match "*inv*" [[$driver getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    error "clock of [$flop getName] not found within 64 cells"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders a group as a loop: up its west half, down its east half, so that both ends lie south.
proc loop_order {flops} {
    set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[centre $flop] }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $west $east] { lindex $entry 0 }]
}

# A chain must not end on the first stage of a synchronizer.
proc safe_end {chain} {
    set last [lindex $chain end]
    if {![string match "*sync_stage1*" [$last getName]]} {
        return $chain
    }
    for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
        set other [lindex $chain $index]
        if {![string match "*sync_stage1*" [$other getName]]} {
            return [lreplace [lreplace $chain end end $other] $index $index $last]
        }
    }
    error "chain holds only synchronizer first stages"
}

# Flops by domain
set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    dict lappend domains [clock_of $inst] $inst
}
dict for {domain flops} $domains {
    puts "scan domain $domain: [llength $flops] flops"
    if {[lindex $domain 1] ne "rise" || [lindex $domain 0] ni {clk clk_ring}} {
        error "flops on $domain need a chain or lockup latches of their own"
    }
}

# Share labels
# A register that holds one share of a masked variable is labelled with the variable and the
# share, as the share-separation check names them. A chain must not feed such a register's
# share into the scan data pin of a register that holds or takes the other share domain.
# The bus ports' operation queue is a packed struct whose flops are named by bit alone. From bit 0
# it holds the slot, share 1 and share 0 of the write data, the mask, the block and the write
# flag, so the slot's width follows from the widest entry and the window's address bits.
set queue_width [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(u_(?:ram|nvm)_port)\.queue\[\d+\]\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> port bit]} {
        if {![dict exists $queue_width $port] || $bit + 1 > [dict get $queue_width $port]} {
            dict set queue_width $port [expr {$bit + 1}]
        }
    }
}
set queue_slot_bits [dict create]
foreach {port window_bits} {u_ram_port 14 u_nvm_port 32} {
    if {![dict exists $queue_width $port]} {
        error "no operation queue flops of $port"
    }
    set slot_bits [expr {[dict get $queue_width $port] - 1 - ($window_bits - 3) - 8 - 128}]
    if {$slot_bits < 3 || $slot_bits > 4} {
        error "$port: an operation queue entry of [dict get $queue_width $port] bits leaves $slot_bits slot bits"
    }
    dict set queue_slot_bits $port $slot_bits
}

proc share_label {name} {
    global queue_slot_bits
    set name [string map {\\ ""} $name]
    regsub {\$_[A-Z0-9_]+_$} $name "" name
    if {[regexp {(^|\.)u_unmask\.hold_s[01]} $name]} {
        return ""
    }
    if {[regexp {^(u_(?:ram|nvm)_port)\.queue\[(\d+)\]\[(\d+)\]$} $name -> port entry bit]} {
        set offset [expr {$bit - [dict get $queue_slot_bits $port]}]
        if {$offset < 0 || $offset >= 128} {
            return ""
        }
        return [list "$port.queue\[$entry\].share#\[[expr {$offset % 64}]\]" [expr {1 - $offset / 64}]]
    }
    if {[regexp -indices {\.merge_base([01])(?=\[|$)} $name -> share_index]} {
        set share [string index $name [lindex $share_index 0]]
        return [list [string replace $name [lindex $share_index 0] [lindex $share_index 0] "#"] $share]
    }
    if {[regexp -indices {_s[01](?=[\[.$]|$)|share[01]} $name whole]} {
        set share [string index $name [lindex $whole 1]]
        set variable [string replace $name [lindex $whole 0] [lindex $whole 1] "#"]
        return [list $variable $share]
    }
    return ""
}

proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"}]
}

# Labels in the cone of a net, back to registers and ports
proc cone_labels {net} {
    global cone_cache
    if {[info exists cone_cache($net)]} {
        return $cone_cache($net)
    }
    set cone_cache($net) {}
    set labels {}
    foreach bterm [$net getBTerms] {
        if {[regexp {^ahb_(ram|nvm)_hwdata\[(\d+)\]$} [$bterm getName] -> window bit]} {
            lappend labels [list "ahb_${window}_hwdata\[[expr {$bit % 32}]\]" [expr {$bit / 32}]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[is_register $driver]} {
            set label [share_label [$driver getName]]
            if {$label ne ""} {
                lappend labels $label
            }
            continue
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                lappend labels {*}[cone_labels [$input getNet]]
            }
        }
    }
    set labels [lsort -unique $labels]
    set cone_cache($net) $labels
    return $labels
}

proc data_labels {flop} {
    set labels {}
    foreach pin {D DE} {
        set iterm [$flop findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend labels {*}[cone_labels [$iterm getNet]]
        }
    }
    return [lsort -unique $labels]
}

# Share domains of a flop: the share of its own label and the shares in its data cone. The
# cipher's cross-domain registers (h1_cross_s0/1, h2_cross_s0/1) take one share of each domain
# by design; for them only the rule of one variable holds.
proc is_cross {flop} {
    return [regexp {(^|\.)h[12]_cross_s[01](\[|$)} [string map {\\ ""} [$flop getName]]]
}

proc domains_of {flop} {
    global flop_label flop_cone
    set shares {}
    if {$flop_label($flop) ne ""} {
        lappend shares [lindex $flop_label($flop) 1]
    }
    foreach label $flop_cone($flop) {
        lappend shares [lindex $label 1]
    }
    return [lsort -unique $shares]
}

# Whether the scan data of prev into next would join two shares: share s of a variable into a
# register that holds or takes share 1-s of any variable (of the same variable, for a
# cross-domain register).
proc joins {prev next} {
    global flop_label flop_cone flop_domains flop_cross
    set label $flop_label($prev)
    if {$label eq ""} {
        return 0
    }
    set other [expr {1 - [lindex $label 1]}]
    if {$flop_cross($next)} {
        return [expr {[lsearch -exact $flop_cone($next) [list [lindex $label 0] $other]] >= 0}]
    }
    return [expr {[lsearch -exact $flop_domains($next) $other] >= 0}]
}

# Class of a flop for ordering: 0 or 1 for a flop of one share domain, n for a flop of none.
proc domain_class {flop} {
    global flop_label flop_domains flop_cross
    if {$flop_cross($flop)} {
        return [lindex $flop_label($flop) 1]
    }
    switch -- [llength $flop_domains($flop)] {
        0 { return n }
        1 { return [lindex $flop_domains($flop) 0] }
    }
    error "[$flop getName] holds or takes both shares in its data cone"
}

# Orders one window of flops after the chain so far (result): it starts with the domain that the
# chain ends on, then one flop of neither, then the other domain and the rest of neither, each
# part in loop order. Returns the ordered window, or nothing if it needs a flop of neither and
# has none.
proc order_window {result window} {
    set parts [dict create 0 {} 1 {} n {}]
    foreach flop $window {
        dict lappend parts [domain_class $flop] $flop
    }
    set ends_on_neither [expr {[llength $result] == 0 || [domain_class [lindex $result end]] eq "n"}]
    if {$ends_on_neither} {
        set last [expr {[llength [dict get $parts 0]] ? 0 : 1}]
    } else {
        set last [domain_class [lindex $result end]]
    }
    set same [dict get $parts $last]
    set other [dict get $parts [expr {1 - $last}]]
    set neither [dict get $parts n]
    if {[llength $other] && ([llength $same] || !$ends_on_neither)} {
        if {![llength $neither]} {
            return {}
        }
        return [concat $same [list [lindex $neither 0]] $other [lrange $neither 1 end]]
    }
    return [concat $same $other $neither]
}

# Orders a chain so that the two share domains meet only through a flop of neither. The chain's
# loop order is cut into windows of consecutive flops, each ordered as above. A window that
# needs a flop of neither and has none takes in the next one; the last such window takes in the
# ones before it.
proc separate_domains {chain {size 24}} {
    set result {}
    set starts {}
    set windows {}
    set window {}
    set count [llength $chain]
    for {set index 0} {$index < $count} {incr index} {
        lappend window [lindex $chain $index]
        if {[llength $window] < $size && $index < $count - 1} {
            continue
        }
        while 1 {
            set ordered [order_window $result $window]
            if {[llength $ordered] || $index < $count - 1} {
                break
            }
            if {![llength $windows]} {
                error "chain: its flops need a flop of neither share domain and have none"
            }
            set result [lrange $result 0 [expr {[lindex $starts end] - 1}]]
            set window [concat [lindex $windows end] $window]
            set starts [lrange $starts 0 end-1]
            set windows [lrange $windows 0 end-1]
        }
        if {![llength $ordered]} {
            continue
        }
        lappend starts [llength $result]
        lappend windows $window
        lappend result {*}$ordered
        set window {}
    }
    return $result
}

# Moves registers within a chain so that no neighbour joins two shares
proc separate_shares {chain} {
    set count [llength $chain]
    for {set i 1} {$i < $count} {incr i} {
        if {![joins [lindex $chain [expr {$i - 1}]] [lindex $chain $i]]} {
            continue
        }
        set moved 0
        for {set j [expr {$i + 1}]} {$j < $count && $j < $i + 64} {incr j} {
            set candidate [lindex $chain $j]
            set trial [lreplace [lreplace $chain $j $j [lindex $chain $i]] $i $i $candidate]
            set ok 1
            foreach k [list $i [expr {$i + 1}] $j [expr {$j + 1}]] {
                if {$k > 0 && $k < $count && [joins [lindex $trial [expr {$k - 1}]] [lindex $trial $k]]} {
                    set ok 0
                }
            }
            if {$ok} {
                set chain $trial
                set moved 1
                break
            }
        }
        if {!$moved} {
            error "chain: no place for [[lindex $chain $i] getName] away from the other share"
        }
    }
    return $chain
}

proc count_joins {chain} {
    set joined 0
    for {set i 1} {$i < [llength $chain]} {incr i} {
        incr joined [joins [lindex $chain [expr {$i - 1}]] [lindex $chain $i]]
    }
    return $joined
}

# The south-edge revision places the base's routed logic again and keeps its chains, in the
# order that its netlist was read with (base_logic.tcl), so that the frozen check finds the same
# scan wiring in both revisions. Every other layout orders its own chains by location.
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
if {$variant eq "south"} {
    set chains [lrepeat $chain_count {}]
    set listed [dict create]
    set file [open $stage_dir/base_scan_order.txt]
    while {[gets $file line] >= 0} {
        if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
            error "base scan order: unread line: $line"
        }
        set flop [$block findInst $name]
        if {$flop eq "NULL" || [$flop findITerm SCD] eq "NULL"} {
            error "base scan order: no scan flop $name"
        }
        if {[dict exists $listed $name]} {
            error "base scan order: $name listed twice"
        }
        dict set listed $name 1
        lset chains $chain [concat [lindex $chains $chain] [list $flop]]
    }
    close $file
    dict for {domain flops} $domains {
        foreach flop $flops {
            if {![dict exists $listed [$flop getName]]} {
                error "base scan order: [$flop getName] is in no chain"
            }
        }
    }
    puts "scan chains: the base's order, [dict size $listed] flops"
} else {
    # Chains: the core domain is cut into strips of equal count from west to east
    set core_flops [lsort -integer -index 1 [lmap flop [dict get $domains {clk rise}] { list $flop {*}[centre $flop] }]]
    set core_chains [expr {$chain_count - 1}]
    set chains {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * [llength $core_flops] / $core_chains}]
        set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
        lappend chains [safe_end [loop_order [lmap entry [lrange $core_flops $first $last] { lindex $entry 0 }]]]
    }
    set chains [linsert $chains $ring_chain [safe_end [loop_order [dict get $domains {clk_ring rise}]]]]

    # Share separation along the chains
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            set flop_label($inst) [share_label [$inst getName]]
            set flop_cone($inst) [data_labels $inst]
            set flop_cross($inst) [is_cross $inst]
            set flop_domains($inst) [domains_of $inst]
        }
    }
    set separated {}
    set joined 0
    set left 0
    foreach chain $chains {
        incr joined [count_joins $chain]
        set chain [safe_end [separate_shares [separate_domains $chain]]]
        incr left [count_joins $chain]
        lappend separated $chain
    }
    set chains $separated
    puts "scan chains: $joined neighbours that joined two shares or share domains, moved apart"
    if {$left} {
        error "scan chains: $left neighbours still join two shares or share domains"
    }
}

# Drops a net that drives nothing any more, with the cells that only fed it.
proc drop_dead {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            foreach input $inputs {
                drop_dead $input
            }
        }
    }
}

proc output_net {flop} {
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
        $q connect $net
    }
    return [$q getNet]
}

# Wiring
set report [open $stage_dir/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $flops {
        [$flop findITerm SCD] connect $net
        set net [output_net $flop]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie [$scan_out getNet]
    $scan_out disconnect
    if {$tie ne "NULL"} {
        drop_dead $tie
    }
    $scan_out connect $net

    set clock [lindex [clock_of [lindex $flops 0]] 0]
    set line [format "chain %2d %-8s %5d flops  first %s  last %s" $chain $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts $line
    puts $report $line
}
puts $report "lockup latches 0"
close $report

save_stage 7_scan_stitch
