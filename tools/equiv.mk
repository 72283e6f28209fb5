GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SYNTH_BUILD ?= build/synth
EQUIV_BUILD ?= build/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900

# the netlist to prove, by default the synthesized one
EQUIV_NETLIST_bin_slice ?= $(SYNTH_BUILD)/bin_slice/bin_slice.v
EQUIV_NETLIST_kingfisher_bin ?= $(SYNTH_BUILD)/kingfisher_bin/kingfisher_bin.v

EQUIV_RTL_bin_slice = $(SLICE_RTL)
EQUIV_RTL_kingfisher_bin = $(TOP_RTL) $(SLICE_RTL)
EQUIV_BOX_kingfisher_bin = --blackbox bin_slice
EQUIV_CLOCKS_bin_slice = core_clk
EQUIV_CLOCKS_kingfisher_bin = core_clk, hclk

equiv_lib_dir = $(FLOW_HOME)/platforms/asap7/lib/NLDM
equiv_libs = $(foreach vt,LVT RVT SLVT,$(foreach family,SIMPLE INVBUF AO OA SEQ,$(wildcard $(equiv_lib_dir)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib*))) \
  $(equiv_lib_dir)/fakeregfile_128x64.lib
comma := ,
equiv_lib_list = $(subst ' ','$(comma) ',$(strip $(foreach lib,$(equiv_libs),'$(lib)')))

# $(call equiv_level,LEVEL)
# The prover refuses paths through links and inputs in its own folder, so it runs in the real
# folder with copies of its inputs one folder below.
define equiv_level
equiv-$(1): $$(EQUIV_NETLIST_$(1)) $$(EQUIV_RTL_$(1)) $(SYNTH_BUILD)/$(1)/$(1).v
	@rm -rf $(EQUIV_BUILD)/$(1)
	@mkdir -p $(EQUIV_BUILD)/$(1)/in
	@if grep -q 'SDFH' $$(EQUIV_NETLIST_$(1)); then echo scan > $(EQUIV_BUILD)/$(1)/in/kind; else echo plain > $(EQUIV_BUILD)/$(1)/in/kind; fi
	@sources=$$$$(echo $$(EQUIV_RTL_$(1)) | tr ' ' '\n' | awk '!seen[$$$$0]++' | tr '\n' ' '); \
	  removed=; if [ "$$$$(cat $(EQUIV_BUILD)/$(1)/in/kind)" = scan ]; then removed="--remove-port scan_out"; fi; \
	  $(GATESYN) ref --top $(1) $$(EQUIV_BOX_$(1)) --lib $(equiv_lib_dir)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	    --lib $(equiv_lib_dir)/fakeregfile_128x64.lib $$$$removed -o $(EQUIV_BUILD)/$(1)/in/reference.v \
	    --findings $(EQUIV_BUILD)/$(1)/in/reference.findings $$$$sources > $(EQUIV_BUILD)/$(1)/reference.log 2>&1 \
	  || { tail -n 20 $(EQUIV_BUILD)/$(1)/reference.log; exit 1; }
	@if [ "$$$$(cat $(EQUIV_BUILD)/$(1)/in/kind)" = scan ]; then \
	  tclsh tools/strip_ports.tcl $$(EQUIV_NETLIST_$(1)) $(EQUIV_BUILD)/$(1)/in/netlist.v $(1) scan_out; \
	else cp $$(EQUIV_NETLIST_$(1)) $(EQUIV_BUILD)/$(1)/in/netlist.v; fi
	@cp -r $(SYNTH_BUILD)/$(1)/stages $(EQUIV_BUILD)/$(1)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: [$(equiv_lib_list)]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_BUILD)/$(1)/in/reference.findings; \
	    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS_$(1))]"; \
	  case "$(EQUIV_CLOCKS_$(1))" in *,*) echo "control_rule: off";; esac; \
	  if [ "$$$$(cat $(EQUIV_BUILD)/$(1)/in/kind)" = scan ]; then echo "constants: {scan_en: 0}"; fi; \
	  physical=$$$$(grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' $(EQUIV_BUILD)/$(1)/in/netlist.v | sort -u | tr -d ' ' | paste -sd, | sed 's/,/, /g'); \
	  if [ -n "$$$$physical" ]; then echo "ignored_cells: [$$$$physical]"; fi; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQUIV_BUILD)/$(1)/job.yaml
	@echo "equivalence of $$(EQUIV_NETLIST_$(1)) with the RTL of $(1) ($$$$(cat $(EQUIV_BUILD)/$(1)/in/kind))"
	@cd $$$$(realpath $(EQUIV_BUILD)/$(1)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$$$?; grep 'Verdict' eqcheck.out || tail -n 5 eqcheck.out; exit $$$$status

.PHONY: equiv-$(1)
endef

$(foreach level,bin_slice kingfisher_bin,$(eval $(call equiv_level,$(level))))

equiv: equiv-bin_slice

.PHONY: equiv
