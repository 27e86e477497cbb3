# ============================================================================
# port_timing.tcl : hand-off Liberty and LEF in a test top
# ============================================================================

set label     $::env(CHECK_LABEL)
set corner    $::env(CHECK_CORNER)
set tolerance $::env(CHECK_TOLERANCE)
set mode      func
set block     ipsg
set flop      sg13g2_dfrbpq_1

proc fail {message} {
    puts "FAIL  timing $::label: $message"
    exit 1
}

proc name_of {pin} {
    regsub -all {[^A-Za-z0-9_]} $pin _
}

foreach file [concat $::env(CHECK_LEF_FILES) $::env(CHECK_LIB_FILES) $::env(CHECK_VIEW_LEF) \
                  $::env(CHECK_VIEW_LIB) $::env(CHECK_SDC) $::env(CHECK_REPORT)] {
    if {![file isfile $file]} {
        fail "$file is missing"
    }
}

# ----------------------------------------------------------------------------
# Views of the block
# ----------------------------------------------------------------------------

foreach file [concat $::env(CHECK_LEF_FILES) $::env(CHECK_VIEW_LEF)] {
    if {[catch {read_lef $file} error]} {
        fail "$file can't be read: $error"
    }
}
foreach file [concat $::env(CHECK_LIB_FILES) $::env(CHECK_VIEW_LIB)] {
    if {[catch {read_liberty $file} error]} {
        fail "$file can't be read: $error"
    }
}

set master [[ord::get_db] findMaster $block]
set cell [get_lib_cells -quiet */$block]
if {$master eq "NULL" || [llength $cell] != 1} {
    fail "the LEF or the Liberty has no cell $block"
}

# Signal pins of the LEF against the pins of the Liberty
set lef_pins {}
foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        dict set lef_pins [$term getName] [string tolower [$term getIoType]]
    }
}
set lib_pins {}
foreach port [get_lib_pins -of_objects $cell] {
    if {![$port is_bus]} {
        dict set lib_pins [get_name $port] [get_property $port direction]
    }
}
set differing {}
foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $lib_pins]]] {
    if {![dict exists $lef_pins $name] || ![dict exists $lib_pins $name]
        || [dict get $lef_pins $name] ne [dict get $lib_pins $name]} {
        lappend differing $name
    }
}
if {[llength $differing]} {
    fail "[llength $differing] pins differ between the LEF and the Liberty, such as [lindex $differing 0]"
}

# ----------------------------------------------------------------------------
# Port budgets from the hand-off constraints
# ----------------------------------------------------------------------------

set in [open $::env(CHECK_SDC)]
set lines [split [string map [list "\\\n" " "] [read $in]] \n]
close $in

set clocks {}
set delays {}
set loads {}
set drivers {}
set cases {}
set derates {}
set excepted {}
set number 0
foreach line $lines {
    incr number
    set line [regsub -all {\s+} [string trim $line] " "]
    set command [lindex [split $line] 0]
    set read 1
    switch -- $command {
        create_clock {
            set read [regexp {^create_clock -name (\S+) -period ([0-9.]+) \[get_ports \{(\S+)\}\]$} $line -> clock period port]
            if {$read} {
                dict set clocks $clock port $port
                dict set clocks $clock period $period
            }
        }
        set_clock_uncertainty {
            set read [regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$} $line -> check value clock]
            if {$read} {
                dict set clocks $clock $check $value
            }
        }
        set_input_delay - set_output_delay {
            set read [regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} \
                          $line -> direction value clock side port]
            if {$read} {
                dict set delays $port $clock $side $value
            }
        }
        set_load {
            set read [regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]$} $line -> value port]
            if {$read} {
                dict set loads $port $value
            }
        }
        set_driving_cell {
            set read [regexp {^set_driving_cell -lib_cell (\S+) -pin \{(\S+)\} .*\[get_ports \{(\S+)\}\]$} $line -> driver pin port]
            if {$read} {
                dict set drivers $port [list $driver $pin]
            }
        }
        set_case_analysis {
            set read [regexp {^set_case_analysis ([01]) \[get_ports \{(\S+)\}\]$} $line -> value port]
            if {$read} {
                dict set cases $port $value
            }
        }
        set_timing_derate {
            set read [regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side value]
            if {$read} {
                dict set derates $side $value
            }
        }
        set_max_delay - set_false_path {
            foreach {-> port} [regexp -all -inline {\[get_ports \{(\S+)\}\]} $line] {
                lappend excepted $port
            }
        }
        "" - current_design - set_propagated_clock - set_max_transition - set_max_capacitance - set_max_fanout {
        }
        default {
            set read [string match "#*" $command]
        }
    }
    if {!$read} {
        fail "line $number of [file tail $::env(CHECK_SDC)] can't be read: [string range $line 0 80]"
    }
}
if {![dict size $clocks] || ![dict size $delays] || ![dict exists $derates early] || ![dict exists $derates late]} {
    fail "[file tail $::env(CHECK_SDC)] sets no clocks, port delays or derates"
}

