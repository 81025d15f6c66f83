# layout flow of heliotrope_sce from RTL to GDS; the top Makefile includes this file

include tools/tools.mk

FLOW_TOP := heliotrope_sce
FLOW_BUILD ?= build/flow
B := $(FLOW_BUILD)

RTL_FILES ?= rtl/sce_pkg.sv $(filter-out rtl/sce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# slow corner, RVT first since the first library gives the units
VT_TAGS := R L SL
VT_NAMES := RVT LVT SLVT
SLOW_LIBS := $(foreach vt,$(VT_NAMES),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
MACROS := fakeram_256x128 fakeram7_64x256 fakeram7_128x64
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

# the layout is closed against the 1.3 GHz grade's three modes; sign-off judges it in both grades
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FLOW_SDC := constraints/heliotrope_sce_flow.sdc
FLOW_CONSTRAINTS := heliotrope_sce_1300

# everything a layout step reads besides its own script, its database and, where it times, the constraints
export FLOW_TOP FLOW_CONSTRAINTS TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS MACRO_LIBS
LAYOUT_COMMON := flow/setup.tcl $(LAYOUT_HOOKS)

# a stamp holds the sums of a step's inputs and settings, and changes only when their content does,
# so make redoes a step for new content and never for a newer date
stamp = mkdir -p $(dir $@); { sha256sum $(1); echo '$(2)' | sha256sum; } > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE flow-equiv flow-synth flow-floorplan flow-scan flow-pdn flow-spares flow-global-place flow-place flow-picture \
  flow-check ci-place flow-clean flow-cts flow-global-route flow-route flow-eco flow-final flow-gds flow-timing flow-clock flow-layout \
  correlate
FORCE:

# synthesis
SYNTH_NETLIST := $(B)/synth/$(FLOW_TOP).v

$(B)/synth.stamp: $(RTL_FILES) tools/synth.tcl $(SDC_FILES) FORCE
	@$(call stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(SLOW_LIBS) $(MACRO_LIBS),$(RTL_FILES) $(SLOW_LIBS) $(MACRO_LIBS) $(THREADS))

$(SYNTH_NETLIST): $(B)/synth.stamp
	@echo "synthesis: $@"
	@mkdir -p $(B)/synth $(B)/reports
	@SYNTH_TOP=$(FLOW_TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	  SYNTH_SDC=$(FLOW_SDC) SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(B)/reports SYNTH_STAGES=$(B)/synth/stages \
	  $(SYNTH_CMD) > $(B)/synth/synth.log 2>&1 || { tail -30 $(B)/synth/synth.log; exit 1; }
	@mv $@.tmp $@

flow-synth: $(SYNTH_NETLIST)

# layout steps: $(call layout_step,NAME,SCRIPT,INPUT FILE,EXTRA INPUTS,THREADS)
define layout_step
$(B)/$(1).stamp: $(3) $(2) $(LAYOUT_COMMON) $(4) FORCE
	@$$(call stamp,$(3) $(2) $(LAYOUT_COMMON) $(4),$(or $(5),$(THREADS)) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS))

$(B)/$(1).odb: $(B)/$(1).stamp
	@echo "$(1): $$@"
	@mkdir -p $(B)/reports $(B)/logs
	@FLOW_IN=$(3) FLOW_OUT=$$@.tmp FLOW_REPORTS=$(B)/reports FLOW_BUILD=$(B) \
	  $$(call layout_cmd,$(2),$(B)/logs/$(1).log,$(5)) > /dev/null 2>&1 || { tail -40 $(B)/logs/$(1).log; exit 1; }
	@mv $$@.tmp $$@
endef

# the router and the repairs behind the tree run on more threads
ROUTE_THREADS := 8

# the pins of every release are release 1.2's, placed from the committed pin order
export FLOW_PIN_ORDER := handoff
PIN_ORDER_FILES := $(foreach edge,north south west,handoff/pin_order_$(edge).txt)

$(eval $(call layout_step,floorplan,flow/floorplan.tcl,$(SYNTH_NETLIST),$(PIN_ORDER_FILES)))
$(eval $(call layout_step,scan,flow/scan_swap.tcl,$(B)/floorplan.odb,))
$(eval $(call layout_step,pdn,flow/pdn.tcl,$(B)/scan.odb,))
$(eval $(call layout_step,spares,flow/spares.tcl,$(B)/pdn.odb,))
$(eval $(call layout_step,global_place,flow/global_place.tcl,$(B)/spares.odb,$(SDC_FILES)))
$(eval $(call layout_step,scan_stitch,flow/scan_stitch.tcl,$(B)/global_place.odb,))
$(eval $(call layout_step,place,flow/place.tcl,$(B)/scan_stitch.odb,$(SDC_FILES)))
$(eval $(call layout_step,cts,flow/cts.tcl,$(B)/place.odb,$(SDC_FILES),$(ROUTE_THREADS)))
$(eval $(call layout_step,global_route,flow/global_route.tcl,$(B)/cts.odb,$(SDC_FILES),$(ROUTE_THREADS)))
$(eval $(call layout_step,route,flow/route.tcl,$(B)/global_route.odb,$(SDC_FILES),$(ROUTE_THREADS)))
$(eval $(call layout_step,eco,flow/eco.tcl,$(B)/route.odb,$(SDC_FILES) $(B)/route.spef,$(ROUTE_THREADS)))
$(eval $(call layout_step,final,flow/final.tcl,$(B)/eco.odb,))

flow-cts: $(B)/cts.odb
flow-global-route: $(B)/global_route.odb
flow-route: $(B)/route.odb
flow-eco: $(B)/eco.odb
flow-final: $(B)/final.odb
flow-gds: $(B)/final.gds
flow-timing: $(B)/reports/final_timing.rpt
flow-clock: $(B)/reports/clock_cts.rpt $(B)/reports/clock_final.rpt

# the clock checks come last, so that a miss still leaves the routed block, its GDS and its timing to read
flow-layout: flow-place flow-gds flow-timing $(B)/final.png $(B)/units.png $(B)/routing.png
	@$(MAKE) --no-print-directory -k flow-clock

# skew, insertion delay and the port registers' spread at SS in FULL and LOW: after the tree on placement
# estimates, and on the routed block and on a metal-only change of it with their extracted parasitics
$(B)/reports/clock_cts.rpt: $(B)/cts.odb scripts/clock_report.tcl $(LAYOUT_COMMON) $(SDC_FILES)
	@echo "clock_report: $<"
	@FLOW_IN=$< FLOW_REPORT=$@.tmp $(call layout_cmd,scripts/clock_report.tcl,$(B)/logs/clock_cts.log) > /dev/null 2>&1; \
	  status=$$?; cat $@.tmp 2>/dev/null || tail -20 $(B)/logs/clock_cts.log; exit $$status
	@mv $@.tmp $@

$(B)/reports/clock_final.rpt $(B)/reports/clock_eco_metal.rpt: $(B)/reports/clock_%.rpt: $(B)/%.spef scripts/clock_report.tcl \
  $(LAYOUT_COMMON) $(SDC_FILES)
	@echo "clock_report: $(B)/$*.odb"
	@FLOW_IN=$(B)/$*.odb FLOW_SPEF=$< FLOW_REPORT=$@.tmp \
	  $(call layout_cmd,scripts/clock_report.tcl,$(B)/logs/clock_$*.log) > /dev/null 2>&1; \
	  status=$$?; cat $@.tmp 2>/dev/null || tail -20 $(B)/logs/clock_$*.log; exit $$status
	@mv $@.tmp $@

# hold cells of each step by the class of the path that each serves: behind the tree and on global routes
# with placement estimates, in the routed ECO with the final extraction; the margins are the steps' own
HOLD_STEPS := cts global_route eco
HOLD_REPORTS := $(foreach step,$(HOLD_STEPS),$(B)/reports/hold_buffers_$(step).rpt)
hold_report = FLOW_IN=$(1) FLOW_REPORT=$@.tmp FLOW_HOLD_MARGIN=$(2) FLOW_EARLIER=$(3) FLOW_NAMES=$(B)/reports/hold_names_$(4).txt \
  FLOW_SPEF=$(5) $(call layout_cmd,scripts/hold_buffers.tcl,$(B)/logs/hold_buffers_$(4).log) > /dev/null 2>&1 \
  || { tail -20 $(B)/logs/hold_buffers_$(4).log; exit 1; }; mv $@.tmp $@; head -20 $@

.PHONY: hold-buffers
hold-buffers: $(HOLD_REPORTS)

$(B)/reports/hold_buffers_cts.rpt: $(B)/cts.odb scripts/hold_buffers.tcl $(LAYOUT_COMMON) $(SDC_FILES)
	@echo "hold_buffers: $<"
	@$(call hold_report,$<,8,,cts,)

$(B)/reports/hold_buffers_global_route.rpt: $(B)/global_route.odb $(B)/reports/hold_buffers_cts.rpt
	@echo "hold_buffers: $<"
	@$(call hold_report,$<,10,$(B)/reports/hold_names_cts.txt,global_route,)

$(B)/reports/hold_buffers_eco.rpt: $(B)/final.odb $(B)/final.spef $(B)/reports/hold_buffers_global_route.rpt
	@echo "hold_buffers: $<"
	@$(call hold_report,$<,7,$(B)/reports/hold_names_global_route.txt,eco,$(B)/final.spef)

# clock of each macro against the registers that write it, hold at its inputs and setup of its read and write
# paths: behind the tree with the hold cells taken out, and on the routed block
MACRO_CLOCK_REPORTS := $(B)/reports/macro_clock_cts.rpt $(B)/reports/macro_clock_final.rpt
macro_report = FLOW_IN=$(1) FLOW_REPORT=$@.tmp FLOW_HOLD_MARGIN=$(2) FLOW_WITHOUT_HOLD=$(3) FLOW_SPEF=$(4) \
  $(call layout_cmd,scripts/macro_clock_balance.tcl,$(B)/logs/$(notdir $(basename $@)).log) > /dev/null 2>&1 \
  || { tail -20 $(B)/logs/$(notdir $(basename $@)).log; exit 1; }; mv $@.tmp $@; tail -6 $@

.PHONY: macro-clock
macro-clock: $(MACRO_CLOCK_REPORTS)

$(B)/reports/macro_clock_cts.rpt: $(B)/cts.odb scripts/macro_clock_balance.tcl $(LAYOUT_COMMON) $(SDC_FILES)
	@echo "macro_clock_balance: $<"
	@$(call macro_report,$<,8,1,)

$(B)/reports/macro_clock_final.rpt: $(B)/final.odb $(B)/final.spef scripts/macro_clock_balance.tcl $(LAYOUT_COMMON) $(SDC_FILES)
	@echo "macro_clock_balance: $<"
	@$(call macro_report,$<,7,0,$(B)/final.spef)

# parasitics of the routed DEF by OpenROAD's extraction, which sign-off uses too
$(B)/final.spef: $(B)/final.odb flow/extract.tcl
	@echo "extract: $@"
	@FLOW_DEF=$(B)/final.def FLOW_SPEF=$@.tmp $(call openroad_cmd,flow/extract.tcl,$(B)/logs/extract.log) > /dev/null 2>&1 \
	  || { tail -20 $(B)/logs/extract.log; exit 1; }
	@mv $@.tmp $@

# the same for the routed block ahead of the hold ECO
$(B)/route.spef: $(B)/route.odb flow/extract.tcl
	@echo "extract: $@"
	@FLOW_DEF=$(B)/route.def FLOW_SPEF=$@.tmp $(call openroad_cmd,flow/extract.tcl,$(B)/logs/extract_route.log) > /dev/null 2>&1 \
	  || { tail -20 $(B)/logs/extract_route.log; exit 1; }
	@mv $@.tmp $@

# timing of the routed block from those parasitics
$(B)/reports/final_timing.rpt: $(B)/final.odb $(B)/final.spef flow/final_timing.tcl $(LAYOUT_COMMON) $(SDC_FILES)
	@echo "final_timing: $(B)/final.odb"
	@FLOW_IN=$(B)/final.odb FLOW_SPEF=$(B)/final.spef FLOW_REPORTS=$(B)/reports \
	  $(call layout_cmd,flow/final_timing.tcl,$(B)/logs/final_timing.log,$(ROUTE_THREADS)) > /dev/null 2>&1 \
	  || { tail -20 $(B)/logs/final_timing.log; exit 1; }
	@head -4 $(B)/reports/final_timing.rpt

# sign-off's 20 worst setup and hold paths of each mode and corner, timed in the flow's session and, for their
# stages, in one session a mode and corner on sign-off's parasitics: make correlate SIGNOFF_RUN=FOLDER
CORRELATE := $(B)/correlate
SIGNOFF_RUN ?= build/signoff/heliotrope_sce
correlate: $(B)/final.spef
	@test -d $(SIGNOFF_RUN)/timing || { echo "correlate: no sign-off run in $(SIGNOFF_RUN)"; exit 1; }
	@rm -rf $(CORRELATE) && mkdir -p $(CORRELATE)
	@FLOW_IN=$(B)/final.odb CORRELATE_SESSION=flow CORRELATE_SIGNOFF=$(SIGNOFF_RUN) CORRELATE_SPEF=$(B)/final.spef \
	  CORRELATE_OUT=$(CORRELATE)/flow $(call layout_cmd,scripts/correlate_timing.tcl,$(CORRELATE)/flow.log) > /dev/null 2>&1 \
	  || { tail -5 $(CORRELATE)/flow.log; exit 1; }
	@for mode in FULL LOW SHIFT; do for corner in ss ff; do \
	  FLOW_IN=$(B)/final.odb CORRELATE_SESSION=single CORRELATE_MODE=$$mode CORRELATE_CORNER=$$corner \
	    CORRELATE_SIGNOFF=$(SIGNOFF_RUN) CORRELATE_SPEF=$(SIGNOFF_RUN)/parasitics/$$(echo $$corner | tr a-z A-Z).spef \
	    CORRELATE_OUT=$(CORRELATE)/reference \
	    $(call layout_cmd,scripts/correlate_timing.tcl,$(CORRELATE)/reference_$${mode}_$$corner.log) > /dev/null 2>&1 \
	    || { tail -5 $(CORRELATE)/reference_$${mode}_$$corner.log; exit 1; }; \
	  done; done
	@$(PYTHON_EXE) scripts/correlate_table.py $(CORRELATE)/flow $(CORRELATE)/reference $(CORRELATE)/table.txt

# hold slack of the tree's and the global route's parasitic estimates against the extracted parasitics, on the
# routed block; a measurement for the hold margins of those steps, run by hand
$(B)/reports/hold_estimate_error.rpt: $(B)/final.spef scripts/hold_estimate_error.tcl $(LAYOUT_COMMON) $(SDC_FILES)
	@echo "hold_estimate_error: $(B)/final.odb"
	@mkdir -p $(B)/reports $(B)/logs
	@FLOW_IN=$(B)/final.odb FLOW_SPEF=$< FLOW_REPORT=$@.tmp \
	  $(call layout_cmd,scripts/hold_estimate_error.tcl,$(B)/logs/hold_estimate_error.log) > /dev/null 2>&1 \
	  || { tail -5 $(B)/logs/hold_estimate_error.log; exit 1; }
	@mv $@.tmp $@
	@sed -n '/^estimate - routed/,/^$$/p' $@

.PHONY: hold-estimate-error
hold-estimate-error: $(B)/reports/hold_estimate_error.rpt

# A metal-only release names its change in ECO_RELEASE: the base is then rebuilt here from rtl/ with the change's
# RTL patch reversed, by the same flow at the base release's thread counts, and its GDS must have that release's
# SHA-256 before the change is made on it. A release that is a full layout leaves ECO_RELEASE empty; a later fix
# is then a change of the routed block in $(B): make flow-eco-metal ECO_CHANGE=FILE. A change file is written by
# hand or by scripts/eco_patch.py (make eco-change ECO_REGISTERS=...).
ECO_RELEASE :=
BASE := build/base
BASE_RELEASE := 1.4
BASE_SHA256 := eco/release_$(subst .,_,$(BASE_RELEASE)).sha256
ECO_PATCH := eco/$(ECO_RELEASE).patch
ECO_CHANGE ?= $(if $(ECO_RELEASE),eco/$(ECO_RELEASE).change)
ECO_REGISTERS ?=
ECO_DERIVED = $(B)/eco/derived.change

.PHONY: base-rtl base-layout flow-eco-metal eco-change release-layout

ifneq ($(ECO_RELEASE),)
ECO_START := $(BASE)/final
ECO_START_CHECKED := $(BASE)/final.gds.checked
BASE_RTL_FILES := $(patsubst rtl/%,$(BASE)/rtl/%,$(RTL_FILES))

# the RTL of the base; a file is copied only when its content changes
base-rtl:
	@rm -rf $(BASE)/rtl.new && mkdir -p $(BASE)/rtl.new/rtl $(BASE)/rtl
	@cp $(RTL_FILES) $(BASE)/rtl.new/rtl/
	@patch -R -s -p1 --no-backup-if-mismatch -d $(BASE)/rtl.new < $(ECO_PATCH) \
	  || { echo "base: $(ECO_PATCH) does not reverse on rtl/"; exit 1; }
	@for file in $(BASE)/rtl.new/rtl/*; do \
	  cmp -s $$file $(BASE)/rtl/$${file##*/} || cp $$file $(BASE)/rtl/; done
	@for file in $(BASE)/rtl/*; do test -f $(BASE)/rtl.new/rtl/$${file##*/} || rm $$file; done
	@rm -rf $(BASE)/rtl.new

