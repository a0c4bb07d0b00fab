# =============================================================================
# tools.mk
# Commands of the synthesis, layout, simulation and equivalence tools
# =============================================================================

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# -----------------------------------------------------------------------------
# Stage runners
# -----------------------------------------------------------------------------
# Each takes its inputs from the environment that the Makefile sets
SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN   = $(PNR) -no_init -no_splash -exit -threads $(THREADS)
EQUIV_RUN = tools/equiv.sh

# -----------------------------------------------------------------------------
# Aliases under the tools' names
# -----------------------------------------------------------------------------
.PHONY: eqcheck
eqcheck: equiv
