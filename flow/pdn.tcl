set input_db build/floorplan/riesa_dni.odb
source flow/read_design.tcl
file mkdir build/pdn

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The grid is built in two steps. The grid generator draws the M1 and M2 rails, the M9 straps and
# the via stacks from the rails and from the macro supply pins (M4) up to M9, in one pass, so that
# every stack sees the others as its own net's shapes. It cannot draw straps on M8, which runs
# parallel to the rails (it looks for a strap above every rail and stops), so the M8 straps are
# drawn afterwards, one on each rail, joined to the stacks of their own supply.

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer_vertical
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer_vertical -width $strap_width_vertical \
    -spacing [expr {$strap_pitch_vertical / 2 - $strap_width_vertical}] -pitch $strap_pitch_vertical \
    -offset $strap_offset_vertical -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# Above M6 the generated via arrays break the cut spacing of the PDK unless their pitch is set.
# The rails' stacks take the technology's single-cut vias up to M8, with minimum-width pads on
# M3 to M7, to keep the signal tracks under the straps free. The macros' stacks carry a whole
# macro's current through the few M9 straps over it, so they take generated arrays of up to four
# cuts.
add_pdn_connect -grid core -layers [list M2 $strap_layer_vertical] -cut_pitch 0.114 -max_columns 2 \
    -min_width_layers {M3 M4 M5 M6 M7} -fixed_vias {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78}
define_pdn_grid -name macros -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE -halo 0
add_pdn_connect -grid macros -layers [list M4 $strap_layer_vertical] -cut_pitch 0.114 -max_columns 4 \
    -min_width_layers {M5 M6 M7}
pdngen -failed_via_report build/pdn/failed_vias.rpt

# The single-cut vias' metal on M6 is 0.032 um tall, but the grid generator pads M6 to its minimum
# area with a 0.054 um square. A shape that tall needs 0.072 um from a wire by the spacing table,
# which leaves no M6 track free across both a VDD and a VSS column of stacks, so the clock and
# signal wires on M6 jogged at every M9 strap. Each pad of a rail's stack is redrawn 0.07 um long
# along M6 and 0.032 um tall, which still meets the minimum area (0.0022 um2). The macros' stacks
# keep their pads, which their wider vias' metal needs to stay rectangular.
set dbu [$block getDefUnits]
set m6 [[$db getTech] findLayer M6]
set pad_length [expr {round(0.07 * $dbu)}]
set pad_height [expr {round(0.032 * $dbu)}]
set redrawn 0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc over_macro {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}
foreach name {VDD VSS} {
    set pads6 {}
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box getDY] > $pad_height &&
                    [$box getDX] < $pad_length &&
                    ![over_macro [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
                lappend pads6 [list $wire $box]
            }
        }
    }
    foreach entry $pads6 {
        lassign $entry wire box
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $wire $m6 [expr {$x - $pad_length / 2}] [expr {$y - $pad_height / 2}] \
            [expr {$x + $pad_length / 2}] [expr {$y + $pad_height / 2}] $type
        incr redrawn
    }
}
puts "M6 pads redrawn: $redrawn"

