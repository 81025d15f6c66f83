# four-state simulation of the control outputs through each reset

FOUR_STATE_DIR ?= build/four_state
FOUR_STATE_RTL_DIR ?= rtl
FOUR_STATE_SEED ?= 1
FOUR_STATE_RTL = $(FOUR_STATE_RTL_DIR)/sce_pkg.sv $(filter-out %/sce_pkg.sv,$(sort $(wildcard $(FOUR_STATE_RTL_DIR)/*.sv)))

.PHONY: four-state

four-state:
	@test -n "$(FLOW_HOME)" || { echo "four-state: FLOW_HOME is not set"; exit 1; }
	@test -f $(FOUR_STATE_RTL_DIR)/sce_pkg.sv || { echo "four-state: no $(FOUR_STATE_RTL_DIR)/sce_pkg.sv"; exit 1; }
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' $(FOUR_STATE_RTL) -f tests/four_state/files.f > $(FOUR_STATE_DIR)/files.f
	tests/four_state/run.sh $(FOUR_STATE_DIR)/run.log $(call sim_cmd,$(FOUR_STATE_DIR)/files.f,sce_four_state_tb,$(FOUR_STATE_SEED))