# release 1.4 was built at the thread counts that make sets, 4 and 8 from the clock tree on
base-layout: base-rtl
	@$(MAKE) --no-print-directory ECO_RELEASE= FLOW_BUILD=$(BASE) RTL_FILES="$(BASE_RTL_FILES)" THREADS=4 ROUTE_THREADS=8 \
	  $(BASE)/final.gds $(BASE)/reports/check_floorplan.rpt

$(BASE)/final.odb $(BASE)/final.def $(BASE)/final.v $(BASE)/final.gds $(BASE)/reports/check_floorplan.rpt \
  $(BASE)/reports/scan_chains.rpt &: base-layout
	@true

# the base is release 1.4's block, or the change stops here
$(ECO_START_CHECKED): $(BASE)/final.gds $(BASE_SHA256)
	@expected=$$(grep -v '^#' $(BASE_SHA256) | cut -d' ' -f1); \
	  built=$$(sha256sum $(BASE)/final.gds | cut -d' ' -f1); \
	  test -n "$$expected" || { echo "base: no SHA-256 in $(BASE_SHA256)"; exit 1; }; \
	  if [ "$$built" != "$$expected" ]; then \
	    echo "base: $(BASE)/final.gds has SHA-256 $$built, release $(BASE_RELEASE) has $$expected"; rm -f $@; exit 1; fi; \
	  echo "base: $(BASE)/final.gds is release $(BASE_RELEASE)'s block ($$built)"; \
	  echo "$$built" > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
