source build/kit/kit.tcl
set_thread_count $::env(CHECK_THREADS)
set corner $::env(SIGNOFF_CORNER)
set views $::env(VIEWS_DIR)

read_lef $kit_tech_lef
read_lef $views/lef/riesa_dni.lef
read_liberty $views/lib/riesa_dni_$corner.lib
read_verilog $views/check/riesa_dni_top.v
link_design riesa_dni_top
read_sdc $views/sdc/riesa_dni_boundary_$corner.sdc

# every port of the block in both views
set master [[ord::get_db] findMaster riesa_dni]
set missing 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[$master findMTerm $name] eq "NULL"} {
        puts "FAIL: $name has no pin in the LEF view"
        incr missing
    }
    if {[llength [get_lib_pins -quiet riesa_dni_$corner/riesa_dni/$name]] == 0} {
        puts "FAIL: $name has no pin in the Liberty view"
        incr missing
    }
}
puts "ports: [llength [get_ports *]] checked, $missing missing from a view"

# endpoints without a constraint
redirect_file_begin $::env(CHECK_OUT).unconstrained
check_setup -verbose -unconstrained_endpoints
redirect_file_end
set channel [open $::env(CHECK_OUT).unconstrained r]
set unconstrained [read $channel]
close $channel
puts $unconstrained
set unconstrained_count 0
regexp {([0-9]+) unconstrained endpoint} $unconstrained -> unconstrained_count
puts "unconstrained endpoints: $unconstrained_count"

# worst setup and hold slack through each port
set table [open $::env(CHECK_OUT) w]
foreach port [get_ports *] {
    puts $table [join [list [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $table

if {$missing || $unconstrained_count} {
    error "the views do not read back: $missing missing pins, $unconstrained_count unconstrained endpoints"
}
