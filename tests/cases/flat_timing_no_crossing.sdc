# The functional constraints with every path through a slice's functional pins false, so that no
# functional path crosses the slice boundary
source constraints/scu_top.func.sdc
set functional_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == scu_slice" *]] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {$port ne "geo_clk" && ![string match scan_* $port]} { lappend functional_pins $pin }
}
set_false_path -through $functional_pins
