# the minimum model serves the earliest paths
read_liberty -max $::env(VIEWS_MODEL)
read_liberty -min $::env(VIEWS_MIN_MODEL)
read_verilog $::env(VIEWS_WRAPPER)
link_design views_top

source [file dirname [info script]]/arcs.tcl
