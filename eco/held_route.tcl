# ============================================================================
# held_route.tcl : route changed nets below held layers
# ============================================================================

# In the layout read here every signal net's wiring on the held layers is
# taken out (splice_def.py hold). The net's wiring below them is cut into
# parts, each a net of its own with a fixed pin on every pad of a held via
# that it reaches, so the router can move a part but must keep it on its
# pads, and can neither move nor reach the held layers.

set_thread_count $::env(THREADS)
set start [clock milliseconds]

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(HELD_DEF)
source $::env(LAYOUT_HOOKS)

set block   [ord::get_db_block]
set bottom  $::env(HELD_BOTTOM_LAYER)
set top     $::env(HELD_TOP_LAYER)
set out_dir $::env(HELD_OUT)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# Lines of the change list: "new NET", "gained NET INST PIN", "lost NET INST PIN".
# Names keep their escapes, so no line is read as a Tcl list.
set changed [dict create]
set file [open $::env(HELD_CHANGES)]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
        continue
    }
    if {![regexp {^(new|gained|lost) (\S+)(?: \S+ \S+)?\s*$} $line -> kind name]} {
        error "held_route: unreadable change line: $line"
    }
    if {[$block findNet $name] eq "NULL"} {
        error "held_route: changed net $name not in the layout"
    }
    if {![dict exists $changed $name] || $kind eq "lost"} {
        dict set changed $name $kind
    }
}
close $file

# A net that lost a pin is routed again below the held layers, all of its
# parts, since its old wire ends on a pin of another net. One that only
# gained pins keeps its wire.
set parts [dict create]
foreach net [$block getNets] {
    if {[regexp {^(.*)__held_part_\d+$} [$net getName] -> name]} {
        dict lappend parts $name $net
    }
}
set cleared 0
dict for {name kind} $changed {
    if {$kind ne "lost"} {
        continue
    }
    set nets [list [$block findNet $name]]
    if {[dict exists $parts $name]} {
        lappend nets {*}[dict get $parts $name]
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
}
puts "held_route: [dict size $changed] changed nets, $cleared nets or parts cleared"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The route adds no cells, so antennas are cured by metal alone.
set_routing_layers -signal $bottom-$top
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt
route_metal_only $bottom $top $out_dir/drc.rpt

set report [open $out_dir/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
write_def $out_dir/routed.def
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts [format "held_route: %d router DRC markers, %.1f s" $markers $seconds]
