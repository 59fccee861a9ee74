# Check scripts for what sign-off does not judge (doc/checks.rst). Included by the Makefile after S and T.

include tools/checks.mk

# The levels' build folders and the sources that the checks read. They point
# at the checkout's build unless make is given others.
CHECK_SLICE ?= $(S)
CHECK_TOP ?= $(T)
CHECK_SRC ?= .

CHECKS ?= $(BUILD)/checks
CHECK_PY := $(PYTHON) scripts/checks
CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_MODELS := $(CHECK_SRC)/macros/fakeram_256x128.v $(CHECK_SRC)/macros/fakeregfile_64x64.v $(CHECK_SRC)/macros/fakeregfile_128x64.v
CHECK_RTL = $(CHECK_SRC)/rtl/qsf_pkg.sv $(sort $(wildcard $(CHECK_SRC)/rtl/lib/*.sv)) $(sort $(wildcard $(CHECK_SRC)/rtl/slice/*.sv)) \
            $(sort $(wildcard $(CHECK_SRC)/rtl/spine/*.sv)) $(CHECK_SRC)/rtl/qsf_top.sv

# final results of the back end
# The back end writes one SPEF a corner from the same extraction rules, so one serves every session.
SLICE_FINAL_NETLIST ?= $(CHECK_SLICE)/6_final.v
TOP_FINAL_NETLIST ?= $(CHECK_TOP)/6_final.v
SLICE_SPEF ?= $(CHECK_SLICE)/6_final_slow.spef
TOP_SPEF ?= $(CHECK_TOP)/6_final_slow.spef
TOP_FINAL_DEF ?= $(CHECK_TOP)/6_final.def
SLICE_PLACED_DEF ?= $(CHECK_SLICE)/3_3_detail.def
SLICE_ABSTRACT ?= $(CHECK_SLICE)/qsf_slice.lef
SLICE_CHAINS ?= $(CHECK_SLICE)/scan_chains.json
TOP_CHAINS ?= $(CHECK_TOP)/scan_chains.json
SLICE_SIGNOFF ?= $(BUILD)/signoff/qsf_slice_1300/report.json
TOP_SIGNOFF ?= $(BUILD)/signoff/qsf_top_1300/report.json
HOLD_PREFIX ?= hold

.PHONY: checks check-scan check-scan-slice check-scan-top check-reset check-flat-timing check-clock \
        check-hold-buffers check-slvt check-ir check-window check-floorplan-targets check-idle-power checks-fail \
        check-isolation

checks: check-scan check-reset check-flat-timing check-clock check-hold-buffers check-slvt check-ir \
        check-window check-floorplan-targets check-idle-power

# ---------------------------------------------------------------------------
# Scan shift through every chain of the final netlists

SCAN_ARGS = --cell-models $(CELL_MODELS) $(addprefix --model ,$(MACRO_MODELS)) --simulator "$(SCAN_SIM)"

check-scan: check-scan-slice check-scan-top

check-scan-slice:
	$(CHECK_PY)/scan_shift.py --top qsf_slice --netlist $(SLICE_FINAL_NETLIST) --chains $(SLICE_CHAINS) \
	  --work $(CHECKS)/scan_slice $(SCAN_ARGS)

check-scan-top:
	$(CHECK_PY)/scan_shift.py --top qsf_top --netlist $(TOP_FINAL_NETLIST) --netlist $(SLICE_FINAL_NETLIST) \
	  --chains $(TOP_CHAINS) --slice-chains $(SLICE_CHAINS) --work $(CHECKS)/scan_top $(SCAN_ARGS)

# ---------------------------------------------------------------------------
# Control outputs of the RTL after reset, in four states

$(CHECKS)/reset/files.f: $(CHECK_RTL) $(MACRO_MODELS) scripts/checks/reset_outputs_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CHECK_RTL) \
	  scripts/checks/reset_outputs_tb.sv > $@

check-reset: $(CHECKS)/reset/files.f
	$(CHECK_PY)/reset_outputs.py --files $< --simulator "$(RESET_SIM)" --log $(CHECKS)/reset/simulation.log

# ---------------------------------------------------------------------------
# Flat timing across both levels, each corner in a session of its own

FLAT_INPUTS = $(SLICE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(SLICE_SPEF) $(TOP_SPEF) $(TOP_SDC) \
              scripts/checks/flat_timing.tcl
FLAT_REPORTS := $(CHECKS)/flat/setup_slow.txt $(CHECKS)/flat/hold_slow.txt $(CHECKS)/flat/hold_fast.txt

# Each session takes one thread and about 6.9 GiB. A session took 12.2 to 12.7 minutes with all three side
# by side (make -j3) on the first full pass's results, so 40 minutes leaves room for a machine shared with
# sign-off runs, and a session that stops for any other reason still fails. Three at once need about 21 GiB,
# so run them side by side only when no sign-off run shares the machine.
FLAT_TIMEOUT ?= 2400

# $(call flat_session,paths,corner,slice netlist,top netlist,slice spef,top spef,sdc,report,clock report)
define flat_session
	@mkdir -p $(dir $(8))
	PATHS=$(1) CORNER=$(2) SLICE_NETLIST=$(3) TOP_NETLIST=$(4) SLICE_SPEF=$(5) TOP_SPEF=$(6) SDC=$(7) \
	  REPORT=$(8) CLOCK_REPORT=$(9) \
	  timeout $(FLAT_TIMEOUT) sta -threads 1 -no_init -no_splash -exit scripts/checks/flat_timing.tcl \
	  > $(basename $(8)).log 2>&1 || { grep -v '^Warning' $(basename $(8)).log | tail -20; exit 2; }
	@grep -h '^flat_timing' $(basename $(8)).log
endef

$(CHECKS)/flat/setup_slow.txt: $(FLAT_INPUTS)
	$(call flat_session,setup,slow,$(SLICE_FINAL_NETLIST),$(TOP_FINAL_NETLIST),$(SLICE_SPEF),$(TOP_SPEF),$(TOP_SDC),$@,$(CHECKS)/flat/clock_arrivals.txt)

$(CHECKS)/flat/hold_slow.txt: $(FLAT_INPUTS)
	$(call flat_session,hold,slow,$(SLICE_FINAL_NETLIST),$(TOP_FINAL_NETLIST),$(SLICE_SPEF),$(TOP_SPEF),$(TOP_SDC),$@,)

$(CHECKS)/flat/hold_fast.txt: $(FLAT_INPUTS)
	$(call flat_session,hold,fast,$(SLICE_FINAL_NETLIST),$(TOP_FINAL_NETLIST),$(SLICE_SPEF),$(TOP_SPEF),$(TOP_SDC),$@,)

check-flat-timing: $(FLAT_REPORTS)
	$(CHECK_PY)/flat_timing.py --require-gates $(addprefix --report ,$^)

# ---------------------------------------------------------------------------
# Targets

check-clock: $(CHECKS)/flat/setup_slow.txt
	$(CHECK_PY)/clock_tree.py --arrivals $(CHECKS)/flat/clock_arrivals.txt

check-hold-buffers:
	$(CHECK_PY)/hold_buffers.py --slice-netlist $(SLICE_FINAL_NETLIST) --top-netlist $(TOP_FINAL_NETLIST) \
	  $(addprefix --lef ,$(CELL_LEFS)) --prefix $(HOLD_PREFIX)

check-slvt:
	$(CHECK_PY)/slvt_cells.py --slice-netlist $(SLICE_FINAL_NETLIST) --top-netlist $(TOP_FINAL_NETLIST)

check-ir:
	$(CHECK_PY)/ir_drop.py --slice-report $(SLICE_SIGNOFF) --top-report $(TOP_SIGNOFF)

check-floorplan-targets:
	$(CHECK_PY)/floorplan_targets.py --slice-def $(SLICE_PLACED_DEF) --top-def $(TOP_FINAL_DEF) \
	  --slice-lef $(SLICE_ABSTRACT)

# The bench, built with the window monitor bound into the spine's window unit
WINDOW_RUNS ?= workload latency random:2 conflict
WINDOW_SOURCES = $(MACRO_MODELS) $(CHECK_SRC)/tb/qsf_tb_cells.sv $(CHECK_RTL) $(CHECK_SRC)/tb/qsf_top_tb.sv scripts/checks/window_monitor.sv
BENCH_INCLUDES = $(wildcard $(CHECK_SRC)/tb/*.svh) $(CHECK_SRC)/tb/qsf_tb_pkg.sv

$(CHECKS)/window/verilator/Vqsf_top_tb: $(WINDOW_SOURCES) $(BENCH_INCLUDES)
	@mkdir -p $(CHECKS)/window/verilator
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -I$(CHECK_SRC) \
	  --top-module qsf_top_tb --Mdir $(CHECKS)/window/verilator $(WINDOW_SOURCES) > $(CHECKS)/window/verilator.log 2>&1 \
	  || { tail -20 $(CHECKS)/window/verilator.log; exit 2; }

check-window: $(CHECKS)/window/verilator/Vqsf_top_tb
	@for run in $(WINDOW_RUNS); do \
	  args=$$(echo $$run | sed -e 's/^/+test=/' -e 's/:/ +seed=/'); \
	  $< $$args +period_ns=$(CLOCK_PERIOD_NS) > $(CHECKS)/window/$$(echo $$run | tr ':' '_').log 2>&1; \
	done
	$(CHECK_PY)/window_grant.py $(foreach run,$(WINDOW_RUNS),--log $(CHECKS)/window/$(subst :,_,$(run)).log)

# Release 1.1 isolation targets on the logs that bench-isolation leaves, without running them again
check-isolation:
	$(CHECK_PY)/isolation.py $(addprefix --log ,$(sort $(wildcard $(ISOLATION_BUILD)/*_seed*.log)))

# ---------------------------------------------------------------------------
# Port traces of the RTL against the reference RTL, cycle for cycle. The reference is
# release 1.1's RTL as rolled in, with release 2.0's two functional mends patched in, so a
# retimed design must show the same values at the block's and every slice's ports in every
# bench run. Each entry is name:plusargs, with commas for spaces.

TRACE_REF ?= b23f7eb
TRACE = $(CHECKS)/trace
TRACE_JOBS ?= 6
TRACE_RUNS ?= directed:+test=directed random_1:+test=random,+seed=1 random_2:+test=random,+seed=2 \
              management:+test=management errors:+test=errors reset:+test=reset deadlock:+test=deadlock \
              latency:+test=latency workload:+test=workload conflict:+test=conflict tracker:+test=tracker \
              order:+test=order throttle:+test=throttle \
              slow_8:+test=isolation,+seed=1,+slow_host=0,+slow_delay=1920,+slow_limit=8 \
              slow_1:+test=isolation,+seed=2,+slow_host=9,+slow_delay=480,+slow_limit=1
TRACE_BENCH = $(MACRO_MODELS) tb/qsf_tb_cells.sv tb/qsf_top_tb.sv tb/qsf_tb_gates.sv tb/qsf_tb_tracker_monitor.sv scripts/checks/port_trace.sv

TRACE_MENDS ?= scripts/checks/reference_mends.patch

$(TRACE)/reference/rtl/qsf_top.sv: $(TRACE_MENDS)
	@rm -rf $(TRACE)/reference && mkdir -p $(TRACE)/reference
	git archive $(TRACE_REF) rtl | tar -x -C $(TRACE)/reference
	patch -d $(TRACE)/reference -p1 --quiet --no-backup-if-mismatch < $(TRACE_MENDS)
	touch $@

# $(call trace_bench,folder,rtl root)
define trace_bench
	@mkdir -p $(1)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -I. \
	  --top-module qsf_top_tb --Mdir $(1) $(MACRO_MODELS) tb/qsf_tb_cells.sv \
	  $(2)/rtl/qsf_pkg.sv $$(ls $(2)/rtl/lib/*.sv $(2)/rtl/slice/*.sv $(2)/rtl/spine/*.sv | sort) $(2)/rtl/qsf_top.sv \
	  tb/qsf_top_tb.sv tb/qsf_tb_gates.sv tb/qsf_tb_tracker_monitor.sv scripts/checks/port_trace.sv > $(1).log 2>&1 || { tail -20 $(1).log; exit 2; }
endef

$(TRACE)/design/Vqsf_top_tb: $(CHECK_RTL) $(TRACE_BENCH) $(BENCH_INCLUDES)
	$(call trace_bench,$(TRACE)/design,.)

$(TRACE)/reference/verilator/Vqsf_top_tb: $(TRACE)/reference/rtl/qsf_top.sv $(TRACE_BENCH) $(BENCH_INCLUDES)
	$(call trace_bench,$(TRACE)/reference/verilator,$(TRACE)/reference)

.PHONY: check-port-trace
check-port-trace: $(TRACE)/design/Vqsf_top_tb $(TRACE)/reference/verilator/Vqsf_top_tb
	@rm -f $(TRACE)/runs/* && mkdir -p $(TRACE)/runs
	@for run in $(TRACE_RUNS); do for side in design reference; do echo $$run:$$side; done; done | \
	xargs -P $(TRACE_JOBS) -I RUN sh -c ' \
	  entry=RUN; side=$${entry##*:}; run=$${entry%:*}; name=$${run%%:*}; args=$$(echo $${run#*:} | tr "," " "); \
	  binary=$(TRACE)/design/Vqsf_top_tb; [ $$side = reference ] && binary=$(TRACE)/reference/verilator/Vqsf_top_tb; \
	  log=$(TRACE)/runs/$${name}_$$side.log; \
	  $$binary $$args +gate_check +period_ns=$(CLOCK_PERIOD_NS) +port_trace=$(TRACE)/runs/$${name}_$$side.trace > $$log 2>&1; \
	  if grep -v "^- " $$log | tail -n 1 | grep -qx "BENCH PASS"; then echo "pass $$name $$side"; else echo "FAIL $$name $$side (see $$log)"; fi' \
	  | tee $(TRACE)/runs/summary.txt
	@! grep -q '^FAIL' $(TRACE)/runs/summary.txt
	$(CHECK_PY)/port_trace.py $(foreach run,$(TRACE_RUNS),--pair $(firstword $(subst :, ,$(run))):$(TRACE)/runs/$(firstword $(subst :, ,$(run)))_design.trace:$(TRACE)/runs/$(firstword $(subst :, ,$(run)))_reference.trace)

# ---------------------------------------------------------------------------
# Bench cases that the held testbench cannot reach, kept as patches of it. Each patch is applied
# to a copy of tb/, never to tb/ itself, and its runs must pass with the design's RTL and with the
# reference RTL. PATCH_RTL names another RTL folder for the design side.

BENCH_PATCHES ?= tests/patches/ecc_sweep.patch
BENCH_PATCH_RUNS ?= ecc_sweep
PATCHED = $(CHECKS)/patched
PATCH_RTL ?= rtl

.PHONY: bench-patches
bench-patches: $(TRACE)/reference/rtl/qsf_top.sv
	@for side in design reference; do \
	  src=$(PATCHED)/$$side/src; rtl=$(PATCH_RTL); [ $$side = reference ] && rtl=$(TRACE)/reference/rtl; \
	  rm -rf $$src && mkdir -p $$src && cp -r tb macros $$src/ && cp -r $$rtl $$src/rtl || exit 2; \
	  for patch in $(BENCH_PATCHES); do patch -s -d $$src -p1 -F 0 --no-backup-if-mismatch < $$patch || exit 2; done; \
	  echo "$$side: $(BENCH_PATCH_RUNS)"; \
	  $(MAKE) --no-print-directory bench BENCH_SRC=$$src BENCH_BUILD=$(PATCHED)/$$side BENCH_RUNS="$(BENCH_PATCH_RUNS)" || exit 1; \
	done

# ---------------------------------------------------------------------------
# Idle power against full load, with the RTL's activity in each window of the workload run

POWER_SOURCES = $(MACRO_MODELS) $(CHECK_SRC)/tb/qsf_tb_cells.sv $(CHECK_RTL) $(CHECK_SRC)/tb/qsf_top_tb.sv scripts/checks/power_activity_tb.sv

$(CHECKS)/power/verilator/Vpower_activity_tb: $(POWER_SOURCES) $(BENCH_INCLUDES)
	@mkdir -p $(CHECKS)/power/verilator
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -I$(CHECK_SRC) \
	  --trace-saif --trace-underscore --trace-max-width 0 --trace-max-array 32 \
	  --top-module power_activity_tb --Mdir $(CHECKS)/power/verilator $(POWER_SOURCES) > $(CHECKS)/power/verilator.log 2>&1 \
	  || { tail -20 $(CHECKS)/power/verilator.log; exit 2; }

check-idle-power: $(CHECKS)/power/verilator/Vpower_activity_tb
	$(CHECK_PY)/idle_power.py --slice-netlist $(SLICE_FINAL_NETLIST) --top-netlist $(TOP_FINAL_NETLIST) \
	  $(if $(SLICE_SPEF),--slice-spef $(SLICE_SPEF)) $(if $(TOP_SPEF),--top-spef $(TOP_SPEF)) --sdc $(TOP_SDC) \
	  --bench $< --period-ns $(CLOCK_PERIOD_NS) --log $(CHECKS)/power/workload.log --load-saif $(CHECKS)/power/load.saif \
	  --idle-saif $(CHECKS)/power/idle.saif --work $(CHECKS)/power

# The same session with each level's power split by kind of cell, for the timing and power report
.PHONY: power-by-level
power-by-level: $(CHECKS)/power/verilator/Vpower_activity_tb
	LEVEL_SPLIT=1 $(CHECK_PY)/idle_power.py --slice-netlist $(SLICE_FINAL_NETLIST) --top-netlist $(TOP_FINAL_NETLIST) \
	  $(if $(SLICE_SPEF),--slice-spef $(SLICE_SPEF)) $(if $(TOP_SPEF),--top-spef $(TOP_SPEF)) --sdc $(TOP_SDC) \
	  --bench $< --period-ns $(CLOCK_PERIOD_NS) --log $(CHECKS)/power_levels/workload.log --load-saif $(CHECKS)/power_levels/load.saif \
	  --idle-saif $(CHECKS)/power_levels/idle.saif --work $(CHECKS)/power_levels
	$(PYTHON) scripts/power_by_level.py --work $(CHECKS)/power_levels

# ---------------------------------------------------------------------------
# Every check on its bad case from tests/cases: each must end with 1 and print its miss.

define must_miss
	@{ $(1); } > $(CHECKS)/cases/$(2).log 2>&1; status=$$?; cat $(CHECKS)/cases/$(2).log; \
	if [ $$status -eq 1 ] && grep -q -E 'MISS|^FAIL' $(CHECKS)/cases/$(2).log; then echo "$(2): bad case caught"; \
	else echo "$(2): ended with $$status on its bad case, not 1 with a miss"; exit 1; fi
endef

# The idle power bad case's SAIF files were written with an 833 ps clock.
checks-fail:
	@mkdir -p $(CHECKS)/cases
	$(call must_miss,$(CHECK_PY)/scan_shift.py --top check_scan_block --netlist tests/cases/check_scan_chains.v \
	  --chains tests/cases/check_scan_chains.json --cell-models $(CELL_MODELS) --work $(CHECKS)/cases/scan \
	  --simulator "$(SCAN_SIM)",scan_shift)
	@printf '%s\n' rtl/qsf_pkg.sv tests/cases/check_reset_top.sv scripts/checks/reset_outputs_tb.sv > $(CHECKS)/cases/reset_files.f
	$(call must_miss,$(CHECK_PY)/reset_outputs.py --files $(CHECKS)/cases/reset_files.f --simulator "$(RESET_SIM)" \
	  --log $(CHECKS)/cases/reset_simulation.log,reset_outputs)
	$(call flat_session,setup,slow,tests/cases/check_flat_slice.v,tests/cases/check_flat_top.v,tests/cases/check_flat_slice.spef,tests/cases/check_flat_top.spef,tests/cases/check_flat_timing.sdc,$(CHECKS)/cases/flat_setup_slow.txt,)
	$(call flat_session,hold,fast,tests/cases/check_flat_slice.v,tests/cases/check_flat_top.v,tests/cases/check_flat_slice.spef,tests/cases/check_flat_top.spef,tests/cases/check_flat_timing.sdc,$(CHECKS)/cases/flat_hold_fast.txt,)
	$(call must_miss,$(CHECK_PY)/flat_timing.py --report $(CHECKS)/cases/flat_setup_slow.txt \
	  --report $(CHECKS)/cases/flat_hold_fast.txt,flat_timing)
	$(call flat_session,setup,slow,tests/cases/check_flat_gate_slice.v,tests/cases/check_flat_gate_top.v,tests/cases/check_flat_gate_slice.spef,tests/cases/check_flat_gate_top.spef,tests/cases/check_flat_gate.sdc,$(CHECKS)/cases/flat_gate_setup_slow.txt,)
	$(call flat_session,hold,fast,tests/cases/check_flat_gate_slice.v,tests/cases/check_flat_gate_top.v,tests/cases/check_flat_gate_slice.spef,tests/cases/check_flat_gate_top.spef,tests/cases/check_flat_gate.sdc,$(CHECKS)/cases/flat_gate_hold_fast.txt,)
	$(call must_miss,$(CHECK_PY)/flat_timing.py --require-gates --report $(CHECKS)/cases/flat_gate_setup_slow.txt \
	  --report $(CHECKS)/cases/flat_gate_hold_fast.txt,flat_timing_gates)
	$(call must_miss,$(CHECK_PY)/clock_tree.py --arrivals tests/cases/check_clock_arrivals.txt,clock_tree)
	$(call must_miss,$(CHECK_PY)/hold_buffers.py --slice-netlist tests/cases/check_cells_slice.v \
	  --top-netlist tests/cases/check_cells_top.v $(addprefix --lef ,$(CELL_LEFS)),hold_buffers)
	$(call must_miss,$(CHECK_PY)/slvt_cells.py --slice-netlist tests/cases/check_cells_slice.v \
	  --top-netlist tests/cases/check_cells_top.v,slvt_cells)
	$(call must_miss,$(CHECK_PY)/ir_drop.py --slice-report tests/cases/check_ir_slice.json \
	  --top-report tests/cases/check_ir_top.json,ir_drop)
	$(call must_miss,$(CHECK_PY)/window_grant.py --log tests/cases/check_window_bench.log,window_grant)
	$(call must_miss,$(CHECK_PY)/port_trace.py --pair moved:tests/cases/check_trace_moved.txt:tests/cases/check_trace_reference.txt,port_trace)
	$(call must_miss,$(CHECK_PY)/isolation.py --log tests/cases/check_isolation_on_time.log \
	  --log tests/cases/check_isolation_limit_8.log --log tests/cases/check_isolation_limit_1.log,isolation)
	$(call must_miss,$(CHECK_PY)/floorplan_targets.py --slice-def tests/cases/bad_slice.def \
	  --top-def tests/cases/bad_top.def --slice-lef tests/cases/slice_outline.lef,floorplan_targets)
	$(call must_miss,$(CHECK_PY)/idle_power.py --slice-netlist tests/cases/check_idle_slice.v --period-ns 0.833 \
	  --top-netlist tests/cases/check_idle_top.v --sdc tests/cases/check_idle.sdc --log tests/cases/check_idle_bench.log \
	  --load-saif tests/cases/check_idle_load.saif --idle-saif tests/cases/check_idle_idle.saif \
	  --work $(CHECKS)/cases/idle_power,idle_power)
