include tools/pnr.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD ?= build
OPENROAD ?= openroad
FLOW_LEVELS = bin_slice kingfisher_bin

# a grade other than 850 MHz may add settings of its own after each level's
GRADE_SETTINGS_bin_slice = $(wildcard flow/settings/$(GRADE)/bin_slice.tcl)
GRADE_SETTINGS_kingfisher_bin = $(wildcard flow/settings/$(GRADE)/kingfisher_bin.tcl)

NETLIST_bin_slice ?= $(FLOW_BUILD)/synth/bin_slice/bin_slice.v
NETLIST_kingfisher_bin ?= $(FLOW_BUILD)/synth/kingfisher_bin/kingfisher_bin.v
SDC_bin_slice ?= constraints/bin_slice.func.sdc
SDC_kingfisher_bin ?= constraints/kingfisher_bin.func.sdc
SHIFT_SDC_bin_slice ?= constraints/bin_slice.shift.sdc
SHIFT_SDC_kingfisher_bin ?= constraints/kingfisher_bin.shift.sdc

slice_views = $(FLOW_BUILD)/bin_slice
VIEWS_bin_slice =
VIEWS_kingfisher_bin = $(slice_views)/bin_slice.lef $(slice_views)/bin_slice_ss.lib

# a revision other than the base keeps the base's pins, read from its floorplan
BASE_FLOW_BUILD ?= build
ifneq ($(FLOW_BUILD),$(BASE_FLOW_BUILD))
PIN_SOURCE_bin_slice = $(BASE_FLOW_BUILD)/bin_slice/1_floorplan.def
PIN_SOURCE_kingfisher_bin = $(BASE_FLOW_BUILD)/kingfisher_bin/1_floorplan.def
$(BASE_FLOW_BUILD)/%/1_floorplan.def:
	$(MAKE) --no-print-directory GRADE=850mhz REVISION=base floorplan-$*
endif

flow_env = LEVEL=$(1) RESULTS=$(FLOW_BUILD)/$(1) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) \
  SHIFT_SDC=$(SHIFT_SDC_$(1)) SLICE_VIEWS=$(slice_views) PLATFORM_DIR=$(PLATFORM_DIR) PIN_SOURCE=$(PIN_SOURCE_$(1))

