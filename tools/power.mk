# ============================================================================
# power.mk   power breakdown of the final layout, on Poppy and the router
# ============================================================================

POWER_DIR       := $(BUILD)/power
POWER_WORKLOADS := virus sustained
POWER_RUN       := $(PNR) -exit -no_splash -threads 4

# Sign-off's typical SPEF when given, else the flow's own extraction
POWER_SPEF ?=

.PHONY: power power-case $(addprefix power-,$(POWER_WORKLOADS))

# Every workload runs even after a failure
power:
	status=0; \
	for workload in $(POWER_WORKLOADS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-$$workload || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Macro reads and lane operands in the RTL
# ----------------------------------------------------------------------------

# The RTL run repeats the window of the drop check's gate-level run
$(POWER_DIR)/%_reads.txt: $(IR_DIR)/%.window $(RTL) $(BENCH) scripts/power_reads.sv
	mkdir -p $(POWER_DIR)
	printf '%s\n' $(CHECK_MODELS) $(RTL) $(BENCH) scripts/power_reads.sv > $(POWER_DIR)/reads.f
	window=($$(cat $<)); \
	$(CHECK_SIM) -f $(POWER_DIR)/reads.f $(BENCH_INC) --top $(BENCH_TOP) --top power_reads \
	  +test=$* +period_ns=$(CORE_PERIOD) +activity_from_ns=$${window[0]} +activity_to_ns=$${window[1]} \
	  > $(POWER_DIR)/$*_reads.log 2>&1 || { tail -n 20 $(POWER_DIR)/$*_reads.log; exit 1; }
	python3 scripts/ir_window.py --workload $* --log $(POWER_DIR)/$*_reads.log --expect $<
	grep '^POWER_READS ' $(POWER_DIR)/$*_reads.log > $@.part
	test $$(grep -c '^POWER_READS macro ' $@.part) -eq 11
	mv $@.part $@

# ----------------------------------------------------------------------------
# Power by part and unit on the final layout
# ----------------------------------------------------------------------------

$(addprefix power-,$(POWER_WORKLOADS)): power-%: $(IR_DIR)/%.vcd $(POWER_DIR)/%_reads.txt
	window=($$(cat $(IR_DIR)/$*.window)); \
	LAYOUT=$(IR_LAYOUT) WORKLOAD=$* VCD=$(IR_DIR)/$*.vcd SPEF=$(POWER_SPEF) POWER_DIR=$(POWER_DIR) \
	  ACTIVITY_FROM_NS=$${window[0]} ACTIVITY_TO_NS=$${window[1]} \
	  $(POWER_RUN) scripts/power_breakdown.tcl > $(POWER_DIR)/$*.log 2>&1; \
	status=$$?; grep '^power_breakdown: ' $(POWER_DIR)/$*.log || tail -n 20 $(POWER_DIR)/$*.log; \
	cat $(POWER_DIR)/$*_reads.txt; \
	exit $$status

# The breakdown must refuse a window that the dump does not cover
POWER_CASE_DIR := $(POWER_DIR)/case

power-case: $(IR_DIR)/virus.vcd
	mkdir -p $(POWER_CASE_DIR)
	window=($$(cat tests/cases/power_breakdown/late_window.txt)); \
	LAYOUT=$(IR_LAYOUT) WORKLOAD=virus VCD=$(IR_DIR)/virus.vcd POWER_DIR=$(POWER_CASE_DIR) \
	  ACTIVITY_FROM_NS=$${window[0]} ACTIVITY_TO_NS=$${window[1]} \
	  $(POWER_RUN) scripts/power_breakdown.tcl > $(POWER_CASE_DIR)/case.log 2>&1; \
	status=$$?; grep '^power_breakdown: ' $(POWER_CASE_DIR)/case.log; test $$status -eq 1
	grep -q '^power_breakdown: the dump covers steps .*, not the window .*: FAIL$$' $(POWER_CASE_DIR)/case.log
