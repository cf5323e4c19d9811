source flow/backend_setup.tcl

# EXTRACTION OF A ROUTED STAGE
# The extractor rewrites the wires that it reads, and the router then refuses
# some of them (DRT-1010, not orthogonal), so this session writes no database.
set stage $::env(CHECK_STAGE)
load_design $stage
source flow/parasitics.tcl
