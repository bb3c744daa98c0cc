source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 25 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# shift
# the tester holds scan_en high for the whole shift
set_case_analysis 1 [get_ports scan_en]

# scan_mode is high in every test mode and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
# in shift the west port's own budget does not apply, so desc_ready takes the common 10 fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports desc_ready]
set_load 20 [get_ports {xfm_valid xfm_data[*] xfm_last}]
set_load 10 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_load 10 [get_ports {scan_out[*]}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get twice the derate, on their setup and hold checks as well. The
# timer scales a setup check by the late factor and a hold check by the early one, so both are above 1.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram*]

set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# west port
set west_inputs [get_ports {desc_valid desc_sof desc_eof desc_descriptor[*] desc_x[*] desc_y[*]}]
set_input_delay {*}$core_outside -max 4000 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 4000 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# east port
set east_outputs [get_ports {xfm_valid xfm_data[*] xfm_last}]
set_input_delay {*}$core_outside -max 4000 [get_ports xfm_ready]
set_input_delay {*}$core_outside -min 0 [get_ports xfm_ready]
set_output_delay {*}$core_outside -max 4000 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# apb port
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan ports
# chain 15 holds the apb_clk flops, the other chains the core_clk flops
set core_scan [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 4000 $core_scan
set_input_delay {*}$core_outside -min 0 $core_scan
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# resets
# With scan_mode high the reset pins drive the synchronous resets directly. The tester holds them inactive
# during shift, so a change must only settle within one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]

# reset pins are static during shift, so they have no hold relationship
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# apb bridge crossings
# Both clocks run at 10 ns from separate tester pins and stay asynchronous. The synchronized request and
# acknowledge are not used in shift, so one shift period bounds the held words.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]

# held words are sampled after the synchronizer, so a crossing has no hold relationship
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# the acknowledge and its held read data take the same bound in the other direction
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]

# read data is held until the APB side has sampled it, so no hold relationship
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
