# Power by group and by unit of each grade's sign-off run
#   make power-breakdown [LAYOUT=rtl]
#   make power-breakdown-bad [LAYOUT=rtl] [GRADE=140]

POWER_LIBERTY = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
POWER_REPORT = build/signoff/$(SIGNOFF_NAME)
POWER_DIR = build/power/$(SIGNOFF_NAME)
POWER_BAD_DIR = build/power/bad/$(SIGNOFF_NAME)
POWER_BREAKDOWN = python3 scripts/power_breakdown.py $(addprefix --liberty ,$(POWER_LIBERTY))

power-breakdown:
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-breakdown-grade GRADE=$$grade || exit 1; \
	done

power-breakdown-grade:
	mkdir -p $(POWER_DIR)
	$(POWER_BREAKDOWN) $(POWER_REPORT) $(FINAL_NETLIST) --csv $(POWER_DIR)/breakdown.csv \
	  --instances $(POWER_DIR)/instances.tsv > $(POWER_DIR)/breakdown.txt; \
	  status=$$?; cat $(POWER_DIR)/breakdown.txt; exit $$status

# A copy of instances.tsv loses the switching figure on the line of one SRAM, and the breakdown must fail
# on that line.
POWER_BAD_INSTANCE = u_line_buffer.gen_ram[0].u_ram.u_macro

power-breakdown-bad:
	rm -rf $(POWER_BAD_DIR)
	mkdir -p $(POWER_BAD_DIR)/power
	cp $(POWER_REPORT)/report.json $(POWER_BAD_DIR)/
	awk -F '\t' -v OFS='\t' -v name='$(POWER_BAD_INSTANCE)' -v found=$(POWER_BAD_DIR)/line.txt \
	  '$$1 == name { $$4 = "-"; print NR > found } { print }' \
	  $(POWER_REPORT)/power/instances.tsv > $(POWER_BAD_DIR)/power/instances.tsv
	test -s $(POWER_BAD_DIR)/line.txt || { echo "power breakdown: $(POWER_BAD_INSTANCE) is not in instances.tsv"; exit 1; }
	if $(POWER_BREAKDOWN) $(POWER_BAD_DIR) $(FINAL_NETLIST) > $(POWER_BAD_DIR)/breakdown.log 2>&1; then \
	  echo "power breakdown: passed on a damaged instances.tsv, wrongly"; exit 1; \
	fi
	grep "instances.tsv:$$(cat $(POWER_BAD_DIR)/line.txt):" $(POWER_BAD_DIR)/breakdown.log \
	  || { echo "power breakdown: failed, but not on the damaged line:"; cat $(POWER_BAD_DIR)/breakdown.log; exit 1; }
	echo "power breakdown: failed on the damaged line, as it should"
