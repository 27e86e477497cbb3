# ============================================================================
# common.tcl : design loading, stage checks and stage output
# ============================================================================

set_thread_count $::env(THREADS)
set ::stage_start [clock milliseconds]
set ::pnr_dir $::env(PNR_DIR)
file mkdir $::pnr_dir/reports

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

proc read_libraries {} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
}

# An SDC line whose object list comes back empty is an error, not a warning.
proc read_constraints {} {
    tee -variable sdc_log [list read_sdc $::env(SDC_FILE)]
    set misses [regexp -all -inline -line {^.*(not found|does nothing|matches nothing).*$} $sdc_log]
    if {[llength $misses] > 0} {
        puts [join $misses \n]
        error "constraints: $::env(SDC_FILE) names objects that the design lacks"
    }
}

# The chip's metal fill raises every wire's capacitance, so the estimates
# carry the fill allowance and repair sizes drivers for the filled block.
proc read_wire_rc {} {
    set scale [expr {1.0 + $::env(FILL_CAP_ALLOWANCE) / 100.0}]
    set file [open $::env(RC_FILE)]
    set script {}
    foreach line [split [read $file] \n] {
        if {[regexp {^(.*-capacitance\s+)([0-9.eE+-]+)(.*)$} $line -> head value tail]} {
            set line "$head[expr {$value * $scale}]$tail"
        }
        append script $line \n
    }
    close $file
    eval $script
}

proc load_stage {previous} {
    read_libraries
    read_db $::pnr_dir/$previous.odb
    set ::loaded_stage $previous
    set ::loaded_spares [spare_state]
    read_constraints
    read_wire_rc
    set_dont_use $::env(DONT_USE_CELLS)
}

# New cells that stand inside a fence join it, so that legalizing keeps them there.
proc join_fences {} {
    set block [ord::get_db_block]
    set fences {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend fences $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach {region llx lly urx ury} $fences {
            if {$x >= $llx && $x < $urx && $y >= $lly && $y < $ury} {
                $region addInst $inst
                incr joined
                break
            }
        }
    }
    puts "fences: $joined new cells joined"
}

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------

proc check_endpoints {} {
    tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints}
    if {[regexp {There are (\d+) unconstrained endpoints} $setup_log -> count]} {
        puts $setup_log
        error "constraints: $count unconstrained endpoints"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set llx [$box xMin]
        set lly [$box yMin]
        set urx [$box xMax]
        set ury [$box yMax]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            error "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            error "macro $name is off the manufacturing grid"
        }
        foreach {other olx oly oux ouy} $boxes {
            if {$llx < $oux && $olx < $urx && $lly < $ouy && $oly < $ury} {
                error "macro $name overlaps $other"
            }
        }
        lappend boxes $name $llx $lly $urx $ury
    }
    if {[llength $boxes] == 0} {
        error "no macro found"
    }
}

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                if {$open < 10} {
                    puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open > 0} {
        error "supplies: $open supply pins are unconnected"
    }
}

