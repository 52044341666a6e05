include = ["signoff/mle.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/synth/mle.v"
def = "build/pnr/results/asap7/mle/base/6_final.def"
gds = "build/pnr/results/asap7/mle/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement, and scan_out is gated by test_mode there"

# outline frozen with the RTL at 293c931: 304.67 x 203.04 um
[[goal]]
figure = "die_area_um2"
min = 61855
max = 61865
