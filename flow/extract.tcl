source flow/platform.tcl
source flow/parasitics.tcl
read_db $::env(EXTRACT_ODB)

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own.
extract_as_signoff $::env(EXTRACT_SPEF)
