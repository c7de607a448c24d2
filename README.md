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

![Routed allreduce_engine, run D4](runs/allreduce_engine_routed.png)

The picture is the routed top D4 on the slice E4 (signal metals M2 to M7,
without the supply meshes on M8 and M9): two rows of four slices facing the
spine, which carries the broadcast bus and the egress links, with the
ingress FIFOs in the west strip. `runs/reduce_slice_routed.png` is the routed
slice E4, and the `_placed` pictures show the units of the placed levels by
colour.

## Status

The engine is **not signed off**, and there is no release.

| Level | Layout | Last sign-off | Verdict | Open |
|---|---|---|---|---|
| `reduce_slice` | E4, 169.02 um square | S5, whole run with `--record` | SIGNOFF OPEN, 27 checks pass | setup, 7.0 ps short at SS on 10 endpoints |
| `allreduce_engine` | D4, 751.68 x 413.64 um | S9, whole run with `--record` | SIGNOFF OPEN, 24 checks pass | setup -281.6 ps at SS, hold in every mode, VSS drop 1.84%, clock slew and port register skew, signal slew |
| `allreduce_engine` | D5, the port hold ECO of D4 | S10, partial runs with `--only` | no verdict (not a whole run); `equiv` and `lvs` pass | hold at FF on 10 ingress scale registers (-6.4 ps), setup, slew, VSS drop 1.84% as on D4; DRC not finished |

- The slice passes every check but setup. Four ECOs have missed it by 20.8,
  15.9, 7.0 and 7.1 ps (E2, E3, E4, E6). Each ECO routes every net again,
  and that route moves the near-critical paths by a few picoseconds either
  way. E6 repaired a second time on fresh global routes and then missed on
  another endpoint, so the slice's layout stays E4.
- D4 is the first routed top of the 169.02 um slice whose netlist is
  equivalent to the synthesised one. Its tree K11 carries the mended scan
  reorder, the ring clock mux step and a capture check of the ring inputs.
  Its ECO stage repaired slew and hold, resized 806 spine repeaters, and the
  threshold stage took 1,565 cells back to LVT, so the top's SLVT share is
  within its limit again (24.88%).
- In scan mode the ring clock mux step took the top's shift hold from
  -420.7 ps (D3) to -9.1 ps (D4), on two `scan_in` ports.
- S9 is the first whole sign-off run of a top of the 169.02 um slice. LVS,
  DRC, equivalence, routing, crossings, grid, macros and power pass on D4.
- Hold at the top's ports missed in sign-off because every flow stage reads
  its SDC before its parasitics. A port delay takes the register nearest the
  mean clock arrival at that moment as its reference, and in the flow it
  took one 21 ps later at FF than sign-off does. A new stage (`5_6_hold`)
  times each sign-off mode at FF with the SPEF read first, puts delay cells
  in front of the port registers and the ring synchronisers, and routes the
  top again. On its result D5, hold passes in `shift` at every corner and in
  `func` and `capture` at SS and TT. At FF it misses only on the ingress
  scale registers, by 6.4 ps on 10 in `func` and 5.0 ps on 7 in `capture`
  (D4: -29.5 ps on 160 and -46.8 ps on 138), whose paths also miss setup.
- The top's setup is far from closed at SS (it passes at TT, +12.1 ps). The
  spine's transport into the slices' inputs misses by up to 281.6 ps, the
  ingress registers behind the input ports by 203.0 ps and the egress ports
  by 99.6 ps. These are budget and RTL questions (see the specification's
  spine transport budget), which ECOs cannot mend.

## RTL freeze

The RTL is frozen at commit f75f768. Later RTL changes cite the report,
review row or failing test that needs them. None was made since. The last
changes before the freeze came from the placed top (run T2: the ingress
scale, two commits) and from the stagger spacing measured on the placed top
(eight delay cells per tap).

## Targets and measured results

