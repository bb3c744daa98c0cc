include = "signoff/lucerne_gme.limits.toml"
design = "design.json"
patience = 4

# the flow's work area; another is chosen with -D flow=PATH
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/lucerne_gme/base/1_2_yosys.v"
odb = "$flow/results/asap7/lucerne_gme/base/6_final.odb"
gds = "$flow/results/asap7/lucerne_gme/base/6_final.gds"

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

# Both registers are left out of the netlist: synthesis finds their next state constant (1), since those
# columns of the threshold tree hold only the constant bits of the sign-extended rows.
[[retimed]]
registers = ["u_scorer.u_projector.bound_rows"]
reason = "synthesis replaces bound_rows[48] and bound_rows[49] by the constant that is their next state in every cycle"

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

# Static IR drop is fed at the assumed bump sites of the integration notes, never along whole straps. The
# sources are the regular grid that scripts/bump_sites.py writes from the floorplan's M9 straps.
[power]
sources.VDD = [["M9", 9.16, 10.00], ["M9", 9.16, 53.20], ["M9", 9.16, 96.40], ["M9", 9.16, 139.60], ["M9", 52.36, 10.00], ["M9", 52.36, 53.20], ["M9", 52.36, 96.40], ["M9", 52.36, 139.60], ["M9", 95.56, 10.00], ["M9", 95.56, 53.20], ["M9", 95.56, 96.40], ["M9", 95.56, 139.60], ["M9", 138.76, 10.00], ["M9", 138.76, 53.20], ["M9", 138.76, 96.40], ["M9", 138.76, 139.60], ["M9", 181.96, 10.00], ["M9", 181.96, 53.20], ["M9", 181.96, 96.40], ["M9", 181.96, 139.60], ["M9", 225.16, 10.00], ["M9", 225.16, 53.20], ["M9", 225.16, 96.40], ["M9", 225.16, 139.60], ["M9", 268.36, 10.00], ["M9", 268.36, 53.20], ["M9", 268.36, 96.40], ["M9", 268.36, 139.60]]
sources.VSS = [["M9", 26.76, 31.60], ["M9", 26.76, 74.80], ["M9", 26.76, 118.00], ["M9", 69.96, 31.60], ["M9", 69.96, 74.80], ["M9", 69.96, 118.00], ["M9", 113.16, 31.60], ["M9", 113.16, 74.80], ["M9", 113.16, 118.00], ["M9", 156.36, 31.60], ["M9", 156.36, 74.80], ["M9", 156.36, 118.00], ["M9", 199.56, 31.60], ["M9", 199.56, 74.80], ["M9", 199.56, 118.00], ["M9", 242.76, 31.60], ["M9", 242.76, 74.80], ["M9", 242.76, 118.00]]

# unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts a transfer on PSEL alone and answers only in the access phase, as the interface document states"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the block has no protected registers, and the interface document states that PPROT is ignored"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage_n", "u_core_reset_apb_sync.stage_n"]
reason = "the core reset pin, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stage_n"]
reason = "the APB reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_q"]
stages = 3
reason = "APB request into core_clk, a four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.ack_q"]
reason = "APB acknowledge into apb_clk, the other half of the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.write", "u_apb_bridge.addr", "u_apb_bridge.strobe", "u_apb_bridge.wdata"]
reason = "request fields, loaded before the request rises and held until the acknowledge falls; the core reads them only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.rdata_hold", "u_apb_bridge.error_hold"]
reason = "read data and error, loaded before the acknowledge rises and held until the request falls; the APB side reads them only after its acknowledge synchronizer"

# hand-off views, committed and written again by make views from the final database
[[rebuilt]]
committed = "views/lucerne_gme.lef"
built = "build/views/lucerne_gme.lef"

[[rebuilt]]
committed = "views/lucerne_gme_ss.lib"
built = "build/views/lucerne_gme_ss.lib"

[[rebuilt]]
committed = "views/lucerne_gme_ff.lib"
built = "build/views/lucerne_gme_ff.lib"

[[rebuilt]]
committed = "views/lucerne_gme_ss_min.lib"
built = "build/views/lucerne_gme_ss_min.lib"

[[rebuilt]]
committed = "views/lucerne_gme_ff_min.lib"
built = "build/views/lucerne_gme_ff_min.lib"
