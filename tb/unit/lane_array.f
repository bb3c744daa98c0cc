rtl/lg_pkg.sv
rtl/lg_clock_gate.sv
rtl/lg_sram.sv
rtl/lg_popcount.sv
rtl/lg_lane.sv
rtl/lg_lane_array.sv
rtl/lg_match_writer.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
tb/ram/fakeram7_256x256.sv
tb/ram/fakeram7_256x32.sv
tb/ram/fakeram_256x64.sv
tb/ram/fakeram7_64x256.sv
tb/unit/lane_array_harness.sv
