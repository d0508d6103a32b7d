# scu_top, 1.20 GHz grade: the east zone's clock branch balanced at both corners of a session

# Sign-off holds every geo_clk port register within 5% of the period of the port registers' mean,
# at each corner. The east zone is reached over about 500 um from the clock pin, and that much
# wire is not sped up by the fast corner as the cells are, so a branch that meets the mean at SS
# comes late at FF: 58 ps against the 41.65 ps bar in run 31. The delay buffers in front of the
# branch's root are therefore set for the smaller of the two corners' deviations from the mean, as
# sign-off reads them: in the sessions behind the tree, which load SS and FF, the late arrival is
# SS's and the early one FF's, and the early one is scaled to the late one by the SDC's derates
# (1.05 late, 0.95 early).

proc mean_of {measure names} {
    expr {[::tcl::mathop::+ {*}[lmap name $names { $measure $name }]] / double([llength $names])}
}

# Deviation of the east zone's port registers from the mean of all geo_clk port registers: the
# larger of the two corners', SS's and FF's, in ps
proc east_clock_deviation {east all} {
    set slow [expr {[mean_of clock_arrival $east] - [mean_of clock_arrival $all]}]
    set fast [expr {([mean_of clock_arrival_fast $east] - [mean_of clock_arrival_fast $all]) * 1.05 / 0.95}]
    list [expr {max(abs($slow), abs($fast))}] $slow $fast
}

# The delay buffer that drives the branch's root, taken out: the root is joined to its input net.
proc drop_east_clock_delay {root_name} {
    set block [ord::get_db_block]
    set input [[$block findInst $root_name] findITerm A]
    set net [$input getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![string match east_clock*delay* [$driver getName]] || [llength [$net getITerms]] != 2} { return 0 }
    set upstream [[$driver findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $input connect $upstream
    return 1
}

# Delay buffers in front of the root, taken out or added one at a time while the deviation falls.
# update is the script that brings parasitics up to date after a change.
proc balance_east_clock {east all root_name delay_cell update} {
    lassign [east_clock_deviation $east $all] worst slow fast
    puts [format "east clock branch before balancing: %+.1f ps at SS, %+.1f ps at FF" $slow $fast]
    set dropped 0
    while {[drop_east_clock_delay $root_name]} {
        eval $update
        lassign [east_clock_deviation $east $all] next
        if {$next < $worst - 0.5} {
            set worst $next
            incr dropped
            continue
        }
        insert_buffer -buffer_cell $delay_cell -load_pins [list [sta::find_pin $root_name/A]] \
            -buffer_name east_clock_balance_delay -net_name east_clock_balance
        eval $update
        break
    }
    set added 0
    if {!$dropped} {
        for {} {$added < 20} {incr added} {
            insert_buffer -buffer_cell $delay_cell -load_pins [list [sta::find_pin $root_name/A]] \
                -buffer_name east_clock_balance_delay -net_name east_clock_balance
            eval $update
            lassign [east_clock_deviation $east $all] next
            if {$next < $worst - 0.5} {
                set worst $next
                continue
            }
            drop_east_clock_delay $root_name
            eval $update
            break
        }
    }
    lassign [east_clock_deviation $east $all] worst slow fast
    puts [format "east clock branch balanced: %d delay buffers out, %d in, %+.1f ps at SS, %+.1f ps at FF" \
        $dropped $added $slow $fast]
}
