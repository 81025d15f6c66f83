# shift simulation through every scan chain of the released netlist

SCAN_SHIFT_DIR ?= build/scan_shift
SCAN_SHIFT_DATABASE ?= $(BLOCK).odb
SCAN_SHIFT_NETLIST = $(SCAN_SHIFT_DATABASE:.odb=.v)
SCAN_SHIFT_REPORT ?= $(B)/reports/scan_chains.rpt
SCAN_SHIFT_SEED ?= 1

# the kit's RVT cell models, named where they lie; LVT and SLVT cells get generated models
SCAN_SHIFT_KIT_DIR = $(PLATFORM_DIR)/verilog/stdcell
SCAN_SHIFT_MODELS = $(sort $(wildcard $(SCAN_SHIFT_KIT_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(SCAN_SHIFT_KIT_DIR)/empty.v \
  models/ICGx2_ASAP7_75t_SL.v models/OR3x4_ASAP7_75t_SL.v models/OR2x4_ASAP7_75t_SL.v \
  models/fakeram_256x128.v models/fakeram7_64x256.v models/fakeram7_128x64.v

.PHONY: scan-shift

scan-shift: $(SCAN_SHIFT_DATABASE)
	@test -n "$(FLOW_HOME)" || { echo "scan-shift: FLOW_HOME is not set"; exit 1; }
	@for file in $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_REPORT) $(SCAN_SHIFT_MODELS); do \
	  test -f $$file || { echo "scan-shift: no $$file"; exit 1; }; done
	@mkdir -p $(SCAN_SHIFT_DIR)
	@tclsh tests/scan_shift/generate.tcl $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_REPORT) $(SCAN_SHIFT_DIR) $(SCAN_SHIFT_MODELS)
	@printf '%s\n' $(SCAN_SHIFT_MODELS) $(SCAN_SHIFT_DIR)/cells.v $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_DIR)/scan_chains.sv \
	  tests/scan_shift/sce_scan_shift_tb.sv > $(SCAN_SHIFT_DIR)/files.f
	tests/scan_shift/run.sh $(SCAN_SHIFT_DIR)/run.log $(call sim_cmd,$(SCAN_SHIFT_DIR)/files.f,sce_scan_shift_tb,$(SCAN_SHIFT_SEED))
