# Spine corridor load: nets whose route guides cross the corridor, by function, and where the top's cells sit

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set north {}
set south {}
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "scu_slice"} continue
    lappend slice_boxes [$inst getBBox]
    if {[$inst getOrient] eq "R0"} { lappend north [[$inst getBBox] yMin] } else { lappend south [[$inst getBBox] yMax] }
}
set corridor_low [tcl::mathfunc::max {*}$south]
set corridor_high [tcl::mathfunc::min {*}$north]
set slice_west [tcl::mathfunc::min {*}[lmap box $slice_boxes { $box xMin }]]
set slice_east [tcl::mathfunc::max {*}[lmap box $slice_boxes { $box xMax }]]
set die_width [[$block getDieArea] xMax]

# Where the top's cells sit
proc cell_zone {inst} {
    global corridor_low corridor_high slice_west slice_east slice_boxes
    lassign [$inst getLocation] x y
    if {$x < $slice_west} { return west }
    if {$x >= $slice_east} { return east }
    if {$y >= $corridor_low && $y < $corridor_high} { return corridor }
    foreach box $slice_boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return "over a slice" }
    }
    return "column gap"
}

set census [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {![regexp {^(u_[a-z_]+)\.} [$inst getName] -> owner]} {
        set owner [expr {[regexp {^(rebuffer|max_length|load_slew|input|output|split|hold)} [$inst getName]] ? "repair buffers" : "unnamed logic"}]
    }
    dict incr census [list [cell_zone $inst] $owner]
}
foreach zone {west corridor "column gap" "over a slice" east} {
    set line {}
    set total 0
    dict for {key count} $census {
        if {[lindex $key 0] ne $zone} continue
        incr total $count
        lappend line "[lindex $key 1] $count"
    }
    puts "cells in $zone: $total ([join [lsort $line] {, }])"
}

# Function of a net, from the ends it reaches through repeaters
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc net_ends {net} {
    set ends {}
    set todo [list $net]
    set seen [dict create]
    while {[llength $todo] && [llength $ends] < 64} {
        set todo [lassign $todo current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] { lappend ends "port [$bterm getName]" }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock] && [is_repeater $inst]} {
                foreach other [$inst getITerms] {
                    if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} { lappend todo [$other getNet] }
                }
            } else {
                lappend ends "[$inst getName] [[$iterm getMTerm] getName]"
            }
        }
    }
    return $ends
}

proc net_function {net} {
    set ends [net_ends $net]
    set loads {}
    foreach end $ends {
        if {![regexp {^port (scan_in|fab_clk|geo_clk|geo_rst_n|fab_rst_n|w_|e_rep_credit|h)} $end]
            && ![regexp { (QN|Q|Y|ps_pass.*|cf_rdata.*|rp_valid.*|rp_idx.*|rp_done|rp_lastrd|scan_out.*)$} $end]} {
            lappend loads $end
        }
    }
    if {[llength $loads] && [llength [lsearch -all -inline -regexp $loads { (SI|scan_in.*)$|^port scan_out}]] == [llength $loads]} {
        return scan
    }
    set rules {
        {bx_|far_box|far_valid|far_first|far_last|far_load|far_keep|far_bank|far_beat|u_front\.bx_} {box bus}
        {cf_rdata|rdata} {read-back}
        {cf_} {register bus}
        {rp_valid|rp_idx} {replay}
        {rp_start|rp_go|rp_bank|rp_last_word|rp_done|rp_lastrd} {replay control}
        {ps_pass|pass_aligned} {pass bits}
        {rst_n|u_reset_pipe} {resets}
        {scan_en|fab_clk|geo_clk} {scan and clocks}
    }
    foreach {pattern function} $rules {
        foreach end $ends {
            if {[regexp { SI$} $end]} continue
            if {[regexp $pattern $end]} { return $function }
        }
    }
    return control
}

# Guides of each net, as boxes in database units
set in [open $build_dir/route.guide]
set boxes {}
set net ""
while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line eq "(" || $line eq ""} continue
    if {$line eq ")"} { set net ""; continue }
    if {[llength $line] == 1} { set net $line; continue }
    if {$net ne ""} { lappend boxes [list $net {*}[lrange $line 0 3] [lindex $line 4]] }
}
close $in

# Nets across each probe line, in the corridor and over the slices
puts "corridor from [expr {$corridor_low / double($dbu)}] to [expr {$corridor_high / double($dbu)}] um"
set busiest_x 0
set busiest {}
foreach share {0.15 0.3 0.45 0.5 0.55 0.6 0.75 0.9} {
    set x [expr {round($share * $die_width)}]
    set crossing [dict create]
    set detour [dict create]
    foreach box $boxes {
        lassign $box name x1 y1 x2 y2 layer
        if {$x1 > $x || $x2 < $x} continue
        if {$y2 > $corridor_low && $y1 < $corridor_high} {
            dict set crossing $name 1
        } elseif {$x > $slice_west && $x < $slice_east} {
            dict set detour $name 1
        }
    }
    puts [format "corridor at x = %.1f um: %d nets, %d more across the slices" \
        [expr {$x / double($dbu)}] [dict size $crossing] [dict size [dict remove $detour {*}[dict keys $crossing]]]]
    if {[dict size $crossing] > [llength $busiest]} {
        set busiest [dict keys $crossing]
        set busiest_x $x
    }
}

set functions [dict create]
foreach name $busiest {
    dict incr functions [net_function [$block findNet $name]]
}
puts [format "busiest at x = %.1f um, by function:" [expr {$busiest_x / double($dbu)}]]
set rows {}
dict for {function count} $functions { lappend rows [list $function $count] }
foreach row [lsort -integer -decreasing -index 1 $rows] {
    puts [format "  %-16s %4d" {*}$row]
}
