# Turns output ports of the top module into inner wires: tclsh remove_ports.tcl IN OUT NAME..
lassign $argv source target
set names [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# port list of the module header
if {![regexp -indices {module\s+riesa_dni\s*\(([^;]*)\)\s*;} $text -> ports]} {
    error "$source: no header of riesa_dni"
}
lassign $ports from to
set kept {}
foreach port [split [string range $text $from $to] ,] {
    if {[string trim $port] ni $names} {
        lappend kept [string trim $port]
    }
}
set text [string replace $text $from $to [join $kept ", "]]

foreach name $names {
    set count [regsub -all "\\moutput(\\s+(?:wire\\s+)?(?:\\\[\[0-9\]+:\[0-9\]+\\\]\\s*)?)$name\\s*;" $text "wire\\1$name;" text]
    if {$count != 1} {
        error "$source: $count declarations of output $name"
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
