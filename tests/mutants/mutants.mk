# Survivors of sign-off's mutant check, at the ports, under the row checks and in the testbench: make mutant-survivors

MUTANT_DIR := build/mutants
MUTANT_SURVIVORS := 1 4 14 17 26
# Survivors that the row checks must catch. 14, 17 and 26 lie outside the row select.
MUTANT_CAUGHT := 1 4
# Survivors of the draw that a testbench run now fails, and that run. It must pass on the unpatched RTL.
MUTANT_BENCH_CAUGHT := 20
MUTANT_BENCH_RUN := line_period
MUTANT_ROW_RUNS := random geometry input_errors filter
MUTANT_THREADS ?= 4
MUTANT_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# Patched copies of the RTL
$(MUTANT_DIR)/survivor_%/source/design.json: tests/mutants/survivor_%.patch $(BENCH_RTL) design.json
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)
	patch -d $(@D) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $<) > $(@D)/patch.log 2>&1 \
	  || { cat $(@D)/patch.log; echo "mutants: $< does not apply to the current RTL"; exit 1; }
	cp design.json $@

# Ports
# The side-by-side comparison with release 1.4 in Verilator alone, one thread each. The team's four-state
# simulator is left out here, because its runs take many times longer than the whole of this check. The RTL's
# own assertions are turned off, because they stop the runs of survivors 14, 17 and 26 within the first frame
# and would hide the rest of the comparison; the row check runs below report them.
$(MUTANT_DIR)/survivor_%/ports.txt: tests/mutants/survivor_%.patch mutant-force
	@rm -f $@
	@mkdir -p $(@D)
	@if $(MAKE) --no-print-directory compare-patched COMPARE_DIR=$(@D)/compare COMPARE_PATCH=$< COMPARE_THREADS=1 \
	  COMPARE_FOUR_STATE=no COMPARE_VERILATOR_PLUSARGS=+verilator+noassert > $(@D)/ports.log 2>&1; then \
	  echo same > $@; \
	elif tail -n 1 $(@D)/ports.log | grep -q '^compare-patched: .* differs from release 1.4 at the ports in'; then \
	  echo different > $@; \
	else \
	  tail -n 20 $(@D)/ports.log; echo "mutants: the comparison of survivor $* did not run, see $(@D)/ports.log"; exit 1; \
	fi

# Row checks
# The testbench is built as bench.mk builds it, with row_checks.sv beside the RTL and the C++ at -O0, as in the
# comparison, because its optimization takes longer than all the runs. --assert keeps the bound checks on
# whatever the Verilator version's default, and the RTL's own assertions act as well.
MUTANT_VERILATOR := verilator --binary --timing --assert -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -Wno-TIMESCALEMOD --timescale 1ns/1ps --top-module $(BENCH_TOP) -Itb -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0
MUTANT_BUILD_INPUTS := tests/mutants/row_checks.sv $(BENCH_FILES) $(BENCH_HEADERS)

# $(call mutant_build,SOURCE): the testbench with the RTL in SOURCE and the row checks
define mutant_build
	mkdir -p $(@D)
	$(MUTANT_VERILATOR) -Mdir $(@D) -o $(BENCH_TOP) $(addprefix -v ,$(BENCH_MODELS)) \
	  $(addprefix $(1)/,$(BENCH_RTL)) tests/mutants/row_checks.sv $(BENCH_FILES) \
	  > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; echo "mutants: the build in $(@D) failed"; exit 1; }
endef

$(MUTANT_DIR)/unpatched/verilator/$(BENCH_TOP): $(BENCH_RTL) design.json $(MUTANT_BUILD_INPUTS)
	$(call mutant_build,.)

$(MUTANT_DIR)/survivor_%/verilator/$(BENCH_TOP): $(MUTANT_DIR)/survivor_%/source/design.json $(MUTANT_BUILD_INPUTS)
	$(call mutant_build,$(MUTANT_DIR)/survivor_$*/source)

