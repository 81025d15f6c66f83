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

.PHONY: all lint bench clock-root ci ci-signoff ci-early signoff tools-present

all: flow-place

# the four design tools of tools/tools.mk and the sign-off command
tools-present:
	@$(TOOLS_PRESENT)

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module $(TOP) \
	  models/*.v $(RTL_FILES)

# clock-root bench: switch time and narrowest pulse
clock-root:
	BUILD_DIR=$(CURDIR)/build/clock_root tests/clock_root/run.sh

# sign-off groups that need only the sources
ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/ci

# constraints and taps on the placed design
ci-early: $(B)/global_place.odb
	signoff run $(CONFIG) --early $(B)/global_place.def --out build/signoff/early

ci: ci-signoff ci-place ci-early flow-equiv flow-check clock-root four-state

signoff:
	signoff run $(CONFIG)
