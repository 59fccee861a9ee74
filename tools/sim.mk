# Testbench commands: Verilator builds and runs every bench run, the simulator (Poppy) runs them in four states

BENCH_BUILD ?= $(BUILD)/bench
# sources: the checkout, or a patched copy of it
BENCH_SRC ?= .
B := $(BENCH_SRC)
BENCH_THREADS ?= 2
BENCH_PERIOD ?= $(CLOCK_PERIOD_NS)
BENCH_RTL = $(B)/rtl/qsf_pkg.sv $(sort $(wildcard $(B)/rtl/lib/*.sv)) $(sort $(wildcard $(B)/rtl/slice/*.sv)) \
            $(sort $(wildcard $(B)/rtl/spine/*.sv)) $(B)/rtl/qsf_top.sv
BENCH_MODELS = $(B)/macros/fakeram_256x128.v $(B)/macros/fakeregfile_64x64.v $(B)/macros/fakeregfile_128x64.v $(B)/tb/qsf_tb_cells.sv
BENCH_TB = $(B)/tb/qsf_top_tb.sv
# The gate monitors are bound inside the block, which the sign-off bench may not do, so only
# these builds carry them, and +gate_check makes a run fail when they are missing.
BENCH_MONITORS = $(B)/tb/qsf_tb_gates.sv
BENCH_SOURCES = $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) $(BENCH_MONITORS)
BENCH_DEPS = $(BENCH_SOURCES) $(wildcard $(B)/tb/*.svh) $(B)/tb/qsf_tb_pkg.sv

# a run passes with exit status 0, BENCH PASS as its last line and none of these lines
BENCH_FAIL_LINES = BENCH FAIL|^ERROR|%Error|Assertion failed

# run names: test, or test:seed. Verilator's own report lines ("- ") do not count as the last line
BENCH_RUNS ?= directed random:1 random:2 management errors reset deadlock latency workload conflict tracker order throttle
BENCH_RESET_STARTS ?= 1 2 3

$(BENCH_BUILD)/verilator/Vqsf_top_tb: $(BENCH_DEPS)
	mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -I$(B) --top-module qsf_top_tb --Mdir $(BENCH_BUILD)/verilator $(BENCH_SOURCES) > $(BENCH_BUILD)/verilator.log 2>&1

.PHONY: bench bench-4state bench-reset-random
bench: $(BENCH_BUILD)/verilator/Vqsf_top_tb
	@for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | sed -e 's/^/+test=/' -e 's/:/ +seed=/'); \
	  log=$(BENCH_BUILD)/$$(echo $$run | tr ':' '_').log; \
	  $< $$args +gate_check +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -qE '$(BENCH_FAIL_LINES)' $$log; then echo "pass $$run"; \
	  else echo "FAIL $$run (see $$log)"; failed=1; fi; \
	done; test -z "$$failed"

# Slow host measurement: name:delay:limit of host 0's BIRsp delay and window limit, the other
# hosts answering in 480 cycles with a limit of 64. The figures go to slowhost_NAME.log.
SLOWHOST_RUNS ?= on_time:480:64 slow_answers:1920:64 slow_answers_limit_8:1920:8 window_of_one:480:1

.PHONY: bench-slowhost
bench-slowhost: $(BENCH_BUILD)/verilator/Vqsf_top_tb
	@for run in $(SLOWHOST_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; delay=$${rest%%:*}; limit=$${rest#*:}; \
	  log=$(BENCH_BUILD)/slowhost_$$name.log; \
	  $< +test=slowhost +slow_delay=$$delay +slow_limit=$$limit +gate_check +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -qE '$(BENCH_FAIL_LINES)' $$log; then echo "pass slowhost $$name"; \
	  else echo "FAIL slowhost $$name (see $$log)"; failed=1; fi; \
	  grep '^FIGURE' $$log | sed 's/^/  /'; \
	done; test -z "$$failed"

$(BENCH_BUILD)/files.f: $(BENCH_DEPS)
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' -I$(B) --timescale 1ns/1ps $(BENCH_SOURCES) > $@

bench-4state: $(BENCH_BUILD)/files.f
	@for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | sed -e 's/^/+test=/' -e 's/:/ +seed=/'); \
	  log=$(BENCH_BUILD)/poppy_$$(echo $$run | tr ':' '_').log; \
	  poppy sim -f $< --top qsf_top_tb --seed 1 $$args +gate_check +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -qE '$(BENCH_FAIL_LINES)' $$log; then echo "pass $$run"; \
	  else echo "FAIL $$run (see $$log)"; failed=1; fi; \
	done; test -z "$$failed"

# reset runs from random start states of the block
bench-reset-random: $(BENCH_BUILD)/files.f
	@for n in $(BENCH_RESET_STARTS); do \
	  log=$(BENCH_BUILD)/poppy_reset_random_$$n.log; \
	  poppy sim -f $< --top qsf_top_tb --seed $$n --two-state=random:$$n --two-state-module qsf_top \
	    +test=reset +seed=$$n +gate_check +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -qE '$(BENCH_FAIL_LINES)' $$log; then echo "pass reset from start $$n"; \
	  else echo "FAIL reset from start $$n (see $$log)"; failed=1; fi; \
	done; test -z "$$failed"

# Isolation runs to steady state, in a build of their own with the tracker monitor bound in.
# Each entry is name:host:seed:delay:limit for the slow host; the on-time run of a host and
# seed is the stream that its slow runs are compared with.
ISOLATION_BUILD = $(BENCH_BUILD)/isolation
ISOLATION_JOBS ?= 4
ISOLATION_ARGS ?=
ISOLATION_SETTINGS ?= on_time:480:64 slow_1920_limit_8:1920:8 slow_480_limit_1:480:1
ISOLATION_HOSTS ?= 0 9
ISOLATION_SEEDS ?= 1 2 3

$(ISOLATION_BUILD)/verilator/Vqsf_top_tb: $(BENCH_DEPS) $(B)/tb/qsf_tb_tracker_monitor.sv
	mkdir -p $(ISOLATION_BUILD)/verilator
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -I$(B) --top-module qsf_top_tb --Mdir $(ISOLATION_BUILD)/verilator $(BENCH_SOURCES) $(B)/tb/qsf_tb_tracker_monitor.sv \
	  > $(ISOLATION_BUILD)/verilator.log 2>&1

.PHONY: bench-isolation
bench-isolation: $(ISOLATION_BUILD)/verilator/Vqsf_top_tb
	@rm -f $(ISOLATION_BUILD)/*.log $(ISOLATION_BUILD)/summary.txt
	@for host in $(ISOLATION_HOSTS); do for seed in $(ISOLATION_SEEDS); do for setting in $(ISOLATION_SETTINGS); do \
	  echo "$$setting:$$host:$$seed"; done; done; done | \
	xargs -P $(ISOLATION_JOBS) -I RUN sh -c ' \
	  run=RUN; name=$${run%%:*}; rest=$${run#*:}; delay=$${rest%%:*}; rest=$${rest#*:}; limit=$${rest%%:*}; rest=$${rest#*:}; \
	  host=$${rest%%:*}; seed=$${rest#*:}; log=$(ISOLATION_BUILD)/$${name}_host$${host}_seed$${seed}.log; \
	  start=$$(date +%s.%N); \
	  $< +test=isolation +seed=$$seed +slow_host=$$host +slow_delay=$$delay +slow_limit=$$limit +gate_check $(ISOLATION_ARGS) \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && grep -v "^- " $$log | tail -n 1 | grep -qx "BENCH PASS" && ! grep -qE "$(BENCH_FAIL_LINES)" $$log; then verdict=pass; \
	  else verdict=FAIL; fi; \
	  echo "$$verdict isolation $${name} host $$host seed $$seed ($$seconds s, see $$log)" | tee -a $(ISOLATION_BUILD)/summary.txt'
	@! grep -q '^FAIL' $(ISOLATION_BUILD)/summary.txt

# Review runs of the release 1.1 behaviour, in a build of their own with the tracker and slice monitors bound in.
# Each entry is name:plusargs, with commas for spaces.
REVIEW_BUILD = $(BENCH_BUILD)/review
REVIEW_JOBS ?= 4
REVIEW_RUNS ?= late_birsp:+test=late_birsp limit_one:+test=limit_one,+ack_age throttle:+test=throttle,+reach \
               two_slow:+test=isolation,+seed=1,+slow_host=0,+slow_delay=1920,+slow_limit=8,+slow_host2=9,+slow_delay2=480,+slow_limit2=1

$(REVIEW_BUILD)/verilator/Vqsf_top_tb: $(BENCH_DEPS) $(B)/tb/qsf_tb_tracker_monitor.sv $(B)/tb/qsf_tb_slice_monitor.sv
	mkdir -p $(REVIEW_BUILD)/verilator
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -I$(B) --top-module qsf_top_tb --Mdir $(REVIEW_BUILD)/verilator $(BENCH_SOURCES) $(B)/tb/qsf_tb_tracker_monitor.sv \
	 $(B)/tb/qsf_tb_slice_monitor.sv > $(REVIEW_BUILD)/verilator.log 2>&1

.PHONY: bench-review
bench-review: $(REVIEW_BUILD)/verilator/Vqsf_top_tb
	@rm -f $(REVIEW_BUILD)/*.log $(REVIEW_BUILD)/summary.txt
	@for run in $(REVIEW_RUNS); do echo $$run; done | \
	xargs -P $(REVIEW_JOBS) -I RUN sh -c ' \
	  run=RUN; name=$${run%%:*}; args=$$(echo $${run#*:} | tr "," " "); log=$(REVIEW_BUILD)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $< $$args +gate_check +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && grep -v "^- " $$log | tail -n 1 | grep -qx "BENCH PASS" && ! grep -qE "$(BENCH_FAIL_LINES)" $$log; then verdict=pass; \
	  else verdict=FAIL; fi; \
	  echo "$$verdict review $$name ($$seconds s, see $$log)" | tee -a $(REVIEW_BUILD)/summary.txt; \
	  grep "^FIGURE" $$log | sed "s/^/  /"'
	@! grep -q '^FAIL' $(REVIEW_BUILD)/summary.txt
