Top placement on the look-ahead steering, T11 to T13
====================================================

The routed tops D3 to D8 missed setup by 279 to 282 ps at SS on the spine
paths into the slices' ``in_flit`` and ``in_scale``. On D5 the worst path held
945 ps of data against the 941 ps period: 68 ps from clock to output, 480 ps
of FIFO bypass, arbitration and link select, 120 ps of the slice's
multiplexer and 275 ps of repeated wire. The RTL now moves that logic a cycle
ahead without changing the latency, in three steps, each placed with the
flow of its commit and the slice's placed views (``views_4_place`` of the
rebuilt slice, whose ``4_place`` database is byte-identical with the flow's
placement change). Figures are at SS in ``func`` with ideal clocks and the
placement estimate, as the placement stage reports them.

T11: grant register
-------------------

Each slice's grant became a register loaded from the next cycle's heads,
pointer and lock (commit 42fe097). The far columns gained about 10 ps over
T8 to T10 (-8.6 ps there), because the data path had nearly the same
length as the arbitration::

    57.0   read_pointer[0]_reg/QN
    ... five buffers of the read pointer's fanout ...
    293.8  place19734/Y (BUFx3_ASAP7_75t_SL)
    ... entry and bypass multiplexers ...
    479.6  wire25943/Y (BUFx12f_ASAP7_75t_R)
    ... slice multiplexer, six spine repeaters ...
    865.5  u_slice_3/in_flit[45]
      2.1  slack (MET)

T12: head register
------------------

Each link's head became a register loaded a cycle ahead from its buffer,
input register or pins (commit 0ff66c0), so the spine starts at a register.
The worst far-column path then ran from the grant register through four
buffer levels to the 200 select loads of the slice's multiplexer, 390 ps
before the multiplexer, and read +66.1 ps.

T13: select copies
------------------

The link select is held in four registers a slice, one per quarter of the
multiplexer (commit b81d0d8), and the top has 23 chains of 381 to 382
flops. The far columns read +108.3 ps (slice 3) and +129.4 ps (slice 7) on
``in_flit``, and +63.4 and +90.6 ps on ``in_scale``, whose quarter carries 56
loads. Two buffers of the select's fanout still take 150 ps. The worst paths
of the stage are now an egress output (-22.1 ps) and the look-ahead into the
select registers of slice 3 (-6.2 ps).

.. list-table::
   :header-rows: 1

   * - Worst slack at the slice inputs (ps)
     - T11
     - T12
     - T13
   * - ``in_flit``, column 3 (slices 3 and 7)
     - +2.1, +1.6
     - +66.1, +84.5
     - +108.3, +129.4
   * - ``in_flit``, columns 0 to 2
     - +47.8 to +174.3
     - +119.7 to +283.7
     - +178.5 to +327.0
   * - ``in_scale``, column 3
     - +11.2, +13.9
     - +57.4, +88.3
     - +63.4, +90.6
   * - stage WNS / TNS (ps)
     - -74.5 / -104.4
     - -79.7 / -123.8
     - -22.1 / -140.0
   * - worst path of the stage
     - ``scan_out[13]`` at the core period
     - ``scan_out[10]`` at the core period
     - ``egress_0_flit[68]``
   * - top flops, chains
     - 7,899 in 20 (stitched)
     - 8,707 in 20, 436 a chain (over 400)
     - 8,771 in 23, 381 to 382
   * - area (cells and slices over the core)
     - 77%
     - 78%
     - 78%

Not judged: the tree, global and detailed route and sign-off. On D5 the
far columns lost about 270 ps from placement to sign-off, about 100 ps of
it from the top's launch registers being clocked after the slices' flops,
so T13 alone does not show that the top closes. A tree was started on T12
with the placed views and stopped, because those views carry none of the
slice's own clock tree, which the top's tree balances against. The next
judgement is at global route on the final slice's views.

T14, K12 and G10: the look-ahead top on the final slice's views
---------------------------------------------------------------

