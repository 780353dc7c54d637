include = "signoff/xbar_top.limits.toml"
design = "designs/xbar_top.json"

# LAYOUT
# The flow's own synthesis netlist and its final routed layout (make final).
[files]
synth = "build/xbar_top/synth/synth.v"
def = "build/xbar_top/6_final.def"
gds = "build/xbar_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_top.shift.sdc"]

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
lef = "build/xbar_slice/views/xbar_slice.lef"
gds = "build/xbar_slice/6_final.gds"
lib = { slow = "build/xbar_slice/views/xbar_slice_slow.lib", typical = "build/xbar_slice/views/xbar_slice_typical.lib", fast = "build/xbar_slice/views/xbar_slice_fast.lib" }

[[macro]]
name = "xbar_sched"
lef = "build/xbar_sched/views/xbar_sched.lef"
gds = "build/xbar_sched/6_final.gds"
lib = { slow = "build/xbar_sched/views/xbar_sched_slow.lib", typical = "build/xbar_sched/views/xbar_sched_typical.lib", fast = "build/xbar_sched/views/xbar_sched_fast.lib" }
