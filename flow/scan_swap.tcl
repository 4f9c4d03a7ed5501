# Each DFFHQN or DFFLQN flip-flop is replaced by its scan twin (SDFH or SDFL of the same drive),
# which has the same D, CLK and QN pins and keeps the name. SE and SI are joined when the chains
# are stitched after global placement. The database refuses to swap masters
# with a different pin count, so the twin is made as a new instance. Flip-flops with an asynchronous set or reset have no twin, so the
# reset synchronizers and the sync_2ff stages keep their cells and stay off the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive flavour]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            lappend kept "[$inst getName] $master"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "no scan twin for $master"
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "${name}.scan_twin"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "scan swap: $swapped flip-flops, [llength $kept] sequential cells kept"

file mkdir build/floorplan
set listing [open build/floorplan/unscanned.txt w]
puts $listing [join [lsort $kept] \n]
close $listing
