CHECKS_BUILD ?= build/checks
CHECK_LEVELS = bin_slice kingfisher_bin

include tools/checks_sim.mk

# a check passes when the run ends with NAME PASS on its last line
# $(call check_verdict,LOG,NAME)
check_verdict = grep -h '^FIGURE' $(1); tail -n 1 $(1) | grep -q '^$(2) PASS' && tail -n 1 $(1) \
  || { grep -v '^FIGURE' $(1) | tail -n 8; echo "$(2) FAIL, see $(1)"; exit 1; }

# four-state runs of the top's rtl
CHECK_RTL_DIR ?= rtl
CHECK_MODELS = sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_L.sv
check_rtl = $(CHECK_RTL_DIR)/kfb_pkg.sv $(filter-out %/kfb_pkg.sv,$(sort $(wildcard $(CHECK_RTL_DIR)/*.sv)))

rtl_run_name.unknown = UNKNOWN
rtl_run_name.latency = LATENCY

# base or drop; the latency check sends state changes for the drop's tokens
CHECK_REVISION ?= base
rtl_run_args.latency = +revision=$(CHECK_REVISION)

check-unknown check-latency: check-%:
	@rm -rf $(CHECKS_BUILD)/$* && mkdir -p $(CHECKS_BUILD)/$*
	@printf '%s\n' $(check_rtl) $(CHECK_MODELS) checks/$*_tb.sv > $(CHECKS_BUILD)/$*/files.f
	@echo "$* check on $(CHECK_RTL_DIR) $(rtl_run_args.$*)"
	@$(call check_sim,$(CHECKS_BUILD)/$*/run.log,$(CHECKS_BUILD)/$*/files.f,$*_tb,$(rtl_run_args.$*)) \
	  || { tail -n 8 $(CHECKS_BUILD)/$*/run.log; echo "$(rtl_run_name.$*) FAIL, see $(CHECKS_BUILD)/$*/run.log"; exit 1; }
	@$(call check_verdict,$(CHECKS_BUILD)/$*/run.log,$(rtl_run_name.$*))

# the power bench on copies of the rtl of both revisions, good and with one fault each
check-power-bench-faults:
	@bash tests/power_faults.sh $(CHECKS_BUILD)/power_faults '$(CHECK_SIM_SCRIPT)'

# scan shift through the routed netlist, with the slice's own netlist under the top
SCAN_NETLIST_bin_slice ?= $(FLOW_BUILD)/bin_slice/6_final.v
SCAN_MAP_bin_slice ?= $(FLOW_BUILD)/bin_slice/scan_chains.map
SCAN_BLOCKS_bin_slice =
SCAN_DEFINES_bin_slice = DESIGN=bin_slice

SCAN_NETLIST_kingfisher_bin ?= $(FLOW_BUILD)/kingfisher_bin/6_final.v $(FLOW_BUILD)/bin_slice/6_final.v
SCAN_MAP_kingfisher_bin ?= $(FLOW_BUILD)/kingfisher_bin/scan_chains.map
SCAN_BLOCKS_kingfisher_bin ?= u_slice0 0 $(SCAN_MAP_bin_slice) u_slice1 4 $(SCAN_MAP_bin_slice) \
  u_slice2 8 $(SCAN_MAP_bin_slice) u_slice3 12 $(SCAN_MAP_bin_slice) u_slice4 16 $(SCAN_MAP_bin_slice) \
  u_slice5 20 $(SCAN_MAP_bin_slice) u_slice6 24 $(SCAN_MAP_bin_slice) u_slice7 28 $(SCAN_MAP_bin_slice)
SCAN_DEFINES_kingfisher_bin = DESIGN=kingfisher_bin SECOND_CLOCK=hclk

CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(CELL_MODEL_DIR)/empty.v

define check_scan
check-scan-$(1):
	@rm -rf $(CHECKS_BUILD)/scan/$(1) && mkdir -p $(CHECKS_BUILD)/scan/$(1)
	@echo "scan check of $$(SCAN_NETLIST_$(1)) with $$(SCAN_MAP_$(1))"
	@tclsh checks/cell_models.tcl $(CHECKS_BUILD)/scan/$(1)/cells.v -netlist $$(SCAN_NETLIST_$(1)) \
	  -models $(CELL_MODELS) -given $(CHECK_MODELS)
	@tclsh checks/scan_chains.tcl $(CHECKS_BUILD)/scan/$(1)/chains.svh $$(SCAN_MAP_$(1)) $$(SCAN_BLOCKS_$(1))
	@printf '%s\n' $$(SCAN_NETLIST_$(1)) $(CHECKS_BUILD)/scan/$(1)/cells.v $(CHECK_MODELS) checks/scan_tb.sv \
	  > $(CHECKS_BUILD)/scan/$(1)/files.f
	@$$(call check_sim,$(CHECKS_BUILD)/scan/$(1)/run.log,$(CHECKS_BUILD)/scan/$(1)/files.f,scan_tb,$$(call \
	  check_sim_netlist,$(CHECKS_BUILD)/scan/$(1),$(SCAN_DEFINES_$(1)))) \
	  || { tail -n 8 $(CHECKS_BUILD)/scan/$(1)/run.log; echo "SCAN FAIL, see $(CHECKS_BUILD)/scan/$(1)/run.log"; exit 1; }
	@$$(call check_verdict,$(CHECKS_BUILD)/scan/$(1)/run.log,SCAN)

.PHONY: check-scan-$(1)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call check_scan,$(level))))

