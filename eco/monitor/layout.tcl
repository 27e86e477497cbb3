# ============================================================================
# layout.tcl : monitor revision on spare cells of the parity layout
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(LAYOUT_HOOKS)

set ::clock_tree_built 1
load_stage $::env(ECO_BASE)
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set stage   $::env(ECO_STAGE)
set prefix  $::env(SPARE_PREFIX)

# ----------------------------------------------------------------------------
# Parity layout
# ----------------------------------------------------------------------------

proc to_microns {value} {
    expr {$value / double($::microns)}
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    list [expr {$x / $count}] [expr {$y / $count}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [inst_center [$iterm getInst]]
        }
    }
    return ""
}

proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match $::env(TIE_CELLS) [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Nearest net of a list that can take one more sink within the fanout limit
proc nearest_net {names point} {
    set best ""
    set best_distance 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [sink_count $net] >= $::env(CTS_MAX_FANOUT) || [tie_net $net]} {
            continue
        }
        set from [driver_point $net]
        if {$from eq ""} {
            continue
        }
        set gap [distance $from $point]
        if {$best eq "" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    return $best
}

# Leaves of clk reached through buffers and inverter pairs alone
proc clock_root {net} {
    set inverted 0
    for {set depth 0} {$depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "" : [$bterm getName]}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------

# A spare gate is free while every input is tied and its output is open. A
# spare flop is free while D and RESET_B are tied and its clock is an
# ungated leaf of the core clock.
proc free_spare {inst} {
    set flop [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$flop} {
            if {$pin in {D RESET_B} && ![tie_net $net]} {
                return 0
            }
            if {$pin eq "CLK" && ($net eq "NULL" || [clock_root $net] ne $::env(SCAN_CORE_CLOCK))} {
                return 0
            }
        } elseif {[$iterm isInputSignal] && ![tie_net $net]} {
            return 0
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [sink_count $net] > 0} {
            return 0
        }
    }
    return 1
}

set spares [dict create]
foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]] && ![string match $::env(TIE_CELLS) [[$inst getMaster] getName]]
        && [free_spare $inst]} {
        dict lappend spares [[$inst getMaster] getName] $inst
    }
}
set used_spares {}

proc nearest_spare {master point} {
    set best ""
    if {[dict exists $::spares $master]} {
        foreach inst [dict get $::spares $master] {
            if {$inst in $::used_spares} {
                continue
            }
            if {$best eq "" || [distance [inst_center $inst] $point] < [distance [inst_center $best] $point]} {
                set best $inst
            }
        }
    }
    if {$best eq ""} {
        error "$::stage: no free spare $master"
    }
    return $best
}

# ----------------------------------------------------------------------------
# Gate list commands
# ----------------------------------------------------------------------------

# Registers by their RTL names, as synthesis wrote them with a suffix for
# the flop type
set register_of [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        set name [regsub {\$_[A-Z0-9_]+$} [string map {\\ ""} [$inst getName]] ""]
        dict set register_of $name $inst
    }
}

proc register_inst {name} {
    if {![dict exists $::register_of $name]} {
        error "$::stage: register $name not found"
    }
    dict get $::register_of $name
}

