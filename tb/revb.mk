# Revision B's testbench: the patched copy of tb/ on the patched RTL, one run per test like make bench

REVB               ?= $(BUILD)/revb
REVB_BENCH_BUILD   := $(REVB)/bench
REVB_BENCH_TESTS   := $(BENCH_TESTS) conservative conservative_workload early_release release_gain
REVB_BENCH_ECO     := conservative conservative_workload early_release release_gain
REVB_BENCH_FILES   := $(patsubst tb/%,$(REVB)/tb/%,$(BENCH_FILES))
REVB_BENCH_SOURCES := $(REVB)/tb/fakeram_256x64.sv $(BENCH_CELLS) \
                      $(patsubst rtl/%,$(REVB)/rtl/%,$(RTL_FILES)) $(REVB_BENCH_FILES)

# $(call revb_bench_build,FOLDER,RTL FILES)
define revb_bench_build
mkdir -p $(1)
$(VERILATOR) --binary --timing -Wno-fatal -j $(THREADS) --top-module $(BENCH_TOP) \
  -Mdir $(1)/obj $(REVB)/tb/fakeram_256x64.sv $(BENCH_CELLS) $(2) $(REVB_BENCH_FILES) > $(1)/build.log 2>&1 \
  || { tail -n 30 $(1)/build.log; exit 1; }
endef

# $(call revb_bench_run,FOLDER,TESTS): one line per test, the verdicts in FOLDER/failed
define revb_bench_run
rm -f $(1)/failed; \
for test in $(2); do \
  log=$(1)/$$test.log; \
  start=$$(date +%s.%N); \
  $(1)/obj/V$(BENCH_TOP) +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
  status=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  if [ $$status -eq 0 ] && $(call bench_verdict,$$log); then verdict=pass; else verdict=FAIL; echo $$test >> $(1)/failed; fi; \
  printf '%-22s %-5s %6.1f s  %s\n' $$test $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
done
endef

$(REVB_BENCH_BUILD)/obj/V$(BENCH_TOP): $(REVB)/patched.done tb/revb.mk
	$(call revb_bench_build,$(REVB_BENCH_BUILD),$(patsubst rtl/%,$(REVB)/rtl/%,$(RTL_FILES)))

.PHONY: revb-bench revb-bench-bad
revb-bench: $(REVB_BENCH_BUILD)/obj/V$(BENCH_TOP)
	@$(call revb_bench_run,$(REVB_BENCH_BUILD),$(REVB_BENCH_TESTS)); \
	test ! -s $(REVB_BENCH_BUILD)/failed

# The bad input is revision A's own RTL, which has neither change: every test of the two ECOs
# must fail on it.
REVB_BAD_BUILD := $(REVB)/bench_bad

$(REVB_BAD_BUILD)/obj/V$(BENCH_TOP): $(REVB)/patched.done $(RTL_FILES) tb/revb.mk
	$(call revb_bench_build,$(REVB_BAD_BUILD),$(RTL_FILES))

revb-bench-bad: $(REVB_BAD_BUILD)/obj/V$(BENCH_TOP)
	@$(call revb_bench_run,$(REVB_BAD_BUILD),$(REVB_BENCH_ECO)); \
	passed=$$(for test in $(REVB_BENCH_ECO); do grep -qx $$test $(REVB_BAD_BUILD)/failed 2>/dev/null || echo $$test; done); \
	if [ -n "$$passed" ]; then echo "revision B tests that pass on revision A's RTL: $$passed"; exit 1; fi; \
	echo "every revision B test fails on revision A's RTL, as it must"
