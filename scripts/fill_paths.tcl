# ============================================================================
# fill_paths.tcl : nets of the worst setup paths
# ============================================================================

foreach name {PATHS_DATABASE PATHS_SPEF PATHS_SDC SLOW_LIB_FILES} {
    foreach file $::env($name) {
        if {![file readable $file]} {
            error "fill_paths: $name names $file, which cannot be read"
        }
    }
}

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PATHS_DATABASE)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Worst setup paths
# ----------------------------------------------------------------------------

# One path to each endpoint, the worst, from every path group. The count
# asked of each group is the count wanted in all, so the worst of all groups
# together are among them.
set count $::env(PATHS_COUNT)
set found {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
    lappend found [list [$path_end slack] $path_end]
}
if {[llength $found] < $count} {
    error "fill_paths: only [llength $found] setup paths found, $count asked for"
}
set worst [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]]

# ----------------------------------------------------------------------------
# Nets of each path
# ----------------------------------------------------------------------------

proc net_class {name} {
    set db_net [$::block findNet $name]
    if {$db_net eq "NULL"} {
        error "fill_paths: net $name is not in the layout"
    }
    return [$db_net getSigType]
}

# Nets of a list of pins in order, each once
proc pin_nets {pins} {
    set names {}
    foreach pin $pins {
        foreach net [get_nets -quiet -of_objects $pin] {
            set name [get_full_name $net]
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    return $names
}

# The path's pins run from the clock source through the startpoint to the
# endpoint, in either order. The data path is the slice from the startpoint
# to the endpoint. A startpoint that is a register's clock pin sits on a
# clock net, which is left to the launch clock path.
proc split_path {path_end} {
    set pins [[$path_end path] pins]
    set names [lmap pin $pins {get_full_name $pin}]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [$path_end pin]]
    set start_index [lsearch -exact $names $start]
    set end_index [lsearch -exact $names $end]
    if {$start_index < 0 || $end_index < 0} {
        error "fill_paths: the path to $end does not hold its startpoint $start and endpoint"
    }
    if {$start_index < $end_index} {
        set data [lrange $pins $start_index $end_index]
        set launch [lrange $pins 0 [expr {$start_index - 1}]]
    } else {
        set data [lrange $pins $end_index $start_index]
        set launch [lrange $pins [expr {$start_index + 1}] end]
    }
    set start_nets [pin_nets [lindex $data [expr {$start_index < $end_index ? 0 : "end"}]]]
    set data_nets {}
    foreach name [pin_nets $data] {
        if {$name ni $start_nets || [net_class $name] ne "CLOCK"} {
            lappend data_nets $name
        }
    }
    set clock_nets [pin_nets $launch]
    set capture [$path_end target_clk_path]
    if {$capture ne "NULL" && $capture ne ""} {
        lappend clock_nets {*}[pin_nets [$capture pins]]
    }
    list $start $end $data_nets $clock_nets
}

# ----------------------------------------------------------------------------
# Path list
# ----------------------------------------------------------------------------

set out [open $::env(PATHS_NETS) w]
puts $out [format "# %d setup paths, slack %.4f to %.4f ns" $count \
    [expr {[lindex $worst 0 0] * 1e9}] [expr {[lindex $worst end 0] * 1e9}]]
set clock_class {}
foreach entry $worst {
    lassign $entry slack path_end
    lassign [split_path $path_end] start end data_nets clock_nets
    if {[llength $data_nets] == 0} {
        error "fill_paths: the path from $start to $end has no data net"
    }
    incr roles([$path_end check_role])
    puts $out [format "path %.4f %s %s" [expr {$slack * 1e9}] $start $end]
    foreach name $data_nets {
        puts $out "data [net_class $name] $name"
    }
    foreach name $clock_nets {
        dict set clock_class $name [net_class $name]
    }
}
dict for {name type} $clock_class {
    puts $out "clock $type $name"
}
close $out

foreach role [lsort [array names roles]] {
    puts "fill_paths: $roles($role) paths end in $role checks"
}
puts "fill_paths: $count paths and [dict size $clock_class] clock nets written to $::env(PATHS_NETS)"
