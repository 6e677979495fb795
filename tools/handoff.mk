# ============================================================================
# handoff.mk   hand-off views of the final layout, and their read-back
# ============================================================================

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift

HANDOFF_THREADS ?= 4

# The layout folder whose final database the views come from
HANDOFF_LAYOUT ?= $(PNR_DIR)

HANDOFF_RUN = NETLIST=$(NETLIST) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) PNR_DIR=$(HANDOFF_LAYOUT) \
  HANDOFF_DIR=$(HANDOFF_DIR) $(PNR) -exit -no_splash -threads $(HANDOFF_THREADS)

HANDOFF_VIEWS := \
  $(HANDOFF_DIR)/jackdaw.gds \
  $(HANDOFF_DIR)/jackdaw.lef \
  $(HANDOFF_DIR)/jackdaw.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/jackdaw_$(corner).lib $(HANDOFF_DIR)/jackdaw_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/jackdaw_$(mode).sdc)

READBACK_DIR = $(HANDOFF_DIR)/readback

READBACKS = \
  $(READBACK_DIR)/gds.log \
  $(READBACK_DIR)/abstract.log \
  $(READBACK_DIR)/netlist.log \
  $(READBACK_DIR)/yosys.log \
  $(foreach corner,$(HANDOFF_CORNERS),$(READBACK_DIR)/liberty_$(corner).log) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(READBACK_DIR)/timing_$(mode)_$(corner).log))

.PHONY: handoff handoff-case

# No view is read back by the program that wrote it
handoff: $(HANDOFF_VIEWS) $(READBACKS)
	ls -l $(HANDOFF_VIEWS)
	grep -h -E '^(readback_gds|readback_netlist|abstract|model|netlist|timing)[: ]' $(READBACKS)

# ----------------------------------------------------------------------------
# Layout and constraints, as the flow holds them
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/jackdaw.gds: $(HANDOFF_LAYOUT)/final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  names = [cell.name for cell in layout.top_cells()]; print(sys.argv[1], "top cells", names); \
	  sys.exit(names != ["jackdaw"])' $@ || { rm -f $@; exit 1; }

$(HANDOFF_DIR)/jackdaw_%.sdc: constraints/%.sdc
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Abstract, netlist, parasitics and timing models
# ----------------------------------------------------------------------------

# The netlist keeps the bond pads that the final stage's own netlist leaves
# out, so that it matches the parasitics
$(HANDOFF_DIR)/jackdaw.lef $(HANDOFF_DIR)/jackdaw.v &: $(HANDOFF_LAYOUT)/final.odb \
    flow/handoff.tcl flow/settings.tcl
	mkdir -p $(HANDOFF_DIR)
	VIEW=abstract $(HANDOFF_RUN) -log $(HANDOFF_DIR)/abstract.log flow/handoff.tcl \
	  || { rm -f $(HANDOFF_DIR)/jackdaw.lef $(HANDOFF_DIR)/jackdaw.v; exit 1; }

# One session for each corner, with that corner's libraries alone
$(HANDOFF_DIR)/jackdaw_%.lib $(HANDOFF_DIR)/jackdaw_%.spef: $(HANDOFF_LAYOUT)/final.odb $(SDC) \
    flow/handoff.tcl flow/settings.tcl
	mkdir -p $(HANDOFF_DIR)
	VIEW=corner CORNER=$* $(HANDOFF_RUN) -log $(HANDOFF_DIR)/corner_$*.log flow/handoff.tcl \
	  || { rm -f $(HANDOFF_DIR)/jackdaw_$*.lib $(HANDOFF_DIR)/jackdaw_$*.spef; exit 1; }

# ----------------------------------------------------------------------------
# Read-back commands, each taking the hand-off folder and a log
# ----------------------------------------------------------------------------

# Magic, for the GDS. Magic reports a lost shape or cell on its output and
# goes on, so any error or warning line beyond its three routine notices
# fails the read.
MAGIC_RC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/magic/ihp-sg13g2.magicrc

readback_gds = GDS_FILE=$(1)/jackdaw.gds LEF_FILE=$(1)/jackdaw.lef \
  magic -dnull -noconsole -rcfile $(MAGIC_RC) scripts/readback_gds.tcl < /dev/null > $(2) 2>&1 \
  && ! grep -i -e error -e warning $(2) | grep -v -e 'not undoable' -e RLIMIT_NOFILE -e 'units rescaled'

