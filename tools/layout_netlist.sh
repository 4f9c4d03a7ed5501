#!/bin/sh
# the netlist step reads the slow corner's Liberty to trace the clock tree's gate copies
LAYOUT_ODB=$1 LAYOUT_NETLIST=$2 LAYOUT_LIBERTY="$(ls build/kit/lib/*_SS_*.lib.gz build/kit/lib/fake*.lib)" \
    exec laypnr -no_init -no_splash -threads 4 -exit -log "$3" tools/netlist.tcl
