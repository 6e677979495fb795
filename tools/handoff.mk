# ============================================================================
# handoff.mk   hand-off views of the final layout, on the router
# ============================================================================

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift

HANDOFF_RUN = $(PNR_ENV) HANDOFF_DIR=$(HANDOFF_DIR) $(PNR) -exit -no_splash -threads 4

HANDOFF_VIEWS := \
  $(HANDOFF_DIR)/jackdaw.gds \
  $(HANDOFF_DIR)/jackdaw.lef \
  $(HANDOFF_DIR)/jackdaw.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/jackdaw_$(corner).lib $(HANDOFF_DIR)/jackdaw_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/jackdaw_$(mode).sdc)

.PHONY: handoff

# Every view is read back in fresh sessions after it is built
handoff: $(HANDOFF_VIEWS)
	VIEW=readback_abstract $(HANDOFF_RUN) -log $(HANDOFF_DIR)/readback_abstract.log flow/handoff.tcl
	VIEW=readback_netlist $(HANDOFF_RUN) -log $(HANDOFF_DIR)/readback_netlist.log flow/handoff.tcl
	ls -l $(HANDOFF_VIEWS)

# ----------------------------------------------------------------------------
# Layout and constraints, as the flow holds them
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/jackdaw.gds: $(PNR_DIR)/final.gds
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
$(HANDOFF_DIR)/jackdaw.lef $(HANDOFF_DIR)/jackdaw.v &: $(PNR_DIR)/final.odb \
    flow/handoff.tcl flow/settings.tcl
	mkdir -p $(HANDOFF_DIR)
	VIEW=abstract $(HANDOFF_RUN) -log $(HANDOFF_DIR)/abstract.log flow/handoff.tcl \
	  || { rm -f $(HANDOFF_DIR)/jackdaw.lef $(HANDOFF_DIR)/jackdaw.v; exit 1; }

# One session for each corner, with that corner's libraries alone
$(HANDOFF_DIR)/jackdaw_%.lib $(HANDOFF_DIR)/jackdaw_%.spef: $(PNR_DIR)/final.odb $(SDC) \
    flow/handoff.tcl flow/settings.tcl
	mkdir -p $(HANDOFF_DIR)
	VIEW=corner CORNER=$* $(HANDOFF_RUN) -log $(HANDOFF_DIR)/corner_$*.log flow/handoff.tcl \
	  || { rm -f $(HANDOFF_DIR)/jackdaw_$*.lib $(HANDOFF_DIR)/jackdaw_$*.spef; exit 1; }
