include = ["signoff/xbar_top.limits.toml", "signoff/xbar_top.feeds.toml"]
design = "designs/xbar_top.json"

# LAYOUT
# The frozen top's synthesis netlist and the final layout of its timing ECO
# at 900.9 ps, which places the partitions' ECO revisions.
[files]
synth = "build/xbar_top/synth/synth.v"
def = "build/xbar_top/eco/6_final.def"
gds = "build/xbar_top/eco/6_final.gds"

# The func mode runs clk_core at 1.11 GHz, and shift mode is the frozen one.
[[mode]]
name = "func"
sdc = ["constraints/eco/xbar_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_top.shift.sdc"]

# POWER
# The workload runs clk_core at the revision's period, which the bench
# takes from its first period_ns argument.
[power]
workload = "test=workload +period_ns=0.9009"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[macro]]
name = "xbar_slice"
lef = "build/xbar_slice/eco/views/xbar_slice.lef"
gds = "build/xbar_slice/eco/6_final.gds"
lib = { slow = "build/xbar_slice/eco/views/xbar_slice_slow.lib", typical = "build/xbar_slice/eco/views/xbar_slice_typical.lib", fast = "build/xbar_slice/eco/views/xbar_slice_fast.lib" }

[[macro]]
name = "xbar_sched"
lef = "build/xbar_sched/eco/views/xbar_sched.lef"
gds = "build/xbar_sched/eco/6_final.gds"
lib = { slow = "build/xbar_sched/eco/views/xbar_sched_slow.lib", typical = "build/xbar_sched/eco/views/xbar_sched_typical.lib", fast = "build/xbar_sched/eco/views/xbar_sched_fast.lib" }

# CLOCK CROSSINGS
# clk_reg and clk_core are asynchronous. Only the register bridge and the
# reset controller cross between them.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_ctrl.u_core_sync.stage1", "u_reset_ctrl.u_core_sync.stage2"]
reason = "asynchronous core reset, asserted at once and released through two clk_core stages"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reset_ctrl.u_reg_sync.stage1", "u_reset_ctrl.u_reg_sync.stage2"]
reason = "asynchronous register-port reset, asserted at once and released through two clk_reg stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.tree_leaf", "u_reset_ctrl.u_reg_sync.stage2"]
reason = "each domain's reset state, seen in the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.xfer_req", "u_reg_bridge.xfer_ack"]
reason = "request and acknowledge of the register bridge's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_write", "u_reg_bridge.hold_addr", "u_reg_bridge.hold_wdata"]
reason = "held by the register half from the request until the acknowledge; the core half reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.answer_rdata", "u_reg_bridge.answer_error"]
reason = "held by the core half from the acknowledge until the request falls; the register half reads them on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_sched.scan_in", "u_slice*.scan_in"]
modes = ["func"]
reason = "scan data, which no scan flop takes in functional mode because scan_en holds every scan multiplexer on its functional input; shift mode times it against clk_core"

# FROZEN DESIGN
# The ECO starts from the frozen routed top and may only size cells, swap
# threshold voltages and add or remove buffers. The partitions' blocks keep
# their names, places and pins, and their insides are judged at their own
# level.
[frozen]
start = "build/xbar_top/6_final.def"
keep = ["ports", "logic", "pins", "outline", "clock_tree"]

# REVISION TARGETS
# clk_core at 1.11 GHz in func mode, and at most 3% of the frozen cells
# changed, added, removed or moved. The share is taken of the revision's
# placed cells and counts a resized cell that moved twice.
[[goal]]
figure = "period_ns"
max = 0.9009

[[goal]]
figure = "changed_share_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 3
