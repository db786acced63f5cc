# Side-by-side comparison in poppy, four-state, for tests/compare/compare.mk
# poppy's own messages go to a file of their own, because it prints its count of repeated warnings after
# the testbench's last line. It exits 1 on $error, so a non-zero exit adds a failure line for the judge.

COMPARE_SIMULATOR := poppy
COMPARE_SIM_TIMEOUT := 900

compare_sim_logs = $(COMPARE_RUNS:%=$(COMPARE_DIR)/sim/$(1)/%.log)

define compare_sim_run
	mkdir -p $(@D)
	timeout $(COMPARE_SIM_TIMEOUT) $(COMPARE_SIMULATOR) sim --threads 1 --build-threads 1 -nospecify \
	  --top $(BENCH_TOP) --timescale 1ns/1ps -I tb $(call COMPARE_FILES,$(1)) \
	  +test=$(call compare_test,$*) +seed=$(call compare_seed,$*) +period_ns=$(BENCH_PERIOD_NS) \
	  > $@.run 2> $(@D)/$*.messages || echo "BENCH FAIL: the simulator ended with status $$?" >> $@.run
	$(call compare_judge,$@.run,$*,poppy)
	mv $@.run $@
endef

$(COMPARE_DIR)/sim/current/%.log: $(call COMPARE_INPUTS,current) tests/compare/compare.mk tools/compare_sim.mk
	$(call compare_sim_run,current)

$(COMPARE_DIR)/sim/bad/%.log: $(call COMPARE_INPUTS,bad) tests/compare/compare.mk tools/compare_sim.mk
	$(call compare_sim_run,bad)
