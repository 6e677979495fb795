# ============================================================================
# Makefile   build, check and sign-off targets of the chip
# ============================================================================

SHELL := /bin/bash

BUILD   ?= build
SIGNOFF := signoff/jackdaw.toml

# The sign-off command runs its tools on this many cores
SIGNOFF_RUN := signoff run -j 4

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: sim bench model threshold threshold-case drift-variant synth cells floorplan pdn place stitch repair \
        equivalence early check-floorplan signoff ci function

# ----------------------------------------------------------------------------
# Sources, from design.json
# ----------------------------------------------------------------------------

design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')

RTL        := $(call design_field," ".join(d["files"]))
BENCH      := $(call design_field," ".join(d["bench"]["files"]))
BENCH_TOP  := $(call design_field,d["bench"]["top"])
BENCH_RUNS := $(call design_field," ".join(p.replace(" "$(comma) "$(comma)") for p in d["bench"]["plusargs"]))

# The project checks simulate the sources of CHECK_DESIGN
CHECK_DESIGN ?= design.json

check_field = $(shell python3 -c 'import json; d = json.load(open("$(CHECK_DESIGN)")); print($(1))')

CHECK_RTL   := $(call check_field," ".join(d["files"]))
CHECK_BENCH := $(call check_field," ".join(d["bench"]["files"]))

KIT_LIB  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_SIM := $(KIT_LIB)/sg13g2_sram/verilog

# ----------------------------------------------------------------------------
# Tool command lines and layout stages
# ----------------------------------------------------------------------------

# The sustained drop map and power are taken at the chip's rate, where the
# rotation engine rests once its budget of sweeps is spent (u_core.rest)
RATE_DIR     := $(BUILD)/power_rate
RATE_REST    := u_core.rest
IR_SUSTAINED := rate

include tools/tools.mk
include tools/checks.mk
include tools/pnr.mk
include tools/ir.mk
include tools/power.mk
include tools/equivalence.mk
include tools/rest_probe.mk
include tools/handoff.mk

# ----------------------------------------------------------------------------
# GDS, layout pictures and the floorplan check
# ----------------------------------------------------------------------------

.PHONY: gds images final-images density-map check-floorplan-case check-floorplan-gds-case step-timing

PNR_SHOW = $(PNR_ENV) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

gds: $(PNR_DIR)/final.gds

# The merge, the seal ring and the metal fill run in KLayout with the kit's
# layer map and its own scripts
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_RUN := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz

# The kit's fill script skips Activ and GatPoly here, since it takes far
# longer over the whole die than the rest of the flow. The project's own fill
# adds them outside the cells, and the metal that the kit's spacing leaves out
# of the core.
CORE_AREA      := $(shell sed -n 's/^set core_area *{\(.*\)}/\1/p' flow/settings.tcl)
KEEPOUT_AREA   := $(shell sed -n 's/^set keepout_area *{\(.*\)}/\1/p' flow/settings.tcl)
KEEPOUT_LAYERS := $(shell sed -n 's/^set keepout_layers *{\(.*\)}/\1/p' flow/settings.tcl)

