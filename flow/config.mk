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
# LVT and RVT cells, and SLVT for repair where slack needs it. The first one named gives the flops and clock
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
# The outline was frozen at RTL freeze, with the synthesized cells and macros at 53% starting utilization, a
# core twice as wide as it is tall and a margin of eight rows. The floorplan stage reports the fill.
export DIE_AREA = 0 0 279.396 141.750
export CORE_AREA = 2.160 2.160 277.236 139.590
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

# CLOCK TREE
# Each clock port drives its gates and one root buffer, and every gate and root buffer gets a tree of its
# own (flow/cts.tcl). The SRAMs then get leaf buffers of their own, the branches are padded to equal
# latency, the constraints are read again with the tree, and setup and hold are repaired at both corners
# (flow/post_cts.tcl).
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(PROJECT_DIR)/constraints/func.sdc
export CTS_CLOCK_PORTS = core_clk fab_clk cfg_clk probe_clk
# SLVT buffers build the tree, because the long branches to the far link columns set the insertion delay.
# They are about 1% of the instances. The padding between gate and tree uses LVT buffers.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_PAD_CELL = BUFx4_ASAP7_75t_L
export CTS_BALANCE_TOLERANCE = 8
# Each SRAM is clocked this much before its branch's registers at SS, for its 50 ps of hold (flow/post_cts.tcl).
export CTS_MACRO_CLOCK_LEAD = 40
# Clock nets route on M5 to M7, above the platform's M4, for lower resistance. The floorplan step stores the
# platform's layers, so the tree step sets these again.
export CTS_CLOCK_LAYERS = M5-M7
export CTS_MAX_SKEW = 30
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5
# The routed layout's hold ECO (flow/eco.tcl) holds every end point to the same margin after extraction, and
# needs this much setup slack at SS to add a buffer.
export HOLD_ECO_MARGIN = 5
export HOLD_ECO_SETUP_MARGIN = 30
# The same ECO swaps the cells of every setup path below SETUP_ECO_MARGIN at SS to their SLVT twins, which keep
# footprint and pins. R9's detailed route ended with one end point 2.5 ps short of setup.
export SETUP_ECO_MARGIN = 5

# GLOBAL AND DETAILED ROUTING
# The stock global route repairs slew, setup and hold at both corners on its parasitics.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export ROUTING_LAYER_ADJUSTMENT = 0.25
# The global route's own share held back on each layer (flow/route.tcl); placement keeps the one above.
export ROUTING_LAYER_ADJUSTMENTS = M2 0.2 M3 0.25 M4 0.1 M5 0.1 M6 0.1 M7 0.1
# The global router's own passes to clear overflow; the stock flow gives it 30.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl

# FINISH
# The fake SRAMs have no layout, so the GDS keeps them as empty cells.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
export GDS_ALLOW_EMPTY = fake.*
