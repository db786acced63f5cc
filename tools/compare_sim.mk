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

# Release 1.5 against the single-port derivative, for tests/compare/compare_sp.mk
# $(call compare_sp_sim_run,TOP,TREE,TESTBENCH,FLOOR)
define compare_sp_sim_run
	mkdir -p $(@D)
	timeout $(COMPARE_SIM_TIMEOUT) $(COMPARE_SIMULATOR) sim --threads 1 --build-threads 1 -nospecify \
	  --top $(1) --timescale 1ns/1ps -I tb $(call COMPARE_SP_FILES,$(2)) $(3) \
	  +test=$(call compare_test,$*) +seed=$(call compare_seed,$*) +period_ns=$(BENCH_PERIOD_NS) \
	  > $@.run 2> $(@D)/$*.messages || echo "BENCH FAIL: the simulator ended with status $$?" >> $@.run
	$(call compare_sp_judge,$@.run,$(notdir $(@D))/$*,poppy,$(4))
	mv $@.run $@
endef

COMPARE_SP_SIM_DEPENDS := tests/compare/compare_sp.mk tools/compare_sim.mk

$(COMPARE_SP_DIR)/sim/sp/bench/%.log: $(call COMPARE_SP_INPUTS,sp) $(BENCH_FILES) $(BENCH_HEADERS) $(COMPARE_SP_SIM_DEPENDS)
	$(call compare_sp_sim_run,$(BENCH_TOP),sp,$(BENCH_FILES),$(call compare_sp_bench_floor,$*))

$(COMPARE_SP_DIR)/sim/bad/bench/%.log: $(call COMPARE_SP_INPUTS,bad) $(BENCH_FILES) $(BENCH_HEADERS) $(COMPARE_SP_SIM_DEPENDS)
	$(call compare_sp_sim_run,$(BENCH_TOP),bad,$(BENCH_FILES),$(call compare_sp_bench_floor,$*))

$(COMPARE_SP_DIR)/sim/sp/cases/%.log: $(call COMPARE_SP_INPUTS,sp) $(COMPARE_SP_CASES) $(COMPARE_SP_SIM_DEPENDS)
	$(call compare_sp_sim_run,$(COMPARE_SP_CASES_TOP),sp,$(COMPARE_SP_CASES),$(call compare_sp_case_floor,$*))

$(COMPARE_SP_DIR)/sim/bad/cases/%.log: $(call COMPARE_SP_INPUTS,bad) $(COMPARE_SP_CASES) $(COMPARE_SP_SIM_DEPENDS)
	$(call compare_sp_sim_run,$(COMPARE_SP_CASES_TOP),bad,$(COMPARE_SP_CASES),$(call compare_sp_case_floor,$*))
