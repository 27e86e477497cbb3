# ============================================================================
# spares.tcl : spare cell clusters and banks after placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage place

set db      [ord::get_db]
set block   [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
source $::pnr_dir/plan.tcl

set prefix $::env(SPARE_PREFIX)
set reach  $::env(SPARE_REACH)
set margin $::env(SPARE_MARGIN)

proc to_microns {value} {
    return [expr {$value / double($::microns)}]
}

proc box_of {object} {
    return [list [to_microns [$object xMin]] [to_microns [$object yMin]] \
                 [to_microns [$object xMax]] [to_microns [$object yMax]]]
}

# ----------------------------------------------------------------------------
# Floorplan by query
# ----------------------------------------------------------------------------

# Macros with their halo, and the logic column beside or between the macro columns
set die_center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $microns}]
set macro_boxes {}
set west_edge   {}
set east_edge   {}
set macro_foot  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    lappend macro_boxes [list [expr {$x0 - $fp_macro_halo}] [expr {$y0 - $fp_macro_halo}] \
                              [expr {$x1 + $fp_macro_halo}] [expr {$y1 + $fp_macro_halo}]]
    lappend macro_foot $y0
    if {($x0 + $x1) / 2.0 < $die_center} {
        lappend west_edge $x1
    } else {
        lappend east_edge $x0
    }
}
if {[llength $macro_foot] == 0} {
    error "spares: no macro found"
}
lassign $fp_core core_x0 core_y0 core_x1 core_y1
# With macros on one side only, the column reaches the core's other edge.
if {[llength $west_edge] == 0} {
    set column_x0 $core_x0
} else {
    set column_x0 [expr {[tcl::mathfunc::max {*}$west_edge] + $fp_macro_halo}]
}
if {[llength $east_edge] == 0} {
    set column_x1 $core_x1
} else {
    set column_x1 [expr {[tcl::mathfunc::min {*}$east_edge] - $fp_macro_halo}]
}
set column_y0 [tcl::mathfunc::min {*}$macro_foot]

# Fenced mouths of the compare stage
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fences [box_of $box]
    }
}
if {[llength $fences] == 0} {
    error "spares: no fenced region found"
}

# Ground that a spare may not stand on: macros, pin keep-outs and fences
set keep_out [concat $macro_boxes $fp_blockages $fences]

proc blocked {x0 y0 x1 y1} {
    if {$x0 < $::core_x0 || $y0 < $::core_y0 || $x1 > $::core_x1 || $y1 > $::core_y1} {
        return 1
    }
    foreach box $::keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Cluster targets
# ----------------------------------------------------------------------------

# The targets cover the core with a reach of SPARE_REACH less SPARE_MARGIN,
# so that a cluster can move by the margin to free space and still reach
# every cell of its tile.
set cover [expr {$reach - $margin}]
set targets {}

# Channels: one row along the middle, between the pin keep-outs
foreach channel $fp_channels {
    lassign $channel x0 y0 x1 y1
    foreach strip $fp_blockages {
        lassign $strip sx0 sy0 sx1 sy1
        if {$sx0 < $x1 && $x0 < $sx1 && $sy0 < $y1 && $y0 < $sy1} {
            if {($sy0 + $sy1) / 2.0 < ($y0 + $y1) / 2.0} {
                set y0 [expr {max($y0, $sy1)}]
            } else {
                set y1 [expr {min($y1, $sy0)}]
            }
        }
    }
    set along [expr {2.0 * ($cover - ($y1 - $y0) / 2.0)}]
    set count [expr {int(ceil(($x1 - $x0) / $along))}]
    for {set i 0} {$i < $count} {incr i} {
        lappend targets channel [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $count}] [expr {($y0 + $y1) / 2.0}]]
    }
    puts [format "spares: channel %.0f um by %.0f um, %d clusters" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $count]
}

