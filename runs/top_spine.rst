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
