# Synthesis of one level
# gatesyn tools/synth.tcl -top T -out DIR -sdc FILE [-vt "RVT LVT"] [-effort medium] [-figures "NAME VALUE"] [-blackbox M].. [-lib FILE].. [-threads N] FILES..
set options {-vt {RVT LVT} -effort medium -figures {} -threads 4 -blackbox {} -lib {}}
set sources {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -blackbox - -lib { dict lappend options $word [lindex $argv [incr i]] }
        -top - -out - -sdc - -vt - -effort - -figures - -threads { dict set options $word [lindex $argv [incr i]] }
        default { lappend sources $word }
    }
}
set top [dict get $options -top]
set out_dir [dict get $options -out]
file mkdir $out_dir
set_thread_count [dict get $options -threads]

# Libraries, SS corner
# The first Vt named gives the units. The SRAM's view is read last because it is in ns.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt [dict get $options -vt] {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib
foreach lib [dict get $options -lib] {
    read_liberty $lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# Cells left out
# DFFHQx4 has no scan twin, so every flop maps to DFFHQNx* and the layout swaps it for SDFH.
# Scan flops and clock gates come only from the layout and from the RTL's own wrappers.
set_dont_use {
    DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set blackboxes {}
foreach module [dict get $options -blackbox] { lappend blackboxes -blackbox $module }
read_rtl -top $top {*}$blackboxes {*}$sources
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Build
if {[llength [dict get $options -figures]]} {
    set_layout_estimate -figures [dict get $options -figures]
}
synthesize -effort [dict get $options -effort] -stages $out_dir/stages
report_results
report_checks -path_count 5
report_cell_usage -flat
write_netlist $out_dir/synth.v