# a stage reruns only when the content of its inputs changes
# $(call flow_inputs,LEVEL,STAGE,SCRIPT,INPUTS)
define flow_inputs
$(FLOW_BUILD)/$(1)/$(2).sum: $(3) flow/settings/platform.tcl flow/settings/$(1).tcl $(GRADE_SETTINGS_$(1)) $(4) FORCE
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@md5sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call flow_stage,LEVEL,STAGE,SCRIPT,INPUTS)
define flow_stage
$(call flow_inputs,$(1),$(2),$(3),$(4))

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).sum
	@echo "$(2) $(1)"
	@env $$(call flow_env,$(1)) $$(call pnr,$(FLOW_BUILD)/$(1)/logs/$(2).log,$(3)) > /dev/null \
	  || { tail -n 5 $(FLOW_BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

# the floorplan check reads each level once its chains are stitched, and the
# top of an ECO revision as changed
CHECK_STAGE_bin_slice = 5_1_stitch
CHECK_STAGE_kingfisher_bin = $(if $(ECO_SOURCE),6_final,5_1_stitch)

define flow_level
ifeq ($(ECO_SOURCE),)
$(call flow_stage,$(1),1_floorplan,flow/floorplan.tcl,$(NETLIST_$(1)) $(VIEWS_$(1)) $(PIN_SOURCE_$(1)))
$(call flow_stage,$(1),2_pdn,flow/pdn.tcl,$(FLOW_BUILD)/$(1)/1_floorplan.odb)
$(call flow_stage,$(1),3_scan,flow/scan_swap.tcl,$(FLOW_BUILD)/$(1)/2_pdn.odb)
$(call flow_stage,$(1),4_place,flow/place.tcl,$(FLOW_BUILD)/$(1)/3_scan.odb $(SDC_$(1)) $(VIEWS_$(1)))
$(call flow_stage,$(1),4_1_spares,flow/spares.tcl,$(FLOW_BUILD)/$(1)/4_place.odb)

$(FLOW_BUILD)/$(1)/$(1).png: $(FLOW_BUILD)/$(1)/4_place.odb flow/picture.tcl
	@echo "picture $(1)"
	@env $$(call flow_env,$(1)) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl \
	  > $(FLOW_BUILD)/$(1)/logs/picture.log 2>&1

floorplan-$(1): $(FLOW_BUILD)/$(1)/1_floorplan.odb
pdn-$(1): $(FLOW_BUILD)/$(1)/2_pdn.odb
scan-$(1): $(FLOW_BUILD)/$(1)/3_scan.odb
place-$(1): $(FLOW_BUILD)/$(1)/4_place.odb $(FLOW_BUILD)/$(1)/$(1).png
spares-$(1): $(FLOW_BUILD)/$(1)/4_1_spares.odb
endif

check-floorplan-$(1): $(FLOW_BUILD)/$(1)/$(CHECK_STAGE_$(1)).odb
	env $$(call flow_env,$(1)) CHECK_DEF=$$(or $$(CHECK_DEF),$(FLOW_BUILD)/$(1)/$(CHECK_STAGE_$(1)).def) \
	  $$(call pnr,$(FLOW_BUILD)/$(1)/logs/check_floorplan.log,flow/check_floorplan.tcl)

clean-flow-$(1):
	rm -rf $(FLOW_BUILD)/$(1)

.PHONY: floorplan-$(1) pdn-$(1) scan-$(1) place-$(1) spares-$(1) check-floorplan-$(1) clean-flow-$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# slice from placement to GDS
slice_build = $(FLOW_BUILD)/bin_slice
slice_sdc = $(SDC_bin_slice) $(SHIFT_SDC_bin_slice)
FLOW_ROUTE_THREADS ?= 8
ifeq ($(ECO_SOURCE),)
$(eval $(call flow_stage,bin_slice,5_1_stitch,flow/stitch.tcl,$(slice_build)/4_1_spares.odb))
$(eval $(call flow_stage,bin_slice,5_2_cts,flow/cts.tcl,$(slice_build)/5_1_stitch.odb $(slice_sdc) $(PNR_HOOKS)))
$(eval $(call flow_stage,bin_slice,5_3_grt,flow/global_route.tcl,$(slice_build)/5_2_cts.odb $(slice_sdc) $(PNR_HOOKS)))
$(eval $(call flow_stage,bin_slice,5_4_route,flow/route.tcl,$(slice_build)/5_3_grt.odb $(SDC_bin_slice)))
$(eval $(call flow_stage,bin_slice,5_5_trim,flow/hold_trim.tcl,$(slice_build)/5_4_route.odb $(slice_sdc) $(PNR_HOOKS) \
  flow/settings/hold_trim.tcl))
$(eval $(call flow_stage,bin_slice,6_final,flow/finish.tcl,$(slice_build)/5_5_trim.odb $(slice_sdc) $(PNR_HOOKS) \
  flow/merge_gds.py))
$(slice_build)/5_4_route.odb $(slice_build)/5_5_trim.odb: private PNR_THREADS = $(FLOW_ROUTE_THREADS)

$(slice_build)/bin_slice_final.png: $(slice_build)/6_final.odb flow/picture.tcl
	@echo "picture bin_slice 6_final"
	@env $(call flow_env,bin_slice) PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(slice_build)/logs/picture_final.log 2>&1

stitch-bin_slice: $(slice_build)/5_1_stitch.odb
cts-bin_slice: $(slice_build)/5_2_cts.odb
grt-bin_slice: $(slice_build)/5_3_grt.odb
route-bin_slice: $(slice_build)/5_4_route.odb
trim-bin_slice: $(slice_build)/5_5_trim.odb
final-bin_slice: $(slice_build)/6_final.odb $(slice_build)/bin_slice_final.png

.PHONY: stitch-bin_slice cts-bin_slice grt-bin_slice route-bin_slice trim-bin_slice final-bin_slice
endif

# top from placement to GDS, with the slice's views and GDS
top_build = $(FLOW_BUILD)/kingfisher_bin
top_sdc = $(SDC_kingfisher_bin) $(SHIFT_SDC_kingfisher_bin)
top_views = $(VIEWS_kingfisher_bin) $(slice_views)/bin_slice_ff.lib
ifeq ($(ECO_SOURCE),)
$(eval $(call flow_stage,kingfisher_bin,5_1_stitch,flow/stitch.tcl,$(top_build)/4_1_spares.odb))
$(eval $(call flow_stage,kingfisher_bin,5_2_cts,flow/cts.tcl,$(top_build)/5_1_stitch.odb $(top_sdc) $(top_views) \
  $(PNR_HOOKS)))
$(eval $(call flow_stage,kingfisher_bin,5_3_grt,flow/global_route.tcl,$(top_build)/5_2_cts.odb $(top_sdc) $(top_views) \
  $(PNR_HOOKS)))
$(eval $(call flow_stage,kingfisher_bin,5_4_route,flow/route.tcl,$(top_build)/5_3_grt.odb $(SDC_kingfisher_bin) \
  $(top_views)))
$(eval $(call flow_stage,kingfisher_bin,5_5_trim,flow/hold_trim.tcl,$(top_build)/5_4_route.odb $(top_sdc) $(top_views) \
  $(PNR_HOOKS) flow/settings/hold_trim.tcl))
$(eval $(call flow_inputs,kingfisher_bin,5_6_hold,flow/flat_hold.tcl,$(top_build)/5_5_trim.odb $(SDC_kingfisher_bin) \
  $(top_views) $(slice_views)/bin_slice_ff.lib $(slice_views)/6_final.v $(slice_views)/6_final.spef $(PNR_HOOKS) \
  flow/settings/flat_hold.tcl flow/flat_hold_views.tcl flow/flat_hold_find.tcl))
$(eval $(call flow_stage,kingfisher_bin,6_final,flow/finish.tcl,$(top_build)/5_6_hold.odb $(top_sdc) $(top_views) \
  $(PNR_HOOKS) flow/merge_gds.py $(slice_views)/6_final.gds))
$(top_build)/5_4_route.odb $(top_build)/5_5_trim.odb $(top_build)/5_6_hold.odb: private PNR_THREADS = $(FLOW_ROUTE_THREADS)
$(top_build)/6_final.odb: export FINISH_SOURCE := 5_6_hold

# Hold and setup at the top's ends as flat timing sees them
# (flow/flat_hold.tcl): the trimmed top's views, flat timing a corner a
# session, the mend, and flat timing of the mended top, under which no end
# may stay.
hold_views = env $(call flow_env,kingfisher_bin) HOLD_SOURCE=$(1) HOLD_VIEWS=$(2) \
  $(call pnr,$(top_build)/logs/$(2).log,flow/flat_hold_views.tcl) > /dev/null \
  || { tail -n 5 $(top_build)/logs/$(2).log; exit 1; }
hold_flat = for corner in ss ff; do \
  env $(call flow_env,kingfisher_bin) HOLD_VIEWS=$(1) HOLD_FLAT=$(2) CORNER=$$corner \
    $(call pnr,$(top_build)/logs/$(2)_$$corner.log,flow/flat_hold_find.tcl) > /dev/null \
    || { tail -n 5 $(top_build)/logs/$(2)_$$corner.log; exit 1; }; \
  done

$(top_build)/5_6_hold.odb: $(top_build)/5_6_hold.sum
	@echo "5_6_hold kingfisher_bin"
	@$(call hold_views,5_5_trim,5_6_hold_in)
	@$(call hold_flat,5_6_hold_in,5_6_hold_flat)
	@env $(call flow_env,kingfisher_bin) $(call pnr,$(top_build)/logs/5_6_hold.log,flow/flat_hold.tcl) > /dev/null \
	  || { rm -f $@; tail -n 5 $(top_build)/logs/5_6_hold.log; exit 1; }
	@$(call hold_views,5_6_hold,5_6_hold_out) || { rm -f $@; exit 1; }
	@$(call hold_flat,5_6_hold_out,5_6_hold_after) || { rm -f $@; exit 1; }
	@for corner in ss ff; do \
	  if grep -q '^end \|^late ' $(top_build)/reports/5_6_hold_after_$$corner.txt; then \
	    rm -f $@; echo "5_6_hold: flat hold or setup still under the target at $$corner:"; \
	    grep '^end \|^late ' $(top_build)/reports/5_6_hold_after_$$corner.txt; exit 1; \
	  fi; \
	done

$(top_build)/kingfisher_bin_final.png: $(top_build)/6_final.odb flow/picture.tcl
	@echo "picture kingfisher_bin 6_final"
	@env $(call flow_env,kingfisher_bin) PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(top_build)/logs/picture_final.log 2>&1

stitch-kingfisher_bin: $(top_build)/5_1_stitch.odb
cts-kingfisher_bin: $(top_build)/5_2_cts.odb
grt-kingfisher_bin: $(top_build)/5_3_grt.odb
route-kingfisher_bin: $(top_build)/5_4_route.odb
trim-kingfisher_bin: $(top_build)/5_5_trim.odb
hold-kingfisher_bin: $(top_build)/5_6_hold.odb
final-kingfisher_bin: $(top_build)/6_final.odb $(top_build)/kingfisher_bin_final.png

.PHONY: stitch-kingfisher_bin cts-kingfisher_bin grt-kingfisher_bin route-kingfisher_bin trim-kingfisher_bin hold-kingfisher_bin \
  final-kingfisher_bin
endif

# congestion and placement density at the end of global routing, as tables and pictures
define flow_maps
$(FLOW_BUILD)/$(1)/reports/5_3_grt_congestion_map.csv: $(FLOW_BUILD)/$(1)/5_3_grt.odb flow/maps.tcl
	@echo "maps $(1)"
	@env $$(call flow_env,$(1)) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash flow/maps.tcl \
	  > $(FLOW_BUILD)/$(1)/logs/maps.log 2>&1 || { tail -n 5 $(FLOW_BUILD)/$(1)/logs/maps.log; exit 1; }
	@test -s $(FLOW_BUILD)/$(1)/reports/5_3_grt_density_map.csv

maps-$(1): $(FLOW_BUILD)/$(1)/reports/5_3_grt_congestion_map.csv flow/heatmap.py
	python3 flow/heatmap.py $$< $(FLOW_BUILD)/$(1)/$(1)_congestion.png --pixels_per_um $(MAP_SCALE_$(1))
	python3 flow/heatmap.py $(FLOW_BUILD)/$(1)/reports/5_3_grt_density_map.csv $(FLOW_BUILD)/$(1)/$(1)_density.png \
	  --pixels_per_um $(MAP_SCALE_$(1))

.PHONY: maps-$(1)
endef

MAP_SCALE_bin_slice = 4
MAP_SCALE_kingfisher_bin = 2
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_maps,$(level))))

