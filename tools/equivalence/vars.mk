include tools/flow.mk

.PHONY: eq-vars eq-synth

# LEVEL SETTINGS
# As the flow sees them, in shell syntax.
eq-vars:
	@echo 'DESIGN_NAME="$(DESIGN_NAME)"'
	@echo 'VERILOG_FILES="$(VERILOG_FILES)"'
	@echo 'CELL_LIBS="$(call unique,$(WC_NLDM_LIB_FILES))"'
	@echo 'MACRO_LIBS="$(call unique,$(ADDITIONAL_LIBS))"'

# SYNTHESIS STAGES
# The flow's synthesis, run into another folder for its stages.
eq-synth:
	@mkdir -p $(EQ_SYNTH_DIR)
	SYNTH_DIR=$(abspath $(EQ_SYNTH_DIR)) $(GATESYN) tools/synth.tcl > $(EQ_SYNTH_DIR)/synth.log 2>&1
