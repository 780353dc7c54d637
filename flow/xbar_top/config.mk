export DESIGN_NAME = xbar_top
export DESIGN_NICKNAME = xbar_top
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# SOURCES
export VERILOG_FILES ?= rtl/xbar_top.v
export SDC_FILE = constraints/xbar_top.func.sdc

# PARTITIONS
# Abstracts of the hardened blocks, from their own runs.
PARTITION_VIEWS ?= $(abspath build/xbar_top/views)
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/xbar_slice.lef $(PARTITION_VIEWS)/xbar_sched.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/xbar_slice.lib $(PARTITION_VIEWS)/xbar_sched.lib

# FLOORPLAN
# 608.256 x 401.49 um: two 248.832 um slices and a 99.792 um column across,
# with a 10.8 um west channel (11,264 sites), and two 185.76 um slices and
# three 9.99 um channels up (1,487 rows).
export DIE_AREA = 0 0 608.256 401.49
export CORE_AREA = 0 0 608.256 401.49
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The track plan places the trunks' end registers after the scan flop swap
# and before global placement, which holds them.
export PLACE_DENSITY = 0.60
export TRUNK_HALVES = u_xbar_south u_xbar_north
export PRE_GLOBAL_PLACE_TCL = $(abspath scripts/track_plan.tcl)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/release_trunk_registers.tcl
