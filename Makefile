include tools/tools.mk

CONFIG := signoff/sines_dtm.toml
BUILD := build
SIGNOFF_JOBS ?= 8
SIGNOFF_RECORD ?=
PYTHON ?= python3

.PHONY: all test ci lint unit unit-mutants sim sim-all model model-test bench signoff early check-floorplan clean

all: place

# VERIFICATION
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module sines_dtm -f rtl/rtl.f macros/*.v tests/models/ICG*.sv

BENCH_RUNS := workload link_errors init forwarding credits resets download probe registers

sim:
	$(SIM) -f tests/sim.f --top sines_dtm_tb --seed $(or $(SEED),1) +test=$(or $(TEST),workload)

sim-all:
	mkdir -p $(BUILD)/sim
	status=0; for run in $(BENCH_RUNS); do \
	  $(SIM) -f tests/sim.f --top sines_dtm_tb --seed 1 +test=$$run > $(BUILD)/sim/$$run.log 2>&1; \
	  if grep -q '^BENCH PASS' $(BUILD)/sim/$$run.log; then echo "PASS $$run"; else echo "FAIL $$run"; status=1; fi; \
	done; exit $$status

UNIT_BENCHES := cmd_queue scoreboard host_port download crossbar probe ap_bank cfg_regs clock_ctrl
LINK_CASES := random stale_init credit_reinit reinit_mid_packet replay_toggle status_repair wake_single

unit:
	mkdir -p $(BUILD)/unit
	status=0; for bench in $(UNIT_BENCHES); do \
	  if $(SIM) -f tests/unit/$$bench.f --top $${bench}_tb --seed 1 > $(BUILD)/unit/$$bench.log 2>&1; \
	  then echo "PASS $$bench"; else echo "FAIL $$bench"; status=1; fi; \
	done; \
	for case in $(LINK_CASES); do \
	  if $(SIM) -f tests/unit/link.f --top link_tb --seed 1 +case=$$case > $(BUILD)/unit/link_$$case.log 2>&1; \
	  then echo "PASS link $$case"; else echo "FAIL link $$case"; status=1; fi; \
	done; exit $$status

# Mutants that the top-level testbench cannot see at the ports, each of which a unit bench must catch.
unit-mutants:
	$(PYTHON) scripts/unit_mutants.py --sim "$(SIM)" --out $(BUILD)/unit_mutants

model-test:
	$(PYTHON) -m pytest -q model

model:
	$(MAKE) -C models model

bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

# SIGN-OFF
# The sign-off run reads only the synthesized netlist and the final layout, so it starts as soon as the
# layout is final and runs beside our checks, the views and their read-back. The target fails if any part
# fails. SIGNOFF_RECORD=--record renews runs/signoff.csv after a change that moves the main figures.
signoff: final check-floorplan
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run $(CONFIG) --out $(BUILD)/signoff/full -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > $(BUILD)/signoff/full.log 2>&1 & run=$$!; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) reports check-views || status=1; \
	wait $$run || status=1; \
	tail -40 $(BUILD)/signoff/full.log; \
	exit $$status

early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# CONTINUOUS INTEGRATION
test: model-test unit unit-mutants bench

ci: test check-port-macro place check-floorplan equiv early

include flow/flow.mk
include flow/checks.mk

clean:
	rm -rf $(BUILD)/*
