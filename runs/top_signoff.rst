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
       -443.2 ps at TT, -310.5 ps at FF; hold -25.2 ps at SS and -43.6 ps at
       FF in ``func``, -89.9 ps in ``shift`` at SS
     - the worst setup path runs from ``scan_in[0]`` to a scan input, which
       the ``func`` SDC times at the core period; the rest are the clock tree
       and the west strip's paths into the far slices
   * - electrical
     - 234 pins over the 320 ps slew limit, worst 1.205 ns at
       ``wire24139/A``
     - scan input nets whose wire buffers sit in two channels and detour
       around the bottom row
   * - rtl, structure
     - pass; failed only on their pending rows, which are removed
     -
   * - drc
     - pass on 607 of 3,034 windows; failed only on its pending row, which
       is removed
     - 312,537 markers in 18 rules that stock blocks break too are not judged
   * - crossings
     - 162 unlisted crossings in ``func``, 62 in ``capture``
     - the entries were added after S3 started; a run of the check alone on
       the same layout then passed 13 of 14 items, the last being the
       pending row, which is removed
   * - lvs
     - 1 short, ``net32544`` to the inside of ``u_slice_4``
     - the net runs from the west strip to the channel after column 0 and
       was routed in the 1.35 um margin inside the slice's outline, which
       the slice's abstract leaves unobstructed; the abstract must cover the
       whole outline
   * - macros
     - 12 differences from the LEF that the top was made with
     - the top was placed with the placed slice's LEF, whose implant
       obstructions differ from the final slice's; the next pass reads the
       final LEF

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
     - setup -674.5 ps at SS and -291.8 ps at FF in ``func``; hold -58.4 ps
       in ``func``, -130.6 ps in ``shift``, -106.2 ps in ``capture``
   * - ``own-clocks``
     - fail
     - insertion 882.3 ps at SS, 605.8 ps at FF; skew in ``func`` and in
       shift group 0 255.2 ps at SS, groups 1 to 3 at most 74.9 ps; stagger
       spacing 273.2 ps at SS and 109.6 ps at FF at the narrowest
   * - ``own-shift-hold``
     - pass
     - +70.2 ps through the lockup latches at FF in ``shift``
   * - ``own-vt-share``
     - pass
     - SLVT 14.7% of the slice's cells, 20.0% of the top's, 15.1% of the die
   * - ``own-floor``
     - fail
     - slice utilisation 57.5% against 54%; channels 10.81 um, chains of at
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
