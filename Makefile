# Quilcene-SF build. `make` rebuilds both levels from the committed files.

BUILD ?= build
THREADS ?= 4
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# The clock of release 2.0, the 1.3 GHz grade (signoff/qsf_slice_1300.limits.toml)
CLOCK_PERIOD_PS := 769
CLOCK_PERIOD_NS := 0.769

include tools/flow.mk

.PHONY: all
all: slice top

# ---------------------------------------------------------------------------
# Sources

PKG_RTL := rtl/qsf_pkg.sv
LIB_RTL := $(sort $(wildcard rtl/lib/*.sv))
SLICE_RTL ?= $(PKG_RTL) $(LIB_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL ?= $(PKG_RTL) $(LIB_RTL) $(sort $(wildcard rtl/spine/*.sv)) $(BUILD)/qsf_top/qsf_slice_ports.sv rtl/qsf_top.sv
SLICE_SDC ?= constraints/qsf_slice_func.sdc
TOP_SDC ?= constraints/qsf_top_func.sdc

FLOW_COMMON := flow/common/settings.tcl flow/common/stage.tcl

# ---------------------------------------------------------------------------
# Slice: synthesis, floorplan and placement

S := $(BUILD)/qsf_slice
SLICE_VARS = SDC_FILE=$(SLICE_SDC) EXTRA_LEFS= EXTRA_LIBS=
SLICE_DEPS = $(FLOW_COMMON) flow/slice/settings.tcl $(SLICE_SDC)

$(S)/1_synth.v: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl $(FLOW_COMMON) flow/slice/settings.tcl
	$(call synthesize,slice,qsf_slice,$(SLICE_RTL),$(SLICE_SDC),,)

$(S)/2_1_floorplan.odb: $(S)/1_synth.v flow/common/floorplan.tcl $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,common/floorplan,2_1_floorplan,$(SLICE_VARS) NETLIST=$<)

$(S)/2_2_pins.odb: $(S)/2_1_floorplan.odb flow/slice/pins.tcl $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,slice/pins,2_2_pins,$(SLICE_VARS))

$(S)/2_3_macros.odb: $(S)/2_2_pins.odb flow/slice/macros.tcl $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,slice/macros,2_3_macros,$(SLICE_VARS))

$(S)/2_4_taps.odb: $(S)/2_3_macros.odb flow/slice/taps.tcl $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,slice/taps,2_4_taps,$(SLICE_VARS))

$(S)/2_5_grid.odb: $(S)/2_4_taps.odb flow/slice/grid.tcl flow/common/spares.tcl $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,slice/grid,2_5_grid,$(SLICE_VARS))

$(S)/2_6_scan.odb: $(S)/2_5_grid.odb flow/common/scan.tcl flow/common/scan_swap.tcl $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,common/scan,2_6_scan,$(SLICE_VARS))

$(S)/3_1_global.odb: $(S)/2_6_scan.odb flow/common/global_place.tcl flow/slice/sparse_regions.tcl $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,common/global_place,3_1_global,$(SLICE_VARS))

$(S)/3_2_repair.odb: $(S)/3_1_global.odb flow/common/repair.tcl $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,common/repair,3_2_repair,$(SLICE_VARS))

$(S)/3_3_detail.odb: $(S)/3_2_repair.odb flow/common/detail_place.tcl $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,common/detail_place,3_3_detail,$(SLICE_VARS))

# The timing views are written from an SDC without driving cells, whose
# clock-port cell would otherwise enter every arc of the view.
$(S)/view_func.sdc: $(SLICE_SDC)
	grep -v '^ *set_driving_cell' $< > $@

# every failing setup endpoint at placement, grouped by path for the run records
$(S)/reports/3_3_detail_endpoints.txt: $(S)/3_3_detail.odb flow/common/endpoints.tcl
	$(call place_and_route,slice,qsf_slice,common/endpoints,3_3_endpoints,$(SLICE_VARS))

$(S)/cells_by_unit.txt: $(S)/1_synth.v scripts/count_cells.py
	$(PYTHON) scripts/count_cells.py --level qsf_slice --depth 2 $< > $@

$(S)/3_3_detail.png: $(S)/3_3_detail.odb flow/common/picture.tcl
	$(call picture,slice,qsf_slice,$(S)/3_3_detail.def,$@,EXTRA_LEFS=)

.PHONY: slice slice-synth slice-floorplan slice-pins slice-macros slice-taps slice-grid slice-scan \
        slice-global slice-repair slice-place slice-abstract slice-views slice-count slice-picture slice-endpoints
slice: slice-handoff
slice-synth: $(S)/1_synth.v
slice-floorplan: $(S)/2_1_floorplan.odb
slice-pins: $(S)/2_2_pins.odb
slice-macros: $(S)/2_3_macros.odb
slice-taps: $(S)/2_4_taps.odb
slice-grid: $(S)/2_5_grid.odb
slice-scan: $(S)/2_6_scan.odb
slice-global: $(S)/3_1_global.odb
slice-repair: $(S)/3_2_repair.odb
slice-place: $(S)/3_3_detail.odb
slice-abstract: $(S)/qsf_slice.lef
slice-views: $(S)/qsf_slice_slow.lib $(S)/qsf_slice_typical.lib $(S)/qsf_slice_fast.lib
slice-count: $(S)/cells_by_unit.txt
slice-picture: $(S)/3_3_detail.png
slice-endpoints: $(S)/reports/3_3_detail_endpoints.txt
	$(PYTHON) scripts/timing_groups.py $<

# ---------------------------------------------------------------------------
# Top: synthesis with the slice as a black box, floorplan and placement

T := $(BUILD)/qsf_top
TOP_EXTRA_LIBS ?= $(S)/qsf_slice_slow.lib
TOP_VARS = SDC_FILE=$(TOP_SDC) EXTRA_LEFS=$(S)/qsf_slice.lef EXTRA_LIBS="$(TOP_EXTRA_LIBS)"
TOP_DEPS = $(FLOW_COMMON) flow/top/settings.tcl $(TOP_SDC) $(S)/qsf_slice.lef $(TOP_EXTRA_LIBS)

# The top sees the slice as a black box with the slice's own port list.
$(T)/qsf_slice_ports.sv: rtl/slice/qsf_slice.sv
	@mkdir -p $(@D)
	{ sed -n '1,/^);/p' $<; echo endmodule; } > $@

$(T)/1_synth.v: $(TOP_RTL) $(TOP_SDC) $(TOP_EXTRA_LIBS) tools/synth.tcl $(FLOW_COMMON) flow/top/settings.tcl
	$(call synthesize,top,qsf_top,$(TOP_RTL),$(TOP_SDC),qsf_slice,$(TOP_EXTRA_LIBS))

$(T)/2_1_floorplan.odb: $(T)/1_synth.v flow/common/floorplan.tcl $(TOP_DEPS)
	$(call place_and_route,top,qsf_top,common/floorplan,2_1_floorplan,$(TOP_VARS) NETLIST=$<)

$(T)/2_2_pins.odb: $(T)/2_1_floorplan.odb flow/top/pins.tcl $(TOP_DEPS)
	$(call place_and_route,top,qsf_top,top/pins,2_2_pins,$(TOP_VARS))

$(T)/2_3_macros.odb: $(T)/2_2_pins.odb flow/top/macros.tcl $(TOP_DEPS)
	$(call place_and_route,top,qsf_top,top/macros,2_3_macros,$(TOP_VARS))

$(T)/2_4_taps.odb: $(T)/2_3_macros.odb flow/top/taps.tcl $(TOP_DEPS)
	$(call place_and_route,top,qsf_top,top/taps,2_4_taps,$(TOP_VARS))

$(T)/2_5_grid.odb: $(T)/2_4_taps.odb flow/top/grid.tcl flow/common/spares.tcl flow/top/bumps.csv $(TOP_DEPS)
	$(call place_and_route,top,qsf_top,top/grid,2_5_grid,$(TOP_VARS))

$(T)/2_6_scan.odb: $(T)/2_5_grid.odb flow/common/scan.tcl flow/common/scan_swap.tcl $(TOP_DEPS)
	$(call place_and_route,top,qsf_top,common/scan,2_6_scan,$(TOP_VARS))

$(T)/3_1_global.odb: $(T)/2_6_scan.odb flow/common/global_place.tcl $(TOP_DEPS)
	$(call place_and_route,top,qsf_top,common/global_place,3_1_global,$(TOP_VARS))

$(T)/3_2_repair.odb: $(T)/3_1_global.odb flow/common/repair.tcl $(TOP_DEPS)
	$(call place_and_route,top,qsf_top,common/repair,3_2_repair,$(TOP_VARS))

$(T)/3_3_detail.odb: $(T)/3_2_repair.odb flow/common/detail_place.tcl $(TOP_DEPS)
	$(call place_and_route,top,qsf_top,common/detail_place,3_3_detail,$(TOP_VARS))

$(T)/reports/3_3_detail_endpoints.txt: $(T)/3_3_detail.odb flow/common/endpoints.tcl
	$(call place_and_route,top,qsf_top,common/endpoints,3_3_endpoints,$(TOP_VARS))

$(T)/cells_by_unit.txt: $(T)/1_synth.v scripts/count_cells.py
	$(PYTHON) scripts/count_cells.py --level qsf_top --depth 2 $< > $@

$(T)/3_3_detail.png: $(T)/3_3_detail.odb flow/common/picture.tcl
	$(call picture,top,qsf_top,$(T)/3_3_detail.def,$@,EXTRA_LEFS=$(S)/qsf_slice.lef)

# The bump array is generated and committed; this target makes it anew.
flow/top/bumps.csv flow/top/bumps.toml: scripts/make_bumps.py scripts/flow_settings.py flow/top/settings.tcl flow/common/settings.tcl
	$(PYTHON) scripts/make_bumps.py

.PHONY: top top-synth top-floorplan top-pins top-macros top-taps top-grid top-scan \
        top-global top-repair top-place top-count top-picture top-endpoints bumps
top: top-handoff
top-synth: $(T)/1_synth.v
top-floorplan: $(T)/2_1_floorplan.odb
top-pins: $(T)/2_2_pins.odb
top-macros: $(T)/2_3_macros.odb
top-taps: $(T)/2_4_taps.odb
top-grid: $(T)/2_5_grid.odb
top-scan: $(T)/2_6_scan.odb
top-global: $(T)/3_1_global.odb
top-repair: $(T)/3_2_repair.odb
top-place: $(T)/3_3_detail.odb
top-picture: $(T)/3_3_detail.png
top-count: $(T)/cells_by_unit.txt
top-endpoints: $(T)/reports/3_3_detail_endpoints.txt
	$(PYTHON) scripts/timing_groups.py $<
bumps: flow/top/bumps.csv

# ---------------------------------------------------------------------------
# Back end of both levels; the top is built on the routed slice's views

include flow/backend.mk
include scripts/handoff/handoff.mk
include tools/equivalence.mk

# ---------------------------------------------------------------------------
# Floorplan check

.PHONY: check-floorplan check-floorplan-fails
# Misses listed in signoff/pending (check_floorplan/LEVEL/RULE) stay open.
check-floorplan: $(S)/3_3_detail.odb $(T)/3_3_detail.odb
	$(PYTHON) scripts/check_floorplan.py --level qsf_slice --def $(S)/3_3_detail.def --pending signoff/pending
	SLICE_LEF=$(S)/qsf_slice.lef $(PYTHON) scripts/check_floorplan.py --level qsf_top --def $(T)/3_3_detail.def --pending signoff/pending

# Each bad case must be caught: a miss, not a crash or a pass, and a miss of
# every rule that the case names (else check_floorplan.py ends with 3).
BAD_CASES := qsf_slice:tests/cases/bad_slice.def:placement,layers,scan,macros,channels,halos,taps,spares,utilization,pins \
  qsf_top:tests/cases/bad_top.def:layers,scan,slices,channels,keep-out,taps,spares,pins

check-floorplan-fails:
	@for case in $(BAD_CASES); do \
	  level=$${case%%:*}; rest=$${case#*:}; def=$${rest%%:*}; rules=$${rest#*:}; \
	  SLICE_LEF=tests/cases/slice_outline.lef $(PYTHON) scripts/check_floorplan.py --level $$level --def $$def --must-miss $$rules; \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then echo "$$def rejected on each of $$rules, as it must be"; \
	  else echo "check_floorplan.py ended with $$status on $$def, not 1"; exit 1; fi; \
	done

.PHONY: clean-slice clean-top
clean-slice:
	rm -rf $(S)
clean-top:
	rm -rf $(T)

# ---------------------------------------------------------------------------
# Protocol models and testbench

include formal/model.mk
include model/cases.mk
include tools/sim.mk
include scripts/checks.mk

# ---------------------------------------------------------------------------
# CI, the README's test command

SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci

.PHONY: ci ci-function ci-early flow-gate flow-gate-fails
ci: ci-function model-test check-port-trace check-floorplan-fails check-floorplan ci-early flow-gate-fails spares-fails flow-gate equivalence equivalence-fails \
    handoff-check-fails

# Mutant runs repeat the bench for every mutant, so they take more cores.
MUTANT_JOBS ?= 10

ci-function:
	$(SIGNOFF) run signoff/qsf_slice_1300.toml --only lock,design,bench,coverage,mutants -j $(MUTANT_JOBS) --out $(CI_OUT)/qsf_slice
	$(SIGNOFF) run signoff/qsf_top_1300.toml --only lock,design,bench,coverage,mutants -j $(MUTANT_JOBS) --out $(CI_OUT)/qsf_top

ci-early: $(S)/3_3_detail.odb $(T)/3_3_detail.odb slice-views
	$(SIGNOFF) run signoff/qsf_slice_1300.toml --early $(S)/3_3_detail.def -j $(THREADS) --out $(CI_OUT)/qsf_slice.early
	$(SIGNOFF) run signoff/qsf_top_1300.toml --early $(T)/3_3_detail.def -j $(THREADS) --out $(CI_OUT)/qsf_top.early

# Whole sign-off, outside CI. Both levels are built to GDS and views, the
# views are read back in the tools that consume them (make handoff-check),
# the sign-off command runs whole on the slice and then the top (whose levels
# check reads the slice's report), and then the project's own target scripts
# run on the layouts. A failed level does not stop the rest; make ends with 1
# if any of them failed.
# The checks run three at a time once the sign-off runs are over: a flat
# timing session takes about 7 GiB.
# Both levels are routed one stage at a time, and the hand-off views are then built HANDOFF_JOBS rules at
# a time, so that the four SDC sessions in OpenSTA (several minutes each) and the GDS merges run side by side.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
CHECK_JOBS ?= 3
HANDOFF_JOBS ?= 4

.PHONY: signoff
signoff:
	$(MAKE) $(S)/6_final.odb $(T)/6_final.odb
	$(MAKE) -j $(HANDOFF_JOBS) handoff
	@status=0; \
	$(MAKE) -j $(HANDOFF_JOBS) handoff-check || status=1; \
	$(SIGNOFF) run signoff/qsf_slice_1300.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/qsf_top_1300.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k -j $(CHECK_JOBS) checks || status=1; \
	exit $$status

# The README's picture, scaled down from the placed top, and the routed slice's
.PHONY: readme-picture slice-routed-picture
readme-picture: $(T)/3_3_detail.png
	convert $< -resize 480x480 -strip doc/images/qsf_top_placed.png

slice-routed-picture: $(S)/6_final.png
	convert $< -resize 480x480 -colors 64 -strip doc/images/qsf_slice_routed.png

# Both levels routed and finished. The stages stop on an unrouted net or a
# wiring fault; the gate reads slack and router violations against the open list.
FLOW_GATE = $(PYTHON) scripts/flow_gate.py --pending signoff/pending

flow-gate: $(S)/6_final.odb $(T)/6_final.odb $(S)/reports/6_final_spares.txt $(T)/reports/6_final_spares.txt
	$(FLOW_GATE) --level qsf_slice --slack $(S)/reports/6_final_slack.txt --drc $(S)/reports/5_3_eco_drc.rpt
	$(FLOW_GATE) --level qsf_top --slack $(T)/reports/6_final_slack.txt --drc $(T)/reports/5_3_eco_drc.rpt

flow-gate-fails:
	@mkdir -p $(CI_OUT)
	@: > $(CI_OUT)/no_violations.rpt
	@$(FLOW_GATE) --level qsf_slice --slack tests/cases/bad_flow_slack.txt --drc $(CI_OUT)/no_violations.rpt; \
	status=$$?; if [ $$status -eq 1 ]; then echo "flow gate rejects a negative slack, as it must"; \
	else echo "flow_gate.py ended with $$status on tests/cases/bad_flow_slack.txt, not 1"; exit 1; fi
