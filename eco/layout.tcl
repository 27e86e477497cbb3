# ============================================================================
# layout.tcl : fail-closed parity patch on the routed layout
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
load_stage $::env(ECO_BASE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source $::env(ECO_PATCH)

# ----------------------------------------------------------------------------
# Base layout
# ----------------------------------------------------------------------------

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}

proc net_state {} {
    set state [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set state [$net getName] [net_pins $net]
        }
    }
    return $state
}

set cells_before [cell_state]
set nets_before  [net_state]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
remove_fillers

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name not found"
    }
    return $inst
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    list [expr {$x / $count}] [expr {$y / $count}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [inst_center [$iterm getInst]]
        }
    }
    return ""
}

# Nearest net of a list that can take one more sink within the fanout limit,
# or with -any the nearest one
proc nearest_net {names point {room 1}} {
    set best ""
    set best_distance 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || ($room && [sink_count $net] >= $::env(CTS_MAX_FANOUT))} {
            continue
        }
        set from [driver_point $net]
        if {$from eq ""} {
            continue
        }
        set gap [distance $from $point]
        if {$best eq "" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------

set added_insts {}
set overloaded [dict create]
set net_of [dict create]
set anchor_point [dict create]
dict for {label group} $eco_anchors {
    set points {}
    foreach name $group {
        lappend points [inst_center [find_inst $name]]
    }
    dict set anchor_point $label [centroid $points]
}

# A net of the patch is new, or one of the base nets that carry its function.
proc patch_net {label} {
    global net_of eco_picks anchor_point
    if {[dict exists $net_of $label]} {
        set net [dict get $net_of $label]
        if {![dict exists $eco_picks $label] || [sink_count $net] < $::env(CTS_MAX_FANOUT)} {
            return $net
        }
    }
    set block [ord::get_db_block]
    if {[dict exists $eco_picks $label]} {
        set net [nearest_net [dict get $eco_picks $label] [dict get $anchor_point $label]]
        if {$net eq ""} {
            set net [nearest_net [dict get $eco_picks $label] [dict get $anchor_point $label] 0]
            dict set ::overloaded [$net getName] $net
        }
    } else {
        set net [odb::dbNet_create $block $label]
    }
    dict set net_of $label $net
    return $net
}

proc add_cell {name master connections} {
    global added_insts
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    foreach {pin label} $connections {
        [$inst findITerm $pin] connect [patch_net $label]
    }
    lappend added_insts $inst
    return $inst
}

set new_flops {}
foreach flop $eco_flops {
    lassign $flop name master connections
    lappend new_flops [add_cell $name $master $connections]
}
foreach cell $eco_cells {
    add_cell {*}$cell
}

# Changed registers take their new cones
set old_nets {}
foreach rewire $eco_rewires {
    lassign $rewire name pin label
    set iterm [[find_inst $name] findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $label]
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# Gates of the old cones that drive nothing any more are removed, back to the
# first net that still has a load.
set swept 0
set pending $old_nets
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0 || [sink_count $net] > 0} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            continue
        }
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && $input ni $pending} {
                lappend pending $input
            }
        }
        odb::dbInst_destroy $driver
        incr swept
    }
    odb::dbNet_destroy $net
}
puts "eco: [llength $added_insts] cells added, $swept swept"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Every new cell starts at its anchors and moves to the mean of its pins.
set position [dict create]
foreach inst $added_insts {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $anchor_point [$net getName]]} {
            lappend points [dict get $anchor_point [$net getName]]
        }
    }
    if {[llength $points] == 0} {
        set points [dict values $anchor_point]
    }
    dict set position $inst [centroid $points]
}
# The new flops stand at the mean of the compare stage cells that feed their
# cones, in the central column, and stay there while the gates settle.
foreach flop $new_flops {
    set points {}
    set stage_points {}
    set seen {}
    set pending [list [[$flop findITerm D] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net in $seen} {
            continue
        }
        lappend seen $net
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {$driver in $added_insts} {
                if {$driver ni $new_flops} {
                    foreach input [$driver getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                            lappend pending [$input getNet]
                        }
                    }
                }
            } else {
                lappend points [inst_center $driver]
                if {[string match "*$::env(MOUTH_MODULE).*" [$driver getName]]} {
                    lappend stage_points [inst_center $driver]
                }
            }
        }
    }
    if {[llength $stage_points] > 0} {
        dict set position $flop [centroid $stage_points]
    } elseif {[llength $points] > 0} {
        dict set position $flop [centroid $points]
    }
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added_insts {
        if {$inst in $new_flops} {
            continue
        }
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} {
                    continue
                }
                if {[dict exists $position $peer]} {
                    lappend points [dict get $position $peer]
                } elseif {![[$peer getMaster] isBlock]} {
                    lappend points [inst_center $peer]
                }
            }
        }
        if {[llength $points] > 0} {
            dict set position $inst [centroid $points]
        }
    }
}
dict for {inst point} $position {
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
}

