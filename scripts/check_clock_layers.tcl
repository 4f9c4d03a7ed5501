source build/kit/kit.tcl

set layout $::env(CLOCK_LAYOUT)
set ports {clk rp_clk}
if {[info exists ::env(CLOCK_PORTS)] && $::env(CLOCK_PORTS) ne ""} {
    set ports $::env(CLOCK_PORTS)
}
set tree_layers {M6 M7}
set tree_spacing 0.064
# A wire below M6 counts as pin access when it is short and lies beside a cell of its own net.
set access_length 2.0
set access_reach 4.0
set bin_size 2.0
set listed_failures 20

if {![file readable $layout]} {
    error "no layout $layout"
}
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {round($tree_spacing * $dbu)}]
set bin [expr {round($bin_size * $dbu)}]
set lowest_tree_layer [[[ord::get_db] getTech] findLayer [lindex $tree_layers 0]]
set lowest_level [$lowest_tree_layer getRoutingLevel]
set highest_level [[[[ord::get_db] getTech] findLayer [lindex $tree_layers end]] getRoutingLevel]

# tree nets: from each port down to the inputs of the leaf drivers
source flow/clock_nets.tcl
set tree_nets [clock_tree_nets $ports]
if {![llength $tree_nets]} {
    error "no clock tree nets found from [join $ports {, }]"
}

# Metal of a via on the given layers, relative to its origin: {layer x0 y0 x1 y1 ...}. The origin
# is found from the via's outline, which the shape or box of a placed via gives.
array set via_metal {}
proc via_layers {via} {
    global via_metal tree_layers
    set name [$via getName]
    if {![info exists via_metal($name)]} {
        set left 1e12
        set bottom 1e12
        set metal {}
        foreach box [$via getBoxes] {
            set left [expr {min($left, [$box xMin])}]
            set bottom [expr {min($bottom, [$box yMin])}]
            set layer [[$box getTechLayer] getName]
            if {$layer in $tree_layers} {
                lappend metal [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set via_metal($name) [list $left $bottom $metal]
    }
    return $via_metal($name)
}

# metal of a via placed with its outline's lower left corner at x y
proc placed_via_metal {via x y} {
    lassign [via_layers $via] left bottom metal
    set dx [expr {$x - $left}]
    set dy [expr {$y - $bottom}]
    lmap box $metal {
        lassign $box layer x0 y0 x1 y1
        list $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
    }
}

# Rectangles of a net on the tree layers, and its wires below them: {layer x0 y0 x1 y1}. A third
# list gives the length of each of its wires in database units: {layer length ...}.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc net_shapes {net} {
    global tree_layers lowest_level paths path path_shape
    set shapes {}
    set low {}
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list $shapes $low $lengths]
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes {*}[placed_via_metal $via [$shape xMin] [$shape yMin]]
                continue
            }
            set layer [$shape getTechLayer]
            set box [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            lappend lengths [$layer getName] [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
            if {[$layer getName] in $tree_layers} {
                lappend shapes $box
            } elseif {[$layer getRoutingLevel] < $lowest_level} {
                lappend low $box
            }
        }
    }
    list $shapes $low $lengths
}

proc bins_of {x0 y0 x1 y1} {
    global bin
    set keys {}
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
            lappend keys $i,$j
        }
    }
    return $keys
}

# edge to edge distance of two rectangles, 0 where they touch or overlap
proc gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    expr {hypot($dx, $dy)}
}

proc beside_own_cell {net box} {
    global access_reach dbu
    lassign $box - x0 y0 x1 y1
    set reach [expr {round($access_reach * $dbu)}]
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    foreach cell $boxes {
        if {$x1 >= [$cell xMin] - $reach && $x0 <= [$cell xMax] + $reach &&
                $y1 >= [$cell yMin] - $reach && $y0 <= [$cell yMax] + $reach} {
            return 1
        }
    }
    return 0
}