else
ECO_START := $(B)/final
ECO_START_CHECKED :=
endif

$(ECO_DERIVED): $(SYNTH_NETLIST) $(ECO_START).def scripts/eco_patch.py
	@test -n "$(ECO_REGISTERS)" || { echo "eco_patch: name the changed registers in ECO_REGISTERS"; exit 1; }
	@echo "eco_patch: $@"
	@mkdir -p $(B)/eco
	@$(PYTHON_EXE) scripts/eco_patch.py --released $(ECO_START).v --def $(ECO_START).def --changed $(SYNTH_NETLIST) \
	  $(addprefix --register ,$(ECO_REGISTERS)) --liberty $(SLOW_LIBS) --out $@.tmp \
	  --header "generated by scripts/eco_patch.py (make eco-change) from the synthesis of rtl/ and the released" \
	  --header "netlist; do not edit"
	@mv $@.tmp $@

# the release's own change file is written by hand, so the file to write is always named on the command line
eco-change: $(ECO_DERIVED)
	@test "$(origin ECO_CHANGE)" = "command line" || { echo "eco-change: name the change file to write in ECO_CHANGE"; exit 1; }
	cp $< $(ECO_CHANGE)

# the metal-only change on the base, or on the routed block
export FLOW_CHANGE = $(ECO_CHANGE)
$(eval $(call layout_step,eco_metal,flow/eco_metal.tcl,$(ECO_START).odb,$(SDC_FILES) $(ECO_CHANGE) $(ECO_START_CHECKED),$(ROUTE_THREADS)))

