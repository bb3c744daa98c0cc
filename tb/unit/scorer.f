rtl/lg_pkg.sv
rtl/lg_clock_gate.sv
rtl/lg_sram.sv
rtl/lg_booth_encode.sv
rtl/lg_booth_rows.sv
rtl/lg_csa_tree.sv
rtl/lg_projector.sv
rtl/lg_rank.sv
rtl/lg_scorer.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
tb/ram/fakeram_256x64.sv
tb/ram/fakeram7_64x256.sv