proc register_net {name pin} {
    set net [[[register_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$::stage: $name/$pin is not connected"
    }
    return $net
}

proc register_nets {pattern pin} {
    set names {}
    dict for {name inst} $::register_of {
        set iterm [$inst findITerm $pin]
        if {[string match $pattern $name] && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend names [[$iterm getNet] getName]
        }
    }
    lsort -unique $names
}

# The commands only record the change. Spares are chosen once the whole
# list is known, because a gate's place depends on the gates after it.
set cells      {}
set rewires    {}
set endpoints  {}
set reset_nets [dict create]

proc eco_gate {label master connections} {
    lappend ::cells [list gate $label $master $connections]
}

proc eco_flop {name master connections} {
    lappend ::cells [list flop $name $master $connections]
}

# A rewire moves a pin of the layout, an instance pin or a port, onto a label.
proc eco_rewire {name pin value} {
    set iterm [[register_inst $name] findITerm $pin]
    lappend ::rewires [list $iterm $value]
    lappend ::endpoints [list $iterm pin]
}

# The label takes over the path from a register's output to a port, found
# back from the port through the output buffers of the flow. Its first pin
# on the register's net moves, so every other load of the register keeps
# the register's output.
proc eco_rewire_port {name port value} {
    set start [register_net $name Q]
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "$::stage: port $port not found or not connected"
    }
    set pin $bterm
    set net [$bterm getNet]
    for {set depth 0} {$net ne $start} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set loads [expr {[sink_count $net] + [llength [$net getBTerms]]}]
        if {$depth > 20 || $loads != 1 || $driver eq ""
            || ![string match $::env(BUFFER_CELLS) [[$driver getMaster] getName]]} {
            error "$::stage: port $port is not reached from $name/Q through buffers alone"
        }
        set pin [$driver findITerm A]
        set net [$pin getNet]
    }
    set pin_name [expr {[string match "*dbBTerm" $pin] ? $port : "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}]
    puts "$::stage: $value drives $port from $pin_name, in place of [$start getName]"
    lappend ::rewires [list $pin $value]
    lappend ::endpoints [list $pin port $port]
}

proc rewire_point {pin} {
    if {[string match "*dbBTerm" $pin]} {
        set box [$pin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    inst_center [$pin getInst]
}

source $::env(ECO_PATCH)

# The new flop keeps its spare's name, while the revised netlist names it
# after the RTL register.
set revised [open $::env(ECO_NETLIST)]
set revised_text [read $revised]
close $revised
foreach cell $cells {
    lassign $cell kind name
    if {$kind eq "flop" && [string first "\\$name\$_" $revised_text] < 0} {
        error "$stage: register $name not found in the revised netlist"
    }
}

# ----------------------------------------------------------------------------
# Labels and places
# ----------------------------------------------------------------------------

# The output of each cell defines its label
set driver_of [dict create]
set readers_of [dict create]
for {set index 0} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells $index] kind label master connections
    set lib_cell [[ord::get_db] findMaster $master]
    if {$lib_cell eq "NULL"} {
        error "$stage: no cell $master"
    }
    foreach {pin value} $connections {
        set mterm [$lib_cell findMTerm $pin]
        if {$mterm eq "NULL"} {
            error "$stage: $master has no pin $pin"
        }
        if {[string match "*_p_odb__dbNet" $value]} {
            if {[$mterm getIoType] eq "OUTPUT"} {
                error "$stage: $label drives the existing net [$value getName]"
            }
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {[dict exists $driver_of $value]} {
                error "$stage: label $value has two drivers"
            }
            dict set driver_of $value $index
        } else {
            dict lappend readers_of $value $index
        }
    }
}
foreach rewire $rewires {
    set value [lindex $rewire 1]
    if {![dict exists $driver_of $value]} {
        error "$stage: rewire to $value, which no cell drives"
    }
}
dict for {value readers} $readers_of {
    if {![dict exists $driver_of $value]} {
        error "$stage: label $value is read but not driven"
    }
}

# Kept pin of an existing net nearest to a point, or its driver where no
# point is known yet
proc base_point {net point} {
    if {$point eq ""} {
        return [driver_point $net]
    }
    nearest_point [kept_points $net] $point
}

# Points of the pins that a cell connects: existing nets by their pins, and
# the other cells and the rewired pins on its labels, as far as they
# have a place
proc pin_points {index places} {
    lassign [lindex $::cells $index] kind label master connections
    set here [expr {[dict exists $places $index] ? [dict get $places $index] : ""}]
    set points {}
    foreach {pin value} $connections {
        if {[string match "*_p_odb__dbNet" $value]} {
            lappend points [base_point $value $here]
            continue
        }
        set peers [list [dict get $::driver_of $value]]
        if {[dict exists $::readers_of $value]} {
            lappend peers {*}[dict get $::readers_of $value]
        }
        foreach peer $peers {
            if {$peer != $index && [dict exists $places $peer]} {
                lappend points [dict get $places $peer]
            }
        }
        foreach rewire $::rewires {
            if {[lindex $rewire 1] eq $value} {
                lappend points [rewire_point [lindex $rewire 0]]
            }
        }
    }
    return $points
}

# Places of the cells not yet mapped, each at the mean of its pins, from
# the mapped ones
proc estimate {mapped} {
    set places [dict create]
    dict for {index inst} $mapped {
        dict set places $index [inst_center $inst]
    }
    for {set round 0} {$round < 30} {incr round} {
        for {set index 0} {$index < [llength $::cells]} {incr index} {
            if {[dict exists $mapped $index]} {
                continue
            }
            set points [pin_points $index $places]
            if {[llength $points] > 0} {
                dict set places $index [centroid $points]
            }
        }
    }
    return $places
}

# ----------------------------------------------------------------------------
# Mapping onto spares
# ----------------------------------------------------------------------------

# Pins that the change takes off their nets
set rewired_pins [lmap rewire $rewires {lindex $rewire 0}]

# Pins that stay on an existing net, as points
proc kept_points {net} {
    if {![dict exists $::kept $net]} {
        set points {}
        foreach iterm [$net getITerms] {
            if {$iterm ni $::rewired_pins && ![[[$iterm getInst] getMaster] isBlock]} {
                lappend points [inst_center [$iterm getInst]]
            }
        }
        dict set ::kept $net $points
    }
    dict get $::kept $net
}
set kept [dict create]

proc nearest_point {points point} {
    set best ""
    foreach candidate $points {
        if {$best eq "" || [distance $candidate $point] < [distance $best $point]} {
            set best $candidate
        }
    }
    return $best
}

# Weights of the connections by the setup slack of the parity layout, from
# its routed parasitics: a signal with less than 1 ns of slack counts up to
# 21 times as much as one with more, so that its cells stand close to it.
proc slack_weight {slack} {
    if {$slack eq "" || $slack eq "INF"} {
        return 1.0
    }
    expr {1.0 + 20.0 * max(0.0, 1.0 - $slack)}
}
set timed 1
foreach corner {slow fast} {
    if {![file exists $::pnr_dir/$::env(ECO_BASE)_$corner.spef]} {
        set timed 0
    }
}
if {$timed} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::pnr_dir/$::env(ECO_BASE)_$corner.spef
    }
} else {
    puts "$stage: no parasitics of $::env(ECO_BASE), every connection weighs the same"
}
proc net_weight {net} {
    if {!$::timed} {
        return 1.0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            return [slack_weight [get_property $pin slack_max]]
        }
    }
    return 1.0
}

