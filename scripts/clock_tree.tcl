# Clock arrival at the registers of the top and every slice copy, read flat, one corner a session
# Environment: CORNER (SS or FF), SDC, TOP_NETLIST, SLICE_NETLIST, TOP_SPEF, SLICE_SPEF, REPORT,
# PLATFORM_DIR

set corner $::env(CORNER)
set report [open $::env(REPORT) w]
set failures 0

proc say {line} {
    puts $line
    puts $::report $line
    flush $::report
}

proc fail {message} {
    say "FAIL clock_tree $::corner: $message"
    incr ::failures
}

proc finish {} {
    close $::report
    exit [expr {$::failures ? 1 : 0}]
}

proc ps {value} {
    expr {$value * [sta::unit_scale time] / 1e-12}
}

say "Clock tree of scu_top, corner $corner"
foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC} {
    if {![file readable $::env($name)]} {
        fail "cannot read $name ($::env($name))"
    } else {
        say "  [string tolower $name]: $::env($name)"
    }
}
if {$failures} finish

# Libraries of the corner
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
set slice_names [lsort -dictionary [lmap slice $slices { get_full_name $slice }]]
if {![llength $slice_names]} {
    fail "no scu_slice instance in $::env(TOP_NETLIST)"
    finish
}

# Constraints and parasitics
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
foreach name $slice_names {
    read_spef -path $name $::env(SLICE_SPEF)
}
say "  slice copies: [llength $slice_names]"

# Annotation
# A driver without parasitics passes only where nothing loads it. A loaded clock net without them
# would move every register behind it.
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
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
        set section [expr {$partial eq "" ? "none" : "partial"}]
    } elseif {[regexp {^\s+(\S+)$} $line -> driver] && $section ne ""} {
        set state [expr {$section eq "partial" ? 1 : [loaded $driver]}]
        if {$state == 1} {
            fail "no parasitics on the loaded net of $driver"
        } elseif {$state == -1} {
            fail "unannotated driver $driver not found"
        }
    } elseif {[string trim $line] ne ""} {
        fail "unparsed annotation line: $line"
    }
}
if {$section eq ""} { fail "no annotation report" }
if {$failures} finish

# Register arrivals
# Each arrival is taken midway between the early and the late one, as the port budgets count it.
# SRAM clock pins are left out, so every figure is of flops alone.
proc arrivals {clock} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] eq "fakeram_256x64"} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            fail "no $clock arrival at [get_full_name $pin] ($early, $late)"
            continue
        }
        dict set found [get_full_name $pin] [expr {([ps $early] + [ps $late]) / 2}]
    }
    return $found
}

set geo [arrivals geo_clk]
set fab [arrivals fab_clk]
if {$failures} finish

proc owner {name} {
    foreach slice $::slice_names {
        if {[string first "$slice/" $name] == 0} { return $slice }
    }
    return top
}

set groups [dict create top {}]
foreach slice $slice_names { dict set groups $slice {} }
dict for {name time} $geo { dict set groups [owner $name] $name $time }

# Port registers
# A register counts when a w_*, e_* or h* port reaches its D pin, or its output reaches the port,
# through logic alone.
set port_cells {}
set inputs [get_ports -quiet -filter "direction == input" {w_* e_* h*}]
set outputs [get_ports -quiet -filter "direction == output" {w_* e_* h*}]
if {![llength $inputs] || ![llength $outputs]} { fail "no w_*, e_* or h* ports of both directions" }
foreach inst [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
    dict set port_cells [get_full_name $inst] 1
}
set port_registers {}
dict for {name time} [dict get $groups top] {
    set inst [string range $name 0 [string last / $name]-1]
    if {[dict exists $port_cells $inst]} { dict set port_registers $name $time }
}

# Figures
proc figures {times} {
    set values [dict values $times]
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    dict create count $count min $least mean $mean max $most skew [expr {$most - $least}]
}

proc row {clock label times} {
    if {![dict size $times]} {
        fail "no $clock registers in $label"
        return
    }
    set f [figures $times]
    say [format "%-8s %-32s %6d %8.1f %8.1f %8.1f %7.1f" $clock $label \
        [dict get $f count] [dict get $f min] [dict get $f mean] [dict get $f max] [dict get $f skew]]
}

set slice_times {}
foreach slice $slice_names { set slice_times [dict merge $slice_times [dict get $groups $slice]] }
set bar_times [dict merge $slice_times $port_registers]

say ""
say "Clock arrival at the flops' clock pins, corner $corner (ps, midway between early and late)"
say [format "%-8s %-32s %6s %8s %8s %8s %7s" clock registers count min mean max skew]
row geo_clk "top" [dict get $groups top]
foreach slice $slice_names { row geo_clk $slice [dict get $groups $slice] }
row geo_clk "all" $geo
row geo_clk "top ports (w_*, e_*, h*)" $port_registers
row geo_clk "slices and top ports" $bar_times
row fab_clk "top" $fab

# Port skew across the hierarchy
# The specification's port skew bar (5% of the period around the mean arrival) is held over the
# slices' registers and the top's port registers together. The top's sign-off sees each slice only
# at its pins, so its own skew figure leaves out every slice register.
if {[dict size $bar_times]} {
    set limit [expr {0.05 * [ps [get_property [get_clocks geo_clk] period]]}]
    set mean [dict get [figures $bar_times] mean]
    set worst ""
    set offset -1
    dict for {name time} $bar_times {
        if {abs($time - $mean) > $offset} {
            set offset [expr {abs($time - $mean)}]
            set worst $name
        }
    }
    set summary [format "slices and top ports spread %.1f ps around their mean of %.1f ps (at most %.2f ps)" \
        $offset $mean $limit]
    append summary ", widest at $worst"
    if {$offset > $limit} { fail $summary }
}

say ""
if {$failures} finish
say "PASS clock_tree $corner: $summary"
finish
