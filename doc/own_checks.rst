Own layout checks
=================

The engine is signed off level by level. The sign-off command judges the
``reduce_slice`` partition in a run of its own and the top
``allreduce_engine`` with the eight copies as macros. Several targets of the specification span both
levels or are not judged by the command at all. These checks measure them on
the routed layouts of both levels, with the eight slice copies as real
netlists inside the top. Each one is a make target that prints a single
verdict line with its figures, writes a report under ``build/own/`` and exits
non-zero on a miss or when it cannot run.

A missing input, a session that stops, an unparsed line or a report without
its closing line is never a pass. The judge then prints ``CANNOT RUN`` and
exits with 2.


Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - Measures
     - Limit
   * - ``make own-flat-timing``
     - setup and hold slack of the flat design in ``func``, ``shift`` and
       ``capture``, at SS and FF
     - no negative slack
   * - ``make own-clocks``
     - functional insertion and skew over all flops, skew within each
       stagger group, stagger spacing, clock slew on the tree
     - 595 ps, 100 ps, 100 ps, at least 200 ps, the SDC's clock-path limit
   * - ``make own-shift-hold``
     - hold at FF in ``shift`` on every path between stagger groups and
       through the lockup latches
     - no negative slack
   * - ``make own-vt-share``
     - SLVT cells over all standard cells, per level and for the die
     - 25%
   * - ``make own-floor``
     - slice utilisation, channels between slices, chain length and balance
     - 54% +-1, 12 um, 400 flops, 5%
   * - ``make own-ir``
     - static drop per rail at 1.25 times the power of each workload, slice
       and top added
     - 3% of 0.7 V
   * - ``make own-reset-skew``
     - window of the reset release at the clear pins of all nine core and
       nine ring synchronisers in ``func``, at SS and FF, less each flop's
       recovery and removal
     - a margin of at least 0 within the period (Resets in the
       specification)

``make -k own-checks`` runs all seven, and ``make own-checks-bad`` their
rejection targets. The limits stand in ``scripts/own_limits.tcl``, except the
core period and the IR shares of the two levels, which are read from the
locked limits files. The scripts and the make fragment are
``scripts/own_*.tcl`` and ``scripts/own.mk``.

Every input is a make variable (``OWN_SLICE_ODB``, ``OWN_TOP_ODB``,
``OWN_SLICE_NETLIST``, ``OWN_TOP_NETLIST``, ``OWN_SLICE_SPEF``,
``OWN_TOP_SPEF``, ``OWN_SOURCES``, ``OWN_SHIFT_ACTIVITY``,
``OWN_SLICE_SHIFT_ACTIVITY``, ``OWN_FUNC_ACTIVITY``, ``OWN_SIGNOFF_SLICE``,
``OWN_SIGNOFF_TOP``). By default they are the flow's ``6_final`` outputs
of both levels. With ``OWN_STAGE=4_place`` the same checks run on the placed
databases, with netlists written from them, no parasitics and vectorless
power. Such figures are only a test of the scripts.

Flow outputs are never make prerequisites, so a check never starts a flow
stage. A stamp of the inputs' sizes and times reruns the sessions when one of
them changes.


Flat timing
-----------

One OpenSTA session for each mode and corner reads the kit Liberty of that
corner and the SRAM views (the files that ``flow/setup.tcl`` reads), the
top's and the slice's final netlists, and links ``allreduce_engine``. The
top's SPEF is read at the top and the slice's SPEF once for each copy with
``read_spef -path u_slice_k``. The one extraction serves both corners. The
top's SDC of the mode is then read with ``::clock_tree_built`` set, so every
clock is propagated and the shift SDC names ``shift_group_0`` to
``shift_group_3`` at the group muxes.

The top's SDC never reaches the SRAMs, so the session repeats the slice's 10%
derate on the two SRAM views. The kit Liberty and the SDCs are read as they
are. OpenSTA drops the rising arc from CLK to GCLK of the kit's clock gate
when case analysis holds its SE or ENA pin constant. No SDC holds
``scan_en`` in ``shift`` or ``capture`` any longer, since both time it, and
in ``func`` it is held at 0, which keeps the arc. A session takes about 4 to
5 GB and two to five minutes on three threads before parasitics, and the six
run one after another.

