# Parasitic extraction of a routed database
source flow/settings.tcl

read_libraries
read_db $::env(EXTRACT_DB)

# Extract in a session of its own, because extraction drops the router's patches from the
# wires that it reads, and the router cannot read them back afterwards.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: done"
