# Revision C's testbench: the patched copy of tb/ on revision C's RTL at the grade's geo_clk, one
# run per test as for revision B

REVC_BENCH_NEW   := empty_word_slots empty_apply empty_batch empty_repeat empty_after_reset empty_early
REVC_BENCH_TESTS := $(REVB_BENCH_TESTS) $(REVC_BENCH_NEW)
REVC_BENCH_FILES := $(patsubst tb/%,$(REVC)/tb/%,$(BENCH_FILES))

# $(call revc_bench_build,FOLDER,RTL FILES)
define revc_bench_build
mkdir -p $(1)
$(VERILATOR) --binary --timing -Wno-fatal -j $(THREADS) --top-module $(BENCH_TOP) \
  -Mdir $(1)/obj $(REVC)/tb/fakeram_256x64.sv $(BENCH_CELLS) $(2) $(REVC_BENCH_FILES) > $(1)/build.log 2>&1 \
  || { tail -n 30 $(1)/build.log; exit 1; }
endef

$(REVC)/bench/obj/V$(BENCH_TOP): $(REVC)/patched.done tb/revc.mk
	$(call revc_bench_build,$(REVC)/bench,$(REVC_RTL_FILES))

.PHONY: revc-bench revc-bench-rc1
revc-bench: BENCH_PERIOD := 0.833
revc-bench: $(REVC)/bench/obj/V$(BENCH_TOP)
	@$(call revb_bench_run,$(REVC)/bench,$(REVC_BENCH_TESTS)); \
	test ! -s $(REVC)/bench/failed

# The bad input is the grade's RTL, whose slice counts a beat only when a lane is present: every
# new test must fail on it (design review RC-1).
REVC_RC1_BUILD := $(REVC)/bench_rc1

$(REVC_RC1_BUILD)/obj/V$(BENCH_TOP): $(REVC)/patched.done tb/revc.mk
	$(call revc_bench_build,$(REVC_RC1_BUILD),$(FAST_RTL_FILES))

revc-bench-rc1: BENCH_PERIOD := 0.833
revc-bench-rc1: $(REVC_RC1_BUILD)/obj/V$(BENCH_TOP)
	@$(call revb_bench_run,$(REVC_RC1_BUILD),$(REVC_BENCH_NEW)); \
	passed=$$(for test in $(REVC_BENCH_NEW); do grep -qx $$test $(REVC_RC1_BUILD)/failed 2>/dev/null || echo $$test; done); \
	if [ -n "$$passed" ]; then echo "revision C tests that pass on the grade's RTL: $$passed"; exit 1; fi; \
	echo "every revision C test fails on the grade's RTL, as it must"