$(B)/eco_metal.spef: $(B)/eco_metal.odb flow/extract.tcl
	@echo "extract: $@"
	@FLOW_DEF=$(B)/eco_metal.def FLOW_SPEF=$@.tmp $(call openroad_cmd,flow/extract.tcl,$(B)/logs/extract_eco_metal.log) \
	  > /dev/null 2>&1 || { tail -20 $(B)/logs/extract_eco_metal.log; exit 1; }
	@mv $@.tmp $@

# timing of the changed block, in a report folder of its own
$(B)/reports/eco_metal/final_timing.rpt: $(B)/eco_metal.odb $(B)/eco_metal.spef flow/final_timing.tcl $(LAYOUT_COMMON) $(SDC_FILES)
	@echo "final_timing: $(B)/eco_metal.odb"
	@mkdir -p $(B)/reports/eco_metal
	@FLOW_IN=$(B)/eco_metal.odb FLOW_SPEF=$(B)/eco_metal.spef FLOW_REPORTS=$(B)/reports/eco_metal \
	  $(call layout_cmd,flow/final_timing.tcl,$(B)/logs/eco_metal_timing.log,$(ROUTE_THREADS)) > /dev/null 2>&1 \
	  || { tail -20 $(B)/logs/eco_metal_timing.log; exit 1; }
	@head -6 $@

