set input_db build/place/riesa_dni.odb
source flow/read_corners.tcl
file mkdir build/cts

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# clock cells
set root_cell BUFx12f_ASAP7_75t_SL
set trunk_cell BUFx12f_ASAP7_75t_SL
set centre_cell BUFx16f_ASAP7_75t_SL
set bar_cell BUFx16f_ASAP7_75t_SL
set arm_cell BUFx12f_ASAP7_75t_SL
set h2_cell BUFx16f_ASAP7_75t_SL
set h3_cell BUFx16f_ASAP7_75t_SL
set clock_tap_cell BUFx16f_ASAP7_75t_SL
set leaf_buffer_cell BUFx6f_ASAP7_75t_SL
set leaf_gate_cell ICGx4_ASAP7_75t_SL
set macro_buffer_cell BUFx24_ASAP7_75t_SL
set port_root_cell BUFx12f_ASAP7_75t_SL
set port_leaf_cell BUFx6f_ASAP7_75t_SL

# tree shape
set tap_columns 8
set tap_rows 8
set leaf_size 16
set leaf_span 16.0
set tap_fanout 12
set tap_span 30.0
set h3_fanout 4
set branch_fanout 2
set arm_fanout 4
set bar_fanout 3
set h3_reach 90.0

# Clock cells keep 1 um off the macros' halos to leave room to legalize. Macro clock buffers keep
# 3 um, because a row that ends at a halo is fed from one side and its last cells see the most drop.
source flow/clock_sites.tcl
set keepouts [macro_keepouts 1.0]
set macro_buffer_keepouts [macro_keepouts 3.0]

proc add_cell {master_name name x y {avoid ""}} {
    global block db dbu keepouts
    if {$avoid eq ""} {
        set avoid $keepouts
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    lassign [free_spot $x $y $avoid] x y
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] \
        [expr {round($y * $dbu) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_net {name} {
    global block clock_nets
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    lappend clock_nets $net
    return $net
}

proc centre_of {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# Splits {x y item} points into groups of at most size points and span (width plus height of
# their box), cutting the longer side at the share of groups that each half takes, so that the
# groups come out nearly equal.
proc split_groups {points size {span 1e9}} {
    set count [llength $points]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 1 || ($count <= $size && $width + $height <= $span)} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set groups [expr {max(2, ($count + $size - 1) / $size)}]
    set cut [expr {max(1, round(double($count) * ($groups / 2) / $groups))}]
    concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
        [split_groups [lrange $sorted $cut end] $size $span]
}

# Registers on port paths are found while the clocks are still ideal. Their flip-flops are mostly
# ungated, and a leaf buffer with one or two flip-flops is 14 ps faster than a gate copy with
# sixteen, which left them over 25 ps ahead of the mean. Ungated port registers are therefore
# clustered apart from the other flip-flops, and each of their leaf buffers gets a buffer in
# front of it.
source flow/clock_nets.tcl
array set is_port_register {}
foreach name [port_registers] {
    set is_port_register($name) 1
}

# sinks of the core clock
set clk_net [$block findNet clk]
set macro_pins {}
set gates {}
set free_sinks {}
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macro_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gates $inst
    } else {
        lappend free_sinks $iterm
    }
}
puts "clock sinks: [llength $free_sinks] flip-flops, [llength $gates] clock gates, [llength $macro_pins] macro pins"

# Everything comes off the port net, which keeps only the root buffer.
foreach iterm [$clk_net getITerms] {
    $iterm disconnect
}
set clock_nets [list $clk_net]
$clk_net setSigType CLOCK

# Every sink is given to the tap whose cell of the 8 x 8 grid holds it. Within a tap the sinks are
# grouped by the gate that clocks them, and each group is cut into clusters of a leaf.
proc region_of {x y} {
    global die_width die_height tap_columns tap_rows
    set column [expr {min($tap_columns - 1, max(0, int($x / ($die_width / $tap_columns))))}]
    set row [expr {min($tap_rows - 1, max(0, int($y / ($die_height / $tap_rows))))}]
    list $column $row
}
array set region_sinks {}
foreach iterm $free_sinks {
    lassign [centre_of [$iterm getInst]] x y
    set driver [expr {[info exists is_port_register([string map {\\ {}} [[$iterm getInst] getName]])] ? "port" : "clk"}]
    lappend region_sinks([join [region_of $x $y] ,]|$driver) [list $x $y $iterm]
}
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [centre_of [$iterm getInst]] x y
        lappend region_sinks([join [region_of $x $y] ,]|[$gate getName]) [list $x $y $iterm]
        $iterm disconnect
    }
}

