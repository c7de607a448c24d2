Slice clock tree, runs C1 to C4
===============================

The slice tree is built on the placed database of run P5 by
``flow/cts.tcl``: SLVT buffers (BUFx4, BUFx8, BUFx12f, root BUFx16f), clock
wires estimated on M5, then setup and hold repair with both corners loaded.
Figures are from the stage's own report, at placement parasitics, slowest
corner for setup and fastest for hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - WNS (ps)
     - TNS (ps)
     - Area
   * - C1
     - first tree, SRAM clock pins hung on the nearest flop's leaf net
     - 12,655
     - -275
     - -48,472
     - 15,272 um2, 59%
   * - C2
     - SDC read again after the tree
     - 9,081
     - -45.3
     - -7,046
     - 15,014 um2, 58%
   * - C3, C4
     - kit delay cells for hold, each SRAM clock pin on a buffer of its own
       fed above the leaf
     - 4,894
     - -26.7
     - -2,913
     - 14,855 um2, 57%

C1
--

Every input port needed hold buffers for the whole insertion::

    620.0  620.0 v input external delay
    ...    (19 hold buffers)
   1430.2 v queue.port_word[148]_reg/D
    262.5 1203.5   clock network delay (propagated)
   -275.3   slack (VIOLATED)

The stage had only set the clocks propagated. The port budgets count from
the mean clock arrival (``at_mean_arrival``), which takes a reference pin
only when the SDC is read with the tree built, so the stage now sets
``::clock_tree_built`` and reads the SDC again, as do the later stages.

C2
--

Hold repair still added 9,081 buffers, most of them on scan paths
(1,507 on ``requant.lane[*].datapath.buffer_bank[*].word[*]_reg/SI``, 516 on
``queue.slot[*].word[*]_reg/SI``). A chain's flop feeds the next flop's SI
with no logic between, so every link whose capture clock is later than its
launch needs delay at FF. The tree builder balances the registers behind the
60 clock gates against the plain registers with delay buffers at the
register tree's root, and the arrivals spread from 243 to 323 ps at SS
(tenth to ninetieth percentile 266 to 301 ps). The worst setup path started
at an SRAM clocked 86 ps after its capture flop (``residual_1.macro`` at
341.7 ps, ``requant.lane[4].datapath.p1_magnitude[20]_reg`` at 256.0 ps).

C3 and C4
---------

Hold repair may now use HB1xp67 to HB4xp67, which the platform's ``*xp*``
pattern bars, and each SRAM clock pin gets a BUFx8 beside the pin fed a few
levels above the nearest flop's leaf buffer. Hold buffers fell to 4,894.
C3 stopped in its report section because the script was edited while it ran,
and the flow deleted its database. C4 repeated it with the SRAM feed three
levels up and gave the same figures. The worst setup path is now between
flops, against 53 ps of skew::

    328.7  clock network delay (propagated)   queue.head_select[2]_reg
    275.6  clock network delay (propagated)   tracker.alloc_onehot[4]_reg
    -47.5  slack (VIOLATED)

Tried and dropped: ``-balance_levels`` made no difference, and
``-no_insertion_delay`` spread the arrivals from 156 to 352 ps.
``-delay_buffer_derate`` 0.5 and 0 changed nothing.

Not checked here: skew and insertion on the routed layout, which the own
clock check measures.

Runs C5 to C7, 169 um outline
-----------------------------

The slice was rebuilt at the outline of the locked goal (core 166.32 um, die
169.02 um) with M5 straps every 2.16 um. The flow's SDC now times the scan
ports from the mean clock arrival: at the clock's source, hold repair had put
about 300 ps of buffers on every scan input (six HB4xp67 on ``scan_in[11]``
of E2). Endpoints are counted under the 10 ps hold margin before hold repair,
by the pin they end on.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold endpoints (SI, D)
     - Hold repair
     - WNS (ps)
     - TNS (ps)
     - Area
   * - C5
     - new outline and grid, tree as in C4
     - 4,035, 505
     - +3.5% area
     - -22.9
     - -5,747
     - 14,908 um2, 54%
   * - C6
     - early leaves delayed to the latest tenth
     - 4,675, 753
     - 5,350 buffers, +3.7%
     - -26.9
     - -1,350
     - 15,125 um2, 55%
   * - C7
     - chains regrouped by leaf after the tree
     - 1,503, 445
     - 2,333 buffers, +1.7%
     - -23.1
     - -4,301
     - 14,644 um2, 53%

Most hold repair was on scan inputs, not at the SRAM inputs. A flop's QN
feeds its chain neighbour's SI directly, which leaves about 16 ps of hold at
FF before skew, and stitching orders a chain by location before the tree
exists, so neighbours often hang on different leaves. C6 delayed every leaf
more than 8 ps ahead of the latest tenth (1,257 delay chains), which took the
spread of the leaves at SS from 296 to 365 ps down to 299 to 318 ps between
the 5th and 95th percentiles, but hold got worse and setup before repair fell
from -145 to -166 ps. The balance at SS does not hold at FF, and the late
leaves' registers it moved to other leaves sat up to 84 um away. It is not
kept for the slice.

C7 keeps the tree of C5 and regroups each chain after it
(``flow/scan_reorder.tcl``): within every run of flops that feed one another
directly, the flops of one leaf stay together in their stitched order, and
the leaves follow in the order in which the chain first reached them. The
29 chains became 2,982 leaf groups, and the scan inputs under the margin fell
from 4,035 to 1,503. The lockup latch now moves beside its clock driver after
the tree (107 um in C7).

Not measured here: hold buffers by count in C5 (the repair's report gave 21
for an area gain of 3.5%), and skew on the routed layout.
