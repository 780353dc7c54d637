export DESIGN_NAME = xbar_sched
export DESIGN_NICKNAME = xbar_sched
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# SOURCES
export VERILOG_FILES = rtl/xbar_sched.v
export SDC_FILE = constraints/xbar_sched.func.sdc

# FLOORPLAN
# 55.08 um wide (1,020 sites), the most that the column leaves between the
# trunk bands. 4,250 um2 of cells at synthesis (NUM_VC = 4) fill 60% of a
# core of 54.0 x 131.22 um (486 rows).
export DIE_AREA = 0 0 55.08 132.30
export CORE_AREA = 0.54 0.54 54.54 131.76
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
