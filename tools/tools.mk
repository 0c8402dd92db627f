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
PATCH_SYNTH_SCRIPT ?= tools/patch_synth.tcl

# simulator options of the own netlist checks: a file list and the root
SIM_LIST  ?= -f
SIM_ROOT  ?= --top

# Hold repair pads only the ends that miss the margin: without this option
# the router's repair keeps slack in hand at every end near it, which took
# 8,137 buffers on one pass at the top.
HOLD_REPAIR_OPTIONS ?= -hold_missed_only
