include = "signoff/rdp_subch.limits.toml"
design = "designs/rdp_subch.json"

[files]
synth = "build/rdp_subch/synth/result/rdp_subch.v"
def = "build/rdp_subch/final.def"
gds = "build/rdp_subch/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdp_subch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdp_subch.shift.sdc"]

# the partition's ports meet registers on both sides, the analog and DFI ports at the top's pins,
# the others in the top's band; every budget in the constraints is at least 320 ps
[[timing.port]]
name = "*"
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# outline of the frozen RTL (Specification, RTL freeze and outline)
[[goal]]
figure = "die_width_um"
min = 213.35
max = 213.36

[[goal]]
figure = "die_height_um"
min = 93.95
max = 93.97
