# Release 2.1: the sticky clip bits STATUS [4:3] and revision 2, made on the
# spare cells of release 2.0 in Metal1 to Metal4 alone. The design, bench and
# vectors are the patched copy that make writes under the build folder.
include = "signoff/ceq_top_eco2.limits.toml"
design = "$build/eco2/src/design.json"
patience = 4

related_clocks = [["clk", "axi_clk"]]

# the project's own bar of 1.5 times the specification's 95,000 cells, as for
# release 2.0
[limits]
size_ratio = 0.75

[vars]
build = "build"

[files]
synth = "$build/eco2/synth/ceq_top.v"
def = "$build/eco2/final/6_final.def"
gds = "$build/eco2/final/6_final.gds"

[[allow]]
what = "unread_input"
names = ["ps_data[15]", "ps_data[16]", "ps_data[17]", "ps_data[18]", "ps_data[19]", "ps_data[20]", "ps_data[21]", "ps_data[22]", "ps_data[23]", "ps_data[24]", "ps_data[25]", "ps_data[26]", "ps_data[27]", "ps_data[28]", "ps_data[29]", "ps_data[30]", "ps_data[31]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the path message's reserved bits and the byte-address bits of AXI4-Lite are ignored by the interface"

# The kit's extra DRC rules take about an hour at this size and a release run
# leaves them out, so make signoff leaves them out too. They run in a sign-off
# run of their own on each layout.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# every cell of release 2.0 in its place, and the grid, the top signal layer,
# the pins and the clock tree as they were
[frozen]
start = "$build/final/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]

[[goal]]
figure = "die_width_um"
max = 2517.7

[[goal]]
figure = "die_height_um"
max = 1583.7

# the power bar of release 2.0
[[goal]]
figure = "power_mw"
max = 133

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# at most the nets whose connections the fix changes, 49 by the netlist
# difference of releases 2.0 and 2.1 (eco/eco2/netlist_changes.py, which make
# and CI run against this bound)
[[goal]]
figure = "nets_rerouted"
max = 49
