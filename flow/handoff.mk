# hand-off views of the routed block; the top Makefile includes this file after flow/flow.mk

HANDOFF ?= build/handoff
HANDOFF_MODES := full low shift
HANDOFF_CORNERS := SS FF

# both speed grades come from the one layout: each has its own constraints and timing models, named as its
# sign-off configuration, and they share the abstract, netlist, layout, parasitics and pin order
HANDOFF_GRADES := heliotrope_sce heliotrope_sce_1300

# timing models of the two functional modes; SHIFT is the tester's
HANDOFF_TIMING_MODES := full low

# the sign-off run whose reports go with the views
SIGNOFF_RUN ?= build/signoff/$(FLOW_TOP)

handoff_each = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(1),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(grade)_$(mode)_$(corner)$(2))))
HANDOFF_SDCS := $(call handoff_each,$(HANDOFF_MODES),.sdc)
HANDOFF_LIBS := $(call handoff_each,$(HANDOFF_TIMING_MODES),.lib)

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(FLOW_TOP),.lef .v .gds $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef)) \
  $(HANDOFF_LIBS) $(HANDOFF_SDCS)

# pin order of each edge that has a neighbour
HANDOFF_PIN_ORDER := $(foreach edge,north south west,$(HANDOFF)/pin_order_$(edge).txt)

# views kept in the repository under handoff/, and the manifest of every view
HANDOFF_COMMITTED := $(HANDOFF)/$(FLOW_TOP).lef $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_PIN_ORDER)
HANDOFF_MANIFEST := $(HANDOFF)/MANIFEST

.PHONY: handoff handoff-reports handoff-clean handoff-check-sdc handoff-check-models handoff-commit \
  handoff-check-pins handoff-check-manifest

handoff: $(HANDOFF_VIEWS) $(HANDOFF_PIN_ORDER) $(HANDOFF_MANIFEST) handoff-reports

# abstract and netlist
$(HANDOFF)/$(FLOW_TOP).lef $(HANDOFF)/$(FLOW_TOP).v &: $(BLOCK).odb flow/handoff.tcl
	@echo "handoff: $(HANDOFF)/$(FLOW_TOP).lef $(HANDOFF)/$(FLOW_TOP).v"
	@mkdir -p $(HANDOFF)/logs
	@FLOW_IN=$(BLOCK).odb HANDOFF_LEF=$(HANDOFF)/$(FLOW_TOP).lef.tmp HANDOFF_NETLIST=$(HANDOFF)/$(FLOW_TOP).v.tmp \
	  $(call layout_cmd,flow/handoff.tcl,$(HANDOFF)/logs/abstract.log) > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/abstract.log; exit 1; }
	@grep -E '^abstract:' $(HANDOFF)/logs/abstract.log
	@mv $(HANDOFF)/$(FLOW_TOP).lef.tmp $(HANDOFF)/$(FLOW_TOP).lef
	@mv $(HANDOFF)/$(FLOW_TOP).v.tmp $(HANDOFF)/$(FLOW_TOP).v

# parasitics of each corner: the flow's extraction of the routed DEF, with sign-off's engine and settings; the
# kit has one set of extraction rules, so both corners get the same wires. The header's date is left empty, so
# that one layout always gives the same file.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(FLOW_TOP)_$(corner).spef): $(HANDOFF)/$(FLOW_TOP)_%.spef: $(BLOCK).spef
	@echo "handoff: $@"
	@mkdir -p $(HANDOFF)
	@sed '1,10s/^\*DATE ".*"$$/*DATE ""/' $< > $@.tmp && grep -q '^\*DATE ""$$' $@.tmp && mv $@.tmp $@

