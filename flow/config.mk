FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
SYNTH_DIR ?= $(PROJECT_DIR)/build/synth

# DESIGN
export DESIGN_NAME = sines_dtm
export DESIGN_NICKNAME = sines_dtm
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/sines_dtm.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# The layout leaves scan_en free, so that shift paths get hold repair too.
export LAYOUT_SCAN_FREE = 1

# LIBRARIES AND CORNERS
# LVT and RVT cells, and SLVT for repair where slack needs it; the first named gives the flops and clock
# buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
MACROS = fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Scan cells come in only by the scan swap, DFFHQx4 has no scan twin, and the clock gates are those of the
# RTL alone. The platform overwrites this list, so the make include passes it on the command line as well.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# FLOORPLAN
# The outline comes from the synthesized cell and macro area (flow/outline.tcl).
-include $(FLOW_BUILD)/outline.mk
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

# Share of the core width that the west column takes at the least, and its local density of logic.
export WEST_COLUMN_MIN_SHARE = 0.34
export WEST_COLUMN_DENSITY = 0.60

# MACROS
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
