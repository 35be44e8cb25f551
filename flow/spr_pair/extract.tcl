# Extract a routed partition database into a SPEF, in a session of its own
#
# Extraction rewrites the database's wires (it drops the router's patches
# and joins pieces with short and virtual segments), and the detailed router
# then refuses such nets with DRT-1010. The routed ECO therefore reads
# parasitics written here and never extracts in its own session.
# Inputs: EXTRACT_DB (database), EXTRACT_SPEF (output).

source flow/spr_pair/settings.tcl
source flow/common/checks.tcl

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $::env(EXTRACT_SPEF)
