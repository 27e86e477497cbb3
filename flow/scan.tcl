# ============================================================================
# scan.tcl : every flop swapped for its scan twin
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage pins

set db [ord::get_db]
set block [ord::get_db_block]

# Scan twins
# A flop is a cell with D and CLK. Its twin has an s after the library prefix
# (sg13g2_dfrbpq_1 and sg13g2_sdfrbpq_1) and adds SCD and SCE.
set twins [dict create]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master findMTerm D] eq "NULL" || [$master findMTerm CLK] eq "NULL"} {
            continue
        }
        if {[$master findMTerm SCD] ne "NULL"} {
            continue
        }
        set twin [$db findMaster [regsub {^([^_]+_)} [$master getName] {\1s}]]
        if {$twin eq "NULL" || [$twin findMTerm SCD] eq "NULL" || [$twin findMTerm SCE] eq "NULL"} {
            continue
        }
        dict set twins [$master getName] $twin
    }
}

# Swap
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set swapped 0
set orphans {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm D] eq "NULL" || [$master findMTerm CLK] eq "NULL" || [$master findMTerm SCD] ne "NULL"} {
        continue
    }
    if {![dict exists $twins [$master getName]]} {
        lappend orphans "[$inst getName] ([$master getName])"
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [dict get $twins [$master getName]] $name]
    foreach {pin net} $pins {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable

    # SCD joins the flop's own Q until the chains are stitched, so that it stays a timed endpoint.
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "${name}_scan_q"]
    }
    [$flop findITerm SCD] connect [$q getNet]
    incr swapped
}
if {[llength $orphans] > 0} {
    error "scan: [llength $orphans] flops have no scan twin, such as [lindex $orphans 0]"
}
puts "scan: $swapped flops swapped for their scan twins"
global_connect

check_stage
save_stage scan
