#!/usr/bin/env tclsh
# usage: check_clock_layers.tcl LAYOUT.def [CLOCK_PORT ...]

set layout [lindex $argv 0]
set ports [lrange $argv 1 end]
if {![llength $ports]} {
    set ports {clk rp_clk}
}
set lowest_tree_layer 6
# A wire below M6 counts as pin access when it is short and lies beside a cell of its own net.
set access_length 2.0
set access_reach 4.0

set channel [open $layout r]
set section ""
set units 1000.0
array set master {}
array set origin {}
array set net_pins {}
array set net_wires {}
array set pin_net {}
set net ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
        set units [expr {double($value)}]
    } elseif {[regexp {^(COMPONENTS|NETS|SPECIALNETS|PINS) } $line -> section]} {
        continue
    } elseif {[regexp {^END (COMPONENTS|NETS|SPECIALNETS|PINS)} $line]} {
        set section ""
    } elseif {$section eq "COMPONENTS"} {
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name cell]} {
            set component $name
            set master($name) $cell
        }
        if {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> x y]} {
            set origin($component) [list [expr {$x / $units}] [expr {$y / $units}]]
        }
    } elseif {$section eq "PINS"} {
        if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
            set port $name
        }
        if {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> x y]} {
            set origin(PIN:$port) [list [expr {$x / $units}] [expr {$y / $units}]]
        }
    } elseif {$section eq "NETS"} {
        if {[regexp {^\s*-\s+(\S+)(.*)} $line -> net rest]} {
            set net_pins($net) {}
            set net_wires($net) {}
            set line $rest
        }
        foreach {- component pin} [regexp -all -inline {\( (\S+) (\S+) \)} $line] {
            if {$component eq "*" || [string is double -strict $component]} {
                continue
            }
            set key [expr {$component eq "PIN" ? "PIN:$pin" : $component}]
            lappend net_pins($net) [list $key $pin]
            set pin_net($key/$pin) $net
        }
        if {[regexp {(?:ROUTED|NEW) M(\d+)(.*)} $line -> layer path]} {
            lappend net_wires($net) [list $layer $path]
        }
    }
}
close $channel

# length in microns and the points of one routing statement; patches and vias have no length
proc segment {path} {
    global units
    set points {}
    set x 0
    set y 0
    regsub -all {RECT \([^)]*\)} $path {} path
    foreach {- px py} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $path] {
        if {$px ne "*"} { set x $px }
        if {$py ne "*"} { set y $py }
        lappend points [list [expr {$x / $units}] [expr {$y / $units}]]
    }
    set length 0.0
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points [expr {$index - 1}]] x1 y1
        lassign [lindex $points $index] x2 y2
        set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    list $length $points
}

proc beside_own_cell {net points} {
    global net_pins origin access_reach
    foreach entry $net_pins($net) {
        set key [lindex $entry 0]
        if {![info exists origin($key)]} {
            continue
        }
        lassign $origin($key) cx cy
        foreach point $points {
            lassign $point px py
            if {abs($px - $cx) <= $access_reach && abs($py - $cy) <= $access_reach} {
                return 1
            }
        }
    }
    return 0
}

# nets from each clock port down to the inputs of the leaf drivers
proc tree_cell {cell} {
    regexp {^(BUF|INV|CKINV|HB|ICG)} $cell
}
set failures {}
set checked 0
foreach port $ports {
    if {![info exists pin_net(PIN:$port/$port)]} {
        lappend failures "$port: no net on the port"
        continue
    }
    set queue [list $pin_net(PIN:$port/$port)]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set next {}
        foreach entry $net_pins($net) {
            lassign $entry component pin
            if {$pin in {Y GCLK}} {
                continue
            }
            if {[info exists master($component)] && [tree_cell $master($component)]} {
                foreach output {Y GCLK} {
                    if {[info exists pin_net($component/$output)]} {
                        lappend next $pin_net($component/$output)
                    }
                }
            }
        }
        # a net that drives no tree cell is a leaf net and may use any signal layer
        if {![llength $next]} {
            continue
        }
        lappend queue {*}$next
        incr checked
        set low 0.0
        set high 0.0
        foreach wire $net_wires($net) {
            lassign $wire layer path
            lassign [segment $path] length points
            if {$layer >= $lowest_tree_layer} {
                set high [expr {$high + $length}]
            } elseif {$length > $access_length || ($length > 0 && ![beside_own_cell $net $points])} {
                set low [expr {$low + $length}]
            }
        }
        if {$low > 0} {
            lappend failures [format "%s: %.1f um below M%d outside pin access (%.1f um on M%d and up)" \
                $net $low $lowest_tree_layer $high $lowest_tree_layer]
        }
    }
}

puts "clock layers: $checked tree nets of [join $ports {, }] checked in $layout"
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "PASS every tree net above the leaf drivers is on M$lowest_tree_layer and up, but for pin access"
