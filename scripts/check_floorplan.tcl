# run from the top of the checkout
source build/kit/kit.tcl
source flow/layout_settings.tcl

set floorplan_def [expr {[info exists ::env(CHECK_FLOORPLAN_DEF)] ? $::env(CHECK_FLOORPLAN_DEF) : "build/floorplan/riesa_dni.def"}]
set placed_def [expr {[info exists ::env(CHECK_PLACED_DEF)] ? $::env(CHECK_PLACED_DEF) : "build/place/riesa_dni.def"}]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "build/place/scan_chains.txt"}]

# misses that stand open in signoff/pending under check_floorplan.NAME
set pending_items {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^check_floorplan\.(\S+)\s+(.*)$} $line -> item reason]} {
            dict set pending_items $item $reason
        }
    }
    close $channel
}

set passed 0
set failed 0
set open 0
proc verdict {name ok detail} {
    global passed failed open pending_items
    if {$ok} {
        puts "PASS $name: $detail"
        incr passed
        if {[dict exists $pending_items $name]} {
            puts "FAIL $name: passes but is still listed as pending"
            incr failed
        }
    } elseif {[dict exists $pending_items $name]} {
        puts "OPEN $name: $detail (pending: [dict get $pending_items $name])"
        incr open
    } else {
        puts "FAIL $name: $detail"
        incr failed
    }
}

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
foreach lib [concat $kit_libs(SS) $kit_macro_libs] {
    read_liberty $lib
}

# utilization at the floorplan, reported as a figure
read_def $floorplan_def
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set used [expr {$used + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "utilization: %.2f%% (%.0f um2 of cells and macros in a %.0f um2 core)" \
    [expr {100.0 * $used / $core_area}] $used $core_area]

# the placed design from here on
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $placed_def
set block [ord::get_db_block]
set die [$block getDieArea]

# outline frozen at RTL freeze
set frozen [expr {[$die xMin] == 0 && [$die yMin] == 0 &&
    [$die dx] == round($die_width * 1000) && [$die dy] == round($die_height * 1000)}]
set frozen_text [format "%.2f x %.2f um" $die_width $die_height]
set die_width [expr {[$die dx] / 1000.0}]
set die_height [expr {[$die dy] / 1000.0}]
set die_area [expr {$die_width * $die_height}]
verdict outline [expr {$frozen && $die_area <= $die_area_limit}] \
    [format "die %.2f x %.2f um, %.0f um2 (frozen outline %s, at most %.0f um2)" \
        $die_width $die_height $die_area $frozen_text $die_area_limit]

# aspect
set aspect [expr {$die_width / $die_height}]
verdict aspect [expr {abs($aspect - $die_aspect) <= 0.01 * $die_aspect}] \
    [format "die %.2f x %.2f um, %.3f:1 with the long side east-west" $die_width $die_height $aspect]

# macros: halo, rows kept clear, pins facing their channel
proc side_of_pins {inst} {
    set master [$inst getMaster]
    set xs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [$mterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
    set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set side [expr {$mean < [$master getWidth] / 2.0 ? "west" : "east"}]
    switch [$inst getOrient] {
        R0 - MX { return $side }
        MY - R180 { return [expr {$side eq "west" ? "east" : "west"}] }
        default { return "turned" }
    }
}
set halo_dbu [expr {round($macro_halo * 1000)}]
set rows [$block getRows]
set halo_faults {}
set orientation_faults {}
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    set name [$inst getName]
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] < $halo_dbu || [$halo yMin] < $halo_dbu ||
        [$halo xMax] < $halo_dbu || [$halo yMax] < $halo_dbu} {
        lappend halo_faults "$name has no halo of $macro_halo um"
    }
    set x1 [expr {[$box xMin] - $halo_dbu}]
    set y1 [expr {[$box yMin] - $halo_dbu}]
    set x2 [expr {[$box xMax] + $halo_dbu}]
    set y2 [expr {[$box yMax] + $halo_dbu}]
    foreach row $rows {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x2 && $x1 < [$row_box xMax] && [$row_box yMin] < $y2 && $y1 < [$row_box yMax]} {
            lappend halo_faults "row [$row getName] enters the halo of $name"
            break
        }
    }

    # The channel that the pins face must hold logic: at least 15 um of rows before the next
    # macro or the edge of the core.
    set side [side_of_pins $inst]
    if {$side eq "turned"} {
        lappend orientation_faults "$name is turned ([$inst getOrient])"
        continue
    }
    if {$side eq "west"} {
        set channel_x1 [expr {[$box xMin] - 15000}]
        set channel_x2 [$box xMin]
    } else {
        set channel_x1 [$box xMax]
        set channel_x2 [expr {[$box xMax] + 15000}]
    }
    set core [$block getCoreArea]
    if {$channel_x1 < [$core xMin] || $channel_x2 > [$core xMax]} {
        lappend orientation_faults "$name faces the edge of the core"
        continue
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < $channel_x2 && $channel_x1 < [$other_box xMax] &&
            [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            lappend orientation_faults "$name faces [$other getName] across less than 15 um"
        }
    }
}
verdict halos [expr {[llength $halo_faults] == 0}] \
    [expr {[llength $halo_faults] ? [join [lrange $halo_faults 0 4] "; "] : "$macro_count macros with $macro_halo um halos clear of rows"}]
verdict macro_orientation [expr {[llength $orientation_faults] == 0}] \
    [expr {[llength $orientation_faults] ? [join [lrange $orientation_faults 0 4] "; "] : "every macro's pins face a channel of 15 um or more"}]

