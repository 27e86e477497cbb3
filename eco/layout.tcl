# ============================================================================
# layout.tcl : fail-closed parity patch on the routed layout
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(LAYOUT_HOOKS)

set ::clock_tree_built 1
load_stage $::env(ECO_BASE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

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

# The patch's global routes end below the grid's Metal5 stripes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_MAX_ROUTING_LAYER)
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

# Nearest net of a list that can take one more sink within the fanout limit
proc nearest_net {names point} {
    set best ""
    set best_distance 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [sink_count $net] >= $::env(CTS_MAX_FANOUT)} {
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
# Patch commands
# ----------------------------------------------------------------------------

# Registers by their RTL names, as synthesis wrote them with a suffix for
# the flop type
set register_of [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        set name [regsub {\$_[A-Z0-9_]+$} [string map {\\ ""} [$inst getName]] ""]
        dict set register_of $name $inst
    }
}

proc register_inst {name} {
    if {![dict exists $::register_of $name]} {
        error "eco: register $name not found"
    }
    dict get $::register_of $name
}

proc register_net {name pin} {
    set net [[[register_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $name/$pin is not connected"
    }
    return $net
}

proc register_nets {pattern pin} {
    set names {}
    dict for {name inst} $::register_of {
        if {[string match $pattern $name]} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                lappend names [$net getName]
            }
        }
    }
    lsort -unique $names
}

# A connection names a base net, found above, or a new net by its label
set added_insts {}
set new_flops   {}
set patch_nets  [dict create]

proc patch_net {value} {
    if {[string match "*_p_odb__dbNet" $value]} {
        set net $value
    } else {
        set name eco_parity_$value
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] $name]
        }
    }
    dict set ::patch_nets [$net getName] $net
    return $net
}

proc place_cell {name master connections} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    foreach {pin value} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master has no pin $pin"
        }
        $iterm connect [patch_net $value]
    }
    lappend ::added_insts $inst
    return $inst
}

proc eco_gate {label master connections} {
    place_cell eco_parity_gate_$label $master $connections
}

# A new flop takes the name that synthesis of the revised RTL gives it
proc eco_flop {name master connections} {
    set start [string first "\\$name\$_" $::revised_text]
    if {$start < 0} {
        error "eco: register $name not found in the revised netlist"
    }
    regexp -start $start {\S+} $::revised_text synthesized
    set suffix [string range $synthesized [string length "\\$name"] end]
    set escaped [string map {[ \\[ ] \\]} $name]
    lappend ::new_flops [place_cell $escaped$suffix $master $connections]
}

set rewired_insts {}

proc eco_rewire {name pin value} {
    set inst [register_inst $name]
    lappend ::rewired_insts $inst
    set iterm [$inst findITerm $pin]
    patch_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $value]
}

set revised [open $::env(ECO_NETLIST)]
set revised_text [read $revised]
close $revised

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

source $::env(ECO_PATCH)

set flop_count [llength $new_flops]
set gate_count [expr {[llength $added_insts] - $flop_count}]
puts "eco: $gate_count gates and $flop_count flops added"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each flop stands beside the compare-stage registers that feed it, found
# back through the new gates.
set position [dict create]
foreach flop $new_flops {
    set points {}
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
            if {$driver in $new_flops} {
                continue
            }
            if {$driver in $added_insts} {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend pending [$input getNet]
                    }
                }
            } elseif {[string match "*$::env(MOUTH_MODULE).*" [$driver getName]]} {
                lappend points [inst_center $driver]
            }
        }
    }
    if {[llength $points] == 0} {
        error "eco: [$flop getName] reads no compare-stage register"
    }
    dict set position $flop [centroid $points]
}
set stage_center [centroid [dict values $position]]
foreach inst $added_insts {
    if {![dict exists $position $inst]} {
        dict set position $inst $stage_center
    }
}

# A gate that feeds a base register stands beside it, so that the register's
# old input keeps its short wire and only the patch's own signal travels.
set anchored $new_flops
foreach inst $rewired_insts {
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getInst] in $added_insts} {
            dict set position [$iterm getInst] [inst_center $inst]
            lappend anchored [$iterm getInst]
        }
    }
}

