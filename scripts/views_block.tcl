source build/kit/kit.tcl
set_thread_count $::env(CHECK_THREADS)
set corner $::env(SIGNOFF_CORNER)

foreach lib [concat $kit_libs($corner) $kit_macro_libs] {
    read_liberty $lib
}
read_db build/final/riesa_dni.odb
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# The budgets count from a register of the block, whose clock path shares its trunk with the
# port registers, so the block alone earns a reconvergence credit at its outputs. A chip's
# register shares none of it, so the credit is left out here.
set sta_crpr_enabled 0

# worst setup and hold slack through each port
set block [ord::get_db_block]
set table [open $::env(CHECK_OUT) w]
foreach port [get_ports *] {
    if {[[$block findBTerm [get_full_name $port]] getSigType] in {POWER GROUND}} {
        continue
    }
    puts $table [join [list [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $table