# Leaf drivers. Free flip-flops get a buffer for each cluster; a gated group gets a copy of its
# clock gate for each cluster, so that every gate drives its flip-flops directly. The copies share
# the enable and scan enable of the gate that synthesis placed, and the original serves the
# first cluster it meets.
array set region_leaves {}
array set gate_used {}
array set gate_copies {}
set leaf_count 0
set balance_count 0
set leaf_drivers {}
set port_leaves {}
foreach key [lsort [array names region_sinks]] {
    lassign [split $key |] region driver
    foreach cluster [split_groups $region_sinks($key) $leaf_size $leaf_span] {
        lassign [centroid $cluster] x y
        if {$driver in {clk port}} {
            set leaf [add_cell $leaf_buffer_cell clock_leaf_$leaf_count $x $y]
            set leaf_net [add_net clock_leaf_${leaf_count}_out]
            [$leaf findITerm Y] connect $leaf_net
            set leaf_input [$leaf findITerm A]
            if {$driver eq "port"} {
                set balance [add_cell $leaf_buffer_cell clock_balance_$leaf_count $x $y]
                set balance_net [add_net clock_balance_${leaf_count}_out]
                [$balance findITerm Y] connect $balance_net
                $leaf_input connect $balance_net
                set leaf_input [$balance findITerm A]
                lappend port_leaves [list $leaf_count $leaf]
                incr balance_count
            }
        } else {
            set gate [$block findInst $driver]
            if {![info exists gate_used($driver)]} {
                set gate_used($driver) 1
                set leaf $gate
                $leaf swapMaster [$db findMaster $leaf_gate_cell]
                lassign [free_spot $x $y $keepouts] x y
                $leaf setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                set leaf_net [[$gate findITerm GCLK] getNet]
                $leaf_net setSigType CLOCK
                lappend clock_nets $leaf_net
            } else {
                set copy [incr gate_copies($driver)]
                set leaf [add_cell $leaf_gate_cell ${driver}_copy$copy $x $y]
                foreach pin {ENA SE} {
                    [$leaf findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set leaf_net [add_net ${driver}_copy${copy}_out]
                [$leaf findITerm GCLK] connect $leaf_net
            }
            set leaf_input [$leaf findITerm CLK]
        }
        foreach point $cluster {
            [lindex $point 2] connect $leaf_net
        }
        lappend leaf_drivers [list $leaf [llength $cluster]]
        lappend region_leaves($region) [list $x $y $leaf_input]
        incr leaf_count
    }
}
puts "port registers: [array size is_port_register], behind $balance_count balance buffers"
puts "leaf drivers: $leaf_count, of which [array size gate_used] clock gates and\
    [tcl::mathop::+ 0 {*}[lmap {name count} [array get gate_copies] { set count }]] copies"

# root at the port in the northeast corner
set port [$block findBTerm clk]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root [add_cell $root_cell clock_root $port_x [expr {[lindex $core_box 3] - 1.0}]]
[$root findITerm A] connect $clk_net
set driver_pin [$root findITerm Y]

# Every branch of the trunk and H-tree is a buffer of its own at the node, driving one arm to the
# buffers of the next node, so that no net carries more than one arm of an H.
proc branch {name x y input_net cell} {
    set buffer [add_cell $cell $name $x $y]
    [$buffer findITerm A] connect $input_net
    set net [add_net ${name}_out]
    [$buffer findITerm Y] connect $net
    return $net
}

# Trunk to the centre of the die: south along the east band on M7, then west along the channel at
# mid height on M6, with a buffer at the turn, one halfway and one at the centre. The centre buffer
# drives the bar buffers of both halves.
set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {$die_height / 2.0}]
lassign [centre_of $root] root_x root_y
set net [add_net clock_trunk_segment_1]
$driver_pin connect $net
set net [branch clock_trunk_1 $root_x $centre_y $net $trunk_cell]
set net [branch clock_trunk_2 [expr {($root_x + $centre_x) / 2}] $centre_y $net $trunk_cell]
set net [branch clock_trunk_3 $centre_x $centre_y $net $centre_cell]

# The H-tree is planned from the taps up and built from the centre down. Each tap stands amid the
# share of a region that it drives. The buffers of a level sit together at their centre, and each
# net drives only as many of them as a single-width wire carries within the slew limit at SS: two
# at the end of an 84 um arm (branch_fanout), four at the end of 55 um (arm_fanout), three for a bar
# buffer at the middle of each half (bar_fanout). A third-level buffer stands a third of the way
# from its centre to its taps (h3_fanout of them), but no farther than h3_reach um (width plus
# height) from the second-level buffer that drives it: at 104 to 106 um such a net reached 47 to
# 52 ps at SS, over the limit where it ran beside signal wires. A tap drives at most tap_fanout leaf drivers within
# tap_span um (width plus height), so that no tap reaches round a macro to leaves on its far side.
set step_x [expr {$die_width / 4.0}]
set step_y [expr {$die_height / 4.0}]

proc tap_groups {x y} {
    global step_x step_y region_leaves tap_fanout tap_span h3_fanout
    set taps {}
    foreach {dx dy} {-1 -1 -1 1 1 -1 1 1} {
        set region [join [region_of [expr {$x + $dx * $step_x / 4}] [expr {$y + $dy * $step_y / 4}]] ,]
        if {![info exists region_leaves($region)]} {
            continue
        }
        set shares [split_groups $region_leaves($region) $tap_fanout $tap_span]
        set part 0
        foreach share $shares {
            set name clock_tap_[string map {, _} $region]
            if {[llength $shares] > 1} {
                append name _$part
            }
            lappend taps [list {*}[centroid $share] [list $name $share]]
            incr part
        }
    }
    if {![llength $taps]} {
        return {}
    }
    lmap group [split_groups $taps $h3_fanout] { list {*}[centroid $group] $group }
}

# The site of a third-level buffer: a third of the way from its centre to the centre of its taps,
# drawn back towards its centre where that would take it farther than h3_reach from the
# second-level buffer. The distance is convex along the way, so the site found by linear share is
# within h3_reach. A centre beyond h3_reach (82.4 um on this die) stops the build.
proc h3_site {h2_x h2_y h3_x h3_y group_x group_y} {
    global h3_reach
    set base [expr {abs($h3_x - $h2_x) + abs($h3_y - $h2_y)}]
    if {$base > $h3_reach} {
        error "third-level centre ($h3_x, $h3_y) lies [format %.1f $base] um from its driver, beyond h3_reach $h3_reach"
    }
    set x [expr {$h3_x + ($group_x - $h3_x) / 3}]
    set y [expr {$h3_y + ($group_y - $h3_y) / 3}]
    set reach [expr {abs($x - $h2_x) + abs($y - $h2_y)}]
    if {$reach > $h3_reach} {
        set share [expr {($h3_reach - $base) / ($reach - $base)}]
        set x [expr {$h3_x + ($x - $h3_x) * $share}]
        set y [expr {$h3_y + ($y - $h3_y) * $share}]
    }
    list $x $y
}

# Cuts a list into runs of at most size.
proc runs_of {items size} {
    set runs {}
    for {set first 0} {$first < [llength $items]} {incr first $size} {
        lappend runs [lrange $items $first [expr {$first + $size - 1}]]
    }
    return $runs
}

# second-level centres with the tap groups of their third-level centres
set plan {}
foreach side {west east} dx {-1 1} {
    foreach arm {south north} dy {-1 1} {
        set h2_x [expr {$centre_x + $dx * $step_x}]
        set h2_y [expr {$centre_y + $dy * $step_y}]
        set h3_list {}
        foreach {ex ey} {-1 -1 -1 1 1 -1 1 1} {
            set h3_x [expr {$h2_x + $ex * $step_x / 2}]
            set h3_y [expr {$h2_y + $ey * $step_y / 2}]
            set groups [tap_groups $h3_x $h3_y]
            if {[llength $groups]} {
                lappend h3_list [list $h3_x $h3_y $groups]
            }
        }
        lappend plan [list $side $dx $arm $h2_x $h2_y $h3_list]
    }
}

set tap_nodes {}
set tap_count 0
set bar_count 0
set h3_index 0
foreach side {west east} dx {-1 1} {
    # one arm buffer for each run of second-level buffers of one quadrant, and one bar buffer for
    # each run of arm buffers
    set arms {}
    foreach entry $plan {
        lassign $entry plan_side - arm h2_x h2_y h3_list
        if {$plan_side ne $side} {
            continue
        }
        set feeds {}
        foreach h3 $h3_list {
            lassign $h3 h3_x h3_y groups
            foreach run [runs_of $groups $branch_fanout] {
                lappend feeds [list $h3_x $h3_y $run]
            }
        }
        set part 0
        foreach arm_run [runs_of $feeds $arm_fanout] {
            lappend arms [list ${arm}_$part $h2_x $h2_y $arm_run]
            incr part
        }
    }

    set bar_index 0
    foreach bar_run [runs_of $arms $bar_fanout] {
        set bar_net [branch clock_h1_${side}_bar_$bar_index [expr {$centre_x + $dx * $step_x / 2}] $centre_y \
            $net $bar_cell]
        incr bar_count
        foreach arm_entry $bar_run {
            lassign $arm_entry arm_name h2_x h2_y arm_run
            set arm_net [branch clock_h1_${side}_$arm_name [expr {$centre_x + $dx * $step_x}] $centre_y \
                $bar_net $arm_cell]
            foreach feed $arm_run {
                lassign $feed h3_x h3_y run
                set feed_net [branch clock_h2_$h3_index $h2_x $h2_y $arm_net $h2_cell]
                set group_index 0
                foreach group_entry $run {
                    lassign $group_entry group_x group_y group
                    lassign [h3_site $h2_x $h2_y $h3_x $h3_y $group_x $group_y] site_x site_y
                    set group_net [branch clock_h3_${h3_index}_$group_index $site_x $site_y $feed_net $h3_cell]
                    lappend tap_nodes [list $group_x $group_y $group_net]
                    foreach tap_entry $group {
                        lassign $tap_entry share_x share_y payload
                        lassign $payload tap_name share
                        set tap [add_cell $clock_tap_cell $tap_name $share_x $share_y]
                        [$tap findITerm A] connect $group_net
                        set tap_net [add_net ${tap_name}_out]
                        [$tap findITerm Y] connect $tap_net
                        foreach leaf $share {
                            [lindex $leaf 2] connect $tap_net
                        }
                        incr tap_count
                    }
                    incr group_index
                }
                incr h3_index
            }
        }
        incr bar_index
    }
}
puts "taps: $tap_count buffers on [llength $tap_nodes] third-level nets, $bar_count bar buffers"

# Macro clock pins hang on branches of their own: one buffer for each macro, beside its clock pin,
# driven by the nearest third-level net that has the fewest macro branches. The branch skips the
# tap and leaf stages, so the macros are clocked ahead of the flip-flops and their 50 ps input
# hold needs few buffers. The buffer stands by the pin because each macro clock pin loads 25 fF,
# and a BUFx24 halfway to it left 25 to 50 um of wire in front of that load and 85 ps of slew.
array set macro_branch {}
foreach iterm $macro_pins {
    lappend macro_branch([[$iterm getInst] getName]) $iterm
}
array set macro_loads {}
set index 0
foreach name [lsort [array names macro_branch]] {
    set pins $macro_branch($name)
    set box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set candidates {}
    foreach node $tap_nodes {
        lassign $node x y parent_net
        set distance [expr {round(abs($x - $pin_x) + abs($y - $pin_y))}]
        set loads [expr {[info exists macro_loads($parent_net)] ? $macro_loads($parent_net) : 0}]
        lappend candidates [list $distance $loads $x $y $parent_net]
    }
    lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] 0] - - - - nearest
    incr macro_loads($nearest)
    set buffer [add_cell $macro_buffer_cell clock_macro_$index $pin_x $pin_y $macro_buffer_keepouts]
    [$buffer findITerm A] connect $nearest
    set net [add_net clock_macro_${index}_out]
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    incr index
}

