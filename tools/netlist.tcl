read_db $env(LAYOUT_ODB)
set block [ord::get_db_block]

# Taps, fill and decap have no function and no Liberty view, so they stay out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

# net that drives a net through buffers alone
proc buffered_source {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Every copy of a clock gate that the tree made (GATE_copyN) is folded back into its original,
# once its CLK, ENA and SE are shown to come through buffers from the original's nets. The latch
# of each copy powers up on its own, which leaves the proof undecided.
set folded 0
foreach inst [$block getInsts] {
    if {![regexp {^(.+)_copy[0-9]+$} [$inst getName] -> original]} {
        continue
    }
    set gate [$block findInst $original]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]] ||
        ![string match ICG* [[$inst getMaster] getName]]} {
        error "[$inst getName] is no copy of a clock gate"
    }
    foreach pin {CLK ENA SE} {
        set source [buffered_source [[$inst findITerm $pin] getNet]]
        if {$source eq "NULL" || $source ne [buffered_source [[$gate findITerm $pin] getNet]]} {
            error "clock gate copy [$inst getName]: $pin does not come from the net of $original"
        }
    }
    set copy_net [[$inst findITerm GCLK] getNet]
    set gate_net [[$gate findITerm GCLK] getNet]

    # the tree marked its cells and nets dont_touch, which only this copy of the database drops
    $inst setDoNotTouch 0
    $gate_net setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    foreach iterm [$copy_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $gate_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $copy_net
    incr folded
}
puts "clock gate copies folded into their originals: $folded"

write_verilog -remove_cells $physical $env(LAYOUT_NETLIST)
