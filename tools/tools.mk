# tool command lines of the flow; flow/flow.mk and the top Makefile use only these variables

ifndef TOOLS_MK
TOOLS_MK := 1

THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# synthesis: tools/synth.tcl, with its settings in the environment
SYNTH_CMD = THREADS=$(THREADS) gatesyn tools/synth.tcl

# layout, one Tcl script a stage: $(call layout_cmd,SCRIPT,LOG[,THREADS]); flow/setup.tcl sources the
# hooks, which hold the options of the layout tool's own
LAYOUT_HOOKS := tools/layout_hooks.tcl
layout_cmd = FLOW_THREADS=$(or $(3),$(THREADS)) FLOW_HOOKS=$(LAYOUT_HOOKS) PLATFORM_DIR=$(PLATFORM_DIR) laypnr -exit -no_splash \
  -threads $(or $(3),$(THREADS)) -log $(2) $(1)

# pictures and reading the layout in OpenROAD itself: $(call openroad_cmd,SCRIPT,LOG)
openroad_cmd = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_splash -threads $(THREADS) -log $(2) $(1)

# simulation: $(call sim_cmd,FILELIST,TOP,SEED)
sim_cmd = poppy sim -f $(1) --top $(2) --seed $(3)

# equivalence of a netlist with the RTL:
# $(call equiv_run,FOLDER,TOP,LIBS,BOXES,SOURCES,NETLIST,STAGES,CLOCKS,THREADS[,OUTPUTS LEFT OUT])
# The checker refuses paths through links and inputs in its own folder, so FOLDER is a real path and the
# inputs lie one folder below it. scan_en is held at 0, and where the reference holds an x (findings x,
# undriven, full_case, parallel_case) any value of the netlist passes there, which the verdict names. Outputs
# left out (the stitched scan outputs, which the RTL ties low) leave the reference and a copy of the netlist.
empty :=
space := $(empty) $(empty)
comma := ,
equiv_list = [$(subst $(space),$(comma)$(space),$(strip $(1)))]
define equiv_run
@rm -rf $(1) && mkdir -p $(1)/in
@gatesyn ref --top $(2) $(addprefix --lib ,$(3)) $(addprefix --blackbox ,$(4)) $(addprefix --remove-port ,$(10)) -o $(1)/in/ref.v   --findings $(1)/in/ref.v.found $(5) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
@$(if $(10),$(PYTHON_EXE) scripts/drop_ports.py $(6) $(1)/in/net.v $(10),cp $(6) $(1)/in/net.v)
@cp -r $(7) $(1)/in/stages
@{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: $(call equiv_list,$(3))"; \
  echo "mode: replace"; \
  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.v.found && echo dont_care || echo free)"; \
  echo "coarse_cells: true"; \
  echo "clock: $(call equiv_list,$(8))"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "log_file: equiv.log"; \
  echo "report_json: equiv.json"; \
  echo "threads: $(9)"; \
  echo "budget_wall_s: 1200"; } > $(1)/job.yaml
@cd $(1) && eqcheck --config job.yaml > equiv.out 2>&1; status=$$?; tail -3 equiv.out; exit $$status
endef

# equivalence of a netlist with an earlier netlist of the same RTL, such as a metal-only change with the
# synthesis of the changed RTL: $(call equiv_netlist_run,FOLDER,TOP,LIBS,GOLDEN,CANDIDATE,CLOCKS,THREADS[,OUTPUTS LEFT OUT])
# Both netlists lose the outputs left out, and the macros are taken from their Liberty views.
define equiv_netlist_run
@rm -rf $(1) && mkdir -p $(1)/in
@$(if $(8),$(PYTHON_EXE) scripts/drop_ports.py $(4) $(1)/in/golden.v $(8),cp $(4) $(1)/in/golden.v)
@$(if $(8),$(PYTHON_EXE) scripts/drop_ports.py $(5) $(1)/in/net.v $(8),cp $(5) $(1)/in/net.v)
@{ echo "input_paths:"; \
  echo "  - in/golden.v"; \
  echo "  - in/net.v"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: $(call equiv_list,$(3))"; \
  echo "mode: replace"; \
  echo "clock: $(call equiv_list,$(6))"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "log_file: equiv.log"; \
  echo "report_json: equiv.json"; \
  echo "threads: $(7)"; \
  echo "budget_wall_s: 1200"; } > $(1)/job.yaml
@cd $(1) && eqcheck --config job.yaml > equiv.out 2>&1; status=$$?; tail -3 equiv.out; exit $$status
endef

# the design tools and the sign-off command are on the path
TOOLS_PRESENT = for tool in gatesyn laypnr poppy eqcheck openroad signoff; do \
  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

endif