# pins by side: {pattern edge from to}, positions as shares of the edge from west or south
set pin_rules {
    {ri_*      west 0.6667 1.0}
    {ti_*      west 0.3333 0.6667}
    {ad_*      west 0.0    0.3333}
    {ro_*      east 0.5    1.0}
    {to_*      east 0.0    0.5}
    {rp_*      north 0.0   1.0}
    {clk       north 0.9   1.0}
    {rst_n     north 0.9   1.0}
    {scan_*    south 0.0   1.0}
}
set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pin_count
    set name [$bterm getName]
    set rule {}
    foreach candidate $pin_rules {
        if {[string match [lindex $candidate 0] $name]} {
            set rule $candidate
            break
        }
    }
    if {$rule eq {}} {
        lappend pin_faults "$name has no side"
        continue
    }
    lassign $rule pattern edge from to
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    set layer [$layer getName]
    switch $edge {
        west  { set on_edge [expr {$x < 1.0}]; set along [expr {$y / $die_height}]; set wanted $pin_layer_side }
        east  { set on_edge [expr {$x > $die_width - 1.0}]; set along [expr {$y / $die_height}]; set wanted $pin_layer_side }
        north { set on_edge [expr {$y > $die_height - 1.0}]; set along [expr {$x / $die_width}]; set wanted $pin_layer_top }
        south { set on_edge [expr {$y < 1.0}]; set along [expr {$x / $die_width}]; set wanted $pin_layer_top }
    }
    if {!$on_edge || $along < $from || $along > $to} {
        lappend pin_faults [format "%s at (%.2f, %.2f) is not on the %s edge between %.2f and %.2f" $name $x $y $edge $from $to]
    } elseif {$layer ne $wanted} {
        lappend pin_faults "$name is on $layer, not $wanted"
    }
}
verdict pin_sides [expr {[llength $pin_faults] == 0}] \
    [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 4] "; "] : "$pin_count signal pins on their sides, on $pin_layer_side and $pin_layer_top"}]

# scan chains: count, length, one clock each, and the layout wired as the list says
read_sdc $::env(LAYOUT_SDC)
set port_clock_flops {}
foreach cell [all_registers -clock rp_clk -cells] {
    dict set port_clock_flops [[sta::sta_to_db_inst $cell] getName] 1
}
# the register or port behind a net, through the buffers and inverter pairs that repairs add
proc source_of {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list none $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INV} $master]} {
            set net [[$inst findITerm A] getNet]
            incr inversions
        } else {
            return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
        }
    }
    list none $inversions
}
set chains {}
set chain_faults {}
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index clock count]} {
        set current $index
        dict set chains $current {}
        dict set clocks $current $clock
    } elseif {[string trim $line] ne ""} {
        dict lappend chains $current [string trim $line]
    }
}
close $stream
set longest 0
dict for {index flops} $chains {
    set longest [expr {max($longest, [llength $flops])}]
    if {[llength $flops] > $scan_chain_limit} {
        lappend chain_faults "chain $index holds [llength $flops] flip-flops, over $scan_chain_limit"
    }
    set port_members 0
    foreach flop $flops {
        if {[dict exists $port_clock_flops $flop]} {
            incr port_members
        }
    }
    if {$port_members != 0 && $port_members != [llength $flops]} {
        lappend chain_faults "chain $index mixes rp_clk and clk flip-flops"
    }
    set previous "scan_in\[$index\]"
    foreach flop [concat $flops [list "scan_out\[$index\]"]] {
        if {[string match scan_out* $flop]} {
            set net [[$block findBTerm $flop] getNet]
        } else {
            set inst [$block findInst $flop]
            if {$inst eq "NULL"} {
                lappend chain_faults "chain $index names $flop, which the layout lacks"
                break
            }
            set net [[$inst findITerm SI] getNet]
        }
        lassign [source_of $net] source inversions
        if {$source ne $previous || $inversions % 2} {
            lappend chain_faults "chain $index reaches $flop from $source, not from $previous"
            break
        }
        set previous "$flop/QN"
    }
}
verdict scan_chains [expr {[dict size $chains] == $scan_chains && [llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] "; "] : "[dict size $chains] chains, the longest $longest flip-flops (limit $scan_chain_limit), one clock each"}]

# layers: signals at most M7, supplies on the rails and on M8 and M9 only
lassign [split $signal_layers -] signal_low signal_high
lassign [split $supply_layers -] supply_low supply_high
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer $signal_high] getRoutingLevel]
set supply_shapes {}
set strap_faults {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set layer [[$sbox getTechLayer] getName]
            if {$layer in [concat $rail_layers [list $supply_low $supply_high]]} {
                dict incr supply_shapes $layer
                continue
            }
            # only the small landing pads of via stacks may lie on the signal layers
            set length [expr {max([$sbox getDX], [$sbox getDY]) / 1000.0}]
            if {[$sbox getWireShapeType] ne "DRCFILL" || $length > 2.0} {
                lappend strap_faults [format "%s %s of %.2f um on %s" [$net getName] [$sbox getWireShapeType] $length $layer]
            }
        }
    }
}
verdict layers [expr {$top_signal <= 7 && $supply_low eq "M8" && $supply_high eq "M9" && [llength $strap_faults] == 0}] \
    [expr {[llength $strap_faults] ? [join $strap_faults "; "] : "signals on $signal_layers, supply straps on [lsort [dict keys $supply_shapes]]"}]

puts "$passed passed, $failed failed, $open open"
exit [expr {$failed > 0}]
