# Buffer trees for high-fanout nets
# Slew repair on a net with thousands of loads strings its buffers along one Steiner path, which
# put sixty buffers in series on rst_n at U = 6. Here the loads are split by location into groups
# of four, level by level, and every group gets a buffer at its centre, so the depth grows with
# the log of the fanout.

proc tree_centre {items} {
    set x 0
    set y 0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    set count [llength $items]
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]

    # A centre can fall on a macro, so the buffer goes to the item nearest to it.
    set best ""
    set best_distance 1e18
    foreach item $items {
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list [lindex $item 1] [lindex $item 2]]
        }
    }
    return $best
}

proc tree_halves {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Items are {iterm x y} for loads and {buffer x y level} for buffers one level down.
# Returns the new buffer as such an item.
proc tree_node {net_name items} {
    global tree_leaf_size tree_cells tree_count
    set level 0
    if {[llength $items] > $tree_leaf_size} {
        # Four groups a level, or two where four would leave groups far below the leaf size
        set groups [tree_halves $items]
        if {[llength $items] > 3 * $tree_leaf_size} {
            set groups [concat {*}[lmap half $groups { tree_halves $half }]]
        }
        set children [lmap group $groups { tree_node $net_name $group }]
        set items $children
        set level [expr {1 + [tcl::mathfunc::max {*}[lmap child $children { lindex $child 3 }]]}]
    }

    set master [[ord::get_db] findMaster [lindex $tree_cells [expr {min($level, [llength $tree_cells] - 1)}]]]
    set block [ord::get_db_block]
    incr tree_count
    # A Verilog module has one name space for nets and instances, so the two names differ.
    set buffer [odb::dbInst_create $block $master "${net_name}_treebuf_$tree_count"]
    set output [odb::dbNet_create $block "${net_name}_tree_$tree_count"]
    [$buffer findITerm X] connect $output
    foreach item $items {
        if {[llength $item] == 4} {
            set load [[lindex $item 0] findITerm A]
        } else {
            set load [lindex $item 0]
            $load disconnect
        }
        $load connect $output
    }

    lassign [tree_centre $items] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [list $buffer $x $y $level]
}

proc build_buffer_tree {net} {
    global tree_count
    set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # The root stays at the centre of the loads. The wire from the driver to it has one load,
    # so electrical repair buffers it as a straight line.
    set tree_count 0
    lassign [tree_node $name $loads] root
    [$root findITerm A] connect $net
    return $tree_count
}

# Nets above the limit, clocks left to the tree builder
proc build_buffer_trees {min_fanout} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads [$net getITerms]
        if {[llength $loads] + [llength [$net getBTerms]] <= $min_fanout} {
            continue
        }
        set clock 0
        foreach iterm $loads {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
                set clock 1
                break
            }
        }
        if {$clock} {
            continue
        }
        set fanout [llength $loads]
        set buffers [build_buffer_tree $net]
        puts "buffer tree [$net getName]: $fanout loads, $buffers buffers"
    }
}