Slice figures come from sign-off run S5 on the slice E4 (flow of commit
f23cbfa to detailed route, ECO stage of 06124d8). Top figures come from the
whole sign-off run S9 on the routed top D4 (flow of 9bd76bb, sign-off
configuration of 0179eac) and from the partial runs S10 on D5 (flow of
f46ff84) where the row names them, and the flat
figures from the own checks named in the row (`runs/top_signoff.rst`,
`runs/own_checks_o4.rst`). All are on the RTL of f75f768. Figures through
the SRAMs rest on their typical-only views and are estimates, and sign-off's
power adds the locked SRAM figures to the views' own clock-pin power, which
counts 57.4 mW of SRAM a slice where the requirements count 28 mW.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Slice setup at SS in `func` | 941 ps | -7.0 ps, 10 endpoints (S5 on E4, open after four ECOs) | `make signoff-slice` |
| Slice hold, every mode | met | +6.1 ps at FF in `func` and `capture`, +7.2 ps in `shift` (S5) | `make signoff-slice` |
| Slice IR drop | 0.6% (its share) | 0.42% on each rail at 78.4 mW (S5) | `make signoff-slice` |
| Slice clock slew | 60 ps | 44.9 ps (S5) | `make signoff-slice` |
| Slice port register skew | 47.05 ps | 17.1 ps at SS (S5) | `make signoff-slice` |
| Slice DRC, LVS, routing, electrical, crossings | clean | pass (S5) | `make signoff-slice` |
| Slice outline | at most 28,600 um2 | 28,568 um2, 169.02 um (S5) | `make signoff-slice` |
| Slice utilisation | 54% +-1 | 53.12% (S3, own-floor on E3) | `make own-floor` |
| Slice hold cells | fewest | 2,458, 250.9 um2, against 4,776 in E2 | `runs/slice_signoff.rst` |
| Top setup in `func` | 941 ps | -281.6 ps at SS on 1,614 endpoints, outputs -99.6 ps on 79 (S9 on D4); -279.1 ps at SS and -5.4 ps at TT on one endpoint (S10 on D5) | `make signoff-top` |
| Top hold, every mode | met | D4 (S9): `func` -29.5 ps at FF (160 ingress port registers), `shift` -32.8 ps at FF (`scan_in[1]`), `capture` -46.8 ps at FF (138); D5 (S10): `func` +20.0 ps at SS, +8.2 ps at TT and -6.4 ps at FF on 10 ingress scale registers, `shift` +20.0, +14.7 and +4.9 ps at SS, TT and FF, `capture` +20.0 and +9.0 ps at SS and TT and -5.0 ps at FF on 7 ingress scale registers | `make signoff-top` |
| Top port register skew | 47.05 ps | 52.2 ps at SS, 26 of 1,236 over (S9 on D4) | `make signoff-top` |
| Top clock slew | 60 ps at TT | 134.2 ps at `u_ring_reset_sync.stage2_reg/CLK`, 79 of 7,873 pins over (S9 on D4) | `make signoff-top` |
| Top slew | 320 ps | 94 pins over at SS, worst 670 ps at `wire39992/A` (S9 on D4); 133 on D5 (S10) | `make signoff-top` |
| Top IR drop | 1.8% (its share) | VDD 1.73% (12.1 mV), VSS 1.84% (12.9 mV) inside `u_slice_4`, fed at the bumps (S9 on D4, the same on D5 in S10) | `make signoff-top` |
| Top DRC, routing, crossings, constraints | clean | pass (S9 on D4, DRC on 639 of 3,192 windows) | `make signoff-top` |
| Top netlist equivalence | proved | pass on D4 (S9) and D5 (S10) | `make signoff-top` |
| Top LVS | clean | pass on D4 (S9) and D5 (S10) | `make signoff-top` |
| Flat setup and hold | met | setup -674.5 ps SS, -183.7 ps FF in `func`; hold -58.4 ps in `func`, -130.6 ps in `shift`, -106.2 ps in `capture` (O3, open) | `make own-flat-timing` |
| Contribution interval, worst slice | at most 4.0 cycles | 4.000 (S5) | `test=workload`, `make -f tb/bench.mk bench` |
| Requantized block interval, worst slice | at most 8.0 cycles | 8.000 (S5) | `test=requant` |
| Ingress flit to last partial-sum write | at most 8 cycles | 8 (144 flits, 0 over) | `make -f tb/bench.mk latency` |
| Channels between slices | at most 12 um | 10.79 um (D4) | `make own-floor` |
| Scan chains | at most 400 flops, balanced within 5% | 252 chains of 386 to 394 flops | `make own-floor` |
| SLVT share | at most 25% of cells | slice 14.55% (E4), the top alone 24.88%, die 15.44% (D4, after 1,565 cells went back to LVT) | `make own-vt-share` |
| Functional insertion delay | at most 595 ps | 882.3 ps at SS, 605.8 ps at FF (O3 on D2, open); slices' flops at 605.5 ps in K11 at placement | `make own-clocks` |
| Skew in `func` | at most 100 ps | 255.2 ps at SS, 189.7 ps at FF (O3, open) | `make own-clocks` |
| Skew in each shift group | at most 100 ps | groups 1 to 3 at most 74.9 ps, group 0 255.2 ps (O3, open) | `make own-clocks` |
| Stagger spacing at the flops | at least 200 ps, FF and SS | at SS 377.6, 432.3 and 531.4 ps; at FF 128.9, 176.6 and 233.9 ps with the common path credit (O3, open at FF) | `make own-clocks` |
| Hold in shift at FF across groups | met | +70.2 ps through the lockup latches (O3) | `make own-shift-hold` |
| Static IR drop at 1.25 x power | 3% (0.6% slice, 1.8% top at 1 x) | `func` 12.72% on VDD and 20.12% on VSS, `shift` 1.66% and 3.57% (O4 on D2's grid, open) | `make own-ir` |
| Coverage | 90% lines and branches | pass (S5) | `signoff run ... --only coverage` |
| Mutants | 26 of 30, 14 of 20 | slice pass (S5); top 28 of 30 and 19 of 20 with `test=scan`, 26 of 30 before | `signoff run ... --only mutants` |
| CI | toward 20 minutes | 22 min 59 s on a clean clone of 95c0db5 while sign-off runs and a netlist simulation shared the machine; 14 min 7 s of f3d6767 on a quieter one | `make ci` |

The slice has 66,374 cells (11,213 flops) and the top 31,120 (7,872
flops) at synthesis, about 560,000 cells in all. The specification explains
the difference from the planned 27,000 and 15,000.

Netlist simulations (`tb/netlist.mk`) on the final netlists: the slice's
scan test through all 29 chains and its four-state run pass on E4, and the
top's four-state run passes on D4 with E4 (no control output unknown in 300
cycles after reset). BIST of all 48 macros passes on D4 with E4 (572 s) and reports the stuck bit planted in `u_slice_5.residual_1` (STATUS 0181, fail bit 7). The top's scan shift run passes on D5 with E4 (252 chains, `scan_en` high at all 1,584 shift edges, 892 s), and so does BIST with its planted stuck bit (677 s and 1,040 s); the shift workload was not run on D4 or D5. The earlier top netlists D2 with E2 passed
the scan shift through every chain, BIST of all 48 macros (which also reports
a stuck bit planted in one SRAM model) and the shift workload that annotates
all 2,375,748 pins for the own IR check.
`doc/netlist_simulation.rst` has the figures.

