# Lines of an SDC file that still need the sign-off SDC procedures
# The router's header comment names its own source revision, so source is looked for as a command.
proc signoff_traces {path} {
    set in [open $path]
    set lines [split [read $in] \n]
    close $in
    set found {}
    foreach line $lines {
        if {[regexp {(^|[;\[\{])\s*source\s} $line] || [regexp {at_mean_arrival|clock_arrival|/opt/signoff} $line]} {
            lappend found [string trim $line]
        }
    }
    return $found
}
