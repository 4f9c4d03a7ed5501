# Checks that stop the flow after placement. A constraint that matches nothing has already
# stopped it in read_design.tcl.
set failures {}

# unconstrained endpoints
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
set listing 0
foreach line [split $setup_report \n] {
    if {[string match "*unconstrained endpoint*" $line]} {
        set listing 1
    } elseif {$listing && [string match "  *" $line]} {
        lappend unconstrained [string trim $line]
    } else {
        set listing 0
    }
}
if {[llength $unconstrained]} {
    lappend failures "[llength $unconstrained] unconstrained endpoints, first: [lrange $unconstrained 0 9]"
}

# macros inside the core, on the row and site grid, overlapping no other macro
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed in place ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        lappend failures "macro $name is off the site and row grid at ([$box xMin], [$box yMin])"
    }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supply pins
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            if {$open_supplies < 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies > 10} {
    lappend failures "[expr {$open_supplies - 10}] more supply pins are not on a supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file build/place/grid_$net.rpt} message]} {
        lappend failures "supply net $net is not connected: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "ERROR: placement check: $failure"
    }
    exit 1
}
puts "placement checks passed"
