# Parasitics of a routed checkpoint, in a session of its own
source [file dirname [info script]]/common.tcl

# Extraction drops the router's patches from the database in memory, so it
# never runs in a session that writes a checkpoint afterwards.
load_checkpoint $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
