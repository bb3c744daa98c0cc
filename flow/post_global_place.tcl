source $::env(PROJECT_ROOT)/flow/scan.tcl
scan_stitch
estimate_parasitics -placement

# buffers from timing-driven placement join the supplies before the database is written
global_connect
