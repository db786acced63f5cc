# Release 1.5's RTL and the single-port derivative's side by side: make compare-sp, make compare-sp-bad,
# make compare-sp-patched

# Release 1.5, the last release with the two-port line buffer, taken out of the repository by git. The
# derivative is the work tree's RTL as its design file selects it.
COMPARE_SP_RELEASE := bc26972
COMPARE_SP_DESIGN := designs/smiltene_eps_sp.json
COMPARE_SP_DIR := build/compare_sp
COMPARE_SP_MODELS := $(BENCH_MODELS) $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                     $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
COMPARE_SP_RENAME := python3 tests/compare/rename_rtl.py --keep $(COMPARE_SP_MODELS)
COMPARE_SP_WRAPPER := tests/compare/smiltene_eps_sp.sv
COMPARE_SP_PATCH := tests/compare/sp_bad.patch
COMPARE_SP_CASES_TOP := sp_cases_tb
COMPARE_SP_CASES := tests/compare/$(COMPARE_SP_CASES_TOP).sv
# The tree under test: sp, or bad (the derivative with COMPARE_SP_PATCH)
COMPARE_SP_TREE ?= sp
# COMPARE_SP_FOUR_STATE=no leaves out the team's simulator and runs Verilator alone.
COMPARE_SP_FOUR_STATE ?= yes

# Runs
# The testbench's runs are those of make compare and a fourth random seed, with compare's floors. The
# directed runs of sp_cases_tb.sv play the same stimulus in every simulator, and their counts of compared
# core cycles differ by one between the two. Each floor is 90% of the smaller count.
COMPARE_SP_BENCH_RUNS := $(COMPARE_RUNS) random.4
COMPARE_SP_CASE_RUNS := lengths gaps late_last bubbles resets control
COMPARE_SP_FLOOR_lengths := 31600
COMPARE_SP_FLOOR_gaps := 56500
COMPARE_SP_FLOOR_late_last := 27500
COMPARE_SP_FLOOR_bubbles := 40900
COMPARE_SP_FLOOR_resets := 42100
COMPARE_SP_FLOOR_control := 20900

# Renamed trees
$(COMPARE_SP_DIR)/release/tree.sha256: compare-force
	$(call compare_take_out,$(COMPARE_SP_RELEASE),$(COMPARE_SP_DIR)/source/release)
	$(call compare_timed_copy,$(COMPARE_SP_DIR)/source/release,$(COMPARE_SP_DIR)/source/release_timed)
	$(COMPARE_SP_RENAME) --source $(COMPARE_SP_DIR)/source/release_timed --prefix r15_ --out $(COMPARE_SP_DIR)/release

$(COMPARE_SP_DIR)/sp/tree.sha256: compare-force
	$(COMPARE_SP_RENAME) --source . --design $(COMPARE_SP_DESIGN) --prefix sp_ --out $(COMPARE_SP_DIR)/sp

$(COMPARE_SP_DIR)/bad/tree.sha256: compare-force
	rm -rf $(COMPARE_SP_DIR)/source/bad
	mkdir -p $(COMPARE_SP_DIR)/source/bad
	cp -r rtl $(COMPARE_SP_DIR)/source/bad
	patch -d $(COMPARE_SP_DIR)/source/bad -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  -i $(abspath $(COMPARE_SP_PATCH)) || { echo "compare-sp: $(COMPARE_SP_PATCH) does not apply to the derivative's RTL"; exit 1; }
	$(COMPARE_SP_RENAME) --source $(COMPARE_SP_DIR)/source/bad --design $(COMPARE_SP_DESIGN) --prefix sp_ \
	  --out $(COMPARE_SP_DIR)/bad

COMPARE_SP_INPUTS = $(COMPARE_SP_DIR)/release/tree.sha256 $(COMPARE_SP_DIR)/$(1)/tree.sha256 $(COMPARE_SP_WRAPPER)
COMPARE_SP_FILES = $(addprefix -v ,$(COMPARE_SP_MODELS)) -f $(COMPARE_SP_DIR)/release/files.f \
                   -f $(COMPARE_SP_DIR)/$(1)/files.f $(COMPARE_SP_WRAPPER)

# $(call compare_sp_judge,LOG,RUN,SIMULATOR,FLOOR): no difference, the testbench's own judge on its own
# lines, and at least FLOOR compared cycles
define compare_sp_judge
	@if grep -q '^COMPARE FAIL' $(1); then \
	  grep '^COMPARE FAIL' $(1) | head -n 5; \
	  echo "$(2) ($(3)): the derivative differs from release 1.5 with the current virtual-row timing, see $(1)"; exit 1; \
	fi
	@grep -v '^COMPARE CYCLES ' $(1) > $(1).bench
	$(call bench_judge,$(1).bench,$(2) ($(3)) testbench)
	@cycles=$$(sed -n 's/^COMPARE CYCLES \([0-9][0-9]*\)$$/\1/p' $(1)); floor="$(4)"; \
	if [ "$$(grep -c '^COMPARE CYCLES ' $(1))" != 1 ] || [ -z "$$cycles" ]; then \
	  echo "$(2) ($(3)): no single COMPARE CYCLES line, see $(1)"; exit 1; \
	fi; \
	[ -n "$$floor" ] || { echo "$(2) ($(3)): no floor of compared cycles is set"; exit 1; }; \
	[ "$$cycles" -ge "$$floor" ] || { echo "$(2) ($(3)): COMPARE CYCLES $$cycles, below the floor of $$floor"; exit 1; }; \
	echo "$(2) ($(3)): COMPARE CYCLES $$cycles, floor $$floor"
	@rm -f $(1).bench
