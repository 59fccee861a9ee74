# Equivalence of each level's final netlist to its RTL, with scan held off.
# Included by the Makefile after S, T, SLICE_RTL and TOP_RTL.

EQ_DIR := $(BUILD)/equivalence
EQ_WALL ?= 1800
EQ_THREADS ?= $(THREADS)
EQ_SLICE_NETLIST ?= $(S)/6_final.v
EQ_TOP_NETLIST ?= $(T)/6_final.v
EQ_SLICE_STAGES ?= $(S)/1_stages
EQ_TOP_STAGES ?= $(T)/1_stages

# slow-corner cells as synthesis reads them, and the macros' own views
EQ_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQ_LIBS = $(sort $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT, \
            $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
          $(EQ_LIB_DIR)/fakeram_256x128.lib $(EQ_LIB_DIR)/fakeregfile_64x64.lib $(EQ_LIB_DIR)/fakeregfile_128x64.lib

# Scan is held off, and its outputs, which the RTL ties to zero, are left out
# of both designs.
EQ_ARGS = --lib $(EQ_LIBS) --clock clk --constant scan_en=0 --drop-output scan_out \
          --wall $(EQ_WALL) --threads $(EQ_THREADS) $(EQ_SPARE_ARGS)

# Both levels carry spare-cell islands from the floorplan on (flow/common/spares.tcl):
# flops with their inputs on tie cells and their outputs open, which the RTL lacks
# and no output reads, so the proof takes them as they are. They are counted in
# the summary, and the check fails if the netlist holds none.
EQ_SPARE_ARGS ?= --spare-prefix spare_

# The slice's ingress queues of six entries and its retry lists of 48 read past
# their ends, which the RTL leaves as x, so an x of the reference may take any
# value there. The top has no such read and keeps the stricter reading.
EQ_SLICE_ARGS = --top qsf_slice --rtl $(SLICE_RTL) --stages $(EQ_SLICE_STAGES) --golden-x dont_care $(EQ_ARGS)
EQ_TOP_ARGS = --top qsf_top --rtl $(TOP_RTL) --blackbox qsf_slice --stages $(EQ_TOP_STAGES) --golden-x free $(EQ_ARGS)

# registers that the broken copies invert at their data pin
EQ_SLICE_MUTANT ?= u_bisnp_out\.bisnp_msg\[0\]
EQ_TOP_MUTANT ?= u_spine\.u_egress\.host_bisnp_msg\[0\]

.PHONY: equivalence equivalence-slice equivalence-top equivalence-fails equivalence-fails-slice equivalence-fails-top

equivalence: equivalence-slice equivalence-top

# The netlists are not rebuilt from here; a missing one fails the check.
equivalence-slice:
	$(PYTHON) tools/equivalence.py $(EQ_SLICE_ARGS) --netlist $(EQ_SLICE_NETLIST) --work $(EQ_DIR)/qsf_slice

equivalence-top: $(T)/qsf_slice_ports.sv
	$(PYTHON) tools/equivalence.py $(EQ_TOP_ARGS) --netlist $(EQ_TOP_NETLIST) --work $(EQ_DIR)/qsf_top

# Each broken netlist must end as a difference, not as a proof or no answer.
equivalence-fails: equivalence-fails-slice equivalence-fails-top

equivalence-fails-slice:
	$(PYTHON) tools/equivalence.py $(EQ_SLICE_ARGS) --netlist $(EQ_SLICE_NETLIST) --work $(EQ_DIR)/qsf_slice_broken \
	  --invert-data '$(EQ_SLICE_MUTANT)' --expect different

equivalence-fails-top: $(T)/qsf_slice_ports.sv
	$(PYTHON) tools/equivalence.py $(EQ_TOP_ARGS) --netlist $(EQ_TOP_NETLIST) --work $(EQ_DIR)/qsf_top_broken \
	  --invert-data '$(EQ_TOP_MUTANT)' --expect different
