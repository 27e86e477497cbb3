# ============================================================================
# synth.tcl : gatesyn synthesis of ipsg
# ============================================================================

# Run from the repository root as
#   gatesyn tools/synth.tcl DESIGN_JSON OUT_DIR [STAGES_DIR]
# where STAGES_DIR receives the stages and hints that eqcheck needs.

lassign $argv design_json out_dir stages_dir
set reports $out_dir/reports
file mkdir $reports

set_thread_count 4

# Design description
set channel [open $design_json]
set json [read $channel]
close $channel

# Libraries, slow corner
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
regexp {"macros"\s*:\s*\[\s*"([^"]+)"} $json -> macro
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/$macro.lef

# Barred cells
# Scan flops are swapped in by the layout flow and delay cells are left to hold
# repair. Latches, three-state drivers and the second clock gate have no use in
# this design, and sg13g2_dfrbp_2 is barred as in the kit's flow.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dlygate*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn* sg13g2_einvn*
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp
    sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers
# Every register of the RTL keeps its own flop, with the stored value of the
# RTL, so that the netlist pairs by name in equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units
# Unit borders are kept, so that every cell of the flat netlist is named by
# its unit, for the area report and for placement by unit.
set_keep_hierarchy -all

# RTL
regexp {"top"\s*:\s*"([^"]+)"} $json -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $json -> file_list
set sources [regexp -all -inline {[^",\s]+} $file_list]
read_rtl -top $top {*}$sources

# Constraints
# The functional mode of the design description's flow, which holds scan_en
# and test_mode, so no effort goes into the static test paths. The layout
# times those from its own constraints.
regexp {"sdc"\s*:\s*\[([^\]]*)\]} $json -> sdc_list
foreach sdc [regexp -all -inline {[^",\s]+} $sdc_list] {
    read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $sdc
}

# Instantiated clock gates
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# Build
if {$stages_dir ne ""} {
    synthesize -stages $stages_dir
    write_hints $stages_dir
} else {
    synthesize
}

# Reports
report_results                            > $reports/results.rpt
report_cell_usage                         > $reports/cells_by_module.rpt
report_cell_usage -flat                   > $reports/cells.rpt
report_design_area                        > $reports/area.rpt
report_checks -path_count 20              > $reports/timing.rpt
report_checks -path_count 20 -format end  > $reports/endpoints.rpt
report_estimate -path_count 4             > $reports/estimate.rpt
report_check_types                        > $reports/electrical.rpt
report_self_check                         > $reports/self_check.rpt
write_register_record -flat $reports/registers.tsv

# Area by unit instance, macros included
set unit_cells {}
set unit_area {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[string first / $name] < 0 ? "(top)" : [lindex [split $name /] 0]}]
    if {![dict exists $unit_cells $unit]} {
        dict set unit_cells $unit 0
        dict set unit_area $unit 0.0
    }
    dict incr unit_cells $unit
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + [get_property $cell area]}]
}
set report [open $reports/area_by_unit.rpt w]
puts $report [format "%-24s %8s %14s" unit cells area_um2]
foreach unit [lsort [dict keys $unit_cells]] {
    puts $report [format "%-24s %8d %14.1f" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}
close $report

# Netlist
write_netlist -flat -paths $out_dir/$top.synth.v