endef

compare_sp_bench_floor = $(COMPARE_FLOOR_$(call compare_test,$(1)))
compare_sp_case_floor = $(COMPARE_SP_FLOOR_$(1))

# Verilator, with the C++ at -O0 as for make compare
# $(call compare_sp_verilator_build,TOP,TESTBENCH): the binary of the tree named by the stem
define compare_sp_verilator_build
	mkdir -p $(@D)
	verilator --binary --timing -j $(COMPARE_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -Wno-TIMESCALEMOD --timescale 1ns/1ps --top-module $(1) -Itb -Mdir $(@D) -o $(1) \
	  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
	  $(call COMPARE_SP_FILES,$*) $(2) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }
endef

$(COMPARE_SP_DIR)/verilator/%/bench/$(BENCH_TOP): $(call COMPARE_SP_INPUTS,%) $(BENCH_FILES) $(BENCH_HEADERS)
	$(call compare_sp_verilator_build,$(BENCH_TOP),$(BENCH_FILES))

$(COMPARE_SP_DIR)/verilator/%/cases/$(COMPARE_SP_CASES_TOP): $(call COMPARE_SP_INPUTS,%) $(COMPARE_SP_CASES)
	$(call compare_sp_verilator_build,$(COMPARE_SP_CASES_TOP),$(COMPARE_SP_CASES))

# $(call compare_sp_verilator_run,FLOOR)
define compare_sp_verilator_run
	$< +test=$(call compare_test,$*) +seed=$(call compare_seed,$*) +period_ns=$(BENCH_PERIOD_NS) > $@.run 2>&1 || true
	$(call compare_sp_judge,$@.run,$(notdir $(@D))/$*,Verilator,$(1))
	mv $@.run $@
endef

$(COMPARE_SP_DIR)/verilator/sp/bench/%.log: $(COMPARE_SP_DIR)/verilator/sp/bench/$(BENCH_TOP) tests/compare/compare_sp.mk
	$(call compare_sp_verilator_run,$(call compare_sp_bench_floor,$*))

$(COMPARE_SP_DIR)/verilator/bad/bench/%.log: $(COMPARE_SP_DIR)/verilator/bad/bench/$(BENCH_TOP) tests/compare/compare_sp.mk
	$(call compare_sp_verilator_run,$(call compare_sp_bench_floor,$*))

$(COMPARE_SP_DIR)/verilator/sp/cases/%.log: $(COMPARE_SP_DIR)/verilator/sp/cases/$(COMPARE_SP_CASES_TOP) \
  tests/compare/compare_sp.mk
	$(call compare_sp_verilator_run,$(call compare_sp_case_floor,$*))

$(COMPARE_SP_DIR)/verilator/bad/cases/%.log: $(COMPARE_SP_DIR)/verilator/bad/cases/$(COMPARE_SP_CASES_TOP) \
  tests/compare/compare_sp.mk
	$(call compare_sp_verilator_run,$(call compare_sp_case_floor,$*))

# The team's simulator runs every run too. Its rules are in the tools' make include, which compare.mk
# includes after this file.
compare_sp_sim_logs = $(COMPARE_SP_BENCH_RUNS:%=$(COMPARE_SP_DIR)/sim/$(1)/bench/%.log) \
                      $(COMPARE_SP_CASE_RUNS:%=$(COMPARE_SP_DIR)/sim/$(1)/cases/%.log)
compare_sp_four_state_logs = $(if $(filter no,$(COMPARE_SP_FOUR_STATE)),,$(call compare_sp_sim_logs,$(1)))
compare_sp_verilator_logs = $(COMPARE_SP_BENCH_RUNS:%=$(COMPARE_SP_DIR)/verilator/$(1)/bench/%.log) \
                            $(COMPARE_SP_CASE_RUNS:%=$(COMPARE_SP_DIR)/verilator/$(1)/cases/%.log)
compare_sp_logs = $(call compare_sp_verilator_logs,$(1)) $(call compare_sp_four_state_logs,$(1))
compare_sp_binaries = $(COMPARE_SP_DIR)/verilator/$(1)/bench/$(BENCH_TOP) \
                      $(COMPARE_SP_DIR)/verilator/$(1)/cases/$(COMPARE_SP_CASES_TOP)

compare-sp-runs: $(call compare_sp_logs,$(COMPARE_SP_TREE))

