source $::env(PROJECT_ROOT)/flow/scan.tcl
scan_replace
