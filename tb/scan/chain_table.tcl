# Expected scan chains of a netlist as lines of index, clock and length

proc fail {message} {
    puts stderr "chain_table: $message"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc read_chain_list {path} {
    set chains {}
    foreach line [split [read_file $path] \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^chain (\d+) clock (\S+) flops (\d+) } $line -> index clock length]} {
            fail "$path: line not understood: $line"
        }
        if {[dict exists $chains $index]} { fail "$path: chain $index listed twice" }
        dict set chains $index [list $clock $length]
    }
    if {![dict size $chains]} { fail "$path: no chains" }
    return $chains
}

proc scan_width {netlist path} {
    if {![regexp {\n\s*output\s+\[(\d+):0\]\s+scan_out\s*;} $netlist -> msb]} {
        fail "$path: no scan_out bus"
    }
    return [expr {$msb + 1}]
}

proc count_scan_flops {netlist} {
    return [regexp -all -line {^\s*SDFH\w+\s} $netlist]
}

proc sum_lengths {chains} {
    set total 0
    dict for {index entry} $chains { incr total [lindex $entry 1] }
    return $total
}

if {[llength $argv] ni {2 4}} {
    fail "usage: chain_table.tcl NETLIST CHAIN_LIST ?BLOCK_NETLIST BLOCK_CHAIN_LIST?"
}
lassign $argv netlist_path list_path block_netlist_path block_list_path

set netlist [read_file $netlist_path]
set width [scan_width $netlist $netlist_path]
set chains [read_chain_list $list_path]

# Every scan flop of the level must sit on one of its own chains
set flops [count_scan_flops $netlist]
set listed [sum_lengths $chains]
if {$flops != $listed} {
    fail "$netlist_path holds $flops scan flops, $list_path lists $listed"
}

# Chains through the hardened blocks. The stitching lists only a level's own chains, and the top's
# RTL runs each remaining chain i through chain i mod K of P blocks in turn (K chains a block).
set missing {}
for {set index 0} {$index < $width} {incr index} {
    if {![dict exists $chains $index]} { lappend missing $index }
}
if {[llength $missing]} {
    if {$block_list_path eq ""} { fail "chains $missing are not listed and no block is given" }
    set block_netlist [read_file $block_netlist_path]
    if {![regexp {^\s*module\s+(\w+)} $block_netlist -> block_module]} {
        fail "$block_netlist_path: no module"
    }
    set block_chains [read_chain_list $block_list_path]
    set per_block [dict size $block_chains]
    set block_count [regexp -all -line "^\\s*$block_module\\s" $netlist]
    if {$block_count == 0} { fail "$netlist_path holds no $block_module" }
    if {($block_count * $per_block) % [llength $missing]} {
        fail "$block_count blocks of $per_block chains do not share out over [llength $missing] chains"
    }
    set blocks_per_chain [expr {$block_count * $per_block / [llength $missing]}]
    foreach index $missing {
        set inner [expr {$index % $per_block}]
        if {![dict exists $block_chains $inner]} { fail "$block_list_path has no chain $inner" }
        lassign [dict get $block_chains $inner] clock length
        dict set chains $index [list $clock [expr {$blocks_per_chain * $length}]]
    }
}

foreach index [lsort -integer [dict keys $chains]] {
    if {$index >= $width} { fail "chain $index is beyond scan_out\[[expr {$width - 1}]:0\]" }
    lassign [dict get $chains $index] clock length
    puts "$index $clock $length"
}
