# ============================================================================
# equivalence.mk   step budget RTL against release 1.3 (gatesyn, eqcheck)
# ============================================================================

.PHONY: equivalence-budget equivalence-budget-case equivalence-budget-reference

# With a reset budget of 0 the engine never rests, so the RTL must then
# match release 1.3 in every register but the new ones, with every clock
# gate taken as the load enable of its registers. BUDGET_REFERENCE names the
# commit of release 1.3, whose RTL is taken from git.
BUDGET_REFERENCE  ?= d3cc15a
EQ_BUDGET_DIR     := $(BUILD)/equivalence_budget
EQ_BUDGET_SYNTH   ?= $(CURDIR)/tools/synth.tcl
EQ_BUDGET_THREADS ?= 4

# ----------------------------------------------------------------------------
# Sources and netlists
# ----------------------------------------------------------------------------

# Words: folder for the copy. The reset budget is set in the core alone,
# which passes it down to the ring. The copy is also a proof copy, as in
# equivalence-rtl, so that the settle counters go and the held groups and
# macros run on the ungated clock.
define eq_budget_source
rm -rf $(1); \
mkdir -p $(1); \
cp --parents $(RTL) design.json $(1); \
sed -i 's/^\( *parameter int BUDGET_DEFAULT *= *\)[0-9][0-9]*/\10/' $(1)/rtl/jackdaw_core.sv; \
test $$(grep -c '^ *parameter int BUDGET_DEFAULT *= *0$$' $(1)/rtl/jackdaw_core.sv) -eq 1 \
  || { echo "equivalence-budget: no reset budget to set in $(1)/rtl/jackdaw_core.sv: FAIL"; exit 1; }; \
$(call eq_proof_markers,$(1))
endef