# A base net that the patch takes past the fanout limit hands its new loads,
# and the nearest old ones, to a buffer of its own.
set split 0
dict for {name net} $overloaded {
    set excess [expr {[sink_count $net] - $::env(CTS_MAX_FANOUT) + 1}]
    if {$excess <= 1} {
        continue
    }
    set new_pins {}
    set old_pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {$inst in $added_insts} {
            lappend new_pins $iterm
        } else {
            lappend old_pins $iterm
        }
    }
    set center [centroid [lmap iterm $new_pins {dict get $position [$iterm getInst]}]]
    set old_pins [lsort -command [list apply {{center a b} {
        expr {[distance [inst_center [$a getInst]] $center] - [distance [inst_center [$b getInst]] $center]}
    }} $center] $old_pins]
    set moved_pins [concat $new_pins [lrange $old_pins 0 [expr {$excess - [llength $new_pins] - 1}]]]
    set pins [lmap iterm $moved_pins {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -load_pins $pins -location [lmap value $center {expr {$value / 1000.0}}] \
        -buffer_name eco_parity_split -net_name eco_parity_split
    incr split
}
puts "eco: $split base nets split at the fanout limit"

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# Leaves of clk reached through buffers and inverter pairs alone, so the new
# flops get no gate
proc clock_root {net} {
    set inverted 0
    for {set depth 0} {$depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "" : [$bterm getName]}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set name [[$iterm getNet] getName]
    if {$name ni $leaves && [string match clknet_leaf* $name]} {
        lappend leaves $name
    }
}
set clock_leaves {}
foreach name $leaves {
    if {[clock_root [$block findNet $name]] eq $::env(SCAN_CORE_CLOCK)} {
        lappend clock_leaves $name
    }
}
puts "eco: [llength $clock_leaves] leaves of $::env(SCAN_CORE_CLOCK) without a gate"

set leaf_of [dict create]
foreach inst $new_flops {
    set net [nearest_net $clock_leaves [inst_center $inst]]
    if {$net eq ""} {
        error "eco: no clock leaf can take [$inst getName]"
    }
    [$inst findITerm CLK] connect $net
    dict set leaf_of [$inst getName] [$net getName]
    puts "eco: [$inst getName] on leaf [$net getName], now [sink_count $net] sinks"
}

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

# The new flops are inserted after the chain flop nearest to them, in the
# order of a nearest-neighbour walk.
set chain_file [open $::pnr_dir/scan_chains.txt]
set chain_lines {}
foreach line [split [read $chain_file] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lappend chain_lines $line
}
close $chain_file

set center [centroid [lmap inst $new_flops {inst_center $inst}]]
set after -1
set after_distance 0
for {set index 0} {$index < [llength $chain_lines] - 1} {incr index} {
    lassign [lindex $chain_lines $index] chain clock place name
    lassign [lindex $chain_lines [expr {$index + 1}]] next_chain
    if {$clock ne $::env(SCAN_CORE_CLOCK) || $next_chain ne $chain} {
        continue
    }
    set gap [distance [inst_center [find_inst $name]] $center]
    if {$after < 0 || $gap < $after_distance} {
        set after $index
        set after_distance $gap
    }
}
lassign [lindex $chain_lines $after] chain clock place previous_name
set next_name [lindex [lindex $chain_lines [expr {$after + 1}]] 3]

set order {}
set left $new_flops
set point [inst_center [find_inst $previous_name]]
while {[llength $left] > 0} {
    set best [lindex $left 0]
    foreach inst $left {
        if {[distance [inst_center $inst] $point] < [distance [inst_center $best] $point]} {
            set best $inst
        }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    set point [inst_center $best]
}

set next_in [[find_inst $next_name] findITerm SCD]
set shift_net [$next_in getNet]
$next_in disconnect
foreach inst $order {
    [$inst findITerm SCD] connect $shift_net
    set shift_net [[$inst findITerm Q] getNet]
}
$next_in connect $shift_net

# Scan enable from the nearest branch of its tree with room
set enable_nets {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$inst getMaster] isSequential]} {
        lappend enable_nets [[$iterm getNet] getName]
    }
}
set enable_nets [lsort -unique $enable_nets]
foreach inst $order {
    set net [nearest_net $enable_nets [inst_center $inst]]
    if {$net eq ""} {
        error "eco: no scan enable net can take [$inst getName]"
    }
    [$inst findITerm SCE] connect $net
}

