# ----------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed checkpoint
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

# Extraction drops the router's patch wires from the database in memory, so
# it runs in a session of its own and the checkpoint stays as routed.
read_db $pnr_dir/$::env(STAGE).odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/$::env(STAGE).spef
