rtl/lg_pkg.sv
rtl/lg_sync.sv
rtl/lg_reset_sync.sv
rtl/lg_clock_gate.sv
rtl/lg_sram.sv
rtl/lg_west_port.sv
rtl/lg_east_port.sv
rtl/lg_frame_ctrl.sv
rtl/lg_regs.sv
rtl/lg_apb_bridge.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
tb/ram/fakeram7_256x256.sv
tb/ram/fakeram7_256x32.sv
tb/ram/fakeram_256x64.sv
tb/ram/fakeram7_64x256.sv
