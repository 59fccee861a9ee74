# Tool invocations of the flow, included by the Makefile. Nothing outside
# tools/ names the tools themselves.

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
VIEW_EXE ?= openroad

# The constraints source the sign-off helper from here.
SDC_DIR ?= /opt/signoff

# The inner stages in 1_stages guide the equivalence check (tools/equivalence.mk).
# $(call synthesize,flow folder,level,rtl files,sdc,black boxes,extra libs)
define synthesize
	@mkdir -p $(BUILD)/$(2)
	@rm -rf $(BUILD)/$(2)/1_stages
	FLOW_LEVEL=$(1) TOP=$(2) RTL_FILES="$(3)" SDC_FILE=$(4) BLACKBOXES="$(5)" EXTRA_LIBS="$(6)" \
	  SDC_DIR=$(SDC_DIR) OUT_DIR=$(BUILD)/$(2) STAGES_DIR=$(BUILD)/$(2)/1_stages THREADS=$(THREADS) \
	  $(SYNTH_EXE) tools/synth.tcl > $(BUILD)/$(2)/1_synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(2)/1_synth.log; exit 1; }
	@grep -h -E "FLOW-04[0-2]" $(BUILD)/$(2)/1_synth.log | tail -3
endef

# $(call place_and_route,flow folder,level,script under flow/,log name,extra variables)
define place_and_route
	@mkdir -p $(BUILD)/$(2)
	FLOW_LEVEL=$(1) LEVEL=$(2) BUILD_DIR=$(BUILD) THREADS=$(THREADS) $(5) \
	  $(PNR_EXE) -threads $(THREADS) -no_init -no_splash -exit flow/$(3).tcl \
	  > $(BUILD)/$(2)/$(4).log 2>&1 \
	  || { tail -40 $(BUILD)/$(2)/$(4).log; exit 1; }
	@grep -h -E "^(utilization|tns|wns|die|scan:)" $(BUILD)/$(2)/$(4).log || true
endef

# Pictures come from OpenROAD's own viewer, which laypnr lacks; it reads DEF.
# $(call picture,flow folder,level,def,png,extra variables)
define picture
	FLOW_LEVEL=$(1) LEVEL=$(2) DEF_FILE=$(3) IMAGE_FILE=$(4) $(5) QT_QPA_PLATFORM=offscreen \
	  $(VIEW_EXE) -no_init -no_splash -exit flow/common/picture.tcl \
	  > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
endef
