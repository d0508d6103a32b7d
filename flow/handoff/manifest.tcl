# Hand-off folder check: every view of both levels of every configuration present and not empty
# Usage: tclsh flow/handoff/manifest.tcl HANDOFF_DIR. Writes HANDOFF_DIR/MANIFEST.txt only when
# nothing is missing.

set folder [lindex $argv 0]
if {$folder eq "" || ![file isdirectory $folder]} {
    puts "FAIL: no hand-off folder '$folder'"
    exit 1
}

# Expected views
set expected {}
foreach revision {reva revb fast spares revc revf revd reve} {
    foreach level {scu_slice scu_top} {
        set views {}
        foreach suffix {gds lef v odb def func.sdc shift.sdc} {
            lappend views $suffix $level.$suffix
        }
        foreach corner {ss tt ff} {
            lappend views $corner.lib ${level}_$corner.lib $corner.spef ${level}_$corner.spef
        }
        foreach {view name} $views {
            lappend expected [list $revision $level $view $revision/$level/$name]
        }
    }
}

# Missing or empty files
set faults 0
foreach entry $expected {
    set path [file join $folder [lindex $entry 3]]
    if {![file isfile $path]} {
        puts "FAIL: missing [lindex $entry 3]"
        incr faults
    } elseif {[file size $path] == 0} {
        puts "FAIL: empty [lindex $entry 3]"
        incr faults
    }
}
if {$faults} {
    file delete [file join $folder MANIFEST.txt]
    puts "FAIL: $faults of [llength $expected] views missing or empty"
    exit 1
}

# Manifest
set lines {}
foreach entry $expected {
    lassign $entry revision level view name
    set path [file join $folder $name]
    set digest [lindex [exec sha256sum $path] 0]
    lappend lines [format "%-5s %-10s %-10s %12d %s %s" $revision $level $view [file size $path] $digest $name]
}
set out [open [file join $folder MANIFEST.txt] w]
puts $out [join $lines "\n"]
close $out
puts "ok: [llength $expected] views in [file join $folder MANIFEST.txt]"
