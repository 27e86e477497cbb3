# ============================================================================
# path_classes.tcl : setup and hold of a layout by path class
# ============================================================================

# Settings come from the environment: CLASS_STAGE, CLASS_REPORT, CLASS_SHARE
# (the near-miss band as a share of the clk period) and CLASS_PATHS (full
# paths listed for each class). SDC_FILE names the mode's constraints.

source $::env(FLOW_DIR)/common.tcl

set stage       $::env(CLASS_STAGE)
set share       $::env(CLASS_SHARE)
set path_count  $::env(CLASS_PATHS)

# Port budgets count from the mean clock arrival at the registers, as after
# the tree in the flow.
set ::clock_tree_built 1
load_stage $stage
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)

set block [ord::get_db_block]
set guided_nets 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
        incr guided_nets
    }
}
if {$guided_nets > 0} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global route ($guided_nets nets)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

set period [get_property [get_clocks clk] period]
set band   [expr {$share * $period}]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# The first rule whose start and end patterns both match names the class.
# Start and end are the timer's pin or port names, and "-" matches any.
set rules {
    {reset_recovery       -                          {/RESET_B$}}
    {crossing_to_clk      @reg_clk                   @clk}
    {crossing_to_reg_clk  @clk                       @reg_clk}
    {key_capture          {^key_}                    -}
    {register_port_in     {^reg_}                    -}
    {test_inputs          {^(scan_|test_mode)}       -}
    {outputs              -                          {^(verdict_|key_ready|reg_ack|reg_rdata|scan_out)}}
    {macro_inputs         -                          {u_macro/A_}}
    {macro_read           {u_macro/}                 {u_way\.read_data}}
    {register_read_mux    -                          {u_registers\.read_data}}
    {engine_from_reads    {u_way\.read_data}         {u_engine\.}}
    {engine_other         -                          {u_engine\.}}
    {way_compare_parity   -                          {u_compare\.}}
    {stash_compare_hit    -                          {u_stash\.(stage_|macro_)}}
    {stash_store          -                          {u_stash\.}}
    {resolve_verdict      -                          {u_resolve\.}}
    {key_pipeline         -                          {u_key_stage\.}}
    {counters             -                          {u_counters\.}}
    {configuration        -                          {u_registers\.}}
    {register_port        -                          {u_reg_port\.}}
    {way_address          -                          {u_way\.}}
    {other                -                          -}
}

proc matches {pattern name clock} {
    if {$pattern eq "-"} {
        return 1
    }
    if {[string index $pattern 0] eq "@"} {
        return [expr {$clock eq [string range $pattern 1 end]}]
    }
    return [regexp -- $pattern $name]
}

proc classify {start start_clock end end_clock} {
    foreach rule $::rules {
        lassign $rule name start_pattern end_pattern
        if {[string index $start_pattern 0] eq "@" || [string index $end_pattern 0] eq "@"} {
            if {$start_clock eq "" || $end_clock eq "" || $start_clock eq $end_clock} {
                continue
            }
        }
        if {[matches $start_pattern $start $start_clock] && [matches $end_pattern $end $end_clock]} {
            return $name
        }
    }
    error "classes: no rule matches $start to $end"
}

proc object_name {object} {
    if {$object eq "NULL" || $object eq ""} {
        return ""
    }
    return [get_full_name $object]
}

# Worst path to every endpoint, classed
proc class_paths {kind corner} {
    set found [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set table [dict create]
    foreach path $found {
        set start       [object_name [get_property $path startpoint]]
        set end         [object_name [get_property $path endpoint]]
        set start_clock [object_name [get_property $path startpoint_clock]]
        set end_clock   [object_name [get_property $path endpoint_clock]]
        set slack       [get_property $path slack]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        set name [classify $start $start_clock $end $end_clock]
        dict lappend table $name [list $slack $start $end]
    }
    return $table
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(CLASS_REPORT) w]
puts $report "Path classes of $stage.odb, written by scripts/path_classes.tcl."
puts $report "Constraints: [file tail $::env(SDC_FILE)], clk period [format %.3f $period] ns, near band [format %.3f $band] ns."
puts $report "Parasitics $parasitics, with $::env(FILL_CAP_ALLOWANCE)% more wire capacitance."
puts $report ""

set setup_slow [class_paths max slow]
set hold_slow  [class_paths min slow]
set hold_fast  [class_paths min fast]

puts $report [format "%-22s %9s %10s %8s %8s %11s %11s" class endpoints "setup(ns)" near below "hold slow" "hold fast"]
set worst_paths {}
foreach rule $rules {
    set name [lindex $rule 0]
    if {![dict exists $setup_slow $name] && ![dict exists $hold_fast $name]} {
        continue
    }
    set setup_worst "-"
    set near 0
    set below 0
    set count 0
    if {[dict exists $setup_slow $name]} {
        set entries [lsort -real -index 0 [dict get $setup_slow $name]]
        set count [llength $entries]
        set setup_worst [format %.3f [lindex $entries 0 0]]
        foreach entry $entries {
            set slack [lindex $entry 0]
            if {$slack < $band} {
                incr near
            }
            if {$slack < 0.0} {
                incr below
            }
        }
        lappend worst_paths $name [lrange $entries 0 [expr {$path_count - 1}]]
    }
    set hold_figures {}
    foreach table [list $hold_slow $hold_fast] {
        if {[dict exists $table $name]} {
            lappend hold_figures [format %.3f [lindex [lsort -real -index 0 [dict get $table $name]] 0 0]]
        } else {
            lappend hold_figures "-"
        }
    }
    puts $report [format "%-22s %9d %10s %8d %8d %11s %11s" $name $count $setup_worst $near $below {*}$hold_figures]
}
puts $report ""
puts $report "near: endpoints with setup slack under the band; below: under zero."
puts $report ""

# Worst paths of each class, in full
foreach {name entries} $worst_paths {
    puts $report "==== $name"
    foreach entry $entries {
        lassign $entry slack start end
        puts $report [format "%s -> %s  %.3f ns" $start $end $slack]
    }
    lassign [lindex $entries 0] slack start end
    set from [expr {[llength [get_ports -quiet $start]] > 0 ? [get_ports $start] : [get_pins $start]}]
    set to   [expr {[llength [get_ports -quiet $end]] > 0 ? [get_ports $end] : [get_pins $end]}]
    tee -variable path_text -quiet [list report_checks -path_delay max -corner slow -from $from -to $to \
        -format full_clock_expanded -fields {fanout cap slew} -digits 3]
    puts $report $path_text
}
close $report
puts "classes: report in $::env(CLASS_REPORT)"
