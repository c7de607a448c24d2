Top sign-off, run S3, and the own checks
========================================

S3 is the first whole ``signoff run`` on ``allreduce_engine``. It read the
routed top of D2 (flow of commit dc07cf5, RTL f75f768) with the views and
GDS of the slice after its ECO (E2, V2), on 8 jobs, and was run with
``--record``.

The run had not finished when this pass ended. After 2 h 10 min the
routing, clock, constraint, IR, levels and record checks were still running
(the ``shift`` timing sessions at SS and FF took about 29 minutes each). The
checks that finished:

.. list-table::
   :header-rows: 1

   * - Check
     - Result in S3
     - Cause and next step
   * - lock, size, design, bench, coverage, mutants, gatesim, equiv, placement, grid, power, parasitics, corners
     - pass
     - power counts each slice with the 78.07 mW of its own run
   * - slack
     - setup -693.5 ps at SS in ``func`` (1,880 of 17,507 endpoints),
       -443.2 ps at TT, -310.5 ps at FF. Hold -25.2 ps at SS and -43.6 ps
       at FF in ``func``, -89.9 ps in ``shift`` at SS.
     - the worst setup path runs from ``scan_in[0]`` to a scan input, which
       the ``func`` SDC times at the core period. The rest are the clock
       tree and the west strip's paths into the far slices.
   * - electrical
     - 234 pins over the 320 ps slew limit, worst 1.205 ns at
       ``wire24139/A``
     - scan input nets whose wire buffers sit in two channels and detour
       around the bottom row
   * - rtl, structure
     - pass, failed only on their pending rows, which are removed
     -
   * - drc
     - pass on 607 of 3,034 windows, failed only on its pending row, which
       is removed
     - 312,537 markers in 18 rules that stock blocks break too are not judged
   * - crossings
     - 162 unlisted crossings in ``func``, 62 in ``capture``
     - the entries were added after S3 started. A run of the check alone
       on the same layout then passed 13 of 14 items, the last being the
       pending row, which is removed.
   * - lvs
     - 1 short, ``net32544`` to the inside of ``u_slice_4``
     - the net runs from the west strip to the channel after column 0 and
       was routed in the 1.35 um margin inside the slice's outline, which
       the slice's abstract leaves unobstructed. The abstract must cover
       the whole outline.
   * - macros
     - 12 differences from the LEF that the top was made with
     - the top was placed with the placed slice's LEF, whose implant
       obstructions differ from the final slice's. The next pass reads the
       final LEF.

The own flat sessions below read both levels' final netlists and SPEF and
agree on the worst setup path.

Own checks on the final layouts
-------------------------------

The own checks ran on the final databases, netlists and SPEF of D2 and E2
(``make -k own-flat-timing own-clocks own-shift-hold own-vt-share
own-floor``, 2 threads, about 50 minutes for the six flat sessions at up to
21 GB each). ``own-ir`` did not run in this pass, since it needs the power of
the top's sign-off run and the shift workload from the top's final scan
model.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``own-flat-timing``
     - fail
     - setup -674.5 ps at SS and -291.8 ps at FF in ``func``, hold -58.4 ps
       in ``func``, -130.6 ps in ``shift`` and -106.2 ps in ``capture``
   * - ``own-clocks``
     - fail
     - insertion 882.3 ps at SS and 605.8 ps at FF. Skew in ``func`` and in
       shift group 0 255.2 ps at SS, groups 1 to 3 at most 74.9 ps. Stagger
       spacing 273.2 ps at SS and 109.6 ps at FF at the narrowest.
   * - ``own-shift-hold``
     - pass
     - +70.2 ps through the lockup latches at FF in ``shift``
   * - ``own-vt-share``
     - pass
     - SLVT 14.7% of the slice's cells, 20.0% of the top's, 15.1% of the die
   * - ``own-floor``
     - fail
     - slice utilisation 57.5% against 54%, channels 10.81 um, chains of at
       most 394 flops, balance 2.03%, every chain whole

