# ============================================================================
# held_finish.tcl : fill and checks of a spliced layout
# ============================================================================

set_thread_count $::env(THREADS)

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(FINISH_DEF)
source $::env(LAYOUT_HOOKS)
set block   [ord::get_db_block]
set out_dir $::env(FINISH_OUT)
set stage   $::env(FINISH_STAGE)
file mkdir $out_dir/reports

# Fill, which the route went without, as the layout ECO places it last. A
# metal-only change keeps the fill of the layout that it was made on, since
# fill cells are part of the base layers.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
if {$::env(FINISH_FILL)} {
    filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose

# Checks
detailed_route -check_only -output_drc $out_dir/reports/${stage}_drc.rpt
set report [open $out_dir/reports/${stage}_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set antennas [check_antennas -report_file $out_dir/reports/${stage}_antennas.rpt]
set faults [wiring_faults]

write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
puts "held_finish: $markers router DRC markers, $antennas antenna violations, $faults wiring faults"
if {$markers > 0 || $antennas > 0 || $faults > 0} {
    error "held_finish: $out_dir/$stage.def is not clean"
}

# Routed length of each changed net
if {$::env(FINISH_CHANGES) ne ""} {
    set names {}
    set file [open $::env(FINISH_CHANGES)]
    foreach line [split [read $file] \n] {
        if {[regexp {^(?:new|gained|lost) (\S+)} $line -> name] && $name ni $names} {
            lappend names $name
        }
    }
    close $file
    # Each net's wire against the half perimeter of its pins' cells, which
    # shows a detour
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    set out [open $out_dir/reports/${stage}_lengths.txt w]
    puts $out [format "%-60s %9s %9s %5s %4s" net "wire (um)" "hpwl (um)" ratio pins]
    foreach name $names {
        set net [$block findNet $name]
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / $microns}]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set span 0.0
        if {[llength $xs] > 1} {
            set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                             + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $microns}]
        }
        set ratio [expr {$span > 0 ? $length / $span : 0.0}]
        puts $out [format "%-60s %9.1f %9.1f %5.2f %4d" $name $length $span $ratio [llength $xs]]
    }
    close $out
}

# Parasitics of the routed wires by the kit's rules, for timing in the
# session that made the change
if {$::env(FINISH_SPEF) ne ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(FINISH_SPEF)
}