# The seal ring spans the die of the layout's DEF. The kit's script lays
# its width argument along y and its height along x, so they are swapped.
# The keep-out gets its no-fill shapes before the kit's fill runs.
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/gds.py flow/keepout_gds.py flow/fill_gds.py flow/settings.tcl
	$(KLAYOUT_RUN) -r flow/gds.py -rd def_file=$(PNR_DIR)/final.def \
	  -rd output=$(PNR_DIR)/9_merged.gds > $(PNR_DIR)/9_gds.log 2>&1
	die=($$(awk '/^UNITS DISTANCE MICRONS/ {units = $$4} /^DIEAREA/ {print $$7 / units, $$8 / units}' $<)); \
	$(KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd input=$(PNR_DIR)/9_merged.gds \
	  -rd width=$${die[1]} -rd height=$${die[0]} -rd output=$(PNR_DIR)/9_sealed.gds >> $(PNR_DIR)/9_gds.log 2>&1
	$(KLAYOUT_RUN) -r flow/keepout_gds.py -rd input=$(PNR_DIR)/9_sealed.gds -rd output=$(PNR_DIR)/9_keepout.gds \
	  -rd keepout=$(subst $(space),$(comma),$(strip $(KEEPOUT_AREA))) \
	  -rd layers=$(subst $(space),$(comma),$(strip $(KEEPOUT_LAYERS))) >> $(PNR_DIR)/9_gds.log 2>&1
	$(KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd no_activ \
	  -rd output_file=$(PNR_DIR)/9_kit_fill.gds $(PNR_DIR)/9_keepout.gds >> $(PNR_DIR)/9_gds.log 2>&1
	$(KLAYOUT_RUN) -r flow/fill_gds.py -rd input=$(PNR_DIR)/9_kit_fill.gds -rd output=$@ \
	  -rd core=$(subst $(space),$(comma),$(CORE_AREA)) -rd keepout=$(subst $(space),$(comma),$(KEEPOUT_AREA)) \
	  >> $(PNR_DIR)/9_gds.log 2>&1
	grep -E '^(keepout_gds|fill_gds):' $(PNR_DIR)/9_gds.log

# Pictures of the repaired placement: whole and cells alone
images: $(PNR_DIR)/5_repair.def
	STAGE=5_repair $(PNR_SHOW) flow/images.tcl

# Pictures of the final layout, routed and in the merged layout. The small
# picture of the merged layout is committed for the README.
final-images: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
	STAGE=final $(PNR_SHOW) flow/images.tcl
	$(KLAYOUT_RUN) -r flow/gds_image.py -rd gds=$(PNR_DIR)/final.gds -rd output=$(PNR_DIR)/final_gds.png
	$(KLAYOUT_RUN) -r flow/gds_image.py -rd gds=$(PNR_DIR)/final.gds -rd output=runs/images/final_gds.png \
	  -rd width=800

# Placement density of the repaired placement in 20 um tiles, committed with
# the run records
DENSITY_LEFS := $(KIT_LIB)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_LIB)/sg13g2_io/lef/sg13g2_io.lef \
  $(KIT_LIB)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(KIT_LIB)/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

density-map: $(PNR_DIR)/5_repair.def
	python3 scripts/density_map.py --def $< $(addprefix --lef ,$(DENSITY_LEFS)) \
	  --core $(CORE_AREA) --output runs/images/placement_density.png

# Timing at each layout step, from the stage summaries and the report of a
# sign-off run on the same final layout
STEP_SIGNOFF ?= $(BUILD)/signoff/jackdaw/report.json
STEP_TIMING  ?= runs/step_timing.rst

step-timing: $(PNR_DIR)/5_repair_corners.csv $(PNR_DIR)/final.def
	python3 scripts/step_timing.py --layout $(PNR_DIR) --signoff $(STEP_SIGNOFF) \
	  --output $(STEP_TIMING)

# The layout that the floorplan check judges, the stitched one by default,
# and the GDS whose keep-out it judges. Continuous integration builds no
# GDS and gives none. A GDS that is given is not rebuilt here, so a missing
# one fails the check.
FLOORPLAN_DEF ?= $(PLACED_DEF)
FLOORPLAN_GDS ?=

check-floorplan: $(FLOORPLAN_DEF)
	DEF=$(FLOORPLAN_DEF) GDS=$(FLOORPLAN_GDS) $(PNR_SHOW) scripts/check_floorplan.tcl

# The check must reject the bad layout of its own case, naming its faults
CHECK_CASE_LOG := $(PNR_DIR)/check_floorplan_case.log

check-floorplan-case:
	mkdir -p $(PNR_DIR)
	DEF=tests/cases/check_floorplan/bad_layout.def $(PNR_SHOW) scripts/check_floorplan.tcl \
	  > $(CHECK_CASE_LOG) 2>&1; test $$? -eq 1
	grep -q "utilization 3.3 % is off the 53 % target" $(CHECK_CASE_LOG)
	grep -q "instance u_core.stray lies in the keep-out" $(CHECK_CASE_LOG)
	grep -q "signal stray_in is routed on TopMetal1, above Metal5" $(CHECK_CASE_LOG)
	grep -q "pad u_pad_clk stands on the north edge" $(CHECK_CASE_LOG)
	grep -q "stands in R90, only R0 and MX" $(CHECK_CASE_LOG)
	grep -q "the layout holds no scan chain\|chain at u_core.flop starts from nothing" $(CHECK_CASE_LOG)

# The GDS check must name every shape that its case draws into the
# keep-out, pass the same layout without them, refuse a file that is no
# GDS or holds no top cell, and carry its faults into the floorplan check
KEEPOUT_CASE_DIR := $(PNR_DIR)/check_keepout_case
KEEPOUT_CHECK     = python3 scripts/check_keepout_gds.py --area $(KEEPOUT_AREA) --layers $(KEEPOUT_LAYERS)

check-floorplan-gds-case:
	mkdir -p $(KEEPOUT_CASE_DIR)
	python3 tests/cases/check_keepout_gds/draw_layouts.py --area $(KEEPOUT_AREA) --output $(KEEPOUT_CASE_DIR)
	$(KEEPOUT_CHECK) --gds $(KEEPOUT_CASE_DIR)/bad.gds > $(KEEPOUT_CASE_DIR)/bad.log 2>&1; test $$? -eq 1
	cat $(KEEPOUT_CASE_DIR)/bad.log
	grep -q "^FAIL: Metal1.drawing (8/0) covers 100.00 um2 of the keep-out, the first shape from (2600.000, 1950.200)$$" \
	  $(KEEPOUT_CASE_DIR)/bad.log
	grep -q "^FAIL: Metal3.filler (30/22) covers 100.00 um2 of the keep-out, the first shape from (2700.000, 2000.200)$$" \
	  $(KEEPOUT_CASE_DIR)/bad.log
	grep -q "^FAIL: Metal5.7 (67/7) covers 3.00 um2 of the keep-out, the first shape from (2780.000, 2180.200)$$" \
	  $(KEEPOUT_CASE_DIR)/bad.log
	grep -q "^FAIL: TopMetal1.pin (126/2) covers 20.00 um2 of the keep-out, the first shape from (2875.000, 2100.200)$$" \
	  $(KEEPOUT_CASE_DIR)/bad.log
	grep -q "^check_keepout_gds: 4 faults in the keep-out of" $(KEEPOUT_CASE_DIR)/bad.log
	$(KEEPOUT_CHECK) --gds $(KEEPOUT_CASE_DIR)/good.gds > $(KEEPOUT_CASE_DIR)/good.log 2>&1
	cat $(KEEPOUT_CASE_DIR)/good.log
	! grep -q FAIL $(KEEPOUT_CASE_DIR)/good.log
	grep -q "^check_keepout_gds: .* holds no shape of Metal1, .* in the keep-out" $(KEEPOUT_CASE_DIR)/good.log
	$(KEEPOUT_CHECK) --gds $(KEEPOUT_CASE_DIR)/no_top.gds > $(KEEPOUT_CASE_DIR)/no_top.log 2>&1; test $$? -eq 1
	grep -q "^FAIL: .*no_top.gds holds no top cell$$" $(KEEPOUT_CASE_DIR)/no_top.log
	$(KEEPOUT_CHECK) --gds $(KEEPOUT_CASE_DIR)/not_gds.gds > $(KEEPOUT_CASE_DIR)/not_gds.log 2>&1; test $$? -eq 1
	grep -q "^FAIL: .*not_gds.gds cannot be read" $(KEEPOUT_CASE_DIR)/not_gds.log
	DEF=tests/cases/check_floorplan/bad_layout.def GDS=$(KEEPOUT_CASE_DIR)/bad.gds $(PNR_SHOW) \
	  scripts/check_floorplan.tcl > $(KEEPOUT_CASE_DIR)/floorplan.log 2>&1; test $$? -eq 1
	test $$(grep -c "^FAIL: GDS: .* of the keep-out, the first shape from" $(KEEPOUT_CASE_DIR)/floorplan.log) -eq 4
	DEF=tests/cases/check_floorplan/bad_layout.def $(PNR_SHOW) scripts/check_floorplan.tcl \
	  > $(KEEPOUT_CASE_DIR)/floorplan_no_gds.log 2>&1; test $$? -eq 1
	grep -q "^keep-out: no GDS is given, so the keep-out is not judged in a GDS$$" \
	  $(KEEPOUT_CASE_DIR)/floorplan_no_gds.log

# ----------------------------------------------------------------------------
# The kit's DRC over the pad ring
# ----------------------------------------------------------------------------

.PHONY: pad-ring-drc pad-ring-drc-case

# The sign-off's DRC leaves the kit's extra rules out at this size and takes
# the pad cells and bond pads as black boxes. The pad ring, all that lies outside the core,
# is cut out of the final GDS and held to the kit's main and maximal decks
# with their recommended rules. The markers of recommended rules that the
# bond pads and the kit's pad cells show where they meet are known with
# their counts (README, open items), and any other marker fails:
#   Pad.kR      TopVia2 under the pad opening, in the bond pad's own layout
#   Pad.fR_*    metal of a pad cell that leaves the bond pad by less than 7 um
#   Pad.d1R     a pad cell's Activ 8.1 um from the pad opening, against 11.2
# It runs beside the sign-off command, about a quarter of an hour, most of
# it in the maximal deck.
PAD_RING_DIR   := $(BUILD)/pad_ring_drc
PAD_RING_JOBS  ?= 4
PAD_RING_KNOWN := Pad.d1R=65 Pad.fR_M2=415 Pad.fR_M3=52 Pad.fR_M4=52 Pad.fR_M5=52 Pad.fR_TM1=52 \
                  Pad.fR_TM2=82 Pad.kR=576
PAD_RING_RUN    = python3 $(CURDIR)/scripts/pad_ring_drc.py --jobs $(PAD_RING_JOBS)
STDCELL_GDS    := $(KIT_LIB)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

pad-ring-drc: $(PNR_DIR)/final.gds
	$(PAD_RING_RUN) --gds $< --core $(CORE_AREA) --run-dir $(PAD_RING_DIR) $(addprefix --expect ,$(PAD_RING_KNOWN))

# The check must name the TopVia2 faults of a second via array over a pad's
# own cuts, pass the same layout without it, fail where a known marker is
# missing, refuse a required rule as known, a standard cell outside the
# core and a GDS that is not there
PAD_RING_CASE_DIR := $(BUILD)/pad_ring_case
PAD_RING_CASE      = $(PAD_RING_RUN) --core 100 100 300 300

pad-ring-drc-case:
	mkdir -p $(PAD_RING_CASE_DIR)
	python3 tests/cases/pad_ring_drc/draw_layouts.py --cells $(STDCELL_GDS) --output $(PAD_RING_CASE_DIR)
	cd $(PAD_RING_CASE_DIR) && for run in "bad bad.gds" "good good.gds" "known good.gds --expect Pad.kR=1"; do \
	  set -- $$run; name=$$1; gds=$$2; shift 2; \
	  { $(PAD_RING_CASE) --gds $$gds --run-dir $$name "$$@" > $$name.log 2>&1; echo $$? > $$name.status; } & \
	done; wait
	cat $(PAD_RING_CASE_DIR)/bad.log $(PAD_RING_CASE_DIR)/good.log $(PAD_RING_CASE_DIR)/known.log
	test "$$(cat $(PAD_RING_CASE_DIR)/bad.status)" = 1
	grep -q "^pad_ring_drc: TV2.a (required): 25 markers: .*TopVia2 width" $(PAD_RING_CASE_DIR)/bad.log
	grep -q "^pad_ring_drc: TV2.b (required): 40 markers: .*TopVia2 space" $(PAD_RING_CASE_DIR)/bad.log
	grep -q "^pad_ring_drc: FAIL: 65 faults in the pad ring of bad.gds$$" $(PAD_RING_CASE_DIR)/bad.log
	test "$$(cat $(PAD_RING_CASE_DIR)/good.status)" = 0
	grep -q "^pad_ring_drc: 3[0-9] tables ran (3[0-9] of the main deck and the maximal deck), [0-9]* rules, 0 markers$$" \
	  $(PAD_RING_CASE_DIR)/good.log
	grep -q "^pad_ring_drc: PASS: the pad ring of good.gds breaks no rule" $(PAD_RING_CASE_DIR)/good.log
	test "$$(cat $(PAD_RING_CASE_DIR)/known.status)" = 1
	grep -q "^pad_ring_drc: Pad.kR: no marker where 1 are known$$" $(PAD_RING_CASE_DIR)/known.log
	$(PAD_RING_CASE) --gds $(PAD_RING_CASE_DIR)/bad.gds --run-dir $(PAD_RING_CASE_DIR)/required --expect TV2.a=25 \
	  > $(PAD_RING_CASE_DIR)/required.log 2>&1; test $$? -eq 1
	grep -q "^pad_ring_drc: FAIL: --expect names TV2.a, which is not one of the kit's recommended rules$$" \
	  $(PAD_RING_CASE_DIR)/required.log
	$(PAD_RING_CASE) --gds $(PAD_RING_CASE_DIR)/stray.gds --run-dir $(PAD_RING_CASE_DIR)/stray \
	  > $(PAD_RING_CASE_DIR)/stray.log 2>&1; test $$? -eq 1
	grep -q "^pad_ring_gds: the standard cell sg13g2_fill_1 at (319.76,199.78;320.72,204.17) lies outside the core$$" \
	  $(PAD_RING_CASE_DIR)/stray.log
	$(PAD_RING_CASE) --gds $(PAD_RING_CASE_DIR)/missing.gds --run-dir $(PAD_RING_CASE_DIR)/missing \
	  > $(PAD_RING_CASE_DIR)/missing.log 2>&1; test $$? -eq 1
	grep -q "^pad_ring_drc: FAIL: the cut-out of .*missing.gds failed" $(PAD_RING_CASE_DIR)/missing.log

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

MODEL_DIR    := $(BUILD)/model
MODEL_RUNS   := main label small idle
MODEL_SOURCE ?= model

# The four drift runs go side by side, one core each. The main run takes
# about half an hour.
MODEL_CPUS := 0 1 2 3

model:
	mkdir -p $(MODEL_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --Mdir $(MODEL_DIR)/obj \
	  --top-module drift_tb $(MODEL_SOURCE)/jackdaw_model.sv $(MODEL_SOURCE)/drift_tb.sv > $(MODEL_DIR)/build.log 2>&1 \
	  || { tail -20 $(MODEL_DIR)/build.log; exit 1; }
	cpus=($(MODEL_CPUS)); runs=($(MODEL_RUNS)); pids=(); status=0; \
	for index in $${!runs[@]}; do \
	  taskset -c $${cpus[index]} $(MODEL_DIR)/obj/Vdrift_tb +run=$${runs[index]} \
	    > $(MODEL_DIR)/$${runs[index]}.log 2>&1 & pids+=($$!); \
	done; \
	for pid in $${pids[@]}; do wait $$pid || status=1; done; \
	for run in $(MODEL_RUNS); do \
	  grep '^drift:' $(MODEL_DIR)/$$run.log; \
	  grep -q "^drift: $$run steps" $(MODEL_DIR)/$$run.log || { echo "drift run $$run did not finish"; status=1; }; \
	  grep '%Error' $(MODEL_DIR)/$$run.log && status=1; \
	done; \
	exit $$status

# The filter choice of review case D1: a pair that lags the class
# matrices' basis on either side of the angle threshold
THRESHOLD_DIR := $(BUILD)/threshold

threshold:
	mkdir -p $(THRESHOLD_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --Mdir $(THRESHOLD_DIR)/obj --top-module threshold_tb \
	  model/jackdaw_model.sv model/threshold_tb.sv > $(THRESHOLD_DIR)/build.log 2>&1 \
	  || { tail -20 $(THRESHOLD_DIR)/build.log; exit 1; }
	$(THRESHOLD_DIR)/obj/Vthreshold_tb > $(THRESHOLD_DIR)/run.log 2>&1; status=$$?; \
	  grep '^threshold:' $(THRESHOLD_DIR)/run.log; test $$status -eq 0
	grep -q '^threshold: PASS' $(THRESHOLD_DIR)/run.log

# The case must fail on a model with the threshold of 2048 that the review
# first had
threshold-case:
	rm -rf $(THRESHOLD_DIR)/case
	mkdir -p $(THRESHOLD_DIR)/case
	sed 's/localparam int ANGLE_MINIMUM = 512;/localparam int ANGLE_MINIMUM = 2048;/' \
	  model/jackdaw_model.sv > $(THRESHOLD_DIR)/case/jackdaw_model.sv
	! cmp -s model/jackdaw_model.sv $(THRESHOLD_DIR)/case/jackdaw_model.sv
	verilator --binary --timing -Wno-fatal -j 4 --Mdir $(THRESHOLD_DIR)/case/obj --top-module threshold_tb \
	  $(THRESHOLD_DIR)/case/jackdaw_model.sv model/threshold_tb.sv > $(THRESHOLD_DIR)/case/build.log 2>&1 \
	  || { tail -20 $(THRESHOLD_DIR)/case/build.log; exit 1; }
	! $(THRESHOLD_DIR)/case/obj/Vthreshold_tb > $(THRESHOLD_DIR)/case/run.log 2>&1
	grep '^threshold:' $(THRESHOLD_DIR)/case/run.log
	grep -q 'turns the sign of d(0) or the choice of filter 0' $(THRESHOLD_DIR)/case/run.log

# Experiments on the drift of a class that is not updated: the release
# model with the variants of model/drift_variants.patch, run once with
# DRIFT_ARGS (for example +run=label +blocks=200000 +every=5000
# +variant=exact_v). DRIFT_NAME names the run's log.
VARIANT_DIR := $(BUILD)/model_variants
DRIFT_ARGS  ?= +run=label +blocks=200000 +every=5000
DRIFT_NAME  ?= label

drift-variant:
	rm -rf $(VARIANT_DIR)/source
	mkdir -p $(VARIANT_DIR)/source
	cp -r model $(VARIANT_DIR)/source/
	patch -d $(VARIANT_DIR)/source -p1 --quiet < model/drift_variants.patch
	verilator --binary --timing -Wno-fatal -j 4 --Mdir $(VARIANT_DIR)/obj \
	  --top-module drift_tb $(VARIANT_DIR)/source/model/jackdaw_model.sv \
	  $(VARIANT_DIR)/source/model/drift_tb.sv > $(VARIANT_DIR)/build.log 2>&1 \
	  || { tail -20 $(VARIANT_DIR)/build.log; exit 1; }
	$(VARIANT_DIR)/obj/Vdrift_tb $(DRIFT_ARGS) > $(VARIANT_DIR)/$(DRIFT_NAME).log 2>&1
	grep '^drift:' $(VARIANT_DIR)/$(DRIFT_NAME).log | tail -n 8
	! grep '%Error' $(VARIANT_DIR)/$(DRIFT_NAME).log

# ----------------------------------------------------------------------------
# Function and synthesis
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF_RUN) $(SIGNOFF) --only lock,design,bench

# The mutants rerun the bench for each of about a hundred mutants, so the
# function checks take eight jobs to stay within CI's time
function:
	signoff run -j 8 $(SIGNOFF) --only lock,design,bench,coverage,mutants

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
FINAL_NETLIST := $(PNR_DIR)/final.v
PROJECT_CHECKS := xcheck scan-shift virus-length check-floorplan check-clock power-rate ir-drop current-density \
                  threshold rest-probe equivalence-budget equivalence-rtl macro-idle

# The floorplan check judges the plan's utilization on the stitched layout,
# whose cells are the scan netlist's, the other targets on both layouts, and
# the keep-out of the final GDS
STITCHED_DEF := $(PNR_DIR)/4_stitch.def

# The RTL run of the power measurement at the chip's rate takes about an
# hour and needs only the final netlist, so it runs beside the GDS and the
# sign-off command. Its windows are then powered with sign-off's typical
# extraction.
SIGNOFF_SPEF = $(SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef

signoff: $(SYNTH_DIR)/jackdaw.v $(FINAL_DEF)
	status=0; \
	{ $(MAKE) --no-print-directory $(RATE_DIR)/windows.txt > $(BUILD)/power_rate_rtl.log 2>&1; \
	  echo $$? > $(BUILD)/power_rate_rtl.status; } & \
	$(MAKE) --no-print-directory $(FINAL_GDS) || status=1; \
	echo 1 > $(BUILD)/pad_ring_drc.status; \
	if [ $$status -eq 0 ]; then \
	  { $(MAKE) --no-print-directory pad-ring-drc > $(BUILD)/pad_ring_drc.log 2>&1; \
	    echo $$? > $(BUILD)/pad_ring_drc.status; } & \
	fi; \
	$(SIGNOFF_RUN) $(SIGNOFF) || status=1; \
	wait; \
	tail -n 5 $(BUILD)/power_rate_rtl.log; \
	test "$$(cat $(BUILD)/power_rate_rtl.status)" = 0 || status=1; \
	grep '^pad_ring_drc: ' $(BUILD)/pad_ring_drc.log; \
	test "$$(cat $(BUILD)/pad_ring_drc.status)" = 0 || status=1; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check XCHECK_NETLIST=$(FINAL_NETLIST) \
	    SCAN_NETLIST=$(FINAL_NETLIST) FLOORPLAN_DEF=$(FINAL_DEF) FLOORPLAN_GDS=$(FINAL_GDS) UTILIZATION_JUDGED=no \
	    RATE_SPEF=$(SIGNOFF_SPEF) || status=1; \
	done; \
	DEF=$(STITCHED_DEF) $(PNR_SHOW) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Current density of the supply grid and the core clock trunk
# ----------------------------------------------------------------------------

.PHONY: current-density current-density-case

SIGNOFF_DIR    := $(BUILD)/signoff/jackdaw
DENSITY_DIR    := $(BUILD)/current_density
DENSITY_CASE   := tests/cases/current_density
TECH_LEF       := $(KIT_LIB)/sg13g2_stdcell/lef/sg13g2_tech.lef
TYPICAL_LIBS   := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
CORE_CLOCK_PAD := $(shell sed -n 's/^set core_clock_pad *//p' flow/settings.tcl)

# Sign-off's drop solution at the virus power, judged at 1.25 times, and the
# clock trunk from its typical extraction
current-density: $(FINAL_DEF)
	mkdir -p $(DENSITY_DIR)
	status=0; \
	python3 scripts/current_density.py --def $(FINAL_DEF) $(addprefix --lef ,$(DENSITY_LEFS)) \
	  --ir $(SIGNOFF_DIR)/ir --power $(SIGNOFF_DIR)/power/instances.tsv --config $(SIGNOFF) \
	  > $(DENSITY_DIR)/grid.txt || status=1; \
	python3 scripts/clock_current.py --def $(FINAL_DEF) --spef $(SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef \
	  --tech-lef $(TECH_LEF) $(addprefix --liberty ,$(TYPICAL_LIBS)) --pad $(CORE_CLOCK_PAD) \
	  --period-ns $(CORE_PERIOD) > $(DENSITY_DIR)/clock.txt || status=1; \
	cat $(DENSITY_DIR)/grid.txt $(DENSITY_DIR)/clock.txt; \
	exit $$status

# The check must pass the small grid of its case and reject it with its via
# array cut to one cut, with a row cut short, and with twice the power that
# its feed carries. The clock check must reject a root net of 10 pF.
DENSITY_CASE_DIR := $(DENSITY_DIR)/case
DENSITY_CASE_RUN := python3 scripts/current_density.py --nets VDD --config $(DENSITY_CASE)/sources.toml

current-density-case:
	mkdir -p $(DENSITY_CASE_DIR)
	sed 's/ROWCOL 2 2/ROWCOL 1 1/' $(DENSITY_CASE)/grid.def > $(DENSITY_CASE_DIR)/one_cut.def
	sed 's/0.0024$$/0.0048/' $(DENSITY_CASE)/power.tsv > $(DENSITY_CASE_DIR)/double_power.tsv
	$(DENSITY_CASE_RUN) --def $(DENSITY_CASE)/grid.def --ir $(DENSITY_CASE) --power $(DENSITY_CASE)/power.tsv \
	  > $(DENSITY_CASE_DIR)/good.txt
	$(DENSITY_CASE_RUN) --def $(DENSITY_CASE_DIR)/one_cut.def --ir $(DENSITY_CASE) --power $(DENSITY_CASE)/power.tsv \
	  > $(DENSITY_CASE_DIR)/one_cut.txt; test $$? -eq 1
	$(DENSITY_CASE_RUN) --def $(DENSITY_CASE)/grid.def --ir $(DENSITY_CASE)/broken --power $(DENSITY_CASE)/power.tsv \
	  > $(DENSITY_CASE_DIR)/broken.txt; test $$? -eq 1
	$(DENSITY_CASE_RUN) --def $(DENSITY_CASE)/grid.def --ir $(DENSITY_CASE) --power $(DENSITY_CASE_DIR)/double_power.tsv \
	  > $(DENSITY_CASE_DIR)/double_power.txt; test $$? -eq 1
	python3 scripts/clock_current.py --def $(DENSITY_CASE)/clock.def --spef $(DENSITY_CASE)/clock.spef \
	  --tech-lef $(TECH_LEF) $(addprefix --liberty ,$(TYPICAL_LIBS)) --pad u_pad_clk --period-ns $(CORE_PERIOD) \
	  > $(DENSITY_CASE_DIR)/clock.txt; test $$? -eq 1
	cat $(DENSITY_CASE_DIR)/one_cut.txt $(DENSITY_CASE_DIR)/broken.txt $(DENSITY_CASE_DIR)/double_power.txt \
	  $(DENSITY_CASE_DIR)/clock.txt | grep -E 'FAIL|PASS'
	grep -q "^current_density: PASS$$" $(DENSITY_CASE_DIR)/good.txt
	grep -q "TopVia1 array of 1 cuts at (10.0, 50.0) carries 2.500 mA over its limit of 1.40 mA: FAIL" \
	  $(DENSITY_CASE_DIR)/one_cut.txt
	grep -q "VDD.current.csv line 3 cannot be read" $(DENSITY_CASE_DIR)/broken.txt
	grep -q "feeds give 2.00 mA, not the core current of 4.00 mA: FAIL" $(DENSITY_CASE_DIR)/double_power.txt
	grep -q "clock_root carries 1.382 mA over its limit of 0.60 mA: FAIL" $(DENSITY_CASE_DIR)/clock.txt

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Each step runs in its own make call and log. A failed layout stage marks
# every later step that reads the layout as failed without running it.
CI_STEPS  := function xcheck-rtl equivalence-rtl equivalence-rtl-case macro-idle macro-idle-case current-density-case power-rate-case power-rest-case check-floorplan-gds-case pad-ring-drc-case synth floorplan pdn place stitch equivalence scan-shift early check-floorplan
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
