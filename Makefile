SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

# revisions and speed grades
# The base at 850 MHz builds from rtl/ into build/. Any other revision or grade
# builds from a copy of rtl/ with the revision's patches from eco/REVISION and
# then the grade's from eco/GRADE applied, into build/REVISION at 850 MHz and
# build/GRADE or build/GRADE/REVISION otherwise.
REVISION ?= base
REVISIONS := base drop
# A metal ECO revision, made from another revision's routed top by
# flow/eco.mk, is listed here with its sets and ECO_SOURCE.REVISION. Release
# 1.4 has none.
ECO_REVISIONS :=
revision_sets.drop := drop
GRADE ?= 850mhz
GRADES := 850mhz 1ghz

# the core period in ps, which the constraints read from CORE_PERIOD, and in ns
core_period.850mhz := 1176
core_period.1ghz := 1000
core_period_ns.850mhz := 1.176
core_period_ns.1ghz := 1.000
CORE_PERIOD := $(core_period.$(GRADE))
CORE_PERIOD_NS := $(core_period_ns.$(GRADE))
ifeq ($(CORE_PERIOD),)
$(error GRADE is one of $(GRADES))
endif
ifneq ($(GRADE),850mhz)
export CORE_PERIOD
GRADE_BUILD := build/$(GRADE)
GRADE_ECO := $(GRADE)
SIGNOFF_GRADE := _$(GRADE)
else
GRADE_BUILD := build
GRADE_ECO :=
SIGNOFF_GRADE :=
endif
export GRADE

ifeq ($(REVISION),base)
BUILD := $(GRADE_BUILD)
REVISION_ECO :=
SIGNOFF_DIR := signoff
SIGNOFF_SUFFIX :=
else
BUILD := $(GRADE_BUILD)/$(REVISION)
REVISION_ECO := $(revision_sets.$(REVISION))
ifeq ($(REVISION_ECO),)
$(error REVISION is one of base $(REVISIONS) $(ECO_REVISIONS))
endif
SIGNOFF_DIR := signoff/$(REVISION)
SIGNOFF_SUFFIX := -$(REVISION)
endif
ECO_SETS := $(strip $(REVISION_ECO) $(GRADE_ECO))
ifeq ($(ECO_SETS),)
RTL_DIR := rtl
else
RTL_DIR := $(BUILD)/rtl
endif
SYNTH_BUILD := $(BUILD)/synth
FLOW_BUILD := $(BUILD)
CHECKS_BUILD := $(BUILD)/checks
CHECK_RTL_DIR := $(RTL_DIR)
CHECK_REVISION := $(REVISION)
EQUIV_BUILD := $(BUILD)/equiv

# rtl by level
COMMON_RTL := $(addprefix $(RTL_DIR)/,kfb_pkg.sv clock_gate.sv sync_cell.sv)
SLICE_UNITS := $(addprefix $(RTL_DIR)/,sram_2p_128x64.sv lowest_set.sv intake_filter.sv \
  range_array.sv occupancy_bitmap.sv tile_scanner.sv tile_compare.sv \
  tile_picker.sv window_control.sv payload_ram.sv release_fifo.sv \
  slice_output.sv bin_slice.sv)
TOP_UNITS := $(addprefix $(RTL_DIR)/,west_intake.sv box_unit.sv issue_broadcast.sv east_stage.sv \
  ahb_regfile.sv event_counters.sv reset_control.sv kingfisher_bin.sv)

