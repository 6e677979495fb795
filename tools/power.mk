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

# ============================================================================
# Sustained power at the chip's rate (Poppy and the router)
# ============================================================================

# The bench's sustained run sends frames back to back, about 98 times the
# chip's rate, so power-sustained gives the sustained power at the bench's
# frame rate. This part measures a block at 2 kSa/s. An RTL run at that rate
# gives each kind of window its share of whole blocks, and the netlist runs
# each chosen window from the RTL's saved state. The run first sends
# RATE_WARMUP blocks back to back, since each class matrix is updated every
# other block and forgets 1/16 of itself at each update, so that after 64
# blocks it holds 87% of its steady level. It then measures RATE_BLOCKS
# blocks from RATE_SKIP jobs after the job that ends the first block at the
# chip's rate, a block in which the engine has 26 sweeps to converge.
# RATE_SOURCE holds the rtl/ and tb/ of the design. RATE_REST names the
# engine's rest flag below the chip's top (for example u_core.rest), where
# the design has one, and RATE_BUDGET is written into BUDGET when given.
RATE_DIR     ?= $(BUILD)/power_rate
RATE_LAYOUT  ?= $(IR_LAYOUT)
RATE_NETLIST ?= $(IR_NETLIST)
RATE_SPEF    ?= $(POWER_SPEF)
RATE_SOURCE  ?= .
RATE_REST    ?=
RATE_BUDGET  ?=
RATE_WARMUP  ?= 64
RATE_SKIP    ?= 0
RATE_BLOCKS  ?= 2
RATE_TILE    ?= 4096
RATE_SAVE_NS ?= 50000
RATE_KINDS   := job frame frame_rest rest work work_write

RATE_BENCH   = $(abspath $(addprefix $(RATE_SOURCE)/,model/jackdaw_model.sv tb/jackdaw_tb_pkg.sv) scripts/rate_workload.sv)
RATE_FILES   = $(CHECK_MODELS) $(abspath $(addprefix $(RATE_SOURCE)/,$(CHECK_RTL))) $(RATE_BENCH)
RATE_RTL_SIM = $(CHECK_SIM) $(if $(RATE_REST),+define+RATE_REST=$(RATE_REST)) --top rate_workload \
               +period_ns=$(CORE_PERIOD) +warmup_blocks=$(RATE_WARMUP) $(if $(RATE_BUDGET),+budget=$(RATE_BUDGET))

.PHONY: power-rate power-rate-case
.SECONDARY: $(foreach kind,$(RATE_KINDS),$(RATE_DIR)/$(kind).vcd $(RATE_DIR)/$(kind).log)

# State modules and the flip-flops in state order, from the netlist
$(RATE_DIR)/state_rtl.sv $(RATE_DIR)/state_netlist.sv $(RATE_DIR)/state_names.txt &: $(RATE_NETLIST) \
    scripts/power_rate_state.py
	mkdir -p $(RATE_DIR)
	python3 scripts/power_rate_state.py --netlist $(RATE_NETLIST) --rtl-output $(RATE_DIR)/state_rtl.sv \
	  --netlist-output $(RATE_DIR)/state_netlist.sv --names $(RATE_DIR)/state_names.txt

# Kinds of the core cycles over whole blocks, in an RTL run at the chip's
# rate that saves its state every RATE_SAVE_NS through the measurement
$(RATE_DIR)/rtl.log: $(RATE_DIR)/state_rtl.sv scripts/rate_workload.sv scripts/rate_monitor.sv
	rm -f $(RATE_DIR)/state_*.state
	printf '%s\n' $(RATE_FILES) $(abspath $(RATE_DIR)/state_rtl.sv scripts/rate_monitor.sv) > $(RATE_DIR)/rtl.f
	cd $(RATE_DIR) && $(RATE_RTL_SIM) -f rtl.f --top rate_monitor \
	  +skip_jobs=$$(($(RATE_WARMUP) + $(RATE_SKIP))) +blocks=$(RATE_BLOCKS) +tile_cycles=$(RATE_TILE) \
	  +save_every_ns=$(RATE_SAVE_NS) > rtl.log.part 2>&1 || { tail -n 20 rtl.log.part; exit 1; }
	mv $@.part $@

