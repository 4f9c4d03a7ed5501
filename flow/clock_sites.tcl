# clock tree sites, in microns, for the grid and the tree stage

# macros with their halos and a margin, as {x0 y0 x1 y1}
proc macro_keepouts {margin} {
    global block macro_halo
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set reach [expr {$macro_halo + $margin}]
            lappend boxes [list [expr {[$box xMin] / double($dbu) - $reach}] \
                [expr {[$box yMin] / double($dbu) - $reach}] [expr {[$box xMax] / double($dbu) + $reach}] \
                [expr {[$box yMax] / double($dbu) + $reach}]]
        }
    }
    return $boxes
}

proc is_free {x y keepouts} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    if {$x < [$core xMin] / double($dbu) + 1.0 || $x > [$core xMax] / double($dbu) - 1.0 ||
            $y < [$core yMin] / double($dbu) + 1.0 || $y > [$core yMax] / double($dbu) - 1.0} {
        return 0
    }
    foreach box $keepouts {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 0
        }
    }
    return 1
}

# nearest free point, searched on growing squares around the wanted one
proc free_spot {x y keepouts} {
    if {[is_free $x $y $keepouts]} {
        return [list $x $y]
    }
    for {set distance 0.5} {$distance < 150.0} {set distance [expr {$distance + 0.5}]} {
        foreach {dx dy} {-1 0 1 0 0 -1 0 1 -1 -1 1 -1 -1 1 1 1} {
            set candidate_x [expr {$x + $dx * $distance}]
            set candidate_y [expr {$y + $dy * $distance}]
            if {[is_free $candidate_x $candidate_y $keepouts]} {
                return [list $candidate_x $candidate_y]
            }
        }
    }
    error "no free place for a clock cell near $x $y"
}

# the centre, the two bar sites, the two arm sites and the four quadrant centres, each moved off
# the macros as the tree stage moves its buffers
proc tree_sites {} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
    set step_x [expr {[$die dx] / 4.0 / $dbu}]
    set step_y [expr {[$die dy] / 4.0 / $dbu}]
    set wanted [list [list $centre_x $centre_y]]
    foreach dx {-1 1} {
        lappend wanted [list [expr {$centre_x + $dx * $step_x / 2}] $centre_y] \
            [list [expr {$centre_x + $dx * $step_x}] $centre_y]
        foreach dy {-1 1} {
            lappend wanted [list [expr {$centre_x + $dx * $step_x}] [expr {$centre_y + $dy * $step_y}]]
        }
    }
    set keepouts [macro_keepouts 1.0]
    lmap site $wanted { free_spot {*}$site $keepouts }
}
