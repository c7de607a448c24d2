Slice sign-off, runs S1 and S2
==============================

The first whole ``signoff run`` on ``reduce_slice`` read the routed layout of
F1 (flow of commit f1c8890, RTL f75f768) and the pending list of the placed
slice. It took 29 minutes on 6 jobs.

.. code-block:: text

   SIGNOFF FAIL reduce_slice (not signed off): 9 passed; failed: gatesim, equiv,
   placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics,
   electrical; open: rtl, structure, crossings, ir, slack, clocks, record

Every check under "failed" passed its own items and failed only on its
pending row, which said that nothing had been routed yet. Those rows are
removed. What is left:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and next step
   * - slack
     - setup -21.9 ps at SS in ``func`` (66 of 23,048 endpoints), hold +2.1 ps
     - ``queue.head_select[2]`` to ``decoder.stage1_int[56]``, launched about
       50 ps after its capture flop. The next step is an ECO stage on the
       routed database.
   * - ir
     - 1.08% on VDD, 1.18% on VSS, against the slice's 0.6%
     - worst at the regfiles, which the grid reaches only through the M5
       straps over their M4 bars
   * - clocks
     - 128 ps slew at ``scan_lockup_0/CLK`` at TT, against 60 ps
     - the lockup latch's clock net has no tree buffer
   * - rtl
     - 1,043 of 10,886 registers not matched to the RTL
     - synthesis merged equal registers (398 RTL registers without a
       partner). They need [[retimed]] entries or random runs.
   * - structure, crossings
     - the lockup latch, three reserved flit bits and six crossings had no
       entry
     - entries with reasons added, and a rerun of both checks passes
   * - record
     - no row in ``runs/signoff.csv``
     - recorded once a run passes

Figures of S1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die, core
     - 163.62 x 163.62 um, 160.92 x 160.92 um
   * - utilisation
     - 57.5%
   * - cells placed (with fill and taps), synthesized
     - 75,653, 66,374
   * - setup slack, func SS / TT / FF
     - -21.9 / +109.3 / +156.4 ps
   * - hold slack, func FF / SS
     - +4.6 / +10.6 ps, capture FF +2.1 ps
   * - clock arrival core_clk, SS / FF
     - 270 / 175 ps
   * - clock skew
     - 72.6 ps
   * - power (workload)
     - 78.1 mW, 57.4 mW of it the SRAMs at their stated figures
   * - IR drop
     - 1.18% (8.2 mV)
   * - wire length, vias
     - 485,409 um, 782,625
   * - DRC, router violations
     - 0, 0 (18,637 markers in 13 rules that stock blocks break too)
   * - lines, branches, mutants
     - 100%, 99.1%, 96.7% (control 85%)

Not run in S1: the own checks, which need the routed top as well.

Run S2, after the ECO
---------------------

S2 read the slice after the ECO stages (E2 and V2, flow of commit dc07cf5)
and took 22 minutes on 6 jobs. It was run with ``--record``, which wrote
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN reduce_slice (not signed off): 24 passed; open: ir, slack, clocks;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The first ECO (E1) wrote its database after extraction, which drops the
router's patches. Its GDS then lacked 17 wires and broke 15,118 via
enclosures (``V1.M2.EN.2``) and about 1,000 corner spacings, and the full
reroute had taken one net to 356 ps of slew. Its run was stopped and E2
rebuilt from the routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - S1 (F1)
     - S2 (E2, V2)
   * - setup, func SS
     - -21.9 ps, 66 endpoints
     - -20.8 ps, 53 endpoints
   * - hold, func FF / capture FF
     - +4.6 / +2.1 ps
     - +4.3 / +1.8 ps
   * - clock slew at ``scan_lockup_0/CLK``, TT
     - 128 ps
     - 116 ps
   * - data slew, worst
     - 303 ps
     - under 320 ps at every corner
   * - IR drop
     - 1.18%
     - 1.18%
   * - rtl
     - 1,043 registers unmatched
     - passes
   * - DRC, LVS, routing
     - pass
     - pass
   * - placed cells, utilisation
     - 75,653, 57.5%
     - 75,669, 57.5%
   * - clock skew
     - 72.6 ps
     - 71.3 ps

What is left:

- The worst setup path is SLVT throughout, and its capture flop is clocked
  72 ps before its launch flop, so neither the ECO's repair nor the threshold
  swaps reach it. The ECO's repair brought it to +2.2 ps on the old wires,
  and the full reroute took it back.
- The lockup latch's new buffer sits beside the branch driver, but it drives
  128 um of wire to the latch, which stitching placed at the south-west
  corner. The latch itself should move beside its clock driver.
- IR needs a denser strap grid over the regfiles, which means rebuilding the
  slice from its grid stage.

S3, the 169 um slice (E3)
-------------------------

