# Chains are stitched by location once global placement has put the flip-flops in place. The
# register port's flip-flops, the only ones on rp_clk, make a chain of their own, so that no
# chain mixes clocks. Every scan flip-flop has only QN, so each stage inverts the shifted data.

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# flip-flops by clock
set port_clock_flops {}
foreach cell [all_registers -clock rp_clk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set port_clock_flops [$inst getName] $inst
    }
}
set core_entries {}
set port_entries {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [centre_of $inst] x y
    if {[dict exists $port_clock_flops [$inst getName]]} {
        lappend port_entries [list $inst $x $y]
    } else {
        lappend core_entries [list $inst $x $y]
    }
}
set core_clock_flops {}
foreach cell [all_registers -clock clk -cells] {
    dict set core_clock_flops [[sta::sta_to_db_inst $cell] getName] 1
}
foreach entry [concat $core_entries $port_entries] {
    set name [[lindex $entry 0] getName]
    set on_core [dict exists $core_clock_flops $name]
    set on_port [dict exists $port_clock_flops $name]
    if {$on_core == $on_port} {
        error "scan flip-flop $name is clocked by [expr {$on_core ? {both clocks} : {no clock}}]"
    }
}

# A chain goes north through the west half of its strip and comes back south through the east
# half, so that it starts and ends near its pins on the south edge. Each half is walked in bands
# four rows high, east and west in turn, which halves the chain's wire against a walk by y alone.
proc walk_bands {entries direction} {
    set band 1.08
    set order {}
    set rows {}
    foreach entry [lsort -real -index 2 $entries] {
        dict lappend rows [expr {int([lindex $entry 2] / $band)}] $entry
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "south"} {
        set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
        set row [lsort -real -index 1 [dict get $rows $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return $order
}
proc chain_order {entries} {
    set by_x [lsort -real -index 1 $entries]
    set half [expr {[llength $by_x] / 2}]
    set north [walk_bands [lrange $by_x 0 [expr {$half - 1}]] north]
    set south [walk_bands [lrange $by_x $half end] south]
    lmap entry [concat $north $south] { lindex $entry 0 }
}

set core_chains [expr {$scan_chains - 1}]
set core_count [llength $core_entries]
set per_chain [expr {int(ceil(double($core_count) / $core_chains))}]
# Chains over the limit are still stitched, so that the layout goes on, and the floorplan check
# reports them.
if {$per_chain > $scan_chain_limit || [llength $port_entries] > $scan_chain_limit} {
    puts "WARNING: scan chains hold up to $per_chain flip-flops, over the limit of $scan_chain_limit"
}
array set chain_flops {}
set by_x [lsort -real -index 1 $core_entries]
set chain 0
for {set strip 0} {$strip < $core_chains} {incr strip} {
    if {$chain == $port_scan_chain} { incr chain }
    set first [expr {$strip * $core_count / $core_chains}]
    set last [expr {($strip + 1) * $core_count / $core_chains - 1}]
    set chain_flops($chain) [chain_order [lrange $by_x $first $last]]
    incr chain
}
set chain_flops($port_scan_chain) [chain_order $port_entries]

# nets that scan needs where synthesis left none
proc port_net {name} {
    global block
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}
proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The scan outputs are tied low in the netlist. The tie and any buffer behind it are removed
# before a chain drives the port.
proc remove_constant_drivers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        $iterm disconnect
        set loads 0
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                incr loads [expr {[llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] - 1}]
            }
        }
        if {$loads > 0} continue
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(TIE|BUF|HB|INV)} $master]} {
            error "scan output driven by $master [$inst getName], not by a constant"
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                remove_constant_drivers $input
            }
            if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
                odb::dbNet_destroy $input
            }
        }
    }
}

set output_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set listing [open build/place/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops $chain_flops($chain)
    set clock [expr {$chain == $port_scan_chain ? "rp_clk" : "clk"}]
    puts $listing "chain $chain $clock [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        puts $listing "  [$inst getName]"
    }

    set out_net [port_net "scan_out\[$chain\]"]
    remove_constant_drivers $out_net
    set buffer [odb::dbInst_create $block $output_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 1000}]
    $buffer setPlacementStatus PLACED
}
close $listing

# scan_en tree: sinks in groups of neighbours, each group behind one buffer, level by level
proc hilbert_index {x y order} {
    set side [expr {1 << $order}]
    set index 0
    for {set size [expr {$side >> 1}]} {$size > 0} {set size [expr {$size >> 1}]} {
        set rx [expr {($x & $size) > 0}]
        set ry [expr {($y & $size) > 0}]
        incr index [expr {$size * $size * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}
set die [$block getDieArea]
set die_span [expr {max([$die xMax], [$die yMax])}]
proc curve_order {items} {
    global die_span
    set keyed {}
    foreach item $items {
        lassign $item object x y
        set gx [expr {int(1023.0 * $x * 1000.0 / $die_span)}]
        set gy [expr {int(1023.0 * $y * 1000.0 / $die_span)}]
        lappend keyed [list $object $x $y [hilbert_index $gx $gy 10]]
    }
    lsort -integer -index 3 $keyed
}

# Buffers that synthesis or placement hung on scan_en are taken out, and the tree is built anew
# over every scan flip-flop and clock gate.
set enable_port [$block findBTerm scan_en]
set enable_net [port_net scan_en]
set enable_pins {}
set nets [list $enable_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend nets $output
            }
            odb::dbInst_destroy $inst
        } else {
            lappend enable_pins $iterm
        }
    }
    if {$net ne $enable_net} {
        odb::dbNet_destroy $net
    }
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend enable_pins [$inst findITerm SE]
    }
}
set sinks {}
foreach iterm $enable_pins {
    $iterm disconnect
    $iterm connect $enable_net
    lassign [centre_of [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y]
}
set scan_buffer_master [$db findMaster $scan_buffer]
set level 0
set fanout $scan_fanout
while {[llength $sinks] > $fanout} {
    set drivers {}
    set ordered [curve_order $sinks]
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
        set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
        set name "scan_en_buffer_${level}_[llength $drivers]"
        set buffer [odb::dbInst_create $block $scan_buffer_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm Y] connect $net
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $group {
            lassign $sink iterm x y
            $iterm disconnect
            $iterm connect $net
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
        $buffer setPlacementStatus PLACED
        lappend drivers [list [$buffer findITerm A] $x $y]
    }
    set sinks $drivers
    set fanout 12
    incr level
}
foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $enable_net
}
puts "scan stitch: [llength $core_entries] flip-flops on clk in [expr {$scan_chains - 1}] chains, [llength $port_entries] on rp_clk, scan_en tree of $level levels"
