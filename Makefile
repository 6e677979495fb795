# ============================================================================
# Makefile   build, check and sign-off targets of the chip
# ============================================================================

SHELL := /bin/bash

BUILD   := build
SIGNOFF := signoff/jackdaw.toml

# The sign-off command runs its tools on this many cores
SIGNOFF_RUN := signoff run -j 4

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: sim bench model synth cells floorplan pdn place stitch repair \
        equivalence early check-floorplan signoff ci function

# ----------------------------------------------------------------------------
# Sources, from design.json
# ----------------------------------------------------------------------------

design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')

RTL        := $(call design_field," ".join(d["files"]))
BENCH      := $(call design_field," ".join(d["bench"]["files"]))
BENCH_TOP  := $(call design_field,d["bench"]["top"])
BENCH_RUNS := $(call design_field," ".join(p.replace(" "$(comma) "$(comma)") for p in d["bench"]["plusargs"]))

KIT_LIB  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_SIM := $(KIT_LIB)/sg13g2_sram/verilog

# ----------------------------------------------------------------------------
# Tool command lines and layout stages
# ----------------------------------------------------------------------------

include tools/tools.mk
include tools/checks.mk
include tools/pnr.mk

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

MODEL_DIR := $(BUILD)/model

model:
	mkdir -p $(MODEL_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --Mdir $(MODEL_DIR)/obj \
	  --top-module drift_tb model/jackdaw_model.sv model/drift_tb.sv > $(MODEL_DIR)/build.log 2>&1 \
	  || { tail -20 $(MODEL_DIR)/build.log; exit 1; }
	$(MODEL_DIR)/obj/Vdrift_tb > $(MODEL_DIR)/drift.log
	grep '^drift:' $(MODEL_DIR)/drift.log

# ----------------------------------------------------------------------------
# Function and synthesis
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF_RUN) $(SIGNOFF) --only lock,design,bench

function:
	$(SIGNOFF_RUN) $(SIGNOFF) --only lock,design,bench,coverage,mutants

synth: $(SYNTH_DIR)/jackdaw.v

cells: $(SYNTH_DIR)/cells.txt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

early: $(PLACED_DEF)
	$(SIGNOFF_RUN) $(SIGNOFF) --early $(PLACED_DEF)

# The project's own checks cover what the sign-off command does not judge.
# They run on the final layout, and every one runs even after a failure.
FINAL_DEF     := $(PNR_DIR)/final.def
FINAL_GDS     := $(PNR_DIR)/final.gds
FINAL_NETLIST := $(BUILD)/signoff/jackdaw/layout/final.v
PROJECT_CHECKS := xcheck scan-shift virus-length check-floorplan

signoff: $(SYNTH_DIR)/jackdaw.v $(FINAL_DEF) $(FINAL_GDS)
	status=0; \
	$(SIGNOFF_RUN) $(SIGNOFF) || status=1; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check XCHECK_NETLIST=$(FINAL_NETLIST) \
	    SCAN_NETLIST=$(FINAL_NETLIST) PLACED_DEF=$(FINAL_DEF) || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Each step runs in its own make call and log. A failed layout stage marks
# every later step that reads the layout as failed without running it.
CI_STEPS  := function xcheck-rtl synth floorplan pdn place stitch equivalence scan-shift early check-floorplan
CI_CHAIN  := synth floorplan pdn place stitch
CI_LAYOUT := $(CI_CHAIN) equivalence scan-shift early check-floorplan

ci:
	@mkdir -p $(BUILD)/ci; \
	passed=0; failed=0; broken=""; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if [ -n "$$broken" ] && [[ " $(CI_LAYOUT) " == *" $$step "* ]]; then \
	    verdict="FAIL (after $$broken)"; failed=$$((failed + 1)); \
	  elif $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1 < /dev/null; then \
	    verdict=PASS; passed=$$((passed + 1)); \
	    grep -hE '^SIGNOFF |Verdict: ' $(BUILD)/ci/$$step.log | tail -n 1; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	    tail -n 15 $(BUILD)/ci/$$step.log; \
	    if [[ " $(CI_CHAIN) " == *" $$step "* ]] && [ -z "$$broken" ]; then broken=$$step; fi; \
	  fi; \
	  printf '%-16s %6d s  %s\n' $$step $$(( $$(date +%s) - start )) "$$verdict"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
