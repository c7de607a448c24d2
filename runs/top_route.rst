Top route, runs G3 and D2
=========================

The top was routed from the tree of K5 (flow of commit 68095e2 for the
global route, c47963d and later for the stages after it, RTL f75f768,
slices from G1's views). Setup and hold were far from met at global route,
and the routes went on to detailed routing anyway, so that the first pass has
a complete layout and sign-off report of the top. The next pass goes back to
the tree.

Global route G3
---------------

A route of K5's database with no congestion iterations showed where the
overflow of G2 came from: nets between wire buffers that repair had placed in
two different channels, whose straight path crosses a slice. Most are scan
inputs from the south edge (``scan_in[9]``, ``[13]``, ``[14]``, ``[15]``,
``[18]``), the rest ingress data. The first route detours them around the
slice, but the incremental route after repair could not. G3 routes a level
with hardened blocks again in full after each repair.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Overflow
   * - after the tree (K5)
     - -186
     - -22.7
     - not routed
   * - first route, after slew repair (216 buffers)
     - -369.5
     - -72.2
     - 0
   * - after setup and hold repair (88 buffers, 3,761 cells resized, 118 hold buffers)
     - -341.9
     - -50.4
     - 0
   * - after the full route that follows
     - -382.0
     - -120.5
     - 0

The full route moves the clock nets too, which costs hold at the ingress
input registers. Slews of up to 1.1 ns remain on the scan input nets that
detour around the bottom row.

Detailed route D2
-----------------

The detailed route took 49 minutes on 8 threads (peak 16.1 GB) and ended
with no violation and no antenna. It has 1,090,324 um of wire and 550,948
vias. The ECO stages passed the database through, since setup misses by more
than 50 ps::

    eco: setup misses by 320.8 ps, no ECO
    vt swap: setup misses by 320.8 ps, no swaps

The ECO stage's own extraction read setup -320.8 ps and hold -75.8 ps in the
flow's SDC.

Next pass
---------

- A clock trunk from the spine centre, gated nets balanced against the
  ungated ones, and SLVT mode muxes (see the clock tree record).
- Scan ports on the south edge below the channels, so that their nets run
  straight up a channel.
- The paths from the west strip into the far columns' ``in_flit``, which
  take about 670 ps against the slice's 620 ps budget even with balanced
  clocks.

Detailed route D3, the new outline
----------------------------------

D3 is the top of the new outline (751.68 x 413.64 um), routed from the tree
of K9 and the global route of G8 (flow of commit 2072cef, views of the routed
slice E3 for the stages up to global route). It took 69 minutes on 8
threads (peak 19.9 GB) and ended with no violation: 1,124,728 um of wire and
599,818 vias.

Global route went through three runs. G6 and G7 stopped in the slew repair
after the last full route, where ``repair_design``'s own legalisation could
not place 16 wire buffers that it had put over a slice (``DPL-0036``). Moving
every cell over a slice to the nearest point outside its edge before each
legalisation let the earlier repairs through (124 cells in the first), but
not that last step, which G8 leaves out.

.. list-table::
   :header-rows: 1

   * - Step (flow SDC, SS setup, FF hold)
     - D2 (old outline)
     - D3
   * - after the tree
     - -186 ps (K5)
     - -255.4 ps (K9)
   * - global route, before and after repair
     - -369.5 / -341.9 ps (G3)
     - -380.6 / -258.5 ps (G7, G8)
   * - global route, end of stage
     - -382.0 ps, hold -120.5 ps (G3)
     - -277.9 ps, hold -23.2 ps (G8)
   * - detailed route, OpenRCX extraction in the ECO stage
     - -320.8 ps, hold -75.8 ps
     - -239.6 ps, hold -43.0 ps, total -208,482 ps

The ECO stages passed the database through, since setup misses by more than
50 ps::

    eco: setup misses by 239.6 ps, no ECO

The finish stage then stopped on its own name check: the tree stage had named
the nets of the clock trunk and of the ring feed after their buffers
(``core_clk_trunk_0`` to ``_2``, ``ring_clk_feed_*``), which stops Verilog
readers. Sign-off's ``ir`` check, run on the routed database before the finish
stage, stopped on the same clash in Yosys. The finish stage now renames such a
net with the suffix ``_net`` and reports each (nine in D3), and the tree stage
gives those nets their own names. The filled layout and its GDS took 2.6
minutes.

On D3 and E4 ``own-floor`` passes (channels 10.79 um, 252 chains of 386 to
394 flops, the slice at 53.13%), and ``own-vt-share`` fails on the top alone:
28.56% of its cells are SLVT, against 20.0% in D2, after the repairs of K9
and G8 swapped about 8,000 cells on paths that thresholds could not mend. The
die stays at 15.71%.

Global route G9 and detailed route D4
-------------------------------------

G9 is the global route of K11 (flow of commit 72b0509, E4's views). It went
through every repair without the ``DPL-0036`` stop of G6 and G7, with 124
cells moved off the slices before the first legalisation, and ended with no
overflow.

.. list-table::
   :header-rows: 1

   * - Step (flow SDC, SS setup, FF hold)
     - G8 (K9)
     - G9 (K11)
   * - slew repair
     - not read
     - 581 buffers in 457 nets
   * - setup repair, before and after
     - -380.6 / -258.5 ps (G7)
     - -391.6 / -285.2 ps, 4,859 cells resized (4,216 to another threshold)
   * - hold repair
     - not read
     - 217 buffers, +10.0 ps before the last route
   * - end of stage, after the last full route
     - -277.9 ps, hold -23.2 ps
     - -317.1 ps, total -250,432 ps, hold -45.6 ps

G9 ends 39 ps worse than G8. Its worst paths run from the ingress FIFO read
pointers into ``u_slice_3/in_flit`` and ``in_scale``. The one into
``in_flit[39]`` (-317.1 ps) starts with four rebuffer cells behind the read
pointer (76 ps) and ends on three BUFx2 repeaters at 75 to 95 ps each over
the spine, which the bounded repairs did not resize. The ECO stage now
resizes such repeaters (see D4). Slew on the last routes is high on the
wire buffers (worst 1,057 ps at ``wire37847/A``), which the ECO stage repairs.

D4 is the detailed route of G9: 53.6 minutes on 10 threads (peak 20.7 GB),
no violation, 1,126,426 um of wire and 609,114 vias. Its netlist passes
``equiv`` (partial run on the routed database before the ECO). The ECO
stage now repairs slew and hold when setup misses by more than 50 ps, and
resizes the wire buffers::

    eco: setup misses by 289.5 ps, slew and hold only
    [INFO RSZ-0038] Inserted 112 buffers in 78 nets.
    eco: 806 repeaters to BUFx6f, setup from -289.5 to -280.0 ps
    [INFO RSZ-0032] Inserted 168 hold buffers.
    route repaired: 84 cells moved off the blocks

The hold repair ended at -11.2 ps on one endpoint
(``ingress[1].u_port.input_flit[31]_reg/D``), from -32.6 ps on 184.

Port hold ECO, D5 and D6
------------------------

S8 read hold at -29.5 ps at FF in ``func`` on 160 ingress port registers,
where the flow's ECO had ended at -11.2 ps. The cause is the order in which
the flow reads its constraints. A port delay takes as its reference the
register nearest the mean clock arrival at the moment the SDC is read, and
every flow stage reads the SDC before its parasitics. On D4 the flow's
session at FF picked ``ingress[3].u_port.u_buffer.slot[3].data[100]_reg``
(437.7 ps), and sign-off, which reads the SPEF first, picked
``ingress[0].u_port.u_buffer.slot[3].data[189]_reg`` (416.4 ps). The
ingress launch was 21 ps later in the flow, so the flow saw -8.2 ps where
sign-off saw -29.5 ps. With the SPEF read first, a flow session reads
-29.46 ps, as sign-off does.

The new stage ``5_6_hold`` (``flow/eco_hold.tcl``, ``flow/eco_reroute.tcl``)
works on the routed database of the threshold stage:

- one session for each sign-off mode, with that mode's SDC, the fast corner
  alone and the SPEF read ahead of the SDC;
- a delay cell (HB1 to HB4, L flavour) in front of each port endpoint under
  15 ps whose path from the port holds only buffers and has at most 150 ps
  of data delay, sized by the miss, in up to four rounds, and in the test
  modes also in front of each synchroniser's first stage;
- then every signal wire is removed and the top is routed again.

.. list-table::
   :header-rows: 1

   * - Mode (FF, sign-off SDC)
     - worst hold before
     - endpoints under 15 ps
     - delay cells
     - left under 0 ps
   * - ``func``
     - -29.5 ps
     - 519
     - 680
     - 19, with logic on the path (``input_scale``, ``input_valid``, worst -12.4 ps)
   * - ``shift``
     - -24.4 ps (``scan_in[1]``)
     - 3
     - 6
     - none
   * - ``capture``
     - -40.6 ps (``u_snapshot_valid_sync``, ``u_acknowledge_sync``)
     - 5
     - 7
     - 16, the same ``input_scale`` registers

The 19 registers left in ``func`` also miss setup at SS by 107 to 155 ps
(S8), so delay in front of them would trade one miss for a larger one. D5's
``func`` and ``shift`` sessions ran before the synchroniser rule was added
to the script. In ``func`` the rule does not apply, and whether it would add
cells in ``shift`` was not checked.

D5 repaired slew once more on the old extraction and then routed every net
again (79 minutes on 8 threads beside a sign-off run, no violation). Its
flow report after the route reads setup -279.1 ps and 149 pins over the slew
limit, against 122 before. The repair saw its split nets as short, and the
new global route detoured them. ``equiv`` passes on D5, and the partial
sign-off runs S10 (Top sign-off) read hold +8.2 ps at TT in ``func``
(D4: -7.0 ps), +14.7 ps at TT in ``shift`` (D4: -21.1 ps) and -6.4 ps at
FF in ``func`` on 10 ingress scale registers only (D4: -29.5 ps on 160).
Setup at SS moved from -281.6 to -279.1 ps, and at TT from +12.1 to -5.4 ps
on one slice input, which the full reroute moved.

D6 was to repair slew on the new global routes instead, legalise the new
cells and route globally again before the detailed route. It was stopped
after 14 minutes in its repair: with the parasitics taken from the global
route, this OpenROAD legalised all 56,400 cells after each repair step
(``DPL-0005`` four times in 12 minutes), and the run could not have been
routed and judged in the time left. The committed reroute script is the one
that made D5.

D7, the routed patch stage
--------------------------

The stage ``5_7_patch`` (``flow/eco_patch.tcl``, then ``flow/eco_hold.tcl``
per mode and ``flow/eco_reroute.tcl``) works on D5's routed database and its
extraction, and changes only what the sign-off runs S9 and S10 named.

- **Clock nets.** In one session at TT, where sign-off judges clock slew, a
  clock net gets a copy of its driver for its far sinks when a sink that is
  no buffer sees more than 55 ps (limit 60 ps), or when those sinks'
  arrivals spread by more than 25 ps. The copy is fed from the driver's own
  input net, so both groups keep the same delay to the buffer and each hangs
  on a short net. Where every sink is far, the driver moves to them instead.
  Nets that feed a slice's clock pin are left alone, so that the stagger
  groups keep the tree stage's balance. On D5 this took 13 nets: the two
  long leaves with the late ingress port registers (``clkbuf_leaf_35``,
  130.3 ps and 40.0 ps of spread; ``clkbuf_leaf_61``, 106.5 ps and 31.6 ps),
  the ring tree's branch to the ring reset synchroniser (130.5 ps), three
  egress output clock branches, four more leaves and three wire buffers in
  front of two clock gates and the ring clock mux. Eight drivers were copied
  and five moved.
- **Edge chains.** S9's and S10's slew misses were all on nets that ran 175
  um along the die's top or bottom edge, in the 2.7 um strip beside a slice,
  where no row can hold a repeater: the scan ports at the west corner, the
  ring outputs at the mouths of the channels and the scan inputs of
  registers at the east end of the spine. Earlier repairs had put their
  repeaters in the channel mouths. A hop is a net whose driver and load both
  lie within 8 um of the edge and more than 120 um apart. The stage took the
  28 chains through the 33 hops on D5, removed their 353 repeaters, and built
  each again along the west strip or its channel to the spine and along the
  spine, with a BUFx6f every 80 um (224 repeaters; 504 to 952 um of path).
- **Wide spine nets.** The two spine buffers with more than 60 loads and a
  load over the slew limit (88 and 82 loads) got a copy for their far loads
  (52 and 33).
- **Hold.** Each mode's session at FF repairs every endpoint first
  (``HOLD_REPAIR``, 10 ps margin), because the copies move far sinks
  earlier and the rebuilt chains have new delays, and then places the port
  delay cells as the port hold stage does, also on port paths with logic
  whose slack is under 10 ps (``HOLD_LOGIC_MARGIN``), meant for the ingress
  scale registers that missed by 6.4 ps in S10. On D5 the general repair
  already lifted every endpoint to +10.0 ps, so no path with logic was left
  under that margin. The ingress scale registers' setup at SS misses by 107
  to 155 ps (S10), under the spine's 279 ps, so buffers there move no worst
  slack.

.. list-table::
   :header-rows: 1

   * - Mode (FF)
     - worst hold after the patch
     - general repair
     - port delay cells
   * - ``func``
     - -21.6 ps, 88 endpoints
     - 136 buffers, then +10.0 ps
     - 7 in two rounds
   * - ``shift``
     - +10.0 ps
     - none needed
     - none
   * - ``capture``
     - -26.5 ps, 7 endpoints
     - 17 buffers, then +10.0 ps
     - none

The reroute then routes every net again without its slew repair
(``ROUTE_REPAIR=0``), because the chains now have their repeaters by plan
and D5's repair on the old extraction had put its 50 buffers at the far ends
of the hops. The first reroute was ended by the kernel's out-of-memory
killer beside the slice's route (E7) and a sign-off run; the second ran on
7 threads.
The second was stopped to free memory for E7's route. The third (8 threads,
about 90 minutes, 22 GB) ended with no routing violation, and its report
showed the chains wrong:

.. list-table::
   :header-rows: 1

   * - Figure (flow report after the reroute, SS and FF)
     - D5
     - D7
   * - setup
     - -278.3 ps
     - -293.8 ps
   * - hold
     - +9.6 ps before the reroute
     - -31.95 ps (``egress[3].u_merge`` scan inputs)
   * - worst slew
     - 627.8 ps
     - 2,470 ps at ``patch_chain_6_4240923/A``

Each chain kept one repeater, at its tail, behind up to 700 um of wire from
its head. ``insert_buffer`` appends a number to the buffer name it is given
(``patch_chain_6_42`` became ``patch_chain_6_4240923``), and the stage
looked up the next load pin by the name it had given, so every later insert
of the chain found no pin. D7 was not taken further and has no sign-off run.
The stage now makes each repeater in the database at its site and connects
it there (commit eb61b07), as the clock copies already
were.

D8, the patch stage with its chains mended
------------------------------------------

D8 is ``make eco-top``'s patch stage run again on D5's port hold database
with the mended chain step (commit eb61b07), then the top's final
stage and GDS by make, on E8's views and GDS. The edits were the same as
D7's: 33 edge hops, 28 chains built again (353 repeaters out, 224 in, now
each at its site), 8 clock drivers copied and 5 moved, 2 wide nets split.
The hold sessions at FF repaired 138 endpoints in ``func`` and added 7 port
delay cells there, and 1 in ``capture``; every mode ended at +10 ps or more.
The reroute took 63 minutes on 8 threads (peak 23.4 GB) and ended with no
violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - D5
     - D8
   * - setup, SS (flow report after the reroute)
     - -278.3 ps
     - -282.4 ps
   * - pins over the 320 ps slew limit, SS (one corner a session)
     - 133
     - 1 (``wire32184/A``, 461 ps)
   * - worst clock pin slew, TT
     - 130.5 ps at ``u_ring_reset_sync.stage1_reg``, 92 pins over 60 ps
     - 80.2 ps at ``ingress[2].u_port.input_flit[27]_reg``, 37 pins over
   * - hold, FF, ``func`` (one corner a session)
     - +9.6 ps before D5's reroute; -6.4 ps in sign-off (S10)
     - -38.3 ps at ``egress[0].u_merge.source[1].u_buffer.slot[0].data[51]``

The one-corner figures come from a session of the flow's extraction per
corner with the SPEF read before the SDC (``build/dbg``, not committed),
which read D5 as sign-off did: setup -278.3 ps against S10's -279.1 ps, 133
and 134 slew pins at SS and TT as in S10.

The hold miss and the one slew pin have one cause. Among the 5 clock drivers
that the patch stage moved to their sinks was ``wire32184``, the wire buffer
in front of the entry clock gate of ``egress[0].u_merge.source[1]``'s slot 0.
It moved from x = 267 um to x = 139 um, next to the gate, and so the net from
``max_length32185`` into it grew from about 140 to 270 um (51 fF): 461 ps of
slew at its input and 174 ps of delay through it at FF, which clocks the
slot's registers about 48 ps later than D5 did. The move takes a driver to
its sinks without looking at its own input net. The next step is to place a
moved driver between its input's driver and its sinks, and to judge the move
on its input net's slew too. That costs another reroute of the top (about an
hour) and was not done.
