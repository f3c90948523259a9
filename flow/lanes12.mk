# Settings of the twelve-lane derivative (release 2.2): those of release 2.0,
# with the figures that differ from them.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Cells and macros of the derivative's first synthesis take 1,876,232 um2, so
# 56 % of a core at 1.6:1 is 383 rows of 4,826 sites (2,316.48 x 1,447.74 um,
# 55.9 %). The die keeps release 2.0's margin of two sites and three rows at
# the west and south edges, and takes the same at the east and north.
export DIE_AREA = 0 0 2336.64 1470.42
export CORE_AREA = 10.08 11.34 2326.56 1459.08

# seven threads, so that the derivative's flow runs beside the 16-lane flow
export NUM_CORES = 7

# the pins of release 2.2, which keep release 2.0's order along every edge
export PIN_PLACES = $(FLOW)/lanes12_pin_places.txt

# The south-west units stand in less height below the lowered delay line and
# spread further, so three of the six open-area clusters of release 2.0 go to
# the CPICH units, the writer and the searcher bus.
export SPARE_COUNTS = cpich 3 writer 4 bus 2 grid 3

# The tap allocator's registers are held during global placement where release
# 2.2 placed it, south-west below the delay line, near the scheduler and the
# memories that it addresses. Left free, global placement of the release 2.3
# netlist spread it east over the lane zone, with 9 % more wire.
export ALLOCATOR_AREA = 540 60 795 345
