# scu_slice pins: every signal on M5 along the south edge, in the spine's bus order

# Bus order, west to east
set ordered {}
foreach pattern {bx_valid bx_first bx_last bx_load bx_keep bx_bank bx_beat bx_box ps_pass
                 cf_sel cf_we cf_re cf_addr cf_wdata cf_rdata
                 rp_start rp_bank rp_last_word rp_go rp_valid rp_idx rp_done rp_lastrd
                 scan_en scan_in scan_out} {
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

# Clock and reset go to the middle of the edge, where the top's trunk and reset pipeline meet the slice.
set middle [expr {[llength $ordered] / 2}]
set ordered [linsert $ordered $middle geo_clk geo_rst_n]
set signal_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
if {[llength $ordered] != $signal_ports} {
    stop_flow "pin order holds [llength $ordered] of $signal_ports signal ports"
}

# Free M5 tracks
# A slot is a track at least 0.2 um clear of every M5 supply strap, so pins never touch the grid.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "M5"} {
                lappend straps [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}]]
            }
        }
    }
}
set die_width [expr {[[[ord::get_db_block] getDieArea] xMax] / double($dbu)}]
set slots {}
for {set track 5} {0.012 + $track * 0.048 < $die_width - 0.2} {incr track} {
    set x [expr {0.012 + $track * 0.048}]
    set clear 1
    foreach strap $straps {
        if {$x > [lindex $strap 0] - 0.2 && $x < [lindex $strap 1] + 0.2} { set clear 0; break }
    }
    if {$clear} { lappend slots $x }
}
if {[llength $slots] < [llength $ordered]} { stop_flow "only [llength $slots] M5 slots for [llength $ordered] pins" }

# Placement
# Pins are spread evenly over the free slots, 0.4 um deep into the die.
set step [expr {double([llength $slots]) / [llength $ordered]}]
set index 0
foreach name $ordered {
    set x [lindex $slots [expr {int($index * $step)}]]
    place_pin -pin_name $name -layer M5 -location "$x 0.2" -pin_size {0.024 0.4}
    incr index
}
puts "pins placed: [llength $ordered] on [llength $slots] free M5 slots"