T14 is the look-ahead top (RTL of b81d0d8) placed on the views of the
signed-off slice R2, K12 its tree and G10 its global route, all by
``make`` with the committed flow (8 threads). Placement ends at -83.9 ps
on ``scan_out[16]``, a shift path that the flow times at the core period,
and -11.8 ps on ``egress_0_flit[71]``. The tree stage balances the top's
registers to the slices' flops (572.3 ps against 583.4 ps at SS, 842
leaves from 575.7 to 607.8 ps) and ends at -78.6 ps. The global route has
no overflow (18.7% of the resources) and ends at -116.5 ps with TNS
-30,143 ps on 626 endpoints, against -317.1 ps and -250,432 ps for G9 on
the RTL before the change.

A session on G10's database with its global routes extracted (the flow's
SDC, SS) sorted the 650 endpoints below zero by start and end:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ps)
   * - ``ingress_n_flit`` pins
     - the steering's select registers
     - 64
     - -108.0
   * - the steering's credit counters
     - the link heads
     - 57
     - -107.9
   * - ``egress[0]``'s link registers
     - ``egress_0_flit`` pins
     - 93
     - -107.0
   * - ``ingress_n_flit`` pins
     - the link heads
     - 53
     - -106.4
   * - the select registers
     - ``u_slice_7/in_flit``
     - 108
     - -104.6
   * - ``ingress_n_flit`` pins
     - the input scale registers
     - 32
     - -100.6
   * - the grant registers
     - the link heads
     - 131
     - -78.5
   * - the link heads
     - ``u_slice_3`` and ``u_slice_7`` inputs
     - 117
     - -98.4
   * - ``ingress_n_flit`` pins
     - the input registers
     - 9
     - -31.7

The look-ahead took the buffer's read logic and the arbitration off the
spine, as planned, but it moved them onto two other cycles:

- The pins of a link now reach the select and head registers through the
  slice hash, the look-ahead multiplexers and, for the select, the
  round-robin pick: 521 ps of logic after the 420 ps input delay. A port's
  delay counts from a top register near the mean clock arrival, so the 5%
  derates apply to the whole clock latency (about 635 ps at SS) with no
  common path credit, which costs about 66 ps of setup here.
- A pop reaches the link buffer's read multiplexer from the steering's
  credit counters and grant registers, through its fanout of 209 bits
  across the west strip, before the head register.

The same derates cost hold at the ports. At FF the reference register of
the port delays arrives at 405 ps and ``ingress[2].u_port.input_flit[139]``
at 505 ps, so that register misses hold by 98 ps with no logic on its
path, and the hold repair's delay cells take 127 and 223 ps at SS on the
inputs that share their pin with the look-ahead logic. The port
registers' clocks spread from 600 to 670 ps at SS on G10 (the mean of the
groups 613 to 655 ps), against 575.7 to 607.8 ps for the leaves at the
tree stage, and ``egress[0]``'s link registers sit near the column's merge
and drive ten buffers (515 ps) to their pins on the die's edge.

The direction of a fix follows from these figures and was not tried in
this run: a shorter clock latency for the top's registers, which would cut
the derate penalty on every port path and give the paths into the slices
the difference to the slices' own tree, at the cost of hold on those paths
and of setup on the paths out of the slices; the link's output registers
placed at their pins; and the pop registered from the credit counters a
cycle ahead, as the grant is.

D9, the detailed route of G10
-----------------------------

D9 is the detailed route of G10 by ``make`` (8 threads, 1 h 26 min beside
the slice's sign-off and the global route analysis, peak 19.8 GB). It ends
with no violation and 627,026 vias. The ECO stage's extraction of D9,
before its repair, reads setup -130.4 ps at SS, TNS -22,832 ps, and hold
-138.9 ps at FF with the flow's SDC. The hold misses are at the ingress
input registers, whose clocks spread around the ports' reference as
described above. A final stage and GDS were written from D9 outside
``make`` (``build/top_d9``) for an early sign-off run, S17 (``--only
slack,clocks,electrical,equiv,lvs,ir,power``). It runs its timing sessions
one after another, and the ``shift`` session at SS alone took 55 minutes.
It was stopped after 1 h 34 min, having passed ``equiv`` and ended that
one session: setup +2.81 ns against the 10 ns shift period, hold +17.6 ps,
one pin over its capacitance limit and 920 pins over the slew limit, the
ECO stage's slew repair not yet applied.

The first run of the ECO stage on D9 was ended by the kernel for want of
memory in its detailed route (22.8 GB), beside S17 (19 GB) and CI. It had
upsized 822 spine repeaters (setup from -130.4 to -109.8 ps in its
session) and changed 1,726 cells before the route. The stage was started
again alone.

The ECO stage on D9, alone
--------------------------

Run alone, the ECO stage upsized the same 822 repeaters and rerouted every
signal wire. Its own extraction afterwards read setup -208.67 ps at SS
(TNS -29,566 ps) and hold -83.98 ps at FF. The worst paths had moved to
``ingress[1]``'s head, input flit and input scale registers (-167 to
-208 ps): the stage's hold repair at the ingress ports had put delay
cells on pin nets that the look-ahead logic shares, so the port paths into
the select and head registers took the hold buffers' delay as well. The
threshold stage found no swap, and the port hold stage ended with no port
endpoint under 0 ps in its ``func``, ``shift`` and ``capture`` sessions.
The machine was replaced during the reroute that follows, so no later
stage ran, and no database of these stages is kept.