# rp_clk: a root at its port, a buffer at the centroid of its leaves and one leaf buffer for
# each cluster of its registers
set port_net [$block findNet rp_clk]
$port_net setSigType CLOCK
set port_sinks {}
foreach iterm [$port_net getITerms] {
    lassign [centre_of [$iterm getInst]] x y
    lappend port_sinks [list $x $y $iterm]
    $iterm disconnect
}
set port_box [[$block findBTerm rp_clk] getBBox]
set root [add_cell $port_root_cell port_clock_root [expr {[$port_box xMin] / double($dbu)}] \
    [expr {[lindex $core_box 3] - 1.0}]]
[$root findITerm A] connect $port_net
set port_root_net [add_net port_clock_root_out]
[$root findITerm Y] connect $port_root_net

# The leaves lie up to 90 um from the port, too far for one net within the slew limit, so a
# buffer at their centroid drives them.
set port_clusters [split_groups $port_sinks $leaf_size]
set centre [add_cell $port_root_cell port_clock_centre {*}[centroid [lmap cluster $port_clusters { centroid $cluster }]]]
[$centre findITerm A] connect $port_root_net
set port_centre_net [add_net port_clock_centre_out]
[$centre findITerm Y] connect $port_centre_net
set index 0
foreach cluster $port_clusters {
    lassign [centroid $cluster] x y
    set leaf [add_cell $port_leaf_cell port_clock_leaf_$index $x $y]
    [$leaf findITerm A] connect $port_centre_net
    set net [add_net port_clock_leaf_${index}_out]
    [$leaf findITerm Y] connect $net
    foreach point $cluster {
        [lindex $point 2] connect $net
    }
    incr index
}