# Extra stacks at the row ends and at the tree's sites. A row that ends at a macro's halo is fed
# from one side only, and the tree's buffers stand together at the sites that the die size fixes,
# so these rails get single-cut stacks of their own from M2 up to the M8 strap drawn below. Each
# is a copy of a rail's stack under an M9 strap, without its V8 and M8 shapes.
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set near_stack [expr {round($extra_stack_clearance * $dbu)}]
source flow/clock_sites.tcl
set tree_sites [lmap site [tree_sites] { lmap value $site { expr {round($value * $dbu)} } }]
set site_reach [expr {round($tree_site_reach * $dbu)}]
set site_step [expr {round($tree_site_step * $dbu)}]
set end_offset [expr {round($row_end_offset * $dbu)}]
set end_reach [expr {round($row_end_reach * $dbu)}]

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Finds a stack on the rail at y within reach of x, on the side given by direction (1 east, -1
# west, 0 either), from the stacks dict of the supply in hand.
proc stack_within {y x direction reach} {
    upvar stacks stacks
    if {![dict exists $stacks $y]} {
        return ""
    }
    foreach other [dict get $stacks $y] {
        set offset [expr {($other - $x) * ($direction == 0 ? 1 : $direction)}]
        if {($direction == 0 ? abs($offset) : $offset) >= 0 && abs($offset) <= $reach} {
            return $other
        }
    }
    return ""
}

array set extra_stacks {end 0 site 0}
set rail_ends 0
set missing {}
foreach name {VDD VSS} {
    set net [$block findNet $name]

    # rail pieces and the stacks on them
    set pieces {}
    set stacks [dict create]
    set first_stack {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via ne "NULL" && [$via getName] eq "VIA23"} {
                    lassign [box_centre $box] x y
                    dict lappend stacks $y $x
                    if {![llength $first_stack] && ![over_macro $x $y]} {
                        set first_stack [list $x $y]
                    }
                }
            } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend pieces [list [lindex [box_centre $box] 1] [$box xMin] [$box xMax]]
            }
        }
    }
    if {![llength $first_stack]} {
        error "no rail stack of $name to copy"
    }

    # the shapes of one rail stack below M8, relative to its VIA23
    lassign $first_stack stack_x stack_y
    set template {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            lassign [box_centre $box] x y
            if {abs($x - $stack_x) > 10 || abs($y - $stack_y) > 10} {
                continue
            }
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via ne "NULL" && [$via getName] in {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78}} {
                    lappend template [list via $via [expr {$x - $stack_x}] [expr {$y - $stack_y}]]
                }
            } elseif {[[$box getTechLayer] getName] ni {M1 M2 M8 M9}} {
                lappend template [list rect [$box getTechLayer] [expr {[$box xMin] - $stack_x}] \
                    [expr {[$box yMin] - $stack_y}] [expr {[$box xMax] - $stack_x}] \
                    [expr {[$box yMax] - $stack_y}] [$box getWireShapeType]]
            }
        }
    }
    puts "$name stack copied from ([expr {$stack_x / double($dbu)}], [expr {$stack_y / double($dbu)}]):\
        [llength $template] shapes"

    # rail pieces that touch are one rail
    set rails_merged {}
    foreach piece [lsort -integer -index 0 [lsort -integer -index 1 $pieces]] {
        lassign $piece y x0 x1
        lassign [lindex $rails_merged end] last_y last_x0 last_x1
        if {[llength $rails_merged] && $last_y == $y && $x0 <= $last_x1} {
            lset rails_merged end [list $y $last_x0 [expr {max($x1, $last_x1)}]]
        } else {
            lappend rails_merged $piece
        }
    }
    set pieces $rails_merged

    # Each rail end that is not at the core's edge needs a stack within reach of it, and the rails
    # around each tree site get one at every step, clear of the stacks already there.
    set ends {}
    set wanted {}
    foreach piece $pieces {
        lassign $piece y x0 x1
        if {$x0 > $core_left + $end_offset} {
            lappend ends [list $x0 $y 1]
        }
        if {$x1 < $core_right - $end_offset} {
            lappend ends [list $x1 $y -1]
        }
        foreach site $tree_sites {
            lassign $site site_x site_y
            if {abs($y - $site_y) > $site_reach} {
                continue
            }
            for {set x [expr {$site_x - $site_reach}]} {$x <= $site_x + $site_reach} {incr x $site_step} {
                if {$x > $x0 + $end_offset && $x < $x1 - $end_offset} {
                    lappend wanted [list $x $y site]
                }
            }
        }
    }
    set end_places {}
    foreach end $ends {
        lassign $end x y inward
        if {[stack_within $y $x $inward $end_reach] eq ""} {
            lappend end_places [list [expr {$x + $inward * $end_offset}] $y end]
        }
    }
    set wanted [concat $end_places $wanted]

    set wire [odb::dbSWire_create $net ROUTED]
    foreach place $wanted {
        lassign $place x y kind
        if {$kind eq "site" && [stack_within $y $x 0 $near_stack] ne ""} {
            continue
        }
        foreach shape $template {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - via dx dy
                odb::dbSBox_create $wire $via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
            } else {
                lassign $shape - layer x0 y0 x1 y1 type
                odb::dbSBox_create $wire $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] \
                    [expr {$y + $y1}] $type
            }
        }
        dict lappend stacks $y $x
        incr extra_stacks($kind)
    }

    # every rail end at a halo must now have its stack
    foreach end $ends {
        lassign $end x y inward
        if {[stack_within $y $x $inward $end_reach] eq ""} {
            lappend missing "$name rail at y [expr {$y / double($dbu)}] ending at x [expr {$x / double($dbu)}]"
        }
    }
    incr rail_ends [llength $ends]
}
if {[llength $missing]} {
    error "[llength $missing] rail ends at a halo without a stack within $row_end_reach um, first\
        [lindex $missing 0]"
}
puts "extra stacks: $extra_stacks(end) at row ends, $extra_stacks(site) at the tree's sites; all\
    $rail_ends rail ends at a halo have a stack within $row_end_reach um"

# M8 straps
# Each strap is centred on a rail and carries the rail's supply from the left to the right edge of
# the core, over the macros too, which ties the core's parts that the macro columns split. Where a
# via or wire on M8 lies in its way, of the other supply or of its own but not wholly inside the
# strap (parts of the macro pins' stacks), the strap stops short of it by the clearance. A piece
# is kept only where it touches a via of its own supply or crosses an M9 strap of it, where V8
# cuts are added, so no piece is left unconnected. Shapes are binned by row height to keep the
# search short.
set m8 [[$db getTech] findLayer $strap_layer_horizontal]
set half_width [expr {round($strap_width_horizontal * $dbu / 2)}]
set clearance [expr {round($strap_clearance_horizontal * $dbu)}]
set bin [expr {round(0.27 * $dbu)}]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]

