# ============================================================================
# drive_sizing.tcl : stronger drivers on long runs ahead of setup repair
# ============================================================================

# Setup repair judges a drive-1 cell on its placement estimate, which reads
# 0.3 to 0.6 ns better than the global route on the runs that leave the
# channels. The read registers, which drive the run from the macro pins to
# the mouth, take drive 2. So does every other drive-1 cell whose name
# matches DRIVE_CELLS and that drives a net longer than DRIVE_REACH or more
# loads than DRIVE_FANOUT, where the kit has its drive-2 twin.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {$::env(DRIVE_REACH) * $dbu}]

# Register release
# The read registers stay FIRM only until the stitched design is legal.
foreach inst [$block getInsts] {
    if {[string match $::env(READ_REGISTERS) [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

proc stronger {master} {
    if {![regexp {^(.*)_1$} [$master getName] -> stem]} {
        return NULL
    }
    set name ${stem}_2
    if {$name in $::env(DONT_USE_CELLS)} {
        return NULL
    }
    [ord::get_db] findMaster $name
}

proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc run_length {net} {
    set box [$net getTermBBox]
    expr {[$box dx] + [$box dy]}
}

set sized [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$inst isFixed] || [$master isBlock]} {
        continue
    }
    set net [driven_net $inst]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[string match $::env(READ_REGISTERS) $name]} {
        set kind read
    } else {
        set kind ""
        foreach pattern $::env(DRIVE_CELLS) {
            if {[string match $pattern [string map {\\ {}} $name]]} {
                set kind logic
            }
        }
        if {[string match $::env(BUFFER_CELLS) [$master getName]] || [string match $::env(INVERTER_CELLS) [$master getName]]} {
            set kind buffer
        }
        if {$kind eq ""} {
            continue
        }
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {[run_length $net] <= $reach && $loads <= $::env(DRIVE_FANOUT)} {
            continue
        }
    }
    set target [stronger $master]
    if {$target eq "NULL"} {
        continue
    }
    $inst swapMaster $target
    dict incr sized $kind
}
foreach kind {read logic buffer} {
    dict incr sized $kind 0
}
puts [format "drive sizing: %d read registers, %d logic cells and %d buffers and inverters take drive 2" \
    [dict get $sized read] [dict get $sized logic] [dict get $sized buffer]]
