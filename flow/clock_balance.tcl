# ============================================================================
# clock_balance.tcl : delay padding between the taps of clk
# ============================================================================

# Each tap and gated net has a tree of its own, so their latencies differ.
# The latest register below each balance point is brought up to the latest
# of its clock, and the macro clock pins to the planned lead ahead of the
# registers of their channel, by buffers in series. Delay that every point below a clock buffer needs goes
# in once, ahead of that buffer.

proc is_clock_buffer {master} {
    return [expr {[string match $::env(BUFFER_CELLS) [$master getName]]
                  || [string match $::env(INVERTER_CELLS) [$master getName]]}]
}

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc registers_below {inst} {
    set pins {}
    set open [list $inst]
    while {[llength $open] > 0} {
        set open [lassign $open current]
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set master [[$load getInst] getMaster]
                if {[$master findMTerm GCLK] ne "NULL" || [is_clock_buffer $master]} {
                    lappend open [$load getInst]
                } else {
                    lappend pins $load
                }
            }
        }
    }
    return [timer_pins $pins]
}

# Clock buffers above an instance, from the root down
proc buffers_above {inst pin} {
    set chain {}
    set iterm [$inst findITerm $pin]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set driver NULL
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL" || ![is_clock_buffer [$driver getMaster]]} {
            break
        }
        set chain [linsert $chain 0 $driver]
        set iterm [buffer_input $driver]
    }
    return $chain
}

