# Terms of the credit input's setup slack at SS in one reading, for run 12
# Environment: READING (flat or views), TOP_NETLIST, TOP_SPEF, SDC, PLATFORM_DIR, and SLICE_NETLIST
# with SLICE_SPEF (flat) or SLICE_LIB (views); SEQ_DIR for other sequential views, SPEF_FIRST=1 to
# read the parasitics before the SDC as well as after it

set reading $::env(READING)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set seq_dir [expr {[info exists ::env(SEQ_DIR)] ? $::env(SEQ_DIR) : $lib_dir}]
set spef_first [expr {[info exists ::env(SPEF_FIRST)] ? $::env(SPEF_FIRST) : 0}]
puts "reading $reading, top spef $::env(TOP_SPEF), seq $seq_dir, spef first $spef_first"

# Libraries and netlists
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $seq_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib
if {$reading eq "views"} { read_liberty $::env(SLICE_LIB) }
read_verilog $::env(TOP_NETLIST)
if {$reading eq "flat"} { read_verilog $::env(SLICE_NETLIST) }
link_design scu_top
set slice_names [lmap slice [get_cells -filter "ref_name == scu_slice" *] { get_full_name $slice }]

# Constraints and parasitics
proc parasitics {} {
    read_spef $::env(TOP_SPEF)
    if {$::reading eq "flat"} {
        foreach name $::slice_names { read_spef -path $name $::env(SLICE_SPEF) }
    }
}
if {$spef_first} parasitics
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
parasitics

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
proc owner {name} {
    foreach slice $::slice_names { if {[string first "$slice/" $name] == 0} { return slice } }
    return top
}
proc arrivals {pin} {
    format "early %.2f late %.2f" [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# Reference pin that the SDC chose
foreach key [array names ::clock_arrival::chosen] {
    puts "chosen $key: [arrivals $::clock_arrival::chosen($key)]"
}

# Registers in the mean, and the nearest one once the parasitics are in
lassign [::clock_arrival::measure geo_clk] name pins means
set groups {}
dict for {pin corners} $pins {
    set kind [expr {[get_property [$pin instance] ref_name] eq "fakeram_256x64" ? "sram" : [owner [get_full_name $pin]]}]
    dict lappend groups $kind [lindex $corners 1]
}
dict for {kind values} $groups {
    puts [format "sinks %s: %d, mean %s ps" $kind [llength $values] [ps [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]]
}
puts "mean now: [dict map {corner time} $means { ps $time }]"
set nearest [lindex [at_mean_arrival geo_clk] end]
puts "nearest now: [get_full_name $nearest] [arrivals $nearest]"

# Reference pins of the other readings
foreach name {u_front.g_convert[0].u_convert.out_floor[20]$_DFF_P_/CLK gen_slice[2].u_slice/u_regs.active[0][17]$_SDFFE_PP0P_/CLK
              gen_slice[0].u_slice/u_writer.word_map[259]$_SDFFE_PP0P_/CLK} {
    set probe [get_pins -quiet $name]
    if {[llength $probe]} { puts "probe $name: [arrivals $probe]" }
}

# The path and its capture clock
report_checks -from [get_ports {e_rep_credit[0]}] -to [get_pins {u_replay_seq.credits[3]$_SDFF_PP0_/D}] \
    -format full_clock_expanded -digits 4
puts "capture clock pin: [arrivals [get_pins {u_replay_seq.credits[3]$_SDFF_PP0_/CLK}]]"