$(B)/eco_metal.gds: $(B)/eco_metal.odb flow/gds.py
	@echo "gds: $@"
	@$(PYTHON_EXE) flow/gds.py $(B)/eco_metal.def $@.tmp --lyt $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) > $(B)/logs/eco_metal_gds.log 2>&1 || { tail -20 $(B)/logs/eco_metal_gds.log; exit 1; }
	@mv $@.tmp $@

# masks of the change: every layer of the start block's GDS against the changed one
$(B)/reports/eco_metal/masks.rpt: $(B)/eco_metal.gds $(ECO_START).gds $(ECO_START_CHECKED) scripts/compare_gds_layers.py
	@echo "compare_gds_layers: $(ECO_START).gds $(B)/eco_metal.gds"
	@mkdir -p $(B)/reports/eco_metal
	@$(PYTHON_EXE) scripts/compare_gds_layers.py $(KLAYOUT_TECH) $(ECO_START).gds $(B)/eco_metal.gds $@.tmp \
	  || { rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

flow-eco-metal: $(B)/eco_metal.gds $(B)/reports/eco_metal/final_timing.rpt $(B)/reports/eco_metal/masks.rpt

# pictures of the changed block for the README: cells by unit with the clock tree, and wires by layer
$(B)/eco_metal_units.png $(B)/eco_metal_routing.png: $(B)/eco_metal_%.png: $(B)/eco_metal.odb flow/picture_placed.py
	@echo "picture: $@"
	@FLOW_DEF=$(B)/eco_metal.def FLOW_PNG=$@ FLOW_PICTURE_VIEW=$* $(PYTHON_EXE) flow/picture_placed.py \
	  > $(B)/logs/picture_eco_metal_$*.log 2>&1 || { tail -20 $(B)/logs/picture_eco_metal_$*.log; exit 1; }

# The released block is the changed one in a metal-only release, else the routed one; sign-off, the project's
# checks and the hand-off views read it. Its scan chains and floorplan are those of the build that placed it.
# The layout of a metal-only release is the synthesis of rtl/, which sign-off compares with the block, then the
# base, its hash check and the change.
ifneq ($(ECO_RELEASE),)
BLOCK := $(B)/eco_metal
BLOCK_PLACED := $(BASE)
BLOCK_CLOCK_REPORT := $(B)/reports/clock_eco_metal.rpt
BLOCK_EQUIV := eco-equiv
RELEASE_LAYOUT := flow-synth flow-eco-metal $(B)/eco_metal_units.png $(B)/eco_metal_routing.png
else
BLOCK := $(B)/final
BLOCK_PLACED := $(B)
BLOCK_CLOCK_REPORT := $(B)/reports/clock_final.rpt
BLOCK_EQUIV :=
RELEASE_LAYOUT := flow-place flow-gds flow-timing $(B)/final.png $(B)/units.png $(B)/routing.png
endif

# the layout of the release, from the sources; the tree's limits are judged on the released block, whose clock
# check comes last, so that a miss still leaves the block to read
release-layout: $(RELEASE_LAYOUT) $(BLOCK).spef
	@$(MAKE) --no-print-directory -k $(BLOCK_CLOCK_REPORT)

# GDS: the routed DEF streamed by KLayout with the kit's layer map, the cells' layouts merged as instances
PYTHON_EXE ?= python3
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(B)/final.gds: $(B)/final.odb flow/gds.py
	@echo "gds: $@"
	@$(PYTHON_EXE) flow/gds.py $(B)/final.def $@.tmp --lyt $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) > $(B)/logs/gds.log 2>&1 || { tail -20 $(B)/logs/gds.log; exit 1; }
	@mv $@.tmp $@

