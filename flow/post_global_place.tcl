source $::env(PROJECT_ROOT)/flow/scan.tcl
scan_stitch
estimate_parasitics -placement