# rows.txt holds caught or passed, with the runs that a row check stopped, and the RTL's own assertions that
# stopped the others. A run that fails with neither fails the target.
$(MUTANT_DIR)/%/rows.txt: $(MUTANT_DIR)/%/verilator/$(BENCH_TOP) mutant-force
	@rm -f $@
	@caught=""; asserted=""; \
	for test in $(MUTANT_ROW_RUNS); do \
	  log=$(@D)/$$test.log; \
	  $< +test=$$test +seed=1 +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if grep -q 'row check:' $$log; then \
	    caught="$$caught $$test"; \
	  elif grep -q 'Assertion failed' $$log; then \
	    where=$$(sed -n 's/.*%Error: \([^ ]*\.sv:[0-9]*\): Assertion failed.*/\1/p' $$log | head -n 1); \
	    asserted="$$asserted $$test:$${where:-unknown}"; \
	  elif grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log || \
	       [ "$$(grep -v -e '^- ' -e '^$$' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    grep -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log | head -n 5; \
	    echo "mutants: $* run $$test failed, and not by a check, see $$log"; exit 1; \
	  fi; \
	done; \
	if [ -n "$$caught" ]; then echo "caught$$caught" > $@; else echo passed > $@; fi; \
	[ -z "$$asserted" ] || echo "asserted$$asserted" >> $@

# Testbench run
# bench.txt holds passed, or failed with the run's first failure.
$(MUTANT_DIR)/%/bench.txt: $(MUTANT_DIR)/%/verilator/$(BENCH_TOP) mutant-force
	@rm -f $@
	@log=$(@D)/$(MUTANT_BENCH_RUN).log; \
	$< +test=$(MUTANT_BENCH_RUN) +seed=1 +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log || \
	   [ "$$(grep -v -e '^- ' -e '^$$' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "failed: $$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log)" > $@; \
	else \
	  echo passed > $@; \
	fi

# Summary
MUTANT_RESULTS := $(MUTANT_SURVIVORS:%=$(MUTANT_DIR)/survivor_%/ports.txt) $(MUTANT_DIR)/unpatched/rows.txt \
                  $(MUTANT_SURVIVORS:%=$(MUTANT_DIR)/survivor_%/rows.txt) $(MUTANT_DIR)/unpatched/bench.txt \
                  $(MUTANT_BENCH_CAUGHT:%=$(MUTANT_DIR)/survivor_%/bench.txt)

# Every build runs on one thread, where Verilator's make compiles all the C++ in one file about a quarter
# faster than in parts with precompiled headers. VM_PARALLEL_BUILDS=0 reaches that make through MAKEFLAGS.
mutant-survivors:
	@mkdir -p $(MUTANT_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(MUTANT_MAKEFILE) -k -j $(MUTANT_THREADS) $(MUTANT_RESULTS) VM_PARALLEL_BUILDS=0 \
	  > $(MUTANT_DIR)/make.log 2>&1; \
	failed=0; \
	grep '^mutants:' $(MUTANT_DIR)/make.log && failed=1; \
	unpatched=$$(head -n 1 $(MUTANT_DIR)/unpatched/rows.txt 2>/dev/null); \
	case "$$unpatched" in \
	  passed) echo "unpatched RTL: every row check holds in $(MUTANT_ROW_RUNS)" ;; \
	  "") echo "unpatched RTL: no result, see $(MUTANT_DIR)/make.log"; failed=1 ;; \
	  *) echo "unpatched RTL: a row check fails in$${unpatched#caught}, where every check must hold"; failed=1 ;; \
	esac; \
	if grep -q '^asserted' $(MUTANT_DIR)/unpatched/rows.txt 2>/dev/null; then \
	  echo "unpatched RTL: RTL assertion in $$(sed -n 's/^asserted //p' $(MUTANT_DIR)/unpatched/rows.txt)"; failed=1; \
	fi; \
	bench=$$(cat $(MUTANT_DIR)/unpatched/bench.txt 2>/dev/null); \
	echo "unpatched RTL: run $(MUTANT_BENCH_RUN) $${bench:-no result}"; \
	[ "$$bench" = passed ] || failed=1; \
	for number in $(MUTANT_BENCH_CAUGHT); do \
	  bench=$$(cat $(MUTANT_DIR)/survivor_$$number/bench.txt 2>/dev/null); \
	  echo "survivor $$number: run $(MUTANT_BENCH_RUN) $${bench:-no result}"; \
	  case "$$bench" in \
	    failed*) ;; \
	    *) echo "mutants: survivor $$number must fail run $(MUTANT_BENCH_RUN)"; failed=1 ;; \
	  esac; \
	done; \
	for number in $(MUTANT_SURVIVORS); do \
	  folder=$(MUTANT_DIR)/survivor_$$number; \
	  ports=$$(cat $$folder/ports.txt 2>/dev/null); \
	  rows=$$(head -n 1 $$folder/rows.txt 2>/dev/null); \
	  asserted=$$(sed -n 's/^asserted //p' $$folder/rows.txt 2>/dev/null); \
	  [ -n "$$ports" ] || { ports="no result"; failed=1; }; \
	  case "$$rows" in \
	    caught*) white_box="caught (by$${rows#caught})" ;; \
	    passed) white_box="not caught" ;; \
	    *) white_box="no result"; failed=1 ;; \
	  esac; \
	  line="survivor $$number: ports $$ports, white-box $$white_box"; \
	  [ -z "$$asserted" ] || line="$$line, RTL assertion in $$asserted"; \
	  echo "$$line"; \
	  if echo " $(MUTANT_CAUGHT) " | grep -q " $$number " && [ "$${rows%% *}" != caught ]; then \
	    echo "mutants: survivor $$number must be caught by the row checks"; failed=1; \
	  fi; \
	done; \
	echo "mutant-survivors: $$(( $$(date +%s) - start )) s, log in $(MUTANT_DIR)/make.log"; \
	test $$failed -eq 0

mutant-force:

.PRECIOUS: $(MUTANT_DIR)/survivor_%/source/design.json $(MUTANT_DIR)/survivor_%/verilator/$(BENCH_TOP)
.PHONY: mutant-survivors mutant-force