# targets read from the layouts and the sign-off reports
LAYOUT_DEF_bin_slice ?= $(FLOW_BUILD)/bin_slice/6_final.def
LAYOUT_DEF_kingfisher_bin ?= $(FLOW_BUILD)/kingfisher_bin/6_final.def
SIGNOFF_REPORT_bin_slice ?= build/signoff/bin_slice$(SIGNOFF_GRADE)$(SIGNOFF_SUFFIX)/report.json
SIGNOFF_REPORT_kingfisher_bin ?= build/signoff/kingfisher_bin$(SIGNOFF_GRADE)$(SIGNOFF_SUFFIX)/report.json
BLOCK_LEF ?= $(FLOW_BUILD)/bin_slice/bin_slice.lef
LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(LEF_DIR)/fakeregfile_128x64.lef

SLVT_LIMIT_PCT = 35
CHANNEL_LIMIT_UM = 12
IR_LIMIT_PCT = 3
IR_SHARE_bin_slice = 0.8
IR_SHARE_kingfisher_bin = 2.2

layout_log = $(CHECKS_BUILD)/layout/$(1).log

check-slvt check-utilization check-outline check-ir-split: check-%:
	@mkdir -p $(CHECKS_BUILD)/layout
	@$(layout_command.$*) > $(call layout_log,$*) 2>&1 \
	  || { cat $(call layout_log,$*); echo "$(layout_name.$*) FAIL"; exit 1; }
	@cat $(call layout_log,$*)

# the macros and slices of a revision stand where the base's do
BASE_BUILD ?= $(BASE_FLOW_BUILD)
ORIGIN_MASTERS_bin_slice = fakeregfile_128x64
ORIGIN_MASTERS_kingfisher_bin = bin_slice

check-origins:
	@mkdir -p $(CHECKS_BUILD)/layout
	@for level in bin_slice kingfisher_bin; do \
	  echo "origins of $$level"; \
	  tclsh checks/macro_origins.tcl $(BASE_BUILD)/$$level/6_final.def $(FLOW_BUILD)/$$level/6_final.def \
	    $$(if [ $$level = bin_slice ]; then echo $(ORIGIN_MASTERS_bin_slice); else echo $(ORIGIN_MASTERS_kingfisher_bin); fi) \
	    > $(CHECKS_BUILD)/layout/origins_$$level.log 2>&1; status=$$?; \
	  cat $(CHECKS_BUILD)/layout/origins_$$level.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

layout_name.slvt = SLVT
layout_command.slvt = tclsh checks/slvt_share.tcl $(SLVT_LIMIT_PCT) $(LAYOUT_DEF_kingfisher_bin) \
  $(LAYOUT_DEF_bin_slice) bin_slice
layout_name.utilization = UTILIZATION
UTILIZATION_PLAN_PCT.base = 50
UTILIZATION_PLAN_PCT.drop = 54
layout_command.utilization = tclsh checks/slice_utilization.tcl $(UTILIZATION_PLAN_PCT.$(CHECK_REVISION)) $(CHECK_REVISION) \
  $(LAYOUT_DEF_bin_slice) $(CELL_LEFS)
layout_name.outline = OUTLINE
layout_command.outline = tclsh checks/top_outline.tcl $(CHANNEL_LIMIT_UM) $(LAYOUT_DEF_kingfisher_bin) bin_slice $(CELL_LEFS) \
  $(BLOCK_LEF)
layout_name.ir-split = IR
layout_command.ir-split = tclsh checks/ir_split.tcl $(IR_LIMIT_PCT) $(IR_SHARE_bin_slice) $(IR_SHARE_kingfisher_bin) \
  $(SIGNOFF_REPORT_bin_slice) $(SIGNOFF_REPORT_kingfisher_bin)

# worst setup path at SS and hold path at FF of each routed level, overall and
# outside the scan chains, read from the routed databases without a rebuild
WORST_PATHS ?= $(BUILD)/worst_paths.txt
WORST_PATH_SECTIONS = 'setup ss all' 'setup ss functional' 'hold ff all' 'hold ff functional'

