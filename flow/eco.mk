# An ECO revision is the routed top of the revision that ECO_SOURCE names,
# changed in metal alone by a script of its own. None of the flow's stages
# runs for it: its slice is the source's, by a link, and its top is made from
# the source's routed database.
ECO_SOURCE := $(ECO_SOURCE.$(REVISION))

ifneq ($(ECO_SOURCE),)
# The revision's change is a script of its own, ECO_SCRIPT.REVISION, which
# writes the changed netlist and the list of changed nets.
ECO_SCRIPT := $(ECO_SCRIPT.$(REVISION))
# The changed nets are routed on M2 to M5 only, so that no layer above changes
# but where their old wires lay.
ECO_LAYERS := M2-M5
ECO_PYTHON ?= python3

# sign-off of an ECO revision: the top alone, and the checks of a changed top
ECO_SIGNOFF_LEVELS := kingfisher_bin
ECO_SIGNOFF_CHECKS := flat-timing check-floorplan-kingfisher_bin handoff check-handoff

eco_source = $(GRADE_BUILD)/$(ECO_SOURCE)/kingfisher_bin
eco_build = $(BUILD)/kingfisher_bin
eco_env = LEVEL=kingfisher_bin RESULTS=$(eco_build) ECO_SOURCE_RESULTS=$(eco_source) ECO_LAYERS=$(ECO_LAYERS) \
  SLICE_VIEWS=$(BUILD)/bin_slice PLATFORM_DIR=$(PLATFORM_DIR)
eco_inputs = $(ECO_SCRIPT) flow/eco_wires.tcl flow/eco_route.tcl flow/eco_splice.py flow/eco_load.tcl flow/eco.mk \
  flow/settings/platform.tcl flow/settings/kingfisher_bin.tcl $(wildcard flow/settings/$(GRADE)/kingfisher_bin.tcl)
eco_source_files = $(eco_source)/6_final.odb $(eco_source)/scan_chains.map $(eco_source)/reports/2_pdn_bumps.rpt

# the source layout, rebuilt first where its own inputs changed
eco-source:
	@$(MAKE) --no-print-directory REVISION=$(ECO_SOURCE) final-bin_slice abstract-bin_slice final-kingfisher_bin

$(BUILD)/bin_slice: | eco-source
	@mkdir -p $(@D)
	ln -sfn ../$(ECO_SOURCE)/bin_slice $@

final-bin_slice abstract-bin_slice: $(BUILD)/bin_slice

# The stage reruns only when the content of its inputs or of the source's
# files changes, like the flow's stages.
$(eco_build)/eco.sum: $(eco_inputs) eco-source FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	@md5sum $(filter-out eco-source FORCE,$^) $(eco_source_files) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# netlist change, routing in a scratch session and splice
# The spliced layout takes the place of the routed stage, so that finish.tcl
# writes the revision's views, parasitics, report and GDS as for any level.
$(eco_build)/5_4_route.odb: $(eco_build)/eco.sum | $(BUILD)/bin_slice
	@echo "eco $(REVISION) kingfisher_bin"
	@cp $(eco_source)/scan_chains.map $(eco_build)/
	@cp $(eco_source)/reports/2_pdn_bumps.rpt $(eco_build)/reports/
	@env $(eco_env) $(call pnr,$(eco_build)/logs/eco_netlist.log,$(ECO_SCRIPT)) > /dev/null \
	  || { tail -n 5 $(eco_build)/logs/eco_netlist.log; exit 1; }
	@env $(eco_env) $(call pnr,$(eco_build)/logs/eco_route.log,flow/eco_route.tcl) > /dev/null \
	  || { tail -n 5 $(eco_build)/logs/eco_route.log; exit 1; }
	@$(ECO_PYTHON) flow/eco_splice.py --def $(eco_build)/eco_netlist.def --routed $(eco_build)/eco_route.def \
	  --nets $(eco_build)/eco_nets.txt --out $(eco_build)/5_4_route.def
	@env $(eco_env) $(call pnr,$(eco_build)/logs/eco_load.log,flow/eco_load.tcl) > /dev/null \
	  || { tail -n 5 $(eco_build)/logs/eco_load.log; exit 1; }

$(eco_build)/6_final.odb: $(eco_build)/5_4_route.odb flow/finish.tcl flow/merge_gds.py \
    constraints/kingfisher_bin.func.sdc constraints/kingfisher_bin.shift.sdc
	@echo "6_final $(REVISION) kingfisher_bin"
	@env $(call flow_env,kingfisher_bin) FINISH_SOURCE=5_4_route $(call pnr,$(eco_build)/logs/6_final.log,flow/finish.tcl) > /dev/null \
	  || { tail -n 5 $(eco_build)/logs/6_final.log; exit 1; }
	@head -n 1 $(eco_build)/reports/6_final.rpt

# the changed region, drawn by OpenROAD
$(eco_build)/kingfisher_bin_eco.png: $(eco_build)/6_final.odb flow/eco_picture.tcl
	@echo "picture $(REVISION) kingfisher_bin"
	@env $(eco_env) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash flow/eco_picture.tcl \
	  > $(eco_build)/logs/eco_picture.log 2>&1 || { tail -n 5 $(eco_build)/logs/eco_picture.log; exit 1; }

final-kingfisher_bin: $(eco_build)/6_final.odb $(eco_build)/kingfisher_bin_eco.png \
  $(SYNTH_BUILD)/kingfisher_bin/kingfisher_bin.v

.PHONY: eco-source final-bin_slice abstract-bin_slice final-kingfisher_bin
endif