# A label weighs as much as the heaviest signal into its driver, or the old
# input of the register that it feeds. A flop starts anew.
set label_weight [dict create]
for {set round 0} {$round < [llength $cells]} {incr round} {
    dict for {value index} $driver_of {
        lassign [lindex $cells $index] kind label master connections
        set weight 1.0
        if {$kind ne "flop"} {
            foreach {pin given} $connections {
                if {$given eq $value} {
                    continue
                }
                if {[string match "*_p_odb__dbNet" $given]} {
                    set weight [expr {max($weight, [net_weight $given])}]
                } elseif {[dict exists $label_weight $given]} {
                    set weight [expr {max($weight, [dict get $label_weight $given])}]
                }
            }
        }
        foreach rewire $rewires {
            lassign $rewire pin given
            if {$given eq $value} {
                set weight [expr {max($weight, [net_weight [$pin getNet]])}]
            }
        }
        dict set label_weight $value $weight
    }
}

# Weighted wire of a mapping: a star to the nearest kept pin of each
# existing net read, and the half perimeter of each label's net
proc mapping_cost {assign} {
    set cost 0.0
    foreach index [dict keys $assign] {
        set here [inst_center [dict get $assign $index]]
        foreach {pin value} [lindex $::cells $index 3] {
            if {[string match "*_p_odb__dbNet" $value]} {
                set cost [expr {$cost + [net_weight_cached $value] * [distance $here [nearest_point [kept_points $value] $here]]}]
            }
        }
    }
    dict for {value index} $::driver_of {
        set points [list [inst_center [dict get $assign $index]]]
        if {[dict exists $::readers_of $value]} {
            foreach reader [dict get $::readers_of $value] {
                lappend points [inst_center [dict get $assign $reader]]
            }
        }
        foreach rewire $::rewires {
            if {[lindex $rewire 1] eq $value} {
                lappend points [rewire_point [lindex $rewire 0]]
            }
        }
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set cost [expr {$cost + [dict get $::label_weight $value] * $span}]
    }
    return $cost
}
set net_weights [dict create]
proc net_weight_cached {net} {
    if {![dict exists $::net_weights $net]} {
        dict set ::net_weights $net [net_weight $net]
    }
    dict get $::net_weights $net
}