# Chain list with the new flops
set out [open $::pnr_dir/$::env(ECO_STAGE)_scan_chains.txt w]
puts $out "# chain clock position instance"
set shift 0
foreach line $chain_lines {
    lassign $line line_chain line_clock line_place name
    if {$line_chain eq $chain && $shift > 0} {
        set line_place [expr {$line_place + $shift}]
    }
    puts $out "$line_chain $line_clock $line_place $name"
    if {$name eq $previous_name} {
        foreach inst $order {
            incr shift
            puts $out "$chain $clock [expr {$place + $shift}] [$inst getName]"
        }
    }
}
close $out
puts "eco: [llength $order] flops inserted in chain $chain after $previous_name"

# ----------------------------------------------------------------------------
# Legalization, route and repair
# ----------------------------------------------------------------------------

# Only new and resized cells are legalized. Every other cell is locked meanwhile.
proc legalize_changed {} {
    global cells_before
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
            continue
        }
        if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    join_fences
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Every net on a new, resized or moved cell, or whose pins changed, loses its
# wires and is routed again.
proc reroute_changes {cells nets} {
    set block [ord::get_db_block]
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $touched $name]} {
            continue
        }
        if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $::pnr_dir/reports/$::env(ECO_STAGE)_congestion.rpt
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::pnr_dir/reports/$::env(ECO_STAGE)_drc.rpt -verbose 1
    return [dict size $touched]
}

# The RC file sets the via resistances far below the technology LEF's, so
# the cut layers take the LEF's values back before extraction.
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set cut ""
foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set cut $name
    } elseif {$cut ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set layer [$tech findLayer $cut]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            $layer setResistance $ohms
        }
    } elseif {[regexp {^\s*END\s+(\S+)} $line]} {
        set cut ""
    }
}
close $lef

# Extraction by the kit's rules, with each corner's capacitance scaled as in
# the timing ECO of the base
proc read_routed_parasitics {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal $::pnr_dir/$name.spef
    write_spef $nominal
    set in [open $nominal]
    set text [read $in]
    close $in
    foreach {corner scale} $::env(ECO_CAP_SCALE) {
        set out [open $::pnr_dir/${name}_$corner.spef w]
        puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $out
        read_spef -corner $corner $::pnr_dir/${name}_$corner.spef
    }
}

proc report_corner_timing {label} {
    foreach corner {slow fast} {
        puts [format "eco: %-8s %-4s setup WNS %8.4f TNS %9.4f  hold WNS %8.4f TNS %9.4f" $label $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}

# First route of the patch as placed
global_connect
legalize_changed
set rerouted [reroute_changes $cells_before $nets_before]
puts "eco: $rerouted nets routed for the patch"

# Repair on extracted wires, then route what it changed
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    read_routed_parasitics $::env(ECO_STAGE)_round$round
    report_corner_timing round$round
    if {[worst_slack -max] >= $::env(ECO_SETUP_MARGIN) && [worst_slack -min] >= 0} {
        break
    }
    global_route -start_incremental
    set cells [cell_state]
    set nets [net_state]
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    legalize_changed
    set count [reroute_changes $cells $nets]
    puts "eco: round $round, $count nets routed again after repair"
}

# Changes against the base
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed 0
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}
puts "eco: $added cells added, $resized resized, $removed removed, $moved existing cells moved"

# Antennas
set antennas [check_antennas -report_file $::pnr_dir/reports/$::env(ECO_STAGE)_antennas.rpt]
for {set round 1} {$antennas > 0 && $round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    puts "eco: round $round, $antennas antenna violations"
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    legalize_changed
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::pnr_dir/reports/$::env(ECO_STAGE)_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $::pnr_dir/reports/$::env(ECO_STAGE)_antennas.rpt]
}

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect

set antennas [check_antennas -report_file $::pnr_dir/reports/$::env(ECO_STAGE)_antennas.rpt]
detailed_route -check_only -output_drc $::pnr_dir/reports/$::env(ECO_STAGE)_drc.rpt
set report [open $::pnr_dir/reports/$::env(ECO_STAGE)_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco: $markers router DRC markers, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
    error "eco: $markers router DRC markers and $antennas antenna violations"
}

check_stage grid placement
save_stage $::env(ECO_STAGE)
write_verilog -remove_cells $::env(FILL_CELLS) $::pnr_dir/$::env(ECO_STAGE).v

read_routed_parasitics $::env(ECO_STAGE)
report_corner_timing final

write_report $::env(ECO_STAGE) {
    puts "cells added           $added"
    puts "cells resized         $resized"
    puts "cells removed         $removed"
    puts "cells moved           $moved"
    puts "nets routed           $rerouted"
    puts "router DRC markers    $markers"
    puts "antenna violations    $antennas"
    dict for {flop leaf} $leaf_of {
        puts "clock leaf            $flop $leaf"
    }
    report_corner_timing final
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
}