E3 is the slice rebuilt at the locked outline (die 169.02 um, core 166.32
um) with M5 straps every 2.16 um, the tree of C7 (chains regrouped by leaf,
the lockup latch beside its clock driver), global route, detailed route (49
minutes, no violations), the ECO stage (38 cells, every signal wire routed
again) and the threshold swaps. S3 is the whole sign-off run on it
(``signoff run signoff/reduce_slice.toml --record``). The slice was built
with the flow of commit f23cbfa. The changes to the placement, tree and
global route stages made while it ran act only at levels with blocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - S2 (E2)
     - S3 (E3)
   * - die, utilisation
     - 163.62 um, 57.5%
     - 169.02 um, 53.12%
   * - hold cells
     - 4,776 (487.1 um2)
     - 2,458 (250.9 um2)
   * - setup, func SS
     - -20.8 ps, 53 endpoints
     - -15.9 ps, 31 endpoints
   * - hold, func FF / capture FF
     - +4.3 / +1.8 ps
     - +6.9 / -4.7 ps
   * - IR drop at 1 x (78.4 mW)
     - 1.18%
     - 0.42% (2.92 mV)
   * - clock slew, worst at TT
     - 116 ps at the lockup latch
     - 44.9 ps
   * - clock skew, insertion
     - 71.3 ps, 270 ps
     - 76.2 ps, 269 ps
   * - port register skew
     - not recorded
     - 34.4 ps

S3 ended ``SIGNOFF FAIL``, for three reasons:

- ``ir`` and ``clocks`` pass, and failed only on their stale pending rows,
  which are removed.
- ``crossings`` failed on one crossing without an entry. The stitching of the
  new placement ends chain 28 on ``config_regs.snapshot_synchronizer.stage2_reg``
  (``ring_clk``), where E2's chain ended on the held ring address. The entry
  now names that flop. The check alone then passes (S3x).
- ``slack`` stays open. Setup misses by 15.9 ps on the same path as in S2
  (``queue.head_select[2]`` into the decoder), and hold misses by 4.7 ps at FF
  in ``capture`` on ``ring_in_data[1]`` into ``config_regs.scratch[1]``. The
  flow repairs ``func`` with the scan controls free and never sees the
  capture mode, so that miss needs a repair in that mode in the ECO stage.

DRC, LVS, routing, electrical, gatesim, equivalence, mutants, coverage,
power and the goals (die 28,568 um2 against at most 28,600) all pass. The
floorplan check and ``own-floor`` pass on E3 (53.12% against 54 +-1).

E4: the third ECO
-----------------

E4 is the ECO stage run again on E3's routed database (flow of commit
06124d8). It changes two things:

- setup repair aims at a 25 ps margin, since the full route that follows the
  repair had cost E3 28 ps (+5.4 ps at the end of repair, -23.1 ps after the
  route);
- a slice step (``flow/eco_reduce_slice.tcl``) sets up the capture check of the
  ring input ports against ``core_clk``, which the flow SDC cuts, and repairs
  its hold. It read -4.9 ps on E3 (S3: -4.7 ps) and -5.5 ps in the stage,
  and two hold buffers took it to the 8 ps margin.

A first try kept the wires of every net that the ECO had not touched. The
router's first pass over that database ended with 2.4 million violations,
and the stage went back to routing every signal wire again from the guides.

.. list-table::
   :header-rows: 1

   * - Step (OpenRCX extraction, SS and FF)
     - E3
     - E4
   * - before the ECO (the routed database of E3)
     - -19.8 ps, hold -2.6 ps
     - the same
   * - end of setup repair, on the old wires
     - +5.4 ps (5 resized, 21 pin swaps)
     - +15.0 ps (239 resized, 5 buffers, 145 pin swaps)
   * - after the full route and extraction
     - -23.1 ps
     - -7.0 ps, total -26.5 ps; hold +6.0 ps
   * - threshold swaps
     - to -15.9 ps (S3)
     - none possible, the paths are SLVT

E5 ran the ECO once more with the global route stage's layer adjustments,
on the guess that the incremental global route had routed every net again
without them. Its log and database equal E4's to the figure, so the guides
of untouched nets are kept, and the make stopped before the threshold swaps
because their input had not changed. The slice's final layout is E4's.

The route moves the critical paths by about 22 ps for a reason that lies in
the repair: it reads the extracted parasitics of the database before the
ECO, and those are not updated for the nets that it changes. New and resized
cells are then timed on wires that no longer fit them, and every repair
looked better than the route made it. Three ECOs (E2, E3, E4) have missed
setup by 20.8, 15.9 and 7.0 ps, so the item stays in ``signoff/pending``
with E4's figure. The next step is a repair on estimated parasitics that
follow the changes (global-route estimates after the incremental route),
or a second round on E4's extraction.

