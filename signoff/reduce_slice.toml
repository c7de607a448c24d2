include = "signoff/reduce_slice.limits.toml"
design = "designs/reduce_slice.json"

# A placed database can stand in for the final one, to judge the grid early
# (-D layout=build/reduce_slice/4_place).
[vars]
layout = "build/reduce_slice/6_final"

[files]
synth = "build/reduce_slice/synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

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

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where a scan chain passes from the core clock's registers to the ring clock's"

[[allow]]
what = "unread_input"
names = ["in_flit[21]", "in_flit[22]", "in_flit[23]"]
reason = "reserved header bits, which the specification's flit format ignores"

# MOVED BY SYNTHESIS
[[retimed]]
registers = ["tracker.in_use", "tracker.slot_count"]
reason = "Yosys infers both arrays as memories, and opt_mem_widen packs sixteen groups or slots into each word. Their flops are named by word and bit (tracker.in_use[0..1][0..95], tracker.slot_count[0..1][0..111]), and the netlist's in_use[1][*] and slot_count[1][*] hold entry 16 rather than entry 1."

# CROSSINGS
# Reset entries come first in shift and capture, where reset_sync holds its output inactive.
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["core_rst_n", "ring_rst_n"]
reason = "In scan mode every reset_sync holds its output inactive, so the reset ports reach only its clear pins, and the tester holds both resets steady through shift and capture."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["core_reset.stage1_reg", "core_reset.stage2_reg"]
reason = "asynchronous assertion, release through the core reset synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["ring_reset.stage1_reg", "ring_reset.stage2_reg"]
reason = "asynchronous assertion, release through the ring reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["config_regs.ack_reg", "config_regs.request_reg", "config_regs.snap_valid_reg"]
reason = "request and acknowledge of the ring-to-core configuration handshake, and the counter snapshot's valid"

[[crossing]]
scheme = "other"
from = ["config_regs.hold_addr[7]_reg"]
to = ["scan_out[28]"]
reason = "the ring domain's chain ends on a ring-clocked address register, placed there by the scan reorder of the final layout, and scan_out is read only in shift, where it is timed against the shift clock"

[[crossing]]
scheme = "qualified"
from = ["config_regs.hold_addr[*]_reg", "config_regs.hold_data[*]_reg"]
reason = "ring-side address and data held from request until acknowledge, taken in the core domain once the request is synchronised"

[[crossing]]
scheme = "qualified"
from = ["config_regs.snap_counter[*][*]_reg", "config_regs.snap_group_done[*]_reg", "config_regs.snap_status[*]_reg"]
to = ["ring_node.ring_out_data[*]_reg"]
reason = "counter snapshot held in the core domain, read on the ring once its valid is synchronised"
