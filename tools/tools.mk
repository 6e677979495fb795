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
