# Netlist checks, each on NETLIST=file
#   make netlist-scan NETLIST=netlist.v [CHAIN_REPORT=flow log with the chain lengths]
#   make netlist-reset NETLIST=netlist.v
#   make netlist-latency NETLIST=netlist.v [NETLIST_CASES=stream cases] [NETLIST_PERIOD_PS=8333]
#     [NETLIST_LATENCY=8]
#   make netlist-capture NETLIST=netlist.v [NETLIST_CAPTURE_PATTERNS=48] [NETLIST_CAPTURE_SEED=1]
#     [NETLIST_CAPTURE_MINIMUM=8] [NETLIST_CAPTURE_HOLDS=u_axi_regs.bypass]
#   make netlist-capture-bad NETLIST=netlist.v [NETLIST_CAPTURE_HOLDS=u_axi_regs.bypass]
#   make netlist-hold NETLIST=netlist.v [NETLIST_PERIOD_PS=8333] [NETLIST_LATENCY=8]

NETLIST_THREADS ?= 3
NETLIST_TIMEOUT ?= 1800
NETLIST_NAME ?= $(basename $(notdir $(NETLIST)))
NETLIST_DIR = build/netlist_checks/$(NETLIST_NAME)
NETLIST_PYTHON ?= python3
NETLIST_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETLIST_MODELS = $(NETLIST_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(NETLIST_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(NETLIST_KIT)/sg13g2_sram/verilog/$(SRAM_NAME).v \
                 $(NETLIST_KIT)/sg13g2_sram/verilog/$(SRAM_MODELS)
NETLIST_CASES ?= tests/cases/stream_frames.in.txt tests/cases/stream_rule_breaks.in.txt \
                 tests/cases/stream_bypass.in.txt
SCAN_CHAIN_COUNT ?= 8
SCAN_CELLS ?= sg13g2_sdf*
PLAIN_FLOPS ?= sg13g2_df*
# Unused spare flops, with their D on a tie net or open, are on no chain and left out of the scan checks by
# instance name. A spare flop in use is a scan flop like any other.
SPARE_NAMES ?= spare_*
TIE_CELLS ?= sg13g2_tielo,sg13g2_tiehi
CHAIN_REPORT ?=

include tools/netlist_sim.mk

# A missing netlist, model or report stops a check before it runs.
define netlist_prepare
	@test -n "$(NETLIST)" || { echo "CHECK FAIL: no NETLIST given"; exit 1; }
	@for file in $(NETLIST) $(NETLIST_MODELS) $(CHAIN_REPORT); do \
	  test -f $$file || { echo "CHECK FAIL: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(NETLIST_DIR)
	@printf -- '-v %s\n' $(NETLIST_MODELS) > $(NETLIST_DIR)/$(1).f
	@printf '%s\n' $(abspath $(NETLIST)) tests/netlist/$(1).sv >> $(NETLIST_DIR)/$(1).f
endef

# Run time and exit status of a run; a run passes only if its log ends on the bench's closing line.
netlist_report = echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status, log $(2)"; \
  test $$status -ne 124 || echo "  timed out after $(NETLIST_TIMEOUT) s"
netlist_closed = test $$status -eq 0 && tail -n 1 $(1) | grep -qx '$(2)'

# The pattern is longer than the netlist's scan flops, so it is longer than any chain.
NETLIST_SCAN_LOG = $(NETLIST_DIR)/scan.log

netlist-scan:
	$(call netlist_prepare,netlist_scan_tb)
	@length=$$($(NETLIST_PYTHON) scripts/scan_chain_check.py --count $(SCAN_TRACE_OPTIONS) $(NETLIST)) \
	  || { echo "CHECK FAIL: no scan flops in $(NETLIST)"; exit 1; }; \
	start=$$(date +%s); \
	$(call netlist_simulate,netlist_scan_tb,$(NETLIST_DIR)/netlist_scan_tb.f,+max_length=$$length,$(NETLIST_SCAN_LOG)); \
	status=$$?; \
	$(call netlist_report,scan shift,$(NETLIST_SCAN_LOG)); \
	grep -E '^(ERROR|CHAIN [0-9]+ [BI])' $(NETLIST_SCAN_LOG) | head -n 20; \
	$(NETLIST_PYTHON) scripts/scan_chain_check.py $(SCAN_TRACE_OPTIONS) $(addprefix --chain-report ,$(CHAIN_REPORT)) \
	  $(NETLIST) $(NETLIST_SCAN_LOG) || exit 1; \
	$(call netlist_closed,$(NETLIST_SCAN_LOG),SCAN SHIFT DONE) \
	  || { echo "CHECK FAIL: the scan shift run did not end cleanly"; exit 1; }

NETLIST_RESET_LOG = $(NETLIST_DIR)/reset.log

netlist-reset:
	$(call netlist_prepare,netlist_reset_tb)
	@start=$$(date +%s); \
	$(call netlist_simulate,netlist_reset_tb,$(NETLIST_DIR)/netlist_reset_tb.f,,$(NETLIST_RESET_LOG)); \
	status=$$?; \
	grep -v 'warning:' $(NETLIST_RESET_LOG); \
	$(call netlist_report,reset check,$(NETLIST_RESET_LOG)); \
	$(call netlist_closed,$(NETLIST_RESET_LOG),RESET CHECK PASS) || { echo "CHECK FAIL"; exit 1; }

# Every case must agree with the model, and the figure is the largest latency that a case shows. Each
# log must name the core_clk period that was asked for. The latency of smoothed and bypassed frames is
# reported apart, and at least one frame of the cases must be bypassed.
NETLIST_PERIOD_PS ?= 8333
NETLIST_LATENCY ?= 8

netlist-latency:
	$(call netlist_prepare,netlist_latency_tb)
	@failed=0; unseen=0; latencies=; smoothed=; bypassed=; \
	for case in $(NETLIST_CASES); do \
	  test -f $$case || { echo "CHECK FAIL: $$case is missing"; exit 1; }; \
	  name=$$(basename $$case .in.txt); \
	  log=$(NETLIST_DIR)/latency_$$name.log; \
	  rm -f $$log.check; \
	  start=$$(date +%s); \
	  $(call netlist_simulate,netlist_latency_tb,$(NETLIST_DIR)/netlist_latency_tb.f,+case=$$case \
	    +period_ps=$(NETLIST_PERIOD_PS) +latency=$(NETLIST_LATENCY),$$log); \
	  status=$$?; \
	  $(call netlist_report,$$name,$$log); \
	  grep -E '^(ERROR|case|core_clk period|[0-9]+ output)' $$log | sed 's/^/  /'; \
	  if ! { $(call netlist_closed,$$log,STREAM DONE); }; then \
	    echo "  the run did not end cleanly"; failed=1; \
	    tail -n 1 $$log | grep -qx 'STREAM FAIL' || continue; \
	  fi; \
	  if ! grep -qx 'core_clk period $(NETLIST_PERIOD_PS) ps' $$log; then \
	    echo "  the run did not take a period of $(NETLIST_PERIOD_PS) ps"; failed=1; continue; \
	  fi; \
	  $(NETLIST_PYTHON) scripts/check_output_stream.py --input-tag IN --output-tag OUT --latency $(NETLIST_LATENCY) \
	    $$log $$log > $$log.check 2>&1 || failed=1; \
	  sed 's/^/  /' $$log.check; \
	  latencies="$$latencies $$(sed -n 's/^latency: //p' $$log.check | grep -oE -- '-?[0-9]+ cycles' | cut -d' ' -f1)"; \
	  smoothed="$$smoothed $$(sed -n 's/^latency of smoothed frames: //p' $$log.check | grep -oE -- '-?[0-9]+ cycles' \
	    | cut -d' ' -f1)"; \
	  bypassed="$$bypassed $$(sed -n 's/^latency of bypassed frames: //p' $$log.check | grep -oE -- '-?[0-9]+ cycles' \
	    | cut -d' ' -f1)"; \
	  ! grep -q '^bypass was not seen' $$log.check || unseen=1; \
	done; \
	set -- smoothed "$$smoothed" bypassed "$$bypassed"; \
	while test $$# -gt 0; do \
	  found=$$(printf '%s\n' $$2 | sort -nu | paste -sd, | sed 's/,/, /g'); \
	  if test -n "$$found"; then \
	    echo "latency of $$1 frames: $$found cycles, expected $(NETLIST_LATENCY)"; \
	  else \
	    echo "latency of $$1 frames: no $$1 frame was checked"; failed=1; \
	  fi; \
	  shift 2; \
	done; \
	test $$unseen -eq 0 || { echo "bypass was not seen: frames with CONTROL written to 1 came out smoothed"; failed=1; }; \
	largest=$$(printf '%s\n' $$latencies | sort -n | tail -n 1); \
	test -z "$$largest" || echo "FIGURE latency_cycles $$largest"; \
	test $$failed -eq 0 && test -n "$$largest" && echo "CHECK PASS at a core_clk period of $(NETLIST_PERIOD_PS) ps" \
	  || { echo "CHECK FAIL at a core_clk period of $(NETLIST_PERIOD_PS) ps"; exit 1; }

# Scan capture. The chain order is traced from the netlist into an include of the bench, and the bad run
# takes every chain's order shifted by one place and passes only if the bench then fails. Every clock gate
# must be seen open and closed, and every flop of NETLIST_CAPTURE_HOLDS loading and holding, in
# NETLIST_CAPTURE_MINIMUM patterns each. CONTROL's flop is required by default, so a netlist of release 1.1
# fails unless NETLIST_CAPTURE_HOLDS is set empty.
NETLIST_CAPTURE_PATTERNS ?= 48
NETLIST_CAPTURE_SEED ?= 1
NETLIST_CAPTURE_MINIMUM ?= 8
NETLIST_CAPTURE_HOLDS ?= u_axi_regs.bypass
SCAN_TRACE_OPTIONS = --chains $(SCAN_CHAIN_COUNT) --scan-cells '$(SCAN_CELLS)' --plain-flops '$(PLAIN_FLOPS)' \
  --spares '$(SPARE_NAMES)' --tie-cells '$(TIE_CELLS)' $(addprefix --models ,$(NETLIST_MODELS))
SCAN_ENABLE_OPTIONS = --minimum $(NETLIST_CAPTURE_MINIMUM) \
  $(foreach hold,$(NETLIST_CAPTURE_HOLDS),--hold '$(hold)')

# $(call netlist_capture,FOLDER,ORDER_OPTIONS,CHECK_OPTIONS,CLOSING_LINE)
netlist_capture = folder=$(1); mkdir -p $$folder; \
  $(NETLIST_PYTHON) scripts/scan_chain_order.py $(SCAN_TRACE_OPTIONS) $(2) --listing $$folder/scan_chains.txt \
    $(NETLIST) $$folder/scan_chain_order.svh || { echo "CHECK FAIL: the scan chains do not trace"; exit 1; }; \
  $(NETLIST_PYTHON) scripts/scan_capture_check.py $(SCAN_TRACE_OPTIONS) $(SCAN_ENABLE_OPTIONS) \
    --include $$folder/capture_gates.svh $(NETLIST) || exit 1; \
  { printf -- '-v %s\n' $(NETLIST_MODELS); printf '%s\n' $(abspath $(NETLIST)) tests/netlist/netlist_capture_tb.sv \
    +incdir+$$folder; } > $$folder/netlist_capture_tb.f; \
  start=$$(date +%s); \
  $(call netlist_simulate,netlist_capture_tb,$$folder/netlist_capture_tb.f,+seed=$(NETLIST_CAPTURE_SEED) \
    +patterns=$(NETLIST_CAPTURE_PATTERNS),$$folder/capture.log); \
  status=$$?; \
  $(call netlist_report,scan capture,$$folder/capture.log); \
  $(NETLIST_PYTHON) scripts/scan_capture_check.py $(SCAN_TRACE_OPTIONS) $(SCAN_ENABLE_OPTIONS) $(3) \
    --masks $$folder/masks.txt $(NETLIST) $$folder/capture.log || exit 1; \
  $(call netlist_closed,$$folder/capture.log,$(4)) \
    || { echo "CHECK FAIL: the capture run did not end cleanly"; exit 1; }

netlist-capture:
	$(call netlist_prepare,netlist_capture_tb)
	@$(call netlist_capture,$(NETLIST_DIR)/capture,,,SCAN CAPTURE DONE)

netlist-capture-bad:
	$(call netlist_prepare,netlist_capture_tb)
	@$(call netlist_capture,$(NETLIST_DIR)/capture_bad,--offset 1,--expect-fail,SCAN CAPTURE FAIL)

.PHONY: netlist-scan netlist-reset netlist-latency netlist-capture netlist-capture-bad

# HOLD sequence. The bench gives each frame the settings that the interface's rule takes from the write
# handshakes it saw, checks the frame's size and bypass by rule, and prints every transfer with those
# settings, so that the model then checks every output pixel and its latency.
NETLIST_HOLD_LOG = $(NETLIST_DIR)/hold.log

netlist-hold:
	$(call netlist_prepare,netlist_hold_tb)
	@start=$$(date +%s); \
	$(call netlist_simulate,netlist_hold_tb,$(NETLIST_DIR)/netlist_hold_tb.f,+period_ps=$(NETLIST_PERIOD_PS),$(NETLIST_HOLD_LOG)); \
	status=$$?; \
	$(call netlist_report,HOLD sequence,$(NETLIST_HOLD_LOG)); \
	grep -E '^(ERROR|FRAME|core_clk period|[0-9]+ frames)' $(NETLIST_HOLD_LOG) | sed 's/^/  /'; \
	grep -qx 'core_clk period $(NETLIST_PERIOD_PS) ps' $(NETLIST_HOLD_LOG) \
	  || { echo "CHECK FAIL: the run did not take a period of $(NETLIST_PERIOD_PS) ps"; exit 1; }; \
	$(NETLIST_PYTHON) scripts/check_output_stream.py --input-tag IN --output-tag OUT --latency $(NETLIST_LATENCY) \
	  $(NETLIST_HOLD_LOG) $(NETLIST_HOLD_LOG) > $(NETLIST_HOLD_LOG).check 2>&1; \
	checked=$$?; \
	sed 's/^/  /' $(NETLIST_HOLD_LOG).check; \
	test $$checked -eq 0 || { echo "CHECK FAIL: the outputs differ from the model's"; exit 1; }; \
	$(call netlist_closed,$(NETLIST_HOLD_LOG),HOLD DONE) \
	  || { echo "CHECK FAIL: the HOLD run did not end on its closing line"; exit 1; }; \
	echo "CHECK PASS at a core_clk period of $(NETLIST_PERIOD_PS) ps"

.PHONY: netlist-hold
