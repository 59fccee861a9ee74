# Quilcene-SF build. `make` rebuilds both levels from the committed files.

BUILD ?= build
THREADS ?= 4
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

include tools/flow.mk

.PHONY: all
all: slice top

# ---------------------------------------------------------------------------
# Sources

PKG_RTL := rtl/qsf_pkg.sv
LIB_RTL := $(sort $(wildcard rtl/lib/*.sv))
SLICE_RTL ?= $(PKG_RTL) $(LIB_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL ?= $(PKG_RTL) $(LIB_RTL) $(sort $(wildcard rtl/spine/*.sv)) rtl/slice/qsf_slice.sv rtl/qsf_top.sv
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

$(S)/2_1_floorplan.odb: $(S)/1_synth.v flow/slice/floorplan.tcl $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,floorplan,2_1_floorplan,$(SLICE_VARS) NETLIST=$<)

$(S)/2_2_pins.odb: $(S)/2_1_floorplan.odb flow/slice/pins.tcl $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,pins,2_2_pins,$(SLICE_VARS))

$(S)/2_3_macros.odb: $(S)/2_2_pins.odb flow/slice/macros.tcl $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,macros,2_3_macros,$(SLICE_VARS))

$(S)/2_4_taps.odb: $(S)/2_3_macros.odb flow/slice/taps.tcl $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,taps,2_4_taps,$(SLICE_VARS))

$(S)/2_5_grid.odb: $(S)/2_4_taps.odb flow/slice/grid.tcl $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,grid,2_5_grid,$(SLICE_VARS))

$(S)/2_6_scan.odb: $(S)/2_5_grid.odb flow/slice/scan.tcl flow/common/scan_swap.tcl $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,scan,2_6_scan,$(SLICE_VARS))

$(S)/3_1_global.odb: $(S)/2_6_scan.odb flow/slice/global_place.tcl $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,global_place,3_1_global,$(SLICE_VARS))

$(S)/3_2_repair.odb: $(S)/3_1_global.odb flow/slice/repair.tcl $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,repair,3_2_repair,$(SLICE_VARS))

$(S)/3_3_detail.odb: $(S)/3_2_repair.odb flow/slice/detail_place.tcl $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,detail_place,3_3_detail,$(SLICE_VARS))

$(S)/qsf_slice.lef: $(S)/3_3_detail.odb flow/slice/abstract.tcl $(SLICE_DEPS)
	$(call place_and_route,slice,qsf_slice,abstract,abstract,$(SLICE_VARS))

$(S)/3_3_detail.png: $(S)/3_3_detail.odb flow/common/picture.tcl
	$(call picture,slice,qsf_slice,$(S)/3_3_detail.def,$@,EXTRA_LEFS=)

.PHONY: slice slice-synth slice-floorplan slice-pins slice-macros slice-taps slice-grid slice-scan \
        slice-global slice-repair slice-place slice-abstract slice-picture
slice: slice-place slice-abstract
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
slice-picture: $(S)/3_3_detail.png

# ---------------------------------------------------------------------------
# Top: synthesis with the slice as a black box, floorplan and placement

.PHONY: top
top:

# ---------------------------------------------------------------------------
# Floorplan check

.PHONY: check-floorplan check-floorplan-fails
check-floorplan: $(S)/3_3_detail.def
	$(PYTHON) scripts/check_floorplan.py --level qsf_slice --def $(S)/3_3_detail.def

# The bad case must be caught: a miss, not a crash or a pass.
check-floorplan-fails:
	@$(PYTHON) scripts/check_floorplan.py --level qsf_slice --def tests/cases/bad_slice.def; status=$$?; \
	if [ $$status -eq 1 ]; then echo "bad floorplan rejected, as it must be"; \
	else echo "check_floorplan.py ended with $$status on a bad floorplan, not 1"; exit 1; fi

.PHONY: clean-slice clean-top
clean-slice:
	rm -rf $(S)
