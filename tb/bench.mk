# Top-level testbench: one build, one run per entry of BENCH_TESTS

BUILD         ?= build
THREADS       ?= 4
VERILATOR     ?= verilator
RTL_FILES     ?= rtl/scu_pkg.sv $(filter-out rtl/scu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

BENCH_BUILD   := $(BUILD)/bench
BENCH_TOP     := scu_tb
BENCH_FILES   := tb/scu_ref_model.sv tb/scu_tb_common.sv tb/scu_tb_stimulus.sv \
                 tb/scu_tb_ahb_master.sv tb/scu_tb_credit_rx.sv tb/scu_tb_scoreboard.sv tb/scu_tb.sv
FLOW_HOME     ?= /opt/orfs/flow
BENCH_CELLS   ?= $(or $(sort $(wildcard tb/cells/*.v)),$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v)
BENCH_MODELS  := tb/fakeram_256x64.sv $(BENCH_CELLS)
BENCH_SOURCES := $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES)
BENCH_TESTS   := workload dense_replay short_batches credit_starvation \
                 apply_midstream special_values registers resets
BENCH_SEED    ?= 1
BENCH_PERIOD  := 0.909

# A run passes when it exits with 0, its own last line is BENCH PASS and no error was printed.
define bench_verdict
grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error\|^ERROR\|Assertion failed' $(1)
endef

$(BENCH_BUILD)/obj/V$(BENCH_TOP): $(BENCH_SOURCES) tb/bench.mk
	mkdir -p $(BENCH_BUILD)
	$(VERILATOR) --binary --timing -Wno-fatal -j $(THREADS) --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_BUILD)/obj $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_BUILD)/build.log; exit 1; }

.PHONY: bench
bench: $(BENCH_BUILD)/obj/V$(BENCH_TOP)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_BUILD)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BUILD)/obj/V$(BENCH_TOP) +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && $(call bench_verdict,$$log); then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-20s %-5s %6.1f s  %s\n' $$test $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed

# The bad input offers one beat with w_tri_en 00, and the run must fail on the west-input assertion.
.PHONY: bench-tri-en-bad
bench-tri-en-bad: $(BENCH_BUILD)/obj/V$(BENCH_TOP) tests/cases/bench_tri_en_bad.args
	@log=$(BENCH_BUILD)/tri_en_bad.log; \
	$(BENCH_BUILD)/obj/V$(BENCH_TOP) $$(cat tests/cases/bench_tri_en_bad.args) +seed=$(BENCH_SEED) \
	  +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && $(call bench_verdict,$$log); then echo "bench-tri-en-bad: the run passed"; exit 1; fi; \
	if ! grep -q 'w_valid high with w_tri_en 00 at the west input' $$log; then \
	  echo "bench-tri-en-bad: the run failed without the west-input assertion"; tail -n 5 $$log; exit 1; fi; \
	echo "bench-tri-en-bad: the west-input assertion flags the beat with no lane, as it must"
