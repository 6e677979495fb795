# ============================================================================
# ir.mk   static IR drop of the final layout, on Poppy and the router
# ============================================================================

IR_DIR       := $(BUILD)/ir
IR_WORKLOADS := virus sustained
IR_LAYOUT    ?= $(PNR_DIR)/final.odb
IR_NETLIST   ?= $(PNR_DIR)/final.v
IR_SOURCES   := $(IR_DIR)/sources.csv
IR_IMAGES    := runs/images
IR_RUN       := $(PNR) -exit -no_splash -threads 4
IR_ENV        = LAYOUT=$(IR_LAYOUT) IR_DIR=$(IR_DIR)

.PHONY: ir-drop ir-drop-case $(addprefix ir-drop-,$(IR_WORKLOADS))
.SECONDARY: $(foreach workload,$(IR_WORKLOADS),$(IR_DIR)/$(workload).window $(IR_DIR)/$(workload).vcd)

# Every workload runs even after a failure
ir-drop:
	status=0; \
	for workload in $(IR_WORKLOADS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ir-drop-$$workload || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Feed points of the core grid
# ----------------------------------------------------------------------------

$(IR_SOURCES): $(IR_LAYOUT) scripts/ir_sources.tcl flow/settings.tcl
	mkdir -p $(IR_DIR)
	LAYOUT=$(IR_LAYOUT) SOURCES=$@.part $(IR_RUN) scripts/ir_sources.tcl > $(IR_DIR)/sources.log 2>&1; \
	  status=$$?; grep '^ir_sources: ' $(IR_DIR)/sources.log; test $$status -eq 0
	mv $@.part $@

# ----------------------------------------------------------------------------
# Activity of each workload
# ----------------------------------------------------------------------------

# The RTL run finds the window, and the gate-level run of the final netlist
# must repeat it to the cycle while it dumps the nets over that window.
$(IR_DIR)/%.window: $(CHECK_RTL) $(CHECK_BENCH) scripts/ir_window.py
	mkdir -p $(IR_DIR)
	printf '%s\n' $(CHECK_MODELS) $(CHECK_RTL) $(CHECK_BENCH) > $(IR_DIR)/rtl.f
	$(CHECK_SIM) -f $(IR_DIR)/rtl.f $(BENCH_INC) --top $(BENCH_TOP) +test=$* +period_ns=$(CORE_PERIOD) \
	  > $(IR_DIR)/$*_rtl.log 2>&1 || { tail -n 20 $(IR_DIR)/$*_rtl.log; exit 1; }
	python3 scripts/ir_window.py --workload $* --log $(IR_DIR)/$*_rtl.log --output $@

$(IR_DIR)/%.vcd: $(IR_DIR)/%.window $(IR_NETLIST) $(CHECK_BENCH) scripts/ir_activity.sv scripts/ir_window.py
	printf '%s\n' $(CHECK_MODELS) $(IR_NETLIST) $(CHECK_BENCH) scripts/ir_activity.sv > $(IR_DIR)/netlist.f
	window=($$(cat $<)); \
	$(CHECK_SIM) -f $(IR_DIR)/netlist.f $(BENCH_INC) --top $(BENCH_TOP) --top ir_activity \
	  +test=$* +period_ns=$(CORE_PERIOD) +activity_from_ns=$${window[0]} +activity_to_ns=$${window[1]} \
	  +activity_vcd=$@.part > $(IR_DIR)/$*_netlist.log 2>&1 || { tail -n 20 $(IR_DIR)/$*_netlist.log; exit 1; }
	python3 scripts/ir_window.py --workload $* --log $(IR_DIR)/$*_netlist.log --expect $<
	mv $@.part $@

# ----------------------------------------------------------------------------
# Sustained workload at the chip's rate
# ----------------------------------------------------------------------------

# With IR_SUSTAINED=rate the sustained map takes the activity of a working
# window of the power measurement at the chip's rate (power-rate), by
# default the one in which steps write. The drop check then fails when that
# window draws less than the block's mean power, since the map must show the
# worse of the two. The block's mean is read from power-rate's result, which
# must be there.
IR_SUSTAINED   ?= bench
IR_RATE_WINDOW ?= work_write

ifeq ($(IR_SUSTAINED),rate)
$(IR_DIR)/sustained.window: $(RATE_DIR)/windows.txt
	mkdir -p $(IR_DIR)
	awk '$$1 == "$(IR_RATE_WINDOW)" && $$4 > 0 {print $$2, $$3}' $< > $@.part
	test -s $@.part || { echo "ir_window: no $(IR_RATE_WINDOW) window with a share in $<: FAIL"; exit 1; }
	mv $@.part $@

$(IR_DIR)/sustained.vcd: $(RATE_DIR)/$(IR_RATE_WINDOW).vcd $(IR_DIR)/sustained.window
	ln -sf $(abspath $<) $@

IR_ENV_sustained = VCD_SCOPE=rate_workload/dut MINIMUM_POWER_MW=$$(sed -n \
  "s/^power_rate: sustained at the chip's rate \([0-9.]*\) mW$$/\1/p" $(RATE_DIR)/total.txt 2> /dev/null | grep . \
  || echo no-block-mean)
endif

# ----------------------------------------------------------------------------
# Drop and maps
# ----------------------------------------------------------------------------

# The maps are drawn also when the drop is over the limit
$(addprefix ir-drop-,$(IR_WORKLOADS)): ir-drop-%: $(IR_DIR)/%.vcd $(IR_SOURCES)
	window=($$(cat $(IR_DIR)/$*.window)); \
	$(IR_ENV) $(IR_ENV_$*) WORKLOAD=$* VCD=$(IR_DIR)/$*.vcd SOURCES=$(IR_SOURCES) \
	  ACTIVITY_FROM_NS=$${window[0]} ACTIVITY_TO_NS=$${window[1]} \
	  $(IR_RUN) scripts/ir_drop.tcl > $(IR_DIR)/$*.log 2>&1; \
	status=$$?; \
	grep -E '^(ir_drop|ir_pad): ' $(IR_DIR)/$*.log || tail -n 20 $(IR_DIR)/$*.log; \
	mkdir -p $(IR_IMAGES); \
	for rail in vdd vss; do \
	  test -f $(IR_DIR)/$*_$${rail}_voltage.csv || continue; \
	  $(KLAYOUT_RUN) -r scripts/ir_map.py -rd voltage=$(IR_DIR)/$*_$${rail}_voltage.csv \
	    -rd frame=$(IR_DIR)/$*_frame.txt -rd rail=$${rail^^} -rd supply=1.2 \
	    -rd "title=$* workload, $${rail^^}, 1.25 x power" -rd output=$(IR_IMAGES)/ir_$*_$${rail}.png \
	    || status=1; \
	done; \
	exit $$status

# The check must reject a grid fed at the west pad pair alone
IR_CASE_DIR := $(IR_DIR)/case

ir-drop-case: $(IR_DIR)/virus.vcd $(IR_SOURCES)
	mkdir -p $(IR_CASE_DIR)
	grep -w -F -f tests/cases/ir_drop/west_pair.txt $(IR_SOURCES) > $(IR_CASE_DIR)/sources.csv
	test $$(wc -l < $(IR_CASE_DIR)/sources.csv) -eq 2
	window=($$(cat $(IR_DIR)/virus.window)); \
	LAYOUT=$(IR_LAYOUT) IR_DIR=$(IR_CASE_DIR) WORKLOAD=virus VCD=$(IR_DIR)/virus.vcd \
	  SOURCES=$(IR_CASE_DIR)/sources.csv ACTIVITY_FROM_NS=$${window[0]} ACTIVITY_TO_NS=$${window[1]} \
	  $(IR_RUN) scripts/ir_drop.tcl > $(IR_CASE_DIR)/case.log 2>&1; \
	status=$$?; grep '^ir_drop: ' $(IR_CASE_DIR)/case.log; test $$status -eq 1
	grep -q "^ir_drop: virus VDD worst [0-9.]* mV .*limit 24.0 mV: FAIL$$" $(IR_CASE_DIR)/case.log
	grep -q "^ir_drop: virus VSS worst [0-9.]* mV .*limit 24.0 mV: FAIL$$" $(IR_CASE_DIR)/case.log
