# Release 1.2: the saturation counts and the revision in ID, made as an ECO on
# the routed database of release 1.1. The design, bench and vectors are the
# patched copy that make writes under the build folder.
include = ["signoff/ceq_top_eco1.limits.toml", "signoff/ceq_top_eco1.frozen.toml"]
design = "$build/eco1/src/design.json"
patience = 4

related_clocks = [["clk", "axi_clk"]]

# the project's own bar of 1.5 times the specification's 95,000 cells, as for
# release 1.1
[limits]
size_ratio = 0.75

[vars]
build = "build"

[files]
synth = "$build/eco1/synth/ceq_top.v"
def = "$build/eco1/final/6_final.def"
gds = "$build/eco1/final/6_final.gds"

[[allow]]
what = "unread_input"
names = ["ps_data[15]", "ps_data[16]", "ps_data[17]", "ps_data[18]", "ps_data[19]", "ps_data[20]", "ps_data[21]", "ps_data[22]", "ps_data[23]", "ps_data[24]", "ps_data[25]", "ps_data[26]", "ps_data[27]", "ps_data[28]", "ps_data[29]", "ps_data[30]", "ps_data[31]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the path message's reserved bits and the byte-address bits of AXI4-Lite are ignored by the interface"

# The kit's extra DRC rules take about 55 minutes at this size, and a release
# run leaves them out, so make signoff leaves them out too. They run in a
# sign-off run of their own on each layout (runs D01 and D02).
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
reason = "scan chains are stitched after the first global placement, and the new registers of the ECO are put on them"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# the die outline of RTL freeze, kept by the ECO
[[goal]]
figure = "die_width_um"
max = 2517.7

[[goal]]
figure = "die_height_um"
max = 1583.7

# the power bar of release 1.1
[[goal]]
figure = "power_mw"
max = 134

# no cell of release 1.1 moves or changes size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
