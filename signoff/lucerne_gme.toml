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