S5, the whole run on E4
-----------------------

S5 is ``signoff run signoff/reduce_slice.toml --record`` on E4 (6 jobs, 33
minutes), which rewrote the slice's rows of ``runs/signoff.csv``::

    SIGNOFF OPEN reduce_slice (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S3 (E3)
     - S5 (E4)
   * - setup, func SS
     - -15.9 ps, 31 endpoints
     - -7.0 ps, 10 endpoints, -26.5 ps in all
   * - hold, func FF / capture FF / shift FF
     - +6.9 / -4.7 / +6.9 ps
     - +6.1 / +6.1 / +7.2 ps
   * - IR drop at 1 x (78.4 mW), VDD / VSS
     - 0.42%
     - 0.42% / 0.42% (2.92 mV)
   * - clock slew, worst at TT
     - 44.9 ps
     - 44.9 ps
   * - port register skew, core_clk at SS
     - 34.4 ps
     - 17.1 ps
   * - slew, worst at SS
     - under 320 ps
     - 251 ps

Every other check passes, the crossings check with the entry that S3x
tried. On E4's final netlist the own scan test passes through all 29 chains
(386 to 387 flops, one lockup latch, ``scan_en`` high at all 1,556 shift
edges), and so does the four-state run.

E6, a second repair on new global routes
----------------------------------------

E6 tested the explanation above. After the first repair on the old
extraction, every signal wire was removed, all nets were routed globally
again, and setup and hold were repaired once more on the global route
estimates (setup margin 15 ps) before the full detailed route. The first try
kept the wires, and the global router then routed only the 993 nets without
one (+21.1 ps read on the estimates, stopped).

.. list-table::
   :header-rows: 1

   * - Step (SS setup, FF hold)
     - E4
     - E6
   * - before the ECO (E3's route, OpenRCX)
     - -19.8 ps, hold -2.6 ps
     - the same
   * - end of the first repair, old wires
     - +15.0 ps
     - the same repair (239 resized, 5 buffers)
   * - all nets on new global routes, estimates
     - not run
     - -25.6 ps, total -1,925 ps
   * - end of the second repair, estimates
     - not run
     - -16.1 ps (112 buffers, 1,009 resized, 820 of them to SLVT), hold +5.3 ps
   * - after the detailed route (1 h 31 min on 4 threads) and extraction
     - -7.0 ps, total -26.5 ps, hold +6.0 ps
     - -7.1 ps, total -17.8 ps, hold -2.4 ps
   * - worst endpoint
     - ``decoder.stage1_int[56]``
     - ``tracker.in_use[0][79]``, the decoder at -1.5 ps

The estimates read the slice worse than its route here, as they did at its
global route stage (total negative slack 2.3 times worse). The route still
ends a few picoseconds short, on another endpoint than E4's: the decoder
path went from -7.0 to -1.5 ps, while a ``tracker`` path fell to -7.1 ps.
After the route 27 endpoints lay within 3 ps of zero (the threshold stage's
first pass, which found one cell to swap), so each full route of every net
moves some of them below it. Four
ECOs have now missed setup (E2, E3, E4, E6). E6 is not kept, because its
hold misses in ``func``; the slice's final layout stays E4. What would close
it is an ECO that routes only the changed nets and keeps every other wire,
which ended its first pass with 2.4 million violations when tried on E4, or
more slack in the RTL on the ``queue`` to ``decoder`` and ``tracker`` paths.

E7, useful skew on two clock branches
-------------------------------------

The four ECOs repaired data paths and missed because each full route moves
the near-critical paths by a few picoseconds. E7 takes the other lever: the
clock. On E4 the misses sit on two branches (S5):

- the decoder's stage 1 registers (169, behind their own clock gate) are
  clocked at 237 ps at SS, 54 ps before the queue register that launches
  into them (291 ps); setup into them is -7.0 ps and out of them +18.2 ps
  (to ``decoder.lane_c``);
- ``requant.lane[3].datapath.p1_overflow``, behind an SRAM read, at -2.3 ps
  in and +451.4 ps out.

The stage ``5_6_skew`` (``flow/eco_skew.tcl`` of commit 7d1002d, since replaced) puts one buffer in front of
each branch's clock pin (the gate's clock input, the register's clock pin)
and tries five cells there. It keeps the one with the largest of the
smallest slack among setup into and out of the branch at SS and hold into
and out of it at FF less 2 ps, on E4's extraction with the functional SDC:

.. list-table::
   :header-rows: 1

   * - Cell
     - stage 1: setup in / out (SS), hold in (FF)
     - overflow: setup in (SS), hold in (FF)
   * - none (E4)
     - -7.0 / +18.2 ps, +14.8 ps
     - -2.3 ps, +18.4 ps
   * - BUFx2 SLVT
     - +7.5 / +0.2 ps, +12.0 ps
     - +10.1 ps, +10.1 ps
   * - BUFx2 RVT
     - +17.4 / -12.3 ps, +7.7 ps
     - +18.5 ps, +6.6 ps
   * - BUFx3 SLVT (taken for both)
     - +5.3 / +3.6 ps, +13.7 ps
     - +9.0 ps, +10.8 ps
   * - BUFx4 SLVT
     - +11.9 / -3.4 ps, +8.8 ps
     - +16.2 ps, +5.3 ps
   * - BUFx2 LVT
     - +11.1 / -4.4 ps, +10.4 ps
     - +13.2 ps, +8.8 ps

The first E7 run removed only the four touched nets' wires and kept every
other (and scored the cells without the hold terms, which took the RVT
buffer for the overflow branch). Its detailed route had no violation at 20%
of its first pass, grew to 27 GB and was ended by the kernel's out-of-memory
killer beside the top's reroute. The second removes every signal wire and
routes from the guides, which the incremental global route kept for every
untouched net, as the ECO stage does.

The second route took about two hours on 4 threads (21 GB) and ended with no
violation. The flow's report after it reads setup -0.86 ps, hold +7.3 ps,
with the decoder at +7.7 ps in and +1.6 ps out and the overflow register at
+9.8 ps in. The slice's final stage, GDS and views were then made from it
(``make final-slice abstract-slice`` with the earlier stages held), and the
abstract is the same file as E4's.

S6 is ``signoff run signoff/reduce_slice.toml --record -j 8`` on E7 (34
minutes beside the top's reroute): SIGNOFF OPEN, 27 checks pass, open:
``slack``.

.. list-table::
   :header-rows: 1

   * - Figure
     - S5 (E4)
     - S6 (E7)
   * - setup, func SS
     - -7.0 ps, 10 endpoints, -26.5 ps in all
     - -0.86 ps, 4 endpoints, -1.4 ps in all
   * - worst setup path
     - ``queue.head_select[3]`` to ``decoder.stage1_int[56]``
     - ``residual_1.macro/rd_out[62]`` to ``requant.lane[3].datapath.p1_magnitude[14]``
   * - setup, func TT and FF
     - pass
     - +120.3 ps, +159.3 ps
   * - hold, FF (func, shift, capture)
     - +6.1, +7.2, +6.1 ps
     - +7.1, +8.0, +7.1 ps
   * - port register skew, SS
     - 17.1 ps
     - 17.7 ps
   * - clock slew, TT
     - 44.9 ps
     - 45.9 ps
   * - IR drop
     - 0.42%
     - 0.42% (2.92 mV)
   * - DRC, LVS, routing, electrical
     - pass
     - pass

The four endpoints left are stage 1 registers of the requantizer's lane 3,
fed by an SRAM read, behind the clock gate ``requant.p1_gate``. The
requantizer register that E7 moved (``p1_overflow``) now passes. The next
step is the same stage with that gate as a third branch, which costs another
full route of the slice.

E8, the clock threshold stage, and S7
-------------------------------------

E8 is the stage ``5_7_clockvt`` (``flow/clock_vt.tcl``, commit 935d85b) on
E7's routed database. Every cell of the paths into ``requant.p1_gate``'s
registers was already SLVT, so the stage moves that gate's branch later
without new wires: the buffer in front of the gate, which drives the gate
alone, and the buffers from the gate's output down to the branch's worst
endpoint each try their SLVT, LVT and RVT twins, which have the same
footprint, pins and wires, in one pass from the root down. It keeps, for
each buffer, the flavour with the largest of the smallest slack among setup
into and out of the branch's 574 registers and the gate's enable at SS, and
hold into and out of them at FF less 2 ps, all on E7's own extraction.

.. list-table::
   :header-rows: 1

   * - Buffer (flavour tried)
     - setup into the branch, SS
     - hold into the branch, FF
   * - none (E7)
     - -0.86 ps
     - +7.33 ps
   * - ``delaybuf_7_core_clk`` LVT (taken) / RVT
     - +3.18 / +10.33 ps
     - +5.70 / +2.24 ps
   * - ``clkbuf_0_...p1_clk`` LVT / RVT (kept SLVT)
     - +6.85 / +13.49 ps
     - +4.47 / +1.62 ps
   * - ``clkbuf_1_0_0_...p1_clk`` LVT / RVT (kept SLVT)
     - +7.20 / +12.12 ps
     - +4.07 / +1.02 ps
   * - ``clkbuf_3_3_0_...p1_clk`` LVT / RVT (kept SLVT)
     - +9.13 / +12.31 ps
     - +3.29 / -1.97 ps
   * - ``clkbuf_leaf_31_...p1_clk`` LVT (taken) / RVT
     - +3.67 / +3.63 ps
     - +5.73 / +5.75 ps

The flow's report after the stage reads setup +0.78 ps (now on
``tracker.alloc_onehot[31]``, outside the branch) and hold +5.73 ps at FF. A
separate session per mode at FF alone read hold +5.73 ps in ``func`` and
``capture`` and +8.34 ps in ``shift``. The final stage, GDS and views were
made from it by make (the earlier stages held), and the abstract is the
same file as E4's and E7's.

S7 is ``signoff run signoff/reduce_slice.toml --record -j 8`` on E8 (31
minutes beside the top's reroute; the pending file without the slice's
slack row, commit 15769fd):

.. code-block:: text

   SIGNOFF PASS reduce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S6 (E7)
     - S7 (E8)
   * - setup, func SS
     - -0.86 ps, 4 endpoints
     - +0.78 ps, ``queue.head_select[0]`` to ``tracker.alloc_onehot[31]``
   * - setup, func TT and FF
     - +120.3 ps, +159.3 ps
     - +120.0 ps, +158.7 ps
   * - hold, FF (func, shift, capture)
     - +7.1, +8.0, +7.1 ps
     - +5.7, +6.9, +5.7 ps
   * - port register skew, SS
     - 17.7 ps
     - 17.5 ps
   * - clock slew, TT
     - 45.9 ps
     - 45.9 ps
   * - IR drop
     - 0.42% (2.92 mV)
     - 0.42% (2.92 mV) at 78.42 mW
   * - DRC (58 of 289 windows), LVS, routing, electrical, gatesim, equiv
     - pass
     - pass

The setup margin is 0.78 ps at SS, and the hold margin 5.7 ps at FF, which
is near the 4 to 6 ps by which hold inside a block read worse in flat timing
than alone on other designs; the top's flat timing on E8 is the check of
that.

A flat OpenSTA session at FF in ``func`` (both netlists, each level's final
extraction: the top D5 with eight copies of E8, the SRAM derate of the
slice's SDC; ``scripts/own_read_flat.tcl`` with a query of its own) listed
6,048 hold endpoints under 15 ps with start and end inside a slice. The
worst is +5.04 ps, ``u_slice_5/decoder.lane_c[177]`` into
``regfile[2].memory.macro/wdata_in[49]``, and the branch that E8 moved reads
+5.73 ps in every copy, as in the slice alone. No hold path inside a slice
misses in flat timing.

R1 and R2, the slice rebuilt from the committed files
-----------------------------------------------------

R1 is the slice rebuilt by ``make`` on another machine from synthesis to
GDS with every stage of the flow of 73685d1 (8 threads). The placed
database is byte-identical with the one that a later ``make`` wrote again
(sha256 1b32f2c5...), but the detailed route does not give the same wires
on every run: after ``5_5_vt`` the flow read setup -6.69 ps at SS, TNS
-35.4 ps and hold +4.49 ps at FF, against -7.0 ps, -26 ps and +6.0 ps on
E4, and the worst path was a different one, ``queue.head_select[0]`` into
``tracker.alloc_onehot[31]``. The useful-skew stage then passed its two
named branches (the decoder's stage 1 registers read -0.2 ps before it,
not a miss) and routed every wire again, which took setup to -10.73 ps on
17 endpoints. The whole run S14 on R1 read SIGNOFF FAIL with 27 checks
passing: setup -10.73 ps at SS, and one scan input pin over the slew limit
(``config_regs.count_group_done[128]_reg/SI``, 335.4 ps against 320 ps),
behind an input buffer (``BUFx2`` in LVT) that drives 36 fF of wire.

The named stages fit one routed slice only, so R2 replaces them with one
that reads its targets from the timing report (``5_6_seqvt``,
``flow/seq_vt.tcl``, commit a56b463). The data paths' cells are all SLVT
after the threshold stage, while every register is still LVT. The
registers at both ends of each path under 3 ps of setup slack at SS take
their SLVT twin, which has the same footprint, pins and wires, where that
raises the smaller of the setup slacks into and out of the register and
leaves hold into and out of it at 5 ps or above at FF (or no lower than
before). A driver of a pin over the slew limit takes its SLVT twin as
well. On R1's ``5_5_vt`` database the stage kept 21 of 21 registers and
swapped the scan input buffer:

.. code-block:: text

   seq vt: queue.head_select[0]_reg SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, setup -6.69 to 10.46 ps (SS), hold 16.57 to 11.53 ps (FF), kept
   seq vt: tracker.alloc_onehot[31]_reg SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, setup -1.18 to 4.67 ps (SS), hold 31.38 to 24.66 ps (FF), kept
   seq vt: pass 1, 20 paths under 3.0 ps, 21 registers kept so far, setup 3.87 ps, hold 4.49 ps
   seq vt: config_regs.count_group_done[128]_reg/SI over the slew limit, driver input10595 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL

The final stage, GDS and the three views (one session a corner) were made
from R2 by ``make abstract-slice``, with the earlier stages held. S15, a
whole run on R2 with the slice's two pending rows still in place, passed
slack and electrical in every item and failed both only because their rows
had nothing under them, so the rows were removed (commit 6d7c244). S16 is
``signoff run signoff/reduce_slice.toml --record -j 6`` on R2 (38 minutes
beside the top's tree and global route):

.. code-block:: text

   SIGNOFF PASS reduce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S14 (R1)
     - S16 (R2)
     - S7 (E8)
   * - setup, func SS
     - -10.73 ps, 17 endpoints
     - +3.87 ps
     - +0.78 ps
   * - setup, func TT and FF
     - not read
     - +120.5 ps, +161.7 ps
     - +120.0 ps, +158.7 ps
   * - hold, FF
     - +4.5 ps
     - +4.49 ps
     - +5.7 ps
   * - slew
     - 1 pin at 335.4 ps
     - pass
     - pass
   * - port register skew, SS
     - 32.6 ps
     - 32.2 ps
     - 17.5 ps
   * - clock slew
     - 48.5 ps
     - 47.6 ps
     - 45.9 ps
   * - IR drop
     - 0.42%
     - 0.42% (2.92 mV) at 78.48 mW
     - 0.42% at 78.42 mW
   * - DRC, LVS, routing, equivalence, gatesim, mutants, coverage
     - pass
     - pass
     - pass

Hold at FF is 4.49 ps, at the low end of the 4 to 6 ps by which hold
inside a block read worse in flat timing than alone on other designs. The
flat check of the top on R2 has not run. The final stage's own report
after its extraction reads hold -55.6 ps on scan inputs, with the flow's
SDC, which leaves ``scan_en`` free and times the scan ports at the core
period. Sign-off times each mode with its own SDC and passes. The cause of
the difference from the 4.49 ps that the same SDC gave on the ECO stage's
extraction was not traced.

R3 to R5, the slice on the current RTL
--------------------------------------

R3 is the slice of the current RTL (944c590) built by ``make`` from
synthesis to GDS with the flow of a81ebc1, the flow that gave R2
+3.87 ps on the RTL before. Synthesis gave 66,823 cells against 66,374,
and the placed slice read -40.3 ps against -6.4 ps for the earlier
placements P5 and P6, on the paths from the queue's head select and port
word registers into the tracker's allocation registers and the decoder's
first stage. The tree read -66.8 ps, the global route -77.04 ps (TNS
-28,268 ps), the ECO stage -60.97 ps and ``5_6_seqvt`` -40.59 ps (TNS
-5,568 ps). The whole run S18 read SIGNOFF FAIL with 25 checks passing:
setup -40.59 ps at SS on 394 endpoints, and hold -13.1 ps at FF in shift
and capture from ``scan_en``, which the flow SDC left free; the ECO stage
has repaired that hold since (3d9c9c1).

R4 is the flow of 2cce47c: the clock gates balanced to the ungated
registers after the tree and again on the routed extraction, and a
useful-skew step in the ECO stage (launch advance and capture delay). It
cut the total negative slack to -962 ps but not the worst path: -43.32 ps
on 43 endpoints after ``5_6_seqvt``, all from ``queue.port_word[4]``,
clocked at 317 ps behind the queue's port gate and its two delay buffers,
against about 265 ps at the allocation registers that capture its paths.
S19, a partial run (``--only slack,crossings,clocks,electrical``), passed
crossings and electrical with hold +4.49 ps at FF in every mode, and
failed slack and clocks: one register clock pin at 76.9 ps of slew at TT
(``decoder.stage1_offset[0]_reg/CLK``), which the ECO stage's launch
advance had hung on the decoder gate's trunk net.

R5 adds four stages after ``5_6_seqvt``, on R4's routed database:

- ``5_7_patch`` (``flow/patch_reduce_slice.tcl``), on R4's database and
  the ECO stage's extraction: a private ``BUFx4f`` for each register clock
  pin over 55 ps of slew at SS (one); the gate advance, which removes the
  delay buffers in front of a clock gate whose registers start setup
  misses while their outgoing setup rises and their incoming setup keeps
  10 ps (one each in front of ``queue.port_gate`` and the entry gates of
  slots 0, 1 and 3); three rounds of deep launch advance, which clock a
  register at the start of a miss from a net higher in its own branch
  through a private buffer, up to the clock gate's output, within 40 ps of
  the core_clk mean for a port register; the ECO stage's capture delay;
  sizing (``repair_timing`` without buffering); hold repair. Then every
  signal wire is removed, the design is routed globally again, setup and
  hold are repaired once more on the new guides, and the detailed route
  starts from those guides;
- ``5_8_vt`` and ``5_9_seqvt``: the two threshold stages again, on the
  patch's extraction;
- ``5_10_clockvt`` (``flow/clock_vt.tcl``): clock buffers above the
  endpoints still under 3 ps at SS take slower threshold twins (LVT, then
  RVT), which share footprint, pins and wires, where the registers below
  each buffer keep their setup and keep hold at 5 ps at FF; then the same
  for the buffers above any port register more than 40 ps early against
  the mean of the core_clk registers.

The first run of ``5_7_patch`` routed again only the nets of the changed
cells, of the moved clock pins and of the changed cells' neighbours, over
the kept wires of every other net. Its detailed route stopped at 1,669
violations (shorts and spacing on M2 to M4 around the queue's registers
and the tracker, most with clock nets), unchanged from the fourth to the
64th iteration, and read setup -12.12 ps and hold -3.47 ps. That run was
not kept; the stage now routes every wire again, as the ECO stage does.

Figures of ``5_7_patch`` on R4's database (``logs/5_7_patch.log``; setup
at SS and hold at FF with the flow SDC):

.. code-block:: text

   patch: before                          setup -43.32 ps, TNS -961.79 ps, hold +4.49 ps
   patch: after the gate advance          setup -37.40 ps, TNS -770.34 ps
   patch: launch advance round 1          setup -30.27 ps, TNS -541.54 ps (16 registers)
   patch: launch advance round 2          setup  -4.51 ps, TNS  -31.52 ps (22 registers)
   patch: launch advance round 3          setup  -4.51 ps, TNS  -31.52 ps (5 registers)
   patch: after the capture delay         setup  -5.79 ps, TNS  -45.91 ps
   patch: after the sizing                setup +10.39 ps, TNS 0
   patch: after hold repair               hold +8.14 ps (97 hold buffers)
   patch: 139 cells added, resized or moved; wires of 75219 nets removed
   patch: on the new guides               setup -29.71 ps, TNS -715.03 ps, hold +1.86 ps
   patch: after the repair on the new guides  setup -24.03 ps, TNS -323.23 ps, hold +8.02 ps
                                          (41 buffers, 110 cells resized, 79 of them threshold swaps, 4 hold buffers)
   detailed route                         20,868 / 2,970 / 2,074 / 43 / 1 / 1 / 0 violations
   patch: after                           setup -5.50 ps, TNS -14.96 ps, hold +7.25 ps

The global-route estimate read the worst setup 18.5 ps lower than the
detailed route, as in the ECO stage (16 ps). The threshold stages then
found nothing to gain: ``5_8_vt`` swapped 2 cells and left -5.50 ps, and
``5_9_seqvt`` swapped no register, since every cell and register of the
remaining paths (``queue.head_select[1]`` into the tracker's allocation
registers) was SLVT already. ``5_10_clockvt`` took the capture side
later on 9 clock buffers (6 leaves of the allocation and decoder stage 2
registers and 3 capture delay buffers, each SLVT to RVT), which took
setup to +3.01 ps and hold to +5.40 ps at FF.

S20, the whole run on that layout (``--record``, 39 minutes beside an
ECO stage that was started by mistake and stopped), read SIGNOFF FAIL with
27 checks passing, setup +4.21 ps at SS and hold +5.40 ps at FF, and one
failure: the port register window at SS, ``queue.port_word[4]_reg/CLK``
at 248.8 ps against a mean of 298 ps (49.2 ps against 47.05 ps, 2 of
297 port registers over). The patch had placed it within 40 ps of its own
mean, and the new wires moved it. The port step of ``5_10_clockvt`` was
added for that: it read the same 248.8 ps against a mean of 297.9 ps,
and took the private clock buffers of ``queue.port_word[3]``,
``queue.port_word[4]`` and ``queue.port_word[6]`` from SLVT to RVT
(248.8 to 261.0 ps for ``port_word[4]``); the port registers then lie
within 37.0 ps of the mean, setup reads +3.76 ps and hold +5.40 ps.

The stamps of ``5_4_eco``, ``5_5_vt`` and ``5_6_seqvt`` changed with
edits that keep their behaviour (``port_registers`` taken out of
``flow/launch_advance.tcl`` as a procedure, and the threshold scripts'
stage names taken from the environment with the old names as defaults).
Their databases were kept from R4 and their stamps refreshed by hand,
after which ``make`` finds the chain up to date.

S21 is ``signoff run signoff/reduce_slice.toml --record -j 6`` on R5 with
the slice's slack and clocks rows taken out of ``signoff/pending``
(40 minutes, alone on the machine):

.. code-block:: text

   SIGNOFF PASS reduce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S21 (R5)
     - S20 (R5 before the port step)
     - S16 (R2, RTL before 944c590)
   * - setup, func SS
     - +3.76 ps, ``queue.port_word[4]`` to ``tracker.alloc_onehot[28]``
     - +4.21 ps
     - +3.87 ps
   * - setup, func TT and FF
     - +101.0 ps, +136.1 ps
     - not read
     - +120.5 ps, +161.7 ps
   * - hold, FF
     - +5.40 ps in every mode (``tracker.alloc_onehot[12]`` to
       ``tracker.alloc_onehot[15]/SI``)
     - +5.40 ps
     - +4.49 ps
   * - port register skew, SS
     - 37.0 ps (``queue.port_word[4]`` at 260.9 ps, mean 298 ps)
     - 49.2 ps, 2 of 297 over (fail)
     - 32.2 ps
   * - clock slew, TT
     - 39.4 ps
     - 39.4 ps
     - 47.6 ps
   * - signal slew
     - 277.2 ps at SS, 0 pins over 320 ps
     - pass
     - pass
   * - IR drop
     - 0.417% (2.92 mV) at 79.58 mW
     - 0.417%
     - 0.42% at 78.48 mW
   * - mutants
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - pass
   * - DRC, LVS, routing, equivalence, gatesim, coverage
     - pass (coverage 819 of 819 lines, 339 of 340 branches)
     - pass
     - pass

``runs/signoff.csv`` holds S21's figures. The netlist scan and four-state
runs pass on R5 (``doc/netlist_simulation.rst``). Hold at FF is 5.40 ps;
hold inside a block has read a few ps worse in flat timing than alone on
the earlier tops, and no flat check of a top with R5 has run.

R6, the slice rebuilt on another machine
----------------------------------------

The databases of R5 and of the top D10 were lost with the machine they
were built on. R6 is the slice rebuilt by ``make final-slice
abstract-slice`` (8 threads) from the committed files: the RTL of
944c590 and the slice flow of a13fb43, unchanged at 36940d4. Its stages
are started one after another by that one command, and each figure below
is the stage log's (setup at SS and hold at FF with the flow SDC):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Figures
   * - synthesis to ``4_place``
     - 22 min
     - 11,209 scan flops in 29 chains of 386 to 387, one lockup latch; setup -40.00 ps, TNS -6,446.61 ps, hold -2.02 ps
   * - ``5_1_cts``
     - 28 min
     - setup -56.29 ps, TNS -14,933.04 ps, hold +9.96 ps
   * - ``5_2_grt``
     - 42 min
     - setup -76.19 ps, TNS -15,955.73 ps, hold +4.79 ps, as R4
   * - ``5_3_route``
     - 1 h 9 min (detailed route 1 h 5 min, peak 27.9 GB)
     - 0 violations
   * - ``5_4_eco``, before its steps
     -
     - setup -49.23 ps, TNS -3,954.13 ps, hold +4.54 ps, as R4
   * - ``5_4_eco``, after the useful-skew steps
     -
     - setup -51.66 ps, TNS -2,128.21 ps, hold -5.55 ps, as R4
   * - ``5_4_eco``, on the new guides (wires of 72,174 nets removed)
     -
     - setup -95.20 ps, TNS -12,201.76 ps, hold -1.14 ps
   * - ``5_4_eco``, after the repair on the new guides
     -
     - setup -73.52 ps, TNS -3,901.33 ps, hold +7.34 ps (2,362 cells added, resized or moved)
   * - ``5_4_eco``, after its detailed route (0 violations)
     - 1 h 30 min for the stage
     - setup -57.74 ps, TNS -1,720.31 ps, hold +4.49 ps, as R4
   * - ``5_5_vt`` and ``5_6_seqvt``
     - 3 and 3 min
     - setup -43.32 ps, TNS -961.79 ps, hold +4.49 ps after ``5_6_seqvt`` (100 registers to SLVT), as R4

Where R4's records give the figure, R6 repeats it to the hundredth of a
picosecond, the detailed route included: R4's ECO stage read -49.23 ps
before its steps, -51.66 ps after them and -57.74 ps after its reroute,
and -43.32 ps (TNS -961.79 ps) after ``5_6_seqvt``, which is also the
figure that ``5_7_patch`` starts from in R5's record above. The flow is
deterministic at 8 threads to that point, so the databases of
``5_4_eco`` to ``5_6_seqvt`` that R5 was built on, whose stamps were
refreshed by hand, are what the committed flow gives.

The first ``make`` of R6 stopped after the ECO stage: ``5_5_vt`` read
``5_7_patch.odb``, because make passes a target's variables on to the
prerequisites it builds for that target, and ``5_8_vt`` names its
databases that way. R5's stages had each been built on their own, which
hid it. ``5_5_vt`` and ``5_6_seqvt`` now name their own databases in the
Makefile (b391a9d), and the second ``make`` went on from ``5_5_vt``.
``5_7_patch`` had started, with no figure yet, at the commit that records
R6; the later stages, the views and a sign-off run of R6 have not run.
