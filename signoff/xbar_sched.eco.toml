include = "signoff/xbar_sched.limits.toml"
design = "designs/xbar_sched.json"

# LAYOUT
# The frozen level's synthesis netlist and the final layout of its timing
# ECO at 900.9 ps (make eco).
[files]
synth = "build/xbar_sched/synth/synth.v"
def = "build/xbar_sched/eco/6_final.def"
gds = "build/xbar_sched/eco/6_final.gds"

# POWER
# The workload runs clk_core at the revision's period, which the bench
# takes from its first period_ns argument.
[power]
workload = "test=workload +period_ns=0.9009"

# The top's bench, which tests the scheduler where it stands, builds the
# slices and their memories too.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# The func mode runs clk_core at 1.11 GHz, and shift mode is the frozen one.
[[mode]]
name = "func"
sdc = ["constraints/eco/xbar_sched.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_sched.shift.sdc"]

# PORT BUDGETS
# Shares of the period outside the partition, derived in the specification
# (section Partition budgets) from the top's budgets and the floorplan.
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["req_*", "gnt_*", "crd_*", "xsel_*", "rb_*"]
modes = ["func"]
input_pct = [0, 70]
output_pct = [0, 60]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0, 70]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 50]
output_pct = [0, 50]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["rb_wdata[8]", "rb_wdata[9]", "rb_wdata[10]", "rb_wdata[11]", "rb_wdata[12]", "rb_wdata[13]", "rb_wdata[14]", "rb_wdata[15]", "rb_wdata[16]", "rb_wdata[17]", "rb_wdata[18]", "rb_wdata[19]", "rb_wdata[20]", "rb_wdata[21]", "rb_wdata[22]", "rb_wdata[23]", "rb_wdata[24]", "rb_wdata[25]", "rb_wdata[26]", "rb_wdata[27]", "rb_wdata[28]", "rb_wdata[29]", "rb_wdata[30]", "rb_wdata[31]"]
reason = "the scheduler's writable registers (TX_CREDIT) are 8 bits wide, and the register bus is 32"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the scheduler has no clock gate, so test mode changes nothing in it; the port stays for a uniform scan interface"

# FROZEN DESIGN
# The ECO starts from the frozen routed scheduler and may only size cells,
# swap threshold voltages and add or remove buffers.
[frozen]
start = "build/xbar_sched/6_final.def"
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