# the revision's and the grade's copy of rtl/, patched
ifneq ($(ECO_SETS),)
ECO_PATCHES := $(sort $(foreach set,$(ECO_SETS),$(wildcard eco/$(set)/*.patch eco/$(set)/*.sv)))
$(RTL_DIR)/.applied: $(wildcard rtl/*.sv) $(ECO_PATCHES) eco/apply.sh
	@echo "rtl of $(ECO_SETS)"
	@bash eco/apply.sh $(RTL_DIR) $(ECO_SETS)
	@touch $@
$(COMMON_RTL) $(SLICE_UNITS) $(TOP_UNITS): $(RTL_DIR)/.applied
	@test -f $@
endif
SLICE_RTL := $(COMMON_RTL) $(SLICE_UNITS)
TOP_RTL := $(COMMON_RTL) $(SLICE_UNITS) $(TOP_UNITS)
SIM_MODELS := sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_L.sv
BENCH := tb/kingfisher_bin_tb.sv

# An ECO revision changes the routed top of another revision in metal alone,
# by the rules of flow/eco.mk in place of the flow's stages.
-include flow/eco.mk

-include tools/sim.mk
-include tools/synth.mk
-include tools/equiv.mk
-include flow/flow.mk
-include checks/checks.mk
-include flow/handoff.mk

.PHONY: flat-timing signoff help cases cases-check ci ci-step ci-rtl rtl-copy ci-function ci-function-drop ci-function-1ghz \
  ci-function-1ghz-drop ci-early-1ghz ci-early-drop ci-design-slice ci-equiv ci-early-bin_slice ci-early-kingfisher_bin

help:
	@echo "make ci            the checks that CI runs"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make cases-check   compare tests/cases with the reference model"
	@echo "make synth         synthesize both levels"
	@echo "make place-LEVEL   floorplan, power grid, scan flops and placement of bin_slice or kingfisher_bin"
	@echo "make equiv         prove the slice's netlist equal to its RTL"
	@echo "make checks        the project's own checks of targets that sign-off does not measure"
	@echo "make flat-timing   flat timing of both routed levels at SS and FF"
	@echo "make signoff       both revisions to GDS, the sign-off at every level and the project's own checks"
	@echo "make release       the same with the sign-off's release bars"
	@echo "GRADE=1ghz         any of the above at the 1 GHz speed grade, in build/1ghz"

cases:
	python3 model/make_cases.py
	python3 model/make_cases.py --revision drop

cases-check:
	python3 model/make_cases.py --check
	python3 model/make_cases.py --revision drop --check

# continuous integration
# The steps run in six lanes side by side, each lane in order, with the
# cores shared out: the base's function with its mutants, the longest, takes
# six; the other configurations' function checks two lanes of three; the
# slice's flow to placement and each set of early checks on netlists two to
# four. The patched copies of the RTL are made first, because several lanes
# read them.
CI_OUT := $(BUILD)/ci
CI_JOBS_FUNCTION := 6
CI_JOBS_VARIANTS := 3
CI_JOBS_EARLY := 2
CI_LANES := function revisions grade slice netlists_drop netlists_1ghz
CI_LANE.function := ci-function
CI_LANE.revisions := ci-function-drop
CI_LANE.grade := ci-function-1ghz ci-function-1ghz-drop
CI_LANE.slice := cases-check ci-design-slice place-bin_slice check-floorplan-bin_slice ci-equiv ci-early-bin_slice \
  ci-early-kingfisher_bin
CI_LANE.netlists_drop := ci-early-drop check-power-breakdown-fails check-power-bench-faults
CI_LANE.netlists_1ghz := ci-early-1ghz
CI_STEPS := ci-rtl $(foreach lane,$(CI_LANES),$(CI_LANE.$(lane)))
CI_COPIES := REVISION=drop GRADE=1ghz "GRADE=1ghz REVISION=drop"

ci:
	@rm -rf $(CI_OUT)/steps && mkdir -p $(CI_OUT)/steps
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-step STEP=ci-rtl; \
	$(MAKE) --no-print-directory -j$(words $(CI_LANES)) $(CI_LANES:%=ci-lane-%); \
	passed=0; failed=0; failures=; \
	for step in $(CI_STEPS); do \
	  if grep -q '^pass' $(CI_OUT)/steps/$$step 2>/dev/null; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ci: failed:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# a lane runs its steps in order and goes on after a failure
ci-lane-%:
	@for step in $(CI_LANE.$*); do $(MAKE) --no-print-directory ci-step STEP=$$step; done

# one step, its log in the step's file, its verdict and time on the console
ci-step:
	@mkdir -p $(CI_OUT)/steps $(CI_OUT)/logs
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(STEP) > $(CI_OUT)/logs/$(STEP).log 2>&1; then verdict=pass; else verdict=fail; fi; \
	echo "$$verdict $$(( $$(date +%s) - start ))" > $(CI_OUT)/steps/$(STEP); \
	echo "ci: $(STEP) $$verdict in $$(( $$(date +%s) - start )) s"; \
	if [ $$verdict = fail ]; then tail -n 20 $(CI_OUT)/logs/$(STEP).log; fi

ci-rtl:
	@for copy in $(CI_COPIES); do $(MAKE) --no-print-directory $$copy rtl-copy || exit 1; done

rtl-copy: $(if $(ECO_SETS),$(RTL_DIR)/.applied)

# The base's function checks are those that the specification names. The
# other configurations run their bench in CI, and the drop at 850 MHz its
# coverage too. The
# rest of their coverage and their mutants run in their whole sign-off,
# which make signoff runs.
ci-function:
	signoff run -j $(CI_JOBS_FUNCTION) signoff/kingfisher_bin.toml --only lock,design,bench,mutants,coverage \
	  --out $(CI_OUT)/function

ci-function-drop:
	$(MAKE) --no-print-directory REVISION=drop rtl-copy
	signoff run -j $(CI_JOBS_VARIANTS) signoff/drop/kingfisher_bin.toml --only lock,design,bench,coverage \
	  --out $(CI_OUT)/function_drop

ci-function-1ghz:
	$(MAKE) --no-print-directory GRADE=1ghz rtl-copy
	signoff run -j $(CI_JOBS_VARIANTS) signoff/kingfisher_bin_1ghz.toml --only lock,design,bench \
	  --out $(CI_OUT)/function_1ghz

ci-function-1ghz-drop:
	$(MAKE) --no-print-directory GRADE=1ghz REVISION=drop rtl-copy
	signoff run -j $(CI_JOBS_VARIANTS) signoff/drop/kingfisher_bin_1ghz.toml --only lock,design,bench \
	  --out $(CI_OUT)/function_1ghz_drop

# the 1 GHz grade's netlists of both revisions against the early checks of both levels
ci-early-1ghz:
	$(MAKE) --no-print-directory GRADE=1ghz synth-bin_slice synth-kingfisher_bin
	$(MAKE) --no-print-directory GRADE=1ghz REVISION=drop synth-bin_slice synth-kingfisher_bin
	@status=0; \
	for config in bin_slice_1ghz kingfisher_bin_1ghz drop/bin_slice_1ghz drop/kingfisher_bin_1ghz; do \
	  build_dir=build/1ghz/$$(dirname $$config | sed 's/^\.$$//'); \
	  level=$$(basename $$config _1ghz); \
	  signoff run -j $(CI_JOBS_EARLY) signoff/$$config.toml --early $$build_dir/synth/$$level/$$level.v \
	    --out $(CI_OUT)/early_1ghz_$$(echo $$config | tr / _) || status=1; \
	done; exit $$status

# the drop's netlists against the early checks of both levels
ci-early-drop:
	$(MAKE) --no-print-directory REVISION=drop synth-bin_slice synth-kingfisher_bin
	signoff run -j $(CI_JOBS_EARLY) signoff/drop/bin_slice.toml --early build/drop/synth/bin_slice/bin_slice.v \
	  --out $(CI_OUT)/early_drop_bin_slice
	signoff run -j $(CI_JOBS_EARLY) signoff/drop/kingfisher_bin.toml --early build/drop/synth/kingfisher_bin/kingfisher_bin.v \
	  --out $(CI_OUT)/early_drop_kingfisher_bin

ci-design-slice:
	signoff run -j $(CI_JOBS_EARLY) signoff/bin_slice.toml --only lock,design --out $(CI_OUT)/design_slice

ci-equiv: place-bin_slice
	$(MAKE) --no-print-directory equiv-bin_slice EQUIV_NETLIST_bin_slice=$(BUILD)/bin_slice/4_place.v

ci-early-bin_slice: place-bin_slice
	signoff run -j $(CI_JOBS_EARLY) signoff/bin_slice.toml --early $(BUILD)/bin_slice/4_place.def --out $(CI_OUT)/early_bin_slice

ci-early-kingfisher_bin: synth-kingfisher_bin
	signoff run -j $(CI_JOBS_EARLY) signoff/kingfisher_bin.toml --early $(BUILD)/synth/kingfisher_bin/kingfisher_bin.v \
	  --out $(CI_OUT)/early_kingfisher_bin

# flat timing of both routed levels, each slice with its own parasitics
FLAT_OUT := $(BUILD)/flat

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; for corner in ss ff; do \
	  env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) CORNER=$$corner OUT=$(FLAT_OUT)/$$corner.txt \
	    $(call pnr,$(FLAT_OUT)/$$corner.log,checks/flat_timing.tcl) > /dev/null 2>&1 || status=1; \
	  cat $(FLAT_OUT)/$$corner.txt 2>/dev/null || { echo "no report at $$corner"; status=1; }; \
	done; exit $$status

# sign-off of every level of both revisions, the base first, and in each the
# slice first, since the top reads its report
SIGNOFF_LEVELS := $(or $(ECO_SIGNOFF_LEVELS),bin_slice kingfisher_bin)
SIGNOFF_CHECKS := $(or $(ECO_SIGNOFF_CHECKS),checks check-floorplan-bin_slice check-floorplan-kingfisher_bin flat-timing)
REVISION_CHECKS.base :=
REVISION_CHECKS.drop := check-origins
GRADE_CHECKS.850mhz :=
GRADE_CHECKS.1ghz := check-origins

# the ECO revisions last, since each changes the layout of a revision before it
signoff:
	@status=0; failures=; \
	for revision in $(REVISIONS) $(ECO_REVISIONS); do \
	  $(MAKE) --no-print-directory REVISION=$$revision signoff-revision || { status=1; failures="$$failures $$revision"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: not signed off:$$failures"; else echo "signoff: every level of every revision passed"; fi; \
	exit $$status

# the release: the same, with the sign-off's release bars, under which nothing may be open
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# A grade other than 850 MHz is frozen against the 850 MHz grade's routed
# databases of its revision, and its origins are checked against the base's.
GRADE_REFERENCE_REVISIONS := $(sort base $(REVISION))
grade-reference:
ifneq ($(GRADE),850mhz)
	@for revision in $(GRADE_REFERENCE_REVISIONS); do \
	  $(MAKE) --no-print-directory GRADE=850mhz REVISION=$$revision final-bin_slice abstract-bin_slice \
	    final-kingfisher_bin || exit 1; \
	done
endif

signoff-revision: grade-reference final-bin_slice abstract-bin_slice final-kingfisher_bin
	@status=0; failures=; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run $(SIGNOFF_FLAGS) $(SIGNOFF_DIR)/$${level}$(SIGNOFF_GRADE).toml | tee $(BUILD)/signoff_$$level.log; \
	  tail -n 1 $(BUILD)/signoff_$$level.log | grep -q '^SIGNOFF PASS' || { status=1; failures="$$failures $$level"; }; \
	done; \
	for check in $(SIGNOFF_CHECKS) $(sort $(REVISION_CHECKS.$(REVISION)) $(GRADE_CHECKS.$(GRADE))); do \
	  $(MAKE) --no-print-directory $$check || { status=1; failures="$$failures $$check"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff $(REVISION): not signed off:$$failures"; else echo "signoff $(REVISION): every level passed"; fi; \
	exit $$status

.PHONY: signoff-revision release grade-reference