The clock figures say where the top's timing goes. At SS the top's 7,783
flops arrive between 627 and 882 ps and the slices' 89,080 between 652 and
773 ps, so the skew in ``func`` is the top's own spread and the late end of
its gated registers. At FF the same spread in group 0 takes the stagger
spacing below 200 ps, although the taps step about 385 ps in Liberty. The
worst ``func`` setup path in the flat session ends at
``u_top_ring_node.ring_out_data[12]_reg/SI``, a scan input, which was not
investigated.

The scan test (``make netlist-scan-top``) passes on the top's final netlist
with the slice's: 252 chains of 386 to 394 flops and 9 lockup latches,
1,582 shift cycles at the 384 ps tap step, load and capture without an error
(2,524 s to build, 1,329 s to run). Not run on the top's final netlist in
this pass: the four-state run and BIST.


Top sign-off, run S4
====================

S4 is the first whole ``signoff run`` on ``allreduce_engine`` to finish. It
read the same routed top D2 with the views and GDS of the slice's E2 and V2,
from a copy of the slice's views made when it started
(``-D slice_views=...``), on 8 jobs and with ``--record``. The SDC of the
commit that opened this record (4c58b20) bounds a scan port's path to a ring
register by one ring period in ``func`` and by one test clock period in
``shift`` and ``capture``, where S3 had timed them at the core period. The
run took 2 h 50 min, of which DRC was 73 minutes and the shift timing
sessions about 30 minutes each.

Verdict: SIGNOFF OPEN, 22 checks pass. Open: macros, ir, lvs, slack,
clocks, electrical and levels.

.. list-table::
   :header-rows: 1

   * - Check
     - Result in S4
     - Cause and next step
   * - lock, size, design, structure, equiv, bench, rtl, coverage, gatesim, placement, mutants, crossings, drc, parasitics, corners, grid, power, constrained, exceptions, sdc, routing, goals
     - pass
     - crossings passes 13 of 13 items with the entries of 4c58b20, and DRC
       passes on 607 of 3,034 windows. Power is 649.2 mW with each slice at
       the 78.07 mW of its own run.
   * - slack
     - setup -343.2 ps at SS in ``func`` (1,879 of 17,507 endpoints) and
       -96.4 ps at TT, output setup -91.2 ps. Hold -25.2 ps at SS and
       -43.6 ps at FF in ``func``, -89.9 ps in ``shift`` and -124.8 ps in
       ``capture`` at SS. ``shift`` and ``capture`` setup +2.96 ns.
     - the worst setup path runs from ``ingress[1]``'s slot data in the west
       strip into ``u_slice_7/in_flit[188]``, 600 um away, with 332 ps on its
       last wire. The scan port paths that S3 timed at the core period now
       meet their bounds.
   * - clocks
     - port register skew 123.7 ps at SS against 47.05 ps (5% of the
       period), clock slew 116.5 ps at TT against 60 ps on 8 pins of the
       egress link registers
     - D2's tree (Top clock tree, runs K1 to K5)
   * - electrical
     - 234 pins over the 320 ps slew limit at SS, worst 1.205 ns on a scan
       input net, and one output 0.7 fF over its capacitance limit
     - the scan ports of D2 sit on the south edge away from the channels
   * - ir
     - 7.84% (54.9 mV) on VDD at ``u_slice_7``, 13.35% (93.5 mV) on VSS at a
       clock buffer at (120.8, 167.4) um, against 1.8%
     - the configuration named no feed points, so the check fed each net
       over its seven M9 straps (see the run with the bumps below)
   * - lvs
     - 1 short, ``net32544`` into ``u_slice_4``
     - the slice abstract of D2 left its outline's margin open
   * - macros
     - 12 differences from the LEF that D2 was made with
     - D2 was placed with the placed slice's LEF
   * - levels
     - the slice's own run is OPEN
     - S2

The own checks that S3's record lists were run on the same D2 and E2
layouts. Since then these have run:

