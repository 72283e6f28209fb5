REVISION ?= base
HANDOFF := $(BUILD)/handoff/$(REVISION)
HANDOFF_LEVELS := bin_slice kingfisher_bin
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# files of each level, relative to the hand-off folder
handoff_names = $(1).gds $(1).v $(1).pg.v $(1).lef $(HANDOFF_CORNERS:%=$(1)_%.lib) $(HANDOFF_CORNERS:%=$(1)_%.spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(1)_%.$(mode).sdc)) $(1).scan_chains.txt $(HANDOFF_EXTRA_$(1))
HANDOFF_EXTRA_kingfisher_bin = kingfisher_bin.bumps.txt
handoff_files = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(call handoff_names,$(level))))

# hardened blocks of a level, and those whose chains run through its scan ports
HANDOFF_BLOCKS_kingfisher_bin := bin_slice
HANDOFF_SCAN_BLOCKS_kingfisher_bin = bin_slice
handoff_scan_blocks = $(foreach block,$(HANDOFF_SCAN_BLOCKS_$(1)),$(block) $(FLOW_BUILD)/$(block)/scan_chains.map \
  $(HANDOFF)/$(block)/$(block).scan_chains.txt)

# The slice's abstract may come from an earlier stage while the top is
# started, and such views must never be handed off.
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifneq ($(ABSTRACT_SOURCE),6_final)
$(error the hand-off takes the abstract of the routed slice, not of $(ABSTRACT_SOURCE))
endif
endif

# the chain map is written with the stitched database
$(FLOW_BUILD)/%/scan_chains.map: $(FLOW_BUILD)/%/5_1_stitch.odb ;

define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(FLOW_BUILD)/$(1)/6_final.odb
	@mkdir -p $$(@D)
	cp $(FLOW_BUILD)/$(1)/6_final.gds $$@

$(HANDOFF)/$(1)/$(1).v: $(FLOW_BUILD)/$(1)/6_final.odb
	@mkdir -p $$(@D)
	cp $(FLOW_BUILD)/$(1)/6_final.v $$@

$(HANDOFF)/$(1)/$(1).lef: $(FLOW_BUILD)/$(1)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(FLOW_BUILD)/$(1)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).pg.v: $(FLOW_BUILD)/$(1)/6_final.odb flow/handoff_netlist.tcl
	@mkdir -p $$(@D)
	@echo "netlist with supply pins $(1)"
	@env RESULTS=$(FLOW_BUILD)/$(1) OUT=$$@ \
	  $$(call pnr,$(FLOW_BUILD)/$(1)/logs/handoff_netlist.log,flow/handoff_netlist.tcl) > /dev/null \
	  || { tail -n 5 $(FLOW_BUILD)/$(1)/logs/handoff_netlist.log; exit 1; }

$(HANDOFF)/$(1)/$(1)_%.spef: $(FLOW_BUILD)/$(1)/6_final.odb flow/handoff_spef.tcl
	@mkdir -p $$(@D)
	@echo "parasitics $(1) $$*"
	@env $$(call flow_env,$(1)) CORNER=$$* OUT=$$@ \
	  $$(call pnr,$(FLOW_BUILD)/$(1)/logs/handoff_spef_$$*.log,flow/handoff_spef.tcl) > /dev/null \
	  || { tail -n 5 $(FLOW_BUILD)/$(1)/logs/handoff_spef_$$*.log; exit 1; }

$(HANDOFF)/$(1)/$(1).scan_chains.txt: $(FLOW_BUILD)/$(1)/6_final.odb $(FLOW_BUILD)/$(1)/scan_chains.map \
    flow/handoff_scan.tcl $(filter-out $(HANDOFF_SCAN_BLOCKS_$(1)),$(call handoff_scan_blocks,$(1)))
	@mkdir -p $$(@D)
	@echo "scan chain table $(1)"
	@env LEVEL=$(1) RESULTS=$(FLOW_BUILD)/$(1) MAP=$(FLOW_BUILD)/$(1)/scan_chains.map \
	  BLOCK_CHAINS="$(call handoff_scan_blocks,$(1))" OUT=$$@ \
	  $$(call pnr,$(FLOW_BUILD)/$(1)/logs/handoff_scan.log,flow/handoff_scan.tcl) > /dev/null \
	  || { tail -n 5 $(FLOW_BUILD)/$(1)/logs/handoff_scan.log; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The constraints are written for each mode and corner from the project's,
# with every switch of the flow settled and the port delays counted from the
# register that the sign-off picks at that corner. One file for all corners
# can't follow those picks, because a port keeps one reference pin for its
# minimum and maximum delays, and the registers picked at two corners can
# differ in the spread of their early and late arrivals by more than 1 ps.
# The sign-off's procedures pick the register in OpenROAD, which the sign-off
# runs, since in the router they take another branch and pick other registers.
HANDOFF_STA = $(OPENROAD) -threads $(PNR_THREADS) -no_splash -exit
handoff_source_sdc = $(if $(filter func,$(2)),$(SDC_$(1)),$(SHIFT_SDC_$(1)))
handoff_block_lefs = $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF)/$(block)/$(block).lef)
handoff_block_views = $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF)/$(block)/$(block)_%.lib)
handoff_picks = $(FLOW_BUILD)/$(1)/handoff_sdc/$(2)_$(3).picks

