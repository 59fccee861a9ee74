# GDS merge of the back end, included by flow/backend.mk. KLayout's Python
# module streams the DEF and reads the cells' own layouts.

KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
LAYOUT_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
SLICE_GDS_LEFS = $(PLATFORM_LEFS)

# The platform ships no layout for its fake memories, which stay empty cells.
GDS_ALLOW_EMPTY ?= fake.*

# $(call merge_gds,def,gds,lefs,layouts)
define merge_gds
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(1) --out $(2) --tech $(LAYOUT_TECH) \
	  $(foreach lef,$(3),--lef $(lef)) $(foreach gds,$(4),--gds $(gds)) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	@tail -3 $(2).log
endef
