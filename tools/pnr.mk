# ============================================================================
# pnr.mk   layout stages through placement, on the router
# ============================================================================

NETLIST  ?= build/synth/jackdaw.v
SDC      ?= constraints/func.sdc
PNR_DIR  ?= build/pnr
PNR      ?= laypnr
OPENROAD ?= openroad

# The stitched layout is the last one that continuous integration builds
PLACED_DEF := $(PNR_DIR)/4_stitch.def
EQ_NETLIST := $(PNR_DIR)/4_stitch.v

PNR_ENV  = NETLIST=$(NETLIST) SDC=$(SDC) PNR_DIR=$(PNR_DIR)
PNR_RUN  = $(PNR_ENV) $(PNR) -exit -no_splash -threads 6
PNR_SHOW = $(PNR_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash

.PHONY: floorplan pdn place stitch repair images check-floorplan check-floorplan-case

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn:       $(PNR_DIR)/2_pdn.odb
place:     $(PNR_DIR)/3_place.odb
stitch:    $(PNR_DIR)/4_stitch.odb
repair:    $(PNR_DIR)/5_repair.odb

$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def &: $(NETLIST) $(SDC) \
    flow/floorplan.tcl flow/scan_swap.tcl flow/scan_trace.tcl flow/settings.tcl
	mkdir -p $(PNR_DIR)
	$(PNR_RUN) -log $(PNR_DIR)/1_floorplan.log flow/floorplan.tcl

$(PNR_DIR)/2_pdn.odb $(PNR_DIR)/2_pdn.def &: $(PNR_DIR)/1_floorplan.odb \
    flow/pdn.tcl flow/settings.tcl
	$(PNR_RUN) -log $(PNR_DIR)/2_pdn.log flow/pdn.tcl

$(PNR_DIR)/3_place.odb $(PNR_DIR)/3_place.def &: $(PNR_DIR)/2_pdn.odb $(SDC) \
    flow/place.tcl flow/settings.tcl
	$(PNR_RUN) -log $(PNR_DIR)/3_place.log flow/place.tcl

$(PNR_DIR)/4_stitch.odb $(PLACED_DEF) $(EQ_NETLIST) &: $(PNR_DIR)/3_place.odb \
    flow/stitch.tcl flow/scan_trace.tcl flow/settings.tcl
	$(PNR_RUN) -log $(PNR_DIR)/4_stitch.log flow/stitch.tcl

$(PNR_DIR)/5_repair.odb $(PNR_DIR)/5_repair.def &: $(PNR_DIR)/4_stitch.odb $(SDC) \
    flow/repair.tcl flow/settings.tcl
	$(PNR_RUN) -log $(PNR_DIR)/5_repair.log flow/repair.tcl

# Pictures of the repaired placement: whole, cells alone and density
images: $(PNR_DIR)/5_repair.def
	STAGE=5_repair $(PNR_SHOW) flow/images.tcl

check-floorplan: $(PLACED_DEF)
	DEF=$(PLACED_DEF) $(PNR_SHOW) scripts/check_floorplan.tcl

# The check must reject the bad layout of its own case, naming its faults
CHECK_CASE_LOG := $(PNR_DIR)/check_floorplan_case.log

check-floorplan-case:
	mkdir -p $(PNR_DIR)
	DEF=tests/cases/check_floorplan/bad_layout.def $(PNR_SHOW) scripts/check_floorplan.tcl \
	  > $(CHECK_CASE_LOG) 2>&1; test $$? -eq 1
	grep -q "utilization 3.5 % is off the 53 % target" $(CHECK_CASE_LOG)
	grep -q "instance u_core.stray lies in the keep-out" $(CHECK_CASE_LOG)
	grep -q "signal stray_in is routed on TopMetal1, above Metal5" $(CHECK_CASE_LOG)
	grep -q "pad u_pad_clk stands on the north edge" $(CHECK_CASE_LOG)
	grep -q "stands in R90, only R0 and MX" $(CHECK_CASE_LOG)
	grep -q "the layout holds no scan chain\|chain at u_core.flop starts from nothing" $(CHECK_CASE_LOG)
