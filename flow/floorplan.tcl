source flow/read_design.tcl

# scan flip-flops go in before the die is sized, so that the utilization counts them
source flow/scan_swap.tcl

# cell and macro area, for the utilization that the frozen outline gives
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_height 0.27
set site_width 0.054

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $die_width $die_height [expr {100.0 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# macro roles from master and instance names
proc lane_of {name} {
    if {![regexp {lane\\?\[?_?([0-9]+)} $name -> lane]} {
        error "no lane index in macro name $name"
    }
    return $lane
}
array set role {}
foreach inst $macros {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeram7_256x256 { set role(ALN[lane_of $name]) $inst }
        fakeram7_64x256 { set role(TSI[lane_of $name]) $inst }
        fakeram_256x128 { set role(CFG) $inst }
        fakeram_256x64 { set role(SEL) $inst }
        fakeregfile_128x64 {
            if {[string match *ti_tracker* $name]} {
                set role(HIST0) $inst
            } elseif {[string match *ri_tracker* $name]} {
                set role(HIST1) $inst
            } elseif {[string match *hist2* $name]} {
                set role(HIST2) $inst
            } elseif {[string match *hist3* $name]} {
                set role(HIST3) $inst
            } else {
                error "no role for register file $name"
            }
        }
        default { error "macro $name of unknown master" }
    }
}
set missing {}
foreach name {ALN0 ALN1 ALN2 ALN3 ALN4 ALN5 TSI0 TSI1 TSI2 TSI3 TSI4 TSI5 CFG SEL HIST0 HIST1 HIST2 HIST3} {
    if {![info exists role($name)]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "macros not found: $missing"
}

proc width_of {inst} {
    expr {[[$inst getMaster] getWidth] / 1000.0}
}
proc height_of {inst} {
    expr {[[$inst getMaster] getHeight] / 1000.0}
}
proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}
proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}
proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

# Fakeram signal pins all lie on the macro's west edge. Each macro is turned so that they face
# the channel that holds its staging and selects: MY puts them on the east edge.
proc place_at {inst x y orientation} {
    global macro_halo site_width
    set x [snap $x $site_width]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * 1000)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Columns from east to west. The west band, which takes the two trackers, keeps the width left over.
set aln_channel 20.0
set hist_channel 20.0
set cfg_channel 20.0
set tsi_channel 28.0
set east_band 18.0
set aln_width [width_of $role(ALN0)]
set aln_height [height_of $role(ALN0)]
set tsi_width [width_of $role(TSI0)]
set tsi_height [height_of $role(TSI0)]
set hist_width [width_of $role(HIST0)]
set hist_height [height_of $role(HIST0)]
set cfg_width [width_of $role(CFG)]
set stack_gap [expr {2 * $macro_halo}]

set tsi_east_x [expr {$core_right - $east_band - $tsi_width}]
set tsi_west_x [expr {$tsi_east_x - $tsi_channel - $tsi_width}]
set cfg_x [expr {$tsi_west_x - $stack_gap - $cfg_width}]
set hist_x [expr {$cfg_x - $cfg_channel - $hist_width}]
# The register files are narrower than the pitch of the M9 straps, which carry their supply, so
# the column moves to the nearest place where a strap of each supply crosses it whole.
set half_pitch [expr {$strap_pitch_vertical / 2}]
set wanted_phase [expr {1.5 * $half_pitch - $hist_width / 2}]
set phase [expr {fmod($hist_x - $core_left - $strap_offset_vertical, $half_pitch)}]
set shift [expr {$wanted_phase - $phase}]
if {$shift > $half_pitch / 2} { set shift [expr {$shift - $half_pitch}] }
if {$shift < -$half_pitch / 2} { set shift [expr {$shift + $half_pitch}] }
set hist_x [expr {$hist_x + $shift}]
set aln_x(2) [expr {$hist_x - $hist_channel - $aln_width}]
set aln_x(1) [expr {$aln_x(2) - $aln_channel - $aln_width}]
set aln_x(0) [expr {$aln_x(1) - $aln_channel - $aln_width}]
set west_band [expr {$aln_x(0) - $aln_channel - $core_left}]
if {$west_band < 40.0} {
    error "west band only $west_band um wide"
}

set bottom_y [snap_up $core_bottom $macro_grid]
proc top_y {inst} {
    global core_top macro_grid
    snap_down [expr {$core_top - [height_of $inst]}] $macro_grid
}

# alignment buffers: lanes 0 to 2 north, 3 to 5 south, a channel at mid height between the rows
for {set lane 0} {$lane < 3} {incr lane} {
    place_at $role(ALN$lane) $aln_x($lane) [top_y $role(ALN$lane)] R0
    place_at $role(ALN[expr {$lane + 3}]) $aln_x($lane) $bottom_y R0
}

# history files: ring-in timed ones north, tributary-in written ones south
set hist1_y [top_y $role(HIST1)]
place_at $role(HIST1) $hist_x $hist1_y R0
place_at $role(HIST3) $hist_x [snap_down [expr {$hist1_y - $stack_gap - $hist_height}] $macro_grid] R0
place_at $role(HIST0) $hist_x $bottom_y R0
place_at $role(HIST2) $hist_x [snap_up [expr {$bottom_y + $hist_height + $stack_gap}] $macro_grid] R0

# slot configuration under the register port, selector state south
place_at $role(CFG) $cfg_x [top_y $role(CFG)] R0
place_at $role(SEL) $cfg_x $bottom_y R0

# drop TSI: two columns of three facing a common channel, ring-out assembly north of them
set tsi_y $bottom_y
for {set row 0} {$row < 3} {incr row} {
    place_at $role(TSI$row) $tsi_west_x $tsi_y MY
    place_at $role(TSI[expr {$row + 3}]) $tsi_east_x $tsi_y R0
    set tsi_y [snap_up [expr {$tsi_y + $tsi_height + $stack_gap}] $macro_grid]
}

# pins
set side_pitch 0.048
set side_offset 0.012
proc track {value} {
    global side_pitch side_offset
    expr {$side_offset + round(($value - $side_offset) / $side_pitch) * $side_pitch}
}
proc bus_pins {prefix} {
    set pins [list ${prefix}_col ${prefix}_valid]
    for {set lane 0} {$lane < 6} {incr lane} {
        for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
            lappend pins "${prefix}_data\[$bit\]"
        }
        lappend pins "${prefix}_spe\[$lane\]" "${prefix}_j1\[$lane\]"
    }
    return $pins
}
# pins spread evenly from one end of a stretch of an edge to the other
proc spread {pins edge from to} {
    global die_width die_height pin_layer_side pin_layer_top
    set count [llength $pins]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach pin $pins {
        set along [track [expr {$from + ($index + 0.5) * $step}]]
        switch $edge {
            west { place_pin -pin_name $pin -layer $pin_layer_side -location [list 0 $along] -force_to_die_boundary }
            east { place_pin -pin_name $pin -layer $pin_layer_side -location [list $die_width $along] -force_to_die_boundary }
            north { place_pin -pin_name $pin -layer $pin_layer_top -location [list $along $die_height] -force_to_die_boundary }
            south { place_pin -pin_name $pin -layer $pin_layer_top -location [list $along 0] -force_to_die_boundary }
        }
        incr index
    }
}
set third [expr {$die_height / 3.0}]
set half [expr {$die_height / 2.0}]

