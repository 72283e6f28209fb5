REVISION ?= base
HANDOFF := $(BUILD)/handoff/$(REVISION)
HANDOFF_LEVELS := bin_slice kingfisher_bin
HANDOFF_CORNERS := ss tt ff
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# files of each level, relative to the hand-off folder
handoff_names = $(1).gds $(1).v $(1).pg.v $(1).lef $(HANDOFF_CORNERS:%=$(1)_%.lib) $(HANDOFF_CORNERS:%=$(1)_%.spef) \
  $(1).func.sdc $(1).shift.sdc $(1).scan_chains.txt $(HANDOFF_EXTRA_$(1))
HANDOFF_EXTRA_kingfisher_bin = kingfisher_bin.bumps.txt
handoff_files = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(call handoff_names,$(level))))

# hardened blocks whose chains run through a level's scan ports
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

$(HANDOFF)/$(1)/$(1).func.sdc: $(SDC_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).shift.sdc: $(SHIFT_SDC_$(1))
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

.PHONY: handoff clean-handoff
