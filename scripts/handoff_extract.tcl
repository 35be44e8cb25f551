# Hand-off parasitics of one level and corner

# Read the final database
# Extraction rewrites the database's wires, so it runs in a session of its own and nothing is written back.
read_db $::env(HANDOFF_ODB)

# Extract with the corner's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "extract: [file tail $::env(HANDOFF_SPEF)] from [file tail $::env(HANDOFF_RULES)]"
