# Release 1.4's RTL, with the current virtual-row timing, and the current RTL side by side in the testbench:
# make compare, make compare-bad, make compare-patched

# Release 1.4 of the block, taken out of the repository by git
COMPARE_RELEASE := 4617742
# The current RTL is the work tree's rtl/ and design.json, or those of a commit (COMPARE_CURRENT=HEAD).
COMPARE_CURRENT ?=

COMPARE_DIR := build/compare
COMPARE_RENAME := python3 tests/compare/rename_rtl.py --keep $(BENCH_MODELS)
COMPARE_WRAPPER := tests/compare/smiltene_eps.sv
COMPARE_PATCH := tests/compare/bad.patch
COMPARE_SEED := 1
COMPARE_THREADS ?= 4
# The tree under test: current, or bad (the current RTL with COMPARE_PATCH)
COMPARE_TREE ?= current
# COMPARE_FOUR_STATE=no leaves out the team's simulator and runs Verilator alone.
COMPARE_FOUR_STATE ?= yes
# Further plusargs of the Verilator runs (+verilator+noassert turns the RTL's own assertions off)
COMPARE_VERILATOR_PLUSARGS ?=

# Runs of the testbench, each named by its test and, after a dot, a seed other than COMPARE_SEED. The
# floors are the fewest compared core cycles that a run of each test must report, set to 90% of the
# fewest that its runs gave in Verilator and in the team's simulator, whose random numbers differ.
COMPARE_RUNS := random random.2 random.3 core_reset axi_reset both_resets both_resets.2 registers \
                control_strobes control_timing control_burst bypass_frames bypass_resets bypass_errors \
                hold_timing hold_settings hold_resets hold_registers geometry geometry.2 input_errors \
                status_clear gain_timing filter cases workload line_period
COMPARE_FLOOR_random := 108400
COMPARE_FLOOR_core_reset := 8100
COMPARE_FLOOR_axi_reset := 16000
COMPARE_FLOOR_both_resets := 24100
COMPARE_FLOOR_registers := 3100
COMPARE_FLOOR_control_strobes := 3900
COMPARE_FLOOR_control_timing := 4100
COMPARE_FLOOR_control_burst := 7100
COMPARE_FLOOR_bypass_frames := 283200
COMPARE_FLOOR_bypass_resets := 42100
COMPARE_FLOOR_bypass_errors := 7700
COMPARE_FLOOR_hold_timing := 13400
COMPARE_FLOOR_hold_settings := 2100
COMPARE_FLOOR_hold_resets := 35000
COMPARE_FLOOR_hold_registers := 6900
COMPARE_FLOOR_geometry := 22000
COMPARE_FLOOR_input_errors := 3800
COMPARE_FLOOR_status_clear := 2800
COMPARE_FLOOR_gain_timing := 3400
COMPARE_FLOOR_filter := 27300
COMPARE_FLOOR_cases := 40900
COMPARE_FLOOR_workload := 479300
COMPARE_FLOOR_line_period := 57300

ifeq ($(COMPARE_CURRENT),)
  COMPARE_CURRENT_SOURCE := .
else
  COMPARE_CURRENT_SOURCE := $(COMPARE_DIR)/source/current
endif

# $(call compare_take_out,COMMIT,FOLDER): rtl/ and design.json of a commit, taken out again when the
# commit changes
define compare_take_out
	hash=$$(git rev-parse --verify --quiet $(1)^{commit}) || { echo "compare: $(1) is not a commit"; exit 1; }; \
	if [ "$$(cat $(2)/commit 2>/dev/null)" != "$$hash" ]; then \
	  rm -rf $(2) $(2).tar && mkdir -p $(2) && git archive -o $(2).tar $$hash rtl design.json && \
	  tar -xf $(2).tar -C $(2) && echo $$hash > $(2)/commit; \
	fi
endef

# The releases ran the four virtual rows back to back, and the current RTL runs them at the input's line
# period, so each release tree is compared with that change patched into its framer. The patch leaves the
# rest of the framer as the release has it.
COMPARE_TIMING_PATCH := tests/compare/virtual_rows.patch

# $(call compare_timed_copy,FROM,TO): a copy of a release tree with COMPARE_TIMING_PATCH applied
define compare_timed_copy
	rm -rf $(2) && mkdir -p $(2) && cp -r $(1)/rtl $(1)/design.json $(2)
	patch -d $(2) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $(COMPARE_TIMING_PATCH)) \
	  > $(2).patch.log || { cat $(2).patch.log; echo "compare: $(COMPARE_TIMING_PATCH) does not apply to $(1)"; exit 1; }
endef

# Renamed trees
# These recipes run every time, and the script rewrites only files whose content changed, so the
# simulators rebuild only after a change of either RTL.
$(COMPARE_DIR)/release/tree.sha256: compare-force
	$(call compare_take_out,$(COMPARE_RELEASE),$(COMPARE_DIR)/source/release)
	$(call compare_timed_copy,$(COMPARE_DIR)/source/release,$(COMPARE_DIR)/source/release_timed)
	$(COMPARE_RENAME) --source $(COMPARE_DIR)/source/release_timed --prefix r14_ --out $(COMPARE_DIR)/release

