# Nets from each clock port down to the inputs of the leaf drivers, by name. A leaf net (a buffer
# or clock gate to its flip-flops or macro pins) drives no tree cell and is left out.
proc clock_tree_nets {ports} {
    global block
    set found {}
    foreach port $ports {
        set nets [list [[$block findBTerm $port] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            set next {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
                    continue
                }
                foreach output {Y GCLK} {
                    set pin [$inst findITerm $output]
                    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                        lappend next [$pin getNet]
                    }
                }
            }
            if {[llength $next]} {
                lappend found [$net getName]
                lappend nets {*}$next
            }
        }
    }
    return $found
}
