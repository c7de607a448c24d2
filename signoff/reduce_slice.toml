include = "signoff/reduce_slice.limits.toml"
design = "designs/reduce_slice.json"

[files]
synth = "build/reduce_slice/synth.v"
odb = "build/reduce_slice/6_final.odb"
gds = "build/reduce_slice/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/reduce_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reduce_slice.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/reduce_slice.capture.sdc"]

# PORT BUDGETS
# The slice's own budgets, derived in the specification from the top's spine
# paths. They bind the slice's SDC and are not part of the locked limits.
[[timing.port]]
name = ["in_valid", "in_flit*", "in_scale*"]
modes = ["func"]
input_ns = [0.0, 0.62]

[[timing.port]]
name = ["out_credit"]
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["in_credit", "out_valid", "out_flit*"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DRIVERS, LOADS AND THE REST
# Every port in every mode: the SDC's BUFx4 driver and 10 fF load, and at least
# half a core period outside the block where no budget above applies.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
