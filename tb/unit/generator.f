rtl/lg_pkg.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
tb/ram/fakeram_256x64.sv
tb/ram/fakeram7_64x256.sv
rtl/lg_clock_gate.sv
rtl/lg_sram.sv
rtl/lg_lfsr.sv
rtl/lg_normalize.sv
rtl/lg_gen_mac.sv
rtl/lg_generator.sv
