kind = "block"
kit = "asap7"
cells = 30000                      # twice the planned 15,000 of the top's own logic

[limits]
ir_drop_pct = 1.8                  # top share of 3% at 1.25 x power (0.6 + 1.8 at 1 x)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["ingress_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["egress_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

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

[[goal]]
figure = "bench_contribution_interval_cycles"   # FIGURE contribution_interval_cycles, worst slice, saturated
max = 4.0

[[goal]]
figure = "bench_requant_interval_cycles"        # FIGURE requant_interval_cycles, worst slice, saturated
max = 8.0
