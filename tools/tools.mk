# ----------------------------------------------------------------------------
# tools.mk: tool commands and their flags
# ----------------------------------------------------------------------------

THREADS         ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH           ?= gatesyn
SYNTH_SCRIPT    ?= tools/synth.tcl
SYNTH_FLAGS     ?= $(SYNTH_SCRIPT)
SYNTH_HIER_SCRIPT ?= tools/reset_sync_list.tcl
SYNTH_HIER_FLAGS ?= $(SYNTH_HIER_SCRIPT)
SYNTH_DONT_USE  ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

PNR             ?= laypnr
PNR_FLAGS       ?= -no_init -no_splash -exit -threads $(THREADS)
PNR_HOOKS       ?= tools/pnr_hooks.tcl

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV           ?= eqcheck
EQUIV_SCRIPT    ?= tools/eqcheck/check.sh
EQUIV_JOB       ?= sh $(EQUIV_SCRIPT)
EQUIV_WALL      ?= 1800

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM             ?= poppy
SIM_FLAGS       ?= sim --seed 1

# ----------------------------------------------------------------------------
# Exports for the scripts in tools/
# ----------------------------------------------------------------------------

export SYNTH EQUIV THREADS
