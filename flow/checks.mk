CHECK_DIR ?= build/checks
CHECK_THREADS ?= 4
CHECK_PYTHON ?= python3
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# INPUTS
# The routed layout by default. For work before routing, pass the placed DEF and its netlist.
CHECK_LAYOUT ?= build/flow/final/sines_dtm.def
CHECK_LAYOUT_NETLIST ?= build/flow/final/sines_dtm.v
CHECK_SYNTH_NETLIST ?= build/synth/sines_dtm.v
CHECK_SPEF_slow ?=
CHECK_SPEF_fast ?=
CHECK_SPEF_typical ?=
CHECK_RTL ?= rtl/sines_pkg.sv $(filter-out rtl/sines_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECK_MACROS ?= fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
CHECK_MACRO_MODELS = $(foreach macro,$(CHECK_MACROS),macros/$(macro).v)

# LIBRARIES
CHECK_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lef/$(macro).lef)
CHECK_LIBS_slow = $(foreach flavour,L R SL,\
  $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(flavour)VT_SS_nldm_211120.lib.gz \
  $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)VT_SS_nldm_220122.lib.gz \
  $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(flavour)VT_SS_nldm_211120.lib.gz \
  $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)VT_SS_nldm_220123.lib \
  $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)VT_SS_nldm_211120.lib.gz) \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lib/NLDM/$(macro).lib)
CHECK_LIBS_fast = $(subst _SS_,_FF_,$(CHECK_LIBS_slow))
CHECK_LIBS_typical = $(subst _SS_,_TT_,$(CHECK_LIBS_slow))

# TOOLS
CHECK_TIMER = $(PNR) -exit -no_init -threads $(CHECK_THREADS)
CHECK_GATE_SIM = $(SIM_NETLIST)
CHECK_CELL_MODELS = $(CHECK_DIR)/models/cells.f

# Layout and constraints of one corner, which the timing scripts take from the environment
check_design = CHECK_LEFS='$(CHECK_LEFS)' CHECK_LIBS='$(CHECK_LIBS_$(1))' CHECK_CORNER=$(1) \
  CHECK_SDC=constraints/func.sdc CHECK_DEF=$(CHECK_LAYOUT) CHECK_SPEF='$(CHECK_SPEF_$(1))' \
  CHECK_RC=$(CHECK_PLATFORM)/setRC.tcl CHECK_RCX=$(CHECK_PLATFORM)/rcx_patterns.rules

# A case must end as a miss (status 1), not pass and not stop for want of an input (status 2).
expect_miss = status=0; $(1) > $(2).log 2>&1 || status=$$?; \
  if [ $$status -ne 1 ]; then echo "$(2): status $$status on a bad input, 1 expected"; tail -5 $(2).log; exit 1; fi; \
  echo "$(2): missed as expected"

.PHONY: checks check-vt check-clock check-clock-slow check-clock-fast check-clock-typical check-power check-scan check-xprop \
  check-xprop-rtl check-xprop-netlist check-equiv check-cases

checks: check-vt check-clock check-power check-scan check-xprop check-equiv check-cases

