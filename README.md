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

![Routed allreduce_engine, run D10](runs/allreduce_engine_routed.png)

The picture is the routed top D10 on the current RTL with the signed-off
slice R5 (signal metals M2 to M7, without the supply meshes on M8 and M9),
drawn by `scripts/layout_picture.py` from the GDS of `make final-top`: two
rows of four slices facing the spine, which carries the broadcast bus and
the egress links, with the ingress FIFOs and the steering in the west
strip. `runs/reduce_slice_routed.png` is the slice R5, and the `_placed`
pictures show the units of the placed levels by colour.

## Status

**The slice is signed off on the current RTL (SIGNOFF PASS, S21 on R5,
flow of a13fb43); the top is not, and there is no release.** The top of the
current RTL is routed (D10) and its partial sign-off S22 fails on setup and
hold. Every layout and sign-off run before R3 predates the current RTL and
constraints.

The last finished layouts are the slice R5 (flow of a13fb43, S21) and the
top D10 (flow of e24ae94, partial sign-off S22, recorded at 7220a55).
Their databases were lost with the machine they were built on, so the S22
sessions that never ended (`shift` at SS, the capture sessions, `clocks`,
`electrical` and `drc`) have not run since. A rebuild of both levels by
`make` from the committed files began with the slice, R6, which repeats
R4's figures to the hundredth of a picosecond as far as R4's records give
them (`runs/slice_signoff.rst`), through `5_6_seqvt` (setup -43.32 ps,
TNS -961.79 ps, hold +4.49 ps), after a Makefile mend (b391a9d) that lets
one `make` run every slice stage in order. Its patch stage had started,
with no figure yet, at the commit that records R6. The top waits for R6's
final views.

What changed since those layouts:

- RTL (944c590): a snapshot read is decided once, at its header, at the
  slice and at the top; the slice's snapshot registers are no longer
  cleared by the core reset; the RTL checks of the ingress ports and the
  steering are disarmed by `scan_mode` until the next core reset. The bench
  gained the snapshot-read and scan-shift sections of `test=resets`, which
  fail on the RTL before (eight responses 0 with E clear) and pass now.
- Constraints (bc71664, a81ebc1): the release skew of both resets between
  the top and the slices is bounded (slice pin to synchronisers 200 ps for
  the core reset and 400 ps for the ring reset; the top 650/1400 ps port
  wide and 450/1000 ps port to slice pins), with the flat check
  `make own-reset-skew`; `scan_en` is timed in shift and capture at both
  levels, and at the top the tap select against the group multiplexers.
- Slice flow (3d9c9c1, 2cce47c, a13fb43): clock gates balanced to the
  ungated registers after the tree and again on the routed extraction, and a
  useful-skew step in the ECO stage (launch advance and capture delay);
  `scan_en` hold repaired in the ECO stage; a routed patch stage
  (`5_7_patch`: gate advance, launch advance from higher in each register's
  branch, sizing and hold on the routed extraction, then every wire routed
  again), the threshold stages again on its route, and a clock buffer
  threshold stage (`5_10_clockvt`) for the last setup misses and the port
  register window.

