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
RTL_REFERENCE ?= b14ae57
EQ_RTL_DIR    := $(BUILD)/equivalence_rtl

# Proof copy
#
# The candidate is a copy of the RTL in which every line
# `assign X = E;  // proof: F` takes F in place of E. The markers leave each
# root gate open on its load conditions alone, so the settle counters lose
# their only reader and synthesis removes them. They put the held groups
# back on the ungated clock, where the held_ assertions of the RTL stand in
# for the proof, and every macro clock pin on the ungated clock. A marker
# that does not parse, and a clock marker on any net but these two, stop
# the run. The second word names markers to leave as they are.
EQ_HELD_CLOCK  := gclk_held
EQ_MACRO_CLOCK := clk_macro

define EQ_PROOF_COPY
import re, sys
folder = sys.argv[1]
kept = sys.argv[2].split()
marker = re.compile(r"(\s*assign\s+([A-Za-z_]\w*)(?:\[[^\]=]*\])?\s*=\s*)[^;/]*?\s*;\s*//\s*proof:\s*([^;/\s][^;/]*?)\s*")
total = 0
left = 0
problems = 0
for name in sys.argv[3:]:
    lines = open(f"{folder}/{name}").read().split("\n")
    count = 0
    for number, line in enumerate(lines):
        if not re.search(r"//\s*proof:", line):
            continue
        match = marker.fullmatch(line)
        if not match:
            print(f"proof copy: {name}:{number + 1}: marker does not parse: {line.strip()}: FAIL")
            problems += 1
            continue
        if match[3] == "clk" and match[2] not in ("$(EQ_HELD_CLOCK)", "$(EQ_MACRO_CLOCK)"):
            print(f"proof copy: {name}:{number + 1}: clock marker on {match[2]}: FAIL")
            problems += 1
            continue
        if match[2] in kept:
            left += 1
            continue
        lines[number] = f"{match[1]}{match[3]};"
        count += 1
    if count:
        open(f"{folder}/{name}", "w").write("\n".join(lines))
        print(f"proof copy: {name}: {count} markers")
    total += count
print(f"proof copy: {total} markers in all, {left} left as they are")
sys.exit(1 if problems else 0)
endef
export EQ_PROOF_COPY

# Words: folder that holds a copy of the RTL, markers to leave
define eq_proof_markers
python3 -c "$$EQ_PROOF_COPY" $(1) '$(2)' $(RTL) || exit 1
endef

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

# Status copy mend
#
# The earlier releases let the ring's status copy take a bundle while
# CONTROL bit 0 holds the core in reset, so a toggle on its way at the reset
# loads the cleared bundle. The RTL blocks that take, and this is the one
# change of function since those releases. The reference is given the same
# term, so the proofs show the RTL equal to each release with the mend and
# nothing more. The line must be found exactly once.
EQ_STATUS_TAKE := else if (taken_sync && request_seen != status_acknowledge)
EQ_STATUS_MEND := else if (taken_sync \&\& !core_soft_reset \&\& request_seen != status_acknowledge)

# Word: folder that holds the reference RTL
define eq_reference_mend
test $$(grep -cF '$(EQ_STATUS_TAKE)' $(1)/rtl/ring_regs.sv) -eq 1 \
  || { echo "reference mend: no status take to mend in $(1)/rtl/ring_regs.sv: FAIL"; exit 1; }; \
sed -i 's/$(EQ_STATUS_TAKE)/$(EQ_STATUS_MEND)/' $(1)/rtl/ring_regs.sv; \
test $$(grep -c '!core_soft_reset' $(1)/rtl/ring_regs.sv) -eq 1 \
  || { echo "reference mend: status take not mended in $(1)/rtl/ring_regs.sv: FAIL"; exit 1; }; \
echo "reference mend: status take blocked by CONTROL bit 0 in $(1)/rtl/ring_regs.sv"
endef

