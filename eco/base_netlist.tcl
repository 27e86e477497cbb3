# ============================================================================
# base_netlist.tcl : netlist of the routed base layout
# ============================================================================

read_db $::env(PNR_DIR)/$::env(ECO_BASE).odb
write_verilog $::env(PNR_DIR)/$::env(ECO_BASE)_base.v
