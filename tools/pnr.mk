# ============================================================================
# pnr.mk   layout stages, checks and the final layout, on the router
# ============================================================================

NETLIST   ?= $(SYNTH_DIR)/jackdaw.v
SDC       ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
PNR_DIR   ?= $(BUILD)/pnr
PNR       ?= laypnr

# The stitched layout is the last one that continuous integration builds
PLACED_DEF := $(PNR_DIR)/4_stitch.def
EQ_NETLIST := $(PNR_DIR)/4_stitch.v

PNR_ENV  = NETLIST=$(NETLIST) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) PNR_DIR=$(PNR_DIR)
PNR_RUN  = $(PNR_ENV) $(PNR) -exit -no_splash -threads 6

.PHONY: floorplan pdn place stitch repair cts grt drt eco fill report-timing check-clock check-clock-case

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn:       $(PNR_DIR)/2_pdn.odb
place:     $(PNR_DIR)/3_place.odb
stitch:    $(PNR_DIR)/4_stitch.odb
repair:    $(PNR_DIR)/5_repair.odb
cts:       $(PNR_DIR)/6_cts.odb
grt:       $(PNR_DIR)/7_grt.odb
drt:       $(PNR_DIR)/8_drt.odb
eco:       $(PNR_DIR)/9_eco.odb
fill:      $(PNR_DIR)/final.odb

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
    flow/repair.tcl flow/timing.tcl flow/settings.tcl
	$(PNR_RUN) -log $(PNR_DIR)/5_repair.log flow/repair.tcl

$(PNR_DIR)/6_cts.odb $(PNR_DIR)/6_cts.def &: $(PNR_DIR)/5_repair.odb $(SDC) $(SHIFT_SDC) \
    flow/cts.tcl flow/timing.tcl flow/settings.tcl
	$(PNR_RUN) -log $(PNR_DIR)/6_cts.log flow/cts.tcl

# The router's own option of the repairs on global routes: no repair moves a
# cell. Its moves off the sagging rails spread the Goertzel multiplier.
GRT_SETUP_OPTIONS := -skip_cell_moves
GRT_HOLD_OPTIONS  := -skip_cell_moves

$(PNR_DIR)/7_grt.odb $(PNR_DIR)/7_grt.def &: $(PNR_DIR)/6_cts.odb $(SDC) $(SHIFT_SDC) \
    flow/grt.tcl flow/timing.tcl flow/settings.tcl
	GRT_SETUP_OPTIONS="$(GRT_SETUP_OPTIONS)" GRT_HOLD_OPTIONS="$(GRT_HOLD_OPTIONS)" \
	  $(PNR_RUN) -log $(PNR_DIR)/7_grt.log flow/grt.tcl

$(PNR_DIR)/8_drt.odb $(PNR_DIR)/8_drt.def &: $(PNR_DIR)/7_grt.odb $(SDC) $(SHIFT_SDC) \
    flow/drt.tcl flow/timing.tcl flow/settings.tcl
	$(PNR_RUN) -log $(PNR_DIR)/8_drt.log flow/drt.tcl

# The router's own options of the ECO's repairs: no repair moves a cell, and
# hold repair keeps to the ends under the margin. Without -hold_missed_only
# it also padded ends that met the margin, and put 2,060 buffers into the
# first routed layout to mend 15 ends.
ECO_SETUP_OPTIONS := -skip_cell_moves
ECO_HOLD_OPTIONS  := -hold_missed_only -skip_cell_moves

$(PNR_DIR)/9_eco.odb $(PNR_DIR)/9_eco.def &: $(PNR_DIR)/8_drt.odb $(SDC) $(SHIFT_SDC) \
    flow/eco.tcl flow/timing.tcl flow/settings.tcl
	ECO_SETUP_OPTIONS="$(ECO_SETUP_OPTIONS)" ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" \
	  $(PNR_RUN) -log $(PNR_DIR)/9_eco.log flow/eco.tcl

$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v &: $(PNR_DIR)/9_eco.odb \
    flow/fill.tcl flow/settings.tcl
	$(PNR_RUN) -log $(PNR_DIR)/10_fill.log flow/fill.tcl

# Setup and hold at every corner of a saved stage, on estimated or extracted
# wires
TIMING_STAGE ?= final

report-timing: $(PNR_DIR)/$(TIMING_STAGE).odb
	STAGE=$(TIMING_STAGE) $(PNR_RUN) -log $(PNR_DIR)/$(TIMING_STAGE)_corners.log flow/report_timing.tcl

# The placement stage writes no timing summary of its own, so the table of
# timing at each step takes it from a session on the saved placement
$(PNR_DIR)/5_repair_corners.csv: $(PNR_DIR)/5_repair.odb $(SDC) $(SHIFT_SDC) \
    flow/report_timing.tcl flow/timing.tcl flow/settings.tcl
	STAGE=5_repair $(PNR_RUN) -log $(PNR_DIR)/5_repair_corners.log flow/report_timing.tcl

# Insertion delay and skew of the core clock at both corners, on the layout
# of CLOCK_STAGE in CLOCK_DIR; every corner runs even after a failure
CLOCK_STAGE ?= final
CLOCK_DIR   ?= $(PNR_DIR)

check-clock: $(CLOCK_DIR)/$(CLOCK_STAGE).odb
	status=0; \
	for corner in slow fast; do \
	  STAGE=$(CLOCK_STAGE) CORNER=$$corner NETLIST=$(NETLIST) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) PNR_DIR=$(CLOCK_DIR) \
	    $(PNR) -exit -no_splash -threads 6 scripts/check_clock_tree.tcl || status=1; \
	done; \
	exit $$status

# The check must reject a layout whose core clock has no tree
check-clock-case: $(PNR_DIR)/5_repair.odb
	STAGE=5_repair CORNER=slow $(PNR_RUN) scripts/check_clock_tree.tcl > $(PNR_DIR)/check_clock_case.log 2>&1; \
	  test $$? -eq 1
	grep -q "^FAIL: insertion delay .* is over 3.5 ns" $(PNR_DIR)/check_clock_case.log
	grep -q "^FAIL: skew .* is over 0.6 ns" $(PNR_DIR)/check_clock_case.log
