# Testbench runs in the four-state simulator, one per entry of BENCH_TESTS

SIM_BENCH = poppy sim --top scu_tb --threads $(THREADS) --timescale 1ns/1ps

.PHONY: bench-4state
bench-4state:
	@mkdir -p $(BENCH_BUILD)/4state
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_BUILD)/4state/$$test.log; \
	  $(SIM_BENCH) $(BENCH_SOURCES) +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && $(call bench_verdict,$$log); then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-20s %-5s %s\n' $$test $$verdict "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed
