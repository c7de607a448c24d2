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

![Routed allreduce_engine, run D2](runs/allreduce_engine_routed.png)

The picture is the routed top of run D2 (metals only): two rows of four
slices facing the spine, which carries the broadcast bus and the egress
links, with the ingress FIFOs in the west strip. `runs/reduce_slice_routed.png`
is the routed slice after its ECO (E2), and the `_placed` pictures show the
units of the placed levels by colour.

The design is **not signed off**. Both levels are routed, filled and
streamed to GDS. The slice has had a whole sign-off run after its ECO stages
(S2, `runs/slice_signoff.rst`): it passes 24 checks and misses setup by
20.8 ps, IR drop and one clock slew. The top's first whole run (S3,
`runs/top_signoff.rst`) had not finished when this pass ended. Its function,
logic, placement, grid, power and DRC checks pass, and LVS finds one short
into a slice's margin. Setup misses by 693.5 ps at SS and hold by 89.9 ps,
because the top's clock tree arrives too late and too unevenly (882 ps
insertion and 255 ps skew at SS in the own flat sessions), its spine paths
are longer than their budget and the scan ports' paths are timed at the core
period in `func`. Its clock, IR, levels and record checks had no result yet. Every
miss stands in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen at commit f75f768. Later RTL changes cite the report,
review row or failing test that needs them. The last changes before the
freeze came from the placed top (run T2: the ingress scale, two commits) and
from the stagger spacing measured on the placed top (eight delay cells per
tap).

## Targets and measured results

Slice figures come from sign-off run S2 on the slice after its ECO (E2, V2;
flow of commit dc07cf5), top figures from the top's detailed route D2 and
the checks of S3 that finished, and the flat figures from the own checks on
the final layouts of both levels (`make -k own-checks` without `own-ir`,
flow of commit dc07cf5). All are on the RTL of f75f768. Figures through the SRAMs rest on their
typical-only views and are estimates.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Slice setup at SS in `func` | 941 ps | -20.8 ps, 53 endpoints (S2, open) | `make signoff-slice` |
| Slice hold, every mode | met | +1.8 ps at FF in `capture`, +4.3 ps in `func` (S2) | `make signoff-slice` |
| Slice IR drop | 0.6% (its share) | 1.18% at 78.1 mW (S2, open) | `make signoff-slice` |
| Slice clock slew | 60 ps | 116 ps at the lockup latch at TT (S2, open) | `make signoff-slice` |
| Slice DRC, LVS, routing | clean | pass (S2) | `make signoff-slice` |
| Top setup in `func` | 941 ps | -693.5 ps at SS, -310.5 ps at FF, 1,880 endpoints (S3, open) | `make signoff-top` |
| Top hold, every mode | met | -43.6 ps at FF in `func`, -89.9 ps at SS in `shift` (S3, open) | `make signoff-top` |
| Top slew | 320 ps | 234 pins over, worst 1.205 ns on a scan input net (S3, open) | `make signoff-top` |
| Flat setup and hold | met | setup -674.5 ps SS, -291.8 ps FF; hold -58.4 ps in `func`, -130.6 ps in `shift` (open) | `make own-flat-timing` |
| Top routing | no overflow, no DRC | 0 overflow (G3), 0 router violations, 0 antennas (D2); DRC passes on 607 windows (S3) | `make route-top`, `make signoff-top` |
| Top LVS | clean | 1 short into the margin of `u_slice_4` (S3, open) | `make signoff-top` |
| Contribution interval, worst slice | at most 4.0 cycles | 4.000 | `test=workload`, `make -f tb/bench.mk bench` |
| Requantized block interval, worst slice | at most 8.0 cycles | 8.000 | `test=requant` |
| Ingress flit to last partial-sum write | at most 8 cycles | 8 (144 flits, 0 over) | `make -f tb/bench.mk latency` |
| Slice utilisation | 54% | 57.5% (S2, open) | `make own-floor` |
| Channels between slices | at most 12 um | 10.76 um | `make own-floor` |
| Scan chains | at most 400 flops, balanced within 5% | 252 chains of 386 to 394 flops, 2.03% | `make own-floor` |
| SLVT share | at most 25% of cells | slice 14.7%, top 20.0%, die 15.1% | `make own-vt-share` |
| Functional insertion delay | at most 595 ps | 882.3 ps at SS, 605.8 ps at FF (open) | `make own-clocks` |
| Skew in `func` | at most 100 ps | 255.2 ps at SS, 189.7 ps at FF (open) | `make own-clocks` |
| Skew in each shift group | at most 100 ps | groups 1 to 3 at most 74.9 ps; group 0 255.2 ps (open) | `make own-clocks` |
| Stagger spacing at the flops | at least 200 ps, FF and SS | 273.2 ps at SS; 109.6 ps at FF (open) | `make own-clocks` |
| Hold in shift at FF across groups | met | +70.2 ps through the lockup latches | `make own-shift-hold` |
| Static IR drop at 1.25 x power | 3% (0.6% slice, 1.8% top at 1 x) | not run (needs the top's shift workload) | `make own-ir` (open) |
| Coverage | 90% lines and branches | slice 100% lines, 99.1% branches (S2) | `signoff run ... --only coverage` |
| Mutants | 26 of 30, 14 of 20 | slice 96.7%, control 85% (S2) | `signoff run ... --only mutants` |

The slice has 66,374 cells (11,213 flops) and the top 31,120 (7,872
flops) at synthesis, about 560,000 cells in all. The specification explains
the difference from the planned 27,000 and 15,000.

Netlist simulations (`tb/netlist.mk`) pass on the slice's final netlist of
E2 (scan shift, load and capture through its 29 chains, and the four-state
reset run in Icarus). On the top's final netlist of D2 with the slice's, the
scan test passes through all 252 chains and 9 lockup latches, with 1,582
shift cycles at the 384 ps tap step and one capture (1,329 s after a 2,524 s
build). The top's four-state run and BIST of all 48 macros, which flags a
stuck bit planted in the SRAM model, have passed only on netlists written
from the placed databases.
`doc/netlist_simulation.rst` has the figures.

## What is closed and open

Closed:

- specification, interface, integration notes, review table and model notes
  in `doc/`;
- the Murphi models of the message protocol and the accumulator pipeline
  (`make model`, outside CI);
- RTL of both levels at full size, frozen; the bit-exact reference model and
  the self-checking bench (11 runs, about 18 s); the latency test;
- both levels from synthesis through clock tree, routing, ECO stages, fill
  and GDS, with a whole sign-off run of the slice (S2) and every miss
  listed;
- the slice's equivalence, RTL match, crossings, DRC, LVS, routing, slews
  and power in S2;
- coverage in CI at both levels;
- the project's own checks as make targets, each seen to reject a damaged
  input (`make own-checks-bad`, `make netlist-bad`), and run on the final
  layouts except the IR check.

Open (also listed in `signoff/pending` where the sign-off command judges
them):

- the top's clock tree: insertion, skew and stagger spacing at FF, and the
  hold misses that follow from them (`runs/top_clock_tree.rst` says where the
  latency goes);
- the top's spine paths from the west strip into the far slices' `in_flit`,
  and the scan input nets that detour around the bottom row;
- the slice's setup (-20.8 ps), IR drop (1.18%), lockup latch clock slew
  and utilisation (57.5%);
- the top was placed with the placed slice's LEF, whose implant obstructions
  differ from the final slice's;
- the rest of the top's sign-off run (routing, clocks, constraints, IR,
  levels, record), which had not finished, and its setup, hold and slews;
