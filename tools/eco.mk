# Tool invocations of the ECO flow (flow/eco.mk), with the build folder as an argument

# $(call synthesize_in,build folder,flow folder,level,rtl files,sdc)
define synthesize_in
	@mkdir -p $(1)/$(3)
	@rm -rf $(1)/$(3)/1_stages
	FLOW_LEVEL=$(2) TOP=$(3) RTL_FILES="$(4)" SDC_FILE=$(5) BLACKBOXES= EXTRA_LIBS= \
	  SDC_DIR=$(SDC_DIR) OUT_DIR=$(1)/$(3) STAGES_DIR=$(1)/$(3)/1_stages THREADS=$(THREADS) \
	  $(SYNTH_EXE) tools/synth.tcl > $(1)/$(3)/1_synth.log 2>&1 \
	  || { tail -30 $(1)/$(3)/1_synth.log; exit 1; }
	@grep -h -E "FLOW-04[0-2]" $(1)/$(3)/1_synth.log | tail -3
endef

# $(call place_and_route_in,build folder,flow folder,level,script under flow/,log name,extra variables)
define place_and_route_in
	@mkdir -p $(1)/$(3)
	FLOW_LEVEL=$(2) LEVEL=$(3) BUILD_DIR=$(1) THREADS=$(THREADS) $(6) \
	  $(PNR_EXE) -threads $(THREADS) -no_init -no_splash -exit flow/$(4).tcl \
	  > $(1)/$(3)/$(5).log 2>&1 \
	  || { tail -40 $(1)/$(3)/$(5).log; exit 1; }
	@grep -h -E "^(utilization|tns|wns|die|scan:|netlist:|spares:|route|overflow|grid:|clock_|hold_)" $(1)/$(3)/$(5).log || true
endef

# Equivalence of the ECO slice's final netlist to the patched RTL, with the
# arguments of the frozen slice's check (tools/equivalence.mk)
ECO_EQ_SLICE_ARGS = --top qsf_slice --rtl $(ECO_SLICE_RTL) --stages $(ES)/1_stages --golden-x dont_care $(EQ_ARGS)

.PHONY: eco-equivalence eco-equivalence-fails

eco-equivalence: $(ES)/6_final.v
	$(PYTHON) tools/equivalence.py $(ECO_EQ_SLICE_ARGS) --netlist $(ES)/6_final.v --work $(EQ_DIR)/eco_qsf_slice

eco-equivalence-fails: $(ES)/6_final.v
	$(PYTHON) tools/equivalence.py $(ECO_EQ_SLICE_ARGS) --netlist $(ES)/6_final.v --work $(EQ_DIR)/eco_qsf_slice_broken \
	  --invert-data '$(EQ_SLICE_MUTANT)' --expect different
