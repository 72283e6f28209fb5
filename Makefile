SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

BUILD := build

# rtl by level
COMMON_RTL := rtl/kfb_pkg.sv rtl/clock_gate.sv rtl/sync_cell.sv
SLICE_UNITS := rtl/sram_2p_128x64.sv rtl/lowest_set.sv rtl/intake_filter.sv \
  rtl/range_array.sv rtl/occupancy_bitmap.sv rtl/tile_scanner.sv rtl/tile_compare.sv \
  rtl/tile_picker.sv rtl/window_control.sv rtl/payload_ram.sv rtl/release_fifo.sv \
  rtl/slice_output.sv rtl/bin_slice.sv
TOP_UNITS := rtl/west_intake.sv rtl/box_unit.sv rtl/issue_broadcast.sv rtl/east_stage.sv \
  rtl/ahb_regfile.sv rtl/event_counters.sv rtl/reset_control.sv rtl/kingfisher_bin.sv
SLICE_RTL := $(COMMON_RTL) $(SLICE_UNITS)
TOP_RTL := $(COMMON_RTL) $(SLICE_UNITS) $(TOP_UNITS)
SIM_MODELS := sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_L.sv
BENCH := tb/kingfisher_bin_tb.sv

-include tools/sim.mk
-include tools/synth.mk
-include tools/equiv.mk
-include flow/flow.mk
-include checks/checks.mk
-include flow/handoff.mk

.PHONY: flat-timing signoff help cases cases-check ci ci-function ci-design-slice ci-equiv ci-early-bin_slice ci-early-kingfisher_bin

help:
	@echo "make ci            the checks that CI runs"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make cases-check   compare tests/cases with the reference model"
	@echo "make synth         synthesize both levels"
	@echo "make place-LEVEL   floorplan, power grid, scan flops and placement of bin_slice or kingfisher_bin"
	@echo "make equiv         prove the slice's netlist equal to its RTL"
	@echo "make checks        the project's own checks of targets that sign-off does not measure"
	@echo "make flat-timing   flat timing of both routed levels at SS and FF"
	@echo "make signoff       every level to GDS, the sign-off at every level and the project's own checks"

cases:
	python3 model/make_cases.py

cases-check:
	python3 model/make_cases.py --check

# continuous integration
CI_OUT := $(BUILD)/ci
CI_STEPS := cases-check ci-design-slice ci-function place-bin_slice check-floorplan-bin_slice \
  ci-equiv ci-early-bin_slice ci-early-kingfisher_bin

ci:
	@passed=0; failed=0; failures=; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ci: failed:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/kingfisher_bin.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function

ci-design-slice:
	signoff run signoff/bin_slice.toml --only lock,design --out $(CI_OUT)/design_slice

ci-equiv: place-bin_slice
	$(MAKE) --no-print-directory equiv-bin_slice EQUIV_NETLIST_bin_slice=$(BUILD)/bin_slice/4_place.v

ci-early-bin_slice: place-bin_slice
	signoff run signoff/bin_slice.toml --early $(BUILD)/bin_slice/4_place.def --out $(CI_OUT)/early_bin_slice

ci-early-kingfisher_bin: synth-kingfisher_bin
	signoff run signoff/kingfisher_bin.toml --early $(BUILD)/synth/kingfisher_bin/kingfisher_bin.v \
	  --out $(CI_OUT)/early_kingfisher_bin

# flat timing of both routed levels, each slice with its own parasitics
FLAT_OUT := $(BUILD)/flat

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; for corner in ss ff; do \
	  env PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner OUT=$(FLAT_OUT)/$$corner.txt \
	    $(call pnr,$(FLAT_OUT)/$$corner.log,checks/flat_timing.tcl) > /dev/null 2>&1 || status=1; \
	  cat $(FLAT_OUT)/$$corner.txt 2>/dev/null || { echo "no report at $$corner"; status=1; }; \
	done; exit $$status

# sign-off of every level, the slice first, since the top reads its report
SIGNOFF_LEVELS := bin_slice kingfisher_bin
SIGNOFF_CHECKS := checks check-floorplan-bin_slice check-floorplan-kingfisher_bin flat-timing

signoff: final-bin_slice abstract-bin_slice final-kingfisher_bin
	@status=0; failures=; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml | tee $(BUILD)/signoff_$$level.log; \
	  tail -n 1 $(BUILD)/signoff_$$level.log | grep -q '^SIGNOFF PASS' || { status=1; failures="$$failures $$level"; }; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; failures="$$failures $$check"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: not signed off:$$failures"; else echo "signoff: every level passed"; fi; \
	exit $$status