# $(call handoff_sdc,LEVEL,MODE)
define handoff_sdc
$(call handoff_picks,$(1),$(2),%): $(call handoff_source_sdc,$(1),$(2)) flow/handoff_reference.tcl $(HANDOFF)/$(1)/$(1).v \
    $(HANDOFF)/$(1)/$(1)_%.spef $(call handoff_block_lefs,$(1)) $(call handoff_block_views,$(1))
	@mkdir -p $$(@D)
	@echo "reference registers $(1) $(2) $$*"
	@env PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) CORNER=$$* NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  SPEF=$(HANDOFF)/$(1)/$(1)_$$*.spef BLOCK_LEFS="$(call handoff_block_lefs,$(1))" \
	  BLOCK_VIEWS="$(call handoff_block_views,$(1))" SOURCE_SDC=$(call handoff_source_sdc,$(1),$(2)) OUT=$$@ \
	  $(HANDOFF_STA) flow/handoff_reference.tcl > $(FLOW_BUILD)/$(1)/logs/handoff_reference_$(2)_$$*.log 2>&1 \
	  || { tail -n 5 $(FLOW_BUILD)/$(1)/logs/handoff_reference_$(2)_$$*.log; exit 1; }

$(HANDOFF)/$(1)/$(1)_%.$(2).sdc: $(call handoff_source_sdc,$(1),$(2)) flow/handoff_sdc.tcl $(FLOW_BUILD)/$(1)/6_final.odb \
    $(call handoff_picks,$(1),$(2),%) $(HANDOFF)/$(1)/$(1)_%.spef $(call handoff_block_views,$(1))
	@mkdir -p $$(@D)
	@echo "constraints $(1) $(2) $$*"
	@env LEVEL=$(1) CORNER=$$* RESULTS=$(FLOW_BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SOURCE_SDC=$(call handoff_source_sdc,$(1),$(2)) SPEF=$(HANDOFF)/$(1)/$(1)_$$*.spef \
	  BLOCK_VIEWS="$(call handoff_block_views,$(1))" PICKS=$(call handoff_picks,$(1),$(2),$$*) \
	  CORE_PERIOD=$(CORE_PERIOD) GRADE=$(GRADE) REVISION=$(REVISION) OUT=$$@ \
	  $$(call pnr,$(FLOW_BUILD)/$(1)/logs/handoff_sdc_$(2)_$$*.log,flow/handoff_sdc.tcl) > /dev/null \
	  || { tail -n 5 $(FLOW_BUILD)/$(1)/logs/handoff_sdc_$(2)_$$*.log; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# kept, so that a later call does not time the layout again
.SECONDARY: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(call handoff_picks,$(level),$(mode),$(corner)))))

# the bump pads that the power grid stage placed on the top's supply straps
$(HANDOFF)/kingfisher_bin/kingfisher_bin.bumps.txt: $(FLOW_BUILD)/kingfisher_bin/6_final.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/kingfisher_bin/reports/2_pdn_bumps.rpt $@

# The manifest is written on every call, so that it names the commit of the
# latest hand-off even where no view changed.
$(HANDOFF)/manifest.txt: $(addprefix $(HANDOFF)/,$(handoff_files)) flow/handoff_manifest.py FORCE
	@$(HANDOFF_PYTHON) flow/handoff_manifest.py --folder $(HANDOFF) --revision $(REVISION) --out $@ $(handoff_files)

handoff: $(HANDOFF)/manifest.txt
	@echo "handoff: views of both levels of $(REVISION) in $(HANDOFF)"

clean-handoff:
	rm -rf $(HANDOFF)

