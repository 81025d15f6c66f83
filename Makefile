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

.PHONY: all design-1300 design-1300-check lint bench clock-root ci ci-signoff ci-early signoff own-checks handoff-checks tools-present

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

# clock-root bench: switch time and narrowest pulse
clock-root:
	BUILD_DIR=$(CURDIR)/build/clock_root tests/clock_root/run.sh

# scan and threshold-voltage targets: $(call check_targets,CHAIN REPORT,DEF)
check_targets = tclsh scripts/check_targets.tcl $(1) $(2)

targets-stitched: $(B)/scan_stitch.odb
	$(call check_targets,$(B)/reports/scan_chains.rpt,$(B)/scan_stitch.def)

targets-final: $(B)/final.odb
	$(call check_targets,$(B)/reports/scan_chains.rpt,$(B)/final.def)

# the released block keeps the chains of its start block
targets-release: $(BLOCK).odb
	$(call check_targets,$(BASE)/reports/scan_chains.rpt,$(BLOCK).def)

# floorplan targets of the start block, whose placement the released block keeps
floorplan-release: base-layout
	@cat $(BASE)/reports/check_floorplan.rpt

# sign-off groups that need only the sources
ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# constraints and taps on the placed design
ci-early: $(B)/global_place.odb
	signoff run $(CONFIG) --early $(B)/global_place.def --out build/signoff/early

ci: design-1300-check ci-signoff ci-place ci-early flow-equiv flow-check targets-stitched clock-root four-state base-rtl

# the whole sign-off from the sources: the released layout (release 1.1's block rebuilt and checked, then the
# metal-only change) and the hand-off views that the repository keeps, the sign-off command, then the project's
# own checks; make signoff SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=
signoff: release-layout $(HANDOFF_COMMITTED)
	signoff run $(CONFIG) $(SIGNOFF_ARGS); status=$$?; $(MAKE) -k own-checks || status=1; exit $$status

own-checks: scan-shift four-state clock-root $(BLOCK_CLOCK_REPORT) floorplan-release targets-release handoff-check-pins \
  eco-change-check eco-equiv

# the hand-off views read alone and against the block, and the views against the committed manifest
handoff-checks: handoff-check-pins handoff-check-sdc handoff-check-models handoff-check-manifest
