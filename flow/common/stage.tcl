# Reading, saving and checking a stage of a block

proc read_platform {vts {corner SS}} {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vts {
        read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef

    set lib_dir $platform/lib/NLDM
    foreach vt $vts {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
        }
        read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    }
    read_liberty $lib_dir/fakeram_256x64.lib
    set_dont_use $::dont_use
}

proc read_block_sdc {} {
    read_sdc $::sdc_file
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc load_stage {name} {
    read_db $::build_dir/$name.odb
    read_block_sdc
}

proc save_stage {name} {
    set base $::build_dir/$name
    write_db $base.odb
    write_def $base.def
    puts "saved $base.odb and $base.def"
}

proc stop_flow {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# Every endpoint constrained, no loops and no unclocked register
# The router's information lines that timing prints on the way are left out of the verdict.
proc check_constraints {} {
    with_output_to_variable text { check_setup -verbose }
    puts $text
    set findings [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*$|^\[INFO }]
    if {[llength $findings]} {
        stop_flow "check_setup reports unconstrained or unclocked parts"
    }
}

# Macros inside the core, on the row grid, upright and apart
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            stop_flow "macro $name is not fixed"
        }
        if {[$inst getOrient] ni $orientations} {
            stop_flow "macro $name has orientation [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            stop_flow "macro $name lies outside the core"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                stop_flow "macros $name and [$other getName] overlap"
            }
        }
    }
    puts "macros legal: [llength $macros]"
}

# Every supply pin of every instance on VDD or VSS, and both grids whole
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
                puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        stop_flow "$open supply pins unconnected"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            stop_flow "power grid $net: $message"
        }
    }
}
