# ============================================================================
# stitch.tcl : scan chains stitched by location
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage spares

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock of a register, traced back through clock gates, buffers and inverters
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [clock_port [$input getNet]]
            }
        }
    }
    return ""
}

# Scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni [list $::env(SCAN_CORE_CLOCK) $::env(SCAN_REG_CLOCK)]} {
        error "scan: [$inst getName] is clocked from '$clock'"
    }
    set box [$inst getBBox]
    dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order along horizontal bands, alternately east and west
set band [expr {int($::env(SCAN_BAND) * $dbu)}]
proc band_order {entries band} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $entry]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Chains 0 to 7 share the core clock, chain 8 takes the register clock
set core_count $::env(SCAN_CORE_CHAINS)
set chains {}
set core_flops [band_order [dict get $flops $::env(SCAN_CORE_CLOCK)] $band]

# A chain never ends on the first stage of a synchronizer
proc first_stage {entry} {
    string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $entry 0] getName]
}

# Chain ends at the pins
# With SCAN_CHAIN_ENDS = pins, each core chain ends on the flop nearest its
# scan output pin, so that the chain's output runs a short way in the
# functional mode. Spare flops and synchronizer first stages never end a chain.
set chain_ends {}
if {$::env(SCAN_CHAIN_ENDS) eq "pins"} {
    set taken [dict create]
    for {set chain 0} {$chain < $core_count} {incr chain} {
        set port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
        if {$port eq "NULL"} {
            error "scan: no port $::env(SCAN_OUT_PORT)\[$chain\]"
        }
        set pin_box [$port getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set best ""
        foreach entry $core_flops {
            lassign $entry inst x y
            if {[dict exists $taken [$inst getName]] || [first_stage $entry]
                || [string match $::env(SPARE_PREFIX)* [$inst getName]]} {
                continue
            }
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $entry
                set best_distance $distance
            }
        }
        dict set taken [[lindex $best 0] getName] 1
        lappend chain_ends $best
    }
    set core_flops [lmap entry $core_flops {
        if {[dict exists $taken [[lindex $entry 0] getName]]} continue
        set entry
    }]
} elseif {$::env(SCAN_CHAIN_ENDS) ne "band"} {
    error "scan: SCAN_CHAIN_ENDS is '$::env(SCAN_CHAIN_ENDS)', not band or pins"
}

set total [llength $core_flops]
for {set chain 0} {$chain < $core_count} {incr chain} {
    set first [expr {$chain * $total / $core_count}]
    set last [expr {($chain + 1) * $total / $core_count - 1}]
    set members [lrange $core_flops $first $last]
    if {[llength $chain_ends] > 0} {
        lappend members [lindex $chain_ends $chain]
    }
    lappend chains $::env(SCAN_CORE_CLOCK) $members
}
lappend chains $::env(SCAN_REG_CLOCK) [band_order [dict get $flops $::env(SCAN_REG_CLOCK)] $band]

set out [open $::pnr_dir/scan_chains.txt w]
puts $out "# chain clock position instance"
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set index 0
foreach {clock members} $chains {
    set end [expr {[llength $members] - 1}]
    for {set spot $end} {$spot > 0 && [first_stage [lindex $members $spot]]} {incr spot -1} {}
    if {$spot != $end} {
        set keep [lindex $members $spot]
        set members [lreplace $members $spot $spot]
        lappend members $keep
    }
    if {[first_stage [lindex $members end]]} {
        error "scan: chain $index can only end on a synchronizer"
    }

    # Scan input to the first flop, then each Q to the next SCD
    set port [$block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$::env(SCAN_IN_PORT)\[$index\]"]
        $port connect $net
    }
    set position 0
    foreach entry $members {
        set flop [lindex $entry 0]
        [$flop findITerm SCD] connect $net
        set q [$flop findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_${index}_$position"]
            $q connect $net
        }
        puts $out "$index $clock $position [$flop getName]"
        incr position
    }

    # Last Q to the scan output through a buffer of its own
    set port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "$::env(SCAN_OUT_PORT)\[$index\]"]
        $port connect $port_net
    }
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set loaded 0
            foreach other [$driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set loaded 1
                }
            }
            if {!$loaded} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    lassign [lindex $members end] flop x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $index on $clock holds [llength $members] flops"
    incr index
}
close $out

# Tie cells left with no load
foreach inst [$block getInsts] {
    if {![string match $::env(TIE_CELLS) [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            odb::dbInst_destroy $inst
        } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
        break
    }
}
global_connect

check_stage grid
save_stage stitch
