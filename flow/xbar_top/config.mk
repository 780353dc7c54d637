export DESIGN_NAME = xbar_top
export DESIGN_NICKNAME = xbar_top
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
# Threads of every stage (CI plans the cores by these).
FLOW_THREADS = 8

# SOURCES
export VERILOG_FILES = rtl/xbar_top.v
export SDC_FILE = constraints/xbar_top.func.sdc

# PARTITIONS
# Abstracts and slow-corner models of the hardened blocks, from their own
# placed runs (make views).
SLICE_VIEWS ?= $(abspath build/xbar_slice/views)
SCHED_VIEWS ?= $(abspath build/xbar_sched/views)
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/xbar_slice.lef $(SCHED_VIEWS)/xbar_sched.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/xbar_slice_slow.lib $(SCHED_VIEWS)/xbar_sched_slow.lib

# FLOORPLAN
# 600.264 x 401.49 um, 1.495:1: two 218.538 um slices and a 152.388 um
# column across, with a 10.8 um west channel, and two 185.76 um slices and
# three 9.99 um channels up (1,487 rows). The width is a whole number of
# sites (11,116) and 0.024 um past a multiple of the 0.048 um M5 pitch, so
# that the MAC pins of the slices mirrored about y land on the top's tracks.
export DIE_AREA = 0 0 600.264 401.49
# The rows stop four rows short of the north and south edges: in the edge
# rows the M5 straps, cut back from the die-edge pins, did not reach the
# outer rails, and cells on those rails read 4% of static drop.
export CORE_AREA = 0 1.08 600.264 400.41
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/chip_tracks.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The track plan places the trunks' end registers in the scheduler's row
# after the scan flop swap and before global placement, which holds them.
# The column logic, 4,400 um2 of cells, fills about 7.9% of the column's
# 55,900 um2 beside the scheduler. At a target density of 0.60 it would
# gather along the slices' inner edges and leave cell-free strips far wider
# than a plain channel between the blocks. At 0.10 the widest such strip is
# 1.2 um; the ends of the column beyond the crossbar halves stay open.
# At 0.075 the placed top lost 66 ps of setup and the ends were still open.
export PLACE_DENSITY = 0.10
export TRUNK_HALVES = u_xbar_south u_xbar_north
export PRE_GLOBAL_PLACE_TCL = $(abspath scripts/track_plan.tcl)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/after_global_place.tcl

# SCAN
# Reset and crossing synchronizer stages stay off the chains. The top's own
# chains are scan_in bits beyond the partitions', four on clk_core and the
# last on clk_reg.
export SCAN_KEEP = u_reset_ctrl.u_core_sync.* u_reset_ctrl.u_reg_sync.* \
                   u_reset_ctrl.u_core_to_reg.* u_reset_ctrl.u_reg_to_core.* \
                   u_reg_bridge.u_req_sync.* u_reg_bridge.u_ack_sync.*
export SCAN_CHAIN_CLOCKS = clk_core clk_core clk_core clk_core clk_reg

# CLOCK TREE AND ROUTING
# Timed and repaired at the slow and fast corners from the tree on, with
# each partition's view of that corner.
ROUTE_SLOW_LIBS = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/xbar_slice_slow.lib $(SCHED_VIEWS)/xbar_sched_slow.lib
ROUTE_FAST_LIBS = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/xbar_slice_fast.lib $(SCHED_VIEWS)/xbar_sched_fast.lib
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
# An input whose port buffer timing repair took away gets one back after the tree.
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
# Each block's clock pin is delayed until its registers' mean arrival, from
# the latency file written with its views, meets the top's.
export BLOCK_CLOCKS_TCL = $(FLOW_DIR)/block_clocks.tcl
export BLOCK_LATENCY_FILES = $(foreach corner,slow fast,$(SLICE_VIEWS)/xbar_slice_$(corner).latency $(SCHED_VIEWS)/xbar_sched_$(corner).latency)
export BLOCK_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_R
# The routed tree stands 20 to 70 ps off the tree stage's estimate, so the
# last delay buffer ahead of each block is sized again on the routed top,
# from these, to balance the block's port slacks at SS and FF.
BLOCK_CLOCK_TRIM_TCL = $(FLOW_DIR)/block_clocks_trim.tcl
BLOCK_CLOCK_TRIM_CELLS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R \
                         BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R \
                         BUFx12_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L \
                         BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# Repair at global route buffered 3,164 long nets and added 2,271 hold
# buffers, and routing then failed on congestion at the die's centre
# (GRT-0232). The last hold misses are mended on the routed top instead.
export SKIP_INCREMENTAL_REPAIR = 1
ROUTE_ECO = 1
# Sign-off's extraction puts clk_core at the register that the fabric
# inputs' budgets count from 18 ps later than the flow's, and at slice 3's
# clock pin 6 ps later, so it read fab_tx_ready[3] into slice 3 at -3.6 ps
# where the flow read +7.9 ps (route-top-17): the ECO keeps 15 ps of setup.
ECO_SETUP_MARGIN = 15
# Sign-off read one slice input 0.8 ps short of hold at FF where the ECO
# had read +4.1 ps (route-top-13, and the same with 4 ps in hand): 8 ps.
ECO_HOLD_MARGIN = 8
# Sign-off's extraction read 19 pins of the nets from the slices' outputs to
# the scheduler up to 15% over the slew limit at SS where the flow's read
# them within it; the ECO repairs limits with 20% in hand.
ECO_SLEW_MARGIN = 20
# With the wider column the clk_reg chain's first flop sat close enough to
# scan_in[48] that sign-off read its hold in shift mode 6.9 ps short at FF,
# which the functional repair never sees.
# Unscoped, that round put 1,195 hold buffers into paths that functional
# setup needs and left -50.8 ps at SS, so it mends the scan inputs alone.
ECO_SHIFT_SDC = constraints/xbar_top.shift.sdc
ECO_SHIFT_SCOPE = flow/xbar_top/eco_shift_scope.tcl

# Sign-off read the scheduler's scan_en pin (45.8 fF in its view) and a
# buffer on test_mode's wire across the die over their slew limits at SS,
# which no repair had seen with the test ports held constant.
export TEST_PORT_NETS = scan_en test_mode
export TEST_PORT_SLEW_MARGIN = 20

# GDS
export ADDITIONAL_GDS = $(abspath build/xbar_slice/6_final.gds) $(abspath build/xbar_sched/6_final.gds)
export GDS_ALLOW_EMPTY = fake.*
