# TIMING ECO
# A revision of a level's frozen routed database, made in rounds by laypnr on
# eco/round.tcl and finished by the stock flow's final stages, all under
# build/LEVEL/eco/. The frozen stages do not read this file, so a change here
# redoes the ECO alone.
TIMING_ECO_DIR := $(BUILD)/eco
TIMING_ECO_RESULTS := $(TIMING_ECO_DIR)/results/asap7/$(LEVEL)/base
TIMING_ECO_SDC_FILE := constraints/eco/$(LEVEL).func.sdc

# SETTINGS
# eco/LEVEL.mk sets the level's own. Results follow the thread count, so the
# ECO pins its own whatever THREADS the frozen stages take.
TIMING_ECO_ROUNDS ?= 2
TIMING_ECO_THREADS ?= 3
TIMING_ECO_USE_VT ?= RVT LVT SLVT
TIMING_ECO_SETUP_MARGIN ?= 10
# laypnr's hold repair pads ends that meet hold narrowly (RSZ-9495) unless
# the margin is below zero, so a level that wants no padding sets -0.01.
TIMING_ECO_HOLD_MARGIN ?= 0
TIMING_ECO_SLEW_MARGIN ?= 10
TIMING_ECO_HOLD_BUFFER_PERCENT ?= 1
TIMING_ECO_SETUP_MOVES ?= unbuffer,sizeup,sizedown,vt_swap,buffer,split
TIMING_ECO_CHANGE_LIMIT ?= 3
TIMING_ECO_SLVT_LIMIT ?= 25
TIMING_ECO_VIEWS ?= 1
-include eco/$(LEVEL).mk

# PARTITIONS
# A level that places hardened partitions (TIMING_ECO_PARTITIONS) reads
# their ECO revisions, so each path under a partition's build folder, in
# libraries, views and GDS, is taken from its eco/ folder.
eco_partition_paths = $(if $(2),$(call eco_partition_paths,$(subst $(abspath build/$(firstword $(2)))/,$(abspath build/$(firstword $(2)))/eco/,$(1)),$(wordlist 2,$(words $(2)),$(2))),$(1))
eco_paths = $(call eco_partition_paths,$(1),$(TIMING_ECO_PARTITIONS))
TIMING_ECO_VIEW_FILES := $(call eco_paths,$(VIEW_FILES))
TIMING_ECO_GDS := $(call eco_paths,$(ADDITIONAL_GDS))
# The partitions' paths replace the platform's list, which then lacks the LEFs
# of the extra threshold voltages. Without them the GDS merge places flipped
# SLVT cells one row low (LVS failed on 212 such cells at the top).
TIMING_ECO_ORFS_PARTITIONS = $(if $(TIMING_ECO_PARTITIONS),ADDITIONAL_LEFS='$(call eco_paths,$(ADDITIONAL_LEFS)) $(TIMING_ECO_LEFS)' \
  ADDITIONAL_LIBS='$(call eco_paths,$(ADDITIONAL_LIBS))' ADDITIONAL_GDS='$(TIMING_ECO_GDS)')

