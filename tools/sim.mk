# Testbench runs in poppy, four-state, for tb/bench.mk (make bench-sim)
# The SRAM model's timing checks are off: the RTL simulation has no delays. poppy reports a failed
# assertion in its own words and exits 1, so a non-zero exit adds a failure line for the judge. Its
# warnings, which end with a summary line after BENCH PASS, go to stderr and are kept in a file of their own.

POPPY ?= poppy
POPPY_THREADS ?= 4

$(BENCH_DIR)/sim/%.log: $(BENCH_FILES) $(BENCH_HEADERS) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)/sim
	$(POPPY) sim --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) --cache $(BENCH_DIR)/sim/cache \
	  -nospecify --top $(BENCH_TOP) --timescale 1ns/1ps -I tb $(addprefix -v ,$(BENCH_MODELS)) \
	  $(BENCH_RTL) $(BENCH_FILES) +test=$* +seed=$(SEED) +period_ns=$(BENCH_PERIOD_NS) > $@.run 2> $@.err \
	  || { status=$$?; tail -n 5 $@.err >> $@.run; echo "BENCH FAIL: the simulator ended with status $$status" >> $@.run; }
	$(call bench_judge,$@.run,$*)
	mv $@.run $@
