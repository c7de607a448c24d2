kind = "block"
kit = "asap7"
cells = 54000                      # twice the planned 27,000

[limits]
ir_drop_pct = 0.6                  # slice share of 3% at 1.25 x power (0.6 + 1.8 at 1 x)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 4.0  # two-port partial-sum SRAM, active
macro_mw.fakeram_256x128 = 6.0     # single-port residual SRAM, active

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

# Outline at RTL freeze: 54% utilisation of the frozen slice's placed cells,
# taps and macros (14,890 um2 in its first routed sign-off run), core rounded
# up to whole row pairs (166.32 um) with a 1.35 um margin, a die of 169.02 um.
[[goal]]
figure = "die_area_um2"
max = 28600