$(COMPARE_DIR)/current/tree.sha256: compare-force
	$(if $(COMPARE_CURRENT),$(call compare_take_out,$(COMPARE_CURRENT),$(COMPARE_DIR)/source/current))
	$(COMPARE_RENAME) --source $(COMPARE_CURRENT_SOURCE) --prefix cur_ --out $(COMPARE_DIR)/current

$(COMPARE_DIR)/bad/tree.sha256: compare-force
	$(if $(COMPARE_CURRENT),$(call compare_take_out,$(COMPARE_CURRENT),$(COMPARE_DIR)/source/current))
	rm -rf $(COMPARE_DIR)/source/bad
	mkdir -p $(COMPARE_DIR)/source/bad
	cp -r $(COMPARE_CURRENT_SOURCE)/rtl $(COMPARE_CURRENT_SOURCE)/design.json $(COMPARE_DIR)/source/bad
	patch -d $(COMPARE_DIR)/source/bad -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  -i $(abspath $(COMPARE_PATCH)) || { echo "compare: $(COMPARE_PATCH) does not apply to the current RTL"; exit 1; }
	$(COMPARE_RENAME) --source $(COMPARE_DIR)/source/bad --prefix cur_ --out $(COMPARE_DIR)/bad

COMPARE_INPUTS = $(COMPARE_DIR)/release/tree.sha256 $(COMPARE_DIR)/$(1)/tree.sha256 $(COMPARE_WRAPPER) \
                 $(BENCH_FILES) $(BENCH_HEADERS)
COMPARE_FILES = $(addprefix -v ,$(BENCH_MODELS)) -f $(COMPARE_DIR)/release/files.f -f $(COMPARE_DIR)/$(1)/files.f \
                $(COMPARE_WRAPPER) $(BENCH_FILES)

compare_test = $(firstword $(subst ., ,$(1)))
compare_seed = $(or $(word 2,$(subst ., ,$(1))),$(COMPARE_SEED))

# $(call compare_judge,LOG,RUN,SIMULATOR): no difference, the testbench's own judge on its own lines, and at
# least the test's floor of compared cycles
define compare_judge
	@if grep -q '^COMPARE FAIL' $(1); then \
	  grep '^COMPARE FAIL' $(1) | head -n 5; \
	  echo "$(2) ($(3)): the current RTL differs from release 1.4 with the current virtual-row timing, see $(1)"; exit 1; \
	fi
	@grep -v '^COMPARE CYCLES ' $(1) > $(1).bench
	$(call bench_judge,$(1).bench,$(2) ($(3)) testbench)
	@cycles=$$(sed -n 's/^COMPARE CYCLES \([0-9][0-9]*\)$$/\1/p' $(1)); floor="$(COMPARE_FLOOR_$(call compare_test,$(2)))"; \
	if [ "$$(grep -c '^COMPARE CYCLES ' $(1))" != 1 ] || [ -z "$$cycles" ]; then \
	  echo "$(2) ($(3)): no single COMPARE CYCLES line, see $(1)"; exit 1; \
	fi; \
	[ -n "$$floor" ] || { echo "$(2) ($(3)): no floor of compared cycles is set"; exit 1; }; \
	[ "$$cycles" -ge "$$floor" ] || { echo "$(2) ($(3)): COMPARE CYCLES $$cycles, below the floor of $$floor"; exit 1; }; \
	echo "$(2) ($(3)): COMPARE CYCLES $$cycles, floor $$floor"
	@rm -f $(1).bench
endef

