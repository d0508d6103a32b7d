# Pin placement on the track grid, clear of the supply straps

# Ports matching each name, bus bits in ascending order
proc ports_in_order {patterns} {
    set ordered {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name eq $pattern} {
                lappend bits [list 0 $name]
            } elseif {[regexp "^${pattern}\\\[(\\d+)\\\]\$" $name -> bit]} {
                lappend bits [list $bit $name]
            }
        }
        if {![llength $bits]} { stop_flow "no port matches $pattern" }
        foreach entry [lsort -integer -index 0 $bits] { lappend ordered [lindex $entry 1] }
    }
    return $ordered
}

# Track positions from..to (um) on an M4 or M5 grid, at least 0.2 um clear of every supply shape of that layer
proc free_tracks {layer from to} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set vertical [expr {$layer eq "M5"}]
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] eq "NULL" || [[$wire getTechLayer] getName] ne $layer} continue
                if {$vertical} {
                    lappend straps [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}]]
                } else {
                    lappend straps [list [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
                }
            }
        }
    }
    set tracks {}
    for {set track [expr {int(ceil(($from - 0.012) / 0.048))}]} {0.012 + $track * 0.048 <= $to} {incr track} {
        set at [expr {0.012 + $track * 0.048}]
        set clear 1
        foreach strap $straps {
            if {$at > [lindex $strap 0] - 0.2 && $at < [lindex $strap 1] + 0.2} { set clear 0; break }
        }
        if {$clear} { lappend tracks $at }
    }
    return $tracks
}

# Ports spread evenly over the free tracks of a stretch of one edge, each pin 0.4 um deep
proc spread_pins {ports edge layer from to} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set tracks [free_tracks $layer $from $to]
    if {[llength $tracks] < [llength $ports]} {
        stop_flow "[llength $ports] pins for [llength $tracks] free $layer tracks on the $edge edge"
    }
    set step [expr {double([llength $tracks]) / [llength $ports]}]
    set index 0
    foreach name $ports {
        set at [lindex $tracks [expr {int($index * $step)}]]
        switch $edge {
            north { place_pin -pin_name $name -layer $layer -location "$at [expr {$height - 0.2}]" -pin_size {0.024 0.4} }
            south { place_pin -pin_name $name -layer $layer -location "$at 0.2" -pin_size {0.024 0.4} }
            west  { place_pin -pin_name $name -layer $layer -location "0.2 $at" -pin_size {0.4 0.024} }
            east  { place_pin -pin_name $name -layer $layer -location "[expr {$width - 0.2}] $at" -pin_size {0.4 0.024} }
        }
        incr index
    }
    puts "pins placed: [llength $ports] on the $edge edge, $layer, over [llength $tracks] free tracks"
}
