read_db $env(LAYOUT_ODB)
foreach library $env(LAYOUT_LIBERTY) {
    read_liberty $library
}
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

# output pin that drives a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Buffers and inverters are taken from the Liberty functions, not the cell names, so a
# hold buffer or an inverter pair of the repair is followed whatever its master.
proc signal_source {net} {
    set inversions 0
    set seen {}
    while {$net ne "NULL" && [lsearch -exact $seen $net] < 0} {
        lappend seen $net
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set inputs [signal_inputs $inst]
        set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        if {$cell eq "NULL" || [llength $inputs] != 1} {
            break
        }
        if {[$cell is_inverter]} {
            incr inversions
        } elseif {![$cell is_buffer]} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    return [list $net [expr {$inversions % 2}]]
}

# Two nets carry the same signal when they trace back to one net with the same parity, or to
# drivers whose output has the same Liberty function of inputs that carry the same signals in
# turn. The repair clones and resizes such drivers (AND2x2 beside AND2x4). The depth bounds the
# search through clones.
proc same_signal {net other depth} {
    lassign [signal_source $net] source parity
    lassign [signal_source $other] other_source other_parity
    if {$source eq "NULL" || $other_source eq "NULL" || $parity != $other_parity} {
        return 0
    }
    if {$source eq $other_source} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }

    set driver [net_driver $source]
    set other_driver [net_driver $other_source]
    if {$driver eq "NULL" || $other_driver eq "NULL"} {
        return 0
    }
    set inst [$driver getInst]
    set other_inst [$other_driver getInst]
    set pin [[$driver getMTerm] getName]
    if {$pin ne [[$other_driver getMTerm] getName]} {
        return 0
    }
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    set other_cell [sta::find_liberty_cell [[$other_inst getMaster] getName]]
    if {$cell eq "NULL" || $other_cell eq "NULL"} {
        return 0
    }
    set port [$cell find_liberty_port $pin]
    set other_port [$other_cell find_liberty_port $pin]
    if {$port eq "NULL" || $other_port eq "NULL" || [$port tristate_enable] ne "" ||
        [$other_port tristate_enable] ne ""} {
        return 0
    }
    set function [$port function]
    if {$function eq "" || $function ne [$other_port function]} {
        return 0
    }

    # A register output names an internal node (IQN) in its function, and its state is its
    # own, so only functions of the input pins alone are accepted.
    foreach name [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]] {
        set iterm [$inst findITerm $name]
        set other_iterm [$other_inst findITerm $name]
        if {$iterm eq "NULL" || $other_iterm eq "NULL" || ![$iterm isInputSignal] ||
            ![$other_iterm isInputSignal]} {
            return 0
        }
        if {![same_signal [$iterm getNet] [$other_iterm getNet] [expr {$depth - 1}]]} {
            return 0
        }
    }
    return 1
}

# Every copy of a clock gate that the tree made (GATE_copyN) is folded back into its original,
# once its CLK, ENA and SE are shown to carry the original's signals. The latch of each copy
# powers up on its own, which leaves the proof undecided.
set folded 0
set failed 0
foreach inst [$block getInsts] {
    if {![regexp {^(.+)_copy[0-9]+$} [$inst getName] -> original]} {
        continue
    }
    set gate [$block findInst $original]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]] ||
        ![string match ICG* [[$inst getMaster] getName]]} {
        error "[$inst getName] is no copy of a clock gate"
    }
    set proven 1
    foreach pin {CLK ENA SE} {
        if {![same_signal [[$inst findITerm $pin] getNet] [[$gate findITerm $pin] getNet] 4]} {
            puts "clock gate copy [$inst getName]: $pin does not come from the net of $original"
            incr failed
            set proven 0
        }
    }
    if {!$proven} {
        continue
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
if {$failed > 0} {
    error "clock gate copies with a pin that does not carry the original's signal: $failed"
}
puts "clock gate copies folded into their originals: $folded"

write_verilog -remove_cells $physical $env(LAYOUT_NETLIST)
