# hand-off views of the routed block; the top Makefile includes this file after flow/flow.mk

HANDOFF ?= build/handoff
HANDOFF_MODES := full low shift
HANDOFF_CORNERS := SS FF

# the timing models are of the main mode
HANDOFF_MODE := full

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(FLOW_TOP),.lef .v .gds \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff handoff-clean

handoff: $(HANDOFF_VIEWS) handoff/pin_order.txt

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

# the main mode without the ports' driving cells, for the timing models
$(HANDOFF)/timing/$(FLOW_TOP)_$(HANDOFF_MODE).sdc: constraints/$(FLOW_TOP)_$(HANDOFF_MODE).sdc $(SDC_FILES) flow/handoff_sdc.tcl
	@tclsh flow/handoff_sdc.tcl $< $@ -no_driving_cells

# parasitics and timing model, one corner a session
$(HANDOFF)/$(FLOW_TOP)_%.lib $(HANDOFF)/$(FLOW_TOP)_%.spef &: $(B)/final.odb flow/handoff.tcl \
  $(HANDOFF)/timing/$(FLOW_TOP)_$(HANDOFF_MODE).sdc
	@echo "handoff: $(HANDOFF)/$(FLOW_TOP)_$*.lib $(HANDOFF)/$(FLOW_TOP)_$*.spef"
	@mkdir -p $(HANDOFF)/logs
	@FLOW_IN=$(B)/final.odb HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF)/timing/$(FLOW_TOP)_$(HANDOFF_MODE).sdc \
	  HANDOFF_SPEF=$(HANDOFF)/$(FLOW_TOP)_$*.spef.tmp HANDOFF_LIB=$(HANDOFF)/$(FLOW_TOP)_$*.lib.tmp \
	  $(call layout_cmd,flow/handoff.tcl,$(HANDOFF)/logs/timing_$*.log) > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/timing_$*.log; exit 1; }
	@grep -E '^timing model' $(HANDOFF)/logs/timing_$*.log
	@mv $(HANDOFF)/$(FLOW_TOP)_$*.spef.tmp $(HANDOFF)/$(FLOW_TOP)_$*.spef
	@mv $(HANDOFF)/$(FLOW_TOP)_$*.lib.tmp $(HANDOFF)/$(FLOW_TOP)_$*.lib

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