# Cells join the rails only once they are legal, so earlier stages check the grid alone.
proc check_grid {legal} {
    foreach net {VDD VSS} {
        if {$legal} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
}

proc check_stage {args} {
    check_endpoints
    check_macros
    check_supplies
    if {"placement" in $args} {
        check_placement -verbose
    }
    if {"grid" in $args} {
        check_grid [expr {"placement" in $args}]
    }
}

# ----------------------------------------------------------------------------
# Stage output
# ----------------------------------------------------------------------------

# Final slack of a layout step on the layout tool's extraction
# That extraction reads more wire capacitance than sign-off's, so a slow
# setup figure between STEP_SETUP_FLOOR and zero is printed as a warning and
# left to the fill check, which times the layout on sign-off's parasitics. A
# lower setup figure, or a negative hold figure, stops the step.
proc judge_final_slack {label} {
    foreach corner {slow fast} {
        set hold [worst_slack -corner $corner -min]
        if {$hold < 0} {
            error [format "%s: final %s hold WNS %.4f ns" $label $corner $hold]
        }
        set setup [worst_slack -corner $corner -max]
        if {$setup < $::env(STEP_SETUP_FLOOR)} {
            error [format "%s: final %s setup WNS %.4f ns, below the floor of %s ns" $label $corner $setup \
                $::env(STEP_SETUP_FLOOR)]
        }
        if {$setup < 0} {
            set path [lindex [find_timing_paths -corner $corner -path_delay max -sort_by_slack] 0]
            puts [format "%s: warning: final %s setup WNS %.4f ns at %s on the layout tool's extraction with the fill allowance, left to the fill check" \
                $label $corner $setup [get_full_name [$path pin]]]
        }
    }
}

proc write_report {stage body} {
    tee -file $::pnr_dir/reports/$stage.rpt [list uplevel #0 $body]
}

# Placed cells by kind, macros apart
proc report_cell_kinds {} {
    set counts [dict create logic 0 flops 0 buffers 0 inverters 0 ties 0 clock 0 "clock gates" 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            continue
        } elseif {[string match $::env(TIE_CELLS) $name]} {
            set kind ties
        } elseif {[$master findMTerm GCLK] ne "NULL"} {
            set kind "clock gates"
        } elseif {[$master findMTerm CLK] ne "NULL"} {
            set kind flops
        } elseif {[string match $::env(BUFFER_CELLS) $name] || [string match $::env(INVERTER_CELLS) $name]} {
            set kind [expr {[string match $::env(BUFFER_CELLS) $name] ? "buffers" : "inverters"}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set kind clock
                }
            }
        } else {
            set kind logic
        }
        dict incr counts $kind
    }
    set total 0
    dict for {kind count} $counts {
        puts [format "cells %-12s %6d" $kind $count]
        incr total $count
    }
    puts [format "cells %-12s %6d" total $total]
}

# Spare cells by name, with cell type, place and dont_touch, and the pins of
# their dont_touch nets
proc spare_state {} {
    set cells [dict create]
    set nets [dict create]
    if {![info exists ::env(SPARE_PREFIX)]} {
        return [list $cells $nets]
    }
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst isDoNotTouch]]
        }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] && [string match $::env(SPARE_PREFIX)* [$net getName]]} {
            set pins {}
            foreach iterm [$net getITerms] {
                lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
            dict set nets [$net getName] [lsort $pins]
        }
    }
    return [list $cells $nets]
}

# Spare cells removed, resized or moved and their nets changed since the
# stage was loaded
proc report_spares {} {
    if {![info exists ::loaded_spares]} {
        set ::loaded_stage none
        set ::loaded_spares [list [dict create] [dict create]]
    }
    lassign $::loaded_spares cells_before nets_before
    lassign [spare_state] cells nets
    set guarded 0
    dict for {name state} $cells {
        incr guarded [lindex $state 2]
    }
    set removed 0
    set resized 0
    set moved 0
    dict for {name state} $cells_before {
        if {![dict exists $cells $name]} {
            incr removed
        } elseif {[lindex $state 0] ne [lindex [dict get $cells $name] 0]} {
            incr resized
        } elseif {[lindex $state 1] ne [lindex [dict get $cells $name] 1]} {
            incr moved
        }
    }
    set changed 0
    dict for {name pins} $nets_before {
        if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
            incr changed
        }
    }
    puts [format "spares: %d cells, %d dont_touch, %d nets; since %s %d removed, %d resized, %d moved, %d nets changed" \
        [dict size $cells] $guarded [dict size $nets] $::loaded_stage $removed $resized $moved $changed]
}

proc save_stage {stage} {
    report_spares
    write_db $::pnr_dir/$stage.odb
    write_def $::pnr_dir/$stage.def
    set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
    set out [open $::pnr_dir/reports/$stage.time w]
    puts $out [format "%s %.1f" $stage $seconds]
    close $out
    puts [format "stage %s done in %.1f s" $stage $seconds]
}
