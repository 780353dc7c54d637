include = "signoff/xbar_slice.limits.toml"
design = "designs/xbar_slice.json"

# LAYOUT
# The frozen level's synthesis netlist and the final layout of its timing
# ECO at 900.9 ps (make eco).
[files]
synth = "build/xbar_slice/synth/synth.v"
def = "build/xbar_slice/eco/6_final.def"
gds = "build/xbar_slice/eco/6_final.gds"

# The func mode runs clk_core at 1.11 GHz, and shift mode is the frozen one.
[[mode]]
name = "func"
sdc = ["constraints/eco/xbar_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_slice.shift.sdc"]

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
name = ["rx_*", "tx_*", "rdy_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["xo_cell*", "xi_cell*"]
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = ["sch_*", "rb_*"]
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
names = ["rb_wdata[8]", "rb_wdata[9]", "rb_wdata[10]", "rb_wdata[11]", "rb_wdata[12]", "rb_wdata[13]", "rb_wdata[14]", "rb_wdata[15]", "rb_wdata[16]", "rb_wdata[17]", "rb_wdata[18]", "rb_wdata[19]", "rb_wdata[20]", "rb_wdata[21]", "rb_wdata[22]", "rb_wdata[23]", "rb_wdata[24]", "rb_wdata[25]", "rb_wdata[26]", "rb_wdata[27]", "rb_wdata[28]", "rb_wdata[29]", "rb_wdata[30]"]
reason = "the slice's writable fields are 8 bits wide except the route entry's valid bit, bit 31"

[[allow]]
what = "unread_input"
names = ["xi_cell[65]", "xi_cell[71]", "xi_cell[137]", "xi_cell[143]", "xi_cell[209]", "xi_cell[215]", "xi_cell[281]", "xi_cell[287]"]
reason = "of each port's cell word the egress reads neither sof (bit 65) nor the spare bit 71 (specification, Cell word)"

# FROZEN DESIGN
# The ECO starts from the frozen routed slice and may only size cells,
# swap threshold voltages and add or remove buffers.
[frozen]
start = "build/xbar_slice/6_final.def"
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