# abstract of the slice, from the routed database unless ABSTRACT_SOURCE names
# an earlier stage: one session a corner, so that no view takes another
# corner's delays
ABSTRACT_SOURCE ?= 6_final
ifeq ($(ECO_SOURCE),)
$(eval $(call flow_inputs,bin_slice,5_abstract,flow/abstract.tcl,$(slice_build)/$(ABSTRACT_SOURCE).odb $(SDC_bin_slice)))
$(slice_views)/bin_slice.lef $(slice_views)/bin_slice_ss.lib $(slice_views)/bin_slice_tt.lib \
    $(slice_views)/bin_slice_ff.lib &: \
    $(FLOW_BUILD)/bin_slice/5_abstract.sum
	@echo "5_abstract bin_slice"
	@for corner in ss tt ff; do \
	  env $(call flow_env,bin_slice) CORNER=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
	    $(call pnr,$(FLOW_BUILD)/bin_slice/logs/5_abstract_$$corner.log,flow/abstract.tcl) > /dev/null \
	    || { tail -n 5 $(FLOW_BUILD)/bin_slice/logs/5_abstract_$$corner.log; exit 1; }; \
	done

abstract-bin_slice: $(slice_views)/bin_slice.lef $(slice_views)/bin_slice_ss.lib $(slice_views)/bin_slice_tt.lib \
  $(slice_views)/bin_slice_ff.lib
