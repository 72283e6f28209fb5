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
-include tools/pnr.mk
-include flow/flow.mk

.PHONY: help cases cases-check

help:
	@echo "make ci            the checks that CI runs"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make cases-check   compare tests/cases with the reference model"

cases:
	python3 model/make_cases.py

cases-check:
	python3 model/make_cases.py --check
