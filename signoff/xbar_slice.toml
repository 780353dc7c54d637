include = "signoff/xbar_slice.limits.toml"
design = "designs/xbar_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/xbar_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_slice.shift.sdc"]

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
