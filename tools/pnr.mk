PNR_TOOL ?= laypnr
PNR_THREADS = 4
PNR_FLAGS = -threads $(PNR_THREADS) -no_splash -exit

# $(call pnr,LOG,SCRIPT)
pnr = $(PNR_TOOL) $(PNR_FLAGS) -log $(1) $(2)
