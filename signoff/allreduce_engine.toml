include = ["signoff/allreduce_engine.limits.toml", "signoff/allreduce_engine.power.toml"]
design = "designs/allreduce_engine.json"
patience = 4

# A placed database can stand in for the final one, to judge the grid early
# (-D layout=build/allreduce_engine/4_place).
[vars]
slice_views = "build/reduce_slice/views"
layout = "build/allreduce_engine/6_final"

[files]
synth = "build/allreduce_engine/synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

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

# DRIVERS, LOADS AND THE REST
# Every port in every mode: the SDC's BUFx4 driver and 10 fF load. In shift and
# capture the link ports keep their functional budgets, the tightest of which
# (egress, 380 ps) is the floor for every port the entries above leave out.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "reduce_slice"
lef = "$slice_views/reduce_slice.lef"
gds = "build/reduce_slice/6_final.gds"
lib = { slow = "$slice_views/reduce_slice_slow.lib", typical = "$slice_views/reduce_slice_typical.lib", fast = "$slice_views/reduce_slice_fast.lib" }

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
reason = "lockup latch where a scan chain passes between stagger groups"

# CROSSINGS
# Reset entries for shift and capture and ring entries for capture come first,
# because in scan mode reset_sync is held inactive and the ring registers run
# on the capture clock.
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["core_rst_n", "ring_rst_n"]
reason = "In scan mode every reset_sync holds its output inactive, so the reset ports reach only its clear pins and the slices' reset pins, and the tester holds both resets steady through shift and capture."

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["u_top_ring_node.node_out_valid_reg", "u_top_ring_node.node_out_data[*]_reg", "u_slice_4.ring_out_valid", "u_slice_4.ring_out_data"]
to = ["u_slice_0.ring_in_valid", "u_slice_0.ring_in_data", "u_top_ring_node.ring_out_valid_reg", "u_top_ring_node.ring_out_data[*]_reg"]
reason = "In scan mode the top ring node and every slice's ring registers run on their stagger group's test clock through their clock muxes, the shift taps and the capture edge alike, so this ring path is synchronous to test_clk. Only the slice views, written for the functional mode, still time the ring ports against ring_clk. The shift SDC times scan_en, so shift mode now reaches these data paths too."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_reg", "u_core_reset_sync.stage2_reg"]
reason = "asynchronous assertion, release through the top's core reset synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1_reg", "u_ring_reset_sync.stage2_reg"]
reason = "asynchronous assertion, release through the top's ring reset synchroniser"

# The reset scheme needs a flip-flop at the end, and a slice pin is not one.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "ring_rst_n"]
to = ["u_slice_*.core_rst_n", "u_slice_*.ring_rst_n"]
reason = "The top wires both reset ports straight to the slice pins, and each slice synchronises each reset in its own reset_sync (asynchronous assertion, two-flop release). The slice's own crossings check verifies those synchronisers under the reset scheme."

[[crossing]]
scheme = "synchroniser"
from = ["u_top_ring_node.command_request_reg", "u_top_counters.command_acknowledge_reg", "u_top_counters.snapshot_valid_reg"]
reason = "request and acknowledge of the ring-to-core command handshake, and the counter snapshot's valid, each a level into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_top_ring_node.command_snapshot_reg"]
to = ["u_top_counters.snapshot_loaded_reg", "u_top_counters.snapshot_valid_reg", "u_top_counters.u_snapshot_gate.gate_cell.ENA"]
reason = "The snapshot bit is loaded with the request and cannot change until the handshake is idle again, so it is stable whenever the synchronised request lets the core apply the command."

[[crossing]]
scheme = "qualified"
from = ["u_top_counters.snapshot_count[*]_reg"]
to = ["u_top_ring_node.node_out_data[*]_reg"]
reason = "Counter snapshot loaded in one core cycle and then held. The ring node reads it only while the synchronised snapshot valid is high, and the frame spacing after a snapshot command keeps every read clear of the load."

[[crossing]]
scheme = "other"
from = ["u_slice_*.scan_out[28]"]
to = ["scan_out"]
reason = "Chain 28 of each slice ends on a ring-domain register, and the top wires it straight to its scan_out port. The port is read only in shift, where that register runs on the slice's shift clock."
