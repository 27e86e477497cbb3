# ============================================================================
# timing_gap.tcl : one endpoint's slow setup path under given parasitics
# ============================================================================

foreach name {GAP_DATABASE GAP_SDC GAP_SLOW_SPEF SLOW_LIB_FILES} {
    foreach file $::env($name) {
        if {![file readable $file]} {
            error "timing_gap: $name names $file, which cannot be read"
        }
    }
}
set endpoint $::env(GAP_ENDPOINT)
set fast_spef [expr {[info exists ::env(GAP_FAST_SPEF)] ? $::env(GAP_FAST_SPEF) : ""}]

# Libraries
# With GAP_FAST_SPEF set, both corners are loaded in one session, as in the
# layout steps. Without it, the slow corner stands alone, as in sign-off.
if {$fast_spef ne ""} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty $lib
    }
}
read_db $::env(GAP_DATABASE)

proc read_parasitics {} {
    if {$::fast_spef ne ""} {
        read_spef -corner slow $::env(GAP_SLOW_SPEF)
        read_spef -corner fast $::fast_spef
    } else {
        read_spef $::env(GAP_SLOW_SPEF)
    }
}

# Constraints after the parasitics, because the port budgets read the
# clock arrivals
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
read_parasitics

# Worst slack and the endpoint's path
set corner_option [expr {$fast_spef ne "" ? "-corner slow" : ""}]
puts [format "timing_gap: worst slow setup %.4f ns" [worst_slack {*}$corner_option -max]]
puts [format "timing_gap: %s slow setup %.4f ns" $endpoint \
    [get_property [get_pins $endpoint] slack_max]]
report_checks {*}$corner_option -path_delay max -to [get_pins $endpoint] -format full_clock_expanded \
    -fields {cap slew input_pin} -digits 4