# constraints of each grade, mode and corner as plain SDC, with the port budgets that the mode's files take from
# the sign-off helper measured on the hand-off netlist and parasitics; the copy for the timing models leaves out
# the ports' driving cells
define handoff_sdc_rule
$(HANDOFF)/$(1)_$(2)_$(3).sdc $(HANDOFF)/timing/$(1)_$(2)_$(3).sdc &: constraints/$(1)_$(2).sdc \
  $(SDC_FILES) flow/handoff_sdc.tcl $(HANDOFF)/$(FLOW_TOP).v $(HANDOFF)/$(FLOW_TOP)_$(3).spef
	@echo "handoff: $(HANDOFF)/$(1)_$(2)_$(3).sdc"
	@mkdir -p $(HANDOFF)/logs $(HANDOFF)/timing
	@HANDOFF_CORNER=$(3) HANDOFF_MODE_SDC=constraints/$(1)_$(2).sdc HANDOFF_NETLIST=$(HANDOFF)/$(FLOW_TOP).v \
	  HANDOFF_SPEF=$(HANDOFF)/$(FLOW_TOP)_$(3).spef HANDOFF_SDC=$(HANDOFF)/$(1)_$(2)_$(3).sdc \
	  HANDOFF_MODEL_SDC=$(HANDOFF)/timing/$(1)_$(2)_$(3).sdc \
	  $$(call openroad_cmd,flow/handoff_sdc.tcl,$(HANDOFF)/logs/sdc_$(1)_$(2)_$(3).log) > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/sdc_$(1)_$(2)_$(3).log; exit 1; }
	@grep -E '^handoff_sdc:' $(HANDOFF)/logs/sdc_$(1)_$(2)_$(3).log
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(grade),$(mode),$(corner))))))

# timing model of one grade and mode at one corner, a session each
define handoff_lib_rule
$(HANDOFF)/$(1)_$(2)_$(3).lib: $(BLOCK).odb flow/handoff.tcl $(HANDOFF)/timing/$(1)_$(2)_$(3).sdc \
  $(HANDOFF)/$(FLOW_TOP)_$(3).spef
	@echo "handoff: $$@"
	@mkdir -p $(HANDOFF)/logs
	@FLOW_IN=$(BLOCK).odb HANDOFF_CORNER=$(3) HANDOFF_LIBRARY=$(1)_$(2)_$(3) \
	  HANDOFF_SDC=$(HANDOFF)/timing/$(1)_$(2)_$(3).sdc HANDOFF_SPEF=$(HANDOFF)/$(FLOW_TOP)_$(3).spef \
	  HANDOFF_LIB=$$@.tmp $$(call layout_cmd,flow/handoff.tcl,$(HANDOFF)/logs/timing_$(1)_$(2)_$(3).log) > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/timing_$(1)_$(2)_$(3).log; exit 1; }
	@grep -E '^timing model' $(HANDOFF)/logs/timing_$(1)_$(2)_$(3).log
	@mv $$@.tmp $$@
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_TIMING_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_lib_rule,$(grade),$(mode),$(corner))))))

# timing and IR reports of the sign-off run, and the clock report of the flow
handoff-reports: $(BLOCK_CLOCK_REPORT) flow/handoff_reports.tcl
	@echo "handoff: $(HANDOFF)/reports"
	@tclsh flow/handoff_reports.tcl $(SIGNOFF_RUN) $(BLOCK_CLOCK_REPORT) $(HANDOFF)/reports

# layout
$(HANDOFF)/$(FLOW_TOP).gds: $(BLOCK).gds
	@echo "handoff: $@"
	@mkdir -p $(HANDOFF)
	@cp $< $@

# pin order of the routed block for the neighbours' floorplans, a file for each edge
$(HANDOFF_PIN_ORDER) &: $(BLOCK).def scripts/pin_order.tcl
	@echo "handoff: $(HANDOFF_PIN_ORDER)"
	@tclsh scripts/pin_order.tcl $< $(HANDOFF) > /dev/null