# layers of the tree nets, and their shapes on M6 and M7 binned with the spacing around them
set failures {}
set tree_shape_count 0
array set tree_bins {}
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        set name [$layer getName]
        lappend routing_layers $name [$layer getRoutingLevel]
        set layer_length($name) 0
        set layer_nets($name) 0
        set outside_length($name) 0.0
        set outside_nets($name) 0
    }
}
foreach name $tree_nets {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        lappend failures "$name: not routed"
        continue
    }
    lassign [net_shapes $net] shapes low_shapes lengths
    array unset net_layers
    foreach {layer length} $lengths {
        incr layer_length($layer) $length
        set net_layers($layer) 1
    }
    foreach layer [array names net_layers] {
        incr layer_nets($layer)
    }
    array unset net_outside
    set low 0.0
    foreach box $low_shapes {
        lassign $box layer x0 y0 x1 y1
        set length [expr {max($x1 - $x0, $y1 - $y0) / double($dbu)}]
        if {$length > $access_length || ![beside_own_cell $net $box]} {
            set low [expr {$low + $length}]
            set outside_length($layer) [expr {$outside_length($layer) + $length}]
            set net_outside($layer) 1
        }
    }
    foreach layer [array names net_outside] {
        incr outside_nets($layer)
    }
    if {$low > 0} {
        lappend failures [format "%s: %.1f um below %s outside pin access" $name $low [lindex $tree_layers 0]]
    }
    foreach box $shapes {
        lassign $box layer x0 y0 x1 y1
        foreach key [bins_of [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]] {
            lappend tree_bins($layer,$key) [list $name $x0 $y0 $x1 $y1]
        }
        incr tree_shape_count
    }
}

# Every shape of another net on M6 and M7, the supply stacks included, is held against the tree
# shapes in its bins. The nearest neighbour of each tree shape is kept.
array set nearest {}
proc check_shape {net_name layer x0 y0 x1 y1} {
    global tree_bins spacing nearest
    foreach key [bins_of $x0 $y0 $x1 $y1] {
        if {![info exists tree_bins($layer,$key)]} {
            continue
        }
        foreach tree $tree_bins($layer,$key) {
            lassign $tree tree_name tx0 ty0 tx1 ty1
            if {$tree_name eq $net_name} {
                continue
            }
            set distance [gap [list $tx0 $ty0 $tx1 $ty1] [list $x0 $y0 $x1 $y1]]
            if {$distance < $spacing} {
                set id "$tree_name $layer $tx0 $ty0 $tx1 $ty1"
                if {![info exists nearest($id)] || $distance < [lindex $nearest($id) 0]} {
                    set nearest($id) [list $distance $net_name]
                }
            }
        }
    }
}

set other_shape_count 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    foreach shape [placed_via_metal $via [$box xMin] [$box yMin]] {
                        check_shape $name {*}$shape
                        incr other_shape_count
                    }
                } elseif {[[$box getTechLayer] getName] in $tree_layers} {
                    check_shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    incr other_shape_count
                }
            }
        }
        continue
    }
    # the other tree nets count as neighbours too
    lassign [net_shapes $net] shapes
    foreach shape $shapes {
        check_shape $name {*}$shape
        incr other_shape_count
    }
}

set close {}
foreach id [array names nearest] {
    lassign $id tree_name layer x0 y0 x1 y1
    lassign $nearest($id) distance neighbour
    lappend close [list $distance $tree_name $layer $x0 $y0 $x1 $y1 $neighbour]
}
set close [lsort -real -index 0 $close]
array set close_nets {}
foreach item $close {
    set close_nets([lindex $item 1]) 1
}

puts "clock layers: [llength $tree_nets] tree nets of [join $ports {, }] checked in $layout"

# wire of the tree nets on each routing layer
foreach {name level} $routing_layers {
    if {$level > $highest_level && !$layer_nets($name)} {
        continue
    }
    set length [expr {$layer_length($name) / double($dbu)}]
    if {$level >= $lowest_level} {
        puts [format "clock layers on %s: %d nets, %.1f um" $name $layer_nets($name) $length]
    } else {
        puts [format "clock layers on %s: %d nets, %.1f um, %d nets and %.1f um outside pin access" $name \
            $layer_nets($name) $length $outside_nets($name) $outside_length($name)]
    }
}
puts [format "clock spacing: %d tree shapes on %s against %d shapes of other nets, %d closer than %.3f um on %d nets" \
    $tree_shape_count [join $tree_layers /] $other_shape_count [llength $close] $tree_spacing [array size close_nets]]
foreach item [lrange $close 0 [expr {$listed_failures - 1}]] {
    lassign $item distance tree_name layer x0 y0 x1 y1 neighbour
    lappend failures [format "%s: %s shape at (%.3f, %.3f) %.3f um from %s" $tree_name $layer \
        [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] [expr {$distance / $dbu}] $neighbour]
}
if {[llength $close] > $listed_failures} {
    lappend failures "[expr {[llength $close] - $listed_failures}] more tree shapes closer than $tree_spacing um"
}
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "PASS every tree net above the leaf drivers is on [join $tree_layers { and }] but for pin access,\
    $tree_spacing um or more from every other net"
