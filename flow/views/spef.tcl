# ============================================================================
# spef.tcl : parasitics of the routed block
# ============================================================================

set_thread_count $::env(THREADS)

read_db $::env(VIEW_DATABASE)

# Nominal extraction with the platform's rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $::env(VIEW_SPEF)
puts "parasitics written to $::env(VIEW_SPEF)"