- the scan ports' paths, which the `func` SDC times at the core period;
- the LVS short of `net32544` into the 1.35 um margin inside `u_slice_4`,
  which the slice's abstract leaves unobstructed;
- the own IR check at 1.25 x power, and the four-state and BIST runs on the
  top's final netlist.

Weaknesses found and left open:

- the lockup latch and its output net were stitched under one name, which no
  Verilog reader accepts; the final stage renames the net, but the stitching
  script still makes the clash;
- after reset 19 of 29 slice `scan_out` bits and 168 of 252 top bits stay
  unknown in functional mode, although the interface notes call them
  constant, because the last flop of each chain has no reset;
- the kit's clock gate loses its clock arc in OpenSTA once its test enable
  is held high, so the own flat timing reads a mended copy of the kit's
  sequential Liberty in the build folder;
- the flat session's worst `func` setup path ends at a scan input
  (`u_top_ring_node.ring_out_data[12]_reg/SI`), which was not investigated;
- an ECO stage routes every signal wire again, which moves setup by a few
  picoseconds either way and undid the repair's gain on the slice.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on both levels, synthesizes both levels, takes the slice through global
placement, judges each level's constraints early, and runs the project's own
floorplan and scan check (and its planted-fault case) and the latency test
(and its lowered-limit case). It takes about an hour on 15 cores.

Other targets: `make synth-slice`, `make place-slice`, `make cts-slice`,
`make route-slice`, `make eco-slice` (the ECO stages on the routed
database), `make final-slice` (GDS), `make abstract-slice`, the same for the
top (`-top`), `make pictures`, `make check-floorplan`, `make model`,
`make -f tb/bench.mk bench`, the own checks (`make own-checks`,
`make netlist-sim`) and `make signoff`, which rebuilds both levels to GDS and
runs the sign-off command and the own checks. Results go to `build/`.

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
