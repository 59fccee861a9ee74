# Read-back of the hand-off views, each in the open tool that consumes it. Included by the Makefile after
# flow/backend.mk, which builds the views.

# The levels whose views are read back: the checkout's build unless make is given another.
HANDOFF_BUILD ?= $(BUILD)
HS := $(HANDOFF_BUILD)/qsf_slice
HT := $(HANDOFF_BUILD)/qsf_top
HANDOFF_CHECK ?= $(BUILD)/handoff_check
HANDOFF_PY := $(PYTHON) scripts/handoff
HANDOFF_KLAYOUT ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
# The writer and the reader are both OpenSTA on the same netlist, Liberty, SPEF and reference pins, and the
# file rounds its values to four decimals, so any difference beyond this lies in what the file carries.
SDC_TOLERANCE_PS ?= 1.0

.PHONY: handoff-check handoff-check-views handoff-check-sdc handoff-check-fails handoff-liberty-flat

handoff-check: handoff-check-views handoff-check-sdc

$(HANDOFF_CHECK) $(HANDOFF_CHECK)/cases:
	mkdir -p $@

# $(call handoff_session,tool command,script,log), behind the session's environment
handoff_session = timeout 3600 $(1) -no_init -no_splash -exit $(2) > $(3) 2>&1 || { grep -v '^Warning' $(3) | tail -20; exit 2; }

# ---------------------------------------------------------------------------
# Abstracts in OpenROAD, layouts in KLayout, Liberty views, netlists and typical SPEF in OpenSTA

$(HANDOFF_CHECK)/lef.txt: $(HS)/qsf_slice.lef $(HT)/qsf_top.lef scripts/handoff/read_lef.tcl | $(HANDOFF_CHECK)
	LEFS="$(HS)/qsf_slice.lef $(HT)/qsf_top.lef" REPORT=$@ \
	  $(call handoff_session,openroad,scripts/handoff/read_lef.tcl,$(HANDOFF_CHECK)/lef.log)

$(HANDOFF_CHECK)/gds_qsf_slice.txt: $(HS)/final.gds scripts/handoff/read_gds.py | $(HANDOFF_CHECK)
	$(HANDOFF_KLAYOUT) scripts/handoff/read_gds.py --gds $< --report $@ --allow-empty '$(GDS_ALLOW_EMPTY)'

$(HANDOFF_CHECK)/gds_qsf_top.txt: $(HT)/final.gds scripts/handoff/read_gds.py | $(HANDOFF_CHECK)
	$(HANDOFF_KLAYOUT) scripts/handoff/read_gds.py --gds $< --report $@ --allow-empty '$(GDS_ALLOW_EMPTY)'

SLICE_VIEWS = $(HS)/qsf_slice_slow.lib $(HS)/qsf_slice_typical.lib $(HS)/qsf_slice_fast.lib
TOP_VIEWS = $(HT)/qsf_top_slow.lib $(HT)/qsf_top_typical.lib $(HT)/qsf_top_fast.lib

$(HANDOFF_CHECK)/views_qsf_slice.txt: $(SLICE_VIEWS) $(HS)/6_final.v $(HS)/6_final_typical.spef scripts/handoff/read_views.tcl | $(HANDOFF_CHECK)
	LEVEL=qsf_slice NETLIST=$(HS)/6_final.v SPEF=$(HS)/6_final_typical.spef VIEWS="$(SLICE_VIEWS)" REPORT=$@ \
	  $(call handoff_session,sta,scripts/handoff/read_views.tcl,$(HANDOFF_CHECK)/views_qsf_slice.log)

$(HANDOFF_CHECK)/views_qsf_top.txt: $(TOP_VIEWS) $(HT)/6_final.v $(HT)/6_final_typical.spef $(HS)/qsf_slice_typical.lib \
                                    scripts/handoff/read_views.tcl | $(HANDOFF_CHECK)
	LEVEL=qsf_top NETLIST=$(HT)/6_final.v SPEF=$(HT)/6_final_typical.spef VIEWS="$(TOP_VIEWS)" \
	  EXTRA_LIBS=$(HS)/qsf_slice_typical.lib REPORT=$@ \
	  $(call handoff_session,sta,scripts/handoff/read_views.tcl,$(HANDOFF_CHECK)/views_qsf_top.log)

HANDOFF_VIEW_REPORTS = $(HANDOFF_CHECK)/lef.txt $(HANDOFF_CHECK)/gds_qsf_slice.txt $(HANDOFF_CHECK)/gds_qsf_top.txt \
                       $(HANDOFF_CHECK)/views_qsf_slice.txt $(HANDOFF_CHECK)/views_qsf_top.txt

handoff-check-views: $(HANDOFF_VIEW_REPORTS) scripts/handoff/check_views.py
	$(HANDOFF_PY)/check_views.py --lef $(HANDOFF_CHECK)/lef.txt \
	  --gds qsf_slice=$(HANDOFF_CHECK)/gds_qsf_slice.txt --gds qsf_top=$(HANDOFF_CHECK)/gds_qsf_top.txt \
	  --views qsf_slice=$(HANDOFF_CHECK)/views_qsf_slice.txt --views qsf_top=$(HANDOFF_CHECK)/views_qsf_top.txt

# ---------------------------------------------------------------------------
# The hand-off SDC of each level and mode, and each read alone on its netlist and SPEF against the figures
# of the session that wrote it from the flow's constraints, both in OpenSTA

HANDOFF_SDC_DEPS = scripts/handoff/write_sdc.tcl scripts/handoff/level_session.tcl scripts/handoff/port_slacks.tcl

# $(call handoff_sdc,level folder,level,mode,flow constraints,slow extra libs,fast extra libs)
define handoff_sdc
	LEVEL=$(2) MODE=$(3) NETLIST=$(1)/6_final.v SPEF_SLOW=$(1)/6_final_slow.spef SPEF_FAST=$(1)/6_final_fast.spef \
	  SDC=$(4) EXTRA_LIBS_SLOW=$(5) EXTRA_LIBS_FAST=$(6) OUT=$(1)/6_final_$(3).sdc REPORT=$(1)/reports/6_final_$(3)_ports.txt \
	  $(call handoff_session,sta,scripts/handoff/write_sdc.tcl,$(1)/6_final_sdc_$(3).log)
	@grep -h "^write_sdc:" $(1)/6_final_sdc_$(3).log
endef

# $(call sdc_alone,level folder,level,mode,slow extra libs,fast extra libs)
define sdc_alone
	LEVEL=$(2) NETLIST=$(1)/6_final.v SPEF_SLOW=$(1)/6_final_slow.spef SPEF_FAST=$(1)/6_final_fast.spef \
	  SDC=$(1)/6_final_$(3).sdc EXTRA_LIBS_SLOW=$(4) EXTRA_LIBS_FAST=$(5) REPORT=$(HANDOFF_CHECK)/$(2)_$(3)_alone.txt \
	  $(call handoff_session,sta,scripts/handoff/sdc_alone.tcl,$(HANDOFF_CHECK)/$(2)_$(3)_alone.log)
endef

SDC_ALONE_DEPS = scripts/handoff/sdc_alone.tcl scripts/handoff/level_session.tcl scripts/handoff/port_slacks.tcl
$(HANDOFF_CHECK)/qsf_slice_%_alone.txt: $(HS)/6_final_%.sdc $(HS)/6_final.v $(HS)/6_final_slow.spef $(SDC_ALONE_DEPS) | $(HANDOFF_CHECK)
	$(call sdc_alone,$(HS),qsf_slice,$*,,)
$(HANDOFF_CHECK)/qsf_top_%_alone.txt: $(HT)/6_final_%.sdc $(HT)/6_final.v $(HT)/6_final_slow.spef $(SDC_ALONE_DEPS) \
                                      $(HS)/qsf_slice_slow.lib $(HS)/qsf_slice_fast.lib | $(HANDOFF_CHECK)
	$(call sdc_alone,$(HT),qsf_top,$*,$(HS)/qsf_slice_slow.lib,$(HS)/qsf_slice_fast.lib)

SDC_ALONE_CASES := qsf_slice:func qsf_slice:shift qsf_top:func qsf_top:shift

