# Parasitic extraction
source $::env(FLOW_SCRIPTS)/load.tcl

# Extract the routed wires into SPEF
# Extraction drops the router's patches from the database in memory, so a session that routes again must read
# the SPEF of another.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUTPUT)
puts "extract: wrote $::env(STAGE_OUTPUT) from $::env(STAGE_INPUT)"