# size and SHA-256 of every view
$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS) $(HANDOFF_PIN_ORDER) scripts/handoff_manifest.py
	@echo "handoff: $@"
	@$(PYTHON_EXE) scripts/handoff_manifest.py $@ $(HANDOFF_VIEWS) $(HANDOFF_PIN_ORDER) > /dev/null

# the views that integration reads, and the manifest, copied into the repository for a release
handoff-commit: $(HANDOFF_COMMITTED) $(HANDOFF_MANIFEST)
	mkdir -p handoff
	cp $^ handoff/

# the committed pin order is the one of the routed block
handoff-check-pins: $(HANDOFF_PIN_ORDER)
	@status=0; for file in $(notdir $^); do diff -u handoff/$$file $(HANDOFF)/$$file || status=1; done; \
	  if [ $$status -ne 0 ]; then echo "handoff-check-pins: the committed pin order differs from $(BLOCK).def"; exit 1; fi
	@echo "handoff-check-pins: $(words $^) files equal the pin order of $(BLOCK).def"

# every view built now has the size and SHA-256 of the committed manifest
handoff-check-manifest: $(HANDOFF_MANIFEST)
	@diff -u handoff/MANIFEST $< || { echo "handoff-check-manifest: the views in $(HANDOFF) differ from handoff/MANIFEST"; exit 1; }
	@echo "handoff-check-manifest: $$(grep -vc '^#' $<) views equal handoff/MANIFEST"

# the hand-off constraints read alone, with no helper, and their port-group slacks against the project's own
# mode files on the same netlist and parasitics
HANDOFF_CHECKS := $(HANDOFF)/checks
handoff_check_sdc = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_NETLIST=$(HANDOFF)/$(FLOW_TOP).v \
  CHECK_SPEF=$(HANDOFF)/$(FLOW_TOP)_$(2).spef CHECK_RESULT=$(HANDOFF_CHECKS)/sdc_$(1)_$(2).tsv \
  CHECK_REFERENCE=$(HANDOFF_CHECKS)/sdc_$(1)_$(2).tsv CHECK_REPORT=$(HANDOFF_CHECKS)/sdc.tsv

# a check's loop over every grade and mode, with $$view as the grade's mode (heliotrope_sce_1300_low)
handoff_views_of = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(1),$(grade)_$(mode)))

handoff-check-sdc: $(HANDOFF_SDCS) $(HANDOFF)/$(FLOW_TOP).v scripts/check_handoff_sdc.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(FLOW_TOP)_$(corner).spef)
	@rm -rf $(HANDOFF_CHECKS)/sdc*; mkdir -p $(HANDOFF_CHECKS)
	@printf 'mode\tcorner\tgroup\tproject setup\tproject hold\thand-off setup\thand-off hold\tverdict\n' > $(HANDOFF_CHECKS)/sdc.tsv
	@status=0; for mode in $(call handoff_views_of,$(HANDOFF_MODES)); do for corner in $(HANDOFF_CORNERS); do \
	  CHECK_ROLE=project CHECK_SDC=constraints/$$mode.sdc $(call handoff_check_sdc,$${mode},$${corner}) \
	    $(call openroad_cmd,scripts/check_handoff_sdc.tcl,$(HANDOFF_CHECKS)/sdc_project_$${mode}_$$corner.log) \
	    > $(HANDOFF_CHECKS)/sdc_project_$${mode}_$$corner.out 2>&1 \
	    && grep -q '^check_handoff_sdc: project figures' $(HANDOFF_CHECKS)/sdc_project_$${mode}_$$corner.out \
	    || { tail -5 $(HANDOFF_CHECKS)/sdc_project_$${mode}_$$corner.out; status=1; continue; }; \
	  CHECK_ROLE=handoff CHECK_SDC=$(HANDOFF)/$${mode}_$$corner.sdc $(call handoff_check_sdc,$${mode},$${corner}) \
	    $(call openroad_cmd,scripts/check_handoff_sdc.tcl,$(HANDOFF_CHECKS)/sdc_$${mode}_$$corner.log) \
	    > $(HANDOFF_CHECKS)/sdc_$${mode}_$$corner.out 2>&1 || status=1; \
	  grep -hE '^check_handoff_sdc: (FAIL|PASS|error|warning|check_setup:|.*hand-off setup)' $(HANDOFF_CHECKS)/sdc_$${mode}_$$corner.out \
	    || { tail -5 $(HANDOFF_CHECKS)/sdc_$${mode}_$$corner.out; echo "check_handoff_sdc: no verdict for $$mode at $$corner"; status=1; }; \
	  grep -q '^check_handoff_sdc: PASS' $(HANDOFF_CHECKS)/sdc_$${mode}_$$corner.out || status=1; \
	done; done; column -t -s "$$(printf '\t')" $(HANDOFF_CHECKS)/sdc.tsv; exit $$status