# OpenROAD, for the abstract against the models, and the netlist's pads and
# scan cells ($(3) is the view of flow/handoff.tcl)
readback_openroad = VIEW=$(3) HANDOFF_DIR=$(1) \
  openroad -exit -no_splash -threads $(HANDOFF_THREADS) flow/handoff.tcl > $(2) 2>&1

# Yosys, for the netlist on the kit's cells and the ports of the models.
# Every warning is an error.
readback_yosys = HANDOFF_DIR=$(1) READBACK_DIR=$(1)/readback \
  yosys -e . -c scripts/readback_netlist.tcl > $(2) 2>&1

# OpenSTA, for the model of corner $(3), and for the netlist, parasitics and
# constraints of mode $(3) at corner $(4)
readback_liberty = CORNER=$(3) HANDOFF_DIR=$(1) READBACK_DIR=$(1)/readback \
  sta -no_init -no_splash -exit scripts/readback_liberty.tcl > $(2) 2>&1

readback_timing = MODE=$(3) CORNER=$(4) HANDOFF_DIR=$(1) \
  sta -no_init -no_splash -exit scripts/readback_timing.tcl > $(2) 2>&1

# ----------------------------------------------------------------------------
# Read-back of each view
# ----------------------------------------------------------------------------

$(READBACK_DIR)/gds.log: $(HANDOFF_DIR)/jackdaw.gds $(HANDOFF_DIR)/jackdaw.lef scripts/readback_gds.tcl
	mkdir -p $(READBACK_DIR)
	$(call readback_gds,$(HANDOFF_DIR),$@.part) || { tail -n 5 $@.part; exit 1; }
	mv $@.part $@

$(READBACK_DIR)/abstract.log: $(HANDOFF_DIR)/jackdaw.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/jackdaw_$(corner).lib) flow/handoff.tcl
	mkdir -p $(READBACK_DIR)
	$(call readback_openroad,$(HANDOFF_DIR),$@.part,readback_abstract) || { tail -n 5 $@.part; exit 1; }
	mv $@.part $@

$(READBACK_DIR)/netlist.log: $(HANDOFF_DIR)/jackdaw.v flow/handoff.tcl
	mkdir -p $(READBACK_DIR)
	$(call readback_openroad,$(HANDOFF_DIR),$@.part,readback_netlist) || { tail -n 5 $@.part; exit 1; }
	mv $@.part $@

$(READBACK_DIR)/yosys.log: $(HANDOFF_DIR)/jackdaw.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/jackdaw_$(corner).lib) scripts/readback_netlist.tcl
	mkdir -p $(READBACK_DIR)
	$(call readback_yosys,$(HANDOFF_DIR),$@.part) || { tail -n 5 $@.part; exit 1; }
	mv $@.part $@

$(READBACK_DIR)/liberty_%.log: $(HANDOFF_DIR)/jackdaw_%.lib $(HANDOFF_DIR)/jackdaw_func.sdc \
    scripts/readback_liberty.tcl
	mkdir -p $(READBACK_DIR)
	$(call readback_liberty,$(HANDOFF_DIR),$@.part,$*) || { tail -n 5 $@.part; exit 1; }
	mv $@.part $@

