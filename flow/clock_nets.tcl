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

# Registers on port paths, by instance name: the ends of paths from the data inputs and the
# starts of paths to the data outputs. The scan ports are left out, since they reach the chain
# ends and every scan enable.
proc port_registers {} {
    set inputs [lsearch -all -inline -not -glob [lmap port [all_inputs -no_clocks] { get_name $port }] scan_*]
    set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] { get_name $port }] scan_*]
    set found {}
    foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend found [get_name [get_cells -of_objects [get_property $path endpoint]]]
    }
    foreach path [find_timing_paths -to [get_ports $outputs] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 100000 -unique_paths_to_endpoint] {
        set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$cell ne ""} {
            lappend found [get_name $cell]
        }
    }
    lsort -unique [lmap name $found { string map {\\ {}} $name }]
}