# pictures of the routed block: a large one and a small one for the README
$(B)/final.png: $(B)/final.odb flow/picture.tcl
	@echo "picture: $@"
	@FLOW_DEF=$(B)/final.def FLOW_PNG=$@ $(call openroad_cmd,flow/picture.tcl,$(B)/logs/final_picture.log) > /dev/null 2>&1 \
	  || { tail -20 $(B)/logs/final_picture.log; exit 1; }
	@FLOW_DEF=$(B)/final.def FLOW_PNG=$(B)/final_small.png FLOW_PNG_WIDTH=1200 \
	  $(call openroad_cmd,flow/picture.tcl,$(B)/logs/final_picture_small.log) > /dev/null 2>&1 \
	  || { tail -20 $(B)/logs/final_picture_small.log; exit 1; }

# pictures of the routed block for the README: cells by unit with the clock tree, and wires by layer
$(B)/units.png: $(B)/final.odb flow/picture_placed.py
	@echo "picture: $@"
	@FLOW_DEF=$(B)/final.def FLOW_PNG=$@ $(PYTHON_EXE) flow/picture_placed.py > $(B)/logs/picture_units.log 2>&1 \
	  || { tail -20 $(B)/logs/picture_units.log; exit 1; }

$(B)/routing.png: $(B)/final.odb flow/picture_placed.py
	@echo "picture: $@"
	@FLOW_DEF=$(B)/final.def FLOW_PNG=$@ FLOW_PICTURE_VIEW=routing $(PYTHON_EXE) flow/picture_placed.py \
	  > $(B)/logs/picture_routing.log 2>&1 || { tail -20 $(B)/logs/picture_routing.log; exit 1; }

