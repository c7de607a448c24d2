# Compressed all-reduce engine

The engine reduces gradient blocks for one half of a scale-up switch's port
crossbar. Contributions arrive as MXFP8 or top-k blocks on four 192-bit
credit-based ingress links, are steered by block address to one of eight
hardened reduce slices, summed in 32-bit fixed point in partial-sum SRAMs,
requantized to MXFP8 with error feedback and per-lane stochastic rounding, and
merged onto four 96-bit egress links. The kit is ASAP7 and the core clock is
1.0625 GHz (941 ps). Each slice holds four 128x64 two-port regfiles and two
256x128 single-port SRAMs, so the engine places 48 macros. Scan shift clocks
are staggered over four groups of two slices.

![Placed reduce_slice, run P5](runs/reduce_slice_placed.png)

The picture is the placed slice of run P5: the residual SRAMs in the north
corners, the four partial-sum regfiles across the middle, the requantizer
(blue) between them, and the queue, tracker, decoder and ring configuration
along the port edge in the south.

The design is **not signed off**. It is placed at both levels; clock trees,
routing, GDS and the sign-off runs of the layout are open.

## Targets and measured results

Slice figures come from run P5 (flow of commit 3d3182b on the RTL of commit
6e44fc1), top figures from run T2 (commit 749e109); bench
figures from commit 9e92b9d. Layout figures are from placement with ideal clocks;
figures through the SRAMs rest on their typical-only views and are estimates.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Slice setup at SS in `func`, placed | within 5% of 941 ps (WNS >= -47 ps) | WNS -6.4 ps, TNS -35.7 ps | run P5, `make place-slice` |
| Top setup at SS in `func`, placed | 941 ps | WNS -110 ps, TNS -2,679 ps | run T2, `make place-top` (open) |
| Contribution interval, worst slice | at most 4.0 cycles | 4.000 | `test=workload`, `make -f tb/bench.mk bench` |
| Requantized block interval, worst slice | at most 8.0 cycles | 8.000 | `test=requant` |
| Ingress flit to last partial-sum write | at most 8 cycles | 8 (144 flits, 0 over) | `make -f tb/bench.mk latency` |
| Slice utilisation | 54% | 53.39% | `make check-floorplan` on P5 |
| Channels between slices | at most 12 um | 10.76 um | top floorplan, run T2 |
| Scan chains | at most 400 flops, balanced within 5% | slice 29 of 386 to 387, top 20 of 393 to 394 | P5 and T2 global placement |
| SLVT share | at most 25% of cells | slice 13.4%, top 6.8% of synthesized cells | `make synth-slice`, `make synth-top` |
| Functional insertion delay | at most 595 ps | not measured (no clock tree) | open |
| Skew, `func` and each shift group | at most 100 ps | not measured | open |
| Stagger spacing at the flops | at least 200 ps, FF and SS | not measured | open |
| Hold in shift at FF across groups | met | not measured | open |
| Static IR drop at 1.25 x power | 3% (0.6% slice, 1.8% top at 1 x) | not measured | open |
| Coverage | 90% lines and branches | slice 99.7% lines, 98.9% branches | `signoff run ... --only coverage` |
| Mutants | 26 of 30, 14 of 20 | slice 29 of 30, 17 of 20; top 27 of 30, 19 of 20 | `signoff run ... --only mutants` |

First synthesis gave 60,894 cells per slice (10,035 flops) against the planned
27,000, and the top's own logic 27,985 cells. After the timing changes the
slice has 66,374 cells (11,213 flops) and the top 32,523 (7,872 flops), about
560,000 cells in all. The specification explains the difference.

## What is closed and open

Closed:

- specification, interface, integration notes, review table and model notes
  in `doc/`;
- the Murphi models of the message protocol and the accumulator pipeline
  (`make model`, outside CI);
- RTL of both levels at full size, the bit-exact reference model and the
  self-checking bench (11 runs, about 18 s), the latency test;
- constraints by level and mode, synthesis, floorplan, grid and placement of
  the slice, placed within 5% of the period;
- the top floorplanned and placed with eight slices from the slice's abstract;
- the early sign-off runs (lock, sdc, constrained, exceptions, taps) pass on
  both placed databases;
- the floorplan and scan check passes on both placed levels and rejects a
  damaged floorplan (`make check-floorplan-bad`).

Open (also listed in `signoff/pending` where the sign-off command judges
them):

- the top's placed timing (run T2 misses by 110 ps at the ingress scale);
- clock trees, routing, GDS, hand-off views and every layout sign-off check at
  both levels, and the project's own scripts on the routed layout (insertion,
  skew, stagger, flat timing, IR at 1.25 x power, scan shift and four-state
  simulation, BIST on the final netlists);
- RTL freeze.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on both levels, synthesizes both levels, takes the slice through global
placement, judges each level's constraints early, and runs the project's own
floorplan and scan check (and its planted-fault case) and the latency test
(and its lowered-limit case). It takes about an hour on 15 cores.

Other targets: `make synth-slice`, `make place-slice`, `make abstract-slice`,
`make synth-top`, `make place-top`, `make check-floorplan`, `make model`,
`make -f tb/bench.mk bench`. Results go to `build/`.

## Tools

The installed tools are used where they lie: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, rumur for the models, Python 3, and the sign-off command
`signoff`, which is the project's sign-off. Only its SIGNOFF PASS counts as
signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | `common` wrappers, `slice` and `top` RTL |
| `tb/` | testbench, latency test, behavioural models of the two kit macros |
| `model/` | reference model, case generator, Murphi models |
| `tests/cases/` | generated bench cases (generator named in each file), the floorplan check's damaged case |
| `constraints/` | SDC by level and mode, and the flow's own SDC |
| `flow/` | one Yosys or OpenROAD script per stage |
| `scripts/` | floorplan and scan check, placement picture |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions of both levels |
| `doc/` | specification and notes |
| `runs/` | run table, run records and pictures |
