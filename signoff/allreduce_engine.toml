include = "signoff/allreduce_engine.limits.toml"
design = "designs/allreduce_engine.json"
patience = 4

[files]
synth = "build/allreduce_engine/synth.v"
odb = "build/allreduce_engine/6_final.odb"
gds = "build/allreduce_engine/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/allreduce_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/allreduce_engine.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/allreduce_engine.capture.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "reduce_slice"
lef = "build/reduce_slice/views/reduce_slice.lef"
gds = "build/reduce_slice/6_final.gds"
lib = { slow = "build/reduce_slice/views/reduce_slice_slow.lib", fast = "build/reduce_slice/views/reduce_slice_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
