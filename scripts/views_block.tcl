set_thread_count $::env(CHECK_THREADS)
set final_spef $::env(CHECK_SPEF)
set final_sdc $::env(CHECK_SDC)
source flow/read_final_corner.tcl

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
