# The twelve-lane derivative: the function of the 16-lane release at
# LANES = 12 in an outline of its own. The design, bench and vectors are the
# patched copy that make writes under the build folder, and the layout is the
# derivative's own.
include = "signoff/ceq_top_lanes12.limits.toml"
design = "$build/lanes12/src/design.json"
patience = 4

related_clocks = [["clk", "axi_clk"]]

# the project's own bar of 1.5 times the twelve-lane estimate of 77,000 cells
[limits]
size_ratio = 0.75

[vars]
build = "build"

[files]
synth = "$build/lanes12/synth/ceq_top.v"
def = "$build/lanes12/final/6_final.def"
gds = "$build/lanes12/final/6_final.gds"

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

# the outline of the derivative's first synthesis at 56 % and 1.6:1:
# 2,336.64 x 1,470.42 um (3,435,842 um2)
[[goal]]
figure = "die_width_um"
max = 2336.7

[[goal]]
figure = "die_height_um"
max = 1470.5

# The derivative's first routed layout drew 104.01 mW on the sustained
# workload (run SO22), a fifth less than 16 lanes. The goal holds it to that
# figure with 1 mW in hand, rounded to the milliwatt, so that a metal-only fix
# on it has the same reserve as on 16 lanes.
[[goal]]
figure = "power_mw"
max = 105
