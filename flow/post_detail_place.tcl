# setup repair at placement
# The stock flow repairs setup only after the clock tree, so placement is timed at synthesis sizes. Run 17 left
# the scorer's projector 59.7 ps short there, mostly in RVT compressor cells, against the plan's budget of about
# 5% of the period. A pass of sizing and Vt swaps with ideal clocks holds placement within that budget.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp -sequence unbuffer,sizeup,swap,vt_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

# buffers from repair and placement join the supplies
global_connect
