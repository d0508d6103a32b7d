# Scan chains of an ECO database, listed as the stitching lists them
source flow/common/scan.tcl
source flow/eco/eco.tcl
read_db $::env(DB)

set block [ord::get_db_block]
set lines {}
set faults 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set flops {}
    set through_block 0
    set end ""
    while {$end eq "" && $net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set end "[llength $loads] scan loads"
            break
        }
        set load [lindex $loads 0]
        if {[string match *BTerm* $load]} {
            set end [$load getName]
            break
        }
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} {
            set through_block 1
            set end "block [$inst getName]"
            break
        }
        if {[llength $flops] > 100000} {
            set end "no end"
            break
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL"} { set end "open" }

    # Chains that run through a hardened block belong to the block's own list
    if {$through_block} continue
    if {$end ne "scan_out\[$index\]" || ![llength $flops]} {
        puts "ERROR: chain $index ends at $end after [llength $flops] flops"
        incr faults
        continue
    }
    set clock [clock_root [[lindex $flops 0] findITerm CLK]]
    lappend lines [list $index "chain $index clock $clock flops [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"]
}

if {$faults || ![llength $lines]} {
    puts "ERROR: no chain list written"
    exit 1
}
set out [open $::env(CHAIN_LIST) w]
foreach entry [lsort -integer -index 0 $lines] {
    puts $out [lindex $entry 1]
    puts [lindex $entry 1]
}
close $out
