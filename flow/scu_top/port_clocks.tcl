# scu_top port registers: clock arrival levelled across the west and east zones

# Registers that a port reaches through logic, forward from inputs and backward from outputs
proc port_registers {} {
    set block [ord::get_db_block]
    set registers [dict create]
    foreach bterm [$block getBTerms] {
        if {[regexp {^(geo_clk|fab_clk|geo_rst_n|fab_rst_n|scan_en|scan_in|scan_out)} [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set todo [list $net]
        set seen [dict create]
        while {[llength $todo]} {
            set todo [lassign $todo net]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                if {[regexp {^SDF} [[$inst getMaster] getName]]} {
                    if {[[$iterm getMTerm] getName] ni {SI SE CLK}} { dict set registers [$inst getName] 1 }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} continue
                    if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend todo [$other getNet] }
                }
            }
        }
    }
    return [dict keys $registers]
}

# Late clock arrival at a register, in ps
proc clock_arrival {name} {
    return [get_property [sta::find_pin $name/CLK] arrival_max_rise]
}

# The tree reaches the east zone's output registers about 40 ps after the west zone's input
# registers, and sign-off holds every port register within 45 ps of their mean. The early
# geo_clk port registers get one buffer on their clock pins, in groups by leaf net, until they
# sit within reach of the latest ones. The AHB-Lite slave's registers are on fab_clk.
proc level_port_clocks {buffer_cell reach_ps} {
    set block [ord::get_db_block]
    set registers {}
    foreach name [port_registers] {
        if {[string match u_ahb_slave.* $name]} continue
        lappend registers $name
    }
    set arrivals [lmap name $registers { clock_arrival $name }]
    set latest [tcl::mathfunc::max {*}$arrivals]
    if {$latest - [tcl::mathfunc::min {*}$arrivals] > 60.0} {
        stop_flow [format "geo_clk port registers spread from %.1f to %.1f ps, too far for levelling" \
            [tcl::mathfunc::min {*}$arrivals] $latest]
    }
    for {set round 0} {$round < 2} {incr round} {
        set early [dict create]
        foreach name $registers {
            if {[clock_arrival $name] >= $latest - $reach_ps} continue
            set pin [[$block findInst $name] findITerm CLK]
            dict lappend early [[$pin getNet] getName] [sta::find_pin $name/CLK]
        }
        if {![dict size $early]} break
        set count 0
        dict for {net pins} $early {
            insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name port_clock_delay -net_name port_clock
            incr count [llength $pins]
        }
        estimate_parasitics -placement
        puts "port clock levelling, round [expr {$round + 1}]: [dict size $early] leaf nets, $count registers delayed"
    }
    set arrivals [lmap name $registers { clock_arrival $name }]
    puts [format "geo_clk port registers: %d, arrival %.1f to %.1f ps" [llength $registers] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Insertion delay of the slice's clock at SS, from its timing view, at a given clock slew in ps
proc slice_insertion {lib slew} {
    set in [open $lib]
    set text [read $in]
    close $in
    # \u007b stands for an opening brace, which Tcl would count in this body.
    set pattern {timing_type : max_clock_tree_path;\s+cell_rise\((\w+)\) \u007b\s+values\("([^"]+)"\)}
    if {![regexp $pattern $text -> template values]} { error "no max_clock_tree_path in $lib" }
    set pattern "lu_table_template\\($template\\) \\u007b\[^\\u007d\]*index_1\\(\"(\[^\"\]+)\"\\)"
    if {![regexp $pattern $text -> slews]} { error "no template $template in $lib" }
    set slews [split $slews ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
    set s0 [lindex $slews [expr {$i - 1}]]
    set s1 [lindex $slews $i]
    set v0 [lindex $values [expr {$i - 1}]]
    set v1 [lindex $values $i]
    return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
}

# The tree builder reached the slices' clock pins up to 55 ps off the time at which their
# registers sit level with the top's, early in the first column and late in the others, and
# without the slices among its sinks it built no usable tree for the rest. So the main tree is
# built with them, and then the slices are moved to a branch of their own from the root, which
# the builder balances over the eight pins alone. Delay buffers in front of its root buffer then
# bring the slices' registers to the mean arrival at the top's port registers.
proc build_slice_clock_branch {lib root_net buffer_cell delay_cell} {
    set block [ord::get_db_block]
    if {[$block findNet $root_net] eq "NULL"} { error "no clock net $root_net" }
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "scu_slice"} continue
        set iterm [$inst findITerm geo_clk]
        $iterm disconnect
        lappend pins $iterm
    }
    set net [odb::dbNet_create $block slice_clock]
    $net setSigType CLOCK
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] slice_clock_root]
    [$root findITerm A] connect [$block findNet $root_net]
    [$root findITerm Y] connect $net
    lassign [[[$block findNet $root_net] getFirstOutput] getAvgXY] found x y
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    foreach iterm $pins { $iterm connect $net }
    clock_tree_synthesis -clk_nets slice_clock -max_skew 20 -apply_ndr half -no_timing
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    set registers {}
    foreach name [port_registers] {
        if {![string match u_ahb_slave.* $name]} { lappend registers $name }
    }
    set arrivals [lmap name $registers { clock_arrival $name }]
    set mean [expr {[::tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    for {set round 0} {$round < 20} {incr round} {
        set pin_arrivals {}
        set targets {}
        foreach iterm $pins {
            set pin [sta::find_pin "[[$iterm getInst] getName]/geo_clk"]
            lappend pin_arrivals [get_property $pin arrival_max_rise]
            lappend targets [expr {$mean - [slice_insertion $lib [get_property $pin slew_max_rise]]}]
        }
        set early [expr {[tcl::mathfunc::min {*}$targets] - [tcl::mathfunc::max {*}$pin_arrivals]}]
        if {$early < 8.0} break
        set input [sta::find_pin "[$root getName]/A"]
        insert_buffer -buffer_cell $delay_cell -load_pins [list $input] -buffer_name slice_clock_delay \
            -net_name slice_clock_early
        estimate_parasitics -placement
    }
    puts [format "slice clock branch: pins %.1f to %.1f ps, aim %.1f to %.1f ps, %d delay buffers (port registers %.1f ps)" \
        [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] \
        [tcl::mathfunc::min {*}$targets] [tcl::mathfunc::max {*}$targets] $round $mean]
}
