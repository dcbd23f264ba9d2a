# ----------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed checkpoint
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

# Extraction drops the router's patch wires from the database in memory, so
# it runs in a session of its own and the checkpoint stays as routed.
read_db $pnr_dir/$::env(STAGE).odb
write_extraction $::env(STAGE)