| Level | Layout | Last sign-off | Verdict | Open |
|---|---|---|---|---|
| `reduce_slice` | R5, current RTL and flow (a13fb43) | S21, whole run with `--record`, see `runs/slice_signoff.rst` | **SIGNOFF PASS**, 28 checks pass | none; setup +3.76 ps at SS, hold +5.40 ps at FF in every mode, port register skew 37.0 ps |
| `reduce_slice` | R5 before the port step of `5_10_clockvt` | S20, whole run | SIGNOFF FAIL, 27 checks pass | port register skew 49.2 ps at SS (`queue.port_word[4]` early), since taken by the port step |
| `reduce_slice` | R4, flow of 2cce47c | S19, partial (`--only slack,crossings,clocks,electrical`), see `runs/slice_signoff.rst` | SIGNOFF FAIL in the checks run; `crossings` and `electrical` pass, hold +4.49 ps at FF in every mode | setup -43.32 ps at SS on 43 endpoints (`queue.port_word[4]` into `tracker.alloc_slot[0]`, -0.96 ns in all); clock slew 76.9 ps at TT on one pin (`decoder.stage1_offset[0]_reg/CLK`, moved up a level by the launch advance) |
| `reduce_slice` | R3, current RTL, flow of a81ebc1 | S18, whole run | SIGNOFF FAIL, 25 checks pass | setup -40.59 ps at SS on 394 endpoints (`queue.head_select` into the decoder's stage 1); hold -13.1 ps at FF in shift and capture from `scan_en` (since repaired in the flow); the scan-chain-end crossing entry (since renamed); `gatesim` on a bench case removed during the run |
| `reduce_slice` | R2, RTL before 944c590 | S16, whole run with `--record` | SIGNOFF PASS on that RTL | superseded |
| `allreduce_engine` | D10: detailed route of G13 on R5's views, final stage without ECO stages (flow of the commit that records it) | S22, partial, in three runs (timing; logic and layout; DRC) and `--only crossings` again after the shift-mode crossing entry | SIGNOFF FAIL in the checks that ended; `equiv`, `structure`, `crossings`, `placement`, `grid`, `lvs`, `power`, `macros`, `routing` and `levels` pass | setup -175.8 ps at SS in `func` on 681 endpoints (`u_ingress_steering.slice[0].select[3]`); hold -109.5 ps at SS and -87.9 ps at FF in `func` at the ingress input registers, -28.6 ps at FF in `shift` on 6 scan inputs; VSS drop 1.876% inside `u_slice_4` against 1.8% (open, as on D8); `func` at TT: setup +1.9 ps, hold -94.9 ps; S22 was stopped after 2 h 10 min to free the machine for CI, before `shift` at SS, the capture sessions, `clocks`, `electrical` and `drc` (387 windows written) ended |
| `allreduce_engine` | T18, K15, G13: current RTL placed, clocked and routed globally on R5's views (flow of the commit that records them) | none | not judged | setup -169.62 ps at global route (TNS -30,834 ps, `u_ingress_steering.slice[0].select`), hold -114.26 ps; no detailed route |
| `allreduce_engine` | T17, K14, G12: current RTL placed, clocked and routed globally on R3's views | none | not judged | setup -143.95 ps at global route (TNS -30,033 ps, `u_slice_7/in_scale[4]`), hold -90.52 ps; no detailed route |
| `allreduce_engine` | D9, look-ahead RTL of b81d0d8 on R2's views | S17, partial, stopped | `equiv` passed | setup -130.4 ps, hold -138.9 ps in the flow; the ECO stage on D9 read -208.67 ps |

On the current RTL the slice's setup missed by about 40 ps on the paths
from the queue's head select and port word registers into the tracker's
allocation registers and the decoder's first stage: R3 placed at -40.3 ps
against -6.4 ps for the earlier placements P5 and P6, so synthesis of the
changed netlist (66,823 cells against 66,374) gave a slower structure on
that path class. The gate balance and the useful-skew steps (R4) cut the
total negative slack from -5,568 to -962 ps but left -43.32 ps. R5's routed
patch moved the launching registers' clocks on the routed extraction and
closed the rest by sizing, to -5.50 ps after its new route, and the clock
buffer threshold stage took the capture side later without new wires
(`runs/slice_signoff.rst`, R3 to R5).

The older sections below keep the figures of the layouts before the
current RTL, each named by its run; they are history, not the state of
the current build.

The rebuilt slice did not repeat E8 at first, because the detailed route
does not give the same wires on every run: R1, with the useful-skew and
clock threshold stages that named E4's branches, read setup -10.73 ps at SS
on the tracker's allocation registers and one scan input pin at 335.4 ps
against the 320 ps slew limit (S14, SIGNOFF FAIL). Those two stages are
replaced by one that reads its targets from the timing report
(`5_6_seqvt`): the registers at both ends of each path under 3 ps of setup
slack, and the drivers of pins over the slew limit, take their SLVT twins,
with no new wire. R2 is that stage on R1's routed database
(`runs/slice_signoff.rst`).

| Level | Layout (before the current RTL) | Last sign-off | Verdict | Open |
|---|---|---|---|---|
| `reduce_slice` | R2, the rebuilt slice R1 with the register threshold stage (flow of a56b463) | S16, whole run with `--record` (commit 6d7c244) | **SIGNOFF PASS**, 28 checks pass | none |
| `reduce_slice` | E8, E7 with slower threshold twins of two buffers on the requantizer's stage 1 clock branch | S7, whole run with `--record` (commit 15769fd) | **SIGNOFF PASS**, 28 checks pass | none |
| `reduce_slice` | R1, the slice rebuilt from the committed files (flow of 73685d1) | S14, whole run without `--record` | SIGNOFF FAIL, 27 checks pass | setup -10.73 ps at SS on 17 endpoints (`tracker.alloc_onehot[9]`), one slew pin at 335.4 ps (`config_regs.count_group_done[128]_reg/SI`) |
| `reduce_slice` | E7, E4 with a clock buffer in front of two branches | S6, whole run with `--record` | SIGNOFF OPEN, 27 checks pass | setup, 0.86 ps short at SS on 4 endpoints (`requant.lane[3].datapath.p1_magnitude`, behind an SRAM read) |
| `reduce_slice` | E4, 169.02 um square | S5, whole run with `--record` | SIGNOFF OPEN, 27 checks pass | setup, 7.0 ps short at SS on 10 endpoints |
| `allreduce_engine` | D4, 751.68 x 413.64 um, on E4 | S9, whole run with `--record` | SIGNOFF OPEN, 24 checks pass | setup -281.6 ps at SS, hold in every mode, VSS drop 1.84%, clock slew and port register skew, signal slew |
| `allreduce_engine` | D5, the port hold ECO of D4, on E4 | S10 and S12, partial runs with `--only`; S11, a whole run ended by the kernel after 1 h 55 min | no verdict; `equiv`, `lvs`, `crossings` and `power` (655.66 mW) pass | hold at FF on 10 ingress scale registers (-6.4 ps), setup, slew, VSS drop 1.84% as on D4; DRC not judged |
| `allreduce_engine` | D8, the routed patch stage on D5, on E8 | S13, partial runs with `--only` | no verdict; `equiv`, `lvs`, `crossings`, `grid`, `macros`, `placement`, `power`, `parasitics` and `corners` pass | setup -282.4 ps at SS; hold -38.3 ps at FF behind one moved clock wire buffer, which is also the one pin over the slew limit; clock slew 80.2 ps at TT (37 pins), port register skew 53.0 ps at SS; VSS drop 1.843% (VDD 1.73% passes); `routing`, `levels` and `drc` never ended, since the run was lost with its machine |
| `allreduce_engine` | D7, the first run of the patch stage | none | not judged | each rebuilt chain kept one repeater, at its tail (2,470 ps of slew); not taken further |
| `allreduce_engine` | D9, the look-ahead steering (b81d0d8) routed on R2's views, before its ECO stages | S17, partial (`--only`), stopped after one timing session | `equiv` passes | setup -130.4 ps and hold -138.9 ps in the flow's extraction; slew on 920 pins in the shift session at SS |
| `allreduce_engine` | T13, the look-ahead steering (b81d0d8) placed on the slice's placed views | none | not judged | tree, route and every sign-off check |

- E8 moves the last branch, behind the requantizer's stage 1 clock gate,
  without new wires: the clock threshold stage of commit 935d85b, since
  replaced by the register threshold stage, gives the
  buffer in front of the gate and the leaf buffer of the worst endpoint
  their LVT twins, which share footprint, pins and wires with the SLVT
  cells. S7 reads setup +0.78 ps at SS and hold +5.7 ps at FF, and every
  check passes (`runs/slice_signoff.rst`).
- E7 moves the clock of the two branches that carry the slice's last setup
  misses (the decoder's stage 1 behind its clock gate, one requantizer
  register) by one buffer each, instead of repairing their data paths again:
  S6 reads setup -0.86 ps at SS on 4 of 23,048 endpoints (E4: -7.0 ps on
  10 in S5), and every other check passes, hold at +7.1 ps at FF. The
  decoder's paths now pass; the 4 left run from the SRAM `residual_1` into
  the requantizer's stage 1 registers of lane 3, which sit behind another
  clock gate (`requant.p1_gate`) that E7 left alone. Four ECOs on
  the data paths had missed by 20.8, 15.9, 7.0 and 7.1 ps (E2, E3, E4, E6),
  because each full route moves the near-critical paths by a few
  picoseconds.
- The top's figures up to D5 are on E4; D8's are on E8, whose abstract is
  E4's file.
- The patch stage (`5_7_patch`) takes the causes that S9 and S10 named, on
  D5's routed database: copies of the drivers of the clock nets over the
  slew limit or with late port registers, the scan and ring port chains that
  ran 175 um along the die's edge beside a slice built again through the
  spine, copies of the two widest spine buffers, and hold repair per mode.
  Its first result D7 kept one repeater a chain, because `insert_buffer`
  renames the buffer it is given; the stage now makes each repeater itself.
  On its second result D8, S13 reads 1 pin over the slew limit (D5: 133)
  and a clock slew of 80.2 ps at TT on 37 pins (D4: 134.2 ps on 79), and
  port register skew of 53.0 ps at SS with the egress link registers
  early. D8's hold misses by 38.3 ps at FF at the slot registers of
  `egress[0].u_merge.source[1]`, because the stage moved the wire buffer in
  front of their entry clock gate next to the gate and left a 270 um net at
  its input. That buffer's input is the one slew pin. The next step is to
  place a moved driver between its input's driver and its sinks.
- D4 is the first routed top of the 169.02 um slice whose netlist is
  equivalent to the synthesised one; S9 passes LVS, DRC, equivalence,
  routing, crossings, grid, macros and power on it.
- Hold at the top's ports missed in sign-off because every flow stage reads
  its SDC before its parasitics, and a port delay takes the register nearest
  the mean clock arrival at that moment as its reference (21 ps later at FF
  in the flow than in sign-off). The port hold stage (`5_6_hold`) times each
  mode at FF with the SPEF read first; on its result D5 hold passes in
  `shift` at every corner and in `func` and `capture` at SS and TT, and
  misses at FF only on the ingress scale registers (6.4 ps on 10 in `func`,
  5.0 ps on 7 in `capture`).
- The top's setup misses by 279.1 ps at SS (D5) on the spine's transport
  into the slices' inputs. The worst path holds 945 ps of data against the
  941 ps period, and the 8-cycle latency leaves no cycle for a spine
  register stage, which would take one out of the slice's issue pipeline.
  Three attempts have missed it (see `signoff/pending`).

## RTL freeze

The RTL was frozen at commit f75f768. Later RTL changes cite the report,
review row or failing test that needs them. Two were made since. The
second (944c590) mends snapshot reads during a core reset and the RTL
checks in scan mode, each with a bench section that fails before it (see
Status); it changed the slice as well. The first: the top's
steering registers each slice's grant a cycle ahead, from the next cycle's
heads, pointer and lock, and each ingress link registers its head a cycle
ahead, because the spine path from the FIFOs into the slices missed setup by
279 ps at SS on the routed top D5 with the buffer's read logic and the
arbitration in it (`signoff/pending`, the specification's Spine transport).
Its behaviour is cycle for cycle that of the design before it, and its
proof, its mutants, the west-end testbench of its review, the bench and the
latency test pass. Top figures below from T11 to T14, K12, G10, D9 and S17
are on this change's RTL (T11 and T12 on its first two commits, 42fe097 and
0ff66c0), those from T16 to T18, K14, K15, G12, G13, D10 and S22 on the
current RTL, and all others on the RTL before it. The last changes before the
freeze came from the placed top (run T2: the ingress scale, two commits) and
from the stagger spacing measured on the placed top (eight delay cells per
tap).

## Targets and measured results

Figures on the current RTL: the slice R5 (S21, whole run with `--record`,
flow of a13fb43, pending file of the commit that records it), R3 (S18,
whole run, commit 259f533 with the flow of a81ebc1) and R4 (the flow's
final report and S19, partial, flow of 2cce47c); the top's placement, tree
and global route T18, K15 and G13 on R5's views, its detailed route D10 and
D10's partial sign-off S22 (flow of e24ae94); `own-reset-skew` on D10 with
R5: core reset margin 445.3 ps at SS and 588.0 ps at FF, ring reset margin
3,585.2 ps at SS and 3,774.8 ps at FF; the top's placement, tree and
global route T17, K14 and G12 on R3's views (flow of a81ebc1);
`own-reset-skew` on R3's placed slice with the early top placement T16 on
its placed views: the core reset's release window 92.4 ps wide with a
margin of 774.1 ps at SS (50.9 and 834.2 ps at FF), the ring reset's
121.9 ps with 3,803.6 ps at SS. S18 on R3
also passed `equiv`, `lvs`, `drc`, `routing`, `grid`, `macros`,
`placement`, `parasitics`, `electrical`, `clocks`, `corners`, `power`
(78.81 mW), `ir`, `mutants`, `coverage` and `rtl`. Everything below this
paragraph is on the RTL before 944c590 unless its row says otherwise; the
slice rows name S21 on R5 first where it measured them.

Slice figures come from the whole sign-off run S16 on the slice R2 (flow
of commit 73685d1 to the threshold stage, register threshold stage of
a56b463, pending file of 6d7c244) and, where the row names it, from S7 on
E8 (useful-skew stage of 7d1002d, clock threshold stage of 935d85b), S5 on
E4 or S14 on R1. The look-ahead top's figures are the flow's, from G10 and
D9 (flow of 71002d5). Other top figures come from
the whole sign-off run S9 on the routed top D4 (flow of 9bd76bb, sign-off
configuration of 0179eac), the partial runs S10 and S12 on D5 (flow of
f46ff84) and the partial runs S13 on D8 with E8 (flow of eb61b07, pending
file of 42dc109) where the row names them, and the own checks'
figures from the runs named in the row (`runs/top_signoff.rst`,
`runs/own_checks_o4.rst`, `runs/own_checks_o6.rst`, `runs/ir_workloads.rst`;
own-ir on D5 and E4 with the scripts of 7d1002d, O6 on D8 and E8 with those
of eb61b07). The look-ahead figures are on the RTL of b81d0d8, those that
name T16 to T18, K14, K15, G12, G13, D10 or S22 on the current RTL, and
all others on the RTL of f75f768. Figures through
the SRAMs rest on their typical-only views and are estimates, and sign-off's
power adds the locked SRAM figures to the views' own clock-pin power, which
counts 57.4 mW of SRAM a slice where the requirements count 28 mW.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Slice setup at SS in `func` | 941 ps | +3.76 ps (S21 on R5, current RTL); +3.87 ps (S16 on R2); +0.78 ps (S7 on E8); -10.73 ps on 17 endpoints (S14 on R1) | `make signoff-slice` |
| Slice hold, every mode | met | +5.40 ps at FF in every mode (S21 on R5); +4.49 ps (S16 on R2); +5.7 ps (S7 on E8) | `make signoff-slice` |
| Slice IR drop | 0.6% (its share) | 0.417% (2.92 mV) at 79.58 mW (S21 on R5); 0.42% at 78.48 mW (S16 on R2; S5 to S7 the same) | `make signoff-slice` |
| Slice clock slew | 60 ps | 39.4 ps (S21 on R5); 47.6 ps (S16 on R2) | `make signoff-slice` |
| Slice port register skew | 47.05 ps | 37.0 ps at SS (S21 on R5); 32.2 ps (S16 on R2); 17.5 ps (S7 on E8) | `make signoff-slice` |
| Slice DRC, LVS, routing, electrical, crossings | clean | pass (S21 on R5; S16 on R2) | `make signoff-slice` |
| Slice outline | at most 28,600 um2 | 28,568 um2, 169.02 um (S5) | `make signoff-slice` |
| Slice utilisation | 54% +-1 | 53.12% (S3, own-floor on E3) | `make own-floor` |
| Slice hold cells | fewest | 2,458, 250.9 um2, against 4,776 in E2 | `runs/slice_signoff.rst` |
| Top setup in `func` | 941 ps | -175.8 ps at SS on 681 endpoints (S22 on D10, current RTL, no ECO stages); -282.4 ps at SS on 1,624 endpoints, outputs -92.6 ps on 79, -5.4 ps at TT on 3 (S13 on D8); -279.1 ps at SS (S10 on D5, the best); -281.6 ps (S9 on D4); open after four attempts; on the look-ahead RTL -116.5 ps at global route (G10) and -130.4 ps on the routed D9 before its ECO stages, in the flow | `make signoff-top` |
| Top hold, every mode | met | D10 (S22): `func` -109.5 ps at SS and -87.9 ps at FF at the ingress input registers, `shift` -28.6 ps at FF on 6 scan inputs; D8 (S13): `func` +4.6 ps at SS, -21.5 ps at TT and -38.3 ps at FF, `capture` -21.5 and -38.3 ps at TT and FF, `shift` -10.3 and -30.0 ps at TT and FF, all at `egress[0].u_merge.source[1]`'s slot registers; D5 (S10): -6.4 ps at FF on 10 ingress scale registers in `func`, -5.0 ps on 7 in `capture`, `shift` met; D4 (S9): -29.5, -32.8 and -46.8 ps at FF | `make signoff-top` |
| Top `scan_en` and tap select timing | met | no figure at the top for `scan_en` into `u_test_clock_control.shift_select_reg` at SS in `shift` (setup and hold), `scan_en` to every SE pin and clock-gate test enable in `capture` at SS, TT and FF, and the group multiplexers' select check at SS: S22 on D10 was stopped before those sessions ended; `shift` setup into that register +1.95 ns at TT and +1.56 ns at FF (S22) | `make signoff-top` |
| Top port register skew | 47.05 ps | 53.0 ps at SS, 57 of 1,236 over, `egress[3].u_port.link_flit[67]` early (S13 on D8); 45.7 ps at TT and 42.3 ps at FF pass; 52.2 ps on D4 (S9) | `make signoff-top` |
| Top clock slew | 60 ps at TT | 80.2 ps at `ingress[2].u_port.input_flit[27]_reg/CLK`, 37 of 7,873 pins over (S13 on D8); 134.2 ps, 79 over on D4 (S9) | `make signoff-top` |
| Top slew | 320 ps | 1 pin over in every mode and corner, `wire32184/A` at 461 ps at SS (S13 on D8); 133 on D5 (S10), 94 on D4 (S9) | `make signoff-top` |
| Top IR drop | 1.8% (its share) | VSS 1.876% (13.1 mV) inside `u_slice_4`, VDD passes, 666.37 mW (S22 on D10); VDD 1.73% (12.1 mV), VSS 1.843% (12.9 mV) inside `u_slice_4`, fed at the bumps (S13 on D8; the same on D4 in S9 and D5 in S10) | `make signoff-top` |
| Top DRC, routing, crossings, constraints | clean | pass (S9 on D4, DRC on 639 of 3,192 windows) | `make signoff-top` |
| Top netlist equivalence | proved | pass on D10 (S22), on D4 (S9), D5 (S10) and D8 (S13) | `make signoff-top` |
| Top LVS | clean | pass on D10 (S22), on D4 (S9), D5 (S10) and D8 (S13) | `make signoff-top` |
| Flat setup and hold | met | D8 with E8 (O6): setup -316.6 ps at SS; hold -54.8 ps at FF in `func` and `capture`, -30.0 ps in `shift`, all behind the moved clock wire buffer; inside the slices +5.04 ps at FF (D5 with E8); O3 on D2: setup -674.5 ps, hold -58.4, -130.6 and -106.2 ps | `make own-flat-timing` |
| Contribution interval, worst slice | at most 4.0 cycles | 4.000 (S5) | `test=workload`, `make -f tb/bench.mk bench` |
| Requantized block interval, worst slice | at most 8.0 cycles | 8.000 (S5) | `test=requant` |
| Ingress flit to last partial-sum write | at most 8 cycles | 8 (144 flits, 0 over) | `make -f tb/bench.mk latency` |
| Channels between slices | at most 12 um | 10.79 um (D8 with E8, O6) | `make own-floor` |
| Scan chains | at most 400 flops, balanced within 5% | 252 chains of 386 to 394 flops on D8 with E8; the look-ahead RTL has 23 top chains of 381 to 382 flops (T13's stitching) and 255 in all | `make own-floor` |
| SLVT share | at most 25% of cells | slice 14.55%, the top alone 24.55%, die 15.43% (D8 with E8, O6) | `make own-vt-share` |
| Functional insertion delay | at most 595 ps | 749.3 ps at SS, 554.1 ps at FF (O6 on D8 with E8); 764.9 ps on D5 with E4; 882.3 ps in O3 | `make own-clocks` |
| Skew in `func` | at most 100 ps | 147.1 ps at SS, 137.1 ps at FF (O6); 149.2 ps on D5; 255.2 ps in O3 | `make own-clocks` |
| Skew in each shift group | at most 100 ps | groups 1 to 3 at most 87.3 ps, group 0 (the top's registers) 147.1 ps (O6) | `make own-clocks` |
| Stagger spacing at the flops | at least 200 ps, FF and SS | at SS 520.2, 481.3 and 501.0 ps; at FF 183.8, 188.6 and 217.4 ps with the common path credit (O6, open at FF; O3: 128.9, 176.6, 233.9 ps) | `make own-clocks` |
| Hold in shift at FF across groups | met | +119.2 ps through the lockup latches (O6) | `make own-shift-hold` |
| Static IR drop at 1.25 x power | 3%, the slice's share 0.75% and the top's 2.25% | `func` 2.55% on VDD and 2.69% on VSS (top 2.02% and 2.17%, slice 0.52%), `shift` 0.32% and 0.35% (O5 on D5 and E4, `runs/ir_workloads.rst`) | `make own-ir` |
| Coverage | 90% lines and branches | slice 819 of 819 lines, 339 of 340 branches (S21 on R5); pass (S5) | `signoff run ... --only coverage` |
| Mutants | 26 of 30, 14 of 20 | slice 29 of 30 and 18 of 20 (S21 on R5); top 29 of 30 and 20 of 20, slice 29 of 30 and 17 of 20 (CI on 65746e8) | `signoff run ... --only mutants` |
| CI | toward 20 minutes | 22 min 57 s on a clean clone of 36940d4 beside the slice's rebuild R6 (another machine); 32 min 21 s on a clean clone of 3348fa3 while the top's sign-off ran beside it until that run was stopped; 33 min 4 s on a clean clone of 65746e8 beside the top's ECO stage and an early sign-off run; 32 min 15 s of b81d0d8 beside the slice's detailed route; 14 min 7 s of f3d6767 on a quieter machine | `make ci` |

The slice has 66,823 cells on the current RTL (66,374 with 11,213 flops
on the RTL before) and the top 34,596 (8,776
flops, 31,120 and 7,872 before the look-ahead registers) at synthesis,
about 565,000 cells in all. The specification explains
the difference from the planned 27,000 and 15,000.

Netlist simulations (`tb/netlist.mk`) on the netlists of D5 and E4, the
top and slice of the first hand-off, of the signed-off slice E8, of the
slice R2, and of the slice R5 of the current RTL that `make` builds now (no
top netlist exists on the look-ahead or the current RTL):

| Run | Level | Result |
|---|---|---|
| scan shift, load and capture through every chain | slice (R5) | pass, 29 chains of 386 to 387 flops, one lockup latch, 5,486 flops captured, `scan_en` high at all 1,556 shift edges (build 184 s, run 11 s) |
| four-state, no control output unknown after reset | slice (R5) | pass, 400 core cycles, `scan_out` excluded (14 s) |
| random shift workload for the IR check | slice (R5) | pass, 300 cycles of 10 ns, 360,209 variables (run 6 s) |
| scan shift, load and capture through every chain | slice (R2) | pass, 29 chains of 386 to 387 flops, one lockup latch, `scan_en` high at all 1,556 shift edges (build 201 s, run 11 s) |
| four-state, no control output unknown after reset | slice (R2) | pass, 400 core cycles (16 s) |
| random shift workload for the IR check | slice (R2) | pass, 356,968 variables (run 6 s) |
| scan shift, load and capture through every chain | slice (E8) | pass, 29 chains of 386 to 387 flops, one lockup latch, `scan_en` high at all 1,556 shift edges (build 140 s, run 8 s) |
| four-state, no control output unknown after reset | slice (E8) | pass, 400 core cycles (10 s) |
| scan shift, load and capture through every chain | slice (E4) | pass, 29 chains, one lockup latch |
| four-state, no control output unknown after reset | slice (E4) | pass |
| scan shift, load and capture through every chain | top (D5 with E4) | pass, 252 chains of 386 to 394 flops, 9 lockup latches, `scan_en` high at all 1,584 shift edges (892 s) |
| BIST of all 48 macros, and a planted stuck bit | top (D5 with E4) | pass (677 s); the bit in `u_slice_5.residual_1` reported as STATUS 0181 (1,040 s) |
| four-state, no control output unknown after reset | top (D5 with E4) | pass, 300 core cycles, `scan_out` excluded (174 s) |
| random shift workload for the IR check | top (D5 with E4), slice (E4) | pass, every pin annotated (291 s, 6 s) |

The top's runs have not been repeated on E8 or on the patch stage's result.
`doc/netlist_simulation.rst` has the figures.

## What is closed and open

On the current RTL (commit a13fb43 and later):

- closed: the slice R5 signed off (S21, SIGNOFF PASS, recorded in
  `runs/signoff.csv`), with its three timing views from `make
  abstract-slice` (one session a corner) and its netlist scan, four-state
  and shift workload runs; the snapshot-read and scan-mode mends with their
  bench sections; the reset release skew bounds with `make
  own-reset-skew`, which passes on the routed top D10 with R5 (core reset
  margin 445.3 ps at SS and 588.0 ps at FF, ring reset 3,585.2 and 3,774.8
  ps, nine synchronisers each, `build/own_d10`) and on the placed R3 and
  T16, and fails its bad case; `scan_en` timed in shift and capture at
  both levels (S22 times `scan_en` into the tap select register at +1.56 ns
  at FF in `shift`); the tap select's multicycle pair with its timed
  testbench (`make tap-select`, both corners, three damaged copies
  rejected, in CI); the top's surviving sign-off mutant 27 and the slice's
  survivors 1, 92 and 108 proved equivalent in CI
  (`tb/formal/equivalent.mk`), each with a negative run; the top D10 routed
  with no violation, and `make handoff` (20
  files, 894 MB, manifest with checksums) from D10 and R5;
- open: the top's sign-off on the current RTL. S22 on D10 fails setup
  (-175.8 ps at SS) and hold (-109.5 ps at SS, -87.9 ps at FF in `func`,
  -28.6 ps at FF in `shift`), its VSS drop reads 1.876% inside `u_slice_4` against
  the top's 1.8% share (VDD passes, 666.37 mW), and S22 was stopped after 2 h 10 min,
  before `shift` at SS, the capture sessions, `clocks`, `electrical` and
  `drc` ended; none of those has a figure on D10, whose database was lost
  with its machine, and the rebuild has not yet reached the top (R6, the
  slice, was in its patch stage at the commit that records it). The top's ECO, port hold and patch stages were written for the
  layouts of the RTL before 944c590 and last ran at eb61b07 (D8); they stay
  in the flow behind `TOP_FINISH_SOURCE=5_7_patch` and did not run on D10.
  The top's netlist simulations on D10 (the scan build was ended by the
  kernel for memory beside S22) and the own flat timing, clock and IR
  checks on D10 have not run;
- weaknesses found: the timed testbench of the tap select (`make
  tap-select`) runs the RTL with one Liberty table entry a cell at FF and
  SS and no wires, and its select register switches with no
  clock-to-output delay; the top's flat group 3 `scan_en` hold is
  pessimistic from the locked [0, 4] ns input window; the flow SDC leaves
  `scan_en` without hold up to the slice's ECO stage; the look-ahead
  harness's gated clock is ignored by `read_slang`, so its clocks are free;
  the slice's bench list has no `test=scan`, and the slice netlist runs did
  not try it; redundant RTL terms at `block_tracker.sv:160` and
  `requantizer.sv:114` (mutants 1 and 92); the argument for mutant 1 holds
  in `func` only; the top's reset path to the far slices is tight (450 ps
  against about 410 ps of wire in T16); `own_power.tcl` reads the shift SDC;
  the hand-off SDC's `-hold -1` rests on OpenSTA's semantics; R5's
  stamps: the databases of `5_4_eco`, `5_5_vt` and `5_6_seqvt` are R4's,
  made before edits that keep their behaviour (a procedure taken out of
  `flow/launch_advance.tcl`, stage names read from the environment in the
  threshold scripts), and their stamps were refreshed by hand; the rebuild
  R6 by `make` from a clean build repeats R4's figures through
  `5_6_seqvt` to the hundredth of a picosecond, the ECO stage's detailed
  route included, but R6's patch and later stages have not ended, so the
  rebuilt slice is not yet shown to be R5; R5's hold at FF is 5.40 ps, and no flat check of a
  top with R5 has run; the port step of `5_10_clockvt` takes the mean of
  all core_clk registers, since its own walk of the port registers gives a
  set with a lower mean than sign-off's (279.9 against 298 ps); the flow
  still has three near-copies of the wire removal and detailed route loop
  (`flow/eco.tcl`, `flow/eco_reroute.tcl`, `flow/patch_reduce_slice.tcl`).

Earlier layouts, on the RTL before:

Closed:

- specification, interface document (complete enough to verify from, with
  the frozen RTL's known deviations), integration notes, review table and
  model notes in `doc/`;
- the Murphi models of the message protocol and the accumulator pipeline
  (`make model`, outside CI);
- RTL of both levels at full size, frozen; the bit-exact reference model and
  the self-checking bench, with a scan-mode run; the latency test;
- the look-ahead steering at the top (grant, select and head registers):
  its assertions in the RTL, its proof by k-induction with nine mutants
  that the proof rejects (`tb/formal/formal.mk`), the west-end testbench of
  its review with ten rule mutants that it rejects (`tb/west_end.mk`), the
  bench and the latency test, all in CI;
- the slice at its locked outline through GDS, signed off on that RTL: R2
  passed every sign-off check in the whole run S16 (SIGNOFF PASS, recorded
  in `runs/signoff.csv` until S21 on R5 replaced the figures), as E8 did in
  S7; the netlist scan and four-state runs passed on E8 and R2, and E8's
  hold inside the top's flat timing was +5.04 ps at FF;
- the top D4 through GDS with a whole sign-off run (S9): 24 checks pass,
  among them `equiv`, `lvs`, `drc`, `routing`, `crossings`, `grid`,
  `macros` and `power`; its four-state and BIST netlist runs pass;
- the port hold stage and its result D5: `equiv`, `lvs`, `crossings` and
  `power` pass (S10, S11, S12); its scan, BIST and shift workload netlist
  runs pass;
- the patch stage's second result D8 on E8: `equiv`, `lvs`, `crossings`,
  `grid`, `macros`, `placement`, `power`, `parasitics` and `corners` pass
  (S13), and its slew misses fell from 133 pins to 1;
- the project's own checks as make targets, each seen to reject a damaged
  input; `own-floor`, `own-vt-share` and `own-shift-hold` pass on D8 and E8
  (O6), and `own-ir` (both workloads at 1.25 x) on D5 and E4 (O5);
- the hand-off target (`make handoff`, 20 files and a manifest with
  checksums), run on D8 and E8 (891 MB, 11 min 19 s) and on D5 and E4;
  those views are not kept and predate the look-ahead RTL;
- CI at 14 to 34 minutes; 20 min 11 s on a clean clone of 2cce47c beside S19 and the slice's final stages.

Open (also listed in `signoff/pending` where the sign-off command judges
them):

- the top's setup at SS, after four attempts: 282.4 ps short on D8 and
  279.1 ps on D5 (S13, S10) on the RTL before the look-ahead steering, and
  on the look-ahead RTL -116.5 ps at global route (G10) and -130.4 ps on
  the detailed route D9 before its ECO stages, both in the flow. The worst
  paths now run from the ingress pins through the slice hash and the
  round-robin pick into the select and head registers, from the credit
  counters through the pop into the link buffers' read multiplexer, from
  `egress[0]`'s link registers to their pins, and from the select and head
  registers into the far slices, all by about 105 ps (`runs/top_spine.rst`);
- the top on the look-ahead RTL after its detailed route: the ECO, port
  hold and patch stages, sign-off, own checks, netlist runs and hand-off
  views; the patch stage's new rule for a moved clock driver (halfway from
  its input's driver to its sinks) has not run;
- the top's hold on D8, -38.3 ps at FF in `func` and `capture` and -30.0 ps
  in `shift`, and its one slew pin (461 ps), all from one clock wire buffer
  that the patch stage moved next to its sink (`runs/top_route.rst`); the
  fix places a moved driver between its input's driver and its sinks, and
  costs a reroute of the top;
- the top's clock slew on D8, 80.2 ps at TT on 37 of 7,873 clock pins of
  the ingress input registers (D4: 134.2 ps on 79), and its port register
  skew, 53.0 ps at SS with the egress link registers early (S13);
- the top's VSS drop in sign-off (1.843% at 1 x inside `u_slice_4` on D8,
  S13, as on D4 and D5, against the top's 1.8% share), while the own check
  at 1.25 x passes on D5;
- DRC on D5 and D8 (not judged; S9 passed it on D4), and `routing` and
  `levels` on D8, whose run was lost with its machine before it ended;
- the own flat timing and clock checks on D8 with E8 (O6): flat setup
  -316.6 ps, flat hold -54.8 ps at FF behind the moved wire buffer,
  insertion 749.3 ps at SS against 595 ps, skew 147.1 ps against 100 ps,
  and stagger spacing at FF of 183.8 and 188.6 ps against 200 ps; `own-ir`
  was not run on D8;
- release 1.0, which waits for a signed-off engine.

Weaknesses found and left open:

- sign-off's mutants on the top (CI on b81d0d8) left six survivors. The
  bench now has checks for five of them: the merge order on the egress link
  with both slices waiting (26, `test=credits`), scales that clamp at 0 in
  every pair position (1, `test=mixed`), lane sums that show every adder
  carry (0) and a table of one slot per group with each group's release
  (96, both `test=groups`), and four MXFP8 blocks in a row from all links
  to each slice (95, `test=credits`). Each of these runs fails with its
  mutant on the mutated netlist of that CI run. Survivor 27, bit 0 of a
  merge arbiter's masked request, is equivalent, since that bit is always
  0, and it is the only survivor on the top in CI on 65746e8;
- sign-off's mutants on the slice (CI on 65746e8) leave four survivors
  that no test answers yet: bit 4 of one group's expected count stuck at 1
  in the open-group test (`block_tracker.sv:160`), slot 29's valid stuck at
  0 in its share count (`block_tracker.sv:368`), the requantizer's read
  entry stuck at 0 in the older-entry select (`requantizer.sv:114`), and
  the apply condition inverted for the free-group command
  (`slice_config.sv:165`);
- the detailed route does not give the same wires on every run, so a
  rebuilt slice meets its last setup paths on other registers (R1 against
  E4 to E8); the register threshold stage reads its targets from the
  timing report, but a rebuild still needs its own sign-off run before the
  top rests on it;
- the look-ahead checks in the RTL share the arbitration rule and the state
  with the design, so they show only that each register equals the logic it
  replaces; the rule itself is checked by the west-end testbench alone, and
  the head and select registers have had no review of their own;

- sign-off's power adds the locked SRAM figures (4 and 6 mW) to the SRAM
  views' own clock-pin power (5.85 and 2.99 mW), so each slice counts
  57.4 mW of SRAM where the requirements count 28 mW, and every IR figure is
  pessimistic by about 29 mW a slice;
- the interface document lists three behaviours of the RTL that look like
  faults (snapshot reads inside the spacing after a snapshot command, the
  first snapshot read after a ring reset, egress credits in the first two
  cycles after reset), each with the rule that avoids it;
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
  nets' wires ended its first pass with 2.4 million violations on E4, and on
  E7 it had no violation at 20% of its first pass but grew to 27 GB and was
  ended by the kernel; a detailed route takes 20 to 27 GB at either level,
  so only one fits beside a sign-off run on this 47 GB machine, and the
  ECO stage's route on D9 was ended by the kernel beside an early sign-off
  run of the top (19 GB) and CI;
- the patch stage's hold sessions load the fast corner alone, as sign-off
  does, so their general hold repair sees no setup at SS (D8's setup moved
  from -279.1 to -282.4 ps);
- the patch stage moves a clock driver to its sinks without looking at its
  own input net, which on D8 left a 270 um clock net and the top's hold
  misses; its hold sessions ran before the reroute, which is where that net
  got its length;
- `insert_buffer` appends a number to the buffer name it is given; the
  stages that look a new buffer up again find it through its net, and the
  patch stage's chains now make their repeaters in the database;
- E7's and E8's views differ from E4's in about 3,300 lines of each Liberty
  file (every arc, from the new extraction), with the same abstract; the top
  was judged with E8 only on D8;
- the slice's margins are thin: setup +3.87 ps at SS and hold +4.49 ps at
  FF (S16 on R2), so a new extraction of the slice or a change of its views can move
  it to a miss;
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
and scan check (and its planted-fault case), the latency test (and its
lowered-limit case), the look-ahead proof with its mutants and the west-end
testbench with its mutants. The slice's flow runs beside the other checks on at most
14 cores. A run took 22 min 57 s on a clean clone of 36940d4 beside the
slice's rebuild R6, 33 min 4 s on a clean clone of commit 65746e8 beside
the top's ECO stage and an early sign-off run of the top, 32 min 15 s of b81d0d8 beside
the slice's detailed route, 18 min 50 s of b53a805 beside
the top's detailed route, 26 min 6 s of bc3d723 while a
detailed route and the own IR runs shared the machine, 22 min 59 s of
95c0db5 beside sign-off runs, and 14 min 7 s of f3d6767 on a quieter one.

Other targets: `make synth-slice`, `make place-slice`, `make cts-slice`,
`make route-slice`, `make eco-slice` (the ECO stages on the routed
database; at the top `make eco-top` adds the port hold and patch
stages), `make final-slice` (GDS, after the slice's register threshold stage),
`make abstract-slice`, the same for the
top (`-top`), `make pictures`, `make check-floorplan`, `make model`,
`make -f tb/bench.mk bench`, `make -f tb/formal/formal.mk lookahead-proof
lookahead-mutants`, `make -f tb/west_end.mk west-end west-end-mutants`, the own checks (`make own-checks`,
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
