# Release 1.1, an ECO on the release 1.0 databases (runs/eco_flow.rst)

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ES := $(ECO)/qsf_slice
ET := $(ECO)/qsf_top

include tools/eco.mk

# applied in this order; every one must exist
ECO_PATCHES ?= eco/rtl.patch eco/model.patch eco/formal.patch eco/tb.patch

# The patched sources are listed by the shell when a recipe runs, since the
# copy does not exist yet when make reads this file.
ECO_SLICE_RTL = $$(echo $(ECO_SRC)/rtl/qsf_pkg.sv $(ECO_SRC)/rtl/lib/*.sv $(ECO_SRC)/rtl/slice/*.sv)
ECO_SOURCE_FILES := $(shell find rtl tb model formal macros tests/cases -type f 2>/dev/null)

.PHONY: FORCE eco-source eco eco-slice eco-top eco-handoff eco-slice-handoff eco-top-handoff
FORCE:

# ---------------------------------------------------------------------------
# Patched sources. The list's checksum changes with any patch's content or
# name, so the copy is made again even when a patch's time goes back.

$(ECO)/patches.sha256: FORCE
	@mkdir -p $(@D)
	@for patch in $(ECO_PATCHES); do \
	  test -s $$patch || { echo "eco: $$patch is missing; release 1.1 is not built without it"; exit 1; }; \
	done
	@sha256sum $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/applied: $(ECO)/patches.sha256 $(ECO_SOURCE_FILES) scripts/eco/make_source.sh
	bash scripts/eco/make_source.sh $(ECO_SRC) $(ECO_PATCHES)
	cp $(ECO)/patches.sha256 $@

eco-source: $(ECO_SRC)/applied

# ---------------------------------------------------------------------------
# Slice: synthesis of the patched RTL, the released floorplan, spare islands

ES_VARS = SDC_FILE=$(SLICE_SDC) EXTRA_LEFS= EXTRA_LIBS=

$(ES)/1_synth.v: $(ECO_SRC)/applied $(SLICE_SDC) tools/synth.tcl $(FLOW_COMMON) flow/slice/settings.tcl
	$(call synthesize_in,$(ECO),slice,qsf_slice,$(ECO_SLICE_RTL),$(SLICE_SDC))

$(ES)/2_5_carry.odb: $(ES)/1_synth.v $(S)/2_5_grid.odb flow/eco/slice_carry.tcl tools/eco_commands.tcl $(SLICE_DEPS)
	$(call place_and_route_in,$(ECO),slice,qsf_slice,eco/slice_carry,2_5_carry,$(ES_VARS) NETLIST=$< START_DB=$(S)/2_5_grid.odb)

$(ES)/2_5_grid.odb: $(ES)/2_5_carry.odb flow/eco/slice_spares.tcl $(SLICE_DEPS)
	$(call place_and_route_in,$(ECO),slice,qsf_slice,eco/slice_spares,2_5_spares,$(ES_VARS))

# The flow goes on only with the released floorplan: die, rows, tracks, pins,
# macros, taps and grid equal to those of release 1.0.
ECO_COMPARE = $(PYTHON) scripts/eco/compare_floorplan.py --level qsf_slice
$(ES)/reports/2_5_floorplan.txt: $(ES)/2_5_grid.odb $(S)/2_5_grid.odb scripts/eco/compare_floorplan.py
	$(ECO_COMPARE) --start $(S)/2_5_grid.def --eco $(ES)/2_5_grid.def --report $@

# From here on the frozen stage scripts place and route every standard cell
# again, in the ECO's own folder.
$(ES)/2_6_scan.odb: $(ES)/2_5_grid.odb $(ES)/reports/2_5_floorplan.txt flow/common/scan.tcl flow/common/scan_swap.tcl $(SLICE_DEPS)
	$(call place_and_route_in,$(ECO),slice,qsf_slice,common/scan,2_6_scan,$(ES_VARS))

$(ES)/3_1_global.odb: $(ES)/2_6_scan.odb flow/common/global_place.tcl flow/slice/sparse_regions.tcl $(SLICE_DEPS)
	$(call place_and_route_in,$(ECO),slice,qsf_slice,common/global_place,3_1_global,$(ES_VARS))

# The ECO's own repair stages: the frozen ones with high effort and setup
# margins, for the path from the set read into the victim tag (runs/eco_flow.rst).
$(ES)/3_2_repair.odb: $(ES)/3_1_global.odb flow/eco/slice_repair.tcl flow/common/repair.tcl $(SLICE_DEPS)
	$(call place_and_route_in,$(ECO),slice,qsf_slice,eco/slice_repair,3_2_repair,$(ES_VARS))

$(ES)/3_3_detail.odb: $(ES)/3_2_repair.odb flow/common/detail_place.tcl $(SLICE_DEPS)
	$(call place_and_route_in,$(ECO),slice,qsf_slice,common/detail_place,3_3_detail,$(ES_VARS))

$(ES)/3_4_stitch.odb: $(ES)/3_3_detail.odb flow/slice/stitch.tcl flow/common/scan_stitch.tcl $(SLICE_DEPS)
	$(call place_and_route_in,$(ECO),slice,qsf_slice,slice/stitch,3_4_stitch,$(ES_VARS))

$(ES)/4_1_cts.odb: $(ES)/3_4_stitch.odb flow/slice/cts.tcl $(BACKEND_COMMON) $(SLICE_DEPS)
	$(call place_and_route_in,$(ECO),slice,qsf_slice,slice/cts,4_1_cts,$(ES_VARS))

$(ES)/4_2_shift.odb: $(ES)/4_1_cts.odb flow/common/shift_hold.tcl $(SLICE_SHIFT_SDC) $(BACKEND_COMMON) $(SLICE_DEPS)
	$(call place_and_route_in,$(ECO),slice,qsf_slice,common/shift_hold,4_2_shift,$(ES_VARS) SHIFT_SDC_FILE=$(SLICE_SHIFT_SDC))

$(ES)/5_1_groute.odb: $(ES)/4_2_shift.odb flow/common/global_route.tcl flow/common/strap_clearance.tcl $(BACKEND_COMMON) $(SLICE_DEPS)
	$(call place_and_route_in,$(ECO),slice,qsf_slice,common/global_route,5_1_groute,$(ES_VARS))

$(ES)/5_2_route.odb: $(ES)/5_1_groute.odb flow/common/detail_route.tcl flow/common/route_checks.tcl $(BACKEND_COMMON) $(SLICE_DEPS)
	$(call place_and_route_in,$(ECO),slice,qsf_slice,common/detail_route,5_2_route,$(ES_VARS))

# timing ECO on the routed database, then the final stage
$(ES)/5_3_eco.odb: $(ES)/5_2_route.odb flow/eco/slice_eco.tcl flow/common/route_checks.tcl tools/pnr_commands.tcl $(BACKEND_COMMON) $(SLICE_DEPS)
	$(call place_and_route_in,$(ECO),slice,qsf_slice,eco/slice_eco,5_3_eco,$(ES_VARS))

$(ES)/6_final.odb: $(ES)/5_3_eco.odb flow/common/final.tcl flow/common/route_checks.tcl flow/common/scan_stitch.tcl $(BACKEND_COMMON) $(SLICE_DEPS)
	$(call place_and_route_in,$(ECO),slice,qsf_slice,common/final,6_final,$(ES_VARS))

$(ES)/scan_chains.json $(ES)/6_final.v $(ES)/6_final.sdc $(ES)/6_final_slow.spef $(ES)/6_final_typical.spef $(ES)/6_final_fast.spef \
  $(ES)/6_final.def $(ES)/reports/6_final_slack.txt: $(ES)/6_final.odb
$(ES)/3_3_detail.def: $(ES)/3_3_detail.odb
$(ES)/reports/5_3_eco_drc.rpt: $(ES)/5_3_eco.odb

# Every spare gate and tie cell placed at the floorplan is still in the final layout.
$(ES)/reports/6_final_spares.txt: $(ES)/6_final.odb $(ES)/reports/2_5_floorplan.txt
	@placed=$$(awk '$$1 == "spare_gates" || $$1 == "tie_cells" { total += $$2 } END { print total + 0 }' $(ES)/reports/2_5_spares.txt); \
	found=$$(awk '/^COMPONENTS / { on = 1 } /^END COMPONENTS/ { on = 0 } on && $$1 == "-" && $$2 ~ /^spare_[0-9]+_/' $(ES)/6_final.def | wc -l); \
	echo "spares: $$found of $$placed spare cells in the final layout"; \
	if [ "$$placed" -eq 0 ] || [ "$$found" -ne "$$placed" ]; then exit 1; fi; \
	{ cat $(ES)/reports/2_5_spares.txt; echo "in_final_layout $$found"; } > $@

# ---------------------------------------------------------------------------
# Slice views, as the frozen slice's (flow/backend.mk)

$(ES)/final.gds: $(ES)/6_final.odb scripts/merge_gds.py
	$(call merge_gds,$(ES)/6_final.def,$@,$(SLICE_GDS_LEFS),$(CELL_GDS))

$(ES)/qsf_slice.lef: $(ES)/6_final.odb flow/common/final_abstract.tcl
	$(call place_and_route_in,$(ECO),slice,qsf_slice,common/final_abstract,final_abstract,$(ES_VARS))

$(ES)/view_func.sdc: $(SLICE_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

ES_VIEW_VARS = SDC_FILE=$(ES)/view_func.sdc EXTRA_LEFS= EXTRA_LIBS=
$(ES)/qsf_slice_%.lib: $(ES)/6_final.odb $(ES)/view_func.sdc flow/common/final_view.tcl
	$(call place_and_route_in,$(ECO),slice,qsf_slice,common/final_view,final_view_$*,$(ES_VIEW_VARS) CORNER=$*)

$(ES)/6_final_func.sdc: $(SLICE_SDC) $(HANDOFF_SDC_DEPS) $(ES)/6_final.v $(ES)/6_final_slow.spef $(ES)/6_final_fast.spef
	$(call handoff_sdc,$(ES),qsf_slice,func,$(SLICE_SDC),,)
$(ES)/6_final_shift.sdc: $(SLICE_SHIFT_SDC) $(HANDOFF_SDC_DEPS) $(ES)/6_final.v $(ES)/6_final_slow.spef $(ES)/6_final_fast.spef
	$(call handoff_sdc,$(ES),qsf_slice,shift,$(SLICE_SHIFT_SDC),,)
$(ES)/reports/6_final_func_layout_ports.txt: $(ES)/6_final.odb $(SLICE_SDC) flow/common/final_ports.tcl scripts/handoff/port_slacks.tcl
	$(call place_and_route_in,$(ECO),slice,qsf_slice,common/final_ports,final_ports_func,SDC_FILE=$(SLICE_SDC) EXTRA_LEFS= EXTRA_LIBS= MODE=func)
$(ES)/reports/6_final_shift_layout_ports.txt: $(ES)/6_final.odb $(SLICE_SHIFT_SDC) flow/common/final_ports.tcl scripts/handoff/port_slacks.tcl
	$(call place_and_route_in,$(ECO),slice,qsf_slice,common/final_ports,final_ports_shift,SDC_FILE=$(SLICE_SHIFT_SDC) EXTRA_LEFS= EXTRA_LIBS= MODE=shift)

$(ES)/6_final.png: $(ES)/6_final.odb flow/common/picture.tcl
	$(call picture,slice,qsf_slice,$(ES)/6_final.def,$@,EXTRA_LEFS=)

ES_VIEWS = $(ES)/qsf_slice.lef $(ES)/qsf_slice_slow.lib $(ES)/qsf_slice_typical.lib $(ES)/qsf_slice_fast.lib

eco-slice: $(ES)/6_final.odb $(ES)/reports/6_final_spares.txt $(ES)/final.gds $(ES_VIEWS)

eco-slice-handoff: eco-slice $(ES)/6_final_func.sdc $(ES)/6_final_shift.sdc $(ES)/6_final.v $(ES)/6_final.sdc \
  $(ES)/6_final_slow.spef $(ES)/6_final_typical.spef $(ES)/6_final_fast.spef $(ES)/scan_chains.json

# ---------------------------------------------------------------------------
# Top: the released layout, files as they are, with the ECO slice's views

ET_RELEASED := 1_synth.v 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final_slow.spef 6_final_typical.spef \
               6_final_fast.spef scan_chains.json reports/5_3_eco_drc.rpt
$(T)/reports/5_3_eco_drc.rpt: $(T)/5_3_eco.odb

$(addprefix $(ET)/,$(ET_RELEASED)): $(ET)/%: $(T)/%
	@mkdir -p $(@D)
	cp $< $@

# The top reads the slice through its abstract, which the ECO must leave as released.
$(ET)/reports/slice_abstract.txt: $(ES)/qsf_slice.lef $(S)/qsf_slice.lef
	@mkdir -p $(@D)
	@if cmp -s $(S)/qsf_slice.lef $(ES)/qsf_slice.lef; then \
	  echo "abstract: $(ES)/qsf_slice.lef equals $(S)/qsf_slice.lef" | tee $@; \
	else echo "abstract: the ECO slice's abstract differs from release 1.0's"; \
	  diff $(S)/qsf_slice.lef $(ES)/qsf_slice.lef | head -20; exit 1; fi

ET_VARS = SDC_FILE=$(TOP_SDC) EXTRA_LEFS=$(ES)/qsf_slice.lef EXTRA_LIBS=$(ES)/qsf_slice_slow.lib
ET_CORNER_VARS = EXTRA_LIBS_SLOW=$(ES)/qsf_slice_slow.lib EXTRA_LIBS_FAST=$(ES)/qsf_slice_fast.lib
ET_DEPS = $(ET)/6_final.odb $(ET)/reports/slice_abstract.txt $(ES)/qsf_slice_slow.lib $(ES)/qsf_slice_fast.lib \
          $(FLOW_COMMON) flow/top/settings.tcl $(TOP_SDC)

# final reports of the released layout on the ECO slice's views
$(ET)/reports/6_final_slack.txt: $(ET_DEPS) $(ET)/6_final_slow.spef $(ET)/6_final_fast.spef flow/eco/top_reports.tcl $(BACKEND_COMMON)
	$(call place_and_route_in,$(ECO),top,qsf_top,eco/top_reports,6_final_reports,$(ET_VARS) $(ET_CORNER_VARS))

$(ET)/reports/6_final_block_clock.txt: $(ET_DEPS) $(ET)/6_final_slow.spef flow/top/final_clock.tcl flow/top/block_clock.tcl
	$(call place_and_route_in,$(ECO),top,qsf_top,top/final_clock,6_final_clock,$(ET_VARS) $(ET_CORNER_VARS))

$(ET)/final.gds: $(ET)/6_final.def $(ET)/reports/slice_abstract.txt $(ES)/final.gds scripts/merge_gds.py
	$(call merge_gds,$(ET)/6_final.def,$@,$(PLATFORM_LEFS) $(ES)/qsf_slice.lef,$(CELL_GDS) $(ES)/final.gds)

# The top's abstract is written anew and must equal release 1.0's.
$(ET)/qsf_top.lef: $(ET_DEPS) flow/top/abstract.tcl $(T)/qsf_top.lef
	$(call place_and_route_in,$(ECO),top,qsf_top,top/abstract,final_abstract,$(ET_VARS))
	@if cmp -s $(T)/qsf_top.lef $@; then echo "abstract: $@ equals $(T)/qsf_top.lef"; \
	else echo "abstract: the ECO top's abstract differs from release 1.0's"; diff $(T)/qsf_top.lef $@ | head -20; \
	  mv $@ $@.different; exit 1; fi

$(ET)/view_func.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# each corner in a session of its own, on the ECO slice's view of that corner
ET_VIEW_VARS = SDC_FILE=$(ET)/view_func.sdc EXTRA_LEFS=$(ES)/qsf_slice.lef
$(ET)/qsf_top_%.lib: $(ET_DEPS) $(ET)/6_final_%.spef $(ET)/view_func.sdc $(ES)/qsf_slice_%.lib flow/common/final_view.tcl
	$(call place_and_route_in,$(ECO),top,qsf_top,common/final_view,final_view_$*,$(ET_VIEW_VARS) EXTRA_LIBS=$(ES)/qsf_slice_$*.lib CORNER=$*)

$(ET)/6_final_func.sdc: $(TOP_SDC) $(HANDOFF_SDC_DEPS) $(ET)/6_final.v $(ET)/6_final_slow.spef $(ET)/6_final_fast.spef \
                       $(ES)/qsf_slice_slow.lib $(ES)/qsf_slice_fast.lib
	$(call handoff_sdc,$(ET),qsf_top,func,$(TOP_SDC),$(ES)/qsf_slice_slow.lib,$(ES)/qsf_slice_fast.lib)
$(ET)/6_final_shift.sdc: $(TOP_SHIFT_SDC) $(HANDOFF_SDC_DEPS) $(ET)/6_final.v $(ET)/6_final_slow.spef $(ET)/6_final_fast.spef \
                        $(ES)/qsf_slice_slow.lib $(ES)/qsf_slice_fast.lib
	$(call handoff_sdc,$(ET),qsf_top,shift,$(TOP_SHIFT_SDC),$(ES)/qsf_slice_slow.lib,$(ES)/qsf_slice_fast.lib)
$(ET)/reports/6_final_func_layout_ports.txt: $(ET_DEPS) flow/common/final_ports.tcl scripts/handoff/port_slacks.tcl
	$(call place_and_route_in,$(ECO),top,qsf_top,common/final_ports,final_ports_func,$(ET_VARS) $(ET_CORNER_VARS) MODE=func)
$(ET)/reports/6_final_shift_layout_ports.txt: $(ET_DEPS) $(TOP_SHIFT_SDC) flow/common/final_ports.tcl scripts/handoff/port_slacks.tcl
	$(call place_and_route_in,$(ECO),top,qsf_top,common/final_ports,final_ports_shift,$(ET_VARS) $(ET_CORNER_VARS) SDC_FILE=$(TOP_SHIFT_SDC) MODE=shift)

# The README's picture of the ECO slice, routed in release 1.0's floorplan
.PHONY: eco-slice-routed-picture
eco-slice-routed-picture: $(ES)/6_final.png
	convert $< -resize 480x480 -colors 64 -strip doc/images/qsf_slice_eco_routed.png

$(ET)/6_final.png: $(ET)/6_final.odb flow/common/picture.tcl
	$(call picture,top,qsf_top,$(ET)/6_final.def,$@,EXTRA_LEFS=$(ES)/qsf_slice.lef)

eco-top: $(addprefix $(ET)/,$(ET_RELEASED)) $(ET)/reports/6_final_slack.txt $(ET)/reports/6_final_block_clock.txt $(ET)/final.gds $(ET)/qsf_top.lef \
  $(ET)/qsf_top_slow.lib $(ET)/qsf_top_typical.lib $(ET)/qsf_top_fast.lib

eco-top-handoff: eco-top $(ET)/6_final_func.sdc $(ET)/6_final_shift.sdc $(ET)/6_final.v $(ET)/6_final.sdc \
  $(ET)/6_final_slow.spef $(ET)/6_final_typical.spef $(ET)/6_final_fast.spef $(ET)/scan_chains.json $(ES)/qsf_slice_typical.lib

# both ECO levels through the final stage and their views
eco: eco-slice eco-top

# hand-off views of both levels, from the ECO's databases
eco-handoff: eco-slice-handoff eco-top-handoff
handoff: eco-handoff

# The ECO's hand-off views read back in the tools that consume them, as release 1.0's are
# (scripts/handoff/handoff.mk), into a folder of their own
.PHONY: handoff-check-eco
handoff-check-eco:
	$(MAKE) handoff-check HANDOFF_BUILD=$(ECO) HANDOFF_CHECK=$(ECO)/handoff_check

# ---------------------------------------------------------------------------
# Checks of the ECO's layouts in CI

.PHONY: eco-floorplan-fails eco-check-floorplan eco-flow-gate eco-early eco-function

# The comparison must pass on a floorplan with other cells and spares, and
# fail on one with a moved macro, pin and strap, a lost tap and a shorter row.
eco-floorplan-fails:
	$(ECO_COMPARE) --start tests/cases/eco_floorplan_start.def --eco tests/cases/eco_floorplan_same.def
	@$(ECO_COMPARE) --start tests/cases/eco_floorplan_start.def --eco tests/cases/eco_floorplan_moved.def; \
	status=$$?; if [ $$status -eq 1 ]; then echo "compare_floorplan.py rejects a moved floorplan, as it must"; \
	else echo "compare_floorplan.py ended with $$status on tests/cases/eco_floorplan_moved.def, not 1"; exit 1; fi

eco-check-floorplan: $(ES)/3_3_detail.odb
	$(PYTHON) scripts/check_floorplan.py --level qsf_slice --def $(ES)/3_3_detail.def --released-outline --pending signoff/pending

eco-flow-gate: $(ES)/6_final.odb $(ES)/reports/6_final_spares.txt $(ET)/reports/6_final_slack.txt $(ET)/reports/5_3_eco_drc.rpt
	$(FLOW_GATE) --level qsf_slice_eco --slack $(ES)/reports/6_final_slack.txt --drc $(ES)/reports/5_3_eco_drc.rpt
	$(FLOW_GATE) --level qsf_top_eco --slack $(ET)/reports/6_final_slack.txt --drc $(ET)/reports/5_3_eco_drc.rpt

eco-early: $(ES)/3_3_detail.odb $(T)/3_3_detail.odb $(ES_VIEWS)
	$(SIGNOFF) run signoff/qsf_slice_eco.toml --early $(ES)/3_3_detail.def -j $(THREADS) --out $(CI_OUT)/qsf_slice_eco.early
	$(SIGNOFF) run signoff/qsf_top_eco.toml --early $(T)/3_3_detail.def -j $(THREADS) --out $(CI_OUT)/qsf_top_eco.early

eco-function: $(ECO_SRC)/applied
	$(SIGNOFF) run signoff/qsf_slice_eco.toml --only lock,design,bench -j $(MUTANT_JOBS) --out $(CI_OUT)/qsf_slice_eco
	$(SIGNOFF) run signoff/qsf_top_eco.toml --only lock,design,bench -j $(MUTANT_JOBS) --out $(CI_OUT)/qsf_top_eco

# ---------------------------------------------------------------------------
# Release 1.1 benches on the patched copy: the twelve runs and the slow-host
# runs, the isolation runs with their targets, and the review cases

ECO_BENCH_VARS = BENCH_SRC=$(ECO_SRC) BENCH_BUILD=$(ECO)/bench

.PHONY: eco-bench eco-bench-isolation eco-bench-review
eco-bench: $(ECO_SRC)/applied
	$(MAKE) $(ECO_BENCH_VARS) bench bench-slowhost

eco-bench-isolation: $(ECO_SRC)/applied
	$(MAKE) $(ECO_BENCH_VARS) bench-isolation
	$(MAKE) $(ECO_BENCH_VARS) check-isolation

eco-bench-review: $(ECO_SRC)/applied
	$(MAKE) $(ECO_BENCH_VARS) bench-review

# Reference model tests and protocol models of release 1.1, in the patched copy
.PHONY: eco-model-test eco-model
eco-model-test: $(ECO_SRC)/applied
	cd $(ECO_SRC) && $(PYTHON) model/qsf_model_test.py

eco-model: $(ECO_SRC)/applied
	$(MAKE) -C $(ECO_SRC) -f formal/model.mk BUILD=$(abspath $(ECO)) model model-mutants

.PHONY: clean-eco
clean-eco:
	rm -rf $(ECO)
