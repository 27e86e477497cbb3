# ============================================================================
# fill_timing.tcl : worst paths of one mode and corner
# ============================================================================

foreach name {FILL_DATABASE FILL_SPEF FILL_LIB_FILES FILL_SDC} {
    foreach file $::env($name) {
        if {![file readable $file]} {
            error "fill_timing: $name names $file, which cannot be read"
        }
    }
}
set sides      $::env(FILL_SIDES)
set path_count $::env(FILL_PATH_COUNT)

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

# Only this corner's Liberty is read, because a second corner in the same
# session can leak its delays into this one.
foreach lib $::env(FILL_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(FILL_DATABASE)
read_spef $::env(FILL_SPEF)

# The port budgets are set against the mean clock arrival, which needs the
# parasitics and the built tree before the constraints are read.
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $::env(FILL_SDC)]
set misses [regexp -all -inline -line {^.*(not found|does nothing|matches nothing).*$} $sdc_log]
if {[llength $misses] > 0} {
    puts [join $misses \n]
    error "fill_timing: $::env(FILL_SDC) names objects that the design lacks"
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read again so that no net keeps the reduced model that the budgets' clock
# arrivals left behind
read_spef $::env(FILL_SPEF)

tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "fill_timing: cannot read the parasitic annotation report"
}

# An output on no net, such as that of a spare gate, or on a net with no
# load, such as a spare tie net that a change emptied, has no wire to
# annotate, so it is not counted.
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {![regexp {^\S+/\S+$} $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        incr unannotated -1
    } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
              && [llength [get_ports -quiet -of_objects $net]] == 0} {
        incr unannotated -1
    }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# Lines of tab-separated fields, because path group names hold spaces
set lines {}
proc line {args} {
    lappend ::lines [join $args \t]
}

line annotation $unannotated $partial
line clocks {*}[lmap clock [all_clocks] {get_name $clock}]

# Each path group gives its worst paths, one for each endpoint.
foreach side $sides {
    tee -variable text -quiet [list report_worst_slack -$side -digits 6]
    if {![regexp "worst slack $side (\\S+)" $text -> worst]} {
        error "fill_timing: cannot read the worst $side slack"
    }
    line worst $side $worst
    foreach path_end [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1] {
        set clock [$path_end target_clk]
        line path $side [format %.6f [expr {[$path_end slack] * 1e9}]] [$path_end path_group_name] \
            [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}] \
            [get_full_name [$path_end pin]] [get_full_name [get_property $path_end startpoint]]
    }
}
line end

set report [open $::env(FILL_REPORT) w]
puts $report [join $lines \n]
close $report
puts "fill_timing: wrote $::env(FILL_REPORT)"
