# The router holds a via landing of a tree net to the end-of-line rule of M6 and M7, not to the
# clock rule's spacing, and so leaves it 0.049 to 0.063 um from the end of a supply pad. While
# the nets are routed, each supply pad on these layers is therefore lengthened along its layer by
# the difference between the two spacings, as a routing obstruction. The obstructions are removed
# before the final database is written, so they draw nothing.
set keepout_layers {M6 M7}
set keepout_extension 0.032

proc supply_pad_boxes {layer_name} {
    set block [ord::get_db_block]
    set boxes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    if {[[$box getTechLayer] getName] eq $layer_name} {
                        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set left 1e12
                set bottom 1e12
                foreach shape [$via getBoxes] {
                    set left [expr {min($left, [$shape xMin])}]
                    set bottom [expr {min($bottom, [$shape yMin])}]
                }
                set dx [expr {[$box xMin] - $left}]
                set dy [expr {[$box yMin] - $bottom}]
                foreach shape [$via getBoxes] {
                    if {[[$shape getTechLayer] getName] eq $layer_name} {
                        lappend boxes [list [expr {[$shape xMin] + $dx}] [expr {[$shape yMin] + $dy}] \
                            [expr {[$shape xMax] + $dx}] [expr {[$shape yMax] + $dy}]]
                    }
                }
            }
        }
    }
    return $boxes
}

proc add_supply_keepouts {} {
    global keepout_layers keepout_extension
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set extension [expr {round($keepout_extension * [$block getDbUnitsPerMicron])}]
    set count 0
    foreach name $keepout_layers {
        set layer [$tech findLayer $name]
        foreach box [lsort -unique [supply_pad_boxes $name]] {
            lassign $box x0 y0 x1 y1
            if {[$layer getDirection] eq "HORIZONTAL"} {
                odb::dbObstruction_create $block $layer [expr {$x0 - $extension}] $y0 [expr {$x1 + $extension}] $y1
            } else {
                odb::dbObstruction_create $block $layer $x0 [expr {$y0 - $extension}] $x1 [expr {$y1 + $extension}]
            }
            incr count
        }
    }
    puts "supply keep-outs: $count on [join $keepout_layers {, }]"
}

# Only these keep-outs are obstructions of the block on M6 and M7.
proc remove_supply_keepouts {} {
    global keepout_layers
    set block [ord::get_db_block]
    set count 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] in $keepout_layers} {
            odb::dbObstruction_destroy $obstruction
            incr count
        }
    }
    puts "supply keep-outs removed: $count"
}