# The test top times a budgeted port in full, so no exception may name one.
foreach port $excepted {
    if {[dict exists $delays $port]} {
        fail "an exception of [file tail $::env(CHECK_SDC)] names the budgeted port $port"
    }
}

# ----------------------------------------------------------------------------
# Sign-off figures
# ----------------------------------------------------------------------------

package require json
set in [open $::env(CHECK_REPORT)]
set report [json::json2dict [read $in]]
close $in

proc figure {name} {
    if {![dict exists $::report figures $name]} {
        fail "the sign-off report has no figure $name"
    }
    dict get $::report figures $name
}

# Slack, start and end of one timing item, such as output_setup/func/slow_1p08V_125C
proc item {kind} {
    set name $kind/$::mode/$::corner
    foreach entry [dict get $::report checks slack items] {
        if {[dict get $entry name] eq $name} {
            if {![regexp {^(-?[0-9.eE+-]+) ns \(.*\), (\S+) to (\S+)$} [dict get $entry text] -> slack start end]} {
                fail "the sign-off item $name can't be read: [dict get $entry text]"
            }
            return [list $slack $start $end]
        }
    }
    fail "the sign-off report has no item $name"
}

set arrival {}
foreach clock [dict keys $clocks] {
    dict set arrival $clock [figure clock_arrival_${clock}_${mode}_${corner}_ns]
}

# ----------------------------------------------------------------------------
# Test top
# ----------------------------------------------------------------------------

# Every budgeted input is driven by a flop through the driving cell of the
# constraints, and every budgeted output is captured by a flop.
set ports {}
set wires {}
set cells {}
set block_nets {}
set launched {}
set captured {}
set skipped {}
foreach {pin direction} $lef_pins {
    set net [name_of $pin]
    set clock_port [expr {$pin in [lmap clock [dict keys $clocks] {dict get $clocks $clock port}]}]
    set budget_clocks [expr {[dict exists $delays $pin] ? [dict keys [dict get $delays $pin]] : {}}]
    if {$clock_port} {
        lappend ports $net
    } elseif {[dict exists $cases $pin] || [llength $budget_clocks] != 1} {
        if {[dict exists $cases $pin]} {
            set reason "case analysis"
        } elseif {![llength $budget_clocks]} {
            set reason "no clocked budget"
        } else {
            set reason "budgets on [llength $budget_clocks] clocks"
        }
        if {[dict exists $cases $pin] || $direction eq "input"} {
            set net free_$net
            lappend ports $net
        } else {
            set net open_$net
            lappend wires $net
        }
        dict lappend skipped $reason $pin
    } elseif {$direction eq "input"} {
        set clock [lindex $budget_clocks 0]
        if {![dict exists $drivers $pin]} {
            fail "input $pin has no driving cell in the constraints"
        }
        lassign [dict get $drivers $pin] driver driver_output
        set driver_input [get_name [lindex [get_lib_pins -of_objects [get_lib_cells */$driver] -filter "direction == input"] 0]]
        lappend wires q_$net in_$net
        lappend cells "$flop launch_$net (.CLK([name_of [dict get $clocks $clock port]]), .Q(q_$net));"
        lappend cells "$driver drive_$net (.$driver_input\(q_$net), .$driver_output\(in_$net));"
        set net in_$net
        dict set launched $pin $clock
    } elseif {$direction eq "output"} {
        set clock [lindex $budget_clocks 0]
        lappend wires out_$net
        lappend cells "$flop capture_$net (.CLK([name_of [dict get $clocks $clock port]]), .D(out_$net));"
        set net out_$net
        dict set captured $pin $clock
    } else {
        fail "pin $pin is neither an input nor an output"
    }
    if {[regexp {^(.*)\[(\d+)\]$} $pin -> bus bit]} {
        dict set block_nets $bus $bit $net
    } else {
        dict set block_nets $pin {} $net
    }
}

set connections {}
dict for {pin bits} $block_nets {
    if {[dict exists $bits {}]} {
        lappend connections ".$pin\([dict get $bits {}])"
    } else {
        set indices [lsort -integer -decreasing [dict keys $bits]]
        if {[lindex $indices end] != 0 || [lindex $indices 0] != [llength $indices] - 1} {
            fail "bus $pin of the LEF has gaps"
        }
        lappend connections ".$pin\({[join [lmap bit $indices {dict get $bits $bit}] {, }]})"
    }
}

set top $::env(CHECK_WORK)/handoff_top.v
file mkdir $::env(CHECK_WORK)
set out [open $top w]
puts $out "module handoff_top ([join $ports {, }]);"
foreach port $ports {
    puts $out "  input $port;"
}
foreach wire $wires {
    puts $out "  wire $wire;"
}
foreach line $cells {
    puts $out "  $line"
}
puts $out "  $block u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out

read_verilog $top
link_design handoff_top

# ----------------------------------------------------------------------------
# Constraints of the test top
# ----------------------------------------------------------------------------