flow-floorplan: $(B)/floorplan.odb
flow-scan: $(B)/scan.odb
flow-pdn: $(B)/pdn.odb
flow-spares: $(B)/spares.odb
flow-global-place: $(B)/global_place.odb
flow-place: $(B)/place.odb $(B)/place.png $(B)/reports/check_floorplan.rpt

# picture of the placed block, drawn by OpenROAD from the DEF
$(B)/place.png: $(B)/place.odb flow/picture.tcl
	@echo "picture: $@"
	@FLOW_DEF=$(B)/place.def FLOW_PNG=$@ $(call openroad_cmd,flow/picture.tcl,$(B)/logs/picture.log) > /dev/null 2>&1 \
	  || { tail -20 $(B)/logs/picture.log; exit 1; }

flow-picture: $(B)/place.png

# floorplan targets, at the floorplan (starting utilization) and on the placed block
$(B)/reports/check_floorplan.rpt: $(B)/floorplan.odb $(B)/place.odb scripts/check_floorplan.tcl
	@echo "check_floorplan: $(B)/floorplan.odb $(B)/place.odb"
	@rm -f $@.tmp; status=0; \
	for stage in floorplan place; do \
	  FLOW_STAGE=$$stage FLOW_IN=$(B)/$$stage.odb FLOW_REPORT=$@.tmp \
	    $(call layout_cmd,scripts/check_floorplan.tcl,$(B)/logs/check_floorplan_$$stage.log) > /dev/null 2>&1 || status=1; \
	done; \
	cat $@.tmp; if [ $$status -ne 0 ]; then exit 1; fi
	@mv $@.tmp $@

flow-check: $(B)/reports/check_floorplan.rpt

# continuous integration: through global placement, then constraints, macros and supplies
ci-place: $(B)/global_place.odb flow/check_design.tcl $(SDC_FILES)
	@echo "check_design: $(B)/global_place.odb"
	@FLOW_IN=$(B)/global_place.odb FLOW_REPORTS=$(B)/reports \
	  $(call layout_cmd,flow/check_design.tcl,$(B)/logs/check_design.log) > /dev/null 2>&1; \
	  status=$$?; cat $(B)/reports/check_design.rpt 2>/dev/null; tail -5 $(B)/logs/check_design.log; exit $$status

# equivalence of the globally placed netlist with the RTL, the macros compared at their pins
EQUIV_DIR = $(shell realpath -m $(B))/equiv
EQUIV_MODELS := $(foreach m,$(MACROS),models/$(m).v)
EQUIV_CLOCKS := clk_a clk_b pclk scan_clk

$(B)/equiv.stamp: $(B)/global_place.odb $(RTL_FILES) FORCE
	@$(call stamp,$(B)/global_place.v $(RTL_FILES) $(EQUIV_MODELS) tools/tools.mk,$(EQUIV_CLOCKS) $(THREADS))

