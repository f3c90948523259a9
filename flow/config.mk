export DESIGN_NAME = ceq_top
export PLATFORM = ihp-sg13g2

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW := $(ROOT)/flow
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export NUM_CORES = 8

# views
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# The flow leaves scan_en free in the functional constraints. They are read
# again once the clock tree is built, under a name of their own, since the
# flow drops SDC_FILE after the floorplan.
export SDC_FILE = $(ROOT)/constraints/func.sdc
export CONSTRAINTS = $(SDC_FILE)
export SCAN_EN_FREE = 1

# wire and via values of the estimates, by corner
export LAYER_PARASITICS_FILE = $(FLOW)/layer_rc.tcl

# signals on Metal2 to Metal5 above the cells' own Metal1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

include $(FLOW)/floorplan.mk
include $(FLOW)/place.mk
include $(FLOW)/cts.mk
include $(FLOW)/route.mk