A fifth attempt, placed, clocked and routed globally (T15, K13, G11)
---------------------------------------------------------------------

Two of the steps named above were tried together on D9's inputs, outside
``make``:

- all 392 egress port registers (link flits, link valid and merge credit)
  placed FIRM in the row of the east strip nearest their pin, the worst 13
  um from it, with six free sites to the right of each;
- the top registers' tree target lowered by the 45 ps that the top's
  leaves grew more than the slices' pins between K12 and G10.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Note
   * - T15
     - placement
     - -81.3
     - 
     - a scan output timed at the core period; the egress class is gone
       (T14: -11.8 ps at ``egress_0_flit``), the heads at -2.3 ps
   * - K13
     - tree
     - -81.5
     - -8,583
     - leaves 531 to 582 ps against a 539 ps target (K12: 575.7 to
       607.8 ps against 583.4 ps); worst the pins into the heads and
       selects
   * - G11
     - global route
     - -147.1
     - -27,471
     - against G10's -116.5 ps and -30,143 ps; worst
       ``u_ingress_steering.slice[0].select[*]`` at -147 ps and
       ``u_slice_7/in_scale[1]`` at -143 ps; hold repair found 3,802
       violating endpoints (G10: 750), hold WNS -93.8 ps

The egress registers at their pins removed that class of misses, but G11
is worse than G10 on the ingress paths, and its hold repair had five times
as many endpoints. The cause was not traced: a class analysis of G11 (clock
arrivals by register group and the failing classes) was started but its
report was lost with the machine before it was read. The candidates are the
wider spread of the top's leaves, the port delays' reference register moving
with the earlier leaves, and hold buffers on the pin nets that the
look-ahead logic shares. Neither change was adopted, and the worktree of the
attempt was lost with its machine.

T18, K15, G13 and D10: the top on the current RTL
--------------------------------------------------

T18, K15 and G13 are the top of the current RTL (944c590) placed, clocked
and routed globally by ``make`` on the views of the signed-off slice R5.
G13 ends at -169.62 ps with TNS -30,834 ps and hold -114.26 ps, with no
overflow (18.41% of the resources). A session on G13's database with its
global routes estimated (the flow's SDC, ``build/ana/g13.tcl``, not
committed) listed the 715 setup endpoints below zero at SS:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
   * - ``u_slice_7`` and ``u_slice_3`` pins (from the link heads)
     - 348
   * - ``ingress[*].u_port.head[*]``
     - 179
   * - ``u_ingress_steering.slice[*].select[*]`` and ``grant[*]``
     - 96
   * - ``ingress[*].u_port.input_scale[*]``
     - 32
   * - ``egress_0_flit`` and ``egress_0_valid``
     - 28

The top holds 6,182 hold cells. 122 of the 715 failing paths pass through
one, and each of those 122 would meet setup without its hold cell. The
worst path shows the pattern:

.. code-block:: text

   420.0 1073.5 v input external delay
    38.3 1114.4 v input23503/Y (BUFx2_ASAP7_75t_SL)
    69.9 1184.2 v wire28222/Y (BUFx12f_ASAP7_75t_SL)
   239.7 1423.9 v hold35507/Y (HB4xp67_ASAP7_75t_R)
    66.8 1490.7 v _30878_/Y (AO221x1_ASAP7_75t_SL)
   ...
                -169.6   slack (VIOLATED)   u_ingress_steering.slice[0].select[1]_reg/D

