# Spoiled ECO slice for the ECO stage's own checks: FAULT names what is spoiled after the start is
# recorded. chain cuts a scan chain, clock moves a clock tree buffer by one site, grid drops a strap
# of the grid, and limit adds 251 cells.
source flow/scu_slice/setup.tcl
source flow/eco/eco.tcl
read_platform $vts
read_db $build_dir/final.odb
set block [ord::get_db_block]
set start [record_cells]
set start_frozen [frozen_parts]

switch $::env(FAULT) {
    chain {
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                [$inst findITerm SI] disconnect
                break
            }
        }
        check_scan_chains "spoiled"
    }
    clock {
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { set buffer [$term getInst] }
            }
            if {[info exists buffer]} break
        }
        lassign [$buffer getLocation] x y
        $buffer setLocation [expr {$x + 54}] $y
        check_frozen_parts $start_frozen
    }
    grid {
        set swire [lindex [[$block findNet VSS] getSWires] 0]
        odb::dbSBox_destroy [lindex [$swire getWires] end]
        check_frozen_parts $start_frozen
    }
    limit {
        set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
        for {set i 0} {$i < 251} {incr i} {
            set inst [odb::dbInst_create $block $master "spoil_$i"]
            $inst setLocation 0 0
            $inst setPlacementStatus PLACED
        }
        check_eco_limit $start 250
    }
}
puts "check passed a spoiled slice"
