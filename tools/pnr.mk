PNR_TOOL ?= laypnr
PNR_THREADS = 4
PNR_FLAGS = -threads $(PNR_THREADS) -no_splash -exit
export PNR_HOOKS ?= tools/pnr_hooks.tcl

# $(call pnr,LOG,SCRIPT)
pnr = $(PNR_TOOL) $(PNR_FLAGS) -log $(1) $(2)