endif

# abstract of the top for chip integration, from its routed database
$(eval $(call flow_inputs,kingfisher_bin,6_abstract,flow/abstract.tcl,$(top_build)/6_final.odb \
  $(SDC_kingfisher_bin) $(top_views)))
$(top_build)/kingfisher_bin.lef $(top_build)/kingfisher_bin_ss.lib $(top_build)/kingfisher_bin_tt.lib \
    $(top_build)/kingfisher_bin_ff.lib &: \
    $(FLOW_BUILD)/kingfisher_bin/6_abstract.sum
	@echo "6_abstract kingfisher_bin"
	@for corner in ss tt ff; do \
	  env $(call flow_env,kingfisher_bin) CORNER=$$corner ABSTRACT_SOURCE=6_final \
	    $(call pnr,$(FLOW_BUILD)/kingfisher_bin/logs/6_abstract_$$corner.log,flow/abstract.tcl) > /dev/null \
	    || { tail -n 5 $(FLOW_BUILD)/kingfisher_bin/logs/6_abstract_$$corner.log; exit 1; }; \
	done

abstract-kingfisher_bin: $(top_build)/kingfisher_bin.lef $(top_build)/kingfisher_bin_ss.lib \
  $(top_build)/kingfisher_bin_tt.lib $(top_build)/kingfisher_bin_ff.lib

.PHONY: abstract-bin_slice abstract-kingfisher_bin FORCE
.DELETE_ON_ERROR:
FORCE:
