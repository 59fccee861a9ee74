# Back end of both levels: scan stitch, clock tree, routing, final views and
# GDS. Included by the Makefile after the placement rules.

include tools/backend.mk

BACKEND_COMMON := flow/common/corners.tcl flow/common/cts.tcl

# Every spare cell that the grid stage placed (reports/2_5_spares.txt, from
# flow/common/spares.tcl) is a component of the final DEF; exit 1 otherwise,
# and on an empty or missing list. Arguments: the list, then the DEF.
COUNT_SPARES = count_spares() { test -s "$$1" || { echo "spares: $$1 is missing or empty"; return 1; }; awk 'FNR == NR { if ($$1 !~ /^\#/ && NF == 3) { kind[$$1] = $$3; listed[$$3]++; total++ } next } \
  /^COMPONENTS / { on = 1; next } /^END COMPONENTS/ { on = 0 } \
  on && $$1 == "-" && ($$2 in kind) && !($$2 in seen) { seen[$$2] = 1; found[kind[$$2]]++; count++ } \
  END { for (name in kind) if (!(name in seen) && shown++ < 5) print "spares: missing " name; \
        printf "spares: %d of %d in %s: %d of %d ties, %d of %d gates, %d of %d flops\n", count, total, FILENAME, \
          found["tie"], listed["tie"], found["gate"], listed["gate"], found["flop"], listed["flop"]; \
        exit (total == 0 || count != total) }' "$$1" "$$2"; }; count_spares

# ---------------------------------------------------------------------------
# Slice

SLICE_SHIFT_SDC ?= constraints/qsf_slice_shift.sdc

$(S)/3_4_stitch.odb: $(S)/3_3_detail.odb flow/slice/stitch.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,slice/stitch,3_4_stitch,$(SLICE_VARS))

$(S)/4_1_cts.odb: $(S)/3_4_stitch.odb flow/slice/cts.tcl $(BACKEND_COMMON) $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,slice/cts,4_1_cts,$(SLICE_VARS))
	@grep -h "CTS-0901" $(S)/4_1_cts.log || true

$(S)/4_2_shift.odb: $(S)/4_1_cts.odb flow/common/shift_hold.tcl $(SLICE_SHIFT_SDC) $(BACKEND_COMMON) $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,common/shift_hold,4_2_shift,$(SLICE_VARS) SHIFT_SDC_FILE=$(SLICE_SHIFT_SDC))

$(S)/5_1_groute.odb: $(S)/4_2_shift.odb flow/common/global_route.tcl flow/common/strap_clearance.tcl $(BACKEND_COMMON) $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,common/global_route,5_1_groute,$(SLICE_VARS))
	@grep -h -E "^(overflow|grid):" $(S)/5_1_groute.log || true

$(S)/5_2_route.odb: $(S)/5_1_groute.odb flow/common/detail_route.tcl flow/common/route_checks.tcl $(BACKEND_COMMON) $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,common/detail_route,5_2_route,$(SLICE_VARS))
	@grep -h -E "^route" $(S)/5_2_route.log || true

# ECO on the routed database: the last misses on extracted wires
$(S)/5_3_eco.odb: $(S)/5_2_route.odb flow/common/eco.tcl flow/common/route_checks.tcl tools/pnr_commands.tcl $(BACKEND_COMMON) $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,common/eco,5_3_eco,$(SLICE_VARS))
	@grep -h -E "^route|RCX-091[0-9]" $(S)/5_3_eco.log || true

$(S)/6_final.odb: $(S)/5_3_eco.odb flow/common/final.tcl flow/common/route_checks.tcl flow/common/scan_stitch.tcl $(BACKEND_COMMON) $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,common/final,6_final,$(SLICE_VARS))
	@grep -h -E "^(route|scan:)" $(S)/6_final.log || true

$(S)/reports/2_5_spares.txt: $(S)/2_5_grid.odb
$(S)/reports/6_final_spares.txt: $(S)/6_final.odb $(S)/reports/2_5_spares.txt
	@$(COUNT_SPARES) $(S)/reports/2_5_spares.txt $(S)/6_final.def > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@cat $@.tmp && mv $@.tmp $@

$(S)/scan_chains.json $(S)/6_final.v $(S)/6_final.sdc $(S)/6_final_slow.spef $(S)/6_final_typical.spef $(S)/6_final_fast.spef: $(S)/6_final.odb

$(S)/final.gds: $(S)/6_final.odb scripts/merge_gds.py
	$(call merge_gds,$(S)/6_final.def,$@,$(SLICE_GDS_LEFS),$(CELL_GDS))

# Hand-off views from the routed slice, each corner in a session of its own
$(S)/qsf_slice.lef: $(S)/6_final.odb flow/common/final_abstract.tcl
	$(call place_and_route,slice,qsf_slice,common/final_abstract,final_abstract,$(SLICE_VARS))

SLICE_VIEW_DEPS = $(S)/6_final.odb $(S)/view_func.sdc flow/common/final_view.tcl
SLICE_VIEW_VARS = SDC_FILE=$(S)/view_func.sdc EXTRA_LEFS= EXTRA_LIBS=
$(S)/qsf_slice_slow.lib: $(SLICE_VIEW_DEPS)
	$(call place_and_route,slice,qsf_slice,common/final_view,final_view_slow,$(SLICE_VIEW_VARS) CORNER=slow)
$(S)/qsf_slice_typical.lib: $(SLICE_VIEW_DEPS)
	$(call place_and_route,slice,qsf_slice,common/final_view,final_view_typical,$(SLICE_VIEW_VARS) CORNER=typical)
$(S)/qsf_slice_fast.lib: $(SLICE_VIEW_DEPS)
	$(call place_and_route,slice,qsf_slice,common/final_view,final_view_fast,$(SLICE_VIEW_VARS) CORNER=fast)

# Hand-off SDC of each mode, written in OpenSTA from the flow's constraints (scripts/handoff/handoff.mk),
# and the layout tool's port slacks on the same constraints, which the read-back shows beside its own
$(S)/6_final_func.sdc: $(SLICE_SDC) $(HANDOFF_SDC_DEPS) $(S)/6_final.v $(S)/6_final_slow.spef $(S)/6_final_fast.spef
	$(call handoff_sdc,$(S),qsf_slice,func,$(SLICE_SDC),,)
$(S)/6_final_shift.sdc: $(SLICE_SHIFT_SDC) $(HANDOFF_SDC_DEPS) $(S)/6_final.v $(S)/6_final_slow.spef $(S)/6_final_fast.spef
	$(call handoff_sdc,$(S),qsf_slice,shift,$(SLICE_SHIFT_SDC),,)
$(S)/reports/6_final_func_layout_ports.txt: $(S)/6_final.odb $(SLICE_SDC) flow/common/final_ports.tcl scripts/handoff/port_slacks.tcl
	$(call place_and_route,slice,qsf_slice,common/final_ports,final_ports_func,SDC_FILE=$(SLICE_SDC) EXTRA_LEFS= EXTRA_LIBS= MODE=func)
$(S)/reports/6_final_shift_layout_ports.txt: $(S)/6_final.odb $(SLICE_SHIFT_SDC) flow/common/final_ports.tcl scripts/handoff/port_slacks.tcl
	$(call place_and_route,slice,qsf_slice,common/final_ports,final_ports_shift,SDC_FILE=$(SLICE_SHIFT_SDC) EXTRA_LEFS= EXTRA_LIBS= MODE=shift)

$(S)/6_final.png: $(S)/6_final.odb flow/common/picture.tcl
	$(call picture,slice,qsf_slice,$(S)/6_final.def,$@,EXTRA_LEFS=)

# The count must reject a final layout that lost a spare: here the slice's
# with its first spare flop taken out.
.PHONY: spares-fails
spares-fails: $(S)/6_final.odb $(S)/reports/2_5_spares.txt
	@mkdir -p $(BUILD)/ci
	@awk '!done && /^ *- spare_[0-9]+_f1 / { done = 1; next } { print }' $(S)/6_final.def > $(BUILD)/ci/spare_lost.def
	@if $(COUNT_SPARES) $(S)/reports/2_5_spares.txt $(BUILD)/ci/spare_lost.def; then \
	  echo "the spare count passed $(BUILD)/ci/spare_lost.def, which lost a spare"; exit 1; \
	else echo "$(BUILD)/ci/spare_lost.def rejected, as it must be"; fi

.PHONY: slice-stitch slice-cts slice-shift slice-groute slice-route slice-eco slice-final slice-gds slice-sdc slice-handoff
slice-stitch: $(S)/3_4_stitch.odb
slice-cts: $(S)/4_1_cts.odb
slice-shift: $(S)/4_2_shift.odb
slice-groute: $(S)/5_1_groute.odb
slice-route: $(S)/5_2_route.odb
slice-eco: $(S)/5_3_eco.odb
slice-final: $(S)/6_final.odb
slice-gds: $(S)/final.gds
slice-sdc: $(S)/6_final_func.sdc $(S)/6_final_shift.sdc
slice-handoff: $(S)/reports/6_final_spares.txt slice-gds slice-views slice-abstract slice-sdc $(S)/6_final.v $(S)/6_final.sdc $(S)/6_final_slow.spef \
  $(S)/6_final_typical.spef $(S)/6_final_fast.spef $(S)/scan_chains.json

# ---------------------------------------------------------------------------
# Top, on the routed slice's views

TOP_SHIFT_SDC ?= constraints/qsf_top_shift.sdc
TOP_CORNER_VARS = EXTRA_LIBS_SLOW=$(S)/qsf_slice_slow.lib EXTRA_LIBS_FAST=$(S)/qsf_slice_fast.lib
TOP_BACKEND_DEPS = $(TOP_DEPS) $(S)/qsf_slice_fast.lib

$(T)/3_4_stitch.odb: $(T)/3_3_detail.odb flow/top/stitch.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl $(TOP_DEPS)
	$(call place_and_route,top,qsf_top,top/stitch,3_4_stitch,$(TOP_VARS))

$(T)/4_1_cts.odb: $(T)/3_4_stitch.odb flow/top/cts.tcl flow/top/htree.tcl flow/top/block_clock.tcl $(BACKEND_COMMON) $(TOP_BACKEND_DEPS)
	$(call place_and_route,top,qsf_top,top/cts,4_1_cts,$(TOP_VARS) $(TOP_CORNER_VARS))
	@grep -h -E "^(htree|clock_)" $(T)/4_1_cts.log || true

$(T)/4_2_shift.odb: $(T)/4_1_cts.odb flow/common/shift_hold.tcl $(TOP_SHIFT_SDC) $(BACKEND_COMMON) $(TOP_BACKEND_DEPS)
	$(call place_and_route,top,qsf_top,common/shift_hold,4_2_shift,$(TOP_VARS) $(TOP_CORNER_VARS) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC))

$(T)/5_1_groute.odb: $(T)/4_2_shift.odb flow/common/global_route.tcl flow/common/strap_clearance.tcl $(BACKEND_COMMON) $(TOP_BACKEND_DEPS)
	$(call place_and_route,top,qsf_top,common/global_route,5_1_groute,$(TOP_VARS) $(TOP_CORNER_VARS))
	@grep -h -E "^(overflow|grid):" $(T)/5_1_groute.log || true

$(T)/5_2_route.odb: $(T)/5_1_groute.odb flow/common/detail_route.tcl flow/common/route_checks.tcl $(BACKEND_COMMON) $(TOP_BACKEND_DEPS)
	$(call place_and_route,top,qsf_top,common/detail_route,5_2_route,$(TOP_VARS) $(TOP_CORNER_VARS))
	@grep -h -E "^route" $(T)/5_2_route.log || true

$(T)/5_3_eco.odb: $(T)/5_2_route.odb flow/common/eco.tcl flow/common/route_checks.tcl tools/pnr_commands.tcl $(BACKEND_COMMON) $(TOP_BACKEND_DEPS)
	$(call place_and_route,top,qsf_top,common/eco,5_3_eco,$(TOP_VARS) $(TOP_CORNER_VARS))
	@grep -h -E "^route|RCX-091[0-9]" $(T)/5_3_eco.log || true

$(T)/6_final.odb: $(T)/5_3_eco.odb flow/common/final.tcl flow/common/route_checks.tcl flow/common/scan_stitch.tcl $(BACKEND_COMMON) $(TOP_BACKEND_DEPS)
	$(call place_and_route,top,qsf_top,common/final,6_final,$(TOP_VARS) $(TOP_CORNER_VARS))
	@grep -h -E "^(route|scan:)" $(T)/6_final.log || true

$(T)/reports/2_5_spares.txt: $(T)/2_5_grid.odb
$(T)/reports/6_final_spares.txt: $(T)/6_final.odb $(T)/reports/2_5_spares.txt
	@$(COUNT_SPARES) $(T)/reports/2_5_spares.txt $(T)/6_final.def > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@cat $@.tmp && mv $@.tmp $@

$(T)/scan_chains.json $(T)/6_final.v $(T)/6_final.sdc $(T)/6_final_slow.spef $(T)/6_final_typical.spef $(T)/6_final_fast.spef: $(T)/6_final.odb

# The slices' own layout fills their cells; R0 and MY come from the DEF.
$(T)/final.gds: $(T)/6_final.odb $(S)/final.gds scripts/merge_gds.py
	$(call merge_gds,$(T)/6_final.def,$@,$(PLATFORM_LEFS) $(S)/qsf_slice.lef,$(CELL_GDS) $(S)/final.gds)

# Hand-off views of the routed top. None of them feeds a stage, so the routed
# databases never wait on them.
$(T)/qsf_top.lef: $(T)/6_final.odb flow/top/abstract.tcl
	$(call place_and_route,top,qsf_top,top/abstract,final_abstract,$(TOP_VARS))