## What is closed and open

Closed:

- specification, interface document (complete enough to verify from, with
  the frozen RTL's known deviations), integration notes, review table and
  model notes in `doc/`;
- the Murphi models of the message protocol and the accumulator pipeline
  (`make model`, outside CI);
- RTL of both levels at full size, frozen; the bit-exact reference model and
  the self-checking bench, with a scan-mode run; the latency test;
- the slice at its locked outline through GDS (E4), with every sign-off check
  but setup passing in S5; its netlist scan and four-state runs pass;
- the top D4 through GDS with a whole sign-off run (S9): 24 checks pass,
  among them `equiv`, `lvs`, `drc`, `routing`, `crossings`, `grid`,
  `macros` and `power`; its four-state and BIST netlist runs pass;
- the port hold stage of the flow and its result D5, equivalent to the
  synthesised netlist (S10);
- the project's own checks as make targets, each seen to reject a damaged
  input; `own-floor` and `own-vt-share` pass on D4 and E4;
- the hand-off views of D4 and E4 (`make handoff`, 20 files and a manifest
  with checksums, 888 MB in `build/handoff/`);
- CI at 14 to 23 minutes.

Open (also listed in `signoff/pending` where the sign-off command judges
them):

- the slice's setup, 7.0 ps short on 10 endpoints after four ECOs;
- the top's setup at SS, 281.6 ps short (S9): the spine's transport into
  the slices' inputs, the ingress registers behind the input ports and the
  egress ports. The spine needs faster repeaters at their optimal spacing,
  the ingress scale logic a budget that leaves room for the input hold
  buffers, or an RTL stage (see the specification's spine transport budget).
  D5 also misses at TT by 5.4 ps on one endpoint;
- the top's hold: on D4 in every mode (S9), on D5 at FF on 10 ingress scale
  registers (-6.4 ps in `func`, -5.0 ps in `capture`), whose paths miss
  setup at SS by 107 to 155 ps;
- the top's slew (94 pins on D4, 133 on D5), clock slew on the ring tree
  (134.2 ps), port register skew (52.2 ps) and the VSS drop (1.84%), all S9;
- D5's DRC (S10's run had not finished; its LVS passes), the own
  flat timing, clock and IR checks on the final layout, and the top's shift
  workload on D4 or D5;
- the insertion delay, 605.5 ps for the slices' flops at placement (K11)
  against 595 ps;
- release 1.0, which waits for a signed-off engine.

Weaknesses found and left open:

- sign-off's power adds the locked SRAM figures (4 and 6 mW) to the SRAM
  views' own clock-pin power (5.85 and 2.99 mW), so each slice counts
  57.4 mW of SRAM where the requirements count 28 mW, and every IR figure is
  pessimistic by about 29 mW a slice;
- the interface document lists four behaviours of the frozen RTL that look
  like faults (snapshot reads in two windows, the first top snapshot read
  after a ring reset, egress credits in the first two cycles after reset),
  each with the rule that avoids it;
- the floorplan check holds the utilisation at 54 +-1 only on the filled
  layout, since the locked outline is sized for the tree and hold buffers,
  so CI's placed slice is reported at 50.15% and not judged;
- the leaf balance made the slice's hold worse (C6) and is used at the top
  alone;
- the tap step and the tap select cannot be seen in RTL simulation, where the
  kit delay cells have no delay, so only the netlist stagger check covers
  them;
- an ECO stage routes every signal wire again, which moves near-critical
  paths by a few picoseconds either way (E6): a route that kept the untouched
  nets' wires ended its first pass with 2.4 million violations;
- the setup repairs at levels with blocks are bounded, and at the top they
  swap thousands of cells to SLVT on paths that thresholds cannot mend (4,216
  in G9); the threshold stage takes back only cells with 200 ps of slack;
- at the top, hold repair buffers an ingress port's net ahead of its fanout,
  so the ingress scale logic waits for the hold buffer too (139 ps on
  `ingress_0_flit[117]` in D3). A step that moved the other loads ahead of
  the buffer was tried on D3's extraction and not adopted, because the hold
  repair after it did not end in reasonable time;
- the top's tree stage leaves 6,164 scan inputs under its hold margin before
  repair with the mended reorder (2,596 in K9), whose cause was not traced;
- a flow script edited while a stage reads it can stop that stage, so the
  flow's scripts are replaced, not edited in place, while runs go on;
- every stage before the port hold stage reads its SDC before its
  parasitics, so its port delays take a reference register chosen on
  arrivals without wires (21 ps late at FF on D4), and the first ECO's hold
  and setup repair of the port paths rests on that reference;
- a slew repair on an extraction sees its split nets as short, and the full
  reroute after it detoured them (D5: 122 pins before, 149 after in the
  flow's report). A repair on the new global routes (D6) was stopped: this
  OpenROAD legalises every cell after each of its steps when the parasitics
  come from the global route, about two minutes a step at the top;
- the port hold stage and the first ECO repeat the wire removal and route
  loop, which `duplicates` lists.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on both levels, synthesizes both levels, takes the slice through placement,
judges each level's constraints early, and runs the project's own floorplan
and scan check (and its planted-fault case) and the latency test (and its
lowered-limit case). The slice's flow runs beside the other checks on at most
14 cores. A run took 22 min 59 s on a clean clone of commit 95c0db5 while
sign-off runs and a netlist simulation shared the machine, and 14 min 7 s of f3d6767 on a quieter one, nearly all of
it in the slice's placement stages.

Other targets: `make synth-slice`, `make place-slice`, `make cts-slice`,
`make route-slice`, `make eco-slice` (the ECO stages on the routed
database; at the top `make eco-top` adds the port hold stage), `make final-slice` (GDS), `make abstract-slice`, the same for the
top (`-top`), `make pictures`, `make check-floorplan`, `make model`,
`make -f tb/bench.mk bench`, the own checks (`make own-checks`,
`make netlist-sim`, `make ir-maps`), `make signoff-sources` (the bump feed
points of the top's grid for the sign-off configuration), `make handoff` (the
hand-off views of both levels and their manifest in `build/handoff/`) and
`make signoff`, which rebuilds both levels to GDS and runs the sign-off
command and the own checks. Results go to `build/`.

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
| `scripts/` | floorplan and scan check, own checks, hand-off views, pictures and drop maps |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions of both levels |
| `doc/` | specification and notes |
| `runs/` | run table, run records and pictures |
