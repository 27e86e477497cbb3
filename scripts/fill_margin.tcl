# ============================================================================
# fill_margin.tcl : slack against added wire capacitance
# ============================================================================

foreach name {FILL_DATABASE FILL_SDC FILL_SLOW_SPEF FILL_FAST_SPEF SLOW_LIB_FILES FAST_LIB_FILES} {
    foreach file $::env($name) {
        if {![file readable $file]} {
            error "fill_margin: $name names $file, which cannot be read"
        }
    }
}
file mkdir $::env(FILL_WORK)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(FILL_DATABASE)

# ----------------------------------------------------------------------------
# Scaled parasitics
# ----------------------------------------------------------------------------

# Each corner's extraction is held in memory with its own capacitance unit.
# A scale writes a copy whose unit is raised by that many percent, which
# scales every ground and coupling capacitance of every wire alike.
foreach corner {slow fast} {
    set spef [open $::env(FILL_[string toupper $corner]_SPEF)]
    set text($corner) [read $spef]
    close $spef
    if {![regexp {\*C_UNIT ([0-9.eE+-]+) PF} $text($corner) -> unit($corner)]} {
        error "fill_margin: the $corner parasitics have no C_UNIT line in PF"
    }
}

proc read_scaled {percent} {
    foreach corner {slow fast} {
        set scaled [expr {$::unit($corner) * (1.0 + $percent / 100.0)}]
        set file $::env(FILL_WORK)/$corner.spef
        set spef [open $file w]
        puts -nonewline $spef [regsub {\*C_UNIT [0-9.eE+-]+ PF} $::text($corner) "*C_UNIT $scaled PF"]
        close $spef
        read_spef -corner $corner $file
    }
}

read_scaled 0
set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack at each scale
# ----------------------------------------------------------------------------

# One path comes back for each path group, and the worst of them counts.
proc worst {corner side} {
    set found {}
    foreach path_end [find_timing_paths -corner $corner -path_delay $side] {
        lappend found [list [expr {[$path_end slack] * 1e9}] [get_full_name [$path_end pin]]]
    }
    if {[llength $found] == 0} {
        error "fill_margin: no $side path at the $corner corner"
    }
    lindex [lsort -real -index 0 $found] 0
}

proc slacks {percent} {
    read_scaled $percent
    list {*}[worst slow max] {*}[worst fast min] [lindex [worst slow min] 0]
}

set rows {}
foreach percent $::env(FILL_SCALES) {
    lappend rows [list $percent {*}[slacks $percent]]
}

# The added capacitance at which a slack reaches zero, by bisection to
# 0.5%, or the search limit if it never does
proc zero_crossing {index} {
    set limit $::env(FILL_SEARCH_LIMIT)
    if {[lindex [slacks 0] $index] <= 0} {
        return 0
    }
    if {[lindex [slacks $limit] $index] > 0} {
        return "above $limit"
    }
    set low 0.0
    set high $limit
    while {$high - $low > 0.5} {
        set middle [expr {($low + $high) / 2.0}]
        if {[lindex [slacks $middle] $index] > 0} {
            set low $middle
        } else {
            set high $middle
        }
    }
    format %.1f [expr {($low + $high) / 2.0}]
}

set setup_zero [zero_crossing 0]
set hold_zero [zero_crossing 2]

set report [open $::env(FILL_REPORT) w]
puts $report "Worst slack of the func mode with the wire capacitance raised by the given"
puts $report "share over the extracted parasitics (C_UNIT slow $unit(slow), fast $unit(fast))."
puts $report ""
puts $report [format "%-9s %-10s %-10s %-10s  %-s" "Added C" "Setup slow" "Hold fast" "Hold slow" "Worst setup / hold endpoint"]
foreach row $rows {
    lassign $row percent setup setup_end hold hold_end slow_hold
    puts $report [format "%-9s %10.3f %10.3f %10.3f  %s / %s" "$percent%" $setup $hold $slow_hold $setup_end $hold_end]
}
puts $report ""
puts $report "setup slack reaches zero at $setup_zero% added capacitance"
puts $report "fast hold slack reaches zero at $hold_zero% added capacitance"
close $report
file delete $::env(FILL_WORK)/slow.spef $::env(FILL_WORK)/fast.spef
puts "fill_margin: wrote $::env(FILL_REPORT)"
