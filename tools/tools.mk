# TOOL COMMANDS
SIM      ?= poppy sim
SIM_LINT ?= poppy verilate --lint-only
SYNTH    ?= gatesyn
PNR      ?= laypnr
EQCHECK  ?= eqcheck