# Libraries, LEFs and fill of the threshold voltages that the frozen level
# does not use, beside its own.
vt_tag = $(patsubst %VT,%,$(1))
TIMING_ECO_EXTRA_VT := $(filter-out $(ASAP7_USE_VT),$(TIMING_ECO_USE_VT))
eco_libs = $(call unique,$(1) $(foreach vt,$(TIMING_ECO_EXTRA_VT),$(subst PLACEHOLDER,$(call vt_tag,$(vt)),$(2))))
TIMING_ECO_SLOW_LIBS := $(call eco_libs,$(call eco_paths,$(ROUTE_SLOW_LIBS)),$(WC_NLDM_LIB_FILES_T))
TIMING_ECO_FAST_LIBS := $(call eco_libs,$(call eco_paths,$(ROUTE_FAST_LIBS)),$(BC_NLDM_LIB_FILES_T))
TIMING_ECO_VIEW_LIBS_slow := $(call eco_libs,$(call eco_paths,$(VIEW_LIBS_slow)),$(WC_NLDM_LIB_FILES_T))
TIMING_ECO_VIEW_LIBS_fast := $(call eco_libs,$(call eco_paths,$(VIEW_LIBS_fast)),$(BC_NLDM_LIB_FILES_T))
TIMING_ECO_VIEW_LIBS_typical := $(call eco_libs,$(call eco_paths,$(VIEW_LIBS_typical)),$(TC_NLDM_LIB_FILES_T))
TIMING_ECO_LEFS := $(foreach vt,$(TIMING_ECO_EXTRA_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
TIMING_ECO_FILL_CELLS := $(foreach vt,$(TIMING_ECO_USE_VT),$(addsuffix $(call vt_tag,$(vt)),$(FILL_CELLS_T)))

TIMING_ECO_SETTINGS := $(TIMING_ECO_ROUNDS) $(TIMING_ECO_THREADS) $(TIMING_ECO_USE_VT) $(TIMING_ECO_SETUP_MARGIN) $(TIMING_ECO_HOLD_MARGIN) $(TIMING_ECO_SLEW_MARGIN) \
  $(TIMING_ECO_HOLD_BUFFER_PERCENT) $(TIMING_ECO_SETUP_MOVES) $(TIMING_ECO_CHANGE_LIMIT) $(TIMING_ECO_SLVT_LIMIT) $(TIMING_ECO_SLOW_LIBS) $(TIMING_ECO_FAST_LIBS) \
  $(TIMING_ECO_PARTITIONS) $(TIMING_ECO_VIEWS) $(TIMING_ECO_SHIFT_SDC) $(TIMING_ECO_SHIFT_SCOPE)
TIMING_ECO_SUM := $(call digest,$(CONFIG_FILES) tools/eco.mk eco/round.tcl eco/$(LEVEL).mk $(TIMING_ECO_SDC_FILE) $(SDC_FILES) \
  $(addprefix flow/common/,report_timing.tcl write_views.tcl write_def.tcl final_before.tcl) scripts/eco_count.py \
  $(TIMING_ECO_SHIFT_SCOPE) $(TIMING_ECO_VIEW_FILES) $(TIMING_ECO_GDS) $(BUILD)/6_final.odb $(BUILD)/6_final.def,$(TIMING_ECO_SETTINGS))

# The stock flow's final stages on the last round, with the ECO's own
# constraints, libraries and threads.
ORFS_ECO := $(ORFS_ROUTE) WORK_HOME=$(abspath $(TIMING_ECO_DIR)) NUM_CORES=$(TIMING_ECO_THREADS) \
  FLOW_SDC=$(abspath $(TIMING_ECO_SDC_FILE)) ASAP7_USE_VT='$(TIMING_ECO_USE_VT)' \
  SLOW_LIB_FILES='$(TIMING_ECO_SLOW_LIBS)' FAST_LIB_FILES='$(TIMING_ECO_FAST_LIBS)' $(TIMING_ECO_ORFS_PARTITIONS)

define eco_session
	$(call session,$(1),$(2),LIB_FILES='$(call eco_paths,$(LIB_FILES))' $(3) ECO_LEFS='$(TIMING_ECO_LEFS)' SDC_FILE=$(abspath $(TIMING_ECO_SDC_FILE)))
endef

.PHONY: eco stage-eco
eco: final
	@$(MAKE) --no-print-directory stage-eco LEVEL=$(LEVEL)

stage-eco: $(BUILD)/.eco-$(TIMING_ECO_SUM)

# ROUNDS
# Each round reads the one before, from the frozen 6_final.odb on. Its setup
# pass (slow corner) and hold pass (both corners) are each kept as
# round_N.PASS.odb with DEF, netlist, constraints, log and report. Where the
# level names TIMING_ECO_SHIFT_SDC, a shift pass follows and mends hold in
# shift mode within TIMING_ECO_SHIFT_SCOPE, as the frozen route stage does.
# The last pass's result is also the round's, round_N.odb. Each round is timed at each corner in a
# session of its own, as sign-off times it (round_N.slow.rpt, .fast.rpt).
# Router violations left, the count against the frozen layout and the
# equivalence proof of the round's netlist stop the stage when they fail.
define eco_pass
	  $(call eco_session,$(abspath eco/round.tcl),$(TIMING_ECO_DIR)/round_$$round.$(1).log,DB_FILE=$(2) \
	    OUT_FILE=$(TIMING_ECO_DIR)/round_$$round.$(1).odb REPORT_FILE=$(TIMING_ECO_DIR)/round_$$round.$(1).rpt ECO_ROUND=$$round ECO_PASS=$(1) \
	    SLOW_LIBS='$(TIMING_ECO_SLOW_LIBS)' FAST_LIBS='$(TIMING_ECO_FAST_LIBS)' DONT_USE_CELLS='$(DONT_USE_CELLS)' FILL_CELLS='$(TIMING_ECO_FILL_CELLS)' \
	    MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) \
	    ECO_SETUP_MARGIN=$(TIMING_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TIMING_ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(TIMING_ECO_SLEW_MARGIN) \
	    ECO_HOLD_BUFFER_PERCENT=$(TIMING_ECO_HOLD_BUFFER_PERCENT) ECO_SETUP_MOVES=$(TIMING_ECO_SETUP_MOVES) \
	    ECO_SETTINGS_TCL=$(abspath tools/repair_settings.tcl) \
	    $(if $(TIMING_ECO_SHIFT_SDC),SHIFT_SDC_FILE=$(abspath $(TIMING_ECO_SHIFT_SDC)) SHIFT_SCOPE_TCL=$(abspath $(TIMING_ECO_SHIFT_SCOPE)))) \
	    || { tail -n 20 $(TIMING_ECO_DIR)/round_$$round.$(1).log; exit 1; }; \
	  grep -E "^eco:" $(TIMING_ECO_DIR)/round_$$round.$(1).log; \
	  left=$$(grep -E "Number of violations = " $(TIMING_ECO_DIR)/round_$$round.$(1).log | tail -n 1 | grep -oE "[0-9]+\.$$" | tr -d .); \
	  [ "$${left:-0}" -eq 0 ] || { echo "$(LEVEL): round $$round $(1) pass left $$left router violations"; exit 1; };
endef

# One corner's timing of a round, by the flow's own report script.
define eco_round_timing
	$(call eco_session,$(COMMON_DIR)/report_timing.tcl,$(TIMING_ECO_DIR)/round_$(1).$(2).log,DB_FILE=$(TIMING_ECO_DIR)/round_$(1).odb \
	  TIMING_STAGE=final LIB_FILES='$(TIMING_ECO_$(shell echo $(2) | tr a-z A-Z)_LIBS)' REPORT_FILE=$(abspath $(TIMING_ECO_DIR))/round_$(1).$(2).rpt) \
	  || { tail -n 5 $(TIMING_ECO_DIR)/round_$(1).$(2).log; exit 1; }; \
	echo "$(LEVEL): round $(1) $(2): $$(grep -E '^(worst_setup|tns|worst_hold|failing)' $(TIMING_ECO_DIR)/round_$(1).$(2).rpt | tr '\n' ' ')";
endef

TIMING_ECO_LAST_PASS := $(if $(TIMING_ECO_SHIFT_SDC),shift,hold)

$(BUILD)/.eco-$(TIMING_ECO_SUM): THREADS = $(TIMING_ECO_THREADS)
$(BUILD)/.eco-$(TIMING_ECO_SUM):
	@echo "$(LEVEL): timing ECO, $(TIMING_ECO_ROUNDS) rounds"
	@rm -f $(BUILD)/.eco-*
	rm -rf $(TIMING_ECO_DIR)
	@mkdir -p $(TIMING_ECO_DIR) $(TIMING_ECO_RESULTS)
	cp $(BUILD)/6_final.odb $(TIMING_ECO_DIR)/round_0.odb
	@$(call eco_round_timing,0,slow) $(call eco_round_timing,0,fast)
	@for round in $$(seq 1 $(TIMING_ECO_ROUNDS)); do \
	  echo "$(LEVEL): ECO round $$round"; \
	  $(call eco_pass,setup,$(TIMING_ECO_DIR)/round_$$((round - 1)).odb) \
	  $(call eco_pass,hold,$(TIMING_ECO_DIR)/round_$$round.setup.odb) \
	  $(if $(TIMING_ECO_SHIFT_SDC),$(call eco_pass,shift,$(TIMING_ECO_DIR)/round_$$round.hold.odb)) \
	  for file in odb def v sdc; do cp $(TIMING_ECO_DIR)/round_$$round.$(TIMING_ECO_LAST_PASS).$$file $(TIMING_ECO_DIR)/round_$$round.$$file; done; \
	  $(call eco_round_timing,$$round,slow) $(call eco_round_timing,$$round,fast) \
	  scripts/eco_count.py changes $(BUILD)/6_final.def $(TIMING_ECO_DIR)/round_$$round.def --limit $(TIMING_ECO_CHANGE_LIMIT) \
	    > $(TIMING_ECO_DIR)/round_$$round.count; status=$$?; cat $(TIMING_ECO_DIR)/round_$$round.count; [ $$status -eq 0 ] || exit 1; \
	  EQ_THREADS=$(TIMING_ECO_THREADS) EQ_USE_VT='$(TIMING_ECO_USE_VT)' EQ_DIR=build/eq/$(LEVEL).eco.$$round $(TIMING_ECO_EQ_ENV) \
	    tools/equivalence/run.sh $(LEVEL) $(TIMING_ECO_DIR)/round_$$round.v || exit 1; \
	done
	$(MAKE) --no-print-directory stage-eco-final LEVEL=$(LEVEL)
	@touch $@

# FINAL STAGES OF THE REVISION
# Fill, the final database, netlist, DEF and GDS of the last round, its
# timing at each corner, its counts and its timing views.
define eco_view_session
	$(call eco_session,$(COMMON_DIR)/write_views.tcl,$(TIMING_ECO_DIR)/views/$(1).log,DB_FILE=$(TIMING_ECO_DIR)/6_final.odb \
	  VIEW_STAGE=final VIEW_CORNER=$(1) VIEW_LIBS='$(TIMING_ECO_VIEW_LIBS_$(1))' VIEW_DIR=$(TIMING_ECO_DIR)/views) \
	  || { tail -5 $(TIMING_ECO_DIR)/views/$(1).log; exit 1; }
endef

.PHONY: stage-eco-final
stage-eco-final: THREADS = $(TIMING_ECO_THREADS)
stage-eco-final:
	@echo "$(LEVEL): ECO final stages"
	rm -f $(TIMING_ECO_RESULTS)/5_* $(TIMING_ECO_RESULTS)/6_*
	cp $(TIMING_ECO_DIR)/round_$(TIMING_ECO_ROUNDS).odb $(TIMING_ECO_RESULTS)/5_route.odb
	cp $(TIMING_ECO_DIR)/round_$(TIMING_ECO_ROUNDS).sdc $(TIMING_ECO_RESULTS)/5_route.sdc
	$(ORFS_ECO) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	rm -f $(TIMING_ECO_DIR)/objects/asap7/$(LEVEL)/base/klayout*.lyt
	$(ORFS_ECO) do-gds
	cp $(TIMING_ECO_RESULTS)/6_final.odb $(TIMING_ECO_RESULTS)/6_final.v $(TIMING_ECO_RESULTS)/6_final.gds $(TIMING_ECO_DIR)/
	$(call eco_session,$(COMMON_DIR)/write_def.tcl,$(TIMING_ECO_DIR)/6_final.def.log,DB_FILE=$(TIMING_ECO_DIR)/6_final.odb DEF_FILE=$(TIMING_ECO_DIR)/6_final.def)
	$(call eco_session,$(COMMON_DIR)/report_timing.tcl,$(TIMING_ECO_DIR)/6_final.slow.log,DB_FILE=$(TIMING_ECO_DIR)/6_final.odb TIMING_STAGE=final \
	  LIB_FILES='$(TIMING_ECO_SLOW_LIBS)' REPORT_FILE=$(abspath $(TIMING_ECO_DIR)/6_final.slow.rpt))
	$(call eco_session,$(COMMON_DIR)/report_timing.tcl,$(TIMING_ECO_DIR)/6_final.fast.log,DB_FILE=$(TIMING_ECO_DIR)/6_final.odb TIMING_STAGE=final \
	  LIB_FILES='$(TIMING_ECO_FAST_LIBS)' REPORT_FILE=$(abspath $(TIMING_ECO_DIR)/6_final.fast.rpt))
	@echo "slow: $$(grep -E '^(worst_setup|worst_hold|tns)' $(TIMING_ECO_DIR)/6_final.slow.rpt | tr '\n' ' ')"
	@echo "fast: $$(grep -E '^(worst_setup|worst_hold|tns)' $(TIMING_ECO_DIR)/6_final.fast.rpt | tr '\n' ' ')"
	scripts/eco_count.py changes $(BUILD)/6_final.def $(TIMING_ECO_DIR)/6_final.def --limit $(TIMING_ECO_CHANGE_LIMIT) > $(TIMING_ECO_DIR)/6_final.count \
	  && scripts/eco_count.py slvt $(TIMING_ECO_DIR)/6_final.def --limit $(TIMING_ECO_SLVT_LIMIT) >> $(TIMING_ECO_DIR)/6_final.count; \
	  status=$$?; cat $(TIMING_ECO_DIR)/6_final.count; exit $$status
ifeq ($(TIMING_ECO_VIEWS),1)
	@mkdir -p $(TIMING_ECO_DIR)/views
	$(call eco_view_session,slow)
	$(call eco_view_session,fast)
	$(call eco_view_session,typical)
	@grep -hE "^views:" $(TIMING_ECO_DIR)/views/*.log
endif