The hold cell sits on the look-ahead branch of ``ingress_3_valid`` and
drives a 12 fF wire at 212 ps of slew. The hold misses themselves are at
the ingress input registers, which the tree clocks late against the
ports' reference. At FF the reference (the mean arrival, early derate)
stands at 396.9 ps, and ``ingress[3].u_port.input_flit[53]``'s clock at
487.1 ps (late derate), so that a pin reached through one input buffer
misses hold by 91 ps. The select and grant registers sit 31 ps before
the mean at SS instead. Both are the wrong way round for the port paths:
the input registers want an early clock and the look-ahead registers a
late one, within the port window of 47 ps. Without the hold cells the
worst setup path is -108 ps, from the link heads into ``u_slice_3``.

D10 is the detailed route of G13 by ``make`` (8 threads, 1 h 31 min,
peak 20.3 GB): no violation after five iterations, 625,244 vias and
1,104,506 um of wire, no antenna. Its final stage was written by ``make
final-top TOP_FINISH_SOURCE=5_3_route``, without the ECO stages, for a
sign-off run on the current RTL. The ECO stages of the top were not run
on D10.

S22 is D10's sign-off, run in three parts side by side (``--only`` the
timing checks, the logic and layout checks, and ``drc``, each with its own
``--out``). Its timing sessions, one mode and corner at a time, read:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func``, SS
     - -175.8 ps, 681 endpoints, ``u_ingress_steering.slice[0].select[3]`` from ``ingress_3_valid``
     - -109.5 ps, 34 endpoints, ``ingress[3].u_port.input_flit[53]``
   * - ``func``, FF
     - +98.5 ps
     - -87.9 ps, 115 endpoints, the same register
   * - ``func``, TT
     - +1.9 ps
     - -94.9 ps, 45 endpoints, ``ingress[3].u_port.input_flit[32]``
   * - ``shift``, TT
     - +1.95 ns (``scan_en`` into ``u_test_clock_control.shift_select_reg``)
     - +7.0 ps
   * - ``shift``, FF
     - +1.56 ns (the same path)
     - -28.6 ps, 6 scan inputs of ``ingress[2]``'s buffer slots

``equiv``, ``structure``, ``placement``, ``grid``, ``lvs``, ``power``,
``macros``, ``routing`` and ``levels`` pass, and ``ir`` stays open on VSS
at 1.876% (13.1 mV inside ``u_slice_4``) against 1.8%, at 666.37 mW, as on
D8. ``crossings`` failed at first on the ring path between
``u_slice_4``, the top ring node and ``u_slice_0`` in ``shift`` mode: since
the shift SDC times ``scan_en``, the check reaches those data paths in shift
as it did in capture, where an entry already listed them. With ``shift``
added to that entry's modes, ``--only crossings`` passes (15 of 15). The
timing and DRC parts were stopped after 2 h 10 min to free the machine for
CI, so ``shift`` at SS, the capture sessions, ``clocks``, ``electrical``
and ``drc`` (387 windows written) have no verdict.

No session of S22 has run since: D10's and R5's databases were lost with
the machine they were built on, and a layout is needed to run them again.
So these have no figure at the top, and none of them is met or a listed
miss:

- ``scan_en`` into ``u_test_clock_control.shift_select_reg`` at SS in
  ``shift``, setup and hold (TT and FF are above);
- ``scan_en`` to every SE pin and clock-gate test enable against the
  capture edge, in ``capture`` at SS, TT and FF;
- the check of each group multiplexer's select against the clocks that it
  switches, at SS;
- the verdicts of ``clocks``, ``electrical`` and ``drc`` on D10.

The last finished layouts are R5 (slice flow of a13fb43, signed off in
S21) and D10 (flow of e24ae94, S22 as above, recorded at 7220a55). A
rebuild of both levels by ``make`` from the committed files began with the
slice, R6 (Slice sign-off); the top's stages wait for its final views, and
a whole sign-off run on the rebuilt top is to give the figures above.
