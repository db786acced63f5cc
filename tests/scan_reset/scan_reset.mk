# Scan-mode reset run on a bad copy of the RTL without the synchronizers' bypass: make scan-reset-bad

SCAN_BAD_DIR := build/scan_reset_bad
SCAN_BAD_PATCH := tests/scan_reset/bypass_bad.patch
SCAN_BAD_THREADS ?= 4

$(SCAN_BAD_DIR)/source/design.json: $(SCAN_BAD_PATCH) $(BENCH_RTL) design.json
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)
	patch -d $(@D) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $<) > $(@D)/patch.log 2>&1 \
	  || { cat $(@D)/patch.log; echo "scan-reset-bad: $< does not apply to the current RTL"; exit 1; }
	cp design.json $@

# The C++ is built at -O0, since its optimization takes longer than the run
$(SCAN_BAD_DIR)/verilator/$(BENCH_TOP): $(SCAN_BAD_DIR)/source/design.json $(BENCH_FILES) $(BENCH_HEADERS)
	mkdir -p $(@D)
	verilator --binary --timing -j $(SCAN_BAD_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -Wno-TIMESCALEMOD --timescale 1ns/1ps --top-module $(BENCH_TOP) -Itb -Mdir $(@D) -o $(BENCH_TOP) \
	  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 $(addprefix -v ,$(BENCH_MODELS)) \
	  $(addprefix $(SCAN_BAD_DIR)/source/,$(BENCH_RTL)) $(BENCH_FILES) \
	  > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; echo "scan-reset-bad: the build failed"; exit 1; }

# The run must stop on the scan-mode checks; passing, or failing on anything else alone, fails the target
scan-reset-bad: $(SCAN_BAD_DIR)/verilator/$(BENCH_TOP)
	@$< +test=scan_resets +period_ns=$(BENCH_PERIOD_NS) > $(SCAN_BAD_DIR)/scan_resets.log 2>&1 || true
	@if [ "$$(grep -v -e '^- ' -e '^$$' $(SCAN_BAD_DIR)/scan_resets.log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "scan-reset-bad: the bad copy passed the scan-mode reset run"; exit 1; \
	fi
	@checks=$$(grep -c 'BENCH FAIL at edge [0-9]*: scan mode:' $(SCAN_BAD_DIR)/scan_resets.log); \
	if [ "$$checks" -eq 0 ]; then \
	  tail -n 20 $(SCAN_BAD_DIR)/scan_resets.log; \
	  echo "scan-reset-bad: the run failed, but on no scan-mode check, see $(SCAN_BAD_DIR)/scan_resets.log"; exit 1; \
	fi; \
	grep 'BENCH FAIL at edge [0-9]*: scan mode:' $(SCAN_BAD_DIR)/scan_resets.log | head -n 3; \
	echo "scan-reset-bad: the copy without the bypass failed $$checks scan-mode checks (the first 20 failures are printed)"

.PHONY: scan-reset-bad
