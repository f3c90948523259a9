# chains stitched on the first placement, pins placed by side after it
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

export PLACE_DENSITY_LB_ADDON = 0.10

# timing by unit after the repair
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW)/report_timing.tcl