# double-spaced rule on the tree nets
foreach name [clock_tree_nets {clk rp_clk}] {
    assign_ndr -ndr $clock_tree_rule -net $name
}

global_connect
detailed_placement
check_placement

# timing of the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# Port registers must be clocked within 25 ps of the flip-flops' mean. Near the clock's corner
# a port leaf can come out earlier than its balance buffer makes up for, so each port leaf that
# the estimate puts more than 12 ps ahead of the mean gets one more buffer in front of it.
set port_trim_ps 12.0
proc leaf_output {leaf} {
    $leaf findITerm [expr {[string match ICG* [[$leaf getMaster] getName]] ? "GCLK" : "Y"}]
}
proc leaf_arrival {leaf} {
    set iterm [leaf_output $leaf]
    set name [string map {\\ {}} "[$leaf getName]/[[$iterm getMTerm] getName]"]
    get_property [sta::find_pin $name] arrival_max_rise
}
set weighted 0.0
set sinks 0
foreach {leaf count} [concat {*}$leaf_drivers] {
    set weighted [expr {$weighted + $count * [leaf_arrival $leaf]}]
    incr sinks $count
}
set flop_mean [expr {$weighted / $sinks}]
set trimmed 0
foreach {index leaf} [concat {*}$port_leaves] {
    set offset [expr {[leaf_arrival $leaf] - $flop_mean}]
    if {$offset >= -$port_trim_ps} {
        continue
    }
    lassign [centre_of $leaf] x y
    set trim [add_cell $leaf_buffer_cell clock_trim_$index $x $y]
    set trim_net [add_net clock_trim_${index}_out]
    set leaf_input [$leaf findITerm A]
    set balance_net [$leaf_input getNet]
    $leaf_input disconnect
    [$trim findITerm A] connect $balance_net
    [$trim findITerm Y] connect $trim_net
    $leaf_input connect $trim_net
    assign_ndr -ndr $clock_tree_rule -net [$trim_net getName]
    puts [format "port leaf %s %.1f ps from the mean: one more buffer" [$leaf getName] $offset]
    incr trimmed
}
puts "port leaves given one more buffer: $trimmed"
if {$trimmed} {
    global_connect
    detailed_placement
    check_placement
    estimate_parasitics -placement
}
report_clock_latency -digits 1
report_clock_skew -digits 1

# The repairs leave the tree as it was built.
foreach net $clock_nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}

# Repairs at SS and FF. The session times FF with the SS derates, whose early and late spread on
# clock cells is as wide as that of the FF aging, so a small hold margin is enough. Mode func,
# which this session reads, holds the scan enable at 0, so the timer sees neither the slew on its
# net nor the hold checks that its other value enables: slew and hold are repaired with it free.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp
set hold_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > build/cts/worst_path.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > build/cts/worst_hold.rpt
report_design_area

write_db build/cts/riesa_dni.odb
write_def build/cts/riesa_dni.def
