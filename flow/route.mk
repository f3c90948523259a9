# global route: the layer adjustments stand in the FASTROUTE_TCL of the floorplan.
# Repair keeps a fifth of the load limit in hand, since a buffer that drove
# 324 fF after detailed routing broke the limit of 300 fF, and holds slews well
# under the library's 2.5 ns.
export CAP_MARGIN = 20
export SLEW_MARGIN = 40
export POST_GLOBAL_ROUTE_TCL = $(FLOW)/report_timing.tcl

# detailed route, then filler cells alone, since IHP's decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
