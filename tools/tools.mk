# Tool commands for each step of the flow; the Makefile uses only these names.

SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# run one layout stage: $(call pnr_stage,SCRIPT,LOG) with IN and OUT in the environment
pnr_stage = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)
