# ============================================================================
# stash_box.tcl : stash flop extent and its worst setup paths
# ============================================================================

foreach name {STASH_DATABASE STASH_SPEF STASH_SDC SLOW_LIB_FILES} {
    foreach file $::env($name) {
        if {![file readable $file]} {
            error "stash_box: $name names $file, which cannot be read"
        }
    }
}
set pattern $::env(STASH_PATTERN)
set count   $::env(STASH_PATH_COUNT)

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STASH_DATABASE)
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Flop extent
# ----------------------------------------------------------------------------

# The unit of an instance is the first level of its name, or the first two
# inside a way
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(g_[^.]+\.u_[^.]+|[^.]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
set stash_names {}
set stash_xs {}
set stash_ys {}
array set unit_sum {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set unit [unit_of [$inst getName]]
    if {![info exists unit_sum($unit)]} {
        set unit_sum($unit) {0 0.0 0.0}
    }
    lassign $unit_sum($unit) n sx sy
    set unit_sum($unit) [list [incr n] [expr {$sx + $x}] [expr {$sy + $y}]]
    if {![string match $pattern [$inst getName]]} {
        continue
    }
    lappend stash_names [$inst getName]
    lappend stash_xs $x
    lappend stash_ys $y
    set x0 [expr {min($x0, [$box xMin] / double($micron))}]
    set y0 [expr {min($y0, [$box yMin] / double($micron))}]
    set x1 [expr {max($x1, [$box xMax] / double($micron))}]
    set y1 [expr {max($y1, [$box yMax] / double($micron))}]
}
if {[llength $stash_names] == 0} {
    error "stash_box: no flop matches $pattern"
}

set report [open $::env(STASH_REPORT) w]
puts $report [format "%-22s %d (%s)" "flops" [llength $stash_names] $pattern]
puts $report [format "%-22s (%.2f, %.2f) to (%.2f, %.2f) um, %.2f x %.2f um" "extent" \
    $x0 $y0 $x1 $y1 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
set xs [lsort -real $stash_xs]
set ys [lsort -real $stash_ys]
set low [expr {int(0.1 * [llength $xs])}]
set high [expr {int(0.9 * [llength $xs]) - 1}]
puts $report [format "%-22s x %.2f to %.2f um, y %.2f to %.2f um" "middle 80% of flops" \
    [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
puts $report [format "%-22s (%.2f, %.2f) um" "centroid" \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

# ----------------------------------------------------------------------------
# Worst setup paths into and out of the stash
# ----------------------------------------------------------------------------

read_spef $::env(STASH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STASH_SDC)
set_propagated_clock [all_clocks]
set stash_cells [get_cells $stash_names]

proc location {pin} {
    if {[$pin is_top_level_port]} {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
        lassign [$bterm getFirstPinLocation] found x y
        return [list $x $y]
    }
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Data delay from the launching clock pin, or from the input port
proc data_delay {path_end} {
    set points [$path_end points]
    set start [[lindex $points 0] pin]
    set launch 0.0
    if {![$start is_top_level_port]} {
        foreach pin [get_pins -of_objects [$start instance]] {
            if {[sta::pin_direction $pin] eq "input" && [sta::is_clock $pin]} {
                set launch [expr {[get_property $pin arrival_max_rise] * 1e-9}]
            }
        }
    }
    expr {[[lindex $points end] arrival] - $launch}
}

# Slack, data delay, net delay and length of one path, with its ends
proc path_figures {path_end} {
    set points [$path_end points]
    set start [[lindex $points 0] pin]
    set end [[lindex $points end] pin]
    set delay [data_delay $path_end]
    set net 0.0
    set length 0
    set previous ""
    foreach point $points {
        set pin [$point pin]
        lassign [location $pin] x y
        if {$previous ne ""} {
            lassign $previous pin_before arrival_before x_before y_before
            if {[sta::pin_direction $pin] eq "input" && ![$pin is_top_level_port]} {
                set net [expr {$net + [$point arrival] - $arrival_before}]
            }
            incr length [expr {abs($x - $x_before) + abs($y - $y_before)}]
        }
        set previous [list $pin [$point arrival] $x $y]
    }
    list [$path_end slack] $delay $net [expr {$length / double($::micron)}] \
        [get_full_name $start] [get_full_name $end]
}

proc is_stash {pin} {
    expr {![$pin is_top_level_port] && [string match $::pattern [get_full_name [$pin instance]]]}
}

# One path for each endpoint, worst first, sorted into three directions
set found {}
foreach {side objects} [list -to $stash_cells -from $stash_cells] {
    foreach path_end [find_timing_paths $side $objects -path_delay max -group_path_count 2000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$path_end path_group_name] ne "clk" || ![$path_end is_check]} {
            continue
        }
        set points [$path_end points]
        set from_stash [is_stash [[lindex $points 0] pin]]
        set to_stash [is_stash [[lindex $points end] pin]]
        set direction [expr {$from_stash ? ($to_stash ? "within" : "out of") : "into"}]
        set key "[get_full_name [[lindex $points 0] pin]] [get_full_name [[lindex $points end] pin]]"
        if {![dict exists $found $key]} {
            dict set found $key [list $direction {*}[path_figures $path_end]]
        }
    }
}

# Wire share: the same ends timed again with every wire's R and C scaled
# to nothing, so that only the pins load the cells
set spef [open $::env(STASH_SPEF)]
set text [read $spef]
close $spef
if {![regsub {\*C_UNIT ([0-9.eE+-]+) PF} $text {*C_UNIT 1e-9 PF} text] ||
    ![regsub {\*R_UNIT ([0-9.eE+-]+) OHM} $text {*R_UNIT 1e-9 OHM} text]} {
    error "stash_box: $::env(STASH_SPEF) has no C_UNIT or R_UNIT line"
}
set bare_spef [file rootname $::env(STASH_REPORT)]_bare.spef
set spef [open $bare_spef w]
puts -nonewline $spef $text
close $spef
unset text

set rows {}
dict for {key figures} $found {
    lappend rows $figures
}
set rows [lsort -real -index 1 $rows]

set chosen {}
foreach direction {into "out of" within} {
    set taken 0
    foreach row $rows {
        if {[lindex $row 0] eq $direction && $taken < $count} {
            lappend chosen $row
            incr taken
        }
    }
}

read_spef $bare_spef
file delete $bare_spef
set lines {}
foreach row $chosen {
    lassign $row direction slack delay net length start end
    set from [expr {[get_ports -quiet $start] ne "" ? [get_ports $start] : [[get_pins $start] instance]}]
    set bare [lindex [find_timing_paths -from $from -to [get_pins $end] -path_delay max] 0]
    if {$bare eq ""} {
        error "stash_box: no path from $start to $end without wires"
    }
    set bare_delay [data_delay $bare]
    set share [expr {100.0 * ($delay - $bare_delay) / $delay}]
    lappend lines [format "%-7s %7.3f %7.3f %7.3f %5.1f %7.0f  %s -> %s" $direction \
        [expr {$slack * 1e9}] [expr {$delay * 1e9}] [expr {$net * 1e9}] $share $length $start $end]
}

puts $report ""
puts $report "Worst setup paths of clk, one an endpoint, slow corner, func mode, with the"
puts $report "given parasitics. Delay is the data path from the launching clock pin. Net"
puts $report "is the RC delay of the wires alone. Wire % is the share of the delay that"
puts $report "goes when every wire's R and C are scaled to nothing. Length is the"
puts $report "Manhattan length through the cells of the path."
puts $report ""
puts $report [format "%-7s %7s %7s %7s %5s %7s  %s" "Path" "Slack" "Delay" "Net" "Wire%" "Length" "Startpoint -> endpoint"]
puts $report [join $lines \n]

# Flop centroids of every unit
puts $report ""
puts $report [format "%-22s %6s %9s %9s" "Unit" "Flops" "x (um)" "y (um)"]
foreach unit [lsort -dictionary [array names unit_sum]] {
    lassign $unit_sum($unit) n sx sy
    puts $report [format "%-22s %6d %9.2f %9.2f" $unit $n [expr {$sx / $n}] [expr {$sy / $n}]]
}
close $report
puts "stash_box: wrote $::env(STASH_REPORT)"
