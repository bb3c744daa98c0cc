source $::env(PROJECT_ROOT)/flow/macro_clocks.tcl
source $::env(PROJECT_ROOT)/flow/clock_buffers.tcl
clock_buffers_shrink
source $::env(PROJECT_ROOT)/flow/clock_far_sinks.tcl
clock_far_sinks
source $::env(PROJECT_ROOT)/flow/port_clocks.tcl

# an SRAM's clock pin can load a net whose buffer was made smaller
puts "clock_buffers: [clock_buffers_restore] loaded ungated buffers back to BUFx12"
clock_far_sinks
source $::env(PROJECT_ROOT)/flow/clock_balance.tcl
clock_balance

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# buffers from repair join the supplies
global_connect