In ``shift`` the session times the clock of every flop, the gated ones
included, the SI setup and hold of every scan flop, the lockup latches, the
ports as the SDC bounds them, and ``scan_en`` into the SE pins of the scan
flops and clock gates, into the tap select's D pin, and the tap select
against its group muxes. It counts the pins of each of these four sets that
have no setup or no hold check (``untimed_scan_enables``,
``untimed_gate_test_enables``, ``untimed_tap_select``,
``untimed_mux_selects``) and the SI pins without a setup check
(``untimed_scan_inputs``). The judge requires the first four to be 0, and a
flop without a rising clock arrival fails ``own-clocks``.

What it leaves out:

- The slice's own SDC is not read. Its exceptions inside the slice are
  covered only where the top's SDC states the same one (the shift false paths
  to D and ENA pins are written hierarchically and do apply).
- The top's exceptions to ``u_slice_*/core_rst_n`` and ``ring_rst_n`` name
  hierarchical pins, which are no endpoints in a flat design (OpenSTA warning
  1551). The reset paths keep the port-level bound of the same SDC.
- Hold inside a slice is expected to read 4 to 6 ps worse here than in the
  slice's own sign-off run, and the slice keeps that margin.


Clocks
------

The session of each mode and corner also reads the clock arrival at every
flop clock pin of both levels. Flops are the kit's ``SDF*`` and ``DFF*``
cells. Lockup latches, clock gates and SRAM clock pins are left out. Each
arrival is that of the rising edge from the clock's source port, late
(derated by 1.05) and early (0.95).

- Insertion in ``func`` is the latest late arrival of ``core_clk`` at any
  flop. The ring-domain flops on ``ring_clk`` are not counted.
- Skew in ``func`` is the latest minus the earliest late arrival over every
  flop on ``core_clk``. The report also gives the spread from the earliest
  early arrival, and the setup skew of launch and capture pairs from
  ``report_clock_skew``. Neither is judged.
- In ``shift`` each flop must be on exactly one group clock, and slice s must
  be in group s mod 4 with the top's flops in group 0. The skew of each
  group is taken as in ``func``.
- Spacing from group k to k+1 is the earliest early arrival in group k+1
  minus the latest late arrival in group k, at SS and at FF, plus the common
  path credit. Both groups reach their flops through the same cells from
  ``test_clk`` to tap k of the delay line, and the early and late derates on
  that shared path are no spread between them (the specification's step
  derivation under Stagger groups derates only the step and each group's own
  insertion). The credit is the late minus the early arrival at the output
  of the delay cell that gives tap k, as a timer's common path pessimism
  removal takes it. A clock buffer after that output is still counted as if
  it were not shared, and tap 0, the ``test_clk`` net itself, gets no credit,
  so the credit is a lower bound. The report gives the spacing without the
  credit and the credit itself as well.
- Slew is read at every pin of the clock tree, found by walking back from the
  flop clock pins through every cell whose input carries a clock (buffers,
  inverters, clock gates, the group muxes and the delay line). None of the
  SDCs sets ``set_max_transition -clock_path`` at present, so the worst slew
  is reported and not judged. Once an SDC sets one, the check holds every
  mode and corner to it.


Hold across stagger groups
--------------------------

From the ``shift`` session at FF, the worst hold slack of the paths from each
group clock to each other group clock is judged, together with the paths
into and out of the ``scan_lockup*`` latches. The ``shift`` sessions at SS
give the same figures in their report without a limit. The count of group
pairs that have any path at all is reported, and the session stops when the
same query finds no path within group 0. Chains stay within a group, and
the functional data inputs are false paths in ``shift``, so few or no
crossings are expected beside the lockup latches.


SLVT share
----------

Cells whose master ends in ``_SL`` are counted against all standard cells of
each final database. Fill, decap and tap cells are left out, as are macros
(the SRAMs, and the slices at the top). The share of the die counts the slice
eight times and the top once.


Floor
-----

