# SLVT share of one level's own standard cells
# Environment: LEVEL, and either DB (a database) or NETLIST and DESIGN (a netlist, linked against
# the platform's LEFs and SLICE_LEF if given)

set level $::env(LEVEL)
set limit_pct 28.0

if {[info exists ::env(DB)]} {
    set input $::env(DB)
    read_db $input
} else {
    set input $::env(NETLIST)
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    if {[info exists ::env(SLICE_LEF)]} { read_lef $::env(SLICE_LEF) }
    read_verilog $input
    link_design $::env(DESIGN)
}

# Count by master class
# Fill, decap and tap cells carry no logic and are left out, as are the SRAMs and the hardened
# slices, which count at their own level. What remains is the placed cell count of sign-off.
set counted 0
set slvt 0
set left_out [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
        dict incr left_out $type
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        puts "FAIL slvt $level: [$inst getName] is a [$master getName], which names no threshold flavour"
        exit 1
    }
    incr counted
    if {$flavour eq "SL"} { incr slvt }
}

set names {CORE_SPACER {fill and decap} CORE_WELLTAP tap BLOCK macros}
set kinds {}
dict for {type count} $left_out {
    set name [expr {[dict exists $names $type] ? [dict get $names $type] : "class $type"}]
    lappend kinds "$name $count"
}
set skipped [expr {[llength $kinds] ? [join $kinds ", "] : "nothing"}]
if {$counted == 0} {
    puts "FAIL slvt $level: no standard cell in $input"
    exit 1
}
set share [expr {100.0 * $slvt / $counted}]
set figures [format "%d of %d standard cells are SLVT (%.2f%%, at most %.0f%%); left out: %s" \
    $slvt $counted $share $limit_pct $skipped]
if {$share > $limit_pct} {
    puts "FAIL slvt $level: $figures"
    exit 1
}
puts "PASS slvt $level: $figures"
