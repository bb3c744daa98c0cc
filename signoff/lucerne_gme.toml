include = "signoff/lucerne_gme.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/lucerne_gme/base/1_2_yosys.v"
odb = "build/flow/results/asap7/lucerne_gme/base/6_final.odb"
gds = "build/flow/results/asap7/lucerne_gme/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lucerne_gme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lucerne_gme_shift.sdc"]

# plain-write models in place of the kit's, which OR a write into the old word
[[macro]]
name = "fakeram7_256x256"
model = ["tb/ram/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/ram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/ram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/ram/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# arms under a clock gate that only scan_en can open, and states or codes the RTL never forms
[[coverage.exclude]]
module = "lg_generator"
text = ["end else if (busy) begin"]
reason = "The control registers are clocked through a gate enabled by busy, start or rst, so an edge with none of them high comes only while scan_en holds the gate open. That is scan shift, in which the scan flops load their chain input instead."

[[coverage.exclude]]
module = "lg_scorer"
text = ["end else if (busy) begin"]
reason = "The control registers are clocked through a gate enabled by rst, start or busy, so an edge with none of them high comes only while scan_en holds the gate open. That is scan shift, in which the scan flops load their chain input instead."

[[coverage.exclude]]
module = "lg_refit"
text = ["if (start) begin"]
reason = "The microprogram register is clocked through a gate enabled by start, busy or rst, and busy is low in IDLE, so IDLE sees an edge without start or rst only while scan_en holds the gate open. That is scan shift, in which the scan flops load their chain input instead."

[[coverage.exclude]]
module = "lg_refit"
text = ["default: square_u <= square_u;"]
reason = "The capture registers are clocked through a gate that opens only for a capture code other than CAPTURE_NONE, and the moment program uses no code above CAPTURE_VV. The default arm sees an edge only while scan_en holds the gate open, which is scan shift."

[[coverage.exclude]]
module = "lg_regs"
text = ["default: ;"]
reason = "The configuration registers are clocked through a gate enabled by rst or a write to one of the six configuration addresses, and each of those addresses has its own case item. The default arm sees an edge only while scan_en holds the gate open, which is scan shift."

[[coverage.exclude]]
module = "lg_refit"
text = ["3'b010: addend_next"]
reason = "Every tag that the issue logic forms either subtracts (elimination and back-substitution products) or shifts by 0 or 17 bits (the moment program), so an added product shifted by 34 bits never reaches the addend stage."

[[coverage.exclude]]
module = "lg_refit"
text = ["default: state <= IDLE;"]
reason = "state_t has 26 codes in 5 bits. The register resets to IDLE and every transition names a state of the type, so the six unused codes never occur."

[[coverage.exclude]]
module = "lg_refit"
text = ["if (accumulator[83:77] != {7{accumulator[77]}}) begin"]
reason = "The element update overflows only when an entry reaches 40 bits. Every column is scaled so that its diagonal has at most 37 bits, no entry of the positive semidefinite normal matrix exceeds its diagonals, and partial pivoting keeps every factor within 1, so an entry must grow fourfold. The model's widest elimination entry over 100,000 random and nearly collinear inlier sets (python3 -m model.refit_headroom) is 38 bits."
