# ============================================================================
# pin_order.tcl : signal pins by edge and position
# ============================================================================

read_db $::env(VIEW_DATABASE)

set block [ord::get_db_block]
set die [$block getDieArea]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# Edge of each pin
# A pin lies on the edge that its centre is nearest to. South and north pins
# are ordered from west to east, west and east pins from south to north.
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        south [expr {$y - [$die yMin]}] \
        north [expr {[$die yMax] - $y}] \
        west  [expr {$x - [$die xMin]}] \
        east  [expr {[$die xMax] - $x}]]
    set edge south
    foreach {side distance} $distances {
        if {$distance < [dict get $distances $edge]} {
            set edge $side
        }
    }
    set position [expr {$edge in {south north} ? $x : $y}]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    lappend rows [list $edge $position [$bterm getName] [$bterm getIoType] [$layer getName] $x $y]
}

# Table in edge order
set out [open $::env(VIEW_PIN_ORDER) w]
puts $out "edge,index,pin,direction,layer,x_um,y_um"
foreach edge {south east north west} {
    set index 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row side position name direction layer x y
        puts $out [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge $index $name $direction $layer \
                       [expr {$x / $microns}] [expr {$y / $microns}]]
        incr index
    }
}
close $out
puts "pin order of [llength $rows] pins written to $::env(VIEW_PIN_ORDER)"
