# heliotrope_sce: RTL to GDS, checks and hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include model/model.mk
include tests/four_state/four_state.mk
include tests/scan_shift/scan_shift.mk

TOP := heliotrope_sce
CONFIG := signoff/$(TOP).toml
BENCH_FILES := tb/sce_tb_pkg.sv tb/sce_reference_model.sv tb/heliotrope_sce_tb.sv

.PHONY: all design-1300 design-1300-check lint bench clock-root coincident-edge ci ci-signoff ci-early signoff signoff-grades own-checks handoff-checks tools-present \
  targets-release floorplan-release presetn-check

all: flow-place

# the four design tools of tools/tools.mk and the sign-off command
tools-present:
	@$(TOOLS_PRESENT)

# the 1.3 GHz grade's design description is derived from design.json
design-1300:
	python3 scripts/grade_design.py design.json design_1300.json

design-1300-check:
	python3 scripts/grade_design.py --check design.json design_1300.json

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module $(TOP) \
	  models/*.v $(RTL_FILES)

# clock-root bench: switch time and narrowest pulse at both clk_a periods
clock-root:
	BUILD_DIR=$(CURDIR)/build/clock_root tests/clock_root/run.sh

# testbench runs of the 1.3 GHz grade across the first common rising edge of clk_a and clk_b
coincident-edge:
	BUILD_DIR=$(CURDIR)/build/coincident_edge tests/coincident_edge/run.sh

# scan and threshold-voltage targets: $(call check_targets,CHAIN REPORT,DEF)
check_targets = tclsh scripts/check_targets.tcl $(1) $(2)

targets-stitched: $(B)/scan_stitch.odb
	$(call check_targets,$(B)/reports/scan_chains.rpt,$(B)/scan_stitch.def)

targets-final: $(B)/final.odb
	$(call check_targets,$(B)/reports/scan_chains.rpt,$(B)/final.def)

# targets of the released block, whose scan chains and floorplan are those of the build that placed it
SCAN_SHIFT_REPORT := $(BLOCK_PLACED)/reports/scan_chains.rpt

targets-release: $(BLOCK).odb
	$(call check_targets,$(BLOCK_PLACED)/reports/scan_chains.rpt,$(BLOCK).def)

floorplan-release: $(BLOCK_PLACED)/reports/check_floorplan.rpt
	@cat $<

# sign-off groups that need only the sources
ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	signoff run signoff/heliotrope_sce_1300.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_1300

# constraints and taps on the placed design
ci-early: $(B)/global_place.odb
	signoff run $(CONFIG) --early $(B)/global_place.def --out build/signoff/early

# presetn against pclk in FULL and LOW of both grades, on the synthesized netlist or a placed database
# (PRESETN_IN=ODB); PRESETN_CONSTRAINTS names another folder of mode files
PRESETN_CHECK := build/presetn_check
PRESETN_IN ?= $(SYNTH_NETLIST)
PRESETN_CONSTRAINTS ?= constraints

presetn-check: $(PRESETN_IN) scripts/check_presetn.tcl $(LAYOUT_COMMON) $(SDC_FILES)
	@echo "check_presetn: $(PRESETN_IN) with $(PRESETN_CONSTRAINTS)"
	@mkdir -p $(PRESETN_CHECK)
	@rm -f $(PRESETN_CHECK)/presetn.rpt
	@FLOW_IN=$(PRESETN_IN) CHECK_CONSTRAINTS=$(PRESETN_CONSTRAINTS) FLOW_REPORT=$(PRESETN_CHECK)/presetn.rpt \
	  $(call layout_cmd,scripts/check_presetn.tcl,$(PRESETN_CHECK)/check_presetn.log) > /dev/null 2>&1; \
	  status=$$?; cat $(PRESETN_CHECK)/presetn.rpt 2>/dev/null || tail -5 $(PRESETN_CHECK)/check_presetn.log; \
	  if [ $$status -eq 0 ] && grep -q '^PASS presetn' $(PRESETN_CHECK)/presetn.rpt; then exit 0; fi; exit 1

ci: design-1300-check lint ci-signoff ci-place presetn-check ci-early flow-equiv flow-check targets-stitched clock-root coincident-edge \
  four-state

# The whole sign-off from the sources: the released layout and the hand-off views that the repository keeps, the
# sign-off command for each speed grade in a folder of its own, then the project's own checks. It fails if either
# grade fails. make signoff SIGNOFF_ARGS=--record renews both grades' rows of runs/signoff.csv. A release run
# (SIGNOFF_ARGS=--release) allows nothing open, so the 1.3 GHz grade, while signoff/pending holds rows of it, runs
# without --release and can give SIGNOFF OPEN on exactly those rows; the 1.2 GHz grade always runs as asked.
SIGNOFF_ARGS ?=
GRADES := heliotrope_sce heliotrope_sce_1300
OPEN_GRADE := heliotrope_sce_1300
signoff: release-layout $(HANDOFF_COMMITTED)
	@status=0; $(MAKE) signoff-grades || status=1; $(MAKE) -k own-checks || status=1; exit $$status

# the sign-off command for each grade on the layout as built
signoff-grades:
	@status=0; for grade in $(GRADES); do \
	  args="$(SIGNOFF_ARGS)"; \
	  if [ $$grade = $(OPEN_GRADE) ] && grep -q "^$$grade:" signoff/pending; then \
	    args=$$(echo " $$args " | sed 's/ --release / /'); \
	    echo "signoff: $$grade has rows in signoff/pending, so it runs without --release: $$args"; fi; \
	  echo "signoff run signoff/$$grade.toml $$args --out build/signoff/$$grade"; \
	  signoff run signoff/$$grade.toml $$args --out build/signoff/$$grade || status=1; \
	done; exit $$status

own-checks: scan-shift four-state clock-root $(BLOCK_CLOCK_REPORT) floorplan-release targets-release handoff-check-pins $(BLOCK_EQUIV)

# the hand-off views read alone and against the block, and the views against the committed manifest
handoff-checks: handoff-check-pins handoff-check-sdc handoff-check-models handoff-check-manifest
