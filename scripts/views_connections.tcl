read_db build/final/riesa_dni.odb
set block [ord::get_db_block]

# every signal pin of the functional cells with its net, and the count of physical cells
set physical 0
set table [open $::env(CHECK_OUT) w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        puts $table [join [list [$inst getName] $master physical] \t]
        incr physical
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            puts $table [join [list [$inst getName] $master [[$iterm getMTerm] getName] [$net getName]] \t]
        }
    }
    puts $table [join [list [$inst getName] $master] \t]
}
close $table
puts "instances: [llength [$block getInsts]], physical: $physical"

# pin shapes of the block, in database units
set shapes [open $::env(CHECK_OUT).pins w]
set die [$block getDieArea]
puts $shapes [join [list *die* - [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]
foreach terminal [$block getBTerms] {
    foreach pin [$terminal getBPins] {
        foreach box [$pin getBoxes] {
            puts $shapes [join [list [$terminal getName] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
        }
    }
}
close $shapes
