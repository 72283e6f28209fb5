GATESYN ?= gatesyn
SYNTH_BUILD ?= build/synth
SYNTH_THREADS ?= 4

# a Liberty view of the placed slice, when there is one, times the top's paths into the slices
SYNTH_SLICE_LIB ?=

$(SYNTH_BUILD)/bin_slice/bin_slice.v: tools/synth.tcl constraints/bin_slice.func.sdc $(SLICE_RTL)
	@mkdir -p $(@D)
	@echo "synthesis bin_slice"
	@$(GATESYN) tools/synth.tcl bin_slice -out $(@D) -rtl "$(SLICE_RTL)" -threads $(SYNTH_THREADS) \
	  > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

$(SYNTH_BUILD)/kingfisher_bin/kingfisher_bin.v: tools/synth.tcl constraints/kingfisher_bin.func.sdc $(TOP_RTL) $(SLICE_RTL) $(SYNTH_SLICE_LIB)
	@mkdir -p $(@D)
	@echo "synthesis kingfisher_bin"
	@$(GATESYN) tools/synth.tcl kingfisher_bin -out $(@D) -rtl "$(TOP_RTL)" -boxes "$(SLICE_RTL)" \
	  -box_lib "$(SYNTH_SLICE_LIB)" -threads $(SYNTH_THREADS) \
	  > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

synth-bin_slice: $(SYNTH_BUILD)/bin_slice/bin_slice.v
synth-kingfisher_bin: $(SYNTH_BUILD)/kingfisher_bin/kingfisher_bin.v
synth: synth-bin_slice synth-kingfisher_bin

clean-synth:
	rm -rf $(SYNTH_BUILD)

.PHONY: synth synth-bin_slice synth-kingfisher_bin clean-synth