# each timing model in a wrapper with the hand-off budgets, port by port against the flat block
handoff_check_model = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(HANDOFF)/$(1)_$(2).sdc \
  CHECK_NETLIST=$(HANDOFF)/$(FLOW_TOP).v CHECK_SPEF=$(HANDOFF)/$(FLOW_TOP)_$(2).spef CHECK_LEF=$(HANDOFF)/$(FLOW_TOP).lef \
  CHECK_MODEL=$(HANDOFF)/$(1)_$(2).lib CHECK_FLAT=$(HANDOFF_CHECKS)/model_$(1)_$(2)_flat.tsv \
  CHECK_RESULT=$(HANDOFF_CHECKS)/model_$(1)_$(2)_flat.tsv CHECK_REPORT=$(HANDOFF_CHECKS)/models.tsv

handoff-check-models: $(HANDOFF_LIBS) $(HANDOFF_SDCS) \
  $(HANDOFF)/$(FLOW_TOP).v $(HANDOFF)/$(FLOW_TOP).lef scripts/check_models.tcl
	@rm -rf $(HANDOFF_CHECKS)/model*; mkdir -p $(HANDOFF_CHECKS)
	@printf 'derates\tmode\tcorner\tport\tcheck\tflat\tmodel\tmodel - flat\tverdict\n' > $(HANDOFF_CHECKS)/models.tsv
	@status=0; for mode in $(call handoff_views_of,$(HANDOFF_TIMING_MODES)); do for corner in $(HANDOFF_CORNERS); do \
	  CHECK_ROLE=flat $(call handoff_check_model,$${mode},$${corner}) \
	    $(call openroad_cmd,scripts/check_models.tcl,$(HANDOFF_CHECKS)/model_$${mode}_$${corner}_flat.log) \
	    > $(HANDOFF_CHECKS)/model_$${mode}_$${corner}_flat.out 2>&1 \
	    && grep -q '^check_models: flat figures' $(HANDOFF_CHECKS)/model_$${mode}_$${corner}_flat.out \
	    || { tail -5 $(HANDOFF_CHECKS)/model_$${mode}_$${corner}_flat.out; status=1; continue; }; \
	  CHECK_ROLE=model $(call handoff_check_model,$${mode},$${corner}) \
	    $(call openroad_cmd,scripts/check_models.tcl,$(HANDOFF_CHECKS)/model_$${mode}_$$corner.log) \
	    > $(HANDOFF_CHECKS)/model_$${mode}_$$corner.out 2>&1 || status=1; \
	  grep -hE '^check_models:' $(HANDOFF_CHECKS)/model_$${mode}_$$corner.out \
	    || { tail -5 $(HANDOFF_CHECKS)/model_$${mode}_$$corner.out; echo "check_models: no verdict for $$mode at $$corner"; status=1; }; \
	  grep -q '^check_models: PASS' $(HANDOFF_CHECKS)/model_$${mode}_$$corner.out || status=1; \
	done; done; exit $$status

handoff-clean:
	rm -rf $(HANDOFF)