- the four-state run and BIST pass on the top's final netlist with the
  slice's (``make netlist-four-state-top netlist-bist``): no control output
  unknown in 300 core cycles after reset (105 s), BIST of all 48 macros
  passes (179 s) and reports a stuck bit planted in ``u_slice_5``'s
  ``residual_1`` macro (STATUS 0181, fail bit 7, 268 s),
- the shift workload was dumped from the top's final scan model (300 cycles
  of 10 ns, 498 MB), but it annotates only the design's ports
  (Own layout checks, Static IR drop).

Where the top's drop sits
-------------------------

S4's configuration named no feed points, so its ir check fed each net over
its seven M9 straps as ideal supplies. The configuration now includes the
bumps' feed points (``signoff/allreduce_engine.power.toml``, written by
``scripts/signoff_sources.tcl`` from the straps), and the ir check alone on
the same D2 (``--only ir``, 16 minutes) gives 9.79% (68.5 mV) on VDD at
``u_slice_7`` and 14.95% (105 mV) on VSS at the same clock buffer, against
1.8%. The grid stage's own file of feed points lies 1.9 um beside the straps
with the nets swapped, and the check refused it (``lies on no wire``).

S4's node voltages (``ir/VSS.voltage.csv``) put the worst VSS drop, 93.5 mV,
on the whole first row of the spine above ``u_slice_4`` (y = 167.4 um, x
from 50 to 200 um), and 83 and 63 mV on the same row above the neighbouring
slices. A probe of the grid (the top's ``3_pdn.odb``, unchanged since D2)
shows why: the spine's VSS straps on M5 start at y = 167.917 um, above that
row's VSS rail at 167.391 to 167.409 um, so the rail meets no strap inside
the spine and is fed along M1 and M2 from the channels. The VDD straps start
at 167.647 um and reach their first rail at 167.661 um. The next grid must
carry the spine's straps down over the first rail. The worst VDD drop, 54.9
mV, is reported at the centres of the slices of columns 2 and 3 (33.6 mV at
column 0). Why the east slices drop more was not investigated.

Own checks O3
-------------

O3 is the own checks again on the final layouts of D2 and E2, with the SDC
of S4, the feed points of the sign-off configuration and the checks of the
commit that adds this section::

    make -k own-ir own-flat-timing own-clocks own-shift-hold \
        OWN_BUILD=build/own_d2r OWN_TOP_DIR=<copy of D2's final files> \
        OWN_SHIFT_ACTIVITY=random OWN_THREADS=4

``own-vt-share`` and ``own-floor`` read the databases alone and were not run
again, and O2's figures stand (SLVT 14.7%, 20.0% and 15.1%, slice
utilisation 57.5%).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``own-flat-timing``
     - fail
     - setup -674.5 ps at SS and -183.7 ps at FF in ``func``, on the ingress
       path from ``ingress[1]``'s slot data into ``u_slice_7``. Hold -58.2
       and -58.4 ps in ``func``, -130.6 and -104.1 ps in ``shift``, -106.2
       and -98.4 ps in ``capture`` (SS and FF). Setup in ``shift`` and
       ``capture`` +4.2 ns or more.
   * - ``own-clocks``
     - fail
     - insertion 882.3 ps at SS and 605.8 ps at FF. Skew in ``func`` and
       shift group 0 255.2 and 189.7 ps, groups 1 to 3 at most 74.9 ps.
       Spacing with the common path credit 377.6, 432.3 and 531.4 ps at SS,
       128.9, 176.6 and 233.9 ps at FF (without it 128.9, 109.6 and 113.0 ps
       at FF, credits 0, 66.9 and 121.0 ps).
   * - ``own-shift-hold``
     - pass
     - +70.2 ps through the lockup latches at FF
   * - ``own-ir``
     - fail
     - at 1.25 x: ``func`` 7.78% on VDD (slice 0.69%, top 7.09%) and 19.07%
       on VSS (slice 1.12%, top 17.94%). ``shift`` as a random-pattern
       estimate at 0.160 W, 2.78% and 5.16%. The limit is 3%. The own power
       counts each slice at 48.7 mW, with its SRAMs at the specification's
       figures, where sign-off counts 78.07 mW. Run O4 repeats the check at
       sign-off's power (Own IR check, run O4).