# The stem is the mode and the corner, as in func_slow
$(READBACK_DIR)/timing_%.log: $(HANDOFF_DIR)/jackdaw.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/jackdaw_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/jackdaw_$(mode).sdc) scripts/readback_timing.tcl
	mkdir -p $(READBACK_DIR)
	$(call readback_timing,$(HANDOFF_DIR),$@.part,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
	  || { tail -n 5 $@.part; exit 1; }
	mv $@.part $@

# ----------------------------------------------------------------------------
# Bad views, each of which its read-back must reject
# ----------------------------------------------------------------------------

HANDOFF_CASE_DIR = $(HANDOFF_DIR)/case

# $(1) names the case, and $(2) the view that is cut to half its size
handoff_case = rm -rf $(HANDOFF_CASE_DIR)/$(1) && mkdir -p $(HANDOFF_CASE_DIR)/$(1)/readback \
  && ln -s $(abspath $(HANDOFF_VIEWS)) $(HANDOFF_CASE_DIR)/$(1) && rm $(HANDOFF_CASE_DIR)/$(1)/$(2) \
  && head -c $$(( $$(stat -c %s $(HANDOFF_DIR)/$(2)) / 2 )) $(HANDOFF_DIR)/$(2) > $(HANDOFF_CASE_DIR)/$(1)/$(2)

# Each read-back must fail, and its log must say why. Besides the cut views,
# the functional constraints name a port that the design lacks, which must
# count as a lost object.
handoff-case: $(HANDOFF_VIEWS)
	$(call handoff_case,gds,jackdaw.gds)
	! { $(call readback_gds,$(HANDOFF_CASE_DIR)/gds,$(HANDOFF_CASE_DIR)/gds/gds.log); }
	grep -m 1 -i -e fail -e error $(HANDOFF_CASE_DIR)/gds/gds.log
	$(call handoff_case,lef,jackdaw.lef)
	! { $(call readback_openroad,$(HANDOFF_CASE_DIR)/lef,$(HANDOFF_CASE_DIR)/lef/abstract.log,readback_abstract); }
	grep -m 1 -i -e error $(HANDOFF_CASE_DIR)/lef/abstract.log
	$(call handoff_case,lib,jackdaw_slow.lib)
	! { $(call readback_liberty,$(HANDOFF_CASE_DIR)/lib,$(HANDOFF_CASE_DIR)/lib/liberty.log,slow); }
	grep -m 1 -i -e error $(HANDOFF_CASE_DIR)/lib/liberty.log
	! { $(call readback_openroad,$(HANDOFF_CASE_DIR)/lib,$(HANDOFF_CASE_DIR)/lib/abstract.log,readback_abstract); }
	grep -m 1 -i -e error $(HANDOFF_CASE_DIR)/lib/abstract.log
	! { $(call readback_yosys,$(HANDOFF_CASE_DIR)/lib,$(HANDOFF_CASE_DIR)/lib/yosys.log); }
	grep -m 1 -i -e error $(HANDOFF_CASE_DIR)/lib/yosys.log
	$(call handoff_case,netlist,jackdaw.v)
	! { $(call readback_openroad,$(HANDOFF_CASE_DIR)/netlist,$(HANDOFF_CASE_DIR)/netlist/netlist.log,readback_netlist); }
	grep -m 1 -i -e error $(HANDOFF_CASE_DIR)/netlist/netlist.log
	! { $(call readback_yosys,$(HANDOFF_CASE_DIR)/netlist,$(HANDOFF_CASE_DIR)/netlist/yosys.log); }
	grep -m 1 -i -e error $(HANDOFF_CASE_DIR)/netlist/yosys.log
	! { $(call readback_timing,$(HANDOFF_CASE_DIR)/netlist,$(HANDOFF_CASE_DIR)/netlist/timing.log,func,slow); }
	grep -m 1 -i -e error $(HANDOFF_CASE_DIR)/netlist/timing.log
	$(call handoff_case,spef,jackdaw_slow.spef)
	! { $(call readback_timing,$(HANDOFF_CASE_DIR)/spef,$(HANDOFF_CASE_DIR)/spef/timing.log,func,slow); }
	grep -m 1 -i -e error $(HANDOFF_CASE_DIR)/spef/timing.log
	$(call handoff_case,sdc,jackdaw_func.sdc)
	! { $(call readback_timing,$(HANDOFF_CASE_DIR)/sdc,$(HANDOFF_CASE_DIR)/sdc/timing.log,func,slow); }
	grep -m 1 -i -e error $(HANDOFF_CASE_DIR)/sdc/timing.log
	$(call handoff_case,port,jackdaw_func.sdc)
	sed 's/\[get_ports tdo\]/[get_ports tdo_pad]/' $(HANDOFF_DIR)/jackdaw_func.sdc > $(HANDOFF_CASE_DIR)/port/jackdaw_func.sdc
	! { $(call readback_timing,$(HANDOFF_CASE_DIR)/port,$(HANDOFF_CASE_DIR)/port/timing.log,func,slow); }
	grep -m 1 -i -e error $(HANDOFF_CASE_DIR)/port/timing.log