# First mapping: the cell whose pins are best known goes first, and takes
# the nearest free spare of its master to the mean of its pins, with the
# cells mapped so far at their spares.
set mapped [dict create]
set mapped_places [dict create]
while {[dict size $mapped] < [llength $cells]} {
    set places [estimate $mapped]
    set next -1
    set known -1
    for {set index 0} {$index < [llength $cells]} {incr index} {
        if {[dict exists $mapped $index] || ![dict exists $places $index]} {
            continue
        }
        set count [llength [pin_points $index $mapped_places]]
        if {$count > $known} {
            set next $index
            set known $count
        }
    }
    if {$next < 0} {
        error "$stage: no cell of the list has a pin on the layout"
    }
    set master [lindex $cells $next 2]
    set spare [nearest_spare $master [centroid [pin_points $next $places]]]
    lappend used_spares $spare
    dict set mapped $next $spare
    dict set mapped_places $next [inst_center $spare]
}
set first_cost [mapping_cost $mapped]

# Then each cell moves to another free spare of its master, or swaps with a
# cell of the same master, while that lowers the weighted wire.
set search [expr {$::env(MONITOR_SPARE_SEARCH) * $microns}]
set cost $first_cost
for {set pass 0} {$pass < 10} {incr pass} {
    set improved 0
    for {set index 0} {$index < [llength $cells]} {incr index} {
        set master [lindex $cells $index 2]
        set current [dict get $mapped $index]
        foreach candidate [dict get $spares $master] {
            if {$candidate eq $current || [distance [inst_center $candidate] [inst_center $current]] > $search} {
                continue
            }
            set trial [dict replace $mapped $index $candidate]
            set other [lsearch -exact [dict values $mapped] $candidate]
            if {$other >= 0} {
                set trial [dict replace $trial [lindex [dict keys $mapped] $other] $current]
            }
            set trial_cost [mapping_cost $trial]
            if {$trial_cost < $cost - 1e-6} {
                set mapped $trial
                set cost $trial_cost
                set current $candidate
                set improved 1
            }
        }
    }
    if {!$improved} {
        break
    }
}
set used_spares [dict values $mapped]
puts [format "$stage: weighted wire of the mapping %.0f um at first, %.0f um after improvement" \
    [to_microns $first_cost] [to_microns $cost]]

set mapping {}
for {set index 0} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells $index] kind label master
    set spare [dict get $mapped $index]
    set places [dict create]
    dict for {other inst} $mapped {
        dict set places $other [inst_center $inst]
    }
    dict unset places $index
    set point [centroid [pin_points $index $places]]
    set gap [to_microns [distance [inst_center $spare] $point]]
    lassign [inst_center $spare] x y
    lappend mapping [format "%-28s %-16s %-24s (%7.1f, %7.1f) %6.1f um" $label $master [$spare getName] \
        [to_microns $x] [to_microns $y] $gap]
    puts [format "$stage: %-28s on %-24s %6.1f um from the mean of its pins" $label [$spare getName] $gap]
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

