Own IR check, run O4
====================

O4 is ``make own-ir`` on the final layouts of D2 (top) and E2 (slice), run
after the functional power was reconciled with sign-off and the shift
workload was simulated with the ports of every cell traced. Drops are at
1.25 times the power of each workload, slice and top added, against 3% of
0.7 V (21 mV). The check failed on both rails in ``func`` and on VSS in
``shift``::

    own-ir: FAIL, 16 items, 8 missed: drop.func.VDD 12.72 % (at most 3.0); ...
    FAIL drop.func.VDD                            12.72 % (at most 3.0)
    FAIL drop.func.VSS                            20.12 % (at most 3.0)
    pass drop.shift.VDD                           1.66 % (at most 3.0)
    FAIL drop.shift.VSS                           3.57 % (at most 3.0)
    note: func VSS: slice 10.29 mV + top 130.55 mV = 140.84 mV at 1.25 x power

.. list-table::
   :header-rows: 1

   * - Figure
     - O3
     - O4
   * - ``func`` power of a slice, of the die
     - 48.68 mW, 414.09 mW
     - 78.07 mW, 649.20 mW
   * - ``shift`` power of a slice, of the die
     - 18.04 mW, 160.41 mW (random-pattern estimate)
     - 10.54 to 10.58 mW, 94.4 mW
   * - ``shift`` pins annotated from the VCD
     - no VCD used
     - 2,375,748 of 2,375,748
   * - ``func`` VDD, slice + top
     - 4.82 + 49.66 mV, 7.78%
     - 9.46 + 79.55 mV, 12.72%
   * - ``func`` VSS, slice + top
     - 7.87 + 125.60 mV, 19.07%
     - 10.29 + 130.55 mV, 20.12%
   * - ``shift`` VDD, slice + top
     - 0.95 + 18.50 mV, 2.78% (estimate)
     - 0.81 + 10.82 mV, 1.66%
   * - ``shift`` VSS, slice + top
     - 1.06 + 35.08 mV, 5.16% (estimate)
     - 0.91 + 24.10 mV, 3.57%

The functional drop rose because the own power now equals sign-off's,
78.07 mW a slice and 649.20 mW for the die (slice run S2, top run S4). Sign-off
adds the locked SRAM figures of the slice's limits file (4 mW a regfile and
6 mW a residual SRAM) to the power that the SRAM views already give for
their clock pins (5.85 mW a regfile and 2.99 mW a residual SRAM, 29.39 mW
for the six). A slice therefore counts 57.39 mW of SRAM where the
specification counts 28 mW, and the functional figures are pessimistic by
29.4 mW a slice. We keep sign-off's count so that the own check and the
sign-off command's ir check judge the same power.

The shift drop fell because the estimate is replaced by the workload itself.
The shift VCD now annotates every pin, 2,375,748 of 2,375,748 at the top
and 276,826 of 276,826 in the slice's own session, and in shift each SRAM
is counted at the specification's 0.2 mW.

The worst spots are those that sign-off finds:

- the regfiles in the slice (``regfile[1]`` on VDD and ``regfile[2]`` on
  VSS in ``func``),
- the first row of the spine at (120.8, 167.4) um, where the spine's VSS
  straps of D2's grid stop above that row's rail (a clock buffer of
  ``egress[0].u_merge`` in ``func``, a wire cell of the same row in
  ``shift``),
- ``u_slice_7`` on VDD in both workloads.

Not run: the new top grid (bumps in a checkerboard, dense M8 and M9 straps,
M7 every 2.7 um) is not routed yet, so O4 measures D2's grid. The other own
checks were not part of O4, and O3's figures stand for them.

Drop maps
---------

``make ir-maps`` (``scripts/ir_map.py``) draws the worst drop in each bin of
O4's voltage files, one picture per workload, level and rail:
``ir_func_top_VDD.png`` to ``ir_shift_slice_VSS.png`` in this folder. The
colours run from blue at no drop to red at 21 mV for the top (the whole 3%)
and at 4.2 mV for the slice (its 0.6%), grey where no cell reports a voltage.
The top's maps show each slice as one load at its centre. The pictures in
this folder are now those of O5 on D5 and E4 (``runs/ir_workloads.rst``);
O4's figures above are D2's grid and E2.
