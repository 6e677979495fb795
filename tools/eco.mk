# ============================================================================
# eco.mk   functional ECO on the routed layout of the release
# ============================================================================

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_SYNTH   := $(ECO_DIR)/synth
ECO_CONES   := $(ECO_DIR)/cones
ECO_PNR     := $(ECO_DIR)/pnr
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# The released layout that the ECO starts from
ECO_BASE_DIR := $(PNR_DIR)
ECO_BASE_DB  := $(ECO_BASE_DIR)/final.odb
ECO_BASE_DEF := $(ECO_BASE_DIR)/final.def

# Registers that the equivalence of the release RTL with the patched RTL
# finds different, one a line. Without it the cone report says that no
# comparison was made.
ECO_EQUIVALENCE ?= $(wildcard eco/changed_registers.txt)

ECO_RUN = NETLIST=$(abspath $(ECO_SYNTH)/jackdaw.v) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) \
  PNR_DIR=$(ECO_PNR) ECO_BASE_DB=$(ECO_BASE_DB) $(PNR) -exit -no_splash -threads 6

.PHONY: eco-src eco-synth eco-cones eco-layout eco-gds

eco-src:   $(ECO_SRC)/patched
eco-synth: $(ECO_SYNTH)/jackdaw.v
eco-cones: $(ECO_CONES)/import.tcl
eco-layout: $(ECO_PNR)/final.odb
eco-gds:   $(ECO_PNR)/final.gds

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# A patch must apply exactly: a hunk that needs an offset or fuzz means the
# patch was made against other sources than the frozen release.
$(ECO_SRC)/patched: design.json $(RTL) $(BENCH) $(wildcard model/*) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(ECO_SRC) --fuzz=0 --no-backup-if-mismatch < $$patch > $(ECO_SRC)/patch.log 2>&1 \
	    || { cat $(ECO_SRC)/patch.log; exit 1; }; \
	  cat $(ECO_SRC)/patch.log; \
	  if grep -q '^Hunk' $(ECO_SRC)/patch.log; then echo "$$patch does not apply exactly"; exit 1; fi; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL (gatesyn)
# ----------------------------------------------------------------------------

# The same script, purpose, constraints and file order as the release, run
# from the patched copy so that the file names read the same
$(ECO_SYNTH)/jackdaw.v: $(ECO_SRC)/patched tools/synth.tcl constraints/func.sdc
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	cd $(ECO_SRC) && files=$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') && \
	  gatesyn $(CURDIR)/tools/synth.tcl netlist $(abspath $(ECO_SYNTH)) $(CURDIR)/constraints/func.sdc $$files \
	  > $(abspath $(ECO_SYNTH))/synth.log 2>&1 || { tail -30 $(abspath $(ECO_SYNTH))/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(ECO_SYNTH)/synth.log

# A recursive call on the ECO layout sees the flow's own rules alone
ifneq ($(abspath $(PNR_DIR)),$(abspath $(ECO_PNR)))

# ----------------------------------------------------------------------------
# Changed registers and their cones
# ----------------------------------------------------------------------------

# NETLIST is the synthesized netlist that the released layout was built on
$(ECO_CONES)/import.tcl $(ECO_CONES)/cones.rpt &: $(ECO_SYNTH)/jackdaw.v $(NETLIST) \
    $(ECO_BASE_DIR)/final.v $(ECO_EQUIVALENCE) scripts/eco_cones.py
	mkdir -p $(ECO_CONES)
	python3 scripts/eco_cones.py --release $(NETLIST) --patched $(ECO_SYNTH)/jackdaw.v \
	  --layout $(ECO_BASE_DIR)/final.v $(addprefix --liberty ,$(SLOW_LIBS)) \
	  $(if $(ECO_EQUIVALENCE),--equivalence $(ECO_EQUIVALENCE)) \
	  --tcl $(ECO_CONES)/import.tcl --report $(ECO_CONES)/cones.rpt

# ----------------------------------------------------------------------------
# Layout stages (laypnr)
# ----------------------------------------------------------------------------

# Each stage is compared with the released layout. The routed ECO layout
# takes the name of the flow's routed stage, so that the flow's own repair
# and fill stages run on it as they stand.
ECO_CHANGES = python3 scripts/eco_changes.py --release $(ECO_BASE_DEF) \
  --release-cache $(ECO_PNR)/release_def.pickle

$(ECO_PNR)/8_1_import.odb $(ECO_PNR)/8_1_import.def $(ECO_PNR)/8_1_import_cells.txt &: \
    $(ECO_BASE_DB) $(ECO_BASE_DEF) $(ECO_CONES)/import.tcl flow/eco_import.tcl flow/settings.tcl
	mkdir -p $(ECO_PNR)
	ECO_EDITS=$(ECO_CONES)/import.tcl $(ECO_RUN) -log $(ECO_PNR)/8_1_import.log flow/eco_import.tcl
	$(ECO_CHANGES) --stage $(ECO_PNR)/8_1_import.def --report $(ECO_PNR)/8_1_import_changes.rpt

$(ECO_PNR)/8_2_place.odb $(ECO_PNR)/8_2_place.def $(ECO_PNR)/8_2_place_touched.txt &: \
    $(ECO_PNR)/8_1_import.odb flow/eco_place.tcl flow/settings.tcl
	$(ECO_RUN) -log $(ECO_PNR)/8_2_place.log flow/eco_place.tcl
	$(ECO_CHANGES) --stage $(ECO_PNR)/8_2_place.def --touched $(ECO_PNR)/8_2_place_touched.txt \
	  --report $(ECO_PNR)/8_2_place_changes.rpt

$(ECO_PNR)/8_drt.odb $(ECO_PNR)/8_drt.def &: $(ECO_PNR)/8_2_place.odb $(ECO_PNR)/8_2_place_touched.txt \
    flow/eco_route.tcl flow/settings.tcl
	$(ECO_RUN) -log $(ECO_PNR)/8_drt.log flow/eco_route.tcl
	$(ECO_CHANGES) --stage $(ECO_PNR)/8_drt.def --report $(ECO_PNR)/8_drt_changes.rpt

$(ECO_PNR)/9_eco.odb $(ECO_PNR)/9_eco.def &: $(ECO_PNR)/8_drt.odb $(SDC) $(SHIFT_SDC) \
    flow/eco.tcl flow/timing.tcl flow/settings.tcl
	ECO_SETUP_OPTIONS="$(ECO_SETUP_OPTIONS)" ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" \
	  $(ECO_RUN) -log $(ECO_PNR)/9_eco.log flow/eco.tcl
	$(ECO_CHANGES) --stage $(ECO_PNR)/9_eco.def --report $(ECO_PNR)/9_eco_changes.rpt

$(ECO_PNR)/final.odb $(ECO_PNR)/final.def $(ECO_PNR)/final.v &: $(ECO_PNR)/9_eco.odb \
    flow/fill.tcl flow/settings.tcl
	$(ECO_RUN) -log $(ECO_PNR)/10_fill.log flow/fill.tcl
	$(ECO_CHANGES) --stage $(ECO_PNR)/final.def --report $(ECO_PNR)/final_changes.rpt

# The Makefile's GDS recipe, run on the ECO layout. The routed layout is
# taken as it stands, so that the recursive call never reaches the flow's
# own stages.
$(ECO_PNR)/final.gds: $(ECO_PNR)/final.def flow/gds.py flow/fill_gds.py flow/settings.tcl
	rm -f $@
	$(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR) -o $(ECO_PNR)/final.def $@

endif