# Central column: levels of clusters across its width. Each level keeps out
# of the fences, and the levels cover the column from its foot to the core
# edge. The count across is the one that gives the fewest clusters.
set column_width [expr {$column_x1 - $column_x0}]
set gaps {}
foreach fence $fences {
    lassign $fence fx0 fy0 fx1 fy1
    if {$fx0 < $column_x1 && $column_x0 < $fx1} {
        lappend gaps [list [expr {$fy0 - $margin}] [expr {$fy1 + $margin}]]
    }
}
set column_top [expr {$core_y1 - $margin}]
proc column_levels {vertical} {
    set levels {}
    set covered $::column_y0
    while {$covered < $::core_y1} {
        set level [expr {min($covered + $vertical, $::column_top)}]
        foreach gap $::gaps {
            lassign $gap low high
            if {$level > $low && $level < $high} {
                set level $low
            }
        }
        if {[llength $levels] > 0 && $level <= [lindex $levels end]} {
            return {}
        }
        lappend levels $level
        set covered [expr {$level + $vertical}]
    }
    return $levels
}
set best {}
for {set across 1} {$across <= 6} {incr across} {
    set vertical [expr {$cover - $column_width / (2.0 * $across)}]
    if {$vertical <= 0} {
        continue
    }
    set levels [column_levels $vertical]
    if {[llength $levels] > 0 && ([llength $best] == 0 || $across * [llength $levels] < [lindex $best 0])} {
        set best [list [expr {$across * [llength $levels]}] $across $levels]
    }
}
if {[llength $best] == 0} {
    error "spares: no level plan covers the central column"
}
lassign $best count across levels
foreach level $levels {
    for {set i 0} {$i < $across} {incr i} {
        lappend targets column [list [expr {$column_x0 + ($i + 0.5) * $column_width / $across}] $level]
    }
}
puts [format "spares: central column %.0f um wide, %d levels of %d clusters" $column_width [llength $levels] $across]

# Lower band: staggered rows. Rows dy apart, the outer ones the margin inside
# the band's edges, with clusters dx apart and every other row shifted by
# dx / 2, cover within dx / 4 + dy / 2 inside and within dx / 4 + dy / 2 plus
# the margin at the edges. Even rows hold a cluster at each end.
set band_width  [expr {$core_x1 - $core_x0}]
set band_height [expr {$column_y0 - $core_y0}]
set best {}
for {set rows 2} {$rows <= 20} {incr rows} {
    set dy [expr {($band_height - 2.0 * $margin) / ($rows - 1)}]
    set dx [expr {4.0 * ($cover - $dy / 2.0 - $margin)}]
    if {$dx <= 0} {
        continue
    }
    set across [expr {int(ceil($band_width / $dx))}]
    set count [expr {(($rows + 1) / 2) * ($across + 1) + ($rows / 2) * $across}]
    if {[llength $best] == 0 || $count < [lindex $best 0]} {
        set best [list $count $rows $across $dy]
    }
}
lassign $best count rows across dy
set dx [expr {$band_width / $across}]
for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$core_y0 + $margin + $row * $dy}]
    if {$row % 2 == 0} {
        for {set i 0} {$i <= $across} {incr i} {
            set x [expr {min(max($core_x0 + $i * $dx, $core_x0 + $margin), $core_x1 - $margin)}]
            lappend targets band [list $x $y]
        }
    } else {
        for {set i 0} {$i < $across} {incr i} {
            lappend targets band [list [expr {$core_x0 + ($i + 0.5) * $dx}] $y]
        }
    }
}
puts [format "spares: lower band %.0f um by %.0f um, %d rows of %d and %d clusters" $band_width $band_height \
    $rows [expr {$across + 1}] $across]

# ----------------------------------------------------------------------------
# Bank targets
# ----------------------------------------------------------------------------

proc cells_matching {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0} {
        error "spares: no cell matches $pattern"
    }
    return $found
}

proc center_of {inst} {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [center_of $inst] cx cy
        set x [expr {$x + $cx / [llength $insts]}]
        set y [expr {$y + $cy / [llength $insts]}]
    }
    return [list $x $y]
}

# The compare bank stands in the column above the upper pair of mouths,
# where the column is least used. The part between the two pairs carries the
# engine's logic and takes the parity status cells of a fail-closed change,
# and the corners of the mouths hold the busiest gcells of the route.
set upper_mouths {}
foreach gap $gaps {
    lassign $gap low high
    if {[llength $upper_mouths] == 0 || $high > $upper_mouths} {
        set upper_mouths $high
    }
}
set compare_target [list [expr {$column_x0 + $column_width * $::env(SPARE_COMPARE_ACROSS)}] \
    [expr {$upper_mouths + $::env(SPARE_COMPARE_ABOVE)}]]
set banks [list \
    compare  $compare_target $::env(SPARE_COMPARE_MIX) \
    register [centroid [cells_matching $::env(SPARE_REGISTER_FLOPS)]] $::env(SPARE_REGISTER_MIX) \
    verdict  [centroid [cells_matching $::env(SPARE_VERDICT_FLOPS)]] $::env(SPARE_VERDICT_MIX)]

# ----------------------------------------------------------------------------
# Free space
# ----------------------------------------------------------------------------