# Every file is judged, and make ends with 1 if any of them failed.
handoff-check-sdc: $(foreach case,$(SDC_ALONE_CASES),$(HANDOFF_CHECK)/$(subst :,_,$(case))_alone.txt) \
                   $(foreach mode,func shift,$(HS)/reports/6_final_$(mode)_layout_ports.txt $(HT)/reports/6_final_$(mode)_layout_ports.txt) \
                   scripts/handoff/sdc_alone.py
	@status=0; for case in $(SDC_ALONE_CASES); do \
	  level=$${case%%:*}; mode=$${case#*:}; \
	  $(HANDOFF_PY)/sdc_alone.py --sdc $(HANDOFF_BUILD)/$$level/6_final_$$mode.sdc \
	    --log $(HANDOFF_CHECK)/$${level}_$${mode}_alone.log --flow $(HANDOFF_BUILD)/$$level/reports/6_final_$${mode}_ports.txt \
	    --alone $(HANDOFF_CHECK)/$${level}_$${mode}_alone.txt --tolerance $(SDC_TOLERANCE_PS) \
	    --layout $(HANDOFF_BUILD)/$$level/reports/6_final_$${mode}_layout_ports.txt || status=1; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Bad cases: each must end with 1 and print its miss, and the good SDC case must pass.

HANDOFF_CASES := $(HANDOFF_CHECK)/cases

# $(call handoff_must_miss,command,name)
define handoff_must_miss
	@{ $(1); } > $(HANDOFF_CASES)/$(2).log 2>&1; status=$$?; cat $(HANDOFF_CASES)/$(2).log; \
	if [ $$status -eq 1 ] && grep -q '^MISS' $(HANDOFF_CASES)/$(2).log; then echo "$(2): bad case caught"; \
	else echo "$(2): ended with $$status on its bad case, not 1 with a miss"; exit 1; fi
endef

# $(call sdc_case,sdc file,name[,netlist and SPEF stem]): the case block read alone, then judged against
# its good file's figures
define sdc_case
	LEVEL=handoff_block NETLIST=tests/cases/$(or $(3),handoff_block).v SPEF_SLOW=tests/cases/$(or $(3),handoff_block).spef \
	  SPEF_FAST=tests/cases/$(or $(3),handoff_block).spef SDC=$(1) REPORT=$(HANDOFF_CASES)/$(2).txt \
	  timeout 600 sta -no_init -no_splash -exit scripts/handoff/sdc_alone.tcl > $(HANDOFF_CASES)/$(2)_session.log 2>&1 \
	  || { grep -v '^Warning' $(HANDOFF_CASES)/$(2)_session.log | tail -20; exit 2; }
endef
SDC_CASE_JUDGE = $(HANDOFF_PY)/sdc_alone.py --flow tests/cases/handoff_block_ports.txt --tolerance $(SDC_TOLERANCE_PS)

handoff-check-fails: | $(HANDOFF_CASES)
	$(call sdc_case,tests/cases/handoff_block.sdc,sdc_good)
	$(SDC_CASE_JUDGE) --sdc tests/cases/handoff_block.sdc --log $(HANDOFF_CASES)/sdc_good_session.log \
	  --alone $(HANDOFF_CASES)/sdc_good.txt
	$(call sdc_case,tests/cases/handoff_source.sdc,sdc_source)
	$(call handoff_must_miss,$(SDC_CASE_JUDGE) --sdc tests/cases/handoff_source.sdc \
	  --log $(HANDOFF_CASES)/sdc_source_session.log --alone $(HANDOFF_CASES)/sdc_source.txt,sdc_source)
	$(call sdc_case,tests/cases/handoff_no_delay.sdc,sdc_no_delay)
	$(call handoff_must_miss,$(SDC_CASE_JUDGE) --sdc tests/cases/handoff_no_delay.sdc \
	  --log $(HANDOFF_CASES)/sdc_no_delay_session.log --alone $(HANDOFF_CASES)/sdc_no_delay.txt,sdc_no_delay)
	$(call sdc_case,tests/cases/handoff_unclocked.sdc,sdc_unclocked,handoff_gated)
	$(call handoff_must_miss,$(SDC_CASE_JUDGE) --sdc tests/cases/handoff_unclocked.sdc \
	  --log $(HANDOFF_CASES)/sdc_unclocked_session.log --alone $(HANDOFF_CASES)/sdc_unclocked.txt,sdc_unclocked)
	@grep -q "reference pin u_first/CLK is unclocked alone" $(HANDOFF_CASES)/sdc_unclocked.log \
	  || { echo "sdc_unclocked: the unclocked reference pin was not named"; exit 1; }
	$(call handoff_must_miss,$(HANDOFF_PY)/check_views.py --lef tests/cases/handoff_views_lef.txt \
	  --gds qsf_top=tests/cases/handoff_views_gds.txt --views qsf_top=tests/cases/handoff_views_liberty.txt,check_views)

# ---------------------------------------------------------------------------
# The top's slow Liberty view beside flat timing, on one output arc and one input check (runs/handoff_views.rst)

LIBERTY_FLAT_OUTPUT ?= host_birsp_credit
LIBERTY_FLAT_INPUT ?= host_req_valid
# a table point of the view: clock and data transitions (ps) and the output load (fF)
LIBERTY_FLAT_POINT ?= CLOCK_SLEW=0 DATA_SLEW=0 LOAD=5.76
# on, as the view was written, or off
LIBERTY_FLAT_DERATES ?= on

handoff-liberty-flat: $(T)/qsf_top_slow.lib $(T)/view_func.sdc $(S)/6_final.v $(T)/6_final.v $(S)/6_final_slow.spef \
                      $(T)/6_final_slow.spef scripts/handoff/liberty_flat.tcl scripts/handoff/liberty_arcs.py | $(HANDOFF_CHECK)
	SLICE_NETLIST=$(S)/6_final.v TOP_NETLIST=$(T)/6_final.v SLICE_SPEF=$(S)/6_final_slow.spef \
	  TOP_SPEF=$(T)/6_final_slow.spef SDC=$(T)/view_func.sdc OUTPUT=$(LIBERTY_FLAT_OUTPUT) INPUT=$(LIBERTY_FLAT_INPUT) \
	  $(LIBERTY_FLAT_POINT) DERATES=$(LIBERTY_FLAT_DERATES) REPORT=$(HANDOFF_CHECK)/liberty_flat_$(LIBERTY_FLAT_DERATES).txt \
	  $(call handoff_session,sta,scripts/handoff/liberty_flat.tcl,$(HANDOFF_CHECK)/liberty_flat_$(LIBERTY_FLAT_DERATES).log)
	$(HANDOFF_PY)/liberty_arcs.py --liberty $(T)/qsf_top_slow.lib --flat $(HANDOFF_CHECK)/liberty_flat_$(LIBERTY_FLAT_DERATES).txt \
	  --output $(LIBERTY_FLAT_OUTPUT) --input $(LIBERTY_FLAT_INPUT) --period $(CLOCK_PERIOD_PS) $(LIBERTY_FLAT_POINT)
