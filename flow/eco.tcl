# ============================================================================
# eco.tcl : timing repair on the routed layout
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

# The RC file sets the via resistances far below the technology LEF's, so
# the cut layers take the LEF's values back before extraction.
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

# The kit's rules are nominal. Each corner's file scales the capacitance by
# the spread of the kit's other rule sets, 12% up at the slow corner and
# 12% down at the fast one, and then by the fill allowance, so that the
# repair closes the block as the chip's fill will load it.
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
        puts [format "eco: %-6s %-4s setup WNS %8.4f TNS %9.4f  hold WNS %8.4f TNS %9.4f" $label $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}

# Nets that repair changes are estimated from the placement, the rest keep
# their extracted values.
estimate_parasitics -placement
read_routed_parasitics eco_before
report_corner_timing before
write_report eco_before {
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_checks -path_delay max -fields {slew cap fanout}
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells and nets as routed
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

set cells_before [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
remove_fillers

# Slew and capacitance first, since the fill's load can push a long net over
# its limit where the routed wire alone stays under it
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# New and resized cells
set changed {}
set added   0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend changed $inst
        incr added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set resized [expr {[llength $changed] - $added}]
set removed 0
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}

# Only the changed cells are legalized. Every other cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
join_fences
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set moved 0
set moved_unchanged 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
        incr moved
        if {$inst ni $changed} {
            incr moved_unchanged
        }
    }
}
puts "eco: $added cells added, $resized resized, $removed removed, $moved moved ($moved_unchanged of them unchanged)"

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# Every net whose pins changed or moved loses its wires and is routed again.
set touched [dict create]
foreach inst $changed {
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
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: [dict size $touched] nets touched, $rerouted wires removed"

global_route -end_incremental -congestion_report_file $::pnr_dir/reports/eco_congestion.rpt

set route_start [clock seconds]
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::pnr_dir/reports/eco_drc.rpt -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $route_start}] s"

# Antennas
set antennas [check_antennas -report_file $::pnr_dir/reports/eco_antennas.rpt]
for {set round 1} {$antennas > 0 && $round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    puts "eco: round $round, $antennas antenna violations"
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    join_fences
    detailed_placement
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::pnr_dir/reports/eco_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $::pnr_dir/reports/eco_antennas.rpt]
}

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect

set antennas [check_antennas -report_file $::pnr_dir/reports/eco_antennas.rpt]
detailed_route -check_only -output_drc $::pnr_dir/reports/eco_drc.rpt
set report [open $::pnr_dir/reports/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco: $markers router DRC markers, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
    error "eco: $markers router DRC markers and $antennas antenna violations"
}

# The database and DEF are written before the extraction below, which would
# drop the router's patches.
check_stage grid placement
save_stage eco

# ----------------------------------------------------------------------------
# Timing of the result
# ----------------------------------------------------------------------------

read_routed_parasitics eco_after
report_corner_timing after
judge_final_slack eco
write_report eco {
    puts "cells added           $added"
    puts "cells resized         $resized"
    puts "cells removed         $removed"
    puts "cells moved           $moved"
    puts "nets rerouted         [dict size $touched]"
    puts "router DRC markers    $markers"
    puts "antenna violations    $antennas"
    report_corner_timing after
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_design_area
}