# Cell area of the global placement in bins, and the stretch of each cell
# along the row nearest to it
set bin $::env(SPARE_BIN)
set row_height [to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set used [dict create]
set taken [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    lassign [center_of $inst] x y
    dict incr used "[expr {int(($x - $core_x0) / $bin)}] [expr {int(($y - $core_y0) / $bin)}]" \
        [expr {int([$master getWidth] * [$master getHeight] / double($microns * $microns))}]
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    dict lappend taken [expr {int(round(($y0 - $core_y0) / $row_height))}] [list $x0 $x1]
}

proc window_use {x y side} {
    set total 0
    set first_i [expr {int(($x - $side / 2.0 - $::core_x0) / $::bin)}]
    set last_i  [expr {int(($x + $side / 2.0 - $::core_x0) / $::bin)}]
    set first_j [expr {int(($y - $side / 2.0 - $::core_y0) / $::bin)}]
    set last_j  [expr {int(($y + $side / 2.0 - $::core_y0) / $::bin)}]
    for {set i $first_i} {$i <= $last_i} {incr i} {
        for {set j $first_j} {$j <= $last_j} {incr j} {
            if {[dict exists $::used "$i $j"]} {
                incr total [dict get $::used "$i $j"]
            }
        }
    }
    return $total
}

# The least used window of the given side within the search distance of the
# target, with the given share of its side clear of the keep-outs
proc free_spot {target side search clear} {
    lassign $target tx ty
    set best {}
    set quarter [expr {$side * $clear / 2.0}]
    for {set dx -$search} {$dx <= $search} {set dx [expr {$dx + $::bin / 4.0}]} {
        for {set dy -$search} {$dy <= $search} {set dy [expr {$dy + $::bin / 4.0}]} {
            if {abs($dx) + abs($dy) > $search} {
                continue
            }
            set x [expr {$tx + $dx}]
            set y [expr {$ty + $dy}]
            if {[blocked [expr {$x - $quarter}] [expr {$y - $quarter}] [expr {$x + $quarter}] [expr {$y + $quarter}]]} {
                continue
            }
            set score [list [window_use $x $y $side] [expr {abs($dx) + abs($dy)}]]
            if {[llength $best] == 0 || [lindex $score 0] < [lindex $best 0]
                || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
                set best [list {*}$score $x $y]
            }
        }
    }
    if {[llength $best] == 0} {
        error "spares: no free window of $side um within $search um of $target"
    }
    return [lrange $best 2 3]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set masters [dict create]
foreach {role name} $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name"
    }
    dict set masters $role $master
}
foreach tie $::env(TIE_PORTS) {
    lassign [split $tie /] name pin
    set master [$db findMaster $name]
    if {$master eq "NULL" || [$master findMTerm $pin] eq "NULL"} {
        error "spares: no tie cell $tie"
    }
    set level [expr {[string match *lo* $name] ? "low" : "high"}]
    dict set masters tie$level $master
    set tie_pin($level) $pin
}
set clock_net  [[$block findBTerm $::env(SCAN_CORE_CLOCK)] getNet]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "spares: net $name exists"
    }
    return $net
}