# pin table of the integration notes, from the routed top
handoff-pins: $(FLOW_BUILD)/kingfisher_bin/6_final.def flow/handoff_pins.py
	$(HANDOFF_PYTHON) flow/handoff_pins.py --def $< --out doc/handoff_pins.inc

# own checks of the hand-off views
HANDOFF_CHECKS := $(CHECKS_BUILD)/handoff/$(REVISION)
HANDOFF_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
HANDOFF_ARC_CORNERS := ss ff
HANDOFF_ARC_TOLERANCE_PS := 5
HANDOFF_ARCS_bin_slice := bcast_valid core_clk out_credit core_clk out_valid core_clk window_free core_clk
HANDOFF_ARCS_kingfisher_bin := prim_data[0] core_clk prim_valid core_clk rast0_ready core_clk rast0_valid core_clk \
  prim_credit core_clk hwdata[0] hclk hrdata[0] hclk

# the views under check, which may be pointed at other files, a % in a view standing for the corner
define handoff_inputs
HANDOFF_LEF_$(1) ?= $(HANDOFF)/$(1)/$(1).lef
HANDOFF_GDS_$(1) ?= $(HANDOFF)/$(1)/$(1).gds
HANDOFF_DEF_$(1) ?= $(FLOW_BUILD)/$(1)/6_final.def
HANDOFF_VIEW_$(1) ?= $(HANDOFF)/$(1)/$(1)_%.lib
HANDOFF_SDC_$(1)_func ?= $(HANDOFF)/$(1)/$(1)_%.func.sdc
HANDOFF_SDC_$(1)_shift ?= $(HANDOFF)/$(1)/$(1)_%.shift.sdc
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_inputs,$(level))))

# the DEF is written with the routed database
$(FLOW_BUILD)/%/6_final.def: $(FLOW_BUILD)/%/6_final.odb ;

handoff_netlists = $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF)/$(block)/$(block).v) $(HANDOFF)/$(1)/$(1).v
handoff_block_spefs = $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(block) $(HANDOFF)/$(block)/$(block)_$(2).spef)

define handoff_checks
check-handoff-abstract-$(1): $$(HANDOFF_LEF_$(1)) $$(HANDOFF_GDS_$(1)) $$(HANDOFF_DEF_$(1))
	@rm -rf $(HANDOFF_CHECKS)/abstract_$(1) && mkdir -p $(HANDOFF_CHECKS)/abstract_$(1)
	@echo "abstract check of $$(HANDOFF_LEF_$(1))"
	@$(HANDOFF_PYTHON) checks/handoff_abstract.py --cell $(1) --lef $$(HANDOFF_LEF_$(1)) --gds $$(HANDOFF_GDS_$(1)) \
	  --def $$(HANDOFF_DEF_$(1)) --tech $(HANDOFF_TECH) > $(HANDOFF_CHECKS)/abstract_$(1)/run.log 2>&1 || true
	@$$(call check_verdict,$(HANDOFF_CHECKS)/abstract_$(1)/run.log,ABSTRACT)

.PHONY: check-handoff-abstract-$(1)
endef

# $(call handoff_arc_check,LEVEL,CORNER)
define handoff_arc_check
check-handoff-arcs-$(1)-$(2): $(call handoff_netlists,$(1)) $(HANDOFF)/$(1)/$(1)_$(2).spef \
    $(filter-out $(HANDOFF_BLOCKS_$(1)),$(call handoff_block_spefs,$(1),$(2))) $$(subst %,$(2),$$(HANDOFF_VIEW_$(1)))
	@rm -rf $(HANDOFF_CHECKS)/arcs_$(1)_$(2) && mkdir -p $(HANDOFF_CHECKS)/arcs_$(1)_$(2)
	@echo "arcs of $$(subst %,$(2),$$(HANDOFF_VIEW_$(1))) against flat timing"
	@env PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) CORNER=$(2) SIDE=flat WORK=$(HANDOFF_CHECKS)/arcs_$(1)_$(2) \
	  NETLISTS="$(call handoff_netlists,$(1))" SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef \
	  BLOCK_SPEFS="$(call handoff_block_spefs,$(1),$(2))" SDC=$(SDC_$(1)) ARCS="$(HANDOFF_ARCS_$(1))" \
	  $$(call pnr,$(HANDOFF_CHECKS)/arcs_$(1)_$(2)/flat.log,checks/handoff_arcs.tcl) > /dev/null 2>&1 \
	  || { tail -n 8 $(HANDOFF_CHECKS)/arcs_$(1)_$(2)/flat.log; echo "ARCS FAIL, see $(HANDOFF_CHECKS)/arcs_$(1)_$(2)/flat.log"; \
	  exit 1; }
	@env PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) CORNER=$(2) SIDE=view WORK=$(HANDOFF_CHECKS)/arcs_$(1)_$(2) \
	  NETLISTS="$(call handoff_netlists,$(1))" VIEW=$$(subst %,$(2),$$(HANDOFF_VIEW_$(1))) SDC=$(SDC_$(1)) \
	  ARCS="$(HANDOFF_ARCS_$(1))" TOLERANCE_PS=$(HANDOFF_ARC_TOLERANCE_PS) \
	  $$(call pnr,$(HANDOFF_CHECKS)/arcs_$(1)_$(2)/view.log,checks/handoff_arcs.tcl) > /dev/null 2>&1 || true
	@$$(call check_verdict,$(HANDOFF_CHECKS)/arcs_$(1)_$(2)/view.log,ARCS)

