# testbench runs

SIM_DIR := $(BUILD)/sim
BENCH_TOP := kingfisher_bin_tb
BENCH_FILES = $(RTL_DIR)/kfb_pkg.sv $(filter-out $(RTL_DIR)/kfb_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv))) \
              $(sort $(wildcard sim/*.sv)) $(sort $(wildcard tb/*.sv))
BENCH_INPUTS = $(BENCH_FILES) $(wildcard tests/cases/*.hex tests/cases/drop/*.hex)
CORE_PERIOD_NS ?= 1.176

BENCH_RUNS := workload random_1 random_2 edges scissor state_close core_reset ahb_reset counters
bench_args.workload := +test=workload
bench_args.random_1 := +test=random +seed=1
bench_args.random_2 := +test=random +seed=2
bench_args.edges := +test=edges
bench_args.scissor := +test=scissor
bench_args.state_close := +test=state_close
bench_args.core_reset := +test=core_reset
bench_args.ahb_reset := +test=ahb_reset
bench_args.counters := +test=counters
ifeq ($(REVISION),drop)
BENCH_RUNS += drop_cases
bench_args.drop_cases := +test=drop_cases
BENCH_REVISION_ARGS := +revision=drop
endif

# a run passes when BENCH PASS is its last line, ahead of Verilator's own summary
check_run = grep -v '^- ' $@.out | tail -n 1 | grep -qx 'BENCH PASS' && mv $@.out $@ || \
            { grep -v '^- ' $@.out | tail -n 5; exit 1; }

.PHONY: sim sim-verilator

sim: $(BENCH_RUNS:%=$(SIM_DIR)/poppy/%.log)

sim-verilator: $(BENCH_RUNS:%=$(SIM_DIR)/verilator/%.log)

$(SIM_DIR)/bench.f: $(BENCH_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_FILES) > $@

$(SIM_DIR)/poppy/%.log: $(SIM_DIR)/bench.f $(BENCH_INPUTS)
	mkdir -p $(@D)
	poppy sim -f $< --top $(BENCH_TOP) --seed 1 $(bench_args.$*) $(BENCH_REVISION_ARGS) +period_ns=$(CORE_PERIOD_NS) > $@.out 2>&1 || true
	$(check_run)

$(SIM_DIR)/verilator/$(BENCH_TOP): $(BENCH_FILES)
	mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
	  --top-module $(BENCH_TOP) -Mdir $(@D)/obj -o ../$(@F) $(BENCH_FILES)

$(SIM_DIR)/verilator/%.log: $(SIM_DIR)/verilator/$(BENCH_TOP) $(BENCH_INPUTS)
	$< +verilator+rand+reset+2 $(bench_args.$*) $(BENCH_REVISION_ARGS) +period_ns=$(CORE_PERIOD_NS) > $@.out 2>&1 || true
	$(check_run)
