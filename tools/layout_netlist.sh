#!/bin/sh
LAYOUT_ODB=$1 LAYOUT_NETLIST=$2 exec laypnr -no_init -no_splash -threads 4 -exit -log "$3" tools/netlist.tcl
