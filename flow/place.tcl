# ============================================================================
# place.tcl : global placement guided by channels and mouths
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage power

set block [ord::get_db_block]

# Constant nets
# Synthesis buffers its tie nets across the die. The buffers come out and every
# load gets a tie cell of its own, which placement then puts beside it.
set removed 1
set buffers 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match $::env(BUFFER_CELLS) [[$inst getMaster] getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
            continue
        }
        set tied 0
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal] && [string match $::env(TIE_CELLS) [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            continue
        }
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr buffers
        set removed 1
    }
}
puts "place: $buffers buffers taken off constant nets"
foreach tie $::env(TIE_PORTS) {
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie
}
global_connect

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
source $::pnr_dir/plan.tcl

# Comparators at the mouths
# Each way's comparator is fenced into its half of the central column beside
# its channel mouth. Cells that repairs add there later join the fence.
foreach mouth $fp_mouth_regions {
    lassign $mouth way hierarchy x0 y0 x1 y1
    set region [odb::dbRegion_create $block "mouth_$way"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set prefix "$hierarchy$::env(MOUTH_MODULE)."
    set members 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
            $region addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "place: no cell of $prefix found"
    }
    puts "place: $members cells of $prefix at the mouth of way $way"
}

# Unit guides
# Regions planned by area hold whole units during global placement alone,
# so that each unit lands where the floorplan puts it. They come off with
# the channel blockages, so legalization, repair and the spare cells see the
# mouth fences alone. Each guide is a name, its units' name prefixes joined
# by commas, and its box.
set guides {}
foreach {name prefixes x0 y0 x1 y1} $::env(UNIT_REGIONS) {
    set region [odb::dbRegion_create $block "guide_$name"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set members 0
    set area 0.0
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach prefix [split $prefixes ,] {
            if {[string first $prefix $inst_name] == 0} {
                $region addInst $inst
                incr members
                set master [$inst getMaster]
                set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
                break
            }
        }
    }
    if {$members == 0} {
        error "place: no cell of $prefixes found for guide $name"
    }
    lappend guides $region
    puts [format "place: guide %s holds %d cells of %s, %.0f um2 in %.0f um2 (%.1f%%)" $name $members $prefixes \
        $area [expr {($x1 - $x0) * ($y1 - $y0)}] [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}

# Channel density
# The channels hold the way's own cells at low density, so that other logic
# stays in the central column. The legalizer takes any blockage as full, so
# these come off again once global placement is done.
set steering {}
foreach box $fp_channels {
    lappend steering [create_blockage -region $box -max_density $::env(CHANNEL_DENSITY)]
}

# Placement
set drivers {}
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend drivers -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend drivers -routability_driven
}
global_placement {*}$drivers -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
foreach blockage $steering {
    odb::dbBlockage_destroy $blockage
}
foreach region $guides {
    odb::dbRegion_destroy $region
}

# Placement steps of the configuration
foreach step $::env(PLACE_STEPS) {
    source $step
}

estimate_parasitics -placement
report_design_area
write_report place {
    report_tns
    report_wns
}

check_stage grid
save_stage place
