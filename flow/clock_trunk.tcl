# ============================================================================
# clock_trunk.tcl : planned trunk, branches and spines of clk
# ============================================================================

set block   [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
source $::pnr_dir/plan.tcl

proc to_microns {value} {
    return [expr {$value / double($::microns)}]
}

proc center_of {box} {
    return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Timer pins of database pins, by exact name
proc timer_pins {iterms} {
    set pins {}
    foreach iterm $iterms {
        set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} {
            error "clock trunk: no single pin $name"
        }
        lappend pins $pin
    }
    return $pins
}

# One buffer of the planned tree. It drives the given loads of one net, or
# every load of the net when none are given, and returns its output net.
proc plant {name location net {loads {}}} {
    set cell $::env(CTS_TRUNK_BUFFER)
    if {[llength $loads] == 0} {
        set inst [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location $location \
            -buffer_name $name -net_name $name]
    } else {
        set inst [insert_buffer -buffer_cell $cell -load_pins [timer_pins $loads] -location $location \
            -buffer_name $name -net_name $name]
    }
    set inst [$::block findInst [get_full_name $inst]]
    lappend ::trunk_cells $inst
    set output [[$inst findITerm X] getNet]
    $output setSigType CLOCK
    return $output
}

# ----------------------------------------------------------------------------
# Floorplan by query
# ----------------------------------------------------------------------------

# Macro columns and the logic column beside or between them
set die_center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $microns}]
set macro_pins {}
set west_edge  {}
set east_edge  {}
set macro_foot {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
        continue
    }
    set pin [$inst findITerm $::env(CTS_MACRO_CLOCK_PIN)]
    if {$pin eq "NULL"} {
        error "clock trunk: macro [$inst getName] has no pin $::env(CTS_MACRO_CLOCK_PIN)"
    }
    lappend macro_pins $pin
    set box [$inst getBBox]
    lappend macro_foot [to_microns [$box yMin]]
    if {[lindex [center_of $box] 0] < $die_center} {
        lappend west_edge [to_microns [$box xMax]]
    } else {
        lappend east_edge [to_microns [$box xMin]]
    }
}
# With macros on one side only, the column reaches the core's other edge.
if {[llength $macro_pins] == 0} {
    error "clock trunk: no macro of $::env(MACRO_MASTER) found"
}
if {[llength $west_edge] == 0} {
    set column_x0 [lindex $fp_core 0]
} else {
    set column_x0 [tcl::mathfunc::max {*}$west_edge]
}
if {[llength $east_edge] == 0} {
    set column_x1 [lindex $fp_core 2]
} else {
    set column_x1 [tcl::mathfunc::min {*}$east_edge]
}
set column_y0  [tcl::mathfunc::min {*}$macro_foot]
set column_y1  [lindex $fp_core 3]
set column_x   [expr {($column_x0 + $column_x1) / 2.0}]

# Channels, each with the clock pins of the two macros on its edges
set channels {}
foreach box $fp_channels {
    lassign $box x0 y0 x1 y1
    set pins {}
    foreach pin $macro_pins {
        lassign [center_of [$pin getBBox]] x y
        if {$x > $x0 && $x < $x1 && $y > $y0 - $::env(CTS_PIN_REACH) && $y < $y1 + $::env(CTS_PIN_REACH)} {
            lappend pins $pin
        }
    }
    if {[llength $pins] != 2} {
        error "clock trunk: channel {$box} faces [llength $pins] macro clock pins, not two"
    }
    set mouth_x [expr {$x1 <= $column_x0 ? $x1 : $x0}]
    set pin_x 0.0
    foreach pin $pins {
        set pin_x [expr {$pin_x + [lindex [center_of [$pin getBBox]] 0] / 2.0}]
    }
    lappend channels [dict create box $box pins $pins mouth_x $mouth_x middle_x $pin_x \
        middle_y [expr {($y0 + $y1) / 2.0}] loads {}]
}

proc region_of {x y} {
    set index 0
    foreach channel $::channels {
        lassign [dict get $channel box] x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 - $::env(CTS_PIN_REACH) && $y <= $y1 + $::env(CTS_PIN_REACH)} {
            return $index
        }
        incr index
    }
    if {$x >= $::column_x0 && $x <= $::column_x1 && $y >= $::column_y0} {
        return column
    }
    return band
}

# ----------------------------------------------------------------------------
# Sinks by region
# ----------------------------------------------------------------------------

# A clock gate goes with a channel that holds any of its registers, so the
# read-data registers of a way hang below that way's spine.
set clock_port [$block findBTerm $::env(CLOCK_NAME)]
set clock_net  [$clock_port getNet]
set band_loads    {}
set column_loads  {}
set channel_loads {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
        continue
    }
    set regions {}
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
        foreach load [[$gated getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend regions [region_of {*}[center_of [[$load getInst] getBBox]]]
            }
        }
    }
    lappend regions [region_of {*}[center_of [$inst getBBox]]]
    set region [lindex $regions end]
    foreach other $regions {
        if {[string is integer $other]} {
            set region $other
            break
        }
    }
    switch -- $region {
        band    { lappend band_loads $iterm }
        column  { lappend column_loads $iterm }
        default { dict lappend channel_loads $region $iterm }
    }
}
set index 0
foreach channel $channels {
    if {[dict exists $channel_loads $index]} {
        lset channels $index [dict replace $channel loads [dict get $channel_loads $index]]
    }
    incr index
}
puts [format "clock trunk: %d band loads, %d column loads, %s channel loads" [llength $band_loads] \
    [llength $column_loads] [lmap channel $channels {llength [dict get $channel loads]}]]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Root at the port, repeaters along the way to the foot of the central