# Each label becomes a new net driven by its spare, except the output of a
# flop, whose net already carries its scan path and takes the new loads.
set label_net [dict create]
set patch_nets [dict create]
dict for {value index} $driver_of {
    lassign [lindex $cells $index] kind label master connections
    set inst [dict get $mapped $index]
    foreach {pin given} $connections {
        if {$given eq $value} {
            set net [[$inst findITerm $pin] getNet]
        }
    }
    if {$kind ne "flop" || $net eq "NULL"} {
        set net [odb::dbNet_create $block monitor_$value]
        if {$net eq "NULL"} {
            error "$stage: net monitor_$value exists"
        }
    }
    dict set label_net $value $net
    dict set patch_nets [$net getName] $net
}

# Nets that carry the same signal as a net, through buffers up to its root
# and down from there
proc same_signal {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match $::env(BUFFER_CELLS) [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    set found [list $net]
    for {set next 0} {$next < [llength $found]} {incr next} {
        foreach iterm [[lindex $found $next] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match $::env(BUFFER_CELLS) [[$inst getMaster] getName]]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL" && $out ni $found} {
                    lappend found $out
                }
            }
        }
    }
    return $found
}

# An existing net that is full takes the new load on the nearest net of the
# same signal with room under the fanout limit.
proc tap_net {net point} {
    set best ""
    foreach candidate [same_signal $net] {
        if {[sink_count $candidate] >= $::env(CTS_MAX_FANOUT) || [$candidate isSpecial]} {
            continue
        }
        set gap [distance [base_point $candidate $point] $point]
        if {$candidate eq $net} {
            set gap -1
        }
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $candidate $gap]
        }
    }
    if {$best eq ""} {
        error "$::stage: [$net getName] and the nets of its signal are at the fanout limit"
    }
    set chosen [lindex $best 0]
    if {$chosen ne $net} {
        puts "$::stage: [$net getName] is full, its signal is taken from [$chosen getName]"
    }
    return $chosen
}

proc patch_net {value {point ""}} {
    if {[string match "*_p_odb__dbNet" $value]} {
        set net [expr {$point eq "" ? $value : [tap_net $value $point]}]
        dict set ::patch_nets [$net getName] $net
        return $net
    }
    dict get $::label_net $value
}

# A spare's pin leaves its tie net, which may be left with its tie cell alone
proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL" && $old ne $net} {
        set guarded [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $guarded
        dict set ::patch_nets [$old getName] $old
    }
    if {$old ne $net} {
        $iterm connect $net
    }
}

set flops {}
set flop_name [dict create]
dict for {index inst} $mapped {
    lassign [lindex $cells $index] kind label master connections
    set guarded [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set given {}
    foreach {pin value} $connections {
        connect_pin $inst $pin [patch_net $value [inst_center $inst]]
        lappend given $pin
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni $given && ($kind ne "flop" || $pin ni {CLK SCD SCE RESET_B})} {
            error "$stage: $label leaves input $pin of [$inst getName] tied"
        }
    }
    $inst setDoNotTouch $guarded
    if {$kind eq "flop"} {
        lappend flops $inst
        dict set flop_name $inst $label
    }
}

foreach rewire $rewires {
    lassign $rewire pin value
    dict set patch_nets [[$pin getNet] getName] [$pin getNet]
    $pin disconnect
    $pin connect [patch_net $value]
}

# Each flop takes the core reset from the nearest branch of its list in
# gates.tcl, within the fanout limit
set reset_of [dict create]
foreach inst $flops {
    set name [dict get $flop_name $inst]
    if {![dict exists $reset_nets $name]} {
        error "$stage: gates.tcl gives no reset branches for $name"
    }
    set net [nearest_net [dict get $reset_nets $name] [inst_center $inst]]
    if {$net eq ""} {
        error "$stage: no reset branch can take [$inst getName]"
    }
    connect_pin $inst RESET_B $net
    dict set patch_nets [$net getName] $net
    dict set reset_of [$inst getName] [$net getName]
    puts "$stage: [$inst getName] resets from [$net getName], now [sink_count $net] sinks"
}

