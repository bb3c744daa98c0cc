rtl/lg_pkg.sv
rtl/lg_clock_gate.sv
rtl/lg_sram.sv
rtl/lg_refit_multiplier.sv
rtl/lg_refit_divider.sv
rtl/lg_refit_sums.sv
rtl/lg_refit_matrix.sv
rtl/lg_refit.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
tb/ram/fakeram_256x64.sv
