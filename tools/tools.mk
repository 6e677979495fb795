# ============================================================================
# tools.mk   synthesis, simulator and equivalence checker command lines
# ============================================================================

# Slow corner views, standard cells first and SRAMs last
SLOW_LIBS := \
  $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

# The router's own commands, which the layout scripts reach by the names that
# this file defines
export ROUTER_HOOKS := $(CURDIR)/tools/router.tcl

# ----------------------------------------------------------------------------
# Tools on the machine
# ----------------------------------------------------------------------------

.PHONY: tools-present

tools-present:
	@for command in gatesyn laypnr eqcheck poppy; do \
	  command -v $$command > /dev/null || { echo "missing command: $$command"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Synthesis (gatesyn)
# ----------------------------------------------------------------------------

SYNTH_DIR := $(BUILD)/synth

$(SYNTH_DIR)/jackdaw.v: tools/synth.tcl constraints/func.sdc design.json $(RTL)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl netlist $(SYNTH_DIR) constraints/func.sdc $(RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/cells.txt: tools/synth.tcl constraints/func.sdc design.json $(RTL)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl count $(SYNTH_DIR) constraints/func.sdc $(RTL) \
	  > $(SYNTH_DIR)/count.log 2>&1 || { tail -30 $(SYNTH_DIR)/count.log; exit 1; }
	cat $@

# ----------------------------------------------------------------------------
# Bench runs in four states (Poppy)
# ----------------------------------------------------------------------------

# The kit's cell models and the simulator options are those of the project
# checks in checks.mk.
SIM_DIR := $(BUILD)/sim

sim:
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(CHECK_MODELS) $(RTL) $(BENCH) > $(SIM_DIR)/files.f
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+'); \
	  $(CHECK_SIM) -f $(SIM_DIR)/files.f $(BENCH_INC) --top $(BENCH_TOP) $$(echo $$run | tr ',' ' ') \
	    > $(SIM_DIR)/$$name.log 2>&1 || { tail -n 20 $(SIM_DIR)/$$name.log; exit 1; }; \
	  echo "$$name: $$(tail -n 1 $(SIM_DIR)/$$name.log)"; \
	done

# ----------------------------------------------------------------------------
# Equivalence of the stitched netlist with the RTL (eqcheck)
# ----------------------------------------------------------------------------

# eqcheck takes a cell marked as a pad for a box, which would keep the held
# test_mode from its pad's core side. A copy of the pad library without
# those marks lets the scan enable and the score multiplexers see it.
# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
EQ_DIR  := $(BUILD)/equivalence
EQ_LIBS := $(filter-out %/sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS)) in/pads.lib

equivalence: $(EQ_NETLIST) $(SYNTH_DIR)/jackdaw.v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	sed -e '/pad_cell/d' -e '/is_pad/d' \
	  $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib > $(EQ_DIR)/in/pads.lib
	gatesyn ref --top jackdaw $(addprefix --lib ,$(SLOW_LIBS)) \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL) \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -n 30 $(EQ_DIR)/ref.log; exit 1; }
	cp $(EQ_NETLIST) $(EQ_DIR)/in/jackdaw.v
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/jackdaw.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'jackdaw'"; \
	  echo "verilog_design2_top: 'jackdaw'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'smp_clk', 'ring_clk', 'tck']"; \
	  echo "control_rule: off"; \
	  echo "constants: {test_mode: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 900"; \
	} > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -E 'Verdict' eqcheck.log; exit $$status

# ----------------------------------------------------------------------------
# Equivalence of the RTL with an earlier release (gatesyn, eqcheck)
# ----------------------------------------------------------------------------

.PHONY: equivalence-rtl equivalence-rtl-case equivalence-rtl-reference

# Both releases are synthesized with the clock gates of their RTL alone and
# compared register by register, with every clock gate taken as the load
# enable of its registers. Each netlist rests on the self-check of its own
# synthesis (PROOF-001). RTL_REFERENCE names the commit of the earlier
# release, whose RTL is taken from git.
RTL_REFERENCE ?= 33cfcf0
EQ_RTL_DIR    := $(BUILD)/equivalence_rtl

# Words: job folder, candidate netlist, and the golden netlist when it is
# not that of the earlier release
define eq_rtl_job
	mkdir -p $(1)/in
	cp $(or $(3),$(EQ_RTL_DIR)/reference/jackdaw.v) $(1)/in/golden.v
	cp $(2) $(1)/in/jackdaw.v
	sed -e '/pad_cell/d' -e '/is_pad/d' \
	  $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib > $(1)/in/pads.lib
	{ echo "input_paths: ['in/golden.v', 'in/jackdaw.v']"; \
	  echo "verilog_design1_top: 'jackdaw'"; \
	  echo "verilog_design2_top: 'jackdaw'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "registers: paired"; \
	  echo "clock_gates: as_enables"; \
	  echo "golden_x: free"; \
	  echo "clock: ['clk', 'smp_clk', 'ring_clk', 'tck']"; \
	  echo "control_rule: off"; \
	  echo "constants: {test_mode: 0}"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1200"; \
	} > $(1)/job.yaml
endef

equivalence-rtl-reference:
	rm -rf $(EQ_RTL_DIR)/reference
	mkdir -p $(EQ_RTL_DIR)/reference/source
	git archive $(RTL_REFERENCE) rtl design.json | tar -x -C $(EQ_RTL_DIR)/reference/source
	cd $(EQ_RTL_DIR)/reference/source && \
	  files=$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') && \
	  gatesyn $(CURDIR)/tools/synth.tcl plain $(abspath $(EQ_RTL_DIR)/reference) \
	  $(CURDIR)/constraints/func.sdc $$files > ../synth.log 2>&1 || { tail -30 ../synth.log; exit 1; }
	grep 'PROOF-001' $(EQ_RTL_DIR)/reference/synth.log

equivalence-rtl: equivalence-rtl-reference
	rm -rf $(EQ_RTL_DIR)/release $(EQ_RTL_DIR)/synth
	mkdir -p $(EQ_RTL_DIR)/synth
	gatesyn tools/synth.tcl plain $(EQ_RTL_DIR)/synth constraints/func.sdc $(RTL) \
	  > $(EQ_RTL_DIR)/synth/synth.log 2>&1 || { tail -30 $(EQ_RTL_DIR)/synth/synth.log; exit 1; }
	grep 'PROOF-001' $(EQ_RTL_DIR)/synth/synth.log
	$(call eq_rtl_job,$(EQ_RTL_DIR)/release,$(EQ_RTL_DIR)/synth/jackdaw.v)
	cd $$(realpath $(EQ_RTL_DIR)/release) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -E 'Verdict' eqcheck.log; exit $$status

# The proof must reject RTL whose filter trackers miss the end of the
# diagonal stream behind their gate. Any exit but 0 is a failure, and the
# log must name the registers and the gate.
EQ_RTL_CASE := $(EQ_RTL_DIR)/case

equivalence-rtl-case: equivalence-rtl-reference
	rm -rf $(EQ_RTL_CASE)
	mkdir -p $(EQ_RTL_CASE)/source $(EQ_RTL_CASE)/synth
	cp --parents $(RTL) $(EQ_RTL_CASE)/source
	patch -s -d $(EQ_RTL_CASE)/source -p1 < tests/cases/equivalence_rtl/tracker_gate.patch
	cd $(EQ_RTL_CASE)/source && gatesyn $(CURDIR)/tools/synth.tcl plain $(abspath $(EQ_RTL_CASE)/synth) \
	  $(CURDIR)/constraints/func.sdc $(RTL) > ../synth/synth.log 2>&1 || { tail -30 ../synth/synth.log; exit 1; }
	$(call eq_rtl_job,$(EQ_RTL_CASE)/job,$(EQ_RTL_CASE)/synth/jackdaw.v)
	cd $$(realpath $(EQ_RTL_CASE)/job) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -E 'Verdict' eqcheck.log; test $$status -ne 0
	grep -q 'points that differ.* u_core.u_cls.chosen' $(EQ_RTL_CASE)/job/eqcheck.log
	grep -q 'suspect: u_core.u_cls.u_gate_track' $(EQ_RTL_CASE)/job/eqcheck.log
