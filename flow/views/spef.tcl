# ============================================================================
# spef.tcl : parasitics of the routed block at each corner
# ============================================================================

set_thread_count $::env(THREADS)

read_db $::env(VIEW_DATABASE)

# Cut resistances
# The platform's RC file sets the vias far below the technology LEF, and the
# database may still hold its values, so every cut layer takes the LEF's value
# back before extraction, as in the layout flow.
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set cut ""
set restored 0
foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set cut $name
    } elseif {$cut ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set layer [$tech findLayer $cut]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            $layer setResistance $ohms
            incr restored
        }
    } elseif {[regexp {^\s*END\s+(\S+)} $line]} {
        set cut ""
    }
}
close $lef
if {$restored == 0} {
    error "no cut resistance found in $::env(TECH_LEF)"
}

# Nominal extraction
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
set nominal $::env(VIEW_SPEF_PREFIX)_nominal.spef
write_spef $nominal

# Corner files
# The kit's rules are nominal. Each corner's file scales every capacitance
# through its C unit, by the same factors as the timing ECO and sign-off.
set in [open $nominal]
set text [read $in]
close $in
foreach {corner scale} $::env(VIEW_CAP_SCALE) {
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
        error "$nominal has no C unit of 1 PF"
    }
    set out [open $::env(VIEW_SPEF_PREFIX)_$corner.spef w]
    puts -nonewline $out $scaled
    close $out
    puts "parasitics of $corner written, capacitance times $scale"
}
