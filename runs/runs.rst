Runs
====

Every figure is from the SS corner (0.63 V, 100 C) in ``func`` at 941 ps, with
28 ps setup uncertainty and 5% derates, on placement wire estimates with ideal
clocks. No run has reached clock tree synthesis or routing yet, so hold,
overflow and DRC are not measured. Area is the placed standard-cell and macro
area over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - P1
     - ``reduce_slice``
     - 769481b
     - placed and repaired
     - -282
     - -497,157
     - not run
     - not run
     - not run
     - 12,649 um2, 53%
   * - P2
     - ``reduce_slice``
     - 4578cf1
     - placed and repaired
     - -303
     - -525,752
     - not run
     - not run
     - not run
     - 12,093 um2 placed cells
   * - P3
     - ``reduce_slice``
     - 07df099
     - placed and repaired
     - -101
     - -67,906
     - not run
     - not run
     - not run
     - 13,467 um2, 52%
   * - P4
     - ``reduce_slice``
     - 6e44fc1
     - placed and repaired
     - -97.7
     - -16,784
     - not run
     - not run
     - not run
     - 13,672 um2, 54%
   * - P5
     - ``reduce_slice``
     - 6e44fc1, flow 3d3182b
     - placed and repaired
     - -6.4
     - -35.7
     - not run
     - not run
     - not run
     - 13,825 um2, 53.4%
   * - T1
     - ``allreduce_engine``
     - 3d3182b, slices from P5's abstract
     - placed and repaired
     - -1,160
     - -4,607,566
     - not run
     - not run
     - not run
     - die 730.08 x 402.84 um
   * - T2
     - ``allreduce_engine``
     - commit 749e109, slices from P5's abstract
     - placed and repaired
     - -110
     - -2,679
     - not run
     - not run
     - not run
     - 221,048 um2 with slices, 77%

The records of the runs that decided something are ``slice_placement.rst``
and ``top_placement.rst``. ``allreduce_engine_placed.png`` is T2 and
``reduce_slice_placed.png`` is P5, drawn by
``scripts/placement_map.py`` from the placed DEF: each colour is one unit (by
its registers' names), light grey is logic that synthesis flattened, dark grey
the SRAMs.