$(B)/equiv/pass: $(B)/equiv.stamp
	@echo "equivalence: $(B)/global_place.v against the RTL"
	@$(call equiv_run,$(EQUIV_DIR),$(FLOW_TOP),$(SLOW_LIBS) $(MACRO_LIBS),$(MACROS),$(EQUIV_MODELS) $(RTL_FILES),$(B)/global_place.v,$(B)/synth/stages,$(EQUIV_CLOCKS),$(THREADS))
	@touch $@

flow-equiv: $(B)/equiv/pass

# Equivalence of the block after a metal-only change with the RTL, in two steps: the synthesis of the RTL
# against the RTL, and the changed block against that synthesis, with the stitched scan outputs left out. The
# change is made on a netlist of release 1.4's synthesis, whose names the synthesis of the changed RTL does not
# share, and the checker found no relation between the changed block and the RTL in one step (runs/eco_metal_04.rst).
SYNTH_EQUIV_DIR = $(shell realpath -m $(B))/synth_equiv
ECO_EQUIV_DIR = $(shell realpath -m $(B))/eco_equiv

$(B)/synth_equiv.stamp: $(SYNTH_NETLIST) $(RTL_FILES) FORCE
	@$(call stamp,$(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_MODELS) tools/tools.mk,$(EQUIV_CLOCKS) $(THREADS))

$(B)/synth_equiv/pass: $(B)/synth_equiv.stamp
	@echo "equivalence: $(SYNTH_NETLIST) against the RTL"
	@$(call equiv_run,$(SYNTH_EQUIV_DIR),$(FLOW_TOP),$(SLOW_LIBS) $(MACRO_LIBS),$(MACROS),$(EQUIV_MODELS) $(RTL_FILES),$(SYNTH_NETLIST),$(B)/synth/stages,$(EQUIV_CLOCKS),$(THREADS),scan_out)
	@touch $@

$(B)/eco_equiv.stamp: $(B)/eco_metal.odb $(SYNTH_NETLIST) FORCE
	@$(call stamp,$(B)/eco_metal.v $(SYNTH_NETLIST) tools/tools.mk,$(EQUIV_CLOCKS) $(THREADS))

$(B)/eco_equiv/pass: $(B)/eco_equiv.stamp $(B)/synth_equiv/pass
	@echo "equivalence: $(B)/eco_metal.v against $(SYNTH_NETLIST)"
	@$(call equiv_netlist_run,$(ECO_EQUIV_DIR),$(FLOW_TOP),$(SLOW_LIBS) $(MACRO_LIBS),$(SYNTH_NETLIST),$(B)/eco_metal.v,$(EQUIV_CLOCKS),$(THREADS),scan_out)
	@touch $@

.PHONY: eco-equiv
eco-equiv: $(B)/eco_equiv/pass

flow-clean:
	rm -rf $(B)

# endpoints below a margin grouped by path class, with each class's worst path split into cell and wire delay,
# from sign-off's extraction of a block: make path-classes CLASSES_RUN=SIGNOFF_FOLDER CLASSES_DB=ODB
CLASSES_RUN ?= build/signoff/heliotrope_sce_1300
CLASSES_DB ?= $(BLOCK).odb
CLASSES_OUT ?= $(B)/reports/classes
.PHONY: path-classes
path-classes: scripts/path_classes.tcl $(LAYOUT_COMMON)
	@mkdir -p $(CLASSES_OUT)
	@status=0; for grade in heliotrope_sce_1300 heliotrope_sce; do for mode in FULL LOW; do \
	  FLOW_IN=$(CLASSES_DB) FLOW_CONSTRAINTS=$$grade CLASSES_MODE=$$mode CLASSES_CORNER=ss \
	    CLASSES_SPEF=$(CLASSES_RUN)/parasitics/SS.spef CLASSES_MARGIN=10 CLASSES_LISTED=150 CLASSES_OUT=$(CLASSES_OUT)/$${grade}_$$mode.tsv \
	    $(call layout_cmd,scripts/path_classes.tcl,$(CLASSES_OUT)/$${grade}_$$mode.log) > /dev/null 2>&1 \
	    && head -1 $(CLASSES_OUT)/$${grade}_$$mode.tsv || { tail -5 $(CLASSES_OUT)/$${grade}_$$mode.log; status=1; }; \
	done; done; exit $$status
