# ============================================================================
# netlist.tcl : hand-off netlist of the block
# ============================================================================

set_thread_count $::env(THREADS)

read_db $::env(VIEW_DATABASE)

# Fill and decap cells carry no logic, so the netlist leaves them out.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        foreach pattern $::env(VIEW_PHYSICAL_CELLS) {
            if {[string match $pattern [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
puts "netlist written to $::env(VIEW_NETLIST), without [llength $physical] physical cell types"