# Every net of the change has one driver, and a load unless it is a tie net
# left without one, and none passes the fanout limit
proc check_nets {} {
    dict for {name net} $::patch_nets {
        set drivers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            }
        }
        set loads [expr {[sink_count $net] + [llength [$net getBTerms]]}]
        if {$drivers != 1 || ($loads == 0 && ![tie_net $net])} {
            error "$::stage: net $name has $drivers drivers and $loads loads"
        }
        if {$loads > $::env(CTS_MAX_FANOUT)} {
            error "$::stage: net $name has $loads loads"
        }
    }
}
check_nets

# Clock leaves and scan places of the flops, which stay as they were
set leaf_of [dict create]
foreach inst $flops {
    dict set leaf_of [$inst getName] [[[$inst findITerm CLK] getNet] getName]
}
file copy -force $::pnr_dir/$::env(ECO_BASE)_scan_chains.txt $::pnr_dir/${stage}_scan_chains.txt

# ----------------------------------------------------------------------------
# Route with held layers and timing
# ----------------------------------------------------------------------------

set held_dir $::pnr_dir/held
set root [file dirname $::env(FLOW_DIR)]

proc held_route {} {
    set patched $::pnr_dir/${::stage}_patched.def
    write_def $patched
    set start [clock milliseconds]
    set output [exec make -C $::root --no-print-directory held-route PNR_DIR=$::pnr_dir HELD_DIR=$::held_dir \
        HELD_BASE_DEF=$::pnr_dir/$::env(ECO_BASE).def HELD_PATCHED_DEF=$patched HELD_STAGE=$::stage \
        HELD_FILL=0 HELD_SPEF=$::held_dir/$::stage.spef 2>@1]
    puts $output
    puts [format "$::stage: held route done in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# The routed parasitics, with each corner's capacitance scaled as in the
# timing ECO of the base and raised by the fill allowance
proc read_routed_parasitics {} {
    set in [open $::held_dir/$::stage.spef]
    set text [read $in]
    close $in
    foreach {corner scale} $::env(ECO_CAP_SCALE) {
        set scale [expr {$scale * (1.0 + $::env(FILL_CAP_ALLOWANCE) / 100.0)}]
        set out [open $::held_dir/${::stage}_$corner.spef w]
        puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $out
        read_spef -corner $corner $::held_dir/${::stage}_$corner.spef
    }
}

proc report_corner_timing {label} {
    foreach corner {slow fast} {
        puts [format "$::stage: %-8s %-4s setup WNS %8.4f TNS %9.4f  hold WNS %8.4f TNS %9.4f" $label $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}

# Endpoints that the change feeds: the rewired register inputs, the ports
# whose driver path it took over and the inputs of the new flops. Each
# comes with the pin of the layout before which hold repair puts a delay.
proc patch_terms {} {
    set terms $::endpoints
    foreach inst $::flops {
        lappend terms [list [$inst findITerm D] pin] [list [$inst findITerm RESET_B] pin]
    }
    return $terms
}

proc timing_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc term_endpoint {term} {
    lassign $term pin kind port
    expr {$kind eq "port" ? [get_ports $port] : [timing_pin $pin]}
}

proc patch_endpoints {} {
    lmap term [patch_terms] {term_endpoint $term}
}

proc pin_slack {pin kind} {
    set slack [get_property $pin slack_$kind]
    expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}
}

proc report_patch {label} {
    foreach pin [patch_endpoints] {
        puts [format "$::stage: %-8s %-44s setup %7.4f hold %7.4f ns" $label [get_full_name $pin] \
            [pin_slack $pin max] [pin_slack $pin min]]
    }
}

# A hold miss at a register input of the change takes a spare delay cell
# before that input, the nearest one to the register.
set delay_master sg13g2_dlygate4sd3_1
set hold_count 0

proc insert_delay {term} {
    set iterm [lindex $term 0]
    set name [get_full_name [term_endpoint $term]]
    if {[string match "*dbBTerm" $iterm]} {
        error "$::stage: hold at $name, which the change drives without a cell before the port"
    }
    set inst [$iterm getInst]
    set spare [nearest_spare $::delay_master [inst_center $inst]]
    lappend ::used_spares $spare
    set net [$iterm getNet]
    set delayed [odb::dbNet_create [ord::get_db_block] monitor_hold_$::hold_count]
    incr ::hold_count
    set guarded [$spare isDoNotTouch]
    $spare setDoNotTouch 0
    connect_pin $spare A $net
    [$spare findITerm X] connect $delayed
    $spare setDoNotTouch $guarded
    $iterm disconnect
    $iterm connect $delayed
    dict set ::patch_nets [$delayed getName] $delayed
    lassign [inst_center $spare] x y
    set gap [to_microns [distance [inst_center $spare] [inst_center $inst]]]
    lappend ::mapping [format "%-28s %-16s %-24s (%7.1f, %7.1f) %6.1f um" [$delayed getName] $::delay_master \
        [$spare getName] [to_microns $x] [to_microns $y] $gap]
    puts [format "$::stage: hold at %s, %s rewired before it, %.1f um away" $name [$spare getName] $gap]
}

for {set round 1} {1} {incr round} {
    held_route
    read_routed_parasitics
    report_corner_timing round$round
    report_patch round$round
    set misses {}
    foreach term [patch_terms] {
        if {[pin_slack [term_endpoint $term] min] < $::env(ECO_HOLD_MARGIN)} {
            lappend misses $term
        }
    }
    if {[llength $misses] == 0 || $round > $::env(ECO_REPAIR_ROUNDS)} {
        break
    }
    report_checks -path_delay min -to [lmap term $misses {term_endpoint $term}]
    foreach term $misses {
        insert_delay $term
    }
    check_nets
}

# ----------------------------------------------------------------------------
# Outputs and checks
# ----------------------------------------------------------------------------

# No cell is added, removed, resized or moved, fill included, in the routed
# layout against the parity layout
proc components {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    set found [dict create]
    foreach line [split [string range $text $start $end] \n] {
        if {[regexp {^\s*- (\S+) (.*?)\s*;?\s*$} $line -> name rest]} {
            dict set found $name $rest
        }
    }
    return $found
}
set cells_before [components $::pnr_dir/$::env(ECO_BASE).def]
set cells_after [components $held_dir/$stage.def]
set changed 0
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
        incr changed
    }
}
set changed [expr {$changed + [dict size $cells_after] - [dict size $cells_before]}]
if {$changed != 0 || [dict size $cells_before] == 0} {
    error "$stage: $changed of [dict size $cells_before] cells added, removed, resized or moved"
}
puts "$stage: [dict size $cells_after] cells, fill included, as in $::env(ECO_BASE)"

foreach suffix {odb def} {
    file copy -force $held_dir/$stage.$suffix $::pnr_dir/$stage.$suffix
}
write_verilog -remove_cells $::env(FILL_CELLS) $::pnr_dir/$stage.v

set file [open $held_dir/changes.txt]
set rerouted [llength [lsort -unique [lmap {line name} [regexp -all -inline -line {^(?:new|gained|lost) (\S+)} [read $file]] {set name}]]]
close $file

write_report $stage {
    puts "cells added, removed, resized or moved  $changed"
    puts "changed nets                            $rerouted"
    puts "\nspare mapping"
    puts [join $mapping \n]
    dict for {flop leaf} $leaf_of {
        puts "clock leaf  $flop $leaf"
    }
    dict for {flop net} $reset_of {
        puts "reset       $flop $net"
    }
    puts "\nrouted length of the changed nets"
    set lengths [open $held_dir/reports/${stage}_lengths.txt]
    puts -nonewline [read $lengths]
    close $lengths
    puts ""
    report_corner_timing final
    report_patch final
    report_checks -path_delay max -to [patch_endpoints] -format full_clock_expanded -fields {cap slew fanout}
    report_checks -path_delay min -to [patch_endpoints] -fields {cap slew}
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
}
judge_final_slack $stage
puts [format "stage %s done in %.1f s" $stage [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
