export DESIGN_NAME = xbar_sched
export DESIGN_NICKNAME = xbar_sched
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# SOURCES
export VERILOG_FILES ?= rtl/xbar_sched.v
export SDC_FILE = constraints/xbar_sched.func.sdc

# The block has no macros. The platform adds the second Vt's cells here.
export ADDITIONAL_LEFS =

# FLOORPLAN
# 55.08 um wide (1,020 sites), the most that the column leaves between the
# trunk bands. 5,896 um2 of cells at first synthesis fill 60% of a core of
# 54.0 x 181.98 um (674 rows).
export DIE_AREA = 0 0 55.08 183.06
export CORE_AREA = 0.54 0.54 54.54 182.52
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.68
