# spare cells placed and fixed on the first placement, then the chains stitched,
# pins placed by side after it
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW)/spares.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# The pins go to the places of the released layout, whose abstract the chip
# holds, and every port gets its own buffer at its pin, placed by the script.
export PIN_PLACES = $(FLOW)/pin_places.txt
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW)/pin_places.tcl

# Global placement holds the lanes and the spine to their areas, and the areas are
# released after it, so that repair and the clock tree put buffers next to their
# loads. The buffers that timing-driven placement would add itself join no area and
# were placed outside the lanes, 275 um from their loads on average, so it is left
# to weight nets and the repair after it buffers them.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW)/lanes_release.tcl

export PLACE_DENSITY_LB_ADDON = 0.10

# timing by unit after the repair
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW)/report_timing.tcl
