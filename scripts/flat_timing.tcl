# Flat timing of the top with every slice copy's own netlist and parasitics, one mode and corner a
# session
# Environment: MODE, CORNER (SS or FF), SDC, TOP_NETLIST, SLICE_NETLIST, TOP_SPEF, SLICE_SPEF,
# REPORT, PLATFORM_DIR, and PATHS, the crossing paths listed for each check and direction

set mode $::env(MODE)
set corner $::env(CORNER)
set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 5}]
set report [open $::env(REPORT) w]
set failures 0

proc say {line} {
    puts $line
    puts $::report $line
    flush $::report
}

proc fail {message} {
    say "FAIL flat_timing $::mode $::corner: $message"
    incr ::failures
}

proc finish {} {
    close $::report
    exit [expr {$::failures ? 1 : 0}]
}

proc ps {value} {
    expr {$value * [sta::unit_scale time] / 1e-12}
}

say "Flat timing of scu_top, mode $mode, corner $corner"
foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC} {
    if {![file readable $::env($name)]} {
        fail "cannot read $name ($::env($name))"
    } else {
        say "  [string tolower $name]: $::env($name)"
    }
}
if {$failures} finish

# Libraries of the corner
# The SRAM has a typical view only, which every corner reads, so SRAM paths are estimates.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib

# Both levels, with the slice copies kept as hierarchy
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design scu_top
set slices [get_cells -quiet -filter "ref_name == scu_slice" *]
if {![llength $slices]} {
    fail "no scu_slice instance in $::env(TOP_NETLIST)"
    finish
}
set slice_names [lmap slice $slices { get_full_name $slice }]

# Slice pins that each mode lists
# The functional mode lists data pins alone, because the chains' own paths would crowd out the
# spine and the merge. The shift mode lists the chains' pins.
if {$mode ni {func shift}} {
    fail "unknown mode $mode"
    finish
}
set boundary [dict create into {} out {}]
foreach pin [get_pins -of_objects $slices] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {$port eq "geo_clk"} continue
    if {[regexp {^scan_} $port] != ($mode eq "shift")} continue
    dict lappend boundary [expr {[get_property $pin direction] eq "input" ? "into" : "out"}] $pin
}
dict for {side pins} $boundary {
    if {![llength $pins]} {
        fail "no slice pin to list paths $side"
        finish
    }
}

# Parasitics
read_spef $::env(TOP_SPEF)
foreach name $slice_names {
    read_spef -path $name $::env(SLICE_SPEF)
}
say "  slice copies: [llength $slice_names] ([join $slice_names {, }])"

# Constraints of the mode
# The port budgets count from the mean register arrival behind the built tree, so the SDC comes
# after the parasitics: sourced before them, it took its reference register from a tree without
# wires, 2.2 ps off on the credit input (run 12). The SDC carries the derates of sign-off.
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# Annotation
# A driver without parasitics is harmless only where nothing loads it (unused adder outputs,
# spare buffers, the unread htrans[0]). A loaded one would be timed on no wire at all.
proc loaded {name} {
    set pin [get_pins -quiet $name]
    set is_port 0
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
        set is_port 1
    }
    if {![llength $pin]} { return -1 }
    set net [expr {$is_port ? [get_nets -quiet $name] : [$pin net]}]
    if {$net in {"" NULL}} { return 0 }
    set pins [llength [get_pins -quiet -of_objects $net]]
    set ports [llength [get_ports -quiet -of_objects $net]]
    expr {$is_port ? $pins > 0 : $pins > 1 || $ports > 0}
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set unloaded 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
        set section [expr {$partial eq "" ? "none" : "partial"}]
    } elseif {[regexp {^\s+(\S+)$} $line -> driver] && $section ne ""} {
        set state [expr {$section eq "partial" ? 1 : [loaded $driver]}]
        if {$state == 1} {
            fail "no parasitics on the loaded net of $driver"
        } elseif {$state == -1} {
            fail "unannotated driver $driver not found"
        } else {
            incr unloaded
        }
    } elseif {[string trim $line] ne ""} {
        fail "unparsed annotation line: $line"
    }
}
if {$section eq ""} { fail "no annotation report" }
say "  drivers without parasitics: $unloaded, none of them loaded"

# Worst setup and hold
# A path found is read at once, because the next search frees it.
proc place_of {name} {
    foreach slice $::slice_names {
        if {[string first "$slice/" $name] == 0} { return $slice }
    }
    return top
}

proc facts {path} {
    set sram 0
    set names {}
    foreach end {startpoint endpoint} {
        set pin [get_property $path $end]
        lappend names [get_full_name $pin]
        if {![catch {$pin instance} inst] && [get_property $inst ref_name] eq "fakeram_256x64"} { set sram 1 }
    }
    lassign $names from to
    set line [format "%8.1f ps  %s -> %s" [ps [get_property $path slack]] $from $to]
    if {$sram} { append line "  (estimate, SRAM typical view)" }
    dict create slack [ps [get_property $path slack]] from $from to $to sram $sram line $line
}

proc scan_end {name} {
    regexp {(^scan_(in|out|en)|/(SI|SE))(\[\d+\])?$} $name
}

set summary {}
foreach {check delay} {setup max hold min} {
    set worst [lmap path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] { facts $path }]
    if {![llength $worst]} {
        fail "no $check path timed"
        continue
    }
    set worst [lindex $worst 0]
    set slack [dict get $worst slack]
    set figure [format "%s %+.1f ps" $check $slack]
    set violators [sta::endpoint_violation_count $delay]
    if {$violators} {
        append figure [format " (%d endpoints, TNS %.1f ps)" $violators [ps [total_negative_slack -$delay]]]
    }
    if {[dict get $worst sram]} { append figure " estimate" }
    lappend summary $figure
    say ""
    say "Worst $check path"
    say [dict get $worst line]

    # Paths across the slice boundary, each direction
    # More paths are searched than listed, so that enough are left once any scan end is dropped.
    foreach {side words} {into "into the slices" out "out of the slices"} {
        set crossing {}
        foreach path [find_timing_paths -through [dict get $boundary $side] -path_delay $delay \
            -group_path_count [expr {4 * $path_count}] -sort_by_slack] {
            set path [facts $path]
            if {$mode eq "func" && ([scan_end [dict get $path from]] || [scan_end [dict get $path to]])} continue
            lappend crossing $path
        }
        say "Worst $check paths $words"
        foreach path [lrange $crossing 0 [expr {$path_count - 1}]] {
            set from [place_of [dict get $path from]]
            set to [place_of [dict get $path to]]
            set place [expr {$from eq "top" ? "into $to" : $to eq "top" ? "out of $from" : "$from to $to"}]
            say "[dict get $path line]  ($place)"
        }
        if {![llength $crossing]} { fail "no $check path $words" }
    }
    if {$slack < 0} { incr failures }
}

say ""
set verdict [expr {$failures ? "FAIL" : "PASS"}]
say "$verdict flat_timing $mode $corner: [join $summary {, }]"
finish
