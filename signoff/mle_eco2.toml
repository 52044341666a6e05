include = ["signoff/mle.limits.toml", "signoff/power_sources.toml"]
design = "build/eco2/design.json"

related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/eco2/synth/mle.v"
def = "build/pnr/results/asap7/mle/eco2/6_final.def"
gds = "build/pnr/results/asap7/mle/eco2/6_final.gds"

# release 1.4: ECO 2 on release 1.3's final layout (doc/eco2.rst), in metal only
[frozen]
start = "build/pnr/results/asap7/mle/spare/6_final.def"
keep = ["pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "the change wires a spare gate of release 1.3 into the engine's idle term; every cell, fill included, keeps its master and place, and only the connections of the spare gate and of the nets that it joins change"

# bounds from the change (doc/eco2.rst): no cell; the stage gives 20 nets new wires (the new net and
# 19 start nets, 3 of them with pin changes), and the check counts more widely (ECO 1: 344 against
# the stage's 234, release 1.3: 298 against 212), so the bound is twice the stage's count
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The spare cells that the change does not use drive nothing, and every input of theirs is on a
# tie-low cell of their group, as in release 1.3
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement, and scan_out is gated by test_mode there"

# structure
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "a response is OKAY (00) or SLVERR (10), so bit 0 is always low"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[2]", "s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
         "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no register has writable bits there: CTRL holds bits 0 and 8 to 13, CMD bits 0 and 1, and every other register is read-only"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta_q", "u_core_reset_sync.sync_q"]
modes = ["func"]
reason = "the core reset's synchronizer: asserted at once, released on clk"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
to = ["u_axil_reset_sync.meta_q", "u_axil_reset_sync.sync_q"]
modes = ["func"]
reason = "the register interface's reset synchronizer: asserted at once, released on axil_clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["rst_east_q", "rst_field_q", "rst_south_q", "rst_west_q", "u_host_in.*", "u_host_out.*"]
modes = ["func"]
reason = "the assertion reaches these only through the synchronizer's cleared output, which drops ready and valid at the stream ports at once; a register may take either value at the edge where the reset asserts, the distributed reset clears it within two edges, and the ports stay inactive meanwhile, so no transfer completes (runs reset_core and reset_both)"

[[crossing]]
scheme = "other"
from = ["axil_rst_n"]
to = ["rst_axil_q", "u_csr.*"]
modes = ["func"]
reason = "the assertion reaches these only through the synchronizer's cleared output, which drops the register interface's ready and valid at once; a register may take either value at the edge where the reset asserts, the distributed reset clears it within two edges, and the ports stay inactive meanwhile (runs reset_axil and reset_both)"