- Slice utilisation is standard cells, taps and macros over the core area,
  as the sign-off command's placement figure counts it. Fill and decap are
  left out. The floorplan check holds the same figure to 54% +-1 at
  placement, and this check holds the routed slice to it.
- A channel is the gap between the outlines of neighbouring slices in one
  row of the top.
- Chains are traced in each database from ``scan_in[n]`` through the SI pin
  and QN output of each scan flop to ``scan_out[n]``, through buffers,
  inverters, delay cells and lockup latches. A top chain that starts at a
  slice pin is counted once in the slice. Length and balance are taken over
  all 252 chains of the die, the slice's counting eight times.


Static IR drop
--------------

The drop is measured for both workloads, each at 1.25 times its own power,
and the worse one decides.

- The functional workload is all slices accumulating and requantizing random
  data (``test=workload``). Its power is the sign-off command's own, from
  ``power/instances.tsv`` and ``report.json`` of each level's run on the final
  netlist at the typical corner (``OWN_SIGNOFF_SLICE``, ``OWN_SIGNOFF_TOP``).
  Each SRAM row gets the ``power.macro_mw`` of the slice's limits file added,
  as the command adds it, and every slice copy is given the slice's rows. The
  table is refused when the slice or the die differs from its run's
  ``power_mw`` by more than 0.01%. A VCD of the workload can be named in
  ``OWN_FUNC_ACTIVITY`` in its place.
- The shift workload is random-pattern shift through every chain of the final
  netlists (``make netlist-shift-workload``, ``build/netsim/shift_workload.vcd``,
  scope ``scan_tb/dut``). An OpenSTA session of the flat design at the typical
  corner reads it with ``read_vcd`` and writes each instance's power. The
  testbench's real variables are dropped from a copy first
  (``scripts/vcd_without_reals.py``), since ``read_vcd`` stops on them. The
  session refuses a VCD that gives fewer than 95% of the pins their activity,
  the share that the sign-off command asks of its own workload, and
  ``make own-ir`` then fails.
- ``make own-power-slice`` runs the same session on the slice alone, with the
  slice's own shift workload (``make netlist-shift-workload-slice``,
  ``build/netsim/slice/shift_workload.vcd``). Its figure is reported and not
  judged.
- ``OWN_SHIFT_ACTIVITY=random`` stands in for the shift VCD: every net toggles
  0.5 times a clock period, which random patterns give each scan flop's
  output in a shift cycle. OpenSTA takes the rate per period of the mode's
  fastest clock, the idle ``ring_clk`` of 4 ns in ``shift``, so the estimate
  runs at 2.5 times the 10 ns shift rate. Its figures are marked as an
  estimate.
- In ``shift`` every SRAM is counted at the specification's 0.2 mW in place
  of its view's figure. The SRAM figures of both workloads are estimates.

The solver (``analyze_power_grid``) runs once for each level, workload and
rail, in an OpenROAD session without Liberty. Each instance is given its
power times 1.25 with ``set_pdnsim_inst_power``, so it draws exactly that,
and the judge holds the total in the solver to 1.25 times the workload's
within 0.1%. The slice is
analysed with its most power-hungry copy and fed at its M6 pins. The top is
fed at the M9 points that the sign-off configuration names under the bumps
(``signoff/allreduce_engine.power.toml``, read from the straps), with each
slice as one load of its copy's total. Layer and via resistances are the
platform's, and M8 and M9 take 8.4e-3 and 8.9e-3 (the extraction rules'
values), without which the solver stops with PSM-0021.

The worst slice drop and the worst top drop of a rail are added and held to
3% of 0.7 V (21 mV). The report also holds each level to its share of the
limit, 1.25 times 0.6% and 1.8%. Adding the two worst drops is pessimistic
where they lie apart. Package and bump resistance and dynamic drop are left
out.

Functional power against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run O3 the own check counted 48.68 mW a slice where the slice's sign-off
run S2 reports 78.07 mW. Both start from the same table, S2's
``power/instances.tsv`` of the final netlist of E2 with its parasitics, at the
typical corner, with the activity of ``test=workload`` on every one of its
275,206 pins. The table gives 50.07 mW over 448,962 instances (42.80 mW
internal, 6.21 mW switching and 1.06 mW leakage, with 8.86 mW in the clock
network). Activity, corner, clock network and the set of instances are
therefore the same in both. The 373,287 fill and tap cells draw nothing in
either, and the per-instance powers that S2's ``ir`` check sets
(``build/signoff/reduce_slice/ir/VDD.tcl``) equal the table's row for row,
except at the six SRAMs.

