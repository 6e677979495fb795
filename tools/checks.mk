# ============================================================================
# checks.mk   simulator command lines of the project checks
# ============================================================================

CHECK_DIR := $(BUILD)/checks

# The kit's own models, with their UDP tables, give four-state behaviour as
# the kit defines it and include the clock gate. Timing belongs to static
# analysis, so specify blocks are left out.
CHECK_MODELS := \
  $(KIT_LIB)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_LIB)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_LIB)/sg13g2_io/verilog/sg13g2_io.v \
  $(SRAM_SIM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_SIM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_SIM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v

CHECK_SIM := poppy sim +define+FUNCTIONAL -nospecify --seed 1 --threads 2 --build-threads 2

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-case scan-shift scan-shift-case \
        virus-length virus-length-case

# ----------------------------------------------------------------------------
# Unknown control outputs after reset
# ----------------------------------------------------------------------------

XCHECK_DIR     := $(CHECK_DIR)/xcheck
XCHECK_NETLIST ?= $(SYNTH_DIR)/jackdaw.v
XCHECK_RUN     := $(CHECK_SIM) --top xcheck_tb

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(CHECK_MODELS) $(CHECK_RTL) tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/rtl.f
	python3 scripts/xcheck.py --name rtl --log $(XCHECK_DIR)/rtl.log -- $(XCHECK_RUN) -f $(XCHECK_DIR)/rtl.f

xcheck-netlist: $(XCHECK_NETLIST)
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(CHECK_MODELS) $(XCHECK_NETLIST) tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/netlist.f
	python3 scripts/xcheck.py --name netlist --log $(XCHECK_DIR)/netlist.log -- $(XCHECK_RUN) -f $(XCHECK_DIR)/netlist.f

# The check must reject RTL whose score register has lost its reset
XCHECK_CASE := $(XCHECK_DIR)/case

xcheck-case:
	rm -rf $(XCHECK_CASE)
	mkdir -p $(XCHECK_CASE)
	cp --parents $(RTL) $(XCHECK_CASE)
	patch -s -d $(XCHECK_CASE) -p1 < tests/cases/xcheck/dec_score_no_reset.patch
	printf '%s\n' $(CHECK_MODELS) $(addprefix $(XCHECK_CASE)/,$(RTL)) tests/xcheck/xcheck_tb.sv > $(XCHECK_CASE)/files.f
	python3 scripts/xcheck.py --name case --log $(XCHECK_CASE)/case.log -- $(XCHECK_RUN) -f $(XCHECK_CASE)/files.f \
	  > $(XCHECK_CASE)/verdict.txt; status=$$?; cat $(XCHECK_CASE)/verdict.txt; test $$status -eq 1
	grep -q "dec_score\[0\].* unknown at .*: FAIL$$" $(XCHECK_CASE)/verdict.txt

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

SCAN_DIR     := $(CHECK_DIR)/scan
SCAN_NETLIST ?= $(EQ_NETLIST)
SCAN_RUN     := $(CHECK_SIM) --top scan_shift_tb

scan-shift: $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)
	printf '%s\n' $(CHECK_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --report $(SCAN_DIR)/chains.txt \
	  --log $(SCAN_DIR)/shift.log -- $(SCAN_RUN) -f $(SCAN_DIR)/files.f

# Two links of one chain swapped leave flops off every chain, and a flop
# without its scan enable corrupts the shifted bits
scan-shift-case: $(SCAN_NETLIST)
	for fault in swap enable; do \
	  case_dir=$(SCAN_DIR)/case_$$fault; \
	  mkdir -p $$case_dir; \
	  python3 tests/cases/scan_shift/break_chain.py $$fault $(SCAN_NETLIST) $$case_dir/jackdaw.v || exit 1; \
	  printf '%s\n' $(CHECK_MODELS) $$case_dir/jackdaw.v tests/scan/scan_shift_tb.sv > $$case_dir/files.f; \
	  python3 scripts/scan_shift.py --netlist $$case_dir/jackdaw.v --report $$case_dir/chains.txt \
	    --log $$case_dir/shift.log -- $(SCAN_RUN) -f $$case_dir/files.f > $$case_dir/verdict.txt; \
	  status=$$?; \
	  cat $$case_dir/verdict.txt; \
	  test $$status -eq 1 || exit 1; \
	done
	grep -q "scan flops are on no chain" $(SCAN_DIR)/case_swap/verdict.txt
	grep -q "wrong and [0-9]* unknown bits" $(SCAN_DIR)/case_enable/verdict.txt

# ----------------------------------------------------------------------------
# Power virus length
# ----------------------------------------------------------------------------

VIRUS_DIR   := $(CHECK_DIR)/virus
CORE_PERIOD := $(call design_field,d["clocks"][0]["period_ns"])
BENCH_INC   := $(call design_field," ".join("+incdir+" + path for path in d["bench"]["inc"]))

virus-length:
	mkdir -p $(VIRUS_DIR)
	printf '%s\n' $(CHECK_MODELS) $(CHECK_RTL) $(CHECK_BENCH) > $(VIRUS_DIR)/files.f
	python3 scripts/virus_length.py --log $(VIRUS_DIR)/test=virus.log --period-ns $(CORE_PERIOD) \
	  -- $(CHECK_SIM) -f $(VIRUS_DIR)/files.f $(BENCH_INC) --top $(BENCH_TOP) +test=virus +period_ns=$(CORE_PERIOD)

# The check must reject a run that is too long and a log without its window
virus-length-case:
	mkdir -p $(VIRUS_DIR)
	python3 scripts/virus_length.py --log tests/cases/virus_length/long_run.log > $(VIRUS_DIR)/long_run.txt; \
	  test $$? -eq 1
	python3 scripts/virus_length.py --log tests/cases/virus_length/missing_figure.log > $(VIRUS_DIR)/missing_figure.txt; \
	  test $$? -eq 1
	cat $(VIRUS_DIR)/long_run.txt $(VIRUS_DIR)/missing_figure.txt
	grep -q "the run took 12814 core cycles and the stress window lasts 10351 core cycles" $(VIRUS_DIR)/long_run.txt
	grep -q "the log gives no stress_to_ns" $(VIRUS_DIR)/missing_figure.txt

# ----------------------------------------------------------------------------
# Macro edges with the enable low (Poppy)
# ----------------------------------------------------------------------------

# The macro clock gates rest on the kit's models: an edge with the enable
# low must leave the output and the contents alone. The case raises the
# enable for one write among the idle edges, which the check must catch.
MACRO_IDLE_DIR := $(BUILD)/checks/macro_idle
MACRO_IDLE_FILES := $(CHECK_MODELS) rtl/sram_256x48.sv rtl/sram_512x64.sv tests/macro/macro_idle_tb.sv

.PHONY: macro-idle macro-idle-case

macro-idle:
	mkdir -p $(MACRO_IDLE_DIR)
	$(CHECK_SIM) --top macro_idle_tb $(MACRO_IDLE_FILES) > $(MACRO_IDLE_DIR)/idle.log 2>&1 \
	  || { tail -n 20 $(MACRO_IDLE_DIR)/idle.log; exit 1; }
	grep '^macro_idle:' $(MACRO_IDLE_DIR)/idle.log
	grep -q '^MACRO IDLE PASS' $(MACRO_IDLE_DIR)/idle.log

macro-idle-case:
	mkdir -p $(MACRO_IDLE_DIR)
	! $(CHECK_SIM) --top macro_idle_tb $(MACRO_IDLE_FILES) +enable_in_idle > $(MACRO_IDLE_DIR)/case.log 2>&1
	grep '^macro_idle:' $(MACRO_IDLE_DIR)/case.log | tail -n 3
	grep -q 'MACRO IDLE FAIL' $(MACRO_IDLE_DIR)/case.log
