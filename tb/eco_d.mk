# Revisions D, E and F: their patched testbench copies on their RTL, revisions D and F at 909 ps
# and E at 833 ps, with ECO D's two runs after the runs of the revision below it

ECO_D_TESTS      := apply_write_overlap reset_edge_beat
REVD_BENCH_TESTS := $(REVB_BENCH_TESTS) $(ECO_D_TESTS)
REVE_BENCH_TESTS := $(REVC_BENCH_TESTS) $(ECO_D_TESTS)
REVF_BENCH_TESTS := $(BENCH_TESTS) $(ECO_D_TESTS)

# $(call eco_d_bench_build,FOLDER,TREE,RTL FILES)
define eco_d_bench_build
mkdir -p $(1)
$(VERILATOR) --binary --timing -Wno-fatal -j $(THREADS) --top-module $(BENCH_TOP) \
  -Mdir $(1)/obj $(2)/tb/fakeram_256x64.sv $(BENCH_CELLS) $(3) $(patsubst tb/%,$(2)/tb/%,$(BENCH_FILES)) \
  > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

$(REVD)/bench/obj/V$(BENCH_TOP): $(REVD)/patched.done tb/eco_d.mk
	$(call eco_d_bench_build,$(REVD)/bench,$(REVD),$(REVD_RTL_FILES))

$(REVE)/bench/obj/V$(BENCH_TOP): $(REVE)/patched.done tb/eco_d.mk
	$(call eco_d_bench_build,$(REVE)/bench,$(REVE),$(REVE_RTL_FILES))

$(REVF)/bench/obj/V$(BENCH_TOP): $(REVF)/patched.done tb/eco_d.mk
	$(call eco_d_bench_build,$(REVF)/bench,$(REVF),$(REVF_RTL_FILES))

.PHONY: revd-bench reve-bench revf-bench revd-bench-bad reve-bench-bad revf-bench-bad
revd-bench: $(REVD)/bench/obj/V$(BENCH_TOP)
	@$(call revb_bench_run,$(REVD)/bench,$(REVD_BENCH_TESTS)); \
	test ! -s $(REVD)/bench/failed

reve-bench: BENCH_PERIOD := 0.833
reve-bench: $(REVE)/bench/obj/V$(BENCH_TOP)
	@$(call revb_bench_run,$(REVE)/bench,$(REVE_BENCH_TESTS)); \
	test ! -s $(REVE)/bench/failed

revf-bench: $(REVF)/bench/obj/V$(BENCH_TOP)
	@$(call revb_bench_run,$(REVF)/bench,$(REVF_BENCH_TESTS)); \
	test ! -s $(REVF)/bench/failed

# The bad inputs are revisions B and C, each with its own testbench copy, and revision A's own RTL
# and testbench, in which the front and batch control take the top's reset copy: both new runs must
# fail on each.
$(REVD)/bench_bad/obj/V$(BENCH_TOP): $(REVB)/patched.done tb/eco_d.mk
	$(call eco_d_bench_build,$(REVD)/bench_bad,$(REVB),$(REVB_RTL_FILES))

$(REVE)/bench_bad/obj/V$(BENCH_TOP): $(REVC)/patched.done tb/eco_d.mk
	$(call eco_d_bench_build,$(REVE)/bench_bad,$(REVC),$(REVC_RTL_FILES))

$(REVF)/bench_bad/obj/V$(BENCH_TOP): $(REVF)/patched.done tb/eco_d.mk
	$(call eco_d_bench_build,$(REVF)/bench_bad,.,$(RTL_FILES))

# $(call eco_d_bench_bad,FOLDER,REVISION)
define eco_d_bench_bad
$(call revb_bench_run,$(1),$(ECO_D_TESTS)); \
passed=$$(for test in $(ECO_D_TESTS); do grep -qx $$test $(1)/failed 2>/dev/null || echo $$test; done); \
if [ -n "$$passed" ]; then echo "ECO D runs that pass on revision $(2)'s RTL: $$passed"; exit 1; fi; \
echo "both ECO D runs fail on revision $(2)'s RTL, as they must"
endef

revd-bench-bad: $(REVD)/bench_bad/obj/V$(BENCH_TOP)
	@$(call eco_d_bench_bad,$(REVD)/bench_bad,B)

reve-bench-bad: BENCH_PERIOD := 0.833
reve-bench-bad: $(REVE)/bench_bad/obj/V$(BENCH_TOP)
	@$(call eco_d_bench_bad,$(REVE)/bench_bad,C)

revf-bench-bad: $(REVF)/bench_bad/obj/V$(BENCH_TOP)
	@$(call eco_d_bench_bad,$(REVF)/bench_bad,A)

# ECO D's two runs in the four-state simulator, on each revision's RTL and testbench copy, and on
# revision A's own RTL and testbench, where both must fail
# $(call eco_d_4state,FOLDER,TREE,PERIOD)
eco_d_4state = $(MAKE) --no-print-directory bench-4state BENCH_BUILD=$(1) BENCH_PERIOD=$(3) \
    RTL_FILES="$(patsubst rtl/%,$(2)/rtl/%,$(RTL_FILES))" BENCH_FILES="$(patsubst tb/%,$(2)/tb/%,$(BENCH_FILES))" \
    BENCH_TESTS="$(ECO_D_TESTS)"

.PHONY: revf-bench-4state revd-bench-4state reve-bench-4state revf-bench-4state-bad
revf-bench-4state: $(REVF)/patched.done
	@$(call eco_d_4state,$(REVF)/sim4,$(REVF),0.909)

revd-bench-4state: $(REVD)/patched.done
	@$(call eco_d_4state,$(REVD)/sim4,$(REVD),0.909)

reve-bench-4state: $(REVE)/patched.done
	@$(call eco_d_4state,$(REVE)/sim4,$(REVE),0.833)

revf-bench-4state-bad:
	@if $(call eco_d_4state,$(REVF)/sim4_bad,.,0.909); then \
	    echo "an ECO D run passes on revision A's RTL in the four-state simulator"; exit 1; fi
	@for test in $(ECO_D_TESTS); do \
	    grep -q '^BENCH FAIL' $(REVF)/sim4_bad/4state/$$test.log \
	        || { echo "$$test did not fail on revision A's RTL"; exit 1; }; done
	@echo "both ECO D runs fail on revision A's RTL in the four-state simulator, as they must"
