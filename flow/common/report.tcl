# Placed and later timing reports of a block

proc report_stage {name} {
    group_path -name in2reg -from [all_inputs]
    group_path -name reg2out -to [all_outputs]
    set sram_names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend sram_names [$inst getName] }
    }
    if {[llength $sram_names]} {
        set srams [get_cells $sram_names]
        group_path -name to_sram -to [get_pins -of_objects $srams -filter "direction == input"]
        group_path -name from_sram -from $srams
    }

    puts "== $name: setup"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_checks -path_delay max -group_path_count 1 -format end
    report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1
    puts "== $name: hold"
    report_worst_slack -min -digits 1
    report_checks -path_delay min -group_path_count 1 -format end
    puts "== $name: design"
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set count 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        incr count
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
    }
    puts [format "cells %d, SLVT %d (%.1f%%)" $count $slvt [expr {100.0 * $slvt / $count}]]
}
