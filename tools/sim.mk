# Testbench runs in poppy, four-state, for tb/bench.mk (make bench-sim)
# The SRAM model's timing checks are off: the RTL simulation has no delays.

POPPY ?= poppy
POPPY_THREADS ?= 4

$(BENCH_DIR)/sim/%.log: $(BENCH_FILES) $(BENCH_HEADERS) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)/sim
	$(POPPY) sim --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) --cache $(BENCH_DIR)/sim/cache \
	  -nospecify --top $(BENCH_TOP) --timescale 1ns/1ps -I tb $(addprefix -v ,$(BENCH_MODELS)) \
	  $(BENCH_RTL) $(BENCH_FILES) +test=$* +seed=$(SEED) +period_ns=$(BENCH_PERIOD_NS) > $@.run 2>&1 || true
	$(call bench_judge,$@.run,$*)
	mv $@.run $@