# Shares of the kinds, and a window of each. The states that no window
# needs are removed.
$(RATE_DIR)/windows.txt: $(RATE_DIR)/rtl.log scripts/power_rate.py
	python3 scripts/power_rate.py windows --log $< --tile-cycles $(RATE_TILE) --period-ns $(CORE_PERIOD) \
	  --output $@.part --states $(RATE_DIR)/states.txt
	cd $(RATE_DIR) && ls state_*.state | grep -v -x -F -f states.txt | xargs -r rm -f
	mv $@.part $@

# Each window on the netlist, from the RTL's state ahead of it, dumped over
# the window. After the window every register and macro word of the
# netlist that the RTL has set must equal the RTL's.
$(RATE_DIR)/%.vcd: $(RATE_DIR)/windows.txt $(RATE_DIR)/state_netlist.sv $(RATE_NETLIST)
	printf '%s\n' $(CHECK_MODELS) $(abspath $(RATE_NETLIST)) $(RATE_BENCH) $(abspath $(RATE_DIR)/state_netlist.sv) \
	  > $(RATE_DIR)/$*_netlist.f
	window=($$(awk '$$1 == "$*" && $$6 != "-" {print $$2, $$3, $$6, $$7, $$8}' $(RATE_DIR)/windows.txt)); \
	test $${#window[@]} -eq 5 || { echo "power_rate: no window $* in $(RATE_DIR)/windows.txt: FAIL"; exit 1; }; \
	cd $(RATE_DIR) && $(CHECK_SIM) -f $*_netlist.f --top rate_workload +period_ns=$(CORE_PERIOD) \
	  +warmup_blocks=$(RATE_WARMUP) +load_state=$${window[2]} +end_ns=$${window[3]} +end_state=$*_netlist.state \
	  +activity_vcd=$*.vcd.part +activity_from_ns=$${window[0]} +activity_to_ns=$${window[1]} \
	  > $*_netlist.log 2>&1 || { tail -n 20 $*_netlist.log; exit 1; }; \
	cd $(CURDIR) && python3 scripts/power_rate.py compare --names $(RATE_DIR)/state_names.txt --window $* \
	  --rtl $(RATE_DIR)/$${window[4]} --netlist $(RATE_DIR)/$*_netlist.state
	mv $(RATE_DIR)/$*.vcd.part $@

# Power of each window on the layout
$(RATE_DIR)/%.log: $(RATE_DIR)/%.vcd scripts/power_breakdown.tcl
	window=($$(awk '$$1 == "$*" {print $$2, $$3}' $(RATE_DIR)/windows.txt)); \
	LAYOUT=$(RATE_LAYOUT) WORKLOAD=rate_$* VCD=$< VCD_SCOPE=rate_workload/dut SPEF=$(RATE_SPEF) \
	  POWER_DIR=$(RATE_DIR)/$* ACTIVITY_FROM_NS=$${window[0]} ACTIVITY_TO_NS=$${window[1]} \
	  $(POWER_RUN) scripts/power_breakdown.tcl > $@.part 2>&1; \
	status=$$?; grep '^power_breakdown: .*\(core total\|activity\|FAIL\)' $@.part || tail -n 20 $@.part; \
	mv $@.part $@; exit $$status

# Windows of the kinds that hold a share of the blocks
power-rate: $(RATE_DIR)/windows.txt
	logs=$$(awk '$$4 > 0 {print "$(RATE_DIR)/" $$1 ".log"}' $<); \
	test -n "$$logs" || { echo "power_rate: no kind holds a share in $<: FAIL"; exit 1; }; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$logs
	python3 scripts/power_rate.py total --windows $(RATE_DIR)/windows.txt \
	  $$(awk '$$4 > 0 {print "--power " $$1 "=$(RATE_DIR)/" $$1 ".log"}' $(RATE_DIR)/windows.txt) \
	  --bench-log $(POWER_DIR)/sustained.log > $(RATE_DIR)/total.txt; \
	status=$$?; cat $(RATE_DIR)/total.txt; exit $$status

# The sum must refuse shares that miss a kind or do not sum to one, and a
# window power that was taken over another window than its own
RATE_CASE := tests/cases/power_rate

power-rate-case:
	mkdir -p $(RATE_DIR)/case
	python3 scripts/power_rate.py total --windows $(RATE_CASE)/windows.txt \
	  --power work=$(RATE_CASE)/work.log --power frame=$(RATE_CASE)/frame.log --power job=$(RATE_CASE)/job.log \
	  > $(RATE_DIR)/case/good.txt
	grep -q "^power_rate: sustained at the chip's rate 10.950 mW$$" $(RATE_DIR)/case/good.txt
	grep -v '^frame ' $(RATE_CASE)/windows.txt > $(RATE_DIR)/case/no_frame.txt
	python3 scripts/power_rate.py total --windows $(RATE_DIR)/case/no_frame.txt \
	  --power work=$(RATE_CASE)/work.log --power frame=$(RATE_CASE)/frame.log --power job=$(RATE_CASE)/job.log \
	  > $(RATE_DIR)/case/no_frame.log; test $$? -eq 1
	grep -q "^power_rate: no share of frame: FAIL$$" $(RATE_DIR)/case/no_frame.log
	sed 's/ 0.97000000 / 0.96000000 /' $(RATE_CASE)/windows.txt > $(RATE_DIR)/case/short.txt
	python3 scripts/power_rate.py total --windows $(RATE_DIR)/case/short.txt \
	  --power work=$(RATE_CASE)/work.log --power frame=$(RATE_CASE)/frame.log --power job=$(RATE_CASE)/job.log \
	  > $(RATE_DIR)/case/short.log; test $$? -eq 1
	grep -q "^power_rate: the shares sum to 0.990000, not 1: FAIL$$" $(RATE_DIR)/case/short.log
	python3 scripts/power_rate.py total --windows $(RATE_CASE)/windows.txt \
	  --power work=$(RATE_CASE)/work_late.log --power frame=$(RATE_CASE)/frame.log --power job=$(RATE_CASE)/job.log \
	  > $(RATE_DIR)/case/late.log; test $$? -eq 1
	grep -q "^power_rate: the breakdown of work read .*, not its window .*: FAIL$$" $(RATE_DIR)/case/late.log
	cat $(RATE_DIR)/case/no_frame.log $(RATE_DIR)/case/short.log $(RATE_DIR)/case/late.log

# ============================================================================
# Where the power of a rest goes (the router)
# ============================================================================

# Each window of the power at the chip's rate is read again on the layout,
# and the router writes the power, activity, connectivity and clock pin
# power of every instance. scripts/rest_breakdown.py sorts them by part,
# unit, clock branch and register group. The layout, extraction and window
# dumps may come from another build, so no rule of power-rate runs here and
# a changed window needs make -B.
REST_DIR      ?= $(BUILD)/power_rest
REST_WINDOWS  ?= rest work_write frame_rest
REST_LAYOUT   ?= $(RATE_LAYOUT)
REST_SPEF     ?= $(RATE_SPEF)
REST_RATE_DIR ?= $(RATE_DIR)

# The figures of the tables are also written as a summary, and the tables
# set those of REST_BEFORE, a summary of an earlier layout, beside them.
# REST_BEFORE= leaves the comparison out, as when a new summary is made,
# and REST_LABEL names the layout in its summary.
REST_BEFORE   ?= runs/rest_power_1_4.json
REST_LABEL    ?=

.PHONY: power-rest power-rest-case

$(REST_DIR)/%_design.tsv: scripts/rest_breakdown.tcl
	mkdir -p $(REST_DIR)
	rm -f $(addprefix $(REST_DIR)/$*_,cells.tsv pins.tsv macros.tsv design.tsv)
	window=($$(awk '$$1 == "$*" {print $$2, $$3}' $(REST_RATE_DIR)/windows.txt)); \
	test $${#window[@]} -eq 2 || { echo "rest_breakdown: no window $* in $(REST_RATE_DIR)/windows.txt: FAIL"; exit 1; }; \
	WINDOW=$* VCD=$(abspath $(REST_RATE_DIR)/$*.vcd) VCD_SCOPE=rate_workload/dut LAYOUT=$(REST_LAYOUT) \
	  SPEF=$(REST_SPEF) OUTPUT_DIR=$(REST_DIR) ACTIVITY_FROM_NS=$${window[0]} ACTIVITY_TO_NS=$${window[1]} \
	  $(POWER_RUN) scripts/rest_breakdown.tcl > $(REST_DIR)/$*.log 2>&1; \
	status=$$?; grep '^rest_breakdown: ' $(REST_DIR)/$*.log || tail -n 20 $(REST_DIR)/$*.log; exit $$status

power-rest: $(foreach window,$(REST_WINDOWS),$(REST_DIR)/$(window)_design.tsv) $(REST_BEFORE)
	python3 scripts/rest_breakdown.py --dir $(REST_DIR) --units scripts/power_breakdown.tcl \
	  --shares $(REST_RATE_DIR)/windows.txt --total $(REST_RATE_DIR)/total.txt \
	  --layout $(REST_LAYOUT) --output $(REST_DIR)/rest_power.rst --summary $(REST_DIR)/rest_power.json \
	  $(if $(REST_LABEL),--label "$(REST_LABEL)") $(if $(REST_BEFORE),--before $(REST_BEFORE)) $(REST_WINDOWS)

# The breakdown must refuse a window that the dump does not cover, tables
# whose parts miss the router's core total, as when a cell is lost, a
# register that takes another clock's signal outside the kept groups, and a
# before summary that lacks a part
REST_CASE     := tests/cases/rest_breakdown
REST_CASE_DIR := $(REST_DIR)/case
REST_SUMMARY   = python3 scripts/rest_breakdown.py --units scripts/power_breakdown.tcl

power-rest-case:
	rm -rf $(REST_CASE_DIR)
	mkdir -p $(REST_CASE_DIR)
	window=($$(cat $(REST_CASE)/late_window.txt)); \
	WINDOW=case VCD=$(REST_CASE)/case.vcd VCD_SCOPE=rate_workload/dut OUTPUT_DIR=$(REST_CASE_DIR) \
	  ACTIVITY_FROM_NS=$${window[0]} ACTIVITY_TO_NS=$${window[1]} \
	  $(POWER_RUN) scripts/rest_breakdown.tcl > $(REST_CASE_DIR)/late.log 2>&1; test $$? -eq 1
	grep '^rest_breakdown: the dump covers steps .*, not the window .*: FAIL$$' $(REST_CASE_DIR)/late.log
	for variant in good short unkept; do mkdir -p $(REST_CASE_DIR)/$$variant; cp $(REST_CASE)/case* $(REST_CASE_DIR)/$$variant; done
	sed -i 's/^design_total_w\t.*/design_total_w\t7.11135e-05/' $(REST_CASE_DIR)/short/case_design.tsv
	sed -i 's/u_write_sync/u_write_copy/' $(REST_CASE_DIR)/unkept/case_cells.tsv $(REST_CASE_DIR)/unkept/case_pins.tsv
	$(REST_SUMMARY) --dir $(REST_CASE_DIR)/good --output $(REST_CASE_DIR)/good/tables.txt \
	  --summary $(REST_CASE_DIR)/good/summary.json case > $(REST_CASE_DIR)/good.log
	grep '^rest_breakdown: case parts sum to 0.060 mW, core total 0.060 mW, difference +0.000 uW$$' \
	  $(REST_CASE_DIR)/good.log
	$(REST_SUMMARY) --dir $(REST_CASE_DIR)/good --output $(REST_CASE_DIR)/good/compared.txt \
	  --before $(REST_CASE_DIR)/good/summary.json case > $(REST_CASE_DIR)/compared.log
	grep -q '^Power by part before and after (mW).$$' $(REST_CASE_DIR)/good/compared.txt
	sed '/"clock_gates"/d' $(REST_CASE_DIR)/good/summary.json > $(REST_CASE_DIR)/no_part.json
	$(REST_SUMMARY) --dir $(REST_CASE_DIR)/good --output $(REST_CASE_DIR)/good/no_part.txt \
	  --before $(REST_CASE_DIR)/no_part.json case > $(REST_CASE_DIR)/no_part.log; test $$? -eq 1
	grep '^rest_breakdown: the before summary .*/no_part.json has no part clock_gates in case: FAIL$$' \
	  $(REST_CASE_DIR)/no_part.log
	$(REST_SUMMARY) --dir $(REST_CASE_DIR)/short --output $(REST_CASE_DIR)/short/tables.txt case \
	  > $(REST_CASE_DIR)/short.log; test $$? -eq 1
	grep '^rest_breakdown: case parts sum to 0.0600 mW, not the core total 0.0700 mW: FAIL$$' \
	  $(REST_CASE_DIR)/short.log
	$(REST_SUMMARY) --dir $(REST_CASE_DIR)/unkept --output $(REST_CASE_DIR)/unkept/tables.txt case \
	  > $(REST_CASE_DIR)/unkept.log; test $$? -eq 1
	grep '^rest_breakdown: .*u_write_copy.u_stage1 takes smp_clk and is in no kept group: FAIL$$' \
	  $(REST_CASE_DIR)/unkept.log
