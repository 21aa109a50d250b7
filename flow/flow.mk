FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build/flow
SYNTH_DIR ?= $(CURDIR)/build/synth
FLOW_THREADS ?= 8
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/sines_dtm/base
PLACED_DEF = $(FLOW_BUILD)/place/sines_dtm.def

# RTL of the design as the file list gives it, without the macros' simulation models.
FLOW_RTL ?= $(filter-out macros/%,$(filter %.sv %.v,$(shell cat rtl/rtl.f 2>/dev/null)))

# Synthesis reads a copy of the RTL, and the equivalence check proves the layout against that same copy.
SYNTH_RTL_COPY = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(FLOW_RTL)))

# LIBRARIES
# Slow corner. Synthesis maps to LVT and RVT cells. The layout also has SLVT (SL), which its repair takes
# only where slack needs it. The macros have a typical view only.
FLOW_SYNTH_VT ?= L R
FLOW_LAYOUT_VT ?= L R SL
FLOW_MACROS = fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
flow_slow_libs = $(foreach flavour,$(1),\
  $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(flavour)VT_SS_nldm_211120.lib.gz \
  $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)VT_SS_nldm_220122.lib.gz \
  $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(flavour)VT_SS_nldm_211120.lib.gz \
  $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)VT_SS_nldm_220123.lib \
  $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)VT_SS_nldm_211120.lib.gz)
FLOW_SLOW_LIBS = $(call flow_slow_libs,$(FLOW_SYNTH_VT))
FLOW_LAYOUT_LIBS = $(call flow_slow_libs,$(FLOW_LAYOUT_VT))
FLOW_MACRO_LIBS = $(foreach macro,$(FLOW_MACROS),$(FLOW_PLATFORM)/lib/NLDM/$(macro).lib)
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,$(FLOW_LAYOUT_VT),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(FLOW_MACROS),$(FLOW_PLATFORM)/lef/$(macro).lef)
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*

# LAYOUT FLOW
# The stock flow runs the layout steps with the project's hooks. Synthesis is done here, so the flow is told
# that its own synthesis results are up to date.
FLOW_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_BUILD=$(FLOW_BUILD) SYNTH_DIR=$(SYNTH_DIR) \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(shell command -v $(PNR)) 'DONT_USE_CELLS=$(FLOW_DONT_USE) ICG*' \
  'ASAP7_USE_VT=$(foreach flavour,$(FLOW_LAYOUT_VT),$(flavour)VT)' \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc
FLOW_STEP = FLOW_SLOW_LIBS='$(FLOW_LAYOUT_LIBS) $(FLOW_MACRO_LIBS)' FLOW_LEFS='$(FLOW_LEFS)' \
  FLOW_PLATFORM=$(FLOW_PLATFORM) $(shell command -v $(PNR)) -exit -no_init -threads $(FLOW_THREADS)

.PHONY: synth check-port-macro floorplan place check-floorplan equiv FORCE

# CONTENT STAMPS
# A stage follows the content of its inputs, not their dates, so that a fresh checkout over a kept build
# folder redoes only what changed. Each stamp lists its inputs' hashes and is rewritten only when they change.
STAMPS = $(FLOW_BUILD)/stamps
define content_stamp
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
FORCE:

# SYNTHESIS
synth: $(SYNTH_DIR)/sines_dtm.v

