# Netlist copy in which the register behind one output port never sees reset

proc fail {message} {
    puts stderr "xprop_bad: $message"
    exit 1
}

lassign $argv netlist_path port out_path
if {$out_path eq ""} { fail "usage: xprop_bad.tcl NETLIST PORT OUT" }
if {![file readable $netlist_path]} { fail "cannot read $netlist_path" }
set channel [open $netlist_path]
set statements [split [read $channel] ";"]
close $channel

# Driver of every net, by statement and cell
set drivers {}
set index 0
foreach statement $statements {
    if {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> cell instance body]} {
        foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            if {$pin in {Y QN}} { dict set drivers [string trim $net] [list $index $cell] }
        }
    }
    incr index
}

# Back from the port through buffers and inverters to the register
set net $port
for {set step 0} {$step < 8} {incr step} {
    if {![dict exists $drivers $net]} { fail "nothing drives $net" }
    lassign [dict get $drivers $net] index cell
    set statement [lindex $statements $index]
    if {[string match SDFH* $cell]} break
    if {![string match BUF* $cell] && ![string match INV* $cell]} { fail "$port reaches $cell before a register" }
    if {![regexp {\.A\(([^()]*)\)} $statement -> net]} { fail "no A pin on $cell" }
    set net [string trim $net]
}
if {![string match SDFH* $cell]} { fail "no register within 8 cells of $port" }

regexp {\.QN\(([^()]*)\)} $statement -> output
if {[regsub {\.D\([^()]*\)} $statement ".D($output)" changed] != 1} { fail "no D pin on the register of $port" }
# Fed from its own QN, the register toggles whatever value it powered up with
lset statements $index $changed

set channel [open $out_path w]
puts -nonewline $channel [join $statements ";"]
close $channel
regexp {^\s*\w+\s+(\S+)} $statement -> instance
puts "$port register $instance fed from its own QN"