# Verilator, as sign-off builds the testbench, but with the C++ compiled at -O0. The testbench's runs
# become one function of about 140,000 lines, which the compiler takes over five minutes to optimize
# and under one minute not to, while the runs themselves last seconds either way.
$(COMPARE_DIR)/verilator/%/$(BENCH_TOP): $(call COMPARE_INPUTS,%)
	mkdir -p $(@D)
	verilator --binary --timing -j $(COMPARE_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -Wno-TIMESCALEMOD --timescale 1ns/1ps --top-module $(BENCH_TOP) -Itb -Mdir $(@D) -o $(BENCH_TOP) \
	  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
	  $(call COMPARE_FILES,$*) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

define compare_verilator_run
	$< +test=$(call compare_test,$*) +seed=$(call compare_seed,$*) +period_ns=$(BENCH_PERIOD_NS) $(COMPARE_VERILATOR_PLUSARGS) \
	  > $@.run 2>&1 || true
	$(call compare_judge,$@.run,$*,Verilator)
	mv $@.run $@
endef

$(COMPARE_DIR)/verilator/current/%.log: $(COMPARE_DIR)/verilator/current/$(BENCH_TOP) tests/compare/compare.mk
	$(compare_verilator_run)

$(COMPARE_DIR)/verilator/bad/%.log: $(COMPARE_DIR)/verilator/bad/$(BENCH_TOP) tests/compare/compare.mk
	$(compare_verilator_run)

# Release 1.5 and the single-port derivative side by side, whose four-state rules are in the same tools'
# make include
include tests/compare/compare_sp.mk

# The team's simulator, four-state; its rule and its list of logs (compare_sim_logs) are in the tools'
# make include
include tools/compare_sim.mk

compare_four_state_logs = $(if $(filter no,$(COMPARE_FOUR_STATE)),,$(call compare_sim_logs,$(1)))
compare_logs = $(COMPARE_RUNS:%=$(COMPARE_DIR)/verilator/$(1)/%.log) $(call compare_four_state_logs,$(1))

compare-runs: $(call compare_logs,$(COMPARE_TREE))

# Verilator builds first and alone, so that the runs after it keep to COMPARE_THREADS.
compare:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(COMPARE_DIR)/verilator/current/$(BENCH_TOP) COMPARE_TREE=current || exit 1; \
	$(MAKE) --no-print-directory -j $(COMPARE_THREADS) compare-runs COMPARE_TREE=current || exit 1; \
	grep -H '^COMPARE CYCLES' $(call compare_logs,current); \
	echo "compare: release 1.4, with the current virtual-row timing, and the current RTL agree in every run ($$(( $$(date +%s) - start )) s)"

# The comparison must fail on the current RTL with bad.patch, by a COMPARE FAIL line in a run of each
# simulator. A patch that does not apply, or a build that fails, leaves no such line and fails this target.
COMPARE_BAD_RUNS = $(addsuffix .run,$(call compare_logs,bad))

compare-bad:
	@rm -f $(call compare_logs,bad) $(COMPARE_BAD_RUNS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(COMPARE_DIR)/verilator/bad/$(BENCH_TOP) COMPARE_TREE=bad || exit 1; \
	if $(MAKE) --no-print-directory -k -j $(COMPARE_THREADS) compare-runs COMPARE_TREE=bad; then \
	  echo "compare-bad: every run passed on the RTL with $(COMPARE_PATCH), so the comparison missed the change"; \
	  exit 1; \
	fi; \
	verilator_runs=$$(grep -l '^COMPARE FAIL' $(filter $(COMPARE_DIR)/verilator/%,$(COMPARE_BAD_RUNS)) 2>/dev/null | wc -l); \
	other_runs=$$(grep -l '^COMPARE FAIL' $(filter-out $(COMPARE_DIR)/verilator/%,$(COMPARE_BAD_RUNS)) 2>/dev/null | wc -l); \
	if [ $$verilator_runs -eq 0 ] || { [ -n "$(call compare_four_state_logs,bad)" ] && [ $$other_runs -eq 0 ]; }; then \
	  echo "compare-bad: COMPARE FAIL in $$verilator_runs Verilator runs and $$other_runs of the team's simulator, where both must show it"; \
	  exit 1; \
	fi; \
	echo "compare-bad: the comparison failed as it must, with COMPARE FAIL in $$verilator_runs of $(words $(COMPARE_RUNS)) Verilator runs and $$other_runs of $(words $(call compare_four_state_logs,bad)) runs of the team's simulator ($$(( $$(date +%s) - start )) s)"

# The opposite check, for a change that the ports must not show: the comparison of the current RTL with
# COMPARE_PATCH passes only when every run passes. Every run is tried, and the last line tells a difference at
# the ports from a run that failed for another reason (a patch that does not apply or a build that fails
# leaves no run).
compare-patched:
	@rm -f $(call compare_logs,bad) $(COMPARE_BAD_RUNS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(COMPARE_DIR)/verilator/bad/$(BENCH_TOP) COMPARE_TREE=bad || exit 1; \
	if $(MAKE) --no-print-directory -k -j $(COMPARE_THREADS) compare-runs COMPARE_TREE=bad; then \
	  grep -H '^COMPARE CYCLES' $(call compare_logs,bad); \
	  echo "compare-patched: release 1.4 and the current RTL with $(COMPARE_PATCH) agree in every run ($$(( $$(date +%s) - start )) s)"; \
	  exit 0; \
	fi; \
	differing=0; broken=0; \
	for log in $(call compare_logs,bad); do \
	  if [ -f $$log ]; then continue; fi; \
	  if grep -q '^COMPARE FAIL' $$log.run 2>/dev/null; then differing=$$((differing + 1)); else broken=$$((broken + 1)); fi; \
	done; \
	if [ $$broken -ne 0 ]; then \
	  echo "compare-patched: $$broken runs failed without a difference at the ports"; \
	  exit 1; \
	fi; \
	echo "compare-patched: the current RTL with $(COMPARE_PATCH) differs from release 1.4 at the ports in $$differing of $(words $(call compare_logs,bad)) runs"; \
	exit 1

compare-force:

.PHONY: compare compare-bad compare-patched compare-runs compare-force
