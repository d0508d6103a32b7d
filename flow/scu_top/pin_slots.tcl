# Pin slots in the top's abstract

# The abstract blocks each layer that the top uses over its whole outline, the pins included, so a
# parent's router would count every wire onto a pin as touching the blockage, as the top's router
# did at the slice. On each pin layer the blockage is cut back from every edge that holds pins, to
# the pins' depth, and opened around each pin by a track and a half.
proc open_edge_slots {lef layer spacing} {
    set in [open $lef]
    set text [read $in]
    close $in

    # The layer's blockage over the outline
    set pattern "(OBS.*?LAYER $layer ;\\s+)RECT\\s+(\\S+) (\\S+) (\\S+) (\\S+) ;"
    if {![regexp $pattern $text match head x_low y_low x_high y_high]} { error "no $layer blockage in $lef" }

    # Signal and clock pin shapes on the layer, by the edge that they touch
    set edges [dict create west {} east {} south {} north {}]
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
                if {$pin eq "" || !$signal || $current_layer ne $layer} continue
                lassign [lrange $words 1 4] x1 y1 x2 y2
                set gaps [dict create west [expr {$x1 - $x_low}] east [expr {$x_high - $x2}] \
                    south [expr {$y1 - $y_low}] north [expr {$y_high - $y2}]]
                set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
                if {[dict get $gaps $edge] > 1.0} { error "pin $pin on $layer lies off the outline's edges" }
                switch $edge {
                    west  { dict lappend edges west [list $y1 $y2 [expr {$x2 - $x_low}]] }
                    east  { dict lappend edges east [list $y1 $y2 [expr {$x_high - $x1}]] }
                    south { dict lappend edges south [list $x1 $x2 [expr {$y2 - $y_low}]] }
                    north { dict lappend edges north [list $x1 $x2 [expr {$y_high - $y1}]] }
                }
            }
            END { if {[lindex $words 1] eq $pin} { set pin "" } }
            OBS { set pin "" }
        }
    }

    # Depth of the band along each edge
    set band {}
    set count 0
    foreach edge {west east south north} {
        set depth 0
        foreach shape [dict get $edges $edge] {
            set depth [expr {max($depth, [lindex $shape 2])}]
            incr count
        }
        dict set band $edge [expr {$depth > 0 ? $depth + $spacing : 0}]
    }
    if {!$count} { error "no pin on $layer in $lef" }

    # Inner blockage, then each band with its slots
    set inner_x_low [expr {$x_low + [dict get $band west]}]
    set inner_x_high [expr {$x_high - [dict get $band east]}]
    set inner_y_low [expr {$y_low + [dict get $band south]}]
    set inner_y_high [expr {$y_high - [dict get $band north]}]
    set rects [list [list $inner_x_low $inner_y_low $inner_x_high $inner_y_high]]
    foreach edge {west east south north} {
        if {[dict get $band $edge] == 0} continue
        switch $edge {
            west  { set along [list $y_low $y_high]; set across [list $x_low $inner_x_low] }
            east  { set along [list $y_low $y_high]; set across [list $inner_x_high $x_high] }
            south { set along [list $inner_x_low $inner_x_high]; set across [list $y_low $inner_y_low] }
            north { set along [list $inner_x_low $inner_x_high]; set across [list $inner_y_high $y_high] }
        }
        set position [lindex $along 0]
        set pieces {}
        foreach shape [lsort -real -index 0 [dict get $edges $edge]] {
            lassign $shape low high
            set slot_low [expr {$low - $spacing}]
            if {$slot_low > $position} { lappend pieces [list $position $slot_low] }
            set position [expr {max($position, $high + $spacing)}]
        }
        if {$position < [lindex $along 1]} { lappend pieces [list $position [lindex $along 1]] }
        foreach piece $pieces {
            lassign $piece low high
            lassign $across near far
            if {$edge in {west east}} {
                lappend rects [list $near $low $far $high]
            } else {
                lappend rects [list $low $near $high $far]
            }
        }
    }
    set lines [lmap rect $rects { format "RECT %.3f %.3f %.3f %.3f ;" {*}$rect }]
    set at [string first $match $text]
    set text [string replace $text $at [expr {$at + [string length $match] - 1}] "$head[join $lines "\n     "]"]

    set out [open $lef w]
    puts -nonewline $out $text
    close $out
    set cut {}
    foreach edge {west east south north} {
        if {[dict get $band $edge] > 0} { lappend cut $edge }
    }
    puts [format "pin slots: %d pins on %s, blockage cut back along %s" $count $layer [join $cut ", "]]
}