The kit's views of ``fakeregfile_128x64`` and ``fakeram_256x128`` charge
1.345 pJ for each rise and each fall of every clock pin, whatever the enables
say, and 0.129 mW of leakage. At the workload's 0.942 ns that is 5.85 mW for
a two-port SRAM (two clock pins) and 2.99 mW for a single-port SRAM (one),
29.39 mW for the six. The sign-off command then adds ``power.macro_mw`` of
``signoff/reduce_slice.limits.toml`` (4 and 6 mW, 28.0 mW in all) to each
instance on top of its view's figure. S2's 57.39 mW of macro power is thus
29.39 mW from the views and 28.0 mW from the specification's figures, which
count the SRAMs twice. The own check used to replace the view's figure by the
stated one, 50.07 - 29.39 + 28.0 = 48.68 mW.

The own check now counts exactly what sign-off counts, 78.07 mW a slice and
649.20 mW for the die (24.61 mW of top cells and eight slices at 78.07 mW,
as the top's run S4 counts them). The double count makes the functional
figures pessimistic by 29.4 mW a slice (38%). We keep it, because the
sign-off command's ``ir`` check judges the same power and the two must agree.
The own slice drop at 1.25 times is 1.25 times S2's drop at the same macros
(7.57 and 8.23 mV).

Shift workload
~~~~~~~~~~~~~~

The shift VCD of D2 and E2 held 649,660 variables, the nets and ports of
both netlists and the ports of the 48 SRAM models, but not one cell pin.
``read_vcd`` gives a variable's activity only to a pin that the variable's
scope and name find as an instance and its port. A net variable names no
pin, and the slice instances' ports are hierarchical pins, which it skips.
The 12,705 pins annotated were the top's ports and the SRAMs' pins. The cause
is the ``// verilator tracing_off`` at the head of the cell models, which
keeps every cell port out of the trace. We checked the other suspects and
none is the cause. Verilator traces to full depth by default, a netlist has
no structure for ``--trace-structs``, the scopes of inlined cells stay in the
trace, and the reader matches the scope ``scan_tb/dut`` as a prefix and
finds instance names with brackets (``tracker.slot_fields[11].be[0]_reg``)
unescaped. Verilator dumps from the testbench's top whatever scope
``$dumpvars`` names, which is why the reals must be dropped.

The shift-workload builds now read ``cells_traced.v``, a copy of the cell
models written by ``tb/netlist/trace_ports.py`` that traces each cell's port
declarations and none of the kit cells' internal wires. The slice has a
traced build of its own, and the top's traced build is separate from the one
that ``netlist-scan-top`` runs. ``make own-ir-vcd-bad`` cuts the slice's VCD
back to its first two scope levels (``vcd_without_reals.py --depth 2``), the
ports and nets that the old dump held, and the session must refuse it.


Rejected inputs
---------------

Each check was seen to fail on a bad input kept in ``tests/cases``, or in
the case of the shift VCD made from the good one.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Target
     - Bad input
     - Seen
   * - ``make own-flat-timing-bad``, ``own-clocks-bad``,
       ``own-shift-hold-bad``, ``own-ir-bad``
     - ``own_tight_limits.tcl``, limits that no layout meets, judged on the
       figures of the last sessions
     - each FAIL, every item missed (placed databases)
   * - ``make own-vt-share-bad``
     - ``own_vt_damage.tcl``, every cell swapped to its SLVT twin in memory
     - FAIL, 100.00% in the slice, 99.99% over the die
   * - ``make own-floor-bad``
     - ``own_floor_damage.tcl``, slice 5 moved 4 um east in memory
     - FAIL, channel 14.76 um
   * - ``make own-reset-skew-bad``
     - the figures of the last session with slice 5's core release 1000 ps
       later and slice 7's ring synchroniser removed
     - FAIL, margins -138.1 ps at SS and -117.1 ps at FF, 8 ring
       synchronisers (synthesized netlists, ideal clocks)
   * - ``make own-ir-vcd-bad``
     - the slice's shift VCD of E2 cut to its ports and nets
       (``--depth 2``)
     - FAIL, 398 of 276,826 pins (0.14%) annotated, refused

The tightened limits show only that the judge compares and fails. The two
damaged databases also show that a worse layout is measured as worse.


Results
-------

The static drop on the final layouts of D2 and E2 has a section of its own
below. Every other figure here comes from ``OWN_STAGE=4_place`` on
copies of the placed slice of run P5 and the placed top of run T2, taken
before the flow rewrote them. Neither has a clock tree, so every clock net is
one unbuffered net, and there are no parasitics and no workload. The timing,
clock and IR figures therefore only show that the scripts run end to end at
full size. The SLVT, floor and chain figures are real for those databases.

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 24

   * - Check
     - Figure (placed P5 and T2)
     - Verdict
     - Note
   * - ``own-flat-timing``
     - setup WNS -15,806 ps at SS and -6,668 ps at FF in ``func``, hold WNS
       -8,033 ps at SS in ``func`` and -983 ps at FF in ``shift``
     - FAIL
     - no clock tree
   * - ``own-clocks``
     - ``func`` insertion 22,018 ps at SS and 8,681 ps at FF, skew 9,039 ps
       at SS, group skew 5,513 to 6,215 ps at SS, spacing -12,498 ps from
       group 0 to 1 at SS
     - FAIL
     - no clock tree, every flop on its group clock, none in a wrong group
   * - ``own-shift-hold``
     - no path between groups at FF, 9 lockup latches at 44.4 ps of hold
       slack
     - PASS
     - no clock tree
   * - ``own-vt-share``
     - slice 9.30% (6,274 of 67,492 cells), top 6.99% (2,824 of 40,376), die
       9.14%
     - PASS
     - no clock buffers yet, which are SLVT
   * - ``own-floor``
     - slice 53.39%, widest channel 10.81 um, 252 chains of 386 to 394
       flops, balance 2.03%
     - PASS
     -
   * - ``own-ir``
     - ``func`` VDD slice 26.4 mV and top 507.9 mV, ``shift`` VDD slice
       2.8 mV and top 48.0 mV, at 1.25 x vectorless power (2.65 W and
       0.27 W in the top's solver)
     - FAIL
     - vectorless, no clock tree

Each session of the placed run took two to four minutes and 4 GB for the flat
timing, about six minutes for each power table, and one to two minutes for
each solver run of the top.

A second trial read the slice after its clock tree (``5_1_cts.odb``) inside
the same placed top, in ``func`` at SS and ``shift`` at FF. The tree walk then
found 126,460 clock pins and the pair skew of ``report_clock_skew`` was read.
The top's trunk is still one net, so only the slices' own part means
anything. At FF the flops of groups 1 to 3 spread over 60.9 ps each, and the
groups' insertions step by about 258 ps (468, 727 and 983 ps). The spacing
from group 1 to 2 is then 90.6 ps and from group 2 to 3 49.1 ps, short of
200 ps. With six HB4xp67 cells per tap the stagger spacing is likely to miss
at FF on the routed layout too, as the specification foresees under Stagger
groups.

Two findings of the placed top are worth a look before routing, though the
power behind them is not a workload. In both workloads the top's worst drop
is at the ``u_test_clock_control`` muxes at (369, 165), on a short row at the
south edge of the spine. The next worst cells lie east of x = 670 um, near
the east edge of the 730 um die, where the last bump column stands at 690 um.
Both stand out at the low shift power as well, so they follow from the grid
and the bump array and not from the power estimate.

Static IR on the final layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run O4 is ``make own-ir`` on the final layouts of D2 (top) and E2 (slice),
with the functional power of the sign-off runs S2 and S4 and the shift VCD
of both final netlists, on four threads::

    make netlist-shift-workload netlist-shift-workload-slice \
        NETLIST_SLICE=build/e2_slice/6_final.v NETLIST_TOP=build/d2_top/6_final.v \
        NETSIM_DIR=build/h_power/netsim
    make own-ir own-power-slice own-ir-vcd-bad OWN_BUILD=build/h_power/own \
        OWN_SLICE_DIR=build/e2_slice OWN_TOP_DIR=build/d2_top \
        OWN_SIGNOFF_TOP=build/signoff/allreduce_engine_s4 \
        OWN_SHIFT_ACTIVITY=build/h_power/netsim/shift_workload.vcd \
        OWN_SLICE_SHIFT_ACTIVITY=build/h_power/netsim/slice/shift_workload.vcd \
        OWN_THREADS=4

O3 is the run before these changes, with the random-pattern estimate for
shift. The run record is Own IR check, run O4. Drops are at 1.25 times
power, slice plus top, against 3% (21 mV).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - O3
     - O4
   * - ``func`` power of a slice, of the die
     - 48.68 mW, 414.09 mW
     - 78.07 mW, 649.20 mW (S2 and S4 exactly)
   * - ``shift`` power of a slice, of the die
     - 18.04 mW, 160.41 mW (estimate)
     - 10.54 to 10.58 mW, 94.4 mW
   * - ``shift`` pins annotated from the VCD
     - no VCD used (12,705 of 2,375,748 in D2's)
     - 2,375,748 of 2,375,748 (100%)
   * - ``func`` VDD, slice + top
     - 4.82 + 49.66 mV, 7.78%
     - 9.46 + 79.55 mV, 12.72%
   * - ``func`` VSS, slice + top
     - 7.87 + 125.60 mV, 19.07%
     - 10.29 + 130.55 mV, 20.12%
   * - ``shift`` VDD, slice + top
     - 0.95 + 18.50 mV, 2.78%
     - 0.81 + 10.82 mV, 1.66%
   * - ``shift`` VSS, slice + top
     - 1.06 + 35.08 mV, 5.16%
     - 0.91 + 24.10 mV, 3.57%

``make own-ir`` fails on both rails in ``func`` and on VSS in ``shift``. The
worst places are those that sign-off finds, the regfiles inside the slice
and the first rows of the spine (``clkbuf_3_1_2_egress[0].u_merge.clk`` at
(120.8, 167.4) in ``func``, a wire cell on the same row in ``shift``) and
``u_slice_7`` at the top.

The shift sessions took these figures:

- The slice's traced build took 264 to 288 s and 2.5 GB, and 300 cycles ran
  in 8 s into a VCD of 361,425 variables (78 MB). ``make own-power-slice`` then
  annotated 276,826 of 276,826 pins and gave 10.53 mW, with each SRAM at
  0.2 mW (12.80 mW with the views' own 3.46 mW). It takes about 1.5 minutes.
- The top's traced build took 2,855 s, 15.7 GB for Verilator and 1.9 GB of
  C++, and 300 cycles ran in 406 s into a VCD of 3,110,772 variables
  (689 MB). The flat power session took 11.5 minutes.
- In shift the views give 0.667 mW for each two-port and 0.399 mW for each
  single-port SRAM, since ``core_clk`` keeps running into the macros while
  the bypass holds their enables low. Counted as the sign-off command counts
  ``func``, view plus stated figure, a slice would draw 14.0 mW in shift.
- ``make own-ir-vcd-bad`` was refused with 398 of 276,826 pins (0.14%).

Not yet checked
~~~~~~~~~~~~~~~

- The SPEF reading (``read_spef -path`` for each copy) was checked on a
  hand-written file of one net per level, where the slice's net was annotated
  in the copies. The power sessions on the final layouts read both
  extractions, and how many nets they annotated was not counted.
- The shift VCD holds 300 cycles (3 us) of random shift. Its power was not
  compared with a longer run.
- The functional power rests on the slice's run S2 and the top's run S4. A
  new sign-off run of either level must be named again in
  ``OWN_SIGNOFF_SLICE`` or ``OWN_SIGNOFF_TOP``, and the table is refused when
  the top's run counts the slice at another figure.
- No SDC sets a clock-path transition limit, so the slew comparison has never
  been exercised. The slew itself is read in every session.
