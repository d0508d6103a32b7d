# Constraint check of a finished block that may hold spare cells
# Spare flops have their clock pins tied, so their clock pins are the only unclocked register pins
# allowed. Every other finding fails as before.
proc check_constraints {} {
    with_output_to_variable text { check_setup -verbose }
    puts $text
    set findings {}
    set spare_pins 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*$|^\[INFO } $line]} continue
        if {[regexp {^\s+spare_flop_[a-z]+_[0-9]+/CLK$} $line]} {
            incr spare_pins
            continue
        }
        lappend findings $line
    }
    set unclocked [lsearch -all -inline -regexp $findings {unclocked register/latch pins}]
    if {[llength $findings] == [llength $unclocked] && [llength $unclocked] <= 1} {
        if {[llength $unclocked]} {
            regexp {There are (\d+) unclocked} [lindex $unclocked 0] -> count
            if {$count != $spare_pins} { stop_flow "check_setup: $count unclocked register pins, $spare_pins of them spares" }
        }
        puts "check_setup: clean but for $spare_pins spare flop clock pins"
        return
    }
    stop_flow "check_setup reports unconstrained or unclocked parts"
}
