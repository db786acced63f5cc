# Reset-edge runs on bad copies of the RTL: make edges-bad
# Each copy must miss at least one named edge check; one that misses none, a patch that does not apply or a
# failed build fails the target.

EDGES_BAD_DIR := build/edges_bad
EDGES_BAD_COPIES := sync_one_stage sync_three_stages clear_mask_kept
EDGES_TESTS := core_reset_edges axi_reset_edges both_reset_edges
EDGES_BAD_THREADS ?= 4

$(EDGES_BAD_DIR)/%/source/design.json: tests/edges/%.patch $(BENCH_RTL) design.json
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)
	patch -d $(@D) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $<) > $(@D)/patch.log 2>&1 \
	  || { cat $(@D)/patch.log; echo "edges-bad: $< does not apply to the current RTL"; exit 1; }
	cp design.json $@

# The C++ is built at -O0, since its optimization takes longer than the runs
$(EDGES_BAD_DIR)/%/verilator/$(BENCH_TOP): $(EDGES_BAD_DIR)/%/source/design.json $(BENCH_FILES) $(BENCH_HEADERS)
	mkdir -p $(@D)
	verilator --binary --timing -j $(EDGES_BAD_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -Wno-TIMESCALEMOD --timescale 1ns/1ps --top-module $(BENCH_TOP) -Itb -Mdir $(@D) -o $(BENCH_TOP) \
	  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 $(addprefix -v ,$(BENCH_MODELS)) \
	  $(addprefix $(EDGES_BAD_DIR)/$*/source/,$(BENCH_RTL)) $(BENCH_FILES) \
	  > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; echo "edges-bad: the build of $* failed"; exit 1; }

# missed.txt lists each test's tally line and the names of the checks that the copy missed
$(EDGES_BAD_DIR)/%/missed.txt: $(EDGES_BAD_DIR)/%/verilator/$(BENCH_TOP) edges-force
	@rm -f $@
	@missed=0; for test in $(EDGES_TESTS); do \
	  log=$(@D)/$$test.log; \
	  $< +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  summary=$$(grep -E "^$$test: [0-9]+ edge checks" $$log); \
	  [ -n "$$summary" ] || { tail -n 10 $$log; echo "edges-bad: $* $$test printed no tally, see $$log"; exit 1; }; \
	  echo "$* $$summary" >> $@.run; \
	  grep 'edge check missed' $$log | sed 's/^ */  /' >> $@.run; \
	  count=$$(echo "$$summary" | sed -n 's/.*, \([0-9]*\) missed$$/\1/p'); \
	  missed=$$((missed + $${count:-0})); \
	done; \
	if [ $$missed -eq 0 ]; then cat $@.run; echo "edges-bad: the copy $* missed no edge check"; exit 1; fi; \
	mv $@.run $@

edges-bad: $(EDGES_BAD_COPIES:%=$(EDGES_BAD_DIR)/%/missed.txt)
	@for copy in $(EDGES_BAD_COPIES); do grep -v '^  ' $(EDGES_BAD_DIR)/$$copy/missed.txt; done
	@echo "edges-bad: every bad copy missed named edge checks (lists in $(EDGES_BAD_DIR)/COPY/missed.txt)"

edges-force:

.PHONY: edges-bad edges-force
