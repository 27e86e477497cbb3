# ============================================================================
# macro_hold.tcl : hold of the macro inputs on the routed layout
# ============================================================================

set corner $::env(HOLD_CORNER)
set libs [string toupper $corner]_LIB_FILES
foreach name [list HOLD_DATABASE HOLD_SDC HOLD_SPEF $libs] {
    foreach file $::env($name) {
        if {![file readable $file]} {
            error "macro_hold: $name names $file, which cannot be read"
        }
    }
}

foreach lib $::env($libs) {
    read_liberty $lib
}
read_db $::env(HOLD_DATABASE)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst hold path into every switching macro input
# ----------------------------------------------------------------------------

proc clock_arrival {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[sta::pin_direction $pin] eq "input" && [sta::is_clock $pin]} {
            return [get_property $pin arrival_min_rise]
        }
    }
    error "macro_hold: [get_full_name $instance] has no clock pin"
}

# Pin groups as the specification's hold table lists them
proc pin_group {name} {
    if {[regexp {/(A_DIN|A_ADDR|A_BM)\[} $name -> group]} {
        return $group
    }
    if {[regexp {/(A_MEN|A_WEN|A_REN)$} $name]} {
        return A_MEN/A_WEN/A_REN
    }
    return ""
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [sta::db_inst_to_sta $inst]
    }
}
if {[llength $macros] == 0} {
    error "macro_hold: the layout has no macro"
}
set rows {}
foreach macro $macros {
    set capture [clock_arrival $macro]
    foreach pin [get_pins -of_objects $macro] {
        set group [pin_group [get_full_name $pin]]
        if {$group eq "" || [sta::pin_direction $pin] ne "input"} {
            continue
        }
        set path_end [lindex [find_timing_paths -to $pin -path_delay min] 0]
        if {$path_end eq ""} {
            continue
        }
        set points [$path_end points]
        set start [[lindex $points 0] pin]
        if {[$start is_top_level_port]} {
            continue
        }
        set launch [clock_arrival [$start instance]]
        set delay [expr {[[lindex $points end] arrival] * 1e9 - $launch}]
        set cells 0
        set delay_cells {}
        foreach point [lrange $points 1 end] {
            set point_pin [$point pin]
            if {[sta::pin_direction $point_pin] ne "output"} {
                continue
            }
            incr cells
            set instance [get_full_name [$point_pin instance]]
            set master [get_property [$point_pin instance] ref_name]
            if {[string match hold* $instance] || [string match *dlygate* $master]} {
                lappend delay_cells $instance
            }
        }
        lappend rows [list $group [expr {[$path_end slack] * 1e9}] $delay [expr {$launch - $capture}] \
            [expr {[$path_end margin] * 1e9}] $cells $delay_cells]
    }
}
if {[llength $rows] == 0} {
    error "macro_hold: no hold path reaches a macro input"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Least, middle and largest value
proc spread {values} {
    set sorted [lsort -real $values]
    format "%6.3f %6.3f %6.3f" [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]
}

set report [open $::env(HOLD_REPORT) w]
puts $report "Hold into the macro inputs at the $corner corner, func mode, worst path of"
puts $report "each pin. Each column gives the least, middle and largest value over the"
puts $report "pins, in ns. Lead is the launching register's clock arrival less the"
puts $report "macro's. Hold is the Liberty hold time at the path's slews. Delay runs"
puts $report "from the launching clock pin to the macro pin. Cells counts the cells"
puts $report "after the launching flop, and the last column the pins whose path holds"
puts $report "a hold repair cell or a dlygate cell, with the number of distinct cells."
puts $report ""
puts $report [format "%-18s %5s  %-20s  %-20s  %-20s  %-20s  %-14s  %s" Pins Count \
    Slack Delay Lead Hold Cells "Delay cells"]
foreach group {A_DIN A_BM A_ADDR A_MEN/A_WEN/A_REN} {
    set columns {{} {} {} {} {}}
    set pins_with 0
    set delay_cells {}
    foreach row $rows {
        if {[lindex $row 0] ne $group} {
            continue
        }
        foreach index {0 1 2 3 4} {
            lset columns $index [concat [lindex $columns $index] [lindex $row [expr {$index + 1}]]]
        }
        if {[llength [lindex $row 6]] > 0} {
            incr pins_with
            lappend delay_cells {*}[lindex $row 6]
        }
    }
    if {[llength [lindex $columns 0]] == 0} {
        puts $report [format "%-18s %5d" $group 0]
        continue
    }
    lassign $columns slack delay lead hold cells
    set counts [lsort -integer $cells]
    puts $report [format "%-18s %5d  %s  %s  %s  %s  %4d %4d %4d  %d pins, %d cells" $group [llength $slack] \
        [spread $slack] [spread $delay] [spread $lead] [spread $hold] \
        [lindex $counts 0] [lindex $counts [expr {[llength $counts] / 2}]] [lindex $counts end] $pins_with [llength [lsort -unique $delay_cells]]]
}
close $report
puts "macro_hold: wrote $::env(HOLD_REPORT)"
