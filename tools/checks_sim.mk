CHECK_SIM ?= poppy
CHECK_SIM_TIMEOUT ?= 1200

# $(call check_sim,LOG,FILE_LIST,TOP,OPTIONS)
check_sim = timeout $(CHECK_SIM_TIMEOUT) $(CHECK_SIM) sim -f $(2) --top $(3) --seed 1 $(4) > $(1) 2>&1

# $(call check_sim_netlist,INCLUDE_DIR,DEFINES): options of a gate-level run, without timing
check_sim_netlist = -nospecify +incdir+$(1) $(foreach define,$(2),+define+$(define))

# the same run from a script: $(CHECK_SIM_SCRIPT) LOG FILE_LIST TOP OPTIONS
CHECK_SIM_SCRIPT = env CHECK_SIM=$(CHECK_SIM) CHECK_SIM_TIMEOUT=$(CHECK_SIM_TIMEOUT) sh tools/check_sim.sh
