# ===========================================================================
# tools.mk: tool commands used by the make targets
# ===========================================================================

SYNTH     ?= gatesyn
PNR       ?= laypnr
SIM       ?= poppy sim
EQCHECK   ?= eqcheck
VERILATOR ?= verilator
OPENROAD  ?= openroad
SIGNOFF   ?= signoff
SYNTH_SCRIPT ?= tools/synth.tcl
EQUIV        ?= tools/equiv.sh

# simulator options of the own netlist checks: a file list and the root
SIM_LIST  ?= -f
SIM_ROOT  ?= --top