worst-paths:
	@mkdir -p $(dir $(WORST_PATHS))
	@rm -f $(WORST_PATHS)
	@for level in $(CHECK_LEVELS); do \
	  rm -f $(WORST_PATHS).$$level; \
	  env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) LEVEL=$$level OUT=$(WORST_PATHS).$$level \
	    $(call pnr,$(WORST_PATHS).$$level.log,checks/worst_paths.tcl) > /dev/null 2>&1 \
	    || { tail -n 3 $(WORST_PATHS).$$level.log; echo "WORST PATHS FAIL: $$level, see $(WORST_PATHS).$$level.log"; exit 1; }; \
	  for section in $(WORST_PATH_SECTIONS); do \
	    set -- $$section; \
	    grep -Eq "^$$1 +$$2 +$$3 +[-+][0-9.]+ ps +[^ ].* to [^ ]" $(WORST_PATHS).$$level 2>/dev/null \
	      || { echo "WORST PATHS FAIL: no '$$section' path of $$level in $(WORST_PATHS).$$level"; exit 1; }; \
	  done; \
	  cat $(WORST_PATHS).$$level >> $(WORST_PATHS); \
	done
	@cat $(WORST_PATHS)

# power by unit and kind of cell, from each level's sign-off report folder
POWER_REPORT_bin_slice ?= build/signoff/bin_slice$(SIGNOFF_GRADE)$(SIGNOFF_SUFFIX)
POWER_REPORT_kingfisher_bin ?= build/signoff/kingfisher_bin$(SIGNOFF_GRADE)$(SIGNOFF_SUFFIX)
POWER_LIBERTY_DIR ?= $(PLATFORM_DIR)/lib/NLDM
POWER_MACRO_MW ?= fakeregfile_128x64=2.5
POWER_ARGS_bin_slice =
POWER_ARGS_kingfisher_bin = --block bin_slice=$(POWER_REPORT_bin_slice)
power_breakdown = python3 checks/power_breakdown.py $(1) --out $(2) --liberty-dir $(POWER_LIBERTY_DIR) \
  $(POWER_MACRO_MW:%=--macro-mw %)

power-breakdown: $(CHECK_LEVELS:%=power-breakdown-%)

$(CHECK_LEVELS:%=power-breakdown-%): power-breakdown-%:
	@mkdir -p $(CHECKS_BUILD)/power_breakdown/$*
	@$(call power_breakdown,$(POWER_REPORT_$*),$(CHECKS_BUILD)/power_breakdown/$*) $(POWER_ARGS_$*) \
	  > $(CHECKS_BUILD)/power_breakdown/$*/run.log 2>&1; \
	  status=$$?; cat $(CHECKS_BUILD)/power_breakdown/$*/run.log; exit $$status

# The script must fail on each broken copy of the hand-written example and
# pass on the example itself.
POWER_EXAMPLE = tests/power_breakdown
POWER_EXAMPLE_MACRO_MW = regfile_8x4=0.5
POWER_BREAKS = no_table truncated_row garbled_row no_power_mw sum_off garbled_activity
power_break.no_table = rm $(1)/power/instances.tsv
power_break.truncated_row = sed -i '$$ s/\t[^\t]*\t[^\t]*$$//' $(1)/power/instances.tsv
power_break.garbled_row = sed -i '5 s/\t[^\t]*$$/\t8.001e-6x/' $(1)/power/instances.tsv
power_break.no_power_mw = sed -i '/"power_mw"/d' $(1)/report.json
power_break.sum_off = sed -i 's/"power_mw": /"power_mw": 1/' $(1)/report.json
power_break.garbled_activity = sed -i '3 s/{/(/' $(1)/activity/activity.tcl

check-power-breakdown-fails:
	@work=$$(mktemp -d); status=0; \
	for case in good $(POWER_BREAKS); do cp -r $(POWER_EXAMPLE) $$work/$$case; done; \
	$(foreach break,$(POWER_BREAKS),$(call power_break.$(break),$$work/$(break)) || status=1;) \
	for case in good $(POWER_BREAKS); do \
	  python3 checks/power_breakdown.py $$work/$$case --out $$work/$$case/out --liberty-dir $(POWER_LIBERTY_DIR) \
	    --macro-mw $(POWER_EXAMPLE_MACRO_MW) > $$work/$$case.log 2>&1; result=$$?; \
	  verdict=$$(tail -n 1 $$work/$$case.log); echo "$$case: $$verdict"; \
	  if [ $$case = good ]; then \
	    [ $$result -eq 0 ] && [ "$$verdict" = "POWER-BREAKDOWN PASS" ] || status=1; \
	  else \
	    [ $$result -ne 0 ] && echo "$$verdict" | grep -q '^POWER-BREAKDOWN FAIL: ' || status=1; \
	  fi; \
	done; \
	rm -rf $$work; \
	if [ $$status -eq 0 ]; then echo "POWER-BREAKDOWN-FAILS PASS"; else echo "POWER-BREAKDOWN-FAILS FAIL"; exit 1; fi

# every check, each run to its end
CHECK_STEPS = check-unknown check-latency $(CHECK_LEVELS:%=check-scan-%) check-slvt check-utilization check-outline \
  check-ir-split

checks:
	@passed=0; failed=0; failures=; \
	for step in $(CHECK_STEPS); do \
	  echo "checks: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "checks: failed:$$failures"; fi; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: power-breakdown $(CHECK_LEVELS:%=power-breakdown-%) check-power-breakdown-fails
.PHONY: check-origins checks worst-paths check-power-bench-faults check-unknown check-latency check-slvt check-utilization check-outline check-ir-split