# column, and the foot buffer just below the column.
set trunk_cells {}
lassign [center_of [$clock_port getBBox]] port_x port_y
set root_x [expr {max($port_x, [lindex $fp_core 0] + $::env(CTS_EDGE_GAP))}]
set root_y [expr {max($port_y, [lindex $fp_core 1] + $::env(CTS_EDGE_GAP))}]
set foot_y [expr {$column_y0 - $::env(CTS_EDGE_GAP)}]
set net [plant clock_root [list $root_x $root_y] $clock_net]
set length [expr {abs($column_x - $root_x) + abs($foot_y - $root_y)}]
set steps [expr {int(ceil($length / $::env(CTS_TRUNK_SPACING)))}]
for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$root_x + ($column_x - $root_x) * $step / double($steps)}]
    set y [expr {$root_y + ($foot_y - $root_y) * $step / double($steps)}]
    set name [expr {$step == $steps ? "clock_foot" : "clock_trunk"}]
    set net [plant $name [list $x $y] $net]
}
set foot_net $net

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# A region's registers and its clock gates get a tap each, so that the two
# can be balanced apart. The tap nets and the gated nets below them are
# where the automatic tree is built. Every tap of registers and every clock
# gate is a point at which balancing delay is inserted. Points of a channel
# carry its index, so that its macros can lead its own registers.
set tree_nets     [dict create band {} core {}]
set balance_points {}

proc tap {name net loads group {channel ""}} {
    set registers {}
    set gates {}
    foreach load $loads {
        if {[[$load getInst] findITerm GCLK] ne "NULL"} {
            lappend gates $load
        } else {
            lappend registers $load
        }
    }
    if {[llength $registers] > 0} {
        set tap_net [plant ${name}_registers [centroid $registers] $net $registers]
        dict lappend ::tree_nets $group [$tap_net getName]
        lappend ::balance_points [list [lindex $::trunk_cells end] A registers $channel]
    }
    if {[llength $gates] > 1} {
        set tap_net [plant ${name}_gates [centroid $gates] $net $gates]
        dict lappend ::tree_nets $group [$tap_net getName]
    }
    foreach gate $gates {
        set gated [[$gate getInst] findITerm GCLK]
        if {[$gated getNet] ne "NULL"} {
            dict lappend ::tree_nets $group [[$gated getNet] getName]
            lappend ::balance_points [list [$gate getInst] [[$gate getMTerm] getName] registers $channel]
        }
    }
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [center_of [[$iterm getInst] getBBox]] member_x member_y
        set x [expr {$x + $member_x / [llength $iterms]}]
        set y [expr {$y + $member_y / [llength $iterms]}]
    }
    return [list $x $y]
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

# Lower band
set net [plant clock_band [list $column_x [expr {$foot_y - $::env(CTS_EDGE_GAP)}]] $foot_net $band_loads]
tap clock_band $net $band_loads band

# Central column, one buffer at the height of each pair of channels
set levels [lsort -real -unique [lmap channel $channels {dict get $channel middle_y}]]
set net $foot_net
set level_nets {}
foreach level $levels {
    set loads {}
    if {$level == [lindex $levels 0]} {
        set loads $column_loads
    }
    foreach channel $channels {
        if {[dict get $channel middle_y] >= $level} {
            lappend loads {*}[dict get $channel loads] {*}[dict get $channel pins]
        }
    }
    set net [plant clock_level [list $column_x $level] $net $loads]
    lappend level_nets $level $net
}
tap clock_column [dict get $level_nets [lindex $levels 0]] $column_loads core

# Channel spines
# The mouth buffer feeds the spine to the macro clock pins at the middle of
# the channel, and the taps of the channel's registers.
set index 0
foreach channel $channels {
    set level_net [dict get $level_nets [dict get $channel middle_y]]
    set inward [expr {[dict get $channel mouth_x] <= $column_x0 ? -1 : 1}]
    set mouth_x [expr {[dict get $channel mouth_x] + $inward * $::env(CTS_EDGE_GAP)}]
    set middle_y [dict get $channel middle_y]
    set loads [dict get $channel loads]
    set pins  [dict get $channel pins]
    set net [plant clock_mouth$index [list $mouth_x $middle_y] $level_net [concat $loads $pins]]
    set spine $net
    for {set stage 1} {$stage <= $::env(CTS_SPINE_STAGES)} {incr stage} {
        set x [expr {$mouth_x + ([dict get $channel middle_x] - $mouth_x) * $stage / double($::env(CTS_SPINE_STAGES))}]
        set spine [plant clock_spine$index [list $x $middle_y] $spine $pins]
        if {$stage == 1} {
            lappend balance_points [list [lindex $trunk_cells end] A macros $index]
        }
    }
    tap clock_channel$index $net $loads core $index
    incr index
}

# Register clock
# The second clock gets taps of its own at the east edge, balanced alone.
set register_clock [[$block findBTerm $::env(CTS_SECOND_CLOCK)] getNet]
set loads {}
foreach iterm [$register_clock getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
tap clock_register $register_clock $loads band

puts [format "clock trunk: %d buffers, %d nets for the tree, %d balance points" [llength $trunk_cells] \
    [llength [concat {*}[dict values $tree_nets]]] [llength $balance_points]]
