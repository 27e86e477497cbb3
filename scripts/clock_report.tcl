# ============================================================================
# clock_report.tcl : insertion delay and skew of the core clock
# ============================================================================

# Settings come from the environment: CLOCK_NAME, CLOCK_STAGE, CLOCK_CORNERS,
# CLOCK_INSERTION_LIMIT, CLOCK_SKEW_LIMIT, CLOCK_LIST_LENGTH and CLOCK_REPORT.

source $::env(FLOW_DIR)/common.tcl

set clock_name $::env(CLOCK_NAME)
set stage      $::env(CLOCK_STAGE)
set corners    $::env(CLOCK_CORNERS)
set failures   {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

load_stage $stage
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# A routed database is timed with the parasitics that sign-off extracted,
# one file for each corner. Otherwise a database after global routing keeps
# its guides, which give better wire estimates than the placement.
set guided_nets 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
        incr guided_nets
    }
}
if {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
    foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
        set spef $::env(CLOCK_SPEF_DIR)/$name.spef
        if {![file exists $spef]} {
            error "clock: $spef is missing"
        }
        read_spef -corner $corner $spef
    }
    set parasitics "extracted by sign-off, read from $::env(CLOCK_SPEF_DIR)"
} elseif {$guided_nets > 0} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global route ($guided_nets nets)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Walk the clock network from its port through buffers, inverters and clock
# gates. Every other input reached is a sink. Database names escape the
# brackets that the timer's names keep, so the escapes are removed.
proc is_clock_path_cell {master} {
    set name [$master getName]
    return [expr {[$master findMTerm GCLK] ne "NULL"
                  || [string match $::env(BUFFER_CELLS) $name]
                  || [string match $::env(INVERTER_CELLS) $name]}]
}

set clock_port [$block findBTerm $clock_name]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "clock: no port $clock_name with a net"
}
set root_net   [$clock_port getNet]
set open_nets  [list $root_net]
set seen_nets  [dict create [$root_net getName] 1]
set tree_cells 0
set root_sinks 0
set sinks      [dict create]
while {[llength $open_nets] > 0} {
    set open_nets [lassign $open_nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_clock_path_cell [$inst getMaster]]} {
            incr tree_cells
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen_nets [$next getName]]} {
                    dict set seen_nets [$next getName] 1
                    lappend open_nets $next
                }
            }
            continue
        }
        set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
        set box [$iterm getBBox]
        dict set sinks $name [dict create \
            macro [[$inst getMaster] isBlock] \
            x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
            y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
        if {$net eq $root_net} {
            incr root_sinks
        }
    }
}

# The timer's register clock pins of the clock must be exactly the sinks found.
set timer_pins [dict create]
foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    dict set timer_pins [get_full_name $pin] $pin
}
set unclocked {}
dict for {name sink} $sinks {
    if {![dict exists $timer_pins $name]} {
        lappend unclocked $name
    }
}
set unreached {}
dict for {name pin} $timer_pins {
    if {![dict exists $sinks $name]} {
        lappend unreached $name
    }
}
if {[llength $unclocked] > 0} {
    fail "sinks: [llength $unclocked] pins on the $clock_name network are no register clock pins, such as [lindex $unclocked 0]"
}
if {[llength $unreached] > 0} {
    fail "sinks: [llength $unreached] register clock pins of $clock_name lie off its network, such as [lindex $unreached 0]"
}
if {[dict size $sinks] == 0} {
    fail "sinks: none found on $clock_name"
}

# Every macro of the design must be among the sinks.
set macros_placed 0
set macros_clocked [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros_placed
    }
}
dict for {name sink} $sinks {
    if {[dict get $sink macro]} {
        dict set macros_clocked [file dirname $name] 1
    }
}
if {[dict size $macros_clocked] != $macros_placed} {
    fail "sinks: [dict size $macros_clocked] of $macros_placed macros are clocked by $clock_name"
}

