# Top extraction for the ECO

# Extract in a session of its own
# Extraction rewrites the routed wires with short and virtual segments, which
# the detailed router then refuses (DRT-1010), so the ECO reads only the SPEF
# written here. The rules are the final stage's.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