# Inputs tied low and the reset tied high, each tie cell with at most the
# fanout limit of loads
proc tie_group {group loads level} {
    set ties {}
    set index 0
    for {set first 0} {$first < [llength $loads]} {incr first $::env(SPARE_FANOUT)} {
        set tie [odb::dbInst_create $::block [dict get $::masters tie$level] $::prefix${group}_tie$level$index]
        set net [new_net $::prefix${group}_$level$index]
        [$tie findITerm $::tie_pin($level)] connect $net
        foreach iterm [lrange $loads $first [expr {$first + $::env(SPARE_FANOUT) - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend ties $tie
        incr index
    }
    return $ties
}

# One cluster or bank, spread over a square at the free spot whose area is
# the group's cell area over the fill. A bank's square stands clear of the
# keep-outs, and a cluster's at least in its middle half, so that clusters
# can stand by the edges. Legalizing in the detail stage settles the cells
# and their neighbours on the rows.
proc add_group {group mix target search fill clear} {
    set cells {}
    set gates {}
    set low {}
    set high {}
    foreach {role count} $mix {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $::block [dict get $::masters $role] $::prefix${group}_$role$index]
            if {$role eq "flop"} {
                [$inst findITerm CLK] connect $::clock_net
                [$inst findITerm SCE] connect $::enable_net
                set loop [new_net $::prefix${group}_${role}${index}_scan_q]
                [$inst findITerm Q] connect $loop
                [$inst findITerm SCD] connect $loop
                lappend low [$inst findITerm D]
                lappend high [$inst findITerm RESET_B]
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend low $iterm
                    }
                }
                lappend gates $inst
            }
            lappend cells $inst
        }
    }
    foreach level {low high} {
        foreach tie [tie_group $group [set $level] $level] {
            lappend gates $tie
            lappend cells $tie
        }
    }

    # Gates and ties are kept from repair once wired. The flops stay free,
    # because the tree builder stops on a dont_touch sink.
    foreach inst $gates {
        $inst setDoNotTouch 1
    }

    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::microns * $::microns)}]
    }
    set side [expr {sqrt($area / $fill)}]
    lassign [free_spot $target $side $search $clear] x y

    # Free stretches of the rows across the square, from the global placement,
    # filled row by row with an even share of the cells, or as full as they
    # go where keep-outs cut rows off. The square grows until every cell has
    # a place.
    for {set tries 0} {$tries < 20} {incr tries} {
        set x0 [expr {$x - $side / 2.0}]
        set x1 [expr {$x + $side / 2.0}]
        set first [expr {int(ceil(($y - $side / 2.0 - $::core_y0) / $::row_height))}]
        set last  [expr {int(floor(($y + $side / 2.0 - $::core_y0) / $::row_height)) - 1}]
        set rows [expr {max(1, $last - $first + 1)}]
        set share [expr {$tries % 2 ? [llength $cells] : int(ceil([llength $cells] / double($rows)))}]
        set slots {}
        set next 0
        for {set row $first} {$row < $first + $rows && $next < [llength $cells]} {incr row} {
            set row_y [expr {$::core_y0 + $row * $::row_height}]
            set stretches {}
            if {[dict exists $::taken $row]} {
                set stretches [lsort -real -index 0 [dict get $::taken $row]]
            }
            set at [expr {$::site_width * ceil($x0 / $::site_width)}]
            set placed 0
            while {$next < [llength $cells] && $placed < $share} {
                set width [to_microns [[[lindex $cells $next] getMaster] getWidth]]
                if {$at + $width > $x1} {
                    break
                }
                set clash ""
                foreach stretch $stretches {
                    lassign $stretch low high
                    if {$low < $at + $width && $at < $high} {
                        set clash $high
                        break
                    }
                }
                if {$clash eq "" && [blocked $at $row_y [expr {$at + $width}] [expr {$row_y + $::row_height}]]} {
                    set clash [expr {$at + $::site_width}]
                }
                if {$clash ne ""} {
                    set at [expr {$::site_width * ceil($clash / $::site_width)}]
                    continue
                }
                lappend slots [list $at $row_y $row $width]
                set at [expr {$at + $width}]
                incr next
                incr placed
            }
        }
        if {$next == [llength $cells]} {
            break
        }
        if {$tries % 2} {
            set side [expr {$side * 1.2}]
        }
    }
    if {$next < [llength $cells]} {
        error "spares: no room for group $group at $x $y"
    }
    foreach inst $cells slot $slots {
        lassign $slot cell_x cell_y row width
        $inst setLocation [ord::microns_to_dbu $cell_x] [ord::microns_to_dbu $cell_y]
        $inst setPlacementStatus PLACED
        dict lappend ::taken $row [list $cell_x [expr {$cell_x + $width}]]
    }
    return [list $x $y [llength $cells] $area]
}

# ----------------------------------------------------------------------------
# Placement of the groups
# ----------------------------------------------------------------------------

set report {}
set total_cells 0
set total_area  0.0
set index 0
foreach {region target} $targets {
    lassign [add_group cluster$index $::env(SPARE_CLUSTER_MIX) $target $margin $::env(SPARE_FILL) 0.5] x y cells area
    lappend report [format "%-10s %-8s %8.1f %8.1f %5d %8.1f" cluster$index $region $x $y $cells $area]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
    incr index
}
set clusters $index
foreach {name target mix} $banks {
    lassign [add_group $name $mix $target $::env(SPARE_BANK_SEARCH) $::env(SPARE_BANK_FILL) 1.0] x y cells area
    lappend report [format "%-10s %-8s %8.1f %8.1f %5d %8.1f" $name bank $x $y $cells $area]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
}
global_connect

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
write_report spares {
    puts "group      region          x        y cells     area"
    puts [join $report \n]
    puts [format "spares: %d clusters and %d banks, %d cells, %.0f um2, %.2f%% of the core" $clusters \
        [expr {[llength $banks] / 3}] $total_cells $total_area [expr {100.0 * $total_area / $core_area}]]
}

check_stage grid
save_stage spares
