# ============================================================================
# read_registers.tcl : read-data registers beside their macro pins
# ============================================================================

# Global placement pulls the read registers toward the compare stage at the
# channel mouth, so that the macro's output drives up to 0.9 mm of wire into
# its register. Each register is put beside its A_DOUT pin instead, in two
# rows just past the pin keep-out, with its tie cell, and held FIRM until
# the stitched design is legalized around it. The registers then drive the
# run to the mouth themselves.

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set pin_halo   [expr {int(round($::env(MACRO_PIN_HALO) * $dbu))}]
set first_row  [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set row_base   [lindex [$first_row getOrigin] 1]
set row_gap    [expr {int(round($::env(READ_REGISTER_GAP) * $dbu))}]

# Orientation of the rows by their height
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

proc snap_site {x} {
    expr {int(floor(double($x) / $::site_width)) * $::site_width}
}

# Tie cell that holds one input of a register, if it holds nothing else
proc own_tie {flop pin} {
    set iterm [$flop findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2} {
        return ""
    }
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst ne $flop && [string match $::env(TIE_CELLS) [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return ""
}

set placed 0
set ties 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $::env(MACRO_MASTER)} {
        continue
    }
    set box [$macro getBBox]
    set facing_south [expr {[$macro getOrient] eq "R0"}]

    # The two rows next to the pin edge, the nearer one first
    if {$facing_south} {
        set top [expr {[$box yMin] - $pin_halo - $row_gap}]
        set row [expr {int(floor(double($top - $row_base) / $row_height)) - 1}]
        set rows [list $row [expr {$row - 1}]]
    } else {
        set bottom [expr {[$box yMax] + $pin_halo + $row_gap}]
        set row [expr {int(ceil(double($bottom - $row_base) / $row_height))}]
        set rows [list $row [expr {$row + 1}]]
    }

    # Registers by pin position along the edge
    set entries {}
    foreach iterm [$macro getITerms] {
        if {![string match $::env(READ_DATA_PIN)* [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        foreach load [$net getITerms] {
            set flop [$load getInst]
            if {$flop ne $macro && [string match $::env(READ_REGISTERS) [$flop getName]]
                && [[$load getMTerm] getName] eq "D"} {
                lappend entries [list $pin_x $flop]
            }
        }
    }
    if {[llength $entries] == 0} {
        error "read registers: no register of [$macro getName] matches $::env(READ_REGISTERS)"
    }

    # Alternate rows, each cell centred on its pin and packed from the west
    set row_end [dict create 0 [$box xMin] 1 [$box xMin]]
    set index 0
    foreach entry [lsort -integer -index 0 $entries] {
        lassign $entry pin_x flop
        set lane [expr {$index % 2}]
        set width [[$flop getMaster] getWidth]
        set x [snap_site [expr {max($pin_x - $width / 2, [dict get $row_end $lane])}]]
        if {$x < [dict get $row_end $lane]} {
            incr x $site_width
        }
        set y [expr {$row_base + [lindex $rows $lane] * $row_height}]
        if {![dict exists $row_orient $y]} {
            error "read registers: no row at [expr {double($y) / $dbu}] um beside [$macro getName]"
        }
        $flop setOrient [dict get $row_orient $y]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        set end [expr {$x + $width}]
        set tie [own_tie $flop RESET_B]
        if {$tie ne ""} {
            $tie setOrient [dict get $row_orient $y]
            $tie setLocation $end $y
            $tie setPlacementStatus FIRM
            set end [expr {$end + [[$tie getMaster] getWidth]}]
            incr ties
        }
        if {$end > [$box xMax]} {
            error "read registers: [$macro getName] has no room for [$flop getName] along its pins"
        }
        dict set row_end $lane $end
        incr placed
        incr index
    }
}
puts "read registers: $placed registers and $ties tie cells placed beside their macro pins"