# the shapes on M8 of a via or a wire, as {xmin ymin xmax ymax}
proc m8_shapes {box} {
    global strap_layer_horizontal
    set shapes {}
    if {[$box isVia]} {
        foreach shape [$box getViaBoxes] {
            if {[[$shape getTechLayer] getName] eq $strap_layer_horizontal} {
                lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    } elseif {[[$box getTechLayer] getName] eq $strap_layer_horizontal} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $shapes
}

foreach name {VDD VSS} {
    set rails($name) {}
    set pads($name) [dict create]
    set m9($name) {}
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            foreach pad [m8_shapes $box] {
                lassign $pad x0 y0 x1 y1
                for {set row [expr {($y0 - $half_width - $clearance) / $bin}]} \
                    {$row <= ($y1 + $half_width + $clearance) / $bin} {incr row} {
                    dict lappend pads($name) $row $pad
                }
            }
            if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer_vertical} {
                lappend m9($name) [list [$box xMin] [$box xMax]]
            }
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M2" &&
                    [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails($name) [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    set rails($name) [lsort -integer -unique $rails($name)]
}

set strap_count 0
set cut_count 0
set v89 [[$db getTech] findVia VIA89]
set cut_size [expr {round(0.04 * $dbu)}]
set cut_pitch [expr {round(0.38 * $dbu)}]
set cut_margin [expr {round(0.1 * $dbu)}]
foreach name {VDD VSS} other {VSS VDD} {
    set wire [odb::dbSWire_create [$block findNet $name] ROUTED]
    foreach y $rails($name) {
        set y0 [expr {$y - $half_width}]
        set y1 [expr {$y + $half_width}]
        set row [expr {$y / $bin}]
        # the pads in the way, widened by the clearance
        set cuts {}
        set own {}
        if {[dict exists $pads($name) $row]} {
            foreach pad [dict get $pads($name) $row] {
                lassign $pad x0 py0 x1 py1
                if {$py0 >= $y0 && $py1 <= $y1} {
                    lappend own [list $x0 $x1]
                } elseif {$py1 + $clearance > $y0 && $py0 - $clearance < $y1} {
                    lappend cuts [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
                }
            }
        }
        if {[dict exists $pads($other) $row]} {
            foreach pad [dict get $pads($other) $row] {
                lassign $pad x0 py0 x1 py1
                if {$py1 + $clearance > $y0 && $py0 - $clearance < $y1} {
                    lappend cuts [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
                }
            }
        }
        # pieces between the cuts
        set pieces {}
        set start $core_left
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut c0 c1
            if {$c0 >= $core_right} { break }
            if {$c0 > $start} { lappend pieces [list $start $c0] }
            if {$c1 > $start} { set start $c1 }
        }
        if {$start < $core_right} { lappend pieces [list $start $core_right] }
        foreach piece $pieces {
            lassign $piece p0 p1
            if {$p1 - $p0 < 2 * $half_width} { continue }
            # where the piece crosses an M9 strap of its supply with no stack of its own (over the
            # macros), V8 cuts 0.38 um apart join them, 0.1 um inside the strap's edges
            set touches 0
            set crossings {}
            foreach pad $own {
                lassign $pad x0 x1
                if {$x1 > $p0 && $x0 < $p1} { set touches 1 }
            }
            foreach strap $m9($name) {
                lassign $strap s0 s1
                set c0 [expr {max($p0, $s0) + $cut_margin}]
                set c1 [expr {min($p1, $s1) - $cut_margin}]
                if {$c1 - $c0 < $cut_size} { continue }
                set stacked 0
                foreach pad $own {
                    lassign $pad x0 x1
                    if {$x1 > $s0 && $x0 < $s1} { set stacked 1 }
                }
                if {!$stacked} { lappend crossings [list $c0 $c1] }
            }
            if {!$touches && ![llength $crossings]} { continue }
            odb::dbSBox_create $wire $m8 $p0 $y0 $p1 $y1 STRIPE
            incr strap_count
            foreach crossing $crossings {
                lassign $crossing c0 c1
                for {set x [expr {$c0 + $cut_size / 2}]} {$x + $cut_size / 2 <= $c1} {incr x $cut_pitch} {
                    odb::dbSBox_create $wire $v89 $x $y STRIPE
                    incr cut_count
                }
            }
        }
    }
}
puts "M8 straps: $strap_count pieces, with $cut_count added V8 cuts to the M9 straps"

check_power_grid -net VDD -error_file build/pdn/grid_VDD.rpt
check_power_grid -net VSS -error_file build/pdn/grid_VSS.rpt

# signal and clock wires stay on M2 to M7; M1 holds the cells' own pins and the rails
set_routing_layers -signal $signal_layers -clock $signal_layers

write_db build/pdn/riesa_dni.odb
write_def build/pdn/riesa_dni.def