# Words: folder that holds design.json and its RTL, output folder, both
# absolute. Both releases keep the clock gates of their RTL alone.
define eq_budget_synth
mkdir -p $(2); \
(cd $(1) && files=$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') && \
  gatesyn $(EQ_BUDGET_SYNTH) plain $(2) $(CURDIR)/constraints/func.sdc $$files > $(2)/synth.log 2>&1) \
  || { tail -30 $(2)/synth.log; exit 1; }; \
grep 'PROOF-001' $(2)/synth.log || exit 1
endef

equivalence-budget-reference:
	rm -rf $(EQ_BUDGET_DIR)/reference
	mkdir -p $(EQ_BUDGET_DIR)/reference/source
	git archive $(BUDGET_REFERENCE) rtl design.json | tar -x -C $(EQ_BUDGET_DIR)/reference/source
	$(call eq_reference_mend,$(EQ_BUDGET_DIR)/reference/source)
	$(call eq_budget_synth,$(abspath $(EQ_BUDGET_DIR)/reference/source),$(abspath $(EQ_BUDGET_DIR)/reference))

# ----------------------------------------------------------------------------
# Comparisons
# ----------------------------------------------------------------------------

# The ring can write BUDGET, and eqcheck holds top inputs alone, so no job
# can keep the budget at 0. Two jobs therefore run on one pair of netlists.
# The register by register job stops where a register rests on one without
# partner, and must name exactly the new registers. Its list also holds
# every clock gate, which outgrows eqcheck's default length of the list
# once the root gates are in, so the job asks for the whole list. The job
# from reset frees the registers, and its first difference must be a ring
# read of CAPABILITY at ring_dout. Every register of release 1.3 that it
# finds different must differ only with the allowance spent, which a budget
# of 0 never reaches. That search is cut short by time and lists only part
# of them, and the verdict says how many go unjudged.
define EQ_BUDGET_NEW
u_core.u_ring.u_regs.budget[0:7]
u_core.u_ring.u_regs.config_bundle[156:163]
u_core.u_ring.u_regs.status[158:166]
u_core.u_ring.u_core.cfg_budget[0:7]
u_core.u_ring.u_core.status_bundle[158:166]
u_core.u_ring.u_core.rests[0:7]
u_core.u_ring.u_core.rest_seen
u_core.u_cov.job_budget[0:7]
u_core.u_rot.u_seq.left[0:18]
u_core.u_rot.u_seq.limited
u_core.u_rot.u_seq.spent
endef
export EQ_BUDGET_NEW

EQ_BUDGET_SPENT := u_core.u_rot.u_seq.spent

# Word: folder with the jobs paired and reset. Prints both lists and
# every problem, and fails on any problem.
define EQ_BUDGET_JUDGE
import json, os, re, sys
folder = sys.argv[1]
spent = sys.argv[2]
def bits(line):
    match = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", line)
    if not match:
        return [line]
    return [f"{match[1]}[{n}]" for n in range(int(match[2]), int(match[3]) + 1)]
def register(name):
    return re.sub(r"\$$_\w+_(:\w+)?$$", "", name)
expected = {bit for line in os.environ["EQ_BUDGET_NEW"].split() for bit in bits(line)}
problems = []

report = json.load(open(f"{folder}/paired/eqcheck_report.json"))
diagnosis = report.get("diagnosis") or {}
alone = {register(entry["register"]) for entry in diagnosis.get("unmatched", [])
         if not entry["cause"].startswith("gate:")}
print(f"register by register: {report['verdict']} (exit {report['exit_code']}): {report.get('why')}")
print(f"registers without partner: {len(alone)}")
for note in diagnosis.get("notes", []):
    print(f"  {note}")
if report["exit_code"] != 2 or not report.get("why", "").startswith("registers do not pair one to one"):
    problems.append("the register by register job did not stop at registers without partner")
if any(note.endswith("registers have no partner") for note in diagnosis.get("notes", [])):
    problems.append("the list of registers without partner is cut short")
for name in sorted(alone - expected):
    problems.append(f"{name} has no partner but is not a new register")
for name in sorted(expected - alone):
    problems.append(f"{name} is a new register that the job did not report")

report = json.load(open(f"{folder}/reset/eqcheck_report.json"))
comparison = report.get("comparison") or {}
diagnosis = report.get("diagnosis") or {}
outputs = sorted({point["golden"] for point in comparison.get("differences", [])})
print(f"from reset: {report['verdict']} (exit {report['exit_code']}): {report.get('why')}")
print(f"outputs that differ: {', '.join(outputs) or 'none'}")
if report["exit_code"] != 1 or outputs != ["ring_dout"]:
    problems.append("the job from reset found no difference at ring_dout alone")

# First frame of the witness, from ring_din at the rising edges of ring_clk
frame = ""
if os.path.exists(f"{folder}/reset/diff.vcd"):
    codes, scope, values, bits_in = {}, [], {}, []
    with open(f"{folder}/reset/diff.vcd") as trace:
        for line in trace:
            words = line.split()
            if not words:
                continue
            if words[0] == "$$scope":
                scope.append(words[2])
            elif words[0] == "$$upscope":
                scope.pop()
            elif words[0] == "$$var" and scope == ["candidate"] and words[4] in ("ring_clk", "ring_din"):
                codes[words[3]] = words[4]
            elif words[0][0] in "01xz" and words[0][1:] in codes:
                name = codes[words[0][1:]]
                if name == "ring_clk" and words[0][0] == "1" and values.get("ring_clk") != "1":
                    bits_in.append(values.get("ring_din", "x"))
                values[name] = words[0][0]
    stream = "".join(bits_in)
    if "1" in stream and len(stream) >= stream.index("1") + 16:
        frame = stream[stream.index("1"):stream.index("1") + 16]
if len(frame) == 16 and "x" not in frame:
    print(f"first frame of the witness: {'write' if frame[5] == '1' else 'read'} of address 0x{int(frame[8:16], 2):02X}")
if frame[1:16] != "0" * 15:
    problems.append("the first difference is not a ring read of CAPABILITY")
failing = diagnosis.get("failing", [])
print(f"registers that differ: {diagnosis.get('failing_found', 0)} found, {len(failing)} listed")
if diagnosis.get("open"):
    print(f"note: the search of the registers that differ stopped with {len(diagnosis['open'])} points open, which go unjudged")
if diagnosis.get("failing_found", 0) > len(failing):
    print(f"note: {diagnosis['failing_found'] - len(failing)} registers that differ are not listed, and go unjudged")
groups = {}
for point in failing:
    name = register(point["golden"])
    groups.setdefault(re.sub(r"\[\d+\]$$", "", name), []).append(name)
    held = [value for leaf, value in point.get("leaves", {}).items() if leaf.startswith(spent + "$$")]
    if held != [1]:
        problems.append(f"{name} differs without the allowance spent")
for group in sorted(groups):
    print(f"  {group}: {len(groups[group])} bits")
alone = {register(entry["register"]) for entry in diagnosis.get("unmatched", [])
         if not entry["cause"].startswith("gate:")}
for name in sorted(alone ^ expected):
    problems.append(f"{name} is on one of the reset job's list of new registers and the expected list alone")

for problem in problems:
    print(f"equivalence-budget: {problem}: FAIL")
sys.exit(1 if problems else 0)
endef
export EQ_BUDGET_JUDGE

# Words: candidate netlist, folder for the jobs. Exit 1 and 2 are read too,
# because the jobs end with them here.
define eq_budget_jobs
	$(call eq_rtl_job,$(2)/paired,$(1),$(EQ_BUDGET_DIR)/reference/jackdaw.v)
	sed -i 's/^threads: .*/threads: $(EQ_BUDGET_THREADS)/' $(2)/paired/job.yaml
	echo "max_reported_differences: 100000" >> $(2)/paired/job.yaml
	mkdir -p $(2)/reset
	cp -r $(2)/paired/in $(2)/reset
	sed -e '/^registers: /d' -e '/^max_reported_differences: /d' -e 's/^mode: .*/mode: reset/' \
	  $(2)/paired/job.yaml > $(2)/reset/job.yaml
	{ echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "max_reported_differences: 100000"; \
	  echo "trace_vcd: diff.vcd"; \
	} >> $(2)/reset/job.yaml
	for job in paired reset; do \
	  (cd $$(realpath $(2)/$$job) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; echo "$$job: eqcheck exit $$status"; grep -E 'Verdict' eqcheck.log; test $$status -le 2) || exit 1; \
	done
endef

# Word: folder for the jobs
define eq_budget_judge
python3 -c "$$EQ_BUDGET_JUDGE" $(1) $(EQ_BUDGET_SPENT) > $(1)/verdict.txt; status=$$?; cat $(1)/verdict.txt; test $$status -eq 0
endef

equivalence-budget: equivalence-budget-reference
	rm -rf $(EQ_BUDGET_DIR)/candidate $(EQ_BUDGET_DIR)/job
	$(call eq_budget_source,$(EQ_BUDGET_DIR)/candidate/source)
	$(call eq_budget_synth,$(abspath $(EQ_BUDGET_DIR)/candidate/source),$(abspath $(EQ_BUDGET_DIR)/candidate))
	$(call eq_budget_jobs,$(EQ_BUDGET_DIR)/candidate/jackdaw.v,$(EQ_BUDGET_DIR)/job)
	$(call eq_budget_judge,$(EQ_BUDGET_DIR)/job)

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# The comparison must reject a copy that still reads version 3, where the
# job from reset finds no output that differs, and a copy whose sequencer
# loads the allowance at a job end from the core snapshot, which leaves the
# budget of the job's own snapshot unread. The verdict must name each fault.
EQ_BUDGET_CASE := $(EQ_BUDGET_DIR)/case

equivalence-budget-case: equivalence-budget-reference
	rm -rf $(EQ_BUDGET_CASE)

# Version 3
	$(call eq_budget_source,$(EQ_BUDGET_CASE)/version/source)
	sed -i "s/CAPABILITY = {8'd4,/CAPABILITY = {8'd3,/" $(EQ_BUDGET_CASE)/version/source/rtl/ring_regs.sv
	grep -q "CAPABILITY = {8'd3," $(EQ_BUDGET_CASE)/version/source/rtl/ring_regs.sv
	$(call eq_budget_synth,$(abspath $(EQ_BUDGET_CASE)/version/source),$(abspath $(EQ_BUDGET_CASE)/version))
	$(call eq_budget_jobs,$(EQ_BUDGET_CASE)/version/jackdaw.v,$(EQ_BUDGET_CASE)/version/job)
	if $(call eq_budget_judge,$(EQ_BUDGET_CASE)/version/job); then echo "equivalence-budget passed the copy of version 3"; exit 1; fi
	grep -q "the job from reset found no difference at ring_dout alone: FAIL" $(EQ_BUDGET_CASE)/version/job/verdict.txt

# Allowance from the core snapshot
	$(call eq_budget_source,$(EQ_BUDGET_CASE)/snapshot/source)
	sed -i 's/\.job_budget (job_budget),/.job_budget (cfg_budget),/' $(EQ_BUDGET_CASE)/snapshot/source/rtl/jackdaw_core.sv
	grep -q '\.job_budget (cfg_budget),' $(EQ_BUDGET_CASE)/snapshot/source/rtl/jackdaw_core.sv
	$(call eq_budget_synth,$(abspath $(EQ_BUDGET_CASE)/snapshot/source),$(abspath $(EQ_BUDGET_CASE)/snapshot))
	$(call eq_budget_jobs,$(EQ_BUDGET_CASE)/snapshot/jackdaw.v,$(EQ_BUDGET_CASE)/snapshot/job)
	if $(call eq_budget_judge,$(EQ_BUDGET_CASE)/snapshot/job); then echo "equivalence-budget passed the copy that loads from the core snapshot"; exit 1; fi
	grep -q "u_core.u_cov.job_budget\[0\] is a new register that the job did not report: FAIL" $(EQ_BUDGET_CASE)/snapshot/job/verdict.txt
