# ============================================================================
# eco_checks.mk   patched design checks of the ECO, on gatesyn, eqcheck, Poppy
# ============================================================================

# The patched copy's design file names its files from the project root, as
# design.json does for the checkout
ECO_DESIGN := $(ECO_DIR)/design.json

eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_SRC)/patched scripts/eco_design.py
	python3 scripts/eco_design.py --source $(ECO_SRC) --output $@

.PHONY: eco-elaborate eco-patch-case eco-equivalence eco-equivalence-case

# ----------------------------------------------------------------------------
# Elaboration of the patched RTL and bench (Poppy)
# ----------------------------------------------------------------------------

ECO_ELABORATE_DIR := $(ECO_DIR)/elaborate
ECO_LINT          := poppy sim --lint-only +define+FUNCTIONAL -nospecify

eco_field = $(shell python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print($(1))')

# The RTL alone under its top, then the bench with the reference model
eco-elaborate: eco-src
	mkdir -p $(ECO_ELABORATE_DIR)
	printf '%s\n' $(CHECK_MODELS) $(call eco_field," ".join(d["files"])) > $(ECO_ELABORATE_DIR)/rtl.f
	printf '%s\n' $(CHECK_MODELS) $(call eco_field," ".join(d["files"] + d["bench"]["files"])) \
	  > $(ECO_ELABORATE_DIR)/bench.f
	$(ECO_LINT) -f $(ECO_ELABORATE_DIR)/rtl.f --top $(call eco_field,d["top"]) \
	  > $(ECO_ELABORATE_DIR)/rtl.log 2>&1 || { cat $(ECO_ELABORATE_DIR)/rtl.log; exit 1; }
	$(ECO_LINT) -f $(ECO_ELABORATE_DIR)/bench.f --top $(call eco_field,d["bench"]["top"]) \
	  > $(ECO_ELABORATE_DIR)/bench.log 2>&1 || { cat $(ECO_ELABORATE_DIR)/bench.log; exit 1; }
	@echo "eco-elaborate: the patched RTL and bench elaborate"

# The CI step must refuse a patch made against other sources, and a patch
# that applies but reads a name that the RTL lacks
ECO_PATCH_CASE := tests/cases/eco_patch

eco-patch-case:
	mkdir -p $(ECO_DIR)/case
	for fault in stale_context undeclared_name; do \
	  $(MAKE) --no-print-directory eco-patch ECO_DIR=$(ECO_DIR)/case/$$fault \
	    ECO_PATCHES=$(ECO_PATCH_CASE)/$$fault.patch > $(ECO_DIR)/case/$$fault.log 2>&1; \
	  status=$$?; \
	  tail -n 3 $(ECO_DIR)/case/$$fault.log; \
	  test $$status -ne 0 || { echo "eco-patch passed the $$fault patch"; exit 1; }; \
	done
	grep -q "Hunk #1 FAILED at 47" $(ECO_DIR)/case/stale_context.log
	grep -q "ring_regs.sv:106: error: capability is not declared" $(ECO_DIR)/case/undeclared_name.log

# ----------------------------------------------------------------------------
# Equivalence of the release RTL with the patched RTL (gatesyn, eqcheck)
# ----------------------------------------------------------------------------

ECO_EQ_DIR    := $(ECO_DIR)/equivalence
ECO_REGISTERS ?= eco/changed_registers.txt

# Points of the report that differ, one a line, named as registers where
# they are registers. Registers of one version alone count too, clock gates
# aside, since the job takes those for enables. A list that is cut short,
# an undecided point or a comparison that left points out is no answer.
# The verdict goes to the file named second.
define ECO_EQ_POINTS
import json, re, sys
report = json.load(open(sys.argv[1]))
comparison = report.get("comparison") or {}
diagnosis = report.get("diagnosis") or {}
def register(name):
    return re.sub(r"\$$_\w+_(:\w+)?$$", "", name)
names = {register(point["golden"]) for point in comparison.get("differences", [])}
names |= {register(point["golden"]) for point in diagnosis.get("failing", [])}
names |= {register(entry["register"]) for entry in diagnosis.get("unmatched", [])
          if not entry["cause"].startswith("gate:")}
problems = []
if report["verdict"] not in ("EQUIVALENT", "NOT-EQUIVALENT") and not diagnosis.get("failing"):
    problems.append(f"no answer: {report.get('why')}")
if report["verdict"] == "NOT-EQUIVALENT" and \
        comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
    problems.append(f"{comparison.get('compare_points_compared')} of "
                    f"{comparison.get('compare_points_comparable')} points were compared")
if comparison.get("differences_truncated"):
    problems.append("the list of differences is cut short")
if diagnosis.get("failing_found", 0) > len(diagnosis.get("failing", [])):
    problems.append(f"the report lists {len(diagnosis['failing'])} of {diagnosis['failing_found']} points that differ")
if diagnosis.get("undecided"):
    problems.append(f"{diagnosis['undecided']} points are undecided")
open(sys.argv[2], "w").write(report["verdict"] + "\n")
if names:
    print("\n".join(sorted(names)))
for problem in problems:
    print(f"eco-equivalence: {problem}: FAIL", file=sys.stderr)
sys.exit(1 if problems else 0)
endef
export ECO_EQ_POINTS

# Union of the lists of the files compared alone, written beside them. The
# full comparison must differ, and each register on its list must differ
# in some file alone.
define ECO_EQ_UNION
import pathlib, sys
folder = pathlib.Path(sys.argv[1])
def comparison(job):
    return (job / "verdict.txt").read_text().strip(), (job / "registers.txt").read_text().split()
problems = []

verdict, full = comparison(folder / "job")
print(f"full comparison: {verdict}, registers that differ: {len(full)}")
if verdict != "NOT-EQUIVALENT":
    problems.append(f"the full comparison is {verdict}")

union = set()
files = (folder / "files.txt").read_text().split()
if not files:
    problems.append("no RTL file of the patched copy differs from the release")
for file in files:
    verdict, registers = comparison(folder / "files" / pathlib.Path(file).stem / "job")
    if registers:
        print(f"{file} alone: {verdict}, registers that differ: {len(registers)}")
        print("\n".join(f"  {name}" for name in registers))
    else:
        print(f"{file} alone: {verdict}, contributes nothing")
    union |= set(registers)

for name in sorted(union - set(full)):
    print(f"differs alone but not on the full comparison's list: {name}")
for name in sorted(set(full) - union):
    problems.append(f"{name} differs in the full comparison but in no file alone")
(folder / "registers.txt").write_text("".join(f"{name}\n" for name in sorted(union)))
print(f"registers that differ, union of the files: {len(union)}")
print("\n".join(f"  {name}" for name in sorted(union)))
print("eco-equivalence: the split into files is complete only where the changes of different "
      "files never meet in one register. A file with two independent changes can still hide "
      "one of them, so each file's own list is printed above for review.")
for problem in problems:
    print(f"eco-equivalence: {problem}: FAIL")
sys.exit(1 if problems else 0)
endef
export ECO_EQ_UNION

# Words: list of intended registers, folder of the registers that differ.
# Each register on one list alone is named.
define eco_compare
test -f $(1) || { echo "eco-equivalence: $(1) is missing: FAIL"; exit 1; }; \
grep -v -e '^#' -e '^ *$$' $(1) | LC_ALL=C sort -u > $(2)/intended.txt; \
diff $(2)/intended.txt $(2)/registers.txt > $(2)/unintended.txt; \
status=$$?; \
sed -n 's/^> /  differs but is not listed: /p; s/^< /  listed but does not differ: /p' $(2)/unintended.txt; \
test $$status -eq 0 && echo "eco-equivalence: the registers that differ are those of $(1)"
endef

# Words: folder that holds design.json and its RTL, output folder, both
# absolute
define eco_eq_synth
(cd $(1) && files=$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') && \
  gatesyn $(CURDIR)/tools/synth.tcl plain $(2) $(CURDIR)/constraints/func.sdc $$files > $(2)/synth.log 2>&1) \
  || { tail -30 $(2)/synth.log; exit 1; }; \
grep 'PROOF-001' $(2)/synth.log || exit 1
endef

# Word: job folder. Exit 2 is read too, because eqcheck ends with it where
# a register of one version has no partner.
define eco_eq_run
(cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; grep -E 'Verdict' eqcheck.log; test $$status -le 2) || exit 1; \
python3 -c "$$ECO_EQ_POINTS" $(1)/eqcheck_report.json $(1)/verdict.txt > $(1)/registers.txt || exit 1
endef

# Both RTL versions are synthesized with the clock gates of their RTL alone,
# as in the proof against an earlier release. eqcheck lists only the points
# that differ under the first witness it finds, so a second, independent
# change can be left off its list. Each RTL file that the patch changes is
# therefore also compared alone: the release RTL with just that file
# patched, against the release, in the full comparison's job. The union of
# these lists must hold the full comparison's list and equal the committed
# list. The split is complete only where the changes of different files
# never meet in one register, and a file with two independent changes can
# still hide one, so the target prints each file's own list.
eco-equivalence: eco-src
	rm -rf $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/release $(ECO_EQ_DIR)/patched $(ECO_EQ_DIR)/files
	$(call eco_eq_synth,$(CURDIR),$(abspath $(ECO_EQ_DIR)/release))
	$(call eco_eq_synth,$(abspath $(ECO_SRC)),$(abspath $(ECO_EQ_DIR)/patched))

# Full comparison
	$(call eq_rtl_job,$(ECO_EQ_DIR)/job,$(ECO_EQ_DIR)/patched/jackdaw.v,$(ECO_EQ_DIR)/release/jackdaw.v)
	echo "max_reported_differences: 100000" >> $(ECO_EQ_DIR)/job/job.yaml
	$(call eco_eq_run,$(ECO_EQ_DIR)/job)

# RTL files that the patch changes
	python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["files"] != json.load(open(sys.argv[2]))["files"])' \
	  design.json $(ECO_SRC)/design.json \
	  || { echo "eco-equivalence: the patch changes the list of RTL files, which the split into files cannot follow: FAIL"; exit 1; }
	for file in $(RTL); do cmp -s $$file $(ECO_SRC)/$$file || echo $$file; done > $(ECO_EQ_DIR)/files.txt

# Each file alone
	set -e; for file in $$(cat $(ECO_EQ_DIR)/files.txt); do \
	  echo "comparing $$file alone"; \
	  one=$(abspath $(ECO_EQ_DIR))/files/$$(basename $$file .sv); \
	  mkdir -p $$one/source $$one/synth $$one/job/in; \
	  cp -r rtl design.json $$one/source; \
	  cp $(ECO_SRC)/$$file $$one/source/$$file; \
	  $(call eco_eq_synth,$$one/source,$$one/synth); \
	  cp $(ECO_EQ_DIR)/job/job.yaml $$one/job; \
	  cp $(ECO_EQ_DIR)/job/in/golden.v $(ECO_EQ_DIR)/job/in/pads.lib $$one/job/in; \
	  cp $$one/synth/jackdaw.v $$one/job/in; \
	  $(call eco_eq_run,$$one/job); \
	done

# Union against the committed list
	python3 -c "$$ECO_EQ_UNION" $(ECO_EQ_DIR)
	$(call eco_compare,$(ECO_REGISTERS),$(ECO_EQ_DIR))

# The comparison must reject a list that names a register which kept its
# function and leaves out one that differs
ECO_EQ_CASE := tests/cases/eco_equivalence

eco-equivalence-case:
	rm -rf $(ECO_EQ_DIR)/case
	mkdir -p $(ECO_EQ_DIR)/case
	cp $(ECO_EQ_CASE)/registers.txt $(ECO_EQ_DIR)/case/registers.txt
	($(call eco_compare,$(ECO_EQ_CASE)/wrong_list.txt,$(ECO_EQ_DIR)/case)) > $(ECO_EQ_DIR)/case/verdict.txt; \
	  status=$$?; cat $(ECO_EQ_DIR)/case/verdict.txt; test $$status -ne 0
	grep -q "differs but is not listed: u_core.u_rot.u_seq.entry_coef\[3\]" $(ECO_EQ_DIR)/case/verdict.txt
	grep -q "listed but does not differ: u_core.u_rot.u_seq.entry_coef\[4\]" $(ECO_EQ_DIR)/case/verdict.txt
