# Netlist copy with one scan chain cut before its last flop

proc fail {message} {
    puts stderr "scan_shift_bad: $message"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

lassign $argv netlist_path list_path chain out_path
if {$out_path eq ""} { fail "usage: scan_shift_bad.tcl NETLIST CHAIN_LIST CHAIN OUT" }

if {![regexp -line "^chain $chain clock .* last (\\S+)\$" [read_file $list_path] -> last]} {
    fail "$list_path has no chain $chain"
}

# The list keeps the database's escapes, the netlist writes an escaped Verilog name
set name [string map {\\ {}} $last]
regsub -all {[][$^.*+?(){}|\\]} $name {\\&} quoted
set netlist [read_file $netlist_path]
if {![regexp -indices "\n\\s*SDFH\\w+\\s+\\\\?$quoted\\s+\\(" $netlist found]} {
    fail "no scan flop $name in $netlist_path"
}
set start [lindex $found 0]
set end [string first ";" $netlist $start]
set statement [string range $netlist $start $end]
if {[regsub {\.SI\([^()]*\)} $statement {.SI(1'b0)} cut] != 1} { fail "no SI pin on $name" }

set channel [open $out_path w]
puts -nonewline $channel [string replace $netlist $start $end $cut]
close $channel
puts "chain $chain cut at $name"
