# Testbench: make bench (Verilator, as sign-off builds it), make bench-sim (the team's simulator),
# make bench-one TEST=name [SEED=n]

BENCH_TOP := smiltene_eps_tb
BENCH_FILES := tb/smiltene_eps_tb.sv
BENCH_HEADERS := $(wildcard tb/*.svh)
BENCH_TESTS := workload filter geometry registers input_errors status_clear gain_timing core_reset axi_reset \
               both_resets random cases bypass_frames control_timing control_burst bypass_resets \
               control_strobes bypass_errors hold_timing hold_settings hold_resets hold_registers \
               core_reset_edges axi_reset_edges both_reset_edges scan_resets line_period
BENCH_PERIOD_NS := 8.333
BENCH_THREADS ?= 4
BENCH_DIR := build/tb
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
                $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_BINARY := $(BENCH_DIR)/verilator/$(BENCH_TOP)
SEED ?= 1

# The run passes when its last line is BENCH PASS and no line reports a failure
define bench_judge
	@if grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(1) || \
	   [ "$$(grep -v -e '^- ' -e '^$$' $(1) | tail -n 1)" != "BENCH PASS" ]; then \
	  grep -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(1) | head -n 20; echo "$(2): failed, see $(1)"; exit 1; \
	fi
	@echo "$(2): passed"
endef

$(BENCH_BINARY): $(BENCH_FILES) $(BENCH_HEADERS) $(BENCH_RTL) design.json
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -Wno-TIMESCALEMOD --timescale 1ns/1ps --top-module $(BENCH_TOP) -Itb -Mdir $(BENCH_DIR)/verilator \
	  -o $(BENCH_TOP) $(addprefix -v ,$(BENCH_MODELS)) $(BENCH_RTL) $(BENCH_FILES) \
	  > $(BENCH_DIR)/verilator/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/verilator/build.log; exit 1; }

$(BENCH_DIR)/verilator/%.log: $(BENCH_BINARY)
	$(BENCH_BINARY) +test=$* +period_ns=$(BENCH_PERIOD_NS) > $@.run 2>&1 || true
	$(call bench_judge,$@.run,$*)
	mv $@.run $@

bench: $(BENCH_TESTS:%=$(BENCH_DIR)/verilator/%.log)

bench-one: $(BENCH_BINARY)
	$(BENCH_BINARY) +test=$(TEST) +seed=$(SEED) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_DIR)/verilator/$(TEST)-$(SEED).run 2>&1 || true
	$(call bench_judge,$(BENCH_DIR)/verilator/$(TEST)-$(SEED).run,$(TEST))

bench-build: $(BENCH_BINARY)

# The team's simulator, four-state; its rule is in the tools' make include
-include tools/sim.mk

bench-sim: $(BENCH_TESTS:%=$(BENCH_DIR)/sim/%.log)

.PHONY: bench bench-one bench-build bench-sim
