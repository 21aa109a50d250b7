# TOOL COMMANDS
SIM      ?= poppy sim
SIM_LINT ?= poppy verilate --lint-only
SYNTH    ?= gatesyn
PNR      ?= laypnr
EQUIV    ?= eqcheck

# TOOL SCRIPTS
# Synthesis runs a script of its own, and the equivalence check a job that its hook writes.
SYNTH_RUN_SCRIPT ?= tools/synth.tcl
EQUIV_HOOK       ?= tools/equiv.sh
SIM_NETLIST ?= poppy sim -nospecify --threads 4
SIM_DUMP ?= -vcd

# Options of the router's own that the layout steps take through their hooks.
PNR_LAYOUT_HOOK ?= tools/layout_hook.tcl

# Times every gate input on its own in the router's timer, for the read-back of make check-views-separate.
PNR_SEPARATE_INPUTS_HOOK ?= tools/separate_inputs.tcl
