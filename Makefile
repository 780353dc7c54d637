LEVEL ?= xbar_slice

.DEFAULT_GOAL := place

include tools/flow.mk

# Every level at full size, checked as sign-off's early run and the
# project's own checks see it.
.PHONY: ci
ci:
	scripts/ci.sh

# Every level rebuilt to GDS, the sign-off command on each level and the
# project's own checks, outside CI.
.PHONY: signoff
signoff:
	scripts/signoff.sh

# Floorplan pictures of the routed levels, drawn from their DEFs without the
# supply nets, for runs/pictures.
PYTHON_EXE ?= python3
PICTURE_DIR ?= runs/pictures
.PHONY: pictures
pictures:
	$(PYTHON_EXE) scripts/floorplan_picture.py build/xbar_top/6_final.def $(PICTURE_DIR)/xbar_top_routed.png \
	  --lef build/xbar_slice/views/xbar_slice.lef --lef build/xbar_sched/views/xbar_sched.lef
	$(PYTHON_EXE) scripts/floorplan_picture.py build/xbar_slice/6_final.def $(PICTURE_DIR)/xbar_slice_routed.png --short-labels
	$(PYTHON_EXE) scripts/floorplan_picture.py build/xbar_sched/6_final.def $(PICTURE_DIR)/xbar_sched_routed.png

# HANDOFF
# Timing models and abstract of the routed core, which the flow writes for
# the partitions alone, into chip_views/ of the revision's folder. They read
# the partitions' views of each corner and the flow's own extraction of the
# final top. The abstract leaves the chip's M7 tracks open and gives the M9
# straps as supply pins.
TOP_VIEW_REVISION ?= frozen
TOP_VIEW_THREADS ?= 2
.PHONY: top-views stage-top-views
top-views:
ifeq ($(TOP_VIEW_REVISION),eco)
	@$(MAKE) --no-print-directory stage-top-views LEVEL=xbar_top \
	  SLICE_VIEWS=$(abspath build/xbar_slice/eco/views) SCHED_VIEWS=$(abspath build/xbar_sched/eco/views)
else
	@$(MAKE) --no-print-directory stage-top-views LEVEL=xbar_top
endif

# The ECO revision may use SLVT cells, whose libraries and LEF the frozen
# top does not read.
ifeq ($(TOP_VIEW_REVISION),eco)
TOP_VIEW_DIR := build/xbar_top/eco
TOP_VIEW_SDC := constraints/eco/xbar_top.func.sdc
TOP_VIEW_LEFS := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(TIMING_ECO_LEFS)
TOP_VIEW_CELLS_slow := $(call eco_libs,$(WC_NLDM_LIB_FILES),$(WC_NLDM_LIB_FILES_T))
TOP_VIEW_CELLS_typical := $(call eco_libs,$(TC_NLDM_LIB_FILES),$(TC_NLDM_LIB_FILES_T))
TOP_VIEW_CELLS_fast := $(call eco_libs,$(BC_NLDM_LIB_FILES),$(BC_NLDM_LIB_FILES_T))
else
TOP_VIEW_DIR := build/xbar_top
TOP_VIEW_SDC := $(SDC_FILE)
TOP_VIEW_LEFS := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
TOP_VIEW_CELLS_slow := $(WC_NLDM_LIB_FILES)
TOP_VIEW_CELLS_typical := $(TC_NLDM_LIB_FILES)
TOP_VIEW_CELLS_fast := $(BC_NLDM_LIB_FILES)
endif

stage-top-views:
	@for file in $(TOP_VIEW_DIR)/6_final.def $(TOP_VIEW_DIR)/6_final.report_timing.spef \
	  $(foreach corner,slow typical fast,$(SLICE_VIEWS)/xbar_slice_$(corner).lib $(SCHED_VIEWS)/xbar_sched_$(corner).lib); do \
	  test -f $$file || { echo "top-views: no $$file"; exit 1; }; \
	done
	@mkdir -p $(TOP_VIEW_DIR)/chip_views
	@for corner in slow typical fast; do \
	  case $$corner in slow) cells='$(TOP_VIEW_CELLS_slow)';; typical) cells='$(TOP_VIEW_CELLS_typical)';; fast) cells='$(TOP_VIEW_CELLS_fast)';; esac; \
	  LEF_FILES='$(TOP_VIEW_LEFS)' \
	  LIB_FILES="$$cells $(SLICE_VIEWS)/xbar_slice_$$corner.lib $(SCHED_VIEWS)/xbar_sched_$$corner.lib" \
	  DEF_FILE=$(TOP_VIEW_DIR)/6_final.def SPEF_FILE=$(TOP_VIEW_DIR)/6_final.report_timing.spef SDC_FILE=$(TOP_VIEW_SDC) \
	  DESIGN_NAME=xbar_top VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEW_DIR)/chip_views \
	  openroad -exit -no_splash -threads $(TOP_VIEW_THREADS) scripts/top_views.tcl > $(TOP_VIEW_DIR)/chip_views/$$corner.log 2>&1 \
	    || { tail -n 20 $(TOP_VIEW_DIR)/chip_views/$$corner.log; exit 1; }; \
	  grep -E "^views:" $(TOP_VIEW_DIR)/chip_views/$$corner.log; \
	done
	scripts/chip_abstract.py $(TOP_VIEW_DIR)/chip_views/xbar_top.exact.lef $(TOP_VIEW_DIR)/chip_views/xbar_top.lef
	rm $(TOP_VIEW_DIR)/chip_views/xbar_top.exact.lef
	sha256sum $(TOP_VIEW_DIR)/6_final.def $(TOP_VIEW_DIR)/6_final.report_timing.spef $(TOP_VIEW_SDC) \
	  $(foreach corner,slow typical fast,$(SLICE_VIEWS)/xbar_slice_$(corner).lib $(SCHED_VIEWS)/xbar_sched_$(corner).lib) \
	  | sed 's| $(CURDIR)/| |' > $(TOP_VIEW_DIR)/chip_views/inputs.sha256