The flat sessions' worst-path note took the first path group's worst path
until this record (the func session of O2 named a scan input). Sorted by
slack, the worst ``func`` path at SS is the ingress path above, and O2's
-674.5 ps was the same path.

Two runs of O3 did not finish. The first shift power session was killed by
the kernel for want of memory (21 GB beside a sign-off run and the top's
flow), and the first shift flat session read ``scripts/own_flat.tcl`` while
it was being rewritten and stopped on a parse error. Both were run again.

Partial runs S6 on D3
---------------------

D3 (the new outline, slice views and GDS of E4) has no whole sign-off run.
The checks below ran with ``--only`` in separate folders (``build/signoff/
allreduce_engine_s6*``), on D3's routed database for ``ir``, ``grid``,
``macros`` and the timing checks and on the filled layout for ``lvs`` and
``equiv``. None of them is a verdict.

.. list-table::
   :header-rows: 1

   * - Check
     - D3 (S6)
     - D2 (S4)
   * - ``lvs``
     - passes; only its stale pending row failed, now removed
     - 1 short into the margin of ``u_slice_4``
   * - ``macros``
     - passes; only its stale pending row failed, now removed
     - LEF of the placed slice
   * - ``grid``
     - passes
     - passes
   * - setup, func SS / TT
     - -279.1 ps (1,854 endpoints) / -48.6 ps
     - -343.2 ps / -96.4 ps
   * - output setup, func SS
     - -93.8 ps, 81 of 417
     - -91.2 ps, 17 of 417
   * - hold, func FF
     - -40.8 ps, 143 endpoints
     - -43.6 ps
   * - hold, shift SS
     - -420.7 ps (``scan_in[0]`` into the top's ring registers)
     - -89.9 ps
   * - hold, capture SS
     - -497.0 ps (``ring_in_data[5]`` into the top's ring registers)
     - -124.8 ps
   * - port register skew, core_clk at SS
     - 56.8 ps, 74 of 1,236 over
     - 123.7 ps, 981 over
   * - clock slew at TT
     - 122.65 ps, 91 pins of the ring clock tree
     - 116.5 ps, 8 egress link registers
   * - slew over 320 ps
     - 219 pins, worst 871 ps on a wire buffer's input
     - 234 pins, worst 1,205 ps
   * - ``equiv``
     - **fails**: 3,436 of 7,872 registers and 1,604 of 2,048 slice inputs differ
     - passes
   * - ``ir``
     - **could not run**: the functional workload fails on the final netlist
     - 9.79% / 14.95%

The shift and capture hold misses are the ring registers that K9's tree
clocks about 400 ps late in scan mode (the ring clock mux, see Top clock
tree), which the tree step now mends.

The equivalence failure is a fault of the flow, and D3 must not be handed
off. The check passes on the placed top T10 and fails on K9's tree before
its repair, so a step of the tree stage changed logic. The registers that
differ are the ingress buffers' slot data, counters, pointers and credits and
the steering's locks. The scan reorder (``flow/scan_reorder.tcl``) follows a
chain from a flop's output net to the next scan input, and where that net
had no scan input it took the first buffer on the net as the chain's next
step. A flop's output net can also carry a buffer of its functional loads, and
the reorder then reconnected that buffer to another flop of the chain. A
comparison of the two databases shows it: 32 buffers that are not on clock
nets (``load_slew*``, ``rebuffer*`` and ``wire*`` from repair) are driven by
another flop after the tree than at placement, for example ``wire30701``,
which carries ``u_top_ring_node.ring_out_valid`` and was moved to
``input_data[12]``. Repair had buffered some flops' outputs with their
functional loads and the next scan input together. The reorder now takes a
buffer for the chain's next step only if it drives scan inputs alone, and
otherwise leaves the rest of the chain as stitched. The functional workload that sign-off's ``ir`` check simulates on the final
netlist failed too (338 results of slices 0 and 4 differ), so the new grid
has still not been judged by sign-off. K10, the tree alone on T10 with the mended reorder and
the ring clock mux step, passes ``equiv`` (``--only equiv``, its only failure
the pending row for D3). A first mend, which took a buffer if a scan input
lay anywhere behind it, still moved 24 functional buffers and failed with the
same 3,436 registers.

S8, partial runs on D4
----------------------

S8 is a set of ``signoff run signoff/allreduce_engine.toml --only ...`` runs
on the routed top D4 after its ECO (flow of commit 9bd76bb, RTL f75f768) with
the final views and GDS of the slice E4, each with its own ``--out``:
``equiv``; ``slack,clocks,electrical`` on 2 jobs; ``lvs, macros, grid,
routing, antenna, parasitics, power, ir`` on 2 jobs, then ``drc``. None of
them is a verdict. The figures below are those that had been written when
this record was made; a check without a figure had not finished.

.. list-table::
   :header-rows: 1

   * - Check
     - S6 (D3)
     - S8 (D4)
   * - ``equiv``
     - fail, 3,436 registers
     - **pass**
   * - setup, func SS
     - -279.1 ps, 1,854 endpoints
     - -281.6 ps, 1,693 endpoints: 1,554 slice inputs (worst into ``u_slice_4/in_flit[176]``), 60 ingress registers (-203.0 ps), 79 egress ports (-99.6 ps)
   * - setup, func TT
     - -48.6 ps
     - +12.1 ps
   * - hold, func FF
     - -40.8 ps
     - -29.5 ps, 160 endpoints, all ingress port registers (``ingress_1_flit[31]`` worst)
   * - hold, func TT
     - not read
     - -7.0 ps, 1 endpoint
   * - hold, shift SS
     - -420.7 ps
     - -9.1 ps, 2 endpoints (``scan_in[0]`` and ``scan_in[1]`` into their first flops)
   * - ``grid``, ``power``, ``macros``
     - pass
     - pass
   * - ``lvs``, ``routing``, ``parasitics``, ``ir``
     - lvs pass, ir could not run
     - no verdict: the kernel's out-of-memory killer ended the run (12.4 GB) while more sessions shared the machine. Its VDD analysis had finished and read 1.73% (12.1 mV) worst; VSS had not started
   * - ``drc``
     - not run
     - started after that run and stopped after 10 minutes to free memory
   * - hold in ``shift`` at TT and FF
     - not read
     - -21.1 ps at TT, -32.8 ps at FF, 2 endpoints each (``scan_in[1]`` into ``ingress[2].u_port.input_flit[85]_reg/SI``, and ``scan_in[0]``)
   * - ``clocks``, ``electrical``, hold in ``capture``
     - clock slew 122.65 ps, port skew 56.8 ps, 219 slew pins
     - not finished when this was written; the ECO stage's own last report on D4 lists 122 pins over the slew limit (worst 670 ps at ``wire39992/A``)

Setup at SS is the spine and the ports as before. The shift hold at the
ring registers is mended, as the tree records predicted. Hold at FF in
``func`` misses on the ingress port registers, which the ECO repaired to
-11.2 ps on its own extraction before the full route; the route then took
them to -29.5 ps. The own flat-timing and clock checks on D4 were ended by
the same memory shortage (the flat session at SS), so the insertion, skew
and stagger figures stay those of D2 (O3).

S9, whole run on D4
-------------------

S9 is ``signoff run signoff/allreduce_engine.toml --record -j 6`` on D4
(flow of 9bd76bb, RTL f75f768) with E4's views and GDS. It took 13,703 s
(3 h 48 min) while the port hold ECO ran beside it, and reads SIGNOFF OPEN:
24 checks pass, and ``ir``, ``slack``, ``clocks``, ``electrical`` and
``levels`` are open. ``levels`` is open because the slice has no passing run.

.. list-table::
   :header-rows: 1

   * - Check
     - S9 (D4)
   * - ``equiv``, ``lvs``, ``drc`` (639 of 3,192 windows), ``routing``, ``grid``, ``macros``, ``power`` (655.53 mW), ``crossings``, ``parasitics``, ``corners``, ``sdc``, ``constrained``, ``exceptions``
     - pass
   * - setup, func SS
     - -281.6 ps, 1,614 of 17,507 endpoints; outputs -99.6 ps on 79 of 417
   * - hold, func
     - -7.0 ps at TT (1 endpoint), -29.5 ps at FF (160, all ingress port registers)
   * - hold, shift
     - -9.1 / -21.1 / -32.8 ps at SS / TT / FF, 2 endpoints (``scan_in[0]``, ``scan_in[1]``)
   * - hold, capture
     - -34.7 ps at SS (4), -37.0 ps at TT (6), -46.8 ps at FF (138): the ring synchronisers' first stages behind ``u_top_counters``, and at FF the ingress port registers and ``scan_in[1]``
   * - ``ir``
     - VDD 1.73% (12.1 mV, in ``u_slice_3``) passes, VSS 1.84% (12.9 mV, in ``u_slice_4``) against 1.8%
   * - ``clocks``
     - port register skew 52.2 ps at SS (26 of 1,236, ``ingress[1].u_port.input_flit[1]_reg`` late), 49.5 and 49.2 ps at TT and FF, against 47.05 ps; clock slew 134.2 ps at TT at ``u_ring_reset_sync.stage2_reg/CLK`` (79 of 7,873 pins) against 60 ps
   * - ``electrical``
     - 94 pins over the slew limit at SS and TT, 122 at FF, worst 670 ps at ``wire39992/A``

The late ingress port registers hang on long leaf nets of the top's tree
(``clkbuf_leaf_61`` drives 20 of them over 31 ps of wire at FF), which is
also why they miss port skew and hold. The ring tree's clock slew is the
ring feed of D3, unchanged. The VSS drop misses by 0.04 points inside a
slice.

S10, partial runs on D5
-----------------------

S10 is a set of ``--only`` runs on D5, the port hold ECO of D4 (Top route),
with ``-D layout=build/top_d5/6_final``: ``equiv`` (63 s), then
``slack,clocks,electrical`` on 4 jobs, and ``lvs,ir,drc`` on 4 jobs beside
it. None of them is a verdict.

.. list-table::
   :header-rows: 1

   * - Check
     - S9 (D4)
     - S10 (D5)
   * - ``equiv``, ``lvs``
     - pass
     - pass (``lvs`` 1,796 s)
   * - setup, func SS
     - -281.6 ps, 1,614 endpoints; outputs -99.6 ps on 79
     - -279.1 ps, 1,611 endpoints; outputs -91.4 ps on 76
   * - setup, func TT
     - +12.1 ps (S8)
     - -5.4 ps, 1 endpoint (``u_slice_3/in_flit[41]``)
   * - hold, func TT / FF
     - -7.0 ps (1) / -29.5 ps (160)
     - +8.2 ps / -6.4 ps on 10 ingress scale registers (``input_scale[2]`` of ``ingress[1]`` worst)
   * - hold, func SS
     - met
     - +20.0 ps
   * - hold, shift SS / TT / FF
     - -9.1 / -21.1 / -32.8 ps (2)
     - +20.0 / +14.7 / +4.9 ps
   * - hold, capture SS / TT / FF
     - -34.7 / -37.0 / -46.8 ps
     - +20.0 / +9.0 / -5.0 ps (7 ingress scale registers)
   * - ``ir``
     - VDD 1.73%, VSS 1.84%
     - the same figures: VDD 1.73% passes, VSS 1.84% (12.9 mV, in ``u_slice_4``) fails
   * - ``drc``
     - pass
     - not finished: 105 of 639 windows done after about 50 minutes beside the other runs
   * - slew, func SS
     - 94 pins
     - 133 pins

S11, whole run on D5, ended by the kernel
-----------------------------------------

S11 was ``signoff run signoff/allreduce_engine.toml --record -j 6`` on D5.
The kernel's out-of-memory killer ended its main process (26.8 GB) after
1 h 55 min, while two detailed routes of the patch stages below shared the
machine, so it has no verdict and wrote no record. Before that it passed
``lock``, ``size``, ``design``, ``structure``, ``equiv``, ``bench``,
``coverage``, ``placement``, ``rtl``, ``gatesim``, ``crossings`` (first run
on D5), ``mutants`` and ``power`` (each slice counted with the 78.42 mW of
its own run). Its ``drc`` had 441 of its windows written and its timing
sessions had started; neither is a verdict.

S13, partial runs on D8 with E8
-------------------------------

S13 is two ``--only`` runs on D8 (``build/allreduce_engine/6_final``) with
the signed-off slice E8 (its views and GDS), the pending file of 42dc109,
started together on 4 jobs each:

- ``--only slack,clocks,electrical`` (``build/signoff/s13_d8_timing``, 118
  minutes: ``SIGNOFF PARTIAL``, all three open);
- ``--only equiv,lvs,levels,crossings,power,ir,routing,grid,macros,parasitics,placement,structure,size,corners``
  (``build/signoff/s13_d8_phys``).

``drc`` was not run. Results when this was written:

.. list-table::
   :header-rows: 1

   * - Check
     - S13 on D8
     - S10 on D5
   * - ``equiv``, ``lvs``, ``crossings``, ``grid``, ``macros``, ``placement``, ``power``, ``structure``, ``size``
     - pass
     - ``equiv``, ``lvs`` pass (S10); ``crossings``, ``power`` pass (S11, S12)
   * - setup, func SS
     - -282.4 ps, 1,624 of 17,507 endpoints, ``ingress[0].u_port.input_target[4]`` to ``u_slice_4/in_scale[0]``; outputs -92.6 ps on 79
     - -279.1 ps, 1,611 endpoints; outputs -91.4 ps on 76
   * - setup, func TT
     - -5.4 ps on 3 ingress scale registers (``ingress_3_flit[159]`` into ``input_scale[2]``)
     - -5.4 ps, 1 endpoint
   * - hold, func SS / TT / FF
     - +4.6 / -21.5 (91) / -38.3 ps (148)
     - +20.0 / +8.2 / -6.4 ps (10)
   * - hold, shift SS / TT / FF
     - +19.8 / -10.3 (2) / -30.0 ps (12)
     - +20.0 / +14.7 / +4.9 ps
   * - hold, capture TT / FF
     - -21.5 (91) / -38.3 ps (169)
     - +9.0 / -5.0 ps (7)
   * - slew, every mode and corner
     - 1 pin, ``wire32184/A``, 461 ps at SS
     - 133 pins at SS, 147 at FF
   * - ``clocks``, port register skew at SS
     - 53.0 ps, 57 of 1,236 over, ``egress[3].u_port.link_flit[67]`` early (590 ps against a mean of 643 ps); 45.7 ps at TT and 42.3 ps at FF pass
     - 52.2 ps on D4 (S9), ingress port registers late
   * - ``clocks``, clock slew at TT
     - 80.2 ps at ``ingress[2].u_port.input_flit[27]_reg/CLK``, 37 of 7,873 pins
     - 134.2 ps on the ring tree, 79 pins (S9 on D4)
   * - ``ir``
     - VDD 1.73% passes, VSS 1.843% (12.9 mV at ``u_slice_4``) against 1.8%
     - the same (S9, S10)
   * - ``parasitics``, ``corners``
     - pass
     - pass (S9)
   * - ``routing``, ``levels``
     - never ended: the run was lost with its machine
     - ``routing`` passes on D4 (S9)

Every hold miss ends at or passes into the slot registers of
``egress[0].u_merge.source[1]``, in ``func`` from ``u_slice_4/out_flit``.
Their capture clock runs through ``wire32184``, which the patch stage moved
next to the slot's entry clock gate, and at FF 174 ps of the capture path
lie in that one buffer behind its 270 um input net, whose 461 ps of slew is
also the only pin over the limit (``runs/top_route.rst``, D8). The ingress
scale registers that missed hold on D5 now pass.