proc latest_arrival {pins} {
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

proc pad {inst pin count {cell ""}} {
    if {$cell eq ""} {
        set cell $::env(CTS_PAD_BUFFER)
    }
    set cells {}
    set location [center_of [$inst getBBox]]
    for {set i 0} {$i < $count} {incr i} {
        set load [timer_pins [list [$inst findITerm $pin]]]
        set added [insert_buffer -buffer_cell $cell -load_pins $load -location $location \
            -buffer_name clock_pad -net_name clock_pad]
        set added [$::block findInst [get_full_name $added]]
        [[$added findITerm X] getNet] setSigType CLOCK
        lappend ::pad_cells $added
        lappend cells $added
    }
    return $cells
}

proc balance_clocks {lead rounds} {
    set step_limit $::env(CTS_PAD_DELAY)
    if {[llength $::balance_state] == 0} {
        foreach point $::balance_points {
            lassign $point inst pin kind channel
            set registers [registers_below $inst]
            set clock [get_name [lindex [get_property [lindex $registers 0] clocks] 0]]
            lappend ::balance_state [dict create inst $inst pin $pin kind $kind channel $channel clock $clock registers $registers \
                above [buffers_above $inst $pin] pads {} step $step_limit measured 0 added 0 settled 0 latest 0.0]
        }
    }
    set points $::balance_state
    set padded 0
    set removed 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement

        # Latest register below each point, and the step that its last pads gave
        set index 0
        foreach point $points {
            set latest [latest_arrival [dict get $point registers]]
            if {[dict get $point added] != 0} {
                set step [expr {($latest - [dict get $point latest]) / [dict get $point added]}]
                if {$step > 0.01} {
                    dict set point step $step
                    dict set point measured 1
                }
                dict set point added 0
            }
            dict set point latest $latest
            lset points $index $point
            incr index
        }

        # Targets from the latest registers before any delay is added, kept
        # for later calls
        if {[dict size $::clock_targets] == 0} {
            foreach point $points {
                set clock [dict get $point clock]
                if {[dict get $point kind] eq "registers" && (![dict exists $::clock_targets $clock]
                    || [dict get $::clock_targets $clock] < [dict get $point latest])} {
                    dict set ::clock_targets $clock [dict get $point latest]
                }
            }
        }
        set targets $::clock_targets

        # Macros lead the latest registers of their own channel.
        set channel_latest [dict create]
        foreach point $points {
            set channel [dict get $point channel]
            if {$channel ne "" && [dict get $point kind] eq "registers" && (![dict exists $channel_latest $channel]
                || [dict get $channel_latest $channel] < [dict get $point latest])} {
                dict set channel_latest $channel [dict get $point latest]
            }
        }
        set shortfalls {}
        foreach point $points {
            set target [dict get $targets [dict get $point clock]]
            if {[dict get $point kind] eq "macros"} {
                if {[dict exists $channel_latest [dict get $point channel]]} {
                    set target [dict get $channel_latest [dict get $point channel]]
                }
                set target [expr {$target - $lead}]
            }
            lappend shortfalls [expr {$target - [dict get $point latest]}]
        }

        # Shared delay, in the first round of a tree that has no pads yet
        set changes 0
        if {$round == 1 && $padded == 0 && [llength $::pad_cells] == 0} {
            set least [dict create]
            set depth [dict create]
            foreach point $points shortfall $shortfalls {
                set level 0
                foreach buffer [dict get $point above] {
                    if {![dict exists $least $buffer] || [dict get $least $buffer] > $shortfall} {
                        dict set least $buffer $shortfall
                    }
                    dict set depth $buffer [incr level]
                }
            }
            set shared [dict create]
            foreach entry [lsort -integer -index 0 [lmap {buffer level} $depth {list $level $buffer}]] {
                set buffer [lindex $entry 1]
                set given 0.0
                foreach point $points {
                    set position [lsearch -exact [dict get $point above] $buffer]
                    if {$position >= 0} {
                        foreach upper [lrange [dict get $point above] 0 [expr {$position - 1}]] {
                            if {[dict exists $shared $upper]} {
                                set given [expr {$given + [dict get $shared $upper]}]
                            }
                        }
                        break
                    }
                }
                set count [expr {int(([dict get $least $buffer] - $given) / $::env(CTS_SHARED_PAD_DELAY))}]
                if {$count > 0} {
                    pad $buffer [[[buffer_input $buffer] getMTerm] getName] $count $::env(CTS_SHARED_PAD_BUFFER)
                    dict set shared $buffer [expr {$count * $::env(CTS_SHARED_PAD_DELAY)}]
                    incr changes $count
                }
            }
            puts "clock balance: round $round, $changes buffers shared by several points"
        }

        # Delay ahead of each point, or one buffer less where it overshoots
        if {$changes == 0} {
            set index 0
            foreach point $points shortfall $shortfalls {
                set step [dict get $point step]
                if {$shortfall > $step / 2.0 && ![dict get $point settled]} {
                    set count 1
                    if {[dict get $point measured]} {
                        set count [expr {max(1, int(round($shortfall / $step)))}]
                    }
                    dict lappend point pads {*}[pad [dict get $point inst] [dict get $point pin] $count]
                    dict set point added $count
                    incr changes $count
                } elseif {-$shortfall > $step / 2.0 && [llength [dict get $point pads]] > 0} {
                    # remove_buffers strips every buffer when its argument matches nothing.
                    set last [lindex [dict get $point pads] end]
                    if {[$::block findInst [$last getName]] eq "NULL"} {
                        error "clock balance: pad [$last getName] is gone"
                    }
                    dict set point pads [lrange [dict get $point pads] 0 end-1]
                    set ::pad_cells [lsearch -all -inline -not -exact $::pad_cells $last]
                    remove_buffers [$last getName]
                    dict set point added -1
                    dict set point settled 1
                    incr removed
                    incr changes
                }
                lset points $index $point
                incr index
            }
        }

        dict for {clock target} $targets {
            puts [format "clock balance: round %d, %s target %.3f ns" $round $clock $target]
        }
        puts "clock balance: round $round, $changes changes"
        incr padded $changes
        if {$changes == 0} {
            break
        }
    }
    set ::balance_state $points
    puts "clock balance: [llength $::pad_cells] buffers in place, $removed taken out again"
}
