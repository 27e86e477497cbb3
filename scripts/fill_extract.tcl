# ============================================================================
# fill_extract.tcl : wire parasitics with grounded metal fill
# ============================================================================

foreach name {EXTRACT_DEF EXTRACT_LEF_FILES EXTRACT_RULES EXTRACT_BOXES} {
    foreach file $::env($name) {
        if {![file readable $file]} {
            error "fill_extract: $name names $file, which cannot be read"
        }
    }
}

foreach lef $::env(EXTRACT_LEF_FILES) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Cut resistances
# ----------------------------------------------------------------------------

# Every cut layer takes the technology LEF's resistance, as in sign-off.
set lef [open [lindex $::env(EXTRACT_LEF_FILES) 0]]
set cut ""
set restored 0
foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set cut $name
    } elseif {$cut ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set layer [$tech findLayer $cut]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            $layer setResistance $ohms
            puts "fill_extract: cut $cut $ohms ohm"
            incr restored
        }
    } elseif {[regexp {^\s*END\s+(\S+)} $line]} {
        set cut ""
    }
}
close $lef
if {$restored == 0} {
    error "fill_extract: no cut resistance found in [lindex $::env(EXTRACT_LEF_FILES) 0]"
}

# ----------------------------------------------------------------------------
# Fill as ground wiring
# ----------------------------------------------------------------------------

# The fill rectangles become special wiring of the ground net, which the
# extractor takes as grounded neighbours of the signal wires. Real fill
# floats, so grounded fill is the upper bound of its capacitance.
if {[$block getDefUnits] != 1000} {
    error "fill_extract: the DEF has [$block getDefUnits] units per um, the fill rectangles 1000"
}
set ground [$block findNet $::env(EXTRACT_GROUND)]
if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} {
    error "fill_extract: $::env(EXTRACT_GROUND) is not a ground net of the layout"
}

set fill_layers $::env(EXTRACT_FILL_LAYERS)
foreach name $fill_layers {
    if {[$tech findLayer $name] eq "NULL"} {
        error "fill_extract: the technology has no layer $name"
    }
    set added($name) 0
}
if {[llength $fill_layers] > 0} {
    set fill_wire [odb::dbSWire_create $ground ROUTED]
    set boxes [open $::env(EXTRACT_BOXES)]
    while {[gets $boxes line] >= 0} {
        lassign $line name x1 y1 x2 y2
        if {[info exists added($name)]} {
            odb::dbSBox_create $fill_wire [$tech findLayer $name] $x1 $y1 $x2 $y2 FILLWIRE
            incr added($name)
        }
    }
    close $boxes
}
foreach name $fill_layers {
    if {$added($name) == 0} {
        error "fill_extract: the fill list has no $name rectangle"
    }
    puts "fill_extract: fill $name $added($name) rectangles added to $::env(EXTRACT_GROUND)"
}
if {[llength $fill_layers] == 0} {
    puts "fill_extract: no fill"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)

# Capacitance of each segment by the layer of its shape, in fF, for the
# signal and clock nets. A segment that the extractor ends on a via is
# listed as via: with the via's lower layer.
set table [open $::env(EXTRACT_TABLE) w]
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ne "SIGNAL" && $type ne "CLOCK"} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach segment [$net getRSegs] {
        set shape [$wire getShape [$segment getShapeId]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer "via:[[$via getBottomLayer] getName]"
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {![info exists sum($type,$layer)]} {
            set sum($type,$layer) 0.0
        }
        set sum($type,$layer) [expr {$sum($type,$layer) + [$segment getCapacitance 0 1.0]}]
    }
}
foreach key [lsort [array names sum]] {
    lassign [split $key ,] type layer
    puts $table [format "%s %s %.6f" $type $layer $sum($key)]
}
close $table

# Net classes, for the summary to separate clock and signal nets
if {$::env(EXTRACT_CLASSES) ne ""} {
    set classes [open $::env(EXTRACT_CLASSES) w]
    foreach net [$block getNets] {
        puts $classes "[$net getSigType] [$net getName]"
    }
    close $classes
}
puts "fill_extract: wrote $::env(EXTRACT_SPEF)"
