Top clock tree, runs K1 to K5
=============================

``core_clk`` enters at the middle of the south edge and reaches the top
through the four stagger groups' mode muxes. Group 0 carries the top's 7,783
registers and slices 0 and 4, and groups 1 to 3 two slices each. The test
clock reaches the same muxes through the delay line. A slice's flops sit its
own insertion behind its clock pin: 214 ps early and 308 ps late at SS in
the views of run G1, 261 ps on average.

K1 and K2
---------

K1 took the slice's views from the placed slice, whose clock pin had no tree
behind it (1,930 fF and a 2,182 ps clock tree path). The tree builder
balanced the top's registers against that and inserted 7,249 delay buffers,
with latencies of 4 to 11 ns. With the views of G1 (K2) it still inserted 407
delay buffers for ``test_clk`` and 279 for ``core_clk``: it balances the test
clock's taps, which differ by design, against each other. From then on
``scan_mode`` is held at 0 and ``test_clk`` is deleted while the tree is
built, and the SDC defines it again.

K3
--

With the tree builder's own latency balance the top's registers got chains
of 13 to 17 delay buffers on several levels, over a nanosecond in all, and
the stage's repair started from -969 ps and -1,998 ps::

    u_test_clock_control.group[0].u_mode_mux.select_cell/Y   242.2
    delaybuf_175_core_clk/Y ... delaybuf_187_core_clk/Y       390.4 to 597.3
    delaybuf_155_core_clk/Y ... delaybuf_170_core_clk/Y       661.0 to 913.2

K4
--

The tree is now built without the insertion delays
(``-no_insertion_delay``) and balanced by ``flow/cts.tcl`` itself. Slices 0
and 4 get a root buffer and a tree of their own behind the group 0 mux.
Every group's slice pins then get delay behind their mux until they arrive
with the latest group's, and the top's registers get delay behind the group
0 mux until they arrive with the slices' flops::

    group balance: group 1 slice pins 156.8 ps ahead of the latest, 9 delay buffers
    group balance: group 2 slice pins 152.7 ps ahead of the latest, 8 delay buffers
    group balance: group 3 slice pins 148.3 ps ahead of the latest, 8 delay buffers
    group balance: top registers at 626.4 ps, slice flops at 726.4 ps (insertion 261.1), 6 delay buffers
    group balance: top registers now at 749.4 ps, slice flops at 720.2 ps

The slice pins of the four groups arrive within 29 ps of each other and the
top's registers within 30 ps of the slices' flops, but at about 750 ps on
average, against the 595 ps limit on insertion. The top's own register tree
alone takes 626 ps from the south edge over the 730 um die.

The stage's repair then met the flow SDC's test clock paths: with the tree
built the taps lie up to 2.6 ns apart, and functional paths from one group to
another in ``test_clk`` asked for 2 ns of hold (8,059 hold buffers, WNS
-1,819 ps on ``scan_out`` ports timed at the core period).

K5
--

After the tree the flow now also reads ``constraints/allreduce_engine.tree.sdc``,
which cuts those test clock paths as shift mode does and bounds the scan
ports by the test clock's period. The repair then started from -227 ps and
-164 ps and ended at -186 ps and -22.7 ps::

    u_slice_0/in_flit[163] (reduce_slice)  1483.05 1669.32 -186.27 (VIOLATED)
    u_slice_7/in_flit[113] (reduce_slice)  1487.15 1670.21 -183.06 (VIOLATED)
    ingress[3].u_port.input_flit[114]_reg/D  608.78  586.06  -22.72 (VIOLATED)

The worst setup paths cross the die from the west strip's registers to the
slices of columns 0 and 3, whose inputs the slice budgets at 620 ps. A first
run of K5 cut the scan ports outright, which left 20 unconstrained endpoints,
and the stage's own check failed it.

Where the latency goes
----------------------

We traced the clock paths of K5's tree (``5_1_tree.odb``, placement
parasitics, SS) to find where the 750 ps go. In the tree stage each
group's mode mux moved to its column, so ``core_clk`` climbs the channel between
columns 1 and 2 from the south edge and runs along the spine to the four
muxes:

.. list-table::
   :header-rows: 1

   * - Section
     - SS (ps)
   * - port to the group 3 mux output (two wire buffers, root, two levels, ``AO22x2`` in RVT)
     - 245
   * - group 0 mux to the slice pins of column 0 (root, two wire buffers, two levels)
     - 183
   * - group 3 mux to the slice pins of column 3, without the balance delay
     - 47
   * - group 0 mux to the top's leaf buffers (nine levels, four of them in series on level 1)
     - 255
   * - below a register clock gate (``ICGx1`` and a tree of three levels)
     - 110 to 150

The gated registers of the ingress buffers thus arrive up to 150 ps after
the ungated ones, since the tree is built without insertion delays and the
gated nets are not balanced against the rest. The tree's hold repair then
put 238 ps of delay cells on ``ingress[3].u_port.input_target[0]_reg``'s
output, which also feeds the worst setup path into ``u_slice_0/in_flit``.
The next tree should start from a trunk at the spine centre, balance the
gated nets, and use SLVT mode muxes. The slices' own insertion leaves about
330 ps for the top.