$(eval $(call content_stamp,synth,$(FLOW_RTL) constraints/func.sdc constraints/common.tcl $(SYNTH_RUN_SCRIPT)))
$(SYNTH_DIR)/sines_dtm.v: $(STAMPS)/synth.sha256
	test -n "$(FLOW_RTL)" || { echo "synth: rtl/rtl.f lists no sources"; exit 1; }
	rm -rf $(SYNTH_DIR)/rtl
	mkdir -p $(SYNTH_DIR)/rtl
	cp $(FLOW_RTL) $(SYNTH_DIR)/rtl/
	SYNTH_TOP=sines_dtm SYNTH_RTL='$(SYNTH_RTL_COPY)' SYNTH_SDC=constraints/func.sdc SYNTH_OUT=$(SYNTH_DIR) \
	  SYNTH_LIBS='$(FLOW_SLOW_LIBS) $(FLOW_MACRO_LIBS)' SYNTH_LEFS='$(FLOW_LEFS)' \
	  SYNTH_DONT_USE='$(FLOW_DONT_USE)' SYNTH_EFFORT=medium NUM_CORES=$(FLOW_THREADS) \
	  $(SYNTH) $(SYNTH_RUN_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/cell_counts.py $@ > $(SYNTH_DIR)/counts.txt
	cat $(SYNTH_DIR)/counts.txt

# PORTS TO MACROS
# No input may reach a macro pin in the cycle, because a port's delay from the adapter, the hold buffers in
# front of the macro and the macro's setup would then share one period. The check also runs once on a case
# that it must refuse.
PORT_MACRO_DIR = $(FLOW_BUILD)/port_macro
port_macro_check = CHECK_LEFS='$(FLOW_LEFS)' CHECK_LIBS='$(FLOW_LAYOUT_LIBS) $(FLOW_MACRO_LIBS)' CHECK_NETLIST=$(1) \
  CHECK_TOP=$(2) CHECK_SDC=$(3) CHECK_REPORT=$(PORT_MACRO_DIR)/$(4).rpt \
  $(shell command -v $(PNR)) -exit -no_init -threads 1 scripts/port_macro_paths.tcl > $(PORT_MACRO_DIR)/$(4).log 2>&1

check-port-macro: $(SYNTH_DIR)/sines_dtm.v
	mkdir -p $(PORT_MACRO_DIR)
	$(call port_macro_check,$(SYNTH_DIR)/sines_dtm.v,sines_dtm,constraints/func.sdc,design) \
	  || { cat $(PORT_MACRO_DIR)/design.rpt; exit 1; }
	cat $(PORT_MACRO_DIR)/design.rpt
	status=0; $(call port_macro_check,tests/cases/port_macro.v,port_macro,tests/cases/port_macro.sdc,case) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check-port-macro: status $$status on the bad case, 1 expected"; exit 1; fi
	@echo "check-port-macro: the case's ready into a read enable is refused, as it must be"

# FLOORPLAN AND PLACEMENT
# The stock flow follows only its own results, so a change of the netlist, the constraints or the layout
# scripts clears its floorplan and placement steps first.
FLOW_LATE_SCRIPTS = flow/cts.tcl flow/post_cts.tcl flow/scan_order.tcl flow/route.tcl flow/detail_route.tcl flow/route_closure.tcl flow/eco.tcl \
  flow/final.tcl flow/stage_report.tcl flow/views.tcl
FLOW_SCRIPTS = flow/config.mk $(filter-out $(FLOW_LATE_SCRIPTS),$(wildcard flow/*.tcl)) constraints/func.sdc constraints/common.tcl

floorplan: $(FLOW_BUILD)/floorplan/sines_dtm.def
place: $(PLACED_DEF)

$(eval $(call content_stamp,floorplan,$(SYNTH_DIR)/sines_dtm.v $(FLOW_SCRIPTS)))
$(FLOW_BUILD)/floorplan/sines_dtm.def: $(SYNTH_DIR)/sines_dtm.v $(STAMPS)/floorplan.sha256
	mkdir -p $(FLOW_RESULTS)
	$(FLOW_LAYOUT) clean_floorplan clean_place
	rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc
	cp $(SYNTH_DIR)/sines_dtm.v $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	cp constraints/common.tcl $(FLOW_RESULTS)/common.tcl
	$(FLOW_LAYOUT) $(FLOW_RESULTS)/1_synth.odb
	$(FLOW_LAYOUT) floorplan
	FLOW_DB=$(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_STEP) flow/outline.tcl > $(FLOW_BUILD)/outline.log 2>&1 \
	  || { tail $(FLOW_BUILD)/outline.log; exit 1; }
	grep "outline:" $(FLOW_BUILD)/outline.log
	FLOW_DB=$(FLOW_RESULTS)/2_floorplan.odb FLOW_OUT=$(FLOW_BUILD)/floorplan $(FLOW_STEP) flow/save_stage.tcl \
	  > $(FLOW_BUILD)/floorplan.log 2>&1 || { tail $(FLOW_BUILD)/floorplan.log; exit 1; }

# The placed design is held to its constraints, macros and supplies, and any name in the constraints that
# matched nothing in any step fails it.
$(PLACED_DEF): $(FLOW_BUILD)/floorplan/sines_dtm.def
	$(FLOW_LAYOUT) place
	FLOW_DB=$(FLOW_RESULTS)/3_place.odb FLOW_SDC=$(FLOW_RESULTS)/3_place.sdc FLOW_OUT=$(FLOW_BUILD)/place.tmp \
	  $(FLOW_STEP) flow/check_place.tcl > $(FLOW_BUILD)/place_check.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/place_check.log; exit 1; }
	! grep -E "STA-[0-9]+.*not found" $(FLOW_BUILD)/logs/asap7/sines_dtm/base/*.log $(FLOW_BUILD)/place_check.log
	rm -rf $(FLOW_BUILD)/place
	mv $(FLOW_BUILD)/place.tmp $(FLOW_BUILD)/place
	cat $(FLOW_BUILD)/place/timing_summary.txt
	FLOW_LEFS='$(FLOW_LEFS)' FLOW_DEF=$@ FLOW_IMAGE=$(FLOW_BUILD)/place/layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
	  || { tail $(FLOW_BUILD)/picture.log; exit 1; }

# The floorplan check runs on the layout, and on three cases that it must refuse, each for its own fault: a turned
# macro, a wake flop beyond its reach from the gate, and a pending row for a utilization that is met. A utilization
# miss passes only as pending, with its row in tb/pending.
bad_floorplan = ! python3 scripts/check_floorplan.py --placed tests/cases/$(1)/placed.def \
	  --floorplan tests/cases/$(1)/floorplan.def --settings tests/cases/$(1)/config.mk --lef $(FLOW_LEFS) \
	  $(if $(wildcard tests/cases/$(1)/pending),--pending tests/cases/$(1)/pending) \
	  > $(FLOW_BUILD)/check_floorplan_$(1).log && \
	grep -q "$(2)" $(FLOW_BUILD)/check_floorplan_$(1).log && echo "check_floorplan: $(1) is refused, as it must be"
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --placed $(PLACED_DEF) --floorplan $(FLOW_BUILD)/floorplan/sines_dtm.def \
	  --settings flow/config.mk --lef $(FLOW_LEFS) $(if $(wildcard tb/pending),--pending tb/pending)
	$(call bad_floorplan,floorplan_turned_macro,is turned (W))
	$(call bad_floorplan,floorplan_far_wake_flop,wake flop .* more than 250 um)
	$(call bad_floorplan,floorplan_pending_met,lists check_floorplan: remove the row)

# EQUIVALENCE
equiv: $(PLACED_DEF)
	SYNTH='$(SYNTH)' EQUIV='$(EQUIV)' EQUIV_STAGES=$(SYNTH_DIR)/stages EQUIV_THREADS=$(FLOW_THREADS) \
	  $(EQUIV_HOOK) $(FLOW_BUILD)/equiv $(FLOW_BUILD)/place/sines_dtm.v '$(SYNTH_RTL_COPY)' '$(FLOW_LAYOUT_LIBS)' '$(FLOW_MACRO_LIBS)'

# CLOCK TREE, ROUTING AND GDS
# The stock steps run from the placed database on, which the placement target above keeps up to date.
# Each stage leaves its DEF, netlist, timing at both corners and picture in its own folder.
CTS_DEF = $(FLOW_BUILD)/cts/sines_dtm.def
ROUTED_DEF = $(FLOW_BUILD)/route/sines_dtm.def
FINAL_DEF = $(FLOW_BUILD)/final/sines_dtm.def
FINAL_GDS = $(FLOW_BUILD)/final/sines_dtm.gds
FLOW_FAST_LIBS = $(subst _SS_,_FF_,$(FLOW_LAYOUT_LIBS) $(FLOW_MACRO_LIBS))
FLOW_BACKEND = $(FLOW_LAYOUT) LAYOUT_TOOL_HOOK=$(abspath $(PNR_LAYOUT_HOOK)) \
  -o $(FLOW_RESULTS)/3_place.odb -o $(FLOW_RESULTS)/3_place.sdc
FLOW_STAGE_REPORT = FLOW_SLOW_LIBS='$(FLOW_LAYOUT_LIBS) $(FLOW_MACRO_LIBS)' FLOW_FAST_LIBS='$(FLOW_FAST_LIBS)' \
  FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_SDC=constraints/func.sdc $(shell command -v $(PNR)) -exit -no_init \
  -threads $(FLOW_THREADS) flow/stage_report.tcl
flow_picture = FLOW_LEFS='$(FLOW_LEFS)' FLOW_DEF=$(1)/sines_dtm.def FLOW_IMAGE=$(1)/layout.png \
  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(1)/picture.log 2>&1 \
  || { tail $(1)/picture.log; exit 1; }

.PHONY: cts route final gds

cts: $(CTS_DEF)
route: $(ROUTED_DEF)
final gds: $(FINAL_GDS)

$(eval $(call content_stamp,cts,$(PLACED_DEF) flow/cts.tcl flow/post_cts.tcl flow/scan_order.tcl flow/scan_chains.tcl \
  flow/stage_report.tcl $(PNR_LAYOUT_HOOK)))
$(CTS_DEF): $(PLACED_DEF) $(STAMPS)/cts.sha256
	$(FLOW_BACKEND) clean_cts clean_route clean_finish
	$(FLOW_BACKEND) cts
	FLOW_DB=$(FLOW_RESULTS)/4_cts.odb FLOW_OUT=$(FLOW_BUILD)/cts.tmp $(FLOW_STAGE_REPORT) \
	  > $(FLOW_BUILD)/cts_report.log 2>&1 || { tail -20 $(FLOW_BUILD)/cts_report.log; exit 1; }
	rm -rf $(FLOW_BUILD)/cts
	mv $(FLOW_BUILD)/cts.tmp $(FLOW_BUILD)/cts
	cat $(FLOW_BUILD)/cts/timing_summary.txt
	$(call flow_picture,$(FLOW_BUILD)/cts)

# Closure calls, one session each, until no violation and no unrouted net is left. R6 needed seven, all for the
# violations that its detailed route left beside one command queue's pins. With M5 blocked beside the macro
# pins (flow/route.tcl) the detailed route closes by itself, and the one call only confirms it, so two are
# allowed.
route_closure = for call in 1 2; do \
	  FLOW_DB=$(FLOW_RESULTS)/5_route.odb FLOW_DRC=$(FLOW_BUILD)/route_closure_drc.rpt FLOW_PLATFORM=$(FLOW_PLATFORM) \
	    $(shell command -v $(PNR)) -exit -no_init -threads $(FLOW_THREADS) flow/route_closure.tcl \
	    > $(FLOW_BUILD)/route_closure_$(1)_$$call.log 2>&1 || { tail -20 $(FLOW_BUILD)/route_closure_$(1)_$$call.log; exit 1; }; \
	  grep "route closure:" $(FLOW_BUILD)/route_closure_$(1)_$$call.log; \
	  if grep -q "route closure: 0 violations, 0 unrouted nets" $(FLOW_BUILD)/route_closure_$(1)_$$call.log; then exit 0; fi; \
	done; exit 1

# A setting of flow/config.mk for a step that runs outside the stock flow; an empty one stops the step.
flow_setting = $(or $(shell sed -n 's/^export $(1) = //p' flow/config.mk),$(error flow/config.mk sets no $(1)))

$(eval $(call content_stamp,route,$(CTS_DEF) flow/route.tcl flow/detail_route.tcl flow/route_closure.tcl flow/eco.tcl \
  $(PNR_LAYOUT_HOOK)))
$(ROUTED_DEF): $(CTS_DEF) $(STAMPS)/route.sha256
	$(FLOW_BACKEND) clean_route clean_finish
	$(FLOW_BACKEND) route
	rm -f $(FLOW_BUILD)/route_closure*.log $(FLOW_BUILD)/eco.log
	$(call route_closure,first)
	FLOW_DB=$(FLOW_RESULTS)/5_route.odb FLOW_DRC=$(FLOW_BUILD)/eco_drc.rpt FLOW_PLATFORM=$(FLOW_PLATFORM) \
	  FLOW_SLOW_LIBS='$(FLOW_LAYOUT_LIBS) $(FLOW_MACRO_LIBS)' FLOW_FAST_LIBS='$(FLOW_FAST_LIBS)' \
	  FLOW_SDC=constraints/func.sdc HOLD_ECO_MARGIN=$(call flow_setting,HOLD_ECO_MARGIN) \
	  HOLD_ECO_SETUP_MARGIN=$(call flow_setting,HOLD_ECO_SETUP_MARGIN) \
	  SETUP_ECO_MARGIN=$(call flow_setting,SETUP_ECO_MARGIN) \
	  $(shell command -v $(PNR)) -exit -no_init -threads $(FLOW_THREADS) flow/eco.tcl \
	  > $(FLOW_BUILD)/eco.log 2>&1 || { tail -20 $(FLOW_BUILD)/eco.log; exit 1; }
	grep "port buffer eco:\|setup eco:\|hold eco:" $(FLOW_BUILD)/eco.log
	$(call route_closure,eco)
	FLOW_DB=$(FLOW_RESULTS)/5_route.odb FLOW_OUT=$(FLOW_BUILD)/route.tmp $(FLOW_STAGE_REPORT) \
	  > $(FLOW_BUILD)/route_report.log 2>&1 || { tail -20 $(FLOW_BUILD)/route_report.log; exit 1; }
	rm -rf $(FLOW_BUILD)/route
	mv $(FLOW_BUILD)/route.tmp $(FLOW_BUILD)/route
	cat $(FLOW_BUILD)/route/timing_summary.txt
	$(call flow_picture,$(FLOW_BUILD)/route)

$(eval $(call content_stamp,final,$(ROUTED_DEF) flow/final.tcl))
$(FINAL_GDS): $(ROUTED_DEF) $(STAMPS)/final.sha256
	$(FLOW_BACKEND) clean_finish
	$(FLOW_BACKEND) finish
	FLOW_DB=$(FLOW_RESULTS)/6_final.odb FLOW_OUT=$(FLOW_BUILD)/final.tmp $(FLOW_STAGE_REPORT) \
	  > $(FLOW_BUILD)/final_report.log 2>&1 || { tail -20 $(FLOW_BUILD)/final_report.log; exit 1; }
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_BUILD)/final.tmp/sines_dtm.gds
	rm -rf $(FLOW_BUILD)/final
	mv $(FLOW_BUILD)/final.tmp $(FLOW_BUILD)/final
	cat $(FLOW_BUILD)/final/timing_summary.txt
	$(call flow_picture,$(FLOW_BUILD)/final)

# HAND-OFF VIEWS
# Each timing view is written in a session of its own, because with several corners loaded the fast view
# takes the slow clock-to-output delays. The views are written from the final folder as it stands and never
# start the layout flow, which the sign-off target runs first.
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_WORK = $(VIEWS_DIR).tmp
FINAL_DB = $(FLOW_RESULTS)/6_final.odb
FINAL_NETLIST = $(FLOW_BUILD)/final/sines_dtm.v
FINAL_SPEF = $(FLOW_BUILD)/final/sines_dtm.spef
VIEW_SOURCES = $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF) $(FINAL_GDS)
VIEW_LIBS_slow = $(FLOW_LAYOUT_LIBS) $(FLOW_MACRO_LIBS)
VIEW_LIBS_fast = $(FLOW_FAST_LIBS)
VIEW_LIBS_typical = $(subst _SS_,_TT_,$(FLOW_LAYOUT_LIBS) $(FLOW_MACRO_LIBS))
VIEW_SDC = func.sdc shift.sdc common.tcl
VIEW_FILES = sines_dtm.gds sines_dtm.lef sines_dtm.v sines_dtm.def sines_dtm.spef \
  sines_dtm_slow.lib sines_dtm_typical.lib sines_dtm_fast.lib $(VIEW_SDC)
view_session = VIEW_LEFS='$(FLOW_LEFS)' VIEW_LIBS='$(VIEW_LIBS_$(1))' VIEW_DEF=$(FINAL_DEF) \
  VIEW_SPEF=$(FINAL_SPEF) VIEW_CORNER=$(2) VIEW_OUT=$(or $(4),$(VIEWS_WORK))/$(3) \
  $(shell command -v $(PNR)) -exit -no_init -threads $(FLOW_THREADS) flow/views.tcl \
  > $(or $(4),$(VIEWS_WORK))/logs/$(3).log 2>&1 || { tail -20 $(or $(4),$(VIEWS_WORK))/logs/$(3).log; exit 1; }

.PHONY: views reports check-views check-views-slow check-views-fast check-views-typical check-views-cases \
  check-views-separate check-views-separate-slow check-views-separate-fast \
  check-open-timer check-open-timer-slow check-open-timer-fast

# Every file comes from the final database, which must be newer than each earlier stage's DEF, and every
# file of the final folder is written after it.
views:
	@for stage in $(PLACED_DEF) $(CTS_DEF) $(ROUTED_DEF); do \
	  test $(FINAL_DB) -nt $$stage || { echo "views: $(FINAL_DB) is missing or older than $$stage"; exit 1; }; \
	done
	@for source in $(VIEW_SOURCES); do \
	  test $$source -nt $(FINAL_DB) || { echo "views: $$source is missing or older than $(FINAL_DB)"; exit 1; }; \
	done
	rm -rf $(VIEWS_WORK)
	mkdir -p $(VIEWS_WORK)/logs
	$(call view_session,slow,abstract,sines_dtm.lef)
	python3 scripts/check_abstract_lef.py $(VIEWS_WORK)/sines_dtm.lef --cell sines_dtm --netlist $(FINAL_NETLIST) \
	  --supply-layers M8 M9
	$(call view_session,slow,slow,sines_dtm_slow.lib)
	$(call view_session,typical,typical,sines_dtm_typical.lib)
	$(call view_session,fast,fast,sines_dtm_fast.lib)
	cp $(VIEW_SOURCES) $(VIEWS_WORK)/
	cp $(addprefix constraints/,$(VIEW_SDC)) $(VIEWS_WORK)/
	python3 scripts/view_manifest.py $(VIEWS_WORK) --layout $(FINAL_DEF) --database $(FINAL_DB) \
	  --files $(VIEW_FILES) --external /opt/signoff/sdc.tcl \
	  --note "one extraction corner: the kit has one set of rules (rcx_patterns.rules), so sines_dtm.spef serves SS, TT and FF" \
	  --note "func.sdc and shift.sdc source /opt/signoff/sdc.tcl for their port budgets" \
	  --out $(VIEWS_WORK)/manifest.txt
	rm -rf $(VIEWS_DIR)
	mv $(VIEWS_WORK) $(VIEWS_DIR)

# CLOCK AND POWER REPORTS
# The clock tree's latencies at the slow and fast corners and the idle and full-load power at typical go with
# the views. Our own checks write them, and each must be newer than the final layout.
VIEW_REPORTS = clock_slow.rpt clock_fast.rpt clock_typical.rpt clock_latency_slow.txt clock_latency_fast.txt power.rpt

reports:
	mkdir -p $(VIEWS_DIR)/reports
	@for report in $(VIEW_REPORTS); do \
	  test $(CHECK_DIR)/$$report -nt $(FINAL_DEF) \
	    || { echo "reports: $(CHECK_DIR)/$$report is missing or older than $(FINAL_DEF), run make checks"; exit 1; }; \
	  cp $(CHECK_DIR)/$$report $(VIEWS_DIR)/reports/; \
	done
	ls $(VIEWS_DIR)/reports

# READ-BACK
# The boundary is timed twice at one corner, once on the timing model inside a netlist that holds the block
# as a cell, once on the flat routed layout, both with the handed-off SDC and undriven ports. Every port must
# be found and timed on both sides or on neither. Slacks that differ by more than VIEW_CHECK_LIMIT are listed,
# and fail the check where the model is the optimistic side, because the top would then miss a violation.
VIEW_CHECK_DIR = $(VIEWS_DIR)/readback
VIEW_CHECK_LIMIT ?= 5
VIEW_COMPARE = python3 scripts/compare_boundary.py
VIEW_TECH_LEF = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef
boundary_session = BOUNDARY_CORNER=$(1) BOUNDARY_SDC=$(VIEWS_DIR)/func.sdc \
  BOUNDARY_REPORT=$(or $(3),$(VIEW_CHECK_DIR))/$(2).txt \
  $(or $(4),$(shell command -v $(PNR)) -exit -no_init -threads $(FLOW_THREADS)) scripts/boundary_slack.tcl \
  > $(or $(3),$(VIEW_CHECK_DIR))/$(2).log 2>&1 || { tail -20 $(or $(3),$(VIEW_CHECK_DIR))/$(2).log; exit 1; }

check-views: check-views-slow check-views-fast check-views-cases

check-views-slow check-views-fast check-views-typical: check-views-%:
	@for view in sines_dtm.lef sines_dtm_$*.lib sines_dtm.v sines_dtm.def sines_dtm.spef func.sdc common.tcl; do \
	  test -f $(VIEWS_DIR)/$$view || { echo "check-views: no $(VIEWS_DIR)/$$view, run make views first"; exit 1; }; \
	done
	mkdir -p $(VIEW_CHECK_DIR)
	python3 scripts/view_wrapper.py $(VIEWS_DIR)/sines_dtm.v --cell sines_dtm --top sines_dtm_boundary \
	  --out $(VIEW_CHECK_DIR)/boundary.v
	BOUNDARY_LEFS='$(VIEW_TECH_LEF) $(VIEWS_DIR)/sines_dtm.lef' BOUNDARY_LIBS=$(VIEWS_DIR)/sines_dtm_$*.lib \
	  BOUNDARY_NETLIST=$(VIEW_CHECK_DIR)/boundary.v BOUNDARY_TOP=sines_dtm_boundary \
	  $(call boundary_session,$*,model_$*)
	BOUNDARY_LEFS='$(FLOW_LEFS)' BOUNDARY_LIBS='$(VIEW_LIBS_$*)' BOUNDARY_DEF=$(VIEWS_DIR)/sines_dtm.def \
	  BOUNDARY_SPEF=$(VIEWS_DIR)/sines_dtm.spef $(call boundary_session,$*,flat_$*)
	$(VIEW_COMPARE) $(VIEW_CHECK_DIR)/model_$*.txt $(VIEW_CHECK_DIR)/flat_$*.txt \
	  --limit $(VIEW_CHECK_LIMIT) --report $(VIEW_CHECK_DIR)/compare_$*.rpt

# The comparison must refuse a table with a port left out, one with a line it can't read and a model that is
# 10 ps optimistic at one port, and the LEF check a pin moved off the edge.
VIEW_CASES = $(VIEW_CHECK_DIR)/cases

check-views-cases: check-views-slow
	mkdir -p $(VIEW_CASES)
	grep -v "^cfg_wdata\[3\] " $(VIEW_CHECK_DIR)/model_slow.txt > $(VIEW_CASES)/missing_port.txt
	@$(call expect_miss,$(VIEW_COMPARE) $(VIEW_CASES)/missing_port.txt $(VIEW_CHECK_DIR)/flat_slow.txt \
	  --report $(VIEW_CASES)/missing_port.rpt,$(VIEW_CASES)/missing_port)
	sed 's/^cfg_wdata\[3\] input \([^ ]*\) /cfg_wdata[3] input \1 VIOLATED /' $(VIEW_CHECK_DIR)/model_slow.txt \
	  > $(VIEW_CASES)/unparsed_line.txt
	@$(call expect_miss,$(VIEW_COMPARE) $(VIEW_CASES)/unparsed_line.txt $(VIEW_CHECK_DIR)/flat_slow.txt \
	  --report $(VIEW_CASES)/unparsed_line.rpt,$(VIEW_CASES)/unparsed_line)
	awk '$$1 == "cfg_wdata[3]" { $$3 -= 10 } 1' $(VIEW_CHECK_DIR)/flat_slow.txt > $(VIEW_CASES)/optimistic_model.txt
	@$(call expect_miss,$(VIEW_COMPARE) $(VIEW_CHECK_DIR)/model_slow.txt $(VIEW_CASES)/optimistic_model.txt \
	  --report $(VIEW_CASES)/optimistic_model.rpt,$(VIEW_CASES)/optimistic_model)
	awk '/^  PIN cfg_wdata\[3\]$$/ { moved = 1 } \
	  moved && /^ *RECT / { $$0 = "        RECT  100 50 100.4 50.032 ;"; moved = 0 } 1' \
	  $(VIEWS_DIR)/sines_dtm.lef > $(VIEW_CASES)/pin_off_edge.lef
	@$(call expect_miss,python3 scripts/check_abstract_lef.py $(VIEW_CASES)/pin_off_edge.lef --cell sines_dtm \
	  --netlist $(VIEWS_DIR)/sines_dtm.v --supply-layers M8 M9,$(VIEW_CASES)/pin_off_edge)

# TIMER CROSS-CHECKS
# Neither target is part of make signoff: they explain the read-back's differences and are kept so that
# their figures can be made again from the final layout and the views.
#
# check-views-separate writes the slow and fast models again, with the router's timer counting every gate
# input on its own, and reads them back against the flat layout timed the same way, into their own folder.
# The handed-off views are not touched. With the timer's default, the model writer shortens the least delay
# of gate inputs that carry one signal on paths where the flat timing does not.
SEPARATE_DIR = $(CURDIR)/build/separate_inputs

check-views-separate: check-views-separate-slow check-views-separate-fast

# The models are written again from the handed-off layout and parasitics, which are copies of the final ones.
check-views-separate-slow check-views-separate-fast: FINAL_DEF = $(VIEWS_DIR)/sines_dtm.def
check-views-separate-slow check-views-separate-fast: FINAL_SPEF = $(VIEWS_DIR)/sines_dtm.spef

check-views-separate-slow check-views-separate-fast: check-views-separate-%:
	@for view in sines_dtm.lef sines_dtm.v sines_dtm.def sines_dtm.spef func.sdc common.tcl; do \
	  test -f $(VIEWS_DIR)/$$view || { echo "check-views-separate: no $(VIEWS_DIR)/$$view, run make views first"; exit 1; }; \
	done
	mkdir -p $(SEPARATE_DIR)/logs
	TIMER_HOOK=$(PNR_SEPARATE_INPUTS_HOOK) $(call view_session,$*,$*,sines_dtm_$*.lib,$(SEPARATE_DIR))
	python3 scripts/view_wrapper.py $(VIEWS_DIR)/sines_dtm.v --cell sines_dtm --top sines_dtm_boundary \
	  --out $(SEPARATE_DIR)/boundary.v
	TIMER_HOOK=$(PNR_SEPARATE_INPUTS_HOOK) BOUNDARY_LEFS='$(VIEW_TECH_LEF) $(VIEWS_DIR)/sines_dtm.lef' \
	  BOUNDARY_LIBS=$(SEPARATE_DIR)/sines_dtm_$*.lib BOUNDARY_NETLIST=$(SEPARATE_DIR)/boundary.v \
	  BOUNDARY_TOP=sines_dtm_boundary $(call boundary_session,$*,model_$*,$(SEPARATE_DIR))
	TIMER_HOOK=$(PNR_SEPARATE_INPUTS_HOOK) BOUNDARY_LEFS='$(FLOW_LEFS)' BOUNDARY_LIBS='$(VIEW_LIBS_$*)' \
	  BOUNDARY_DEF=$(VIEWS_DIR)/sines_dtm.def BOUNDARY_SPEF=$(VIEWS_DIR)/sines_dtm.spef \
	  $(call boundary_session,$*,flat_$*,$(SEPARATE_DIR))
	$(VIEW_COMPARE) $(SEPARATE_DIR)/model_$*.txt $(SEPARATE_DIR)/flat_$*.txt \
	  --limit $(VIEW_CHECK_LIMIT) --report $(SEPARATE_DIR)/compare_$*.rpt

# check-open-timer times the flat routed boundary in the router's timer and in the open timer OpenSTA, from
# the same netlist, parasitics and SDC, both with the derates off, and fails where the router's timer is more
# than VIEW_CHECK_LIMIT optimistic at a port. Differences the other way are listed.
OPEN_TIMER ?= sta
OPEN_TIMER_DIR = $(CURDIR)/build/open_timer

check-open-timer: check-open-timer-slow check-open-timer-fast

check-open-timer-slow check-open-timer-fast: check-open-timer-%:
	@command -v $(OPEN_TIMER) > /dev/null || { echo "check-open-timer: no $(OPEN_TIMER) on the path"; exit 1; }
	@for view in sines_dtm.v sines_dtm.def sines_dtm.spef func.sdc common.tcl; do \
	  test -f $(VIEWS_DIR)/$$view || { echo "check-open-timer: no $(VIEWS_DIR)/$$view, run make views first"; exit 1; }; \
	done
	mkdir -p $(OPEN_TIMER_DIR)
	BOUNDARY_NO_DERATE=1 BOUNDARY_LEFS='$(FLOW_LEFS)' BOUNDARY_LIBS='$(VIEW_LIBS_$*)' \
	  BOUNDARY_DEF=$(VIEWS_DIR)/sines_dtm.def BOUNDARY_SPEF=$(VIEWS_DIR)/sines_dtm.spef \
	  $(call boundary_session,$*,router_$*,$(OPEN_TIMER_DIR))
	BOUNDARY_NO_DERATE=1 BOUNDARY_LEFS= BOUNDARY_LIBS='$(VIEW_LIBS_$*)' BOUNDARY_NETLIST=$(VIEWS_DIR)/sines_dtm.v \
	  BOUNDARY_TOP=sines_dtm BOUNDARY_SPEF=$(VIEWS_DIR)/sines_dtm.spef \
	  $(call boundary_session,$*,open_$*,$(OPEN_TIMER_DIR),$(shell command -v $(OPEN_TIMER)) -no_init -exit)
	$(VIEW_COMPARE) $(OPEN_TIMER_DIR)/router_$*.txt $(OPEN_TIMER_DIR)/open_$*.txt --names router OpenSTA \
	  --limit $(VIEW_CHECK_LIMIT) --report $(OPEN_TIMER_DIR)/compare_$*.rpt

# HOLD BUFFER CLASSES
# Classes the hold buffers of a stage's database by the path that each chain of them delays (scan shift, SRAM
# pins, ports, functional by launching and capturing region), with count, area and the capture clock's arrival
# less the launch clock's. The final stage by default; HOLD_STAGE=route or cts reads an earlier one, whose
# parasitics are then the stage folder's or, before routing, estimated.
HOLD_STAGE ?= final
hold_db_final = $(FINAL_DB)
hold_db_route = $(FLOW_RESULTS)/5_route.odb
HOLD_DIR = $(FLOW_BUILD)/$(HOLD_STAGE)/hold_buffers
.PHONY: hold-buffers
hold-buffers:
	test -f $(hold_db_$(HOLD_STAGE)) || { echo "hold-buffers: no database for stage $(HOLD_STAGE)"; exit 1; }
	mkdir -p $(HOLD_DIR)
	HOLD_DB=$(hold_db_$(HOLD_STAGE)) HOLD_SPEF=$(FLOW_BUILD)/$(HOLD_STAGE)/sines_dtm.spef HOLD_SDC=constraints/func.sdc \
	  HOLD_SLOW_LIBS='$(FLOW_LAYOUT_LIBS) $(FLOW_MACRO_LIBS)' HOLD_FAST_LIBS='$(FLOW_FAST_LIBS)' \
	  HOLD_PLATFORM=$(FLOW_PLATFORM) HOLD_OUT=$(HOLD_DIR) $(shell command -v $(PNR)) -exit -no_init \
	  -threads $(FLOW_THREADS) scripts/hold_buffers.tcl > $(HOLD_DIR)/hold_buffers.log 2>&1 \
	  || { tail -20 $(HOLD_DIR)/hold_buffers.log; exit 1; }
	cat $(HOLD_DIR)/hold_buffers.txt

# PICTURES
# The placement coloured by unit, and the global router's last congestion report (after the repairs, before
# detailed routing) over the cells, from the routed DEF. KLayout's Python module draws both.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CONGESTION_REPORT = $(FLOW_BUILD)/reports/asap7/sines_dtm/base/congestion_post_recover_power.rpt
.PHONY: pictures
pictures:
	test -f $(ROUTED_DEF) -a -f $(CONGESTION_REPORT) || { echo "pictures: no routed DEF or congestion report"; exit 1; }
	$(KLAYOUT_PYTHON) scripts/unit_picture.py --def $(ROUTED_DEF) --lef $(filter-out %tech_1x_201209.lef,$(FLOW_LEFS)) \
	  --out $(FLOW_BUILD)/route/units.png
	$(KLAYOUT_PYTHON) scripts/unit_picture.py --def $(ROUTED_DEF) --lef $(filter-out %tech_1x_201209.lef,$(FLOW_LEFS)) \
	  --congestion $(CONGESTION_REPORT) --out $(FLOW_BUILD)/route/congestion.png --width 900