equivalence-rtl-reference:
	rm -rf $(EQ_RTL_DIR)/reference
	mkdir -p $(EQ_RTL_DIR)/reference/source
	git archive $(RTL_REFERENCE) rtl design.json | tar -x -C $(EQ_RTL_DIR)/reference/source
	$(call eq_reference_mend,$(EQ_RTL_DIR)/reference/source)
	cd $(EQ_RTL_DIR)/reference/source && \
	  files=$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') && \
	  gatesyn $(CURDIR)/tools/synth.tcl plain $(abspath $(EQ_RTL_DIR)/reference) \
	  $(CURDIR)/constraints/func.sdc $$files > ../synth.log 2>&1 || { tail -30 ../synth.log; exit 1; }
	grep 'PROOF-001' $(EQ_RTL_DIR)/reference/synth.log

# Words: folder with a copy of the RTL in source/, the test that eqcheck's
# exit status must pass, and markers to leave. With markers left, the macro
# clocks are moved onto the ungated clock in the netlist instead. Applies the
# markers, synthesizes the copy and runs the job in job/.
define eq_rtl_proof
	$(call eq_proof_markers,$(1)/source,$(3))
	mkdir -p $(1)/synth
	cd $(1)/source && gatesyn $(CURDIR)/tools/synth.tcl plain $(abspath $(1)/synth) \
	  $(CURDIR)/constraints/func.sdc $(RTL) > ../synth/synth.log 2>&1 || { tail -30 ../synth/synth.log; exit 1; }
	grep 'PROOF-001' $(1)/synth/synth.log
	$(if $(3),python3 -c "$$EQ_MACRO_ENABLES" $(1)/synth/jackdaw.v $(1)/synth/enables.v)
	$(call eq_rtl_job,$(1)/job,$(1)/synth/$(if $(3),enables.v,jackdaw.v))
	cd $$(realpath $(1)/job) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -E 'Verdict' eqcheck.log; test $$status $(2)
endef

# Macro clock gates
#
# eqcheck compares a macro at its pins, where a gated clock pin differs,
# so the proof copy drives every macro from the ungated clock. Two more
# jobs show that this leaves the function unchanged. One keeps the macro
# gates of the RTL, and in its netlist moves each macro's clock pin above
# its gates and takes the AND of A_MEN and the gates' enables for A_MEN.
# That pin then matches the earlier release only if the gates pass every
# edge at which the macro is enabled. The other compares the kit's model
# of each macro (FUNCTIONAL) on the clock with the same model behind a
# clock gate opened by its A_MEN, and so shows that an edge with A_MEN low
# changes neither the array nor A_DOUT.
# Word: flat netlist, and the netlist to write
define EQ_MACRO_ENABLES
import re, sys
text = open(sys.argv[1]).read()
block = re.compile(r"^  (\S+) (\\\S+ |\S+) \(\n(.*?)\n  \);", re.M | re.S)
cells = []
for match in block.finditer(text):
    pins = {}
    for line in match[3].split("\n"):
        found = re.fullmatch(r"\.(\w+)\((.*)\)", line.strip().rstrip(","))
        if found:
            pins[found[1]] = found[2].strip()
    cells.append((match[1], match[2].strip(), pins, match.start(3), match.end(3)))
def net(name):
    return name + " " if name.startswith(chr(92)) else name
gates = {pins["GCLK"]: (name, pins) for cell, name, pins, *_ in cells if cell.startswith("sg13g2_slgcp")}
buffers = {pins["X"]: pins["A"] for cell, name, pins, *_ in cells if cell.startswith("sg13g2_buf")}

wires = []
added = []
edits = []
macros = [cell for cell in cells if cell[0].startswith("RM_IHPSG13_")]
gated = 0
for number, (cell, name, pins, start, end) in enumerate(macros):
    clock = pins["A_CLK"]
    chain = []
    while clock in gates or clock in buffers:
        if clock in buffers:
            clock = buffers[clock]
            continue
        chain.append(gates[clock])
        clock = gates[clock][1]["CLK"]
    if not chain:
        print(f"macro enables: {name.lstrip(chr(92))}: no gate")
        continue
    gated += 1
    print(f"macro enables: {name.lstrip(chr(92))}: {', '.join(gate.lstrip(chr(92)) for gate, _ in chain)}")
    enable = pins["A_MEN"]
    for step, (gate, gate_pins) in enumerate(chain):
        opened = f"proof_macro_open_{number}_{step}"
        joined = f"proof_macro_men_{number}_{step}"
        wires += [opened, joined]
        added.append(f"  sg13g2_or2_1 proof_macro_or_{number}_{step} (\n    .A({net(gate_pins['GATE'])}),\n    .B({net(gate_pins['SCE'])}),\n    .X({opened})\n  );")
        added.append(f"  sg13g2_and2_1 proof_macro_and_{number}_{step} (\n    .A({net(enable)}),\n    .B({opened}),\n    .X({joined})\n  );")
        enable = joined
    body = text[start:end]
    body = re.sub(r"\.A_CLK\([^)]*\)", lambda _: f".A_CLK({net(clock)})", body)
    body = re.sub(r"\.A_MEN\([^)]*\)", lambda _: f".A_MEN({enable})", body)
    edits.append((start, end, body))
