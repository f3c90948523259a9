# cells and macros at 56 % of a core 1.6 times as wide as high
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 11.34 11.34 10.08 10.08
export MAKE_TRACKS = $(FLOW)/tracks.tcl
export FASTROUTE_TCL = $(FLOW)/routing_layers.tcl

# scan flops in place of plain ones, before the grid is built
export POST_FLOORPLAN_TCL = $(FLOW)/scan_swap.tcl

# macros, with two rows kept free round every side that faces the core
export MACRO_PLACEMENT_TCL = $(FLOW)/macros.tcl
export MACRO_KEEPOUT = 7.56
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
export TAPCELL_TCL = $(FLOW)/rows.tcl

# cells held at the macro pins and the gather band, once the rows are cut
export POST_TAPCELL_TCL = $(FLOW)/pin_cells.tcl

export PDN_TCL = $(FLOW)/power.tcl