# A built tree leaves no sink on the net of the clock port.
if {$root_sinks > 0 || $tree_cells == 0} {
    fail "tree: $root_sinks sinks on the root net $clock_name and $tree_cells tree cells, so no tree is built"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Late arrival of the rising clock edge at the rising edge of each sink, with
# the late derate of the constraints.
set defined_corners {}
foreach scene [get_scenes] {
    lappend defined_corners [get_name $scene]
}
set arrivals [dict create]
foreach corner $corners {
    if {$corner ni $defined_corners} {
        fail "corners: $corner is not defined, only $defined_corners"
        continue
    }
    set missing 0
    dict for {name sink} $sinks {
        if {![dict exists $timer_pins $name]} {
            incr missing
            continue
        }
        tee -variable text -quiet [list report_arrival -scene $corner -digits 4 [dict get $timer_pins $name]]
        if {[regexp "\\($clock_name \\^\\) r (\[0-9.eE+-\]+):(\[0-9.eE+-\]+)" $text -> early late]} {
            dict set arrivals $corner $name $late
        } else {
            incr missing
        }
    }
    if {$missing > 0} {
        fail "arrivals: $missing sinks have no arrival at the $corner corner"
    }
    if {![dict exists $arrivals $corner]} {
        fail "arrivals: no sink measured at the $corner corner"
    }
}

if {[dict size $arrivals] == 0} {
    fail "corners: none measured of '$corners'"
}

# ----------------------------------------------------------------------------
# Figures and limits
# ----------------------------------------------------------------------------

set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit      $::env(CLOCK_SKEW_LIMIT)
set groups          {all macros registers}

proc spread {corner group} {
    set values {}
    dict for {name late} [dict get $::arrivals $corner] {
        set macro [dict get $::sinks $name macro]
        if {$group eq "all" || ($group eq "macros") == $macro} {
            lappend values $late
        }
    }
    if {[llength $values] == 0} {
        return {}
    }
    set values [lsort -real $values]
    return [list [llength $values] [lindex $values 0] [lindex $values end]]
}

set figures [dict create]
foreach corner [dict keys $arrivals] {
    foreach group $groups {
        set result [spread $corner $group]
        if {$result eq ""} {
            fail "arrivals: no $group sink measured at the $corner corner"
            continue
        }
        lassign $result count earliest latest
        dict set figures $corner $group [dict create count $count min $earliest max $latest \
            skew [expr {$latest - $earliest}]]
    }
    if {![dict exists $figures $corner all]} {
        continue
    }
    set total [dict get $figures $corner all]
    if {[dict get $total count] != [dict size $sinks]} {
        fail "arrivals: [dict get $total count] of [dict size $sinks] sinks measured at the $corner corner"
    }
    if {[dict get $total max] > $insertion_limit} {
        fail [format "%s insertion delay %.3f ns over the limit of %.3f ns" $corner [dict get $total max] $insertion_limit]
    }
    if {[dict get $total skew] > $skew_limit} {
        fail [format "%s skew %.3f ns over the limit of %.3f ns" $corner [dict get $total skew] $skew_limit]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report_file $::env(CLOCK_REPORT)
set list_length $::env(CLOCK_LIST_LENGTH)
set rule [string repeat = 76]
set out [open $report_file w]

puts $out "# $rule"
puts $out "# [file tail $report_file] : insertion delay and skew of $clock_name"
puts $out "# $rule"
puts $out ""
puts $out "Written by scripts/clock_report.tcl from $stage.odb."
puts $out "Arrivals are late arrivals of the rising edge of $clock_name from its port to"
puts $out "each sink's clock pin, with propagated clocks and the port driver and late"
puts $out "derates of the constraints. Parasitics are $parasitics."
puts $out "The clock path inside a macro is not counted."
puts $out ""
puts $out "The figures of each corner are listed below for every sink, the macro clock"
puts $out "pins and the registers. The limits (insertion delay/skew) apply over every sink."
puts $out ""
puts $out [format "%-10s %-10s %6s %9s %9s %9s %9s  %s" corner group sinks "min (ns)" "max (ns)" "skew (ns)" limits result]
foreach corner [dict keys $figures] {
    foreach group $groups {
        if {![dict exists $figures $corner $group]} {
            continue
        }
        set figure [dict get $figures $corner $group]
        set limits "."
        set result "."
        if {$group eq "all"} {
            set limits [format "%.2f/%.2f" $insertion_limit $skew_limit]
            set result [expr {[dict get $figure max] <= $insertion_limit && [dict get $figure skew] <= $skew_limit
                              ? "pass" : "FAIL"}]
        }
        puts $out [format "%-10s %-10s %6d %9.3f %9.3f %9.3f %9s  %s" $corner $group \
            [dict get $figure count] [dict get $figure min] [dict get $figure max] [dict get $figure skew] $limits $result]
    }
}

# Latest and earliest sinks
foreach corner [dict keys $arrivals] {
    set ranked [lsort -real -stride 2 -index 1 [dict get $arrivals $corner]]
    set count [expr {min($list_length, [llength $ranked] / 2)}]
    set latest {}
    foreach {late name} [lreverse [lrange $ranked end-[expr {2 * $count - 1}] end]] {
        lappend latest $name $late
    }
    set earliest [lrange $ranked 0 [expr {2 * $count - 1}]]
    foreach {order pairs} [list latest $latest earliest $earliest] {
        puts $out ""
        puts $out "The $count $order sinks at the $corner corner are listed below."
        puts $out ""
        puts $out [format "%-58s %8s %8s[string repeat { %8s} [llength $corners]]" sink "x (um)" "y (um)" {*}$corners]
        set rank 0
        foreach {name late} $pairs {
            incr rank
            set columns {}
            foreach other $corners {
                if {[dict exists $arrivals $other $name]} {
                    lappend columns [format "%.3f" [dict get $arrivals $other $name]]
                } else {
                    lappend columns "."
                }
            }
            set sink [dict get $sinks $name]
            puts $out [format "%-58s %8.1f %8.1f[string repeat { %8s} [llength $corners]]" \
                $name [dict get $sink x] [dict get $sink y] {*}$columns]
            dict set figures $corner $order $rank [list $name $late]
        }
    }
}

# Lines for scripts
puts $out ""
foreach corner [dict keys $figures] {
    foreach group $groups {
        if {![dict exists $figures $corner $group]} {
            continue
        }
        set prefix [expr {$group eq "all" ? "" : "${group}_"}]
        set figure [dict get $figures $corner $group]
        puts $out [format "CLOCK %s %ssinks %d" $corner $prefix [dict get $figure count]]
        puts $out [format "CLOCK %s %sinsertion_min_ns %.3f" $corner $prefix [dict get $figure min]]
        puts $out [format "CLOCK %s %sinsertion_max_ns %.3f" $corner $prefix [dict get $figure max]]
        puts $out [format "CLOCK %s %sskew_ns %.3f" $corner $prefix [dict get $figure skew]]
    }
    foreach order {latest earliest} {
        if {![dict exists $figures $corner $order]} {
            continue
        }
        dict for {rank entry} [dict get $figures $corner $order] {
            puts $out [format "CLOCK %s %s_%d_ns %.3f %s" $corner $order $rank [lindex $entry 1] [lindex $entry 0]]
        }
    }
}
puts $out [format "CLOCK limit insertion_max_ns %.3f" $insertion_limit]
puts $out [format "CLOCK limit skew_ns %.3f" $skew_limit]
foreach message $failures {
    puts $out "CLOCK fail $message"
}
puts $out "CLOCK result [expr {[llength $failures] == 0 ? "pass" : "FAIL"}]"
close $out

if {[llength $failures] > 0} {
    error "clock: [llength $failures] checks failed, see $report_file"
}
puts "clock: $clock_name meets its limits at $corners, see $report_file"