# Clock arrival at the top's registers and the partitions' clock pins, from a
# sign-off run of the routed top (its netlist and parasitics), at each corner.
# QUERY_REVISION=eco reads the ECO revision's sign-off runs, views,
# constraints and SLVT cells.
QUERY_REVISION ?= frozen
ifeq ($(QUERY_REVISION),eco)
QUERY_SUFFIX := .eco
QUERY_CELLS_SS = $(call eco_libs,$(WC_NLDM_LIB_FILES),$(WC_NLDM_LIB_FILES_T))
QUERY_CELLS_TT = $(call eco_libs,$(TC_NLDM_LIB_FILES),$(TC_NLDM_LIB_FILES_T))
QUERY_CELLS_FF = $(call eco_libs,$(BC_NLDM_LIB_FILES),$(BC_NLDM_LIB_FILES_T))
query_sdc = $(if $(filter func,$(2)),constraints/eco/$(1).func.sdc,constraints/$(1).$(2).sdc)
else
QUERY_SUFFIX :=
QUERY_CELLS_SS = $(WC_NLDM_LIB_FILES)
QUERY_CELLS_TT = $(TC_NLDM_LIB_FILES)
QUERY_CELLS_FF = $(BC_NLDM_LIB_FILES)
query_sdc = constraints/$(1).$(2).sdc
endif
CLOCK_ENTRY_RUN ?= build/signoff/xbar_top$(QUERY_SUFFIX)
.PHONY: clock-entry stage-clock-entry
clock-entry:
ifeq ($(QUERY_REVISION),eco)
	@$(MAKE) --no-print-directory stage-clock-entry LEVEL=xbar_top \
	  SLICE_VIEWS=$(abspath build/xbar_slice/eco/views) SCHED_VIEWS=$(abspath build/xbar_sched/eco/views)
else
	@$(MAKE) --no-print-directory stage-clock-entry LEVEL=xbar_top
endif

stage-clock-entry:
	@mkdir -p build/clock_entry$(QUERY_SUFFIX)
	@for corner in SS TT FF; do \
	  case $$corner in SS) cells='$(QUERY_CELLS_SS)' view=slow;; TT) cells='$(QUERY_CELLS_TT)' view=typical;; FF) cells='$(QUERY_CELLS_FF)' view=fast;; esac; \
	  LIB_FILES="$$cells $(SLICE_VIEWS)/xbar_slice_$$view.lib $(SCHED_VIEWS)/xbar_sched_$$view.lib" \
	  NETLIST=$(CLOCK_ENTRY_RUN)/layout/final.v SPEF_FILE=$(CLOCK_ENTRY_RUN)/parasitics/$$corner.spef \
	  SDC_FILE=$(call query_sdc,xbar_top,func) DESIGN_NAME=xbar_top CORNER=$$corner \
	  sta -no_splash -exit scripts/clock_entry.tcl > build/clock_entry$(QUERY_SUFFIX)/$$corner.log 2>&1 \
	    || { tail -n 20 build/clock_entry$(QUERY_SUFFIX)/$$corner.log; exit 1; }; \
	  grep -E "^clock entry:" build/clock_entry$(QUERY_SUFFIX)/$$corner.log; \
	done

# Worst setup and hold slack of each port group of a partition, from a
# sign-off run of it (its netlist and parasitics), in each mode at SS and FF.
PORT_SLACK_RUN ?= build/signoff/$(LEVEL)$(QUERY_SUFFIX)
.PHONY: port-slack
port-slack:
	@mkdir -p build/port_slack
	@for mode in func shift; do for corner in SS FF; do \
	  case $$mode.$$corner in func.SS) sdc=$(call query_sdc,$(LEVEL),func) cells='$(QUERY_CELLS_SS)';; \
	    func.FF) sdc=$(call query_sdc,$(LEVEL),func) cells='$(QUERY_CELLS_FF)';; \
	    shift.SS) sdc=$(call query_sdc,$(LEVEL),shift) cells='$(QUERY_CELLS_SS)';; \
	    shift.FF) sdc=$(call query_sdc,$(LEVEL),shift) cells='$(QUERY_CELLS_FF)';; esac; \
	  LIB_FILES="$$cells $(ADDITIONAL_LIBS)" NETLIST=$(PORT_SLACK_RUN)/layout/final.v \
	  SPEF_FILE=$(PORT_SLACK_RUN)/parasitics/$$corner.spef SDC_FILE=$$sdc \
	  DESIGN_NAME=$(LEVEL) MODE=$$mode CORNER=$$corner \
	  sta -no_splash -exit scripts/port_slack.tcl > build/port_slack/$(LEVEL)$(QUERY_SUFFIX).$$mode.$$corner.log 2>&1 \
	    || { tail -n 20 build/port_slack/$(LEVEL)$(QUERY_SUFFIX).$$mode.$$corner.log; exit 1; }; \
	  grep -E "^port slack:" build/port_slack/$(LEVEL)$(QUERY_SUFFIX).$$mode.$$corner.log; \
	done; done

# Every revision's and level's results for the chip team, in build/handoff,
# from what is built; a missing or stale result fails it (Jararaca-XBAR
# integration, section Handoff).
HANDOFF_REVISIONS ?= frozen eco
.PHONY: handoff
handoff:
	scripts/handoff.py --out build/handoff --revisions $(HANDOFF_REVISIONS)