# Clocks and margins as in the hand-off constraints. The derates are taken to
# cell delays only, because the clock arrivals of the test flops below are
# assigned wire delays that must stay as given.
dict for {clock settings} $clocks {
    create_clock -name $clock -period [dict get $settings period] [get_ports [name_of [dict get $settings port]]]
    set_clock_uncertainty -setup [dict get $settings setup] [get_clocks $clock]
    set_clock_uncertainty -hold [dict get $settings hold] [get_clocks $clock]
}
set_propagated_clock [all_clocks]
set_timing_derate -early [dict get $derates early] -cell_delay
set_timing_derate -late [dict get $derates late] -cell_delay
dict for {pin value} $cases {
    set_case_analysis $value [get_ports free_[name_of $pin]]
}

# Budgets
# A launch flop's clock arrives at the block's mean clock arrival plus the
# input budget, with no clock to output of its own, so the driving cell starts
# exactly where the budget ends. A capture flop's clock arrives at the mean
# less the output budget, with no setup or hold time of its own.
dict for {pin clock} $launched {
    set net [name_of $pin]
    set clock_port [get_ports [name_of [dict get $clocks $clock port]]]
    set mean [dict get $arrival $clock]
    set_assigned_delay -cell -from [get_pins launch_$net/CLK] -to [get_pins launch_$net/Q] 0.0
    set_assigned_delay -net -min -from $clock_port -to [get_pins launch_$net/CLK] \
        [expr {$mean + [dict get $delays $pin $clock min]}]
    set_assigned_delay -net -max -from $clock_port -to [get_pins launch_$net/CLK] \
        [expr {$mean + [dict get $delays $pin $clock max]}]
}
set flop_input [get_property [get_lib_pins */$flop/D] capacitance]
dict for {pin clock} $captured {
    set net [name_of $pin]
    set clock_port [get_ports [name_of [dict get $clocks $clock port]]]
    set mean [dict get $arrival $clock]
    set_assigned_check -setup -from [get_pins capture_$net/CLK] -to [get_pins capture_$net/D] 0.0
    set_assigned_check -hold -from [get_pins capture_$net/CLK] -to [get_pins capture_$net/D] 0.0
    set_assigned_delay -net -min -from $clock_port -to [get_pins capture_$net/CLK] \
        [expr {$mean - [dict get $delays $pin $clock max]}]
    set_assigned_delay -net -max -from $clock_port -to [get_pins capture_$net/CLK] \
        [expr {$mean - [dict get $delays $pin $clock min]}]
    if {![dict exists $loads $pin]} {
        fail "output $pin has no load in the constraints"
    }
    set_load [expr {[dict get $loads $pin] - $flop_input}] [get_nets out_$net]
}

# ----------------------------------------------------------------------------
# Slack at the ports against sign-off
# ----------------------------------------------------------------------------

# Worst slack and its pin over one group of endpoints
proc worst {pins property} {
    set worst {}
    foreach {port pin} $pins {
        set slack [get_property [get_pins $pin] $property]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            fail "port $port has no [expr {$property eq "slack_max" ? "setup" : "hold"}] check in the test top"
        }
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack $port]
        }
    }
    return $worst
}

set inputs [concat {*}[lmap pin [dict keys $launched] {list $pin u_block/$pin}]]
set outputs [concat {*}[lmap pin [dict keys $captured] {list $pin capture_[name_of $pin]/D}]]

puts "  tolerance [format %.3f $tolerance] ns, as signoff/handoff.mk sets it"
puts "  mean clock arrival [join [lmap {clock value} $arrival {format "%s %.3f ns" $clock $value}] {, }],\
from the sign-off report"
puts "  [dict size $launched] inputs and [dict size $captured] outputs timed"
dict for {reason pins} $skipped {
    puts "  not timed ($reason): [join $pins {, }]"
}

# Outputs match the sign-off item, which is the worst over every output. The
# sign-off's worst setup and hold run from an input only where it names a
# port as the start; otherwise the inputs can only be no worse than it.
set faults 0
foreach {kind pins property} [list output_setup $outputs slack_max output_hold $outputs slack_min \
                                   setup $inputs slack_max hold $inputs slack_min] {
    lassign [worst $pins $property] slack port
    lassign [item $kind] reference start end
    set difference [expr {$slack - $reference}]
    set title [expr {[string match output_* $kind] ? [string map {_ " "} $kind] : "input $kind"}]
    if {[string match output_* $kind] || ![string match */* $start]} {
        set agrees [expr {abs($difference) <= $tolerance}]
        set rule "differs by [format %+.4f $difference]"
    } else {
        set agrees [expr {$difference >= -$tolerance}]
        set rule "no worse, the sign-off's worst ends at a register"
    }
    set where [expr {![string match */* $end] ? $end : ![string match */* $start] ? $start : "registers"}]
    puts [format "  %-13s %8.4f ns at %-16s sign-off %8.4f ns at %-16s %s: %s" $title $slack $port $reference \
              $where $rule [expr {$agrees ? "holds" : "MISS"}]]
    if {!$agrees} {
        incr faults
    }
}

if {$faults} {
    puts "FAIL  timing $label: $faults of 4 port figures are outside [format %.3f $tolerance] ns of sign-off"
    exit 1
}
puts "PASS  timing $label: 4 port figures within [format %.3f $tolerance] ns of sign-off"
