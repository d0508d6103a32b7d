# Fails a stage whose log shows a constraint that matched nothing, an ignored SDC line or an error
# tclsh flow/common/check_log.tcl [-pattern REGEXP].. LOG..
set patterns {
    {\[WARNING STA-\d+\].* not found}
    {\[WARNING STA-\d+\].* does nothing}
    {\[WARNING STA-\d+\].* no path can}
    {^Error}
    {\[ERROR }
    {^FLOW FAIL}
}
set logs {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    if {[lindex $argv $i] eq "-pattern"} {
        lappend patterns [lindex $argv [incr i]]
    } else {
        lappend logs [lindex $argv $i]
    }
}
set faults 0
foreach log $logs {
    if {![file exists $log]} {
        puts "check_log: $log is missing"
        incr faults
        continue
    }
    set in [open $log]
    set number 0
    while {[gets $in line] >= 0} {
        incr number
        foreach pattern $patterns {
            if {[regexp $pattern $line]} {
                puts "$log:$number: $line"
                incr faults
                break
            }
        }
    }
    close $in
}
if {$faults} {
    puts "check_log: $faults lines to mend"
    exit 1
}
puts "check_log: [llength $logs] logs clean"
