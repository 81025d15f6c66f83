# hand-off views of the routed block; the top Makefile includes this file after flow/flow.mk

HANDOFF ?= build/handoff
HANDOFF_MODES := full low shift
HANDOFF_CORNERS := SS FF

# timing models of the two functional modes; SHIFT is the tester's
HANDOFF_TIMING_MODES := full low
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_TIMING_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

# the sign-off run whose reports go with the views
SIGNOFF_RUN ?= build/signoff/$(FLOW_TOP)

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(FLOW_TOP),.lef .v .gds \
  $(foreach model,$(HANDOFF_MODELS),_$(model).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff handoff-reports handoff-clean

handoff: $(HANDOFF_VIEWS) handoff/pin_order.txt handoff-reports

# abstract and netlist
$(HANDOFF)/$(FLOW_TOP).lef $(HANDOFF)/$(FLOW_TOP).v &: $(B)/final.odb flow/handoff.tcl
	@echo "handoff: $(HANDOFF)/$(FLOW_TOP).lef $(HANDOFF)/$(FLOW_TOP).v"
	@mkdir -p $(HANDOFF)/logs
	@FLOW_IN=$(B)/final.odb HANDOFF_LEF=$(HANDOFF)/$(FLOW_TOP).lef.tmp HANDOFF_NETLIST=$(HANDOFF)/$(FLOW_TOP).v.tmp \
	  $(call layout_cmd,flow/handoff.tcl,$(HANDOFF)/logs/abstract.log) > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/abstract.log; exit 1; }
	@grep -E '^abstract:' $(HANDOFF)/logs/abstract.log
	@mv $(HANDOFF)/$(FLOW_TOP).lef.tmp $(HANDOFF)/$(FLOW_TOP).lef
	@mv $(HANDOFF)/$(FLOW_TOP).v.tmp $(HANDOFF)/$(FLOW_TOP).v

# constraints of each mode as one file each
$(HANDOFF)/$(FLOW_TOP)_%.sdc: constraints/$(FLOW_TOP)_%.sdc $(SDC_FILES) flow/handoff_sdc.tcl
	@echo "handoff: $@"
	@tclsh flow/handoff_sdc.tcl $< $@

# each functional mode without the ports' driving cells, for the timing models
$(HANDOFF)/timing/$(FLOW_TOP)_%.sdc: constraints/$(FLOW_TOP)_%.sdc $(SDC_FILES) flow/handoff_sdc.tcl
	@tclsh flow/handoff_sdc.tcl $< $@ -no_driving_cells

# timing model of one mode at one corner, a session each, with the parasitics of that session's extraction
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_corner = $(lastword $(subst _, ,$(1)))

$(foreach model,$(HANDOFF_MODELS),$(HANDOFF)/$(FLOW_TOP)_$(model).lib): $(HANDOFF)/$(FLOW_TOP)_%.lib: \
  $(B)/final.odb flow/handoff.tcl $(foreach mode,$(HANDOFF_TIMING_MODES),$(HANDOFF)/timing/$(FLOW_TOP)_$(mode).sdc)
	@echo "handoff: $@"
	@mkdir -p $(HANDOFF)/logs
	@FLOW_IN=$(B)/final.odb HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_SDC=$(HANDOFF)/timing/$(FLOW_TOP)_$(call handoff_mode,$*).sdc HANDOFF_MODE=$(call handoff_mode,$*) \
	  HANDOFF_SPEF=$(HANDOFF)/timing/$(FLOW_TOP)_$*.spef HANDOFF_LIB=$@.tmp \
	  $(call layout_cmd,flow/handoff.tcl,$(HANDOFF)/logs/timing_$*.log) > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/timing_$*.log; exit 1; }
	@grep -E '^timing model' $(HANDOFF)/logs/timing_$*.log
	@mv $@.tmp $@

# parasitics of each corner, from the FULL session of that corner
$(HANDOFF)/$(FLOW_TOP)_%.spef: $(HANDOFF)/$(FLOW_TOP)_full_%.lib
	@echo "handoff: $@"
	@cp $(HANDOFF)/timing/$(FLOW_TOP)_full_$*.spef $@

# timing and IR reports of the sign-off run, and the clock report of the flow
handoff-reports: $(B)/reports/clock_final.rpt flow/handoff_reports.tcl
	@echo "handoff: $(HANDOFF)/reports"
	@tclsh flow/handoff_reports.tcl $(SIGNOFF_RUN) $(B)/reports/clock_final.rpt $(HANDOFF)/reports

# layout
$(HANDOFF)/$(FLOW_TOP).gds: $(B)/final.gds
	@echo "handoff: $@"
	@mkdir -p $(HANDOFF)
	@cp $< $@

# pin order of the routed block for the neighbours' floorplans, kept in the repository
handoff/pin_order.txt: $(B)/final.def scripts/pin_order.tcl
	@echo "handoff: $@"
	@tclsh scripts/pin_order.tcl $< $@

handoff-clean:
	rm -rf $(HANDOFF)
