# ============================================================================
# clock_reports.tcl : checks and figures of the clock stage
# ============================================================================

# Worst and total slack of each corner, setup and hold
proc report_corner_slacks {} {
    foreach scene [get_scenes] {
        set corner [get_name $scene]
        foreach {check delay} {setup max hold min} {
            tee -variable text -quiet [list report_checks -path_delay $delay -scenes $corner -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1 -format end]
            set total 0.0
            foreach {line slack} [regexp -all -inline -line {^\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \(VIOLATED\)} $text] {
                set total [expr {$total + $slack}]
            }
            tee -variable text -quiet [list report_checks -path_delay $delay -scenes $corner \
                -group_path_count 1 -format end]
            set worst {}
            foreach {line slack} [regexp -all -inline -line {^\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text] {
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            puts [format "slack %-5s %-5s worst %6.3f ns  total %8.3f ns" $corner $check $worst $total]
        }
    }
}

# Hold cells of this stage, by whether their chain ends at a macro input
proc report_hold_cells {} {
    set block [ord::get_db_block]
    set counts [dict create macro 0 other 0]
    foreach inst [$block getInsts] {
        if {[dict exists $::cells_before_repair [$inst getName]] || ![regexp "^$::env(REPAIR_HOLD_PREFIX)\\d+\$" [$inst getName]]} {
            continue
        }
        set kind other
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
                    if {[[[$load getInst] getMaster] isBlock]} {
                        set kind macro
                    } elseif {[regexp "^$::env(REPAIR_HOLD_PREFIX)\\d+\$" [[$load getInst] getName]]} {
                        lappend open [$load getInst]
                    }
                }
            }
        }
        dict incr counts $kind
    }
    puts [format "hold cells at macro inputs %6d" [dict get $counts macro]]
    puts [format "hold cells elsewhere       %6d" [dict get $counts other]]
}

# Longest leaf of the tree in each region, against its limit
proc report_leaves {} {
    set block [ord::get_db_block]
    set largest [dict create band 0 core 0]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver NULL
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal] && ![is_clock_buffer [[$iterm getInst] getMaster]]} {
                incr sinks
            }
        }
        if {$driver eq "NULL" || $sinks == 0} {
            continue
        }
        set region [expr {[region_of {*}[center_of [$driver getBBox]]] eq "band" ? "band" : "core"}]
        dict set largest $region [expr {max([dict get $largest $region], $sinks)}]
    }
    puts [format "leaves in the lower band          at most %d sinks (limit %d)" [dict get $largest band] \
        $::env(CTS_BAND_CLUSTER_SIZE)]
    puts [format "leaves in the column and channels at most %d sinks (limit %d)" [dict get $largest core] \
        $::env(CTS_CLUSTER_SIZE)]
}

# Chains of cells with the given prefix, each feeding only the next
proc buffer_chains {prefix limit} {
    set block [ord::get_db_block]
    set chains {}
    foreach inst [$block getInsts] {
        if {![string match $prefix* [$inst getName]]} {
            continue
        }
        set input [buffer_input $inst]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set head 1
            foreach iterm [[$input getNet] getITerms] {
                if {[$iterm isOutputSignal] && [string match $prefix* [[$iterm getInst] getName]]} {
                    set head 0
                }
            }
            if {!$head} {
                continue
            }
        }
        set chain [list $inst]
        while {1} {
            set next {}
            foreach output [[lindex $chain end] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal]} {
                            lappend next [$load getInst]
                        }
                    }
                }
            }
            if {[llength $next] != 1 || ![string match $prefix* [[lindex $next 0] getName]]} {
                break
            }
            lappend chain [lindex $next 0]
        }
        if {[llength $chain] > $limit} {
            lappend chains $chain
        }
    }
    return $chains
}