.PHONY: check-handoff-arcs-$(1)-$(2)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_checks,$(level))) \
  $(foreach corner,$(HANDOFF_ARC_CORNERS),$(eval $(call handoff_arc_check,$(level),$(corner)))))

# The hand-off's constraints of each corner are read alone in a plain session
# and the project's as the sign-off reads them, both in OpenROAD on the same
# netlist and parasitics, so that only the constraints differ.
HANDOFF_SDC_CORNERS := ss ff
HANDOFF_SDC_TOLERANCE_PS := 1

# $(call handoff_sdc_check,LEVEL,MODE)
define handoff_sdc_check
check-handoff-sdc-$(1)-$(2): $$(foreach corner,$(HANDOFF_SDC_CORNERS),$$(subst %,$$(corner),$$(HANDOFF_SDC_$(1)_$(2)))) \
    $(call handoff_source_sdc,$(1),$(2)) checks/handoff_sdc.tcl $(HANDOFF)/$(1)/$(1).v $(call handoff_block_lefs,$(1)) \
    $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef \
      $(subst %,$(corner),$(call handoff_block_views,$(1))))
	@rm -rf $(HANDOFF_CHECKS)/sdc_$(1)_$(2) && mkdir -p $(HANDOFF_CHECKS)/sdc_$(1)_$(2)
	@echo "$$(HANDOFF_SDC_$(1)_$(2)) alone against $(call handoff_source_sdc,$(1),$(2))"
	@for corner in $(HANDOFF_SDC_CORNERS); do \
	  for side in handoff signoff; do \
	    env PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) CORNER=$$$$corner SIDE=$$$$side WORK=$(HANDOFF_CHECKS)/sdc_$(1)_$(2) \
	      NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1)_$$$$corner.spef \
	      BLOCK_LEFS="$(call handoff_block_lefs,$(1))" BLOCK_VIEWS="$(call handoff_block_views,$(1))" \
	      SDC=$$(HANDOFF_SDC_$(1)_$(2)) PROJECT_SDC=$(call handoff_source_sdc,$(1),$(2)) \
	      $(HANDOFF_STA) checks/handoff_sdc.tcl > $(HANDOFF_CHECKS)/sdc_$(1)_$(2)/$$$${side}_$$$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
	@env SIDE=compare WORK=$(HANDOFF_CHECKS)/sdc_$(1)_$(2) CORNERS="$(HANDOFF_SDC_CORNERS)" \
	  TOLERANCE_PS=$(HANDOFF_SDC_TOLERANCE_PS) SDC=$$(HANDOFF_SDC_$(1)_$(2)) \
	  tclsh checks/handoff_sdc.tcl > $(HANDOFF_CHECKS)/sdc_$(1)_$(2)/compare.log 2>&1 || true
	@$$(call check_verdict,$(HANDOFF_CHECKS)/sdc_$(1)_$(2)/compare.log,SDC)

.PHONY: check-handoff-sdc-$(1)-$(2)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_check,$(level),$(mode)))))

# every check of the hand-off, each run to its end
HANDOFF_CHECK_STEPS = $(foreach level,$(HANDOFF_LEVELS),check-handoff-abstract-$(level) \
  $(HANDOFF_ARC_CORNERS:%=check-handoff-arcs-$(level)-%) $(HANDOFF_MODES:%=check-handoff-sdc-$(level)-%))

check-handoff:
	@passed=0; failed=0; failures=; \
	for step in $(HANDOFF_CHECK_STEPS); do \
	  echo "check-handoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-handoff: failed:$$failures"; fi; \
	echo "check-handoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: handoff clean-handoff handoff-pins check-handoff