# Each other gate then moves to the mean of the cells on its pins.
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added_insts {
        if {$inst in $anchored} {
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

# New flops get the core reset from the nearest branch with room
foreach flop $new_flops {
    set net [nearest_net $reset_nets [inst_center $flop]]
    if {$net eq ""} {
        error "eco: no reset branch can take [$flop getName]"
    }
    [$flop findITerm RESET_B] connect $net
    dict set patch_nets [$net getName] $net
}

# Every new net has a driver and a load, and none passes the fanout limit
dict for {name net} $patch_nets {
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1 || [sink_count $net] == 0} {
        error "eco: net $name has $drivers drivers and [sink_count $net] loads"
    }
    if {[sink_count $net] > $::env(CTS_MAX_FANOUT)} {
        error "eco: net $name has [sink_count $net] loads"
    }
}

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

proc wire_above {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via ne "NULL" && [[$via getTopLayer] getName] ne $::env(ECO_MAX_ROUTING_LAYER)
                && [[$via getBottomLayer] getName] eq $::env(ECO_MAX_ROUTING_LAYER)} {
                return 1
            }
        } elseif {[[$shape getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $::env(ECO_MAX_ROUTING_LAYER)] getRoutingLevel]} {
            return 1
        }
    }
    return 0
}

# A net on a new, resized or moved cell, or whose pins changed, is routed.
# One that only gained pins keeps its wire and is extended. Any other loses
# its wire and is routed again.
proc reroute_changes {cells nets} {
    set block [ord::get_db_block]
    set touched [dict create]
    set cleared [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
                if {[dict exists $cells $name]} {
                    dict set cleared [$net getName] $net
                }
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial]} {
            continue
        }
        if {![dict exists $nets $name]} {
            dict set touched $name $net
            dict set cleared $name $net
            continue
        }
        set pins [net_pins $net]
        set old_pins [dict get $nets $name]
        if {$old_pins ne $pins} {
            dict set touched $name $net
            foreach pin $old_pins {
                if {$pin ni $pins} {
                    dict set cleared $name $net
                    break
                }
            }
        }
    }
    set list [open $::pnr_dir/reports/$::env(ECO_STAGE)_rerouted.txt a]
    puts $list [join [dict keys $touched] \n]
    close $list
    dict for {name net} $cleared {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    # Every net without wire on Metal5, which holds the grid's stripes over
    # the macros, keeps below it: the patch's nets, and the neighbours that
    # the router moves to make way for them.
    set below {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![wire_above $net]} {
            lappend below [get_nets [$net getName]]
        }
    }
    keep_nets_on_layers $::env(MIN_ROUTING_LAYER)-$::env(ECO_MAX_ROUTING_LAYER) $below
    global_route -end_incremental -allow_congestion -congestion_report_file $::pnr_dir/reports/$::env(ECO_STAGE)_congestion.rpt
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::pnr_dir/reports/$::env(ECO_STAGE)_drc.rpt -verbose 1
    puts "eco: [dict size $touched] nets routed, [dict size $cleared] of them from scratch"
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
        set scale [expr {$scale * (1.0 + $::env(FILL_CAP_ALLOWANCE) / 100.0)}]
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

# Registers whose inputs the patch feeds: the rewired ones and the new flops
set patch_endpoints {}
foreach inst [concat $rewired_insts $new_flops] {
    foreach pin {D RESET_B} {
        lappend patch_endpoints [get_pins "[$inst getName]/$pin"]
    }
}

proc patch_slack {kind} {
    set worst ""
    foreach pin $::patch_endpoints {
        set slack [get_property $pin slack_$kind]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Repair acts on the patch alone. Every base cell and every base net that
# the patch left as it was is held meanwhile.
proc hold_base {flag} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $::cells_before [$inst getName]]} {
            $inst setDoNotTouch $flag
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && [dict exists $::nets_before $name] && ![dict exists $::patch_nets $name]} {
            $net setDoNotTouch $flag
        }
    }
}

# Repair on extracted wires, then route what it changed
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    read_routed_parasitics $::env(ECO_STAGE)_round$round
    report_corner_timing round$round
    set setup [patch_slack max]
    set hold [patch_slack min]
    puts [format "eco: round %d, patch endpoints setup %.4f hold %.4f ns" $round $setup $hold]
    if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN)} {
        break
    }
    report_checks -path_delay max -to $patch_endpoints -format full_clock_expanded -fields {cap slew fanout}
    report_checks -path_delay min -to $patch_endpoints
    global_route -start_incremental
    set cells [cell_state]
    set nets [net_state]
    hold_base 1
    repair_design
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    hold_base 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        if {![dict exists $cells $name]} {
            set nets_on {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    lappend nets_on [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
                }
            }
            puts "eco: repair added $name [[$inst getMaster] getName] $nets_on"
        } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
            puts "eco: repair resized $name [lindex [dict get $cells $name] 0] to [[$inst getMaster] getName]"
        }
    }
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
judge_final_slack eco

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