# west edge: ring-in north, tributary-in middle, add south; pins listed from north to south
spread [lreverse [bus_pins ri]] west [expr {2 * $third}] $die_height
spread [lreverse [bus_pins ti]] west $third [expr {2 * $third}]
spread [lreverse [bus_pins ad]] west 0 $third

# east edge: ring-out north half, tributary-out south half
spread [lreverse [bus_pins ro]] east $half $die_height
spread [lreverse [bus_pins to]] east 0 $half

# north edge: the register port above the configuration table, core clock and reset at the corner
set port_pins {rp_clk rp_rst_n rp_req rp_we}
for {set bit 0} {$bit < 12} {incr bit} { lappend port_pins "rp_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend port_pins "rp_wdata\[$bit\]" "rp_rdata\[$bit\]" }
lappend port_pins rp_ack
set port_centre [expr {$cfg_x + $cfg_width / 2.0}]
set port_span [expr {0.96 * [llength $port_pins]}]
spread $port_pins north [expr {$port_centre - $port_span / 2}] [expr {$port_centre + $port_span / 2}]
spread {rst_n clk} north [expr {$die_width - 12.0}] [expr {$die_width - 4.0}]

# South edge: one slot for each chain's input and output. The register port's chain takes the
# slot under the configuration table, the others follow from west to east.
set slots {}
set port_slot 0
set nearest 1e9
for {set slot 0} {$slot < $scan_chains} {incr slot} {
    set x [expr {$die_width * ($slot + 0.5) / $scan_chains}]
    lappend slots $x
    if {abs($x - $port_centre) < $nearest} {
        set nearest [expr {abs($x - $port_centre)}]
        set port_slot $slot
    }
}
set chain 0
for {set slot 0} {$slot < $scan_chains} {incr slot} {
    if {$slot == $port_slot} {
        set index $port_scan_chain
    } else {
        if {$chain == $port_scan_chain} { incr chain }
        set index $chain
        incr chain
    }
    set x [lindex $slots $slot]
    spread [list "scan_in\[$index\]" "scan_out\[$index\]"] south [expr {$x - 2.0}] [expr {$x + 2.0}]
}
spread {scan_en} south [expr {$die_width / 2.0 - 1.0}] [expr {$die_width / 2.0 + 1.0}]

# taps, with rows cut back from the macros by the halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

file mkdir build/floorplan
set report [open build/floorplan/floorplan.rpt w]
puts $report [format "die_width_um %.3f" $die_width]
puts $report [format "die_height_um %.3f" $die_height]
puts $report [format "core_area_um2 %.1f" [expr {$core_width * $core_height}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * $utilization}]]
puts $report [format "west_band_um %.2f" $west_band]
foreach name [lsort [array names role]] {
    set inst $role($name)
    set box [$inst getBBox]
    puts $report [format "macro %s %s %.3f %.3f %s" $name [$inst getName] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [$inst getOrient]]
}
close $report

write_db build/floorplan/riesa_dni.odb
write_def build/floorplan/riesa_dni.def