for start, end, body in reversed(edits):
    text = text[:start] + body + text[end:]
first = block.search(text).start()
text = text[:first] + "".join(f"  wire {wire};\n" for wire in wires) + text[first:]
last = text.rindex("endmodule")
text = text[:last] + "\n".join(added) + "\n" + text[last:]
open(sys.argv[2], "w").write(text)
print(f"macro enables: {gated} of {len(macros)} macros behind gates")
endef
export EQ_MACRO_ENABLES

# Words: macro, job folder, enable of the gate, and the test that eqcheck's
# exit status must pass. The harness has the macro's ports and test_mode.
define eq_macro_model
	rm -rf $(2)
	mkdir -p $(2)/golden $(2)/candidate $(2)/job/in
	gatesyn ports --top $(1) -o $(2)/ports.json $(SRAM_SIM)/$(1).v > $(2)/ports.log 2>&1 || { cat $(2)/ports.log; exit 1; }
	python3 -c "$$EQ_MACRO_HARNESS" $(2)/ports.json $(1) '' > $(2)/golden/harness.sv
	python3 -c "$$EQ_MACRO_HARNESS" $(2)/ports.json $(1) '$(3)' > $(2)/candidate/harness.sv
	for side in golden candidate; do \
	  gatesyn tools/synth.tcl model $(2)/$$side constraints/func.sdc rtl/clock_gate.sv \
	    $(SRAM_SIM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_SIM)/$(1).v $(2)/$$side/harness.sv \
	    > $(2)/$$side/synth.log 2>&1 || { tail -30 $(2)/$$side/synth.log; exit 1; }; \
	  grep -q 'PROOF-001' $(2)/$$side/synth.log || exit 1; \
	done
	cp $(2)/golden/jackdaw.v $(2)/job/in/golden.v
	cp $(2)/candidate/jackdaw.v $(2)/job/in/jackdaw.v
	{ echo "input_paths: ['in/golden.v', 'in/jackdaw.v']"; \
	  echo "verilog_design1_top: 'jackdaw'"; \
	  echo "verilog_design2_top: 'jackdaw'"; \
	  echo "liberty_files: ['$(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib']"; \
	  echo "mode: replace"; \
	  echo "registers: paired"; \
	  echo "clock_gates: as_enables"; \
	  echo "golden_x: free"; \
	  echo "clock: ['A_CLK']"; \
	  echo "constants: {test_mode: 0}"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 600"; \
	} > $(2)/job/job.yaml
	cd $$(realpath $(2)/job) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -E 'Verdict' eqcheck.log | sed 's/^/$(1): /'; test $$status $(4)
endef

# Words: ports of the macro as gatesyn writes them, macro, and the enable
# of the gate in front of its clock pin, none for the golden. The test port
# is tied off as in the wrappers.
define EQ_MACRO_HARNESS
import json, sys
ports = json.load(open(sys.argv[1]))["modules"][sys.argv[2]]["ports"]
lines = ["  input  logic test_mode"]
ties = []
for name, port in ports.items():
    if name.startswith("A_BIST_"):
        ties.append(f".{name} ('0)")
        continue
    width = f"[{len(port['bits']) - 1}:0] " if len(port["bits"]) > 1 else ""
    lines.append(f"  {port['direction']:6} logic {width}{name}")
print("module jackdaw (\n" + ",\n".join(lines) + "\n);\n")
clock = "A_CLK"
if sys.argv[3]:
    clock = "gclk_macro"
    print("  logic gclk_macro;\n")
    print(f"  clock_gate u_gate_macro (\n    .clk     (A_CLK),\n    .en      ({sys.argv[3]}),")
    print("    .test_en (test_mode),\n    .gclk    (gclk_macro)\n  );\n")
print(f"  {sys.argv[2]} u_macro (\n    .A_CLK ({clock}),\n    " + ",\n    ".join(ties) + ",\n    .*\n  );\n\nendmodule")
endef
export EQ_MACRO_HARNESS

equivalence-rtl: equivalence-rtl-reference
	rm -rf $(EQ_RTL_DIR)/release $(EQ_RTL_DIR)/enables $(EQ_RTL_DIR)/model
	mkdir -p $(EQ_RTL_DIR)/release/source $(EQ_RTL_DIR)/enables/source
	cp --parents $(RTL) $(EQ_RTL_DIR)/release/source
	cp --parents $(RTL) $(EQ_RTL_DIR)/enables/source
	$(call eq_rtl_proof,$(EQ_RTL_DIR)/release,-eq 0)
	$(call eq_rtl_proof,$(EQ_RTL_DIR)/enables,-eq 0,$(EQ_MACRO_CLOCK))
	$(call eq_macro_model,RM_IHPSG13_1P_512x64_c2_bm_bist,$(EQ_RTL_DIR)/model/512x64,A_MEN,-eq 0)
	$(call eq_macro_model,RM_IHPSG13_1P_256x48_c2_bm_bist,$(EQ_RTL_DIR)/model/256x48,A_MEN,-eq 0)

# The proof must reject RTL whose filter trackers miss the end of the
# diagonal stream behind their leaf gate, with the registers and the gate
# named, and RTL whose classifier root gate misses the decision word, with
# the score registers named. The job with the macro gates in place must
# reject a rotation memory's macro gate that opens on writes alone, naming
# the macro enables, and the model job a gate opened by writes alone. Any
# exit but 0 is a failure.
EQ_RTL_CASE := $(EQ_RTL_DIR)/case

# Words: folder, patch of tests/cases/equivalence_rtl
define eq_rtl_case_source
	mkdir -p $(1)/source
	cp --parents $(RTL) $(1)/source
	patch -s -d $(1)/source -p1 < tests/cases/equivalence_rtl/$(2)
endef

equivalence-rtl-case: equivalence-rtl-reference
	rm -rf $(EQ_RTL_CASE)

# Leaf gate of the filter trackers
	$(call eq_rtl_case_source,$(EQ_RTL_CASE)/tracker,tracker_gate.patch)
	$(call eq_rtl_proof,$(EQ_RTL_CASE)/tracker,-ne 0)
	grep -q 'points that differ.* u_core.u_cls.chosen' $(EQ_RTL_CASE)/tracker/job/eqcheck.log
	grep -q 'suspect: u_core.u_cls.u_gate_track' $(EQ_RTL_CASE)/tracker/job/eqcheck.log

# Root gate of the classifier
	$(call eq_rtl_case_source,$(EQ_RTL_CASE)/unit,unit_gate.patch)
	$(call eq_rtl_proof,$(EQ_RTL_CASE)/unit,-ne 0)
	grep -q 'points that differ.* u_core.u_cls.score' $(EQ_RTL_CASE)/unit/job/eqcheck.log

# Macro gate of a rotation memory
	$(call eq_rtl_case_source,$(EQ_RTL_CASE)/macro,macro_gate.patch)
	$(call eq_rtl_proof,$(EQ_RTL_CASE)/macro,-ne 0,$(EQ_MACRO_CLOCK))
	grep -q 'points that differ.* u_core.u_rot.u_cov\[[0-7]\].u_mem.u_sram.u_macro.A_MEN' $(EQ_RTL_CASE)/macro/job/eqcheck.log

# Model of a macro behind a gate opened by writes
	$(call eq_macro_model,RM_IHPSG13_1P_512x64_c2_bm_bist,$(EQ_RTL_CASE)/model,A_MEN & A_WEN,-ne 0)
	grep -q 'points that differ.* u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r' $(EQ_RTL_CASE)/model/job/eqcheck.log
