source build/kit/kit.tcl

set corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "SS"}]
set layout $::env(CLOCK_LAYOUT)
set spef $::env(CLOCK_SPEF)
set modes {func shift}
set insertion_limit 350.0
set skew_limit 80.0
set slew_limit 50.0
set slew_corner SS

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
foreach lib [concat $kit_libs($corner) $kit_macro_libs] {
    read_liberty $lib
}
read_def $layout
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# parasitics: extracted once from a routed layout and kept for the other corner, else estimated
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed && [file exists $spef]} {
    read_spef $spef
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    file mkdir [file dirname $spef]
    write_spef $spef
    read_spef $spef
} else {
    puts "note: $layout has no routing, so wires are estimated from the placement, clock wires as M6"
    set_wire_rc -clock -layer M6
}

# Walks a clock from its port through buffers, inverters and clock gates. Returns the input pins
# of the tree's cells and the clock pins of its flip-flops and macros, with their kind.
proc tree_pins {port} {
    global block
    set found {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$master isBlock]} {
                lappend found $name macro
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
                lappend found $name tree
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* [$master getName]]} {
                lappend found $name gate
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                lappend found $name flop
            }
        }
    }
    return $found
}

proc pin_of {name} {
    sta::find_pin [string map {\\ {}} $name]
}

source flow/clock_nets.tcl

set failures {}
set ::clock_tree_built 1
set port_offset_limit 25.0
puts [format "%-6s %-6s %-7s %10s %10s %10s %10s %10s %10s %8s" corner mode clock "sinks" "insertion" "skew" \
    "macro_off" "port_off" "max_slew" "over"]
foreach mode $modes {
    read_sdc constraints/riesa_dni_$mode.sdc
    if {!$routed} {
        estimate_parasitics -placement
    }
    # The session keeps the constraints of func, so its case value on scan_en is lifted for
    # shift, which leaves scan_en free.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
    set ports_registers [port_registers]
    foreach clock {clk rp_clk} {
        set flops {}
        array unset flop_arrival
        set macros {}
        set worst_slew 0.0
        set worst_pin ""
        set over {}
        foreach {name kind} [tree_pins $clock] {
            set pin [pin_of $name]
            if {$pin eq "NULL" || $pin eq ""} {
                error "pin $name not found in the timer"
            }
            set slew [get_property $pin slew_max]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin $name
            }
            if {$corner eq $slew_corner && $slew > $slew_limit} {
                lappend over [list $name $slew]
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$kind eq "flop"} {
                lappend flops $arrival
                set flop_arrival([string map {\\ {}} [regsub {/[^/]*$} $name {}]]) $arrival
            } elseif {$kind eq "macro"} {
                lappend macros $arrival
            }
        }
        set insertion [tcl::mathfunc::max {*}$flops {*}$macros]
        set skew [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]
        set flop_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
        set port_offset 0.0
        set port_register ""
        foreach register $ports_registers {
            if {[info exists flop_arrival($register)] &&
                    abs($flop_arrival($register) - $flop_mean) > abs($port_offset)} {
                set port_offset [expr {$flop_arrival($register) - $flop_mean}]
                set port_register $register
            }
        }
        set macro_offset "-"
        if {[llength $macros]} {
            set macro_offset [format %.1f [expr {[tcl::mathop::+ {*}$macros] / [llength $macros] - $flop_mean}]]
        }
        puts [format "%-6s %-6s %-7s %10d %10.1f %10.1f %10s %10.1f %10.1f %8d" $corner $mode $clock \
            [expr {[llength $flops] + [llength $macros]}] $insertion $skew $macro_offset $port_offset $worst_slew \
            [llength $over]]
        puts "       worst slew at $worst_pin, port register farthest from the mean $port_register"
        if {abs($port_offset) > $port_offset_limit} {
            lappend failures port_offset "$corner $mode $clock: port register $port_register\
                [format %.1f $port_offset] ps from the flip-flops' mean, over $port_offset_limit"
        }
        if {$insertion > $insertion_limit} {
            lappend failures insertion "$corner $mode $clock: insertion [format %.1f $insertion] ps over $insertion_limit"
        }
        if {$skew > $skew_limit} {
            lappend failures skew "$corner $mode $clock: flip-flop skew [format %.1f $skew] ps over $skew_limit"
        }
        foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
            lappend failures slew "$corner $mode $clock: slew [format %.1f [lindex $item 1]] ps at [lindex $item 0]"
        }
        if {[llength $over] > 10} {
            lappend failures slew "$corner $mode $clock: [expr {[llength $over] - 10}] more clock pins over $slew_limit ps"
        }
    }
}

# Each item has its own key, so that an open item in signoff/pending covers no other.
set failed_items {}
foreach {item failure} $failures {
    puts "FAIL clock_report.$item: $failure"
    lappend failed_items $item
}
set judged {insertion skew port_offset}
if {$corner eq $slew_corner} {
    lappend judged slew
}
foreach item $judged {
    if {$item ni $failed_items} {
        puts "PASS clock_report.$item at $corner"
    }
}
puts "clock report finished at $corner"
if {[llength $failures]} {
    exit 1
}