# The two Verilator builds come first, one after the other, so that the runs after them keep to
# COMPARE_THREADS. Every run is tried, and the failed ones are named at the end.
compare-sp:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(call compare_sp_binaries,sp) COMPARE_SP_TREE=sp || exit 1; \
	built=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(COMPARE_THREADS) compare-sp-runs COMPARE_SP_TREE=sp; \
	end=$$(date +%s); \
	failed=""; \
	for log in $(call compare_sp_logs,sp); do \
	  [ -f $$log ] || failed="$$failed $${log#$(COMPARE_SP_DIR)/}"; \
	done; \
	times="builds $$((built - start)) s, runs $$((end - built)) s, total $$((end - start)) s"; \
	if [ -n "$$failed" ]; then \
	  echo "compare-sp: $$(echo $$failed | wc -w) of $(words $(call compare_sp_logs,sp)) runs failed:$$failed"; \
	  echo "compare-sp: failed ($$times)"; \
	  exit 1; \
	fi; \
	grep -H '^COMPARE CYCLES' $(call compare_sp_logs,sp); \
	echo "compare-sp: release 1.5 and the derivative agree in all $(words $(call compare_sp_logs,sp)) runs ($$times)"

# The comparison must fail on the derivative with sp_bad.patch, by a COMPARE FAIL line in a run of each
# simulator. A patch that does not apply, or a build that fails, leaves no such line and fails this target.
# The patch drops the write of an odd line's last half pair in its first border cycle, which every odd line
# length shows. Capture flops that also load in border cycles would not do, because the window repeats its
# own east column there and never takes the line buffer's.
COMPARE_SP_BAD_RUNS = $(addsuffix .run,$(call compare_sp_logs,bad))

compare-sp-bad:
	@rm -f $(call compare_sp_logs,bad) $(COMPARE_SP_BAD_RUNS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(call compare_sp_binaries,bad) COMPARE_SP_TREE=bad || exit 1; \
	if $(MAKE) --no-print-directory -k -j $(COMPARE_THREADS) compare-sp-runs COMPARE_SP_TREE=bad; then \
	  echo "compare-sp-bad: every run passed on the derivative with $(COMPARE_SP_PATCH), so the comparison missed the change"; \
	  exit 1; \
	fi; \
	verilator_runs=$$(grep -l '^COMPARE FAIL' $(filter $(COMPARE_SP_DIR)/verilator/%,$(COMPARE_SP_BAD_RUNS)) 2>/dev/null | wc -l); \
	other_runs=$$(grep -l '^COMPARE FAIL' $(filter-out $(COMPARE_SP_DIR)/verilator/%,$(COMPARE_SP_BAD_RUNS)) 2>/dev/null | wc -l); \
	if [ $$verilator_runs -eq 0 ] || { [ -n "$(call compare_sp_four_state_logs,bad)" ] && [ $$other_runs -eq 0 ]; }; then \
	  echo "compare-sp-bad: COMPARE FAIL in $$verilator_runs Verilator runs and $$other_runs four-state runs, where both must show it"; \
	  exit 1; \
	fi; \
	echo "compare-sp-bad: the comparison failed as it must, with COMPARE FAIL in $$verilator_runs of" \
	  "$(words $(call compare_sp_verilator_logs,bad)) Verilator runs and $$other_runs of" \
	  "$(words $(call compare_sp_four_state_logs,bad)) four-state runs ($$(( $$(date +%s) - start )) s)"

# The opposite check, for a change to the derivative that the ports must not show (make compare-sp-patched
# COMPARE_SP_PATCH=file): it passes only when every run passes, and its last line tells a difference at the
# ports from a run that failed for another reason.
compare-sp-patched:
	@rm -f $(call compare_sp_logs,bad) $(COMPARE_SP_BAD_RUNS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(call compare_sp_binaries,bad) COMPARE_SP_TREE=bad || exit 1; \
	if $(MAKE) --no-print-directory -k -j $(COMPARE_THREADS) compare-sp-runs COMPARE_SP_TREE=bad; then \
	  grep -H '^COMPARE CYCLES' $(call compare_sp_logs,bad); \
	  echo "compare-sp-patched: release 1.5 and the derivative with $(COMPARE_SP_PATCH) agree in all" \
	    "$(words $(call compare_sp_logs,bad)) runs ($$(( $$(date +%s) - start )) s)"; \
	  exit 0; \
	fi; \
	differing=0; broken=0; \
	for log in $(call compare_sp_logs,bad); do \
	  if [ -f $$log ]; then continue; fi; \
	  if grep -q '^COMPARE FAIL' $$log.run 2>/dev/null; then differing=$$((differing + 1)); else broken=$$((broken + 1)); fi; \
	done; \
	echo "compare-sp-patched: the derivative with $(COMPARE_SP_PATCH) differs from release 1.5 at the ports in" \
	  "$$differing of $(words $(call compare_sp_logs,bad)) runs, and $$broken more runs failed without a difference"; \
	exit 1

.PHONY: compare-sp compare-sp-bad compare-sp-patched compare-sp-runs
