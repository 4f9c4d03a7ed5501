#!/usr/bin/env tclsh
# Writes the long-life grade's views of the ASAP7 PDK into the folder named on the command line
# (build/kit). Every change only tightens the installed files, so the PDK's own decks still apply.

set out [lindex $argv 0]
set platform $env(FLOW_HOME)/platforms/asap7
file mkdir $out/lib $out/lef

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp wb]
    if {[string match *.gz $path]} { zlib push gzip $channel }
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# Lower every default and pin max_transition above the limit to the limit.
proc tighten_transitions {text limit} {
    set result ""
    set start 0
    while {[regexp -start $start -indices {max_transition\s*:\s*([0-9.eE+-]+)} $text -> value]} {
        lassign $value from to
        append result [string range $text $start [expr {$from - 1}]]
        set number [string range $text $from $to]
        append result [expr {$number > $limit ? $limit : $number}]
        set start [expr {$to + 1}]
    }
    append result [string range $text $start end]
    return $result
}

# data max_transition of the grade
set max_transition_ps 80

# liberty copies
set corners {SS TT FF}
set flavours {RVT LVT SLVT}
set groups {
    AO     asap7sc7p5t_AO_%s_%s_nldm_211120.lib.gz
    INVBUF asap7sc7p5t_INVBUF_%s_%s_nldm_220122.lib.gz
    OA     asap7sc7p5t_OA_%s_%s_nldm_211120.lib.gz
    SIMPLE asap7sc7p5t_SIMPLE_%s_%s_nldm_211120.lib.gz
    SEQ    asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib
}
set macros {fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set banner "/* long-life grade copy written by flow/longlife_setup.tcl: max_transition at most $max_transition_ps ps */\n"

foreach corner $corners {
    set libs($corner) {}
    foreach flavour $flavours {
        foreach {group pattern} $groups {
            set name [format $pattern $flavour $corner]
            set target $out/lib/[file rootname [file rootname $name]].lib.gz
            set text [read_text $platform/lib/NLDM/$name]
            if {![regexp {time_unit\s*:\s*"1ps"} $text]} { error "$name: time unit is not 1ps" }
            write_text $target $banner[tighten_transitions $text $max_transition_ps]
            lappend libs($corner) $target
        }
    }
}

# The macros have a typical view only, in ns, which every corner reads.
set macro_libs {}
foreach macro $macros {
    set text [read_text $platform/lib/NLDM/$macro.lib]
    if {![regexp {time_unit\s*:\s*"1ns"} $text]} { error "$macro.lib: time unit is not 1ns" }
    set target $out/lib/$macro.lib
    write_text $target $banner[tighten_transitions $text [expr {$max_transition_ps / 1000.0}]]
    lappend macro_libs $target
}

# clock routing rule
# The tree nets keep the layers' own width (0.032 um) and take twice their spacing (0.064 um) on
# M6 and M7. Double width (0.064 um) is not in the width table of M6 and M7, and the next width,
# 0.16 um, needs a band of 0.448 um with twice its table spacing, where the supply stacks under
# the M9 straps leave 0.238 um on M6. The extraction rules hold one width per layer, so a wider
# wire would change no figure of the clock report or sign-off either. The extra spacing cuts
# the coupling to the neighbours on M6 and M7.
set tech_name asap7_tech_1x_201209.lef
set text [read_text $platform/lef/$tech_name]
set rule {
NONDEFAULTRULE clock_tree_2s
  LAYER M6
    WIDTH 0.032 ;
    SPACING 0.064 ;
  END M6
  LAYER M7
    WIDTH 0.032 ;
    SPACING 0.064 ;
  END M7
  USEVIA VIA56 ;
  USEVIA VIA67 ;
END clock_tree_2s

}
set end [string last "END LIBRARY" $text]
if {$end < 0} { error "$tech_name: no END LIBRARY" }
set tech_lef $out/lef/asap7_tech_longlife.lef
write_text $tech_lef "[string range $text 0 [expr {$end - 1}]]$rule[string range $text $end end]"

# aging and variation derates
# Every corner carries 5% on-chip variation, early and late, on cells and nets.
# SS adds 6% late on every cell for twenty years of BTI and HCI slowdown (1.05 x 1.06). Aging only
# slows a cell, so the early side keeps the plain 5%, which is the pessimistic side for hold.
# FF adds 3% both ways on clock-path cells, because the branches of the tree age unequally with
# their own duty and activity, and that spread shows up as skew in the hold checks.
# The SRAM and register-file macros have only a typical view, so they take 10% both ways in
# place of the cell derates. At SS their late side also carries the 6% aging (1.10 x 1.06).
set derates {
    SS {cell_early 0.95 cell_late 1.113 net_early 0.95 net_late 1.05 clock_early {} clock_late {}
        macro_early 0.90 macro_late 1.166}
    TT {cell_early 0.95 cell_late 1.05 net_early 0.95 net_late 1.05 clock_early {} clock_late {}
        macro_early 0.90 macro_late 1.10}
    FF {cell_early 0.95 cell_late 1.05 net_early 0.95 net_late 1.05 clock_early 0.9215 clock_late 1.0815
        macro_early 0.90 macro_late 1.10}
}
dict for {corner values} $derates {
    dict with values {
        set lines [list "# $corner derates of the long-life grade, written by flow/longlife_setup.tcl"]
        lappend lines "set_timing_derate -early -cell_delay $cell_early"
        lappend lines "set_timing_derate -late -cell_delay $cell_late"
        lappend lines "set_timing_derate -early -net_delay $net_early"
        lappend lines "set_timing_derate -late -net_delay $net_late"
        if {$clock_early ne ""} {
            lappend lines "set_timing_derate -clock -early -cell_delay $clock_early"
            lappend lines "set_timing_derate -clock -late -cell_delay $clock_late"
        }
        lappend lines "set_timing_derate -early -cell_delay $macro_early \[get_lib_cells {*/fakeram* */fakeregfile*}\]"
        lappend lines "set_timing_derate -late -cell_delay $macro_late \[get_lib_cells {*/fakeram* */fakeregfile*}\]"
    }
    write_text $out/derate_$corner.sdc [join $lines \n]\n
}

# file lists for the stage scripts
set lines [list "# written by flow/longlife_setup.tcl"]
lappend lines [list set kit_tech_lef $tech_lef]
lappend lines [list set kit_cell_lefs [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]]
lappend lines [list set kit_macro_lefs [lmap macro $macros { string cat $platform/lef/$macro.lef }]]
lappend lines [list set kit_macro_libs $macro_libs]
foreach corner $corners {
    lappend lines [list set kit_libs($corner) $libs($corner)]
    lappend lines [list set kit_derates($corner) $out/derate_$corner.sdc]
}
write_text $out/kit.tcl [join $lines \n]\n
