# The 16-lane release. The design, bench and vectors are the patched copy that
# make writes under the build folder (the head's files with the patches in
# eco/eco2/ and axi_reset/).
include = "signoff/ceq_top.limits.toml"
design = "$build/src/design.json"
patience = 4

related_clocks = [["clk", "axi_clk"]]

# The limits file plans a ceiling of 190,000 cells, twice the estimate, since
# synthesis settings alone move the count by half. The project holds itself to
# a tighter bar of its own choice: 1.5 times the specification's 95,000 cells
# (142,500).
[limits]
size_ratio = 0.75

# the layout under judgement, build/ unless given with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/ceq_top.v"
def = "$build/final/6_final.def"
gds = "$build/final/6_final.gds"

[[allow]]
what = "unread_input"
names = ["ps_data[15]", "ps_data[16]", "ps_data[17]", "ps_data[18]", "ps_data[19]", "ps_data[20]", "ps_data[21]", "ps_data[22]", "ps_data[23]", "ps_data[24]", "ps_data[25]", "ps_data[26]", "ps_data[27]", "ps_data[28]", "ps_data[29]", "ps_data[30]", "ps_data[31]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the path message's reserved bits and the byte-address bits of AXI4-Lite are ignored by the interface"

# The kit's extra DRC rules take about 55 minutes at this size, and a release
# run leaves them out, so make signoff leaves them out too. They run in a
# sign-off run of their own on each layout.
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

# the die outline of RTL freeze: 3,987,123 um2, 2,517.7 x 1,583.6 um
[[goal]]
figure = "die_width_um"
max = 2517.7

[[goal]]
figure = "die_height_um"
max = 1583.7

# With its spare cells: 1 mW below the specification's 134 mW, which the limits
# file holds, so that a metal-only fix has 1 mW in hand
[[goal]]
figure = "power_mw"
max = 133