# CELL MODELS
# The kit ships RVT models only, so each file is copied for LVT and SLVT. The simulator wants a name on every
# primitive instance, which the kit's files leave out, so each gets one from its line number.
$(CHECK_CELL_MODELS):
	mkdir -p $(CHECK_DIR)/models
	for file in $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v; do \
	  for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file \
	      | awk '{ if (match($$0, /^[ \t]*altos_[a-z_0-9]+[ \t]*\(/)) sub(/\(/, "i" NR " ("); print }' \
	      > $(CHECK_DIR)/models/$$(basename $$file .v)_$$flavour.v; \
	  done; \
	done
	ls $(abspath $(CHECK_DIR))/models/*.v > $@

# THRESHOLD MIX
check-vt:
	$(CHECK_PYTHON) scripts/vt_mix.py $(CHECK_LAYOUT) --report $(CHECK_DIR)/vt_mix.rpt

# CLOCK TREE
# The port registers of every clock are held near its mean arrival at each corner, and the clock pins' slew is
# judged at the typical corner.
CHECK_CLOCKS = core_clk fab_clk cfg_clk probe_clk

check-clock: check-clock-slow check-clock-fast check-clock-typical

check-clock-slow check-clock-fast check-clock-typical: check-clock-%:
	mkdir -p $(CHECK_DIR)
	$(call check_design,$*) CHECK_CLOCKS='$(CHECK_CLOCKS)' CHECK_REPORT=$(CHECK_DIR)/clock_$*.rpt \
	  CHECK_HANDOFF=$(CHECK_DIR)/clock_latency_$*.txt $(CHECK_TIMER) scripts/clock_report.tcl > $(CHECK_DIR)/clock_$*.log 2>&1 \
	  || { cat $(CHECK_DIR)/clock_$*.rpt; exit 1; }
	cat $(CHECK_DIR)/clock_$*.rpt

# IDLE POWER
# The workload runs on the layout's netlist, so the regional gates' outputs carry their own activity. The
# bench imports the package, which the netlist does not hold. When the bench prints no sustained phase, the
# whole run before the idle window stands for full load, which lowers the full-load figure and so only
# raises the idle share.
check-power: $(CHECK_CELL_MODELS)
	mkdir -p $(CHECK_DIR)/power
	$(CHECK_GATE_SIM) $(SIM_DUMP) $(CHECK_DIR)/power/workload.vcd -f $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) \
	  rtl/sines_pkg.sv $(CHECK_LAYOUT_NETLIST) -f tb/bench.f --top sines_dtm_tb +test=workload +period_ns=0.941 \
	  > $(CHECK_DIR)/power/workload.log 2>&1 || { tail -20 $(CHECK_DIR)/power/workload.log; exit 2; }
	grep -q "BENCH PASS" $(CHECK_DIR)/power/workload.log
	$(CHECK_PYTHON) scripts/vcd_window.py $(CHECK_DIR)/power/workload.vcd sustained_start_ns,0 \
	  sustained_end_ns,idle_start_ns $(CHECK_DIR)/power/full.vcd --log $(CHECK_DIR)/power/workload.log \
	  > $(CHECK_DIR)/power/full.window
	$(CHECK_PYTHON) scripts/vcd_window.py $(CHECK_DIR)/power/workload.vcd idle_start_ns idle_end_ns \
	  $(CHECK_DIR)/power/idle.vcd --log $(CHECK_DIR)/power/workload.log > $(CHECK_DIR)/power/idle.window
	$(call check_design,typical) CHECK_REPORT=$(CHECK_DIR)/power.rpt CHECK_ACTIVITY="workload run on the layout netlist" \
	  CHECK_VCD_FULL=$(CHECK_DIR)/power/full.vcd CHECK_VCD_IDLE=$(CHECK_DIR)/power/idle.vcd \
	  CHECK_VCD_SCOPE=sines_dtm_tb/dut CHECK_WINDOW_FULL="$$(cat $(CHECK_DIR)/power/full.window)" \
	  CHECK_WINDOW_IDLE="$$(cat $(CHECK_DIR)/power/idle.window)" \
	  $(CHECK_TIMER) scripts/power_report.tcl > $(CHECK_DIR)/power/power.log 2>&1 \
	  || { cat $(CHECK_DIR)/power.rpt; exit 1; }
	cat $(CHECK_DIR)/power.rpt

# SCAN SHIFT
check-scan: $(CHECK_CELL_MODELS)
	$(CHECK_PYTHON) scripts/scan_shift.py --top sines_dtm --netlist $(CHECK_LAYOUT_NETLIST) --sim '$(CHECK_GATE_SIM)' \
	  --clock core_clk --clock fab_clk --clock cfg_clk --clock probe_clk \
	  --hold scan_en=1 --hold scan_mode=1 --hold core_rst_n=1 --hold fab_rst_n=1 --hold cfg_rst_n=1 --hold probe_rst_n=1 \
	  --work $(CHECK_DIR)/scan --report $(CHECK_DIR)/scan_shift.rpt -- -f $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS)

# UNKNOWN OUTPUTS AFTER RESET
check-xprop: check-xprop-rtl check-xprop-netlist

CHECK_XPROP = $(CHECK_PYTHON) scripts/xprop.py --top sines_dtm \
  --clock core_clk=0.941 --clock fab_clk=1.25 --clock cfg_clk=4 --clock probe_clk=20 \
  --reset core_rst_n --reset fab_rst_n --reset cfg_rst_n --reset probe_rst_n

check-xprop-rtl:
	$(CHECK_XPROP) --ports-from rtl/sines_dtm.sv --sim '$(SIM)' --work $(CHECK_DIR)/xprop_rtl \
	  --report $(CHECK_DIR)/xprop_rtl.rpt -- $(CHECK_RTL) tests/models/ICGx*_ASAP7_75t_R.sv $(CHECK_MACRO_MODELS)

check-xprop-netlist: $(CHECK_CELL_MODELS)
	$(CHECK_XPROP) --ports-from $(CHECK_SYNTH_NETLIST) --sim '$(CHECK_GATE_SIM)' --work $(CHECK_DIR)/xprop_netlist \
	  --report $(CHECK_DIR)/xprop_netlist.rpt -- -f $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) $(CHECK_SYNTH_NETLIST)

# EQUIVALENCE OF THE LAYOUT
# The same proof as for the placed netlist, on the netlist that goes to sign-off.
check_equiv = SYNTH='$(SYNTH)' EQUIV='$(EQUIV)' EQUIV_STAGES=$(SYNTH_DIR)/stages EQUIV_THREADS=$(CHECK_THREADS) \
  $(EQUIV_HOOK) $(1) $(2) '$(SYNTH_RTL_COPY)' '$(FLOW_LAYOUT_LIBS)' '$(FLOW_MACRO_LIBS)'

check-equiv:
	$(call check_equiv,$(CHECK_DIR)/equiv,$(CHECK_LAYOUT_NETLIST))

# BAD INPUTS
# Each script runs once on a case that must fail it.
CHECK_CASES = $(CHECK_DIR)/cases

check-cases: $(CHECK_CELL_MODELS)
	mkdir -p $(CHECK_CASES)
	@$(call expect_miss,$(CHECK_PYTHON) scripts/vt_mix.py tests/cases/vt_mix_slvt.v --report $(CHECK_CASES)/vt_mix.rpt,$(CHECK_CASES)/vt_mix)
	@$(call expect_miss,CHECK_LEFS='$(CHECK_LEFS)' CHECK_LIBS='$(CHECK_LIBS_slow)' CHECK_CORNER=slow CHECK_CLOCKS=core_clk \
	  CHECK_SDC='tests/cases/clock_ungated.sdc tests/cases/clock_ports.sdc' CHECK_NETLIST=tests/cases/clock_ungated.v \
	  CHECK_TOP=clock_ungated CHECK_REPORT=$(CHECK_CASES)/clock.rpt CHECK_HANDOFF=$(CHECK_CASES)/clock_latency.txt \
	  $(CHECK_TIMER) scripts/clock_report.tcl,$(CHECK_CASES)/clock)
	@$(call expect_miss,CHECK_LEFS='$(CHECK_LEFS)' CHECK_LIBS='$(CHECK_LIBS_slow)' CHECK_CORNER=slow CHECK_CLOCKS=core_clk \
	  CHECK_SDC='tests/cases/clock_ungated.sdc tests/cases/clock_ports.sdc tests/cases/clock_late_port.sdc' \
	  CHECK_NETLIST=tests/cases/clock_late_port.v CHECK_TOP=clock_late_port CHECK_REPORT=$(CHECK_CASES)/clock_port.rpt \
	  CHECK_HANDOFF=$(CHECK_CASES)/clock_port_latency.txt $(CHECK_TIMER) scripts/clock_report.tcl,$(CHECK_CASES)/clock_port)
	@$(call expect_miss,CHECK_LEFS='$(CHECK_LEFS)' CHECK_LIBS='$(CHECK_LIBS_typical)' CHECK_CORNER=typical CHECK_CLOCKS=core_clk \
	  CHECK_SDC='tests/cases/clock_ungated.sdc tests/cases/clock_ports.sdc tests/cases/clock_heavy_load.sdc' \
	  CHECK_NETLIST=tests/cases/clock_late_port.v CHECK_TOP=clock_late_port CHECK_REPORT=$(CHECK_CASES)/clock_slew.rpt \
	  CHECK_HANDOFF=$(CHECK_CASES)/clock_slew_latency.txt $(CHECK_TIMER) scripts/clock_report.tcl,$(CHECK_CASES)/clock_slew)
	$(CHECK_GATE_SIM) $(SIM_DUMP) $(CHECK_CASES)/power.vcd -f $(CHECK_CELL_MODELS) tests/cases/clock_ungated.v \
	  tests/cases/power_busy_idle_tb.sv --top power_busy_idle_tb > $(CHECK_CASES)/power_sim.log 2>&1
	$(CHECK_PYTHON) scripts/vcd_window.py $(CHECK_CASES)/power.vcd sustained_start_ns sustained_end_ns \
	  $(CHECK_CASES)/power_full.vcd --log $(CHECK_CASES)/power_sim.log
	$(CHECK_PYTHON) scripts/vcd_window.py $(CHECK_CASES)/power.vcd idle_start_ns idle_end_ns \
	  $(CHECK_CASES)/power_idle.vcd --log $(CHECK_CASES)/power_sim.log
	@$(call expect_miss,CHECK_LEFS='$(CHECK_LEFS)' CHECK_LIBS='$(CHECK_LIBS_slow)' CHECK_CORNER=slow \
	  CHECK_SDC=tests/cases/clock_ungated.sdc CHECK_NETLIST=tests/cases/clock_ungated.v CHECK_TOP=clock_ungated \
	  CHECK_REPORT=$(CHECK_CASES)/power.rpt CHECK_ACTIVITY="case bench" CHECK_VCD_SCOPE=power_busy_idle_tb/dut \
	  CHECK_VCD_FULL=$(CHECK_CASES)/power_full.vcd CHECK_VCD_IDLE=$(CHECK_CASES)/power_idle.vcd \
	  CHECK_WINDOW_FULL=sustained CHECK_WINDOW_IDLE=idle $(CHECK_TIMER) scripts/power_report.tcl,$(CHECK_CASES)/power)
	@$(call expect_miss,$(CHECK_PYTHON) scripts/scan_shift.py --top scan_case --netlist tests/cases/scan_stuck_enable.v \
	  --sim '$(CHECK_GATE_SIM)' --clock core_clk --hold scan_en=1 --hold scan_mode=1 --work $(CHECK_CASES)/scan \
	  --report $(CHECK_CASES)/scan_shift.rpt -- -f $(CHECK_CELL_MODELS),$(CHECK_CASES)/scan_shift)
	mkdir -p $(CHECK_CASES)/equiv_input
	$(CHECK_PYTHON) -c 'import re, sys; text, count = re.subn(r"BUFx2_ASAP7_75t_R(\s+\w+\s+\(\.A\(\w+\),\s*\.Y\(lap_tx_valid\)\);)", r"INVx2_ASAP7_75t_R\1", open(sys.argv[1]).read()); count == 1 or sys.exit("lap_tx_valid has no output buffer"); open(sys.argv[2], "w").write(text)' \
	  $(CHECK_LAYOUT_NETLIST) $(CHECK_CASES)/equiv_input/inverted_output.v
	@$(call expect_miss,$(call check_equiv,$(CHECK_CASES)/equiv,$(CHECK_CASES)/equiv_input/inverted_output.v),$(CHECK_CASES)/equiv)
	@$(call expect_miss,$(CHECK_PYTHON) scripts/xprop.py --top xprop_unreset --ports-from tests/cases/xprop_unreset.sv \
	  --sim '$(SIM)' --clock clk=10 --reset rst_n --work $(CHECK_CASES)/xprop --report $(CHECK_CASES)/xprop.rpt \
	  -- tests/cases/xprop_unreset.sv,$(CHECK_CASES)/xprop)
