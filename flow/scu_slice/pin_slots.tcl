# Pin slots in the slice's abstract

# The abstract blocks each layer that the slice uses over its whole outline, the pins included, so
# every wire that the top brings to a pin overlaps the blockage, and the top's router counted each
# as a short. The blockage on the pins' layer is cut back around each pin, up to the pins' depth,
# by a track and a half, since the router counted the layer's least spacing to a blockage as too
# close. Elsewhere along the edge it stays, because the slice's own wires run there.
proc open_pin_slots {lef layer spacing} {
    set in [open $lef]
    set text [read $in]
    close $in

    # Signal and clock pin shapes on the layer
    set pins {}
    set pin_top 0
    set pin ""
    set signal 0
    set current_layer ""
    foreach line [split $text "\n"] {
        set words [string map {; ""} [string trim $line]]
        switch -- [lindex $words 0] {
            PIN { set pin [lindex $words 1]; set signal 1 }
            USE { if {$pin ne "" && [lindex $words 1] in {POWER GROUND}} { set signal 0 } }
            LAYER { set current_layer [lindex $words 1] }
            RECT {
                if {$pin ne "" && $signal && $current_layer eq $layer} {
                    lassign [lrange $words 1 4] x1 y1 x2 y2
                    lappend pins [list $x1 $x2]
                    set pin_top [expr {max($pin_top, $y2)}]
                }
            }
            END { if {[lindex $words 1] eq $pin} { set pin "" } }
            OBS { set pin "" }
        }
    }
    if {![llength $pins]} { error "no pin on $layer in $lef" }

    # The layer's blockage over the outline
    set pattern "(OBS.*?LAYER $layer ;\\s+)RECT\\s+(\\S+) (\\S+) (\\S+) (\\S+) ;"
    if {![regexp $pattern $text match head x_low y_low x_high y_high]} { error "no $layer blockage in $lef" }
    set band_top [expr {$pin_top + $spacing}]
    set rects [list [format "RECT %.3f %.3f %.3f %.3f ;" $x_low $band_top $x_high $y_high]]
    set x $x_low
    foreach pin [lsort -real -index 0 $pins] {
        lassign $pin x1 x2
        set slot_low [expr {$x1 - $spacing}]
        if {$slot_low > $x} { lappend rects [format "RECT %.3f %.3f %.3f %.3f ;" $x $y_low $slot_low $band_top] }
        set x [expr {max($x, $x2 + $spacing)}]
    }
    if {$x < $x_high} { lappend rects [format "RECT %.3f %.3f %.3f %.3f ;" $x $y_low $x_high $band_top] }
    set text [string replace $text [string first $match $text] \
        [expr {[string first $match $text] + [string length $match] - 1}] "$head[join $rects "\n     "]"]

    set out [open $lef w]
    puts -nonewline $out $text
    close $out
    puts [format "pin slots: %d pins on %s, blockage cut back to %.3f um along the pin edge" [llength $pins] $layer $band_top]
}