$(T)/view_func.sdc: $(TOP_SDC)
	grep -v '^ *set_driving_cell' $< > $@

# each corner on the slices' view of the same corner
TOP_VIEW_VARS = SDC_FILE=$(T)/view_func.sdc EXTRA_LEFS=$(S)/qsf_slice.lef
$(T)/qsf_top_%.lib: $(T)/6_final.odb $(T)/6_final_%.spef $(T)/view_func.sdc $(S)/qsf_slice_%.lib flow/common/final_view.tcl
	$(call place_and_route,top,qsf_top,common/final_view,final_view_$*,$(TOP_VIEW_VARS) EXTRA_LIBS=$(S)/qsf_slice_$*.lib CORNER=$*)

$(T)/6_final_func.sdc: $(TOP_SDC) $(HANDOFF_SDC_DEPS) $(T)/6_final.v $(T)/6_final_slow.spef $(T)/6_final_fast.spef \
                      $(S)/qsf_slice_slow.lib $(S)/qsf_slice_fast.lib
	$(call handoff_sdc,$(T),qsf_top,func,$(TOP_SDC),$(S)/qsf_slice_slow.lib,$(S)/qsf_slice_fast.lib)
$(T)/6_final_shift.sdc: $(TOP_SHIFT_SDC) $(HANDOFF_SDC_DEPS) $(T)/6_final.v $(T)/6_final_slow.spef $(T)/6_final_fast.spef \
                       $(S)/qsf_slice_slow.lib $(S)/qsf_slice_fast.lib
	$(call handoff_sdc,$(T),qsf_top,shift,$(TOP_SHIFT_SDC),$(S)/qsf_slice_slow.lib,$(S)/qsf_slice_fast.lib)
$(T)/reports/6_final_func_layout_ports.txt: $(T)/6_final.odb $(TOP_SDC) flow/common/final_ports.tcl scripts/handoff/port_slacks.tcl
	$(call place_and_route,top,qsf_top,common/final_ports,final_ports_func,$(TOP_VARS) $(TOP_CORNER_VARS) MODE=func)
$(T)/reports/6_final_shift_layout_ports.txt: $(T)/6_final.odb $(TOP_SHIFT_SDC) flow/common/final_ports.tcl scripts/handoff/port_slacks.tcl
	$(call place_and_route,top,qsf_top,common/final_ports,final_ports_shift,$(TOP_VARS) $(TOP_CORNER_VARS) SDC_FILE=$(TOP_SHIFT_SDC) MODE=shift)

# insertion and spread over the registers of the spine and the slices
$(T)/reports/6_final_block_clock.txt: $(T)/6_final.odb flow/top/final_clock.tcl flow/top/block_clock.tcl
	$(call place_and_route,top,qsf_top,top/final_clock,6_final_clock,$(TOP_VARS) $(TOP_CORNER_VARS))
	@grep -h -E "^(clock_|hold_)" $(T)/6_final_clock.log || true

$(T)/6_final.png: $(T)/6_final.odb flow/common/picture.tcl
	$(call picture,top,qsf_top,$(T)/6_final.def,$@,EXTRA_LEFS=$(S)/qsf_slice.lef)

.PHONY: top-stitch top-cts top-shift top-groute top-route top-eco top-final top-gds top-clock top-abstract \
        top-views top-sdc top-handoff top-routed-picture handoff
top-stitch: $(T)/3_4_stitch.odb
top-cts: $(T)/4_1_cts.odb
top-shift: $(T)/4_2_shift.odb
top-groute: $(T)/5_1_groute.odb
top-route: $(T)/5_2_route.odb
top-eco: $(T)/5_3_eco.odb
top-final: $(T)/6_final.odb
top-gds: $(T)/final.gds
top-clock: $(T)/reports/6_final_block_clock.txt
top-abstract: $(T)/qsf_top.lef
top-views: $(T)/qsf_top_slow.lib $(T)/qsf_top_typical.lib $(T)/qsf_top_fast.lib
top-sdc: $(T)/6_final_func.sdc $(T)/6_final_shift.sdc
top-handoff: $(T)/reports/6_final_spares.txt top-gds top-clock top-abstract top-views top-sdc $(S)/qsf_slice_typical.lib $(T)/6_final.v $(T)/6_final.sdc \
  $(T)/6_final_slow.spef $(T)/6_final_typical.spef $(T)/6_final_fast.spef $(T)/scan_chains.json

top-routed-picture: $(T)/6_final.png
	convert $< -resize 480x480 -colors 64 -strip doc/images/qsf_top_routed.png

# hand-off views of both levels
handoff: slice-handoff top-handoff
