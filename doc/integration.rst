Integrating the engine
======================

The switch places two engines, one for each half of its port crossbar. Each
engine is one hard block, ``allreduce_engine``, with eight copies of the
hardened ``reduce_slice`` inside it. The block is 751.68 x 413.64 um with
169.02 um slices (the routed tops D4 to D10; the hand-off views that
``make handoff`` writes to ``build/handoff/`` are those of D10 on the slice
R5, both of the current RTL). It takes ingress links
on its west edge, sends egress links on its east edge, has the register ring
on its north edge and test and ``core_clk`` on its south edge. Its own
signals use M1 to M7 over its whole outline, and M8 and M9 over it carry only
its supply, fed from the chip's bumps.

The slice of the current RTL is signed off (SIGNOFF PASS, run S21 on R5);
the engine as a whole is not. Figures below name the run that measured
them. The views of D10 come from its detailed route without ECO stages,
and its partial sign-off run S22 misses setup by 175.8 ps at SS and hold by
109.5 ps in ``func``, so they serve floorplanning and early chip timing,
not sign-off. Figures that name D8 or earlier predate the steering's
look-ahead registers, which widened ``scan_in`` and ``scan_out`` from 252
to 255 bits (three more top chains), and the RTL changes of 944c590.
Targets that the current layout misses are marked as misses and stand in the
sign-off pending list. Derivations are in the specification, and the port
and register lists in Engine interfaces. Figures that name D2 come from the
earlier top on 163.62 um slices (730.08 x 402.84 um), whose pins and bump
columns sat elsewhere. They have not been measured again on D4.

The outline follows the slice. The floorplan derives the die from the
slice's abstract, and the pins and bump columns from the die, so a new slice
outline moves them. The slice's locked outline goal allows up to
28,600 um2, and the routed slice uses 28,568 um2.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge, layer
     - Period
     - Source
   * - ``core_clk``
     - south, x = 365.05 um, M5
     - 941 ps (1.0625 GHz)
     - the branch that feeds the engine's half of the crossbar
   * - ``ring_clk``
     - north, M5 or M7
     - 4.0 ns, asynchronous to ``core_clk``
     - the ring controller. Both engines can share it.
   * - ``test_clk``
     - south, below the centre channel, M5 or M7
     - 10 ns, duty cycle 40% to 60%
     - the tester

Functional insertion
~~~~~~~~~~~~~~~~~~~~

The engine's insertion from its ``core_clk`` pin to any flop is at most
595 ps, which is the insertion of the neighbouring crossbar. The chip must
drive the engine's ``core_clk`` pin in phase with the crossbar's clock pin
of the same half. The link flops on both sides are then clocked together,
and the link budgets below hold without further balancing. Skew must stay
within 100 ps over every flop in ``func`` and within each stagger group in
shift.

The current layout misses both:

- The routed top D2 reaches its flops at up to 882.3 ps at SS and 605.8 ps
  at FF, with 255.2 ps of skew at SS (own check run O3, flat over both
  levels). The top's registers arrive at 627 to 882 ps and the slices' flops
  at 652 to 773 ps.
- The tree of the next pass starts from a trunk at the spine centre. At
  placement it puts every slice's clock pin at 329 to 333 ps and the top's
  registers at a mean of 565 ps, against the slices' flops at 569 ps (run
  K7, placement parasitics, SS). It has not been routed.

In run S4 the port registers' skew is 123.7 ps at SS, against the sign-off
bar of 47.05 ps.

Ring clock
~~~~~~~~~~

``ring_clk`` has no insertion target. From run K6 on, the slices' ring clock
pins are fed from the ``ring_clk`` port by a chain of their own along the
spine. In ``scan_mode`` the ring registers of each level run on that level's
group clock, so ``ring_clk`` can be stopped during test.

Stagger taps
~~~~~~~~~~~~

In shift the engine staggers ``test_clk`` over four groups, so that the
groups' shift edges do not coincide. The delay line (``shift_clock_delay``)
and the group multiplexers sit in ``test_clock_control`` at the spine
centre. Each group's multiplexer pair
drives the same tree in every mode.

.. list-table::
   :header-rows: 1

   * - Group
     - Tap
     - Slices
     - Top registers
     - Chains
   * - 0
     - 0, the ``test_clk`` net
     - 0 and 4
     - all
     - 20 + 58
   * - 1
     - 1
     - 1 and 5
     -
     - 58
   * - 2
     - 2
     - 2 and 6
     -
     - 58
   * - 3
     - 3
     - 3 and 7
     -
     - 58

- One tap step is 8 HB4xp67 cells, about 385 ps at FF and 850 ps at SS in
  Liberty without wires. Tap 3 lags tap 0 by about 2.6 ns at SS.
- In ``capture`` every group takes tap 0, so capture has no stagger.
- The earliest shift edge at a flop of group k+1 must come at least 200 ps
  after the latest of group k, at SS and FF. Run O3 measures 377.6, 432.3 and
  531.4 ps at SS, and 128.9, 176.6 and 233.9 ps at FF, with the common path
  credit. The steps from group 0 to 1 and from 1 to 2 miss at FF. Group 0
  alone spreads over 189.7 ps at FF, which takes most of the first step, and
  groups 1 to 3 spread over at most 74.9 ps (O3).
- The tap select is ``scan_en`` registered on the falling edge of tap 3 in
  ``scan_mode``, so the multiplexers switch only while every tap is low, and
  no group sees a runt or extra edge between shift and capture.


Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous. Each level
synchronises each reset in its own domain with two flops, and every other
register resets synchronously. Both clocks must therefore run while a reset
is asserted and while it is released. Inside the engine each reset pin feeds
the top's synchroniser and all eight slices over paths that the engine's
constraints bound, so that the top and the slices release within one cycle
of each other (Resets in the specification). The chip's reset tree needs to
reach only the one pin of each reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Minimum low time
   * - ``core_rst_n``
     - south, below the centre channel
     - 8 ``core_clk`` cycles and 4 ``ring_clk`` cycles, 16 ns at the nominal
       clocks
   * - ``ring_rst_n``
     - north
     - 4 ``ring_clk`` cycles and 8 ``core_clk`` cycles, 16 ns at the nominal
       clocks

A core reset clears the links, the slot tables, the group table, the seeds,
the counters and the error feedback, and leaves the ring working. A ring
reset loses the ring words in flight and leaves traffic and configuration
alone. During core reset the engine drives ``ingress_n_credit`` and
``egress_n_valid`` low and ignores ``ingress_n_valid`` and
``egress_n_credit``. During ring reset it drives ``ring_out_valid`` low and
ignores ``ring_in_valid``. After ``ring_rst_n`` rises, the controller must
not present a ring word before the third rising edge of ``ring_clk``, or the
fourth if the release can miss the recovery time of the synchronisers at the
first edge (Resets at the ports in the interface document).

In ``scan_mode`` the synchronisers hold their outputs inactive, and the
tester keeps both resets steady through shift and capture.

Link credits at reset
~~~~~~~~~~~~~~~~~~~~~

The engine's ``core_rst_n`` also resets the partners' ends of its links.

- The crossbar's sender on each ``ingress_n`` clears its credit counter to
  zero. The engine returns 4 credits on ``ingress_n_credit`` after reset.
- The downstream of each ``egress_n`` empties its buffer and returns its
  full credit count on ``egress_n_credit`` after reset, at most 15.
- Every partner must leave reset no later than 2 ``core_clk`` cycles after
  ``core_rst_n`` rises at the engine's pin. The engine's first credit pulse
  leaves no earlier than the third cycle, so it never reaches a partner that
  is still in reset. A partner that synchronises the reset itself must fit
  its synchroniser and the skew of the chip's reset tree in those 2 cycles.

No other way of restoring credits is supported. A partner that keeps its
counter across an engine reset can overflow the engine's FIFO, and one that
clears it without the engine's reset loses credits for good. A core reset
also ends every reduction in progress, so the contributors forget their open
blocks (Open blocks and group shares in the specification).

Link rates
~~~~~~~~~~

- An ingress sender that sends its next flit within 2 cycles of a credit
  pulse keeps its link at one flit per cycle with the engine's 4 credits.
- An egress downstream that takes L cycles from a flit to its credit needs
  L + 4 credits for one flit per cycle. The engine's peak result rate is
  0.75 flits per cycle on each link.
- An MXFP8 head and its tail go on one link, head first, with no other flit
  between them. The slice issues nothing else while a head waits for its
  tail.


Ports and budgets
-----------------

All data inputs are captured by a register behind their pins and all outputs
come from registers. Budgets count from the mean clock arrival at the
engine's registers. Minimum delays are 0 on every port in every mode. The
constraints drive every input from a BUFx4 of the LVT library and load
every output with 10 fF, which is the partner's input flop and about 50 um
of route. The partner's first flop or buffer should therefore sit within
about 50 um of the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func``
     - ``shift``
     - ``capture``
   * - ``ingress_n_valid``, ``ingress_n_flit`` in, ``ingress_n_credit`` out
     - 420 ps on ``core_clk``
     - 420 ps on group 0's clock
     - 420 ps on ``test_clk``
   * - ``egress_n_valid``, ``egress_n_flit`` out, ``egress_n_credit`` in
     - 380 ps on ``core_clk``
     - 380 ps on group 0's clock
     - 380 ps on ``test_clk``
   * - ``ring_in_*`` in, ``ring_out_*`` out
     - 2.0 ns on ``ring_clk``
     - 2.0 ns on group 0's clock
     - 2.0 ns on ``test_clk``
   * - ``scan_in``, ``scan_out``
     - idle, not timed
     - 4.0 ns on the group clock of the chain
     - 4.0 ns on ``test_clk``
   * - ``scan_mode``
     - held 0
     - held 1
     - held 1
   * - ``scan_en``
     - held 0
     - 4.0 ns on group 0's clock, minimum 0 on tap 3 at the tap select
     - 4.0 ns on ``test_clk``
   * - ``core_rst_n``, ``ring_rst_n``
     - asynchronous
     - held
     - held

Run S4 shows three misses at the ports:

- ``egress_0_flit`` misses its output budget by 91.2 ps at SS.
- Hold at the ingress input registers and the egress buffers misses by up
  to 43.6 ps at FF in ``func``.
- Hold from ``scan_in[1]`` into ``ingress[3]`` misses by 89.9 ps in
  ``shift`` and 124.8 ps in ``capture`` at SS.

Pin map
~~~~~~~

Positions are from the die's lower left corner and hold for the 730.08 x
402.84 um die. West and east pins use M4 and M6, north and south pins M5
and M7. The routed top D2 was placed before the scan ports moved below the
channels (run T5), so its scan pins sit elsewhere on the south edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Position (um)
   * - west
     - ``ingress_n_valid``, ``ingress_n_flit[191:0]``, ``ingress_n_credit``,
       n = 0 to 3
     - 776
     - y = 168.32 to 234.52, the spine
   * - east
     - ``egress_n_valid``, ``egress_n_flit[95:0]``, ``egress_n_credit``
     - 392
     - y = 168.32 to 234.52
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[15:0]``,
       ``ring_out_valid``, ``ring_out_data[15:0]``
     - 36
     - x = 173.32 to 213.32, above the channel after column 0
   * - south
     - ``core_clk``
     - 1
     - x = 365.05, M5
   * - south
     - ``test_clk``, ``scan_en``, ``scan_mode``, ``core_rst_n``
     - 4
     - x = 362.74 to 372.74, below the channel between columns 1 and 2
   * - south
     - ``scan_in[19:0]``, ``scan_out[19:0]``, the top's chains
     - 40
     - x = 2.7 to 24.3, below the west strip
   * - south
     - chains of slices c and c + 4 (see Scan)
     - 116 per column
     - column 0 x = 188.42 to 198.22, column 1 x = 362.84 to 372.64,
       column 2 x = 537.26 to 547.06, column 3 x = 711.68 to 726.88
   * - over the die
     - ``VDD``, ``VSS``
     - 14 M9 straps in D2
     - see Supply

The chip must route no signal over the engine, whose own routes use M1 to
M7 over the whole outline while M8 and M9 carry its supply.


Supply
------

The engine has one supply, ``VDD``, and one ground, ``VSS``. Its supply pins
are 14 vertical M9 straps, 1.6 um wide and running the height of the core
(y = 2.69 to 400.15 um), one under each column of bumps. The chip's bumps
stand at 50 um pitch over the whole die, with VSS and VDD in alternate
columns and 16 um pads.

.. list-table::
   :header-rows: 1

   * - Net
     - Columns
     - Strap centres x (um)
     - Bump rows y (um)
     - Bumps
   * - ``VSS``
     - even, 0 to 12
     - 41.94 + 100 i, i = 0 to 6
     - 26.42 + 50 j, j = 0 to 7
     - 56
   * - ``VDD``
     - odd, 1 to 13
     - 91.94 + 100 i, i = 0 to 6
     - 26.42 + 50 j, j = 0 to 7
     - 56

This is the grid of the routed top D2, which every supply figure below was
measured on. Its M9 straps feed an M8 mesh (1.6 um at 20 um pitch) and M7
straps (10.8 um pitch) over everything, which land on the slices' M6
straps. The sign-off IR analysis feeds each net at five points on the strap
under each bump's pad, the feed points of the sign-off configuration
(``make signoff-sources``). The bumps must be placed on the strap centres
above.

The grid script of the next pass lays the same 50 um array as a
checkerboard, so that each VDD bump has four VSS neighbours, over an M8 and
M9 mesh of both rails at 3.2 um pitch on which every pad finds straps of its
rail. It has not been built or measured, and it changes the table above.

Power and current
~~~~~~~~~~~~~~~~~

Power is taken at the typical corner (0.7 V) on the final netlists. The own
check counts the SRAMs at the estimates of the specification (4 mW per
regfile and 6 mW per residual SRAM when active, 0.2 mW each in shift, so
224 mW and 9.6 mW for all 48). The current per bump is the engine's
current shared evenly over the 56 bumps of a rail. It is derived from the
power, and no run measured it bump by bump.

.. list-table::
   :header-rows: 1

   * - Workload
     - Run
     - Engine at 1 x
     - Each slice
     - Per bump, 1 x
     - Per bump, 1.25 x
   * - functional (``test=workload``)
     - sign-off S4 on D2, slices from S2
     - 649.2 mW
     - 78.07 mW
     - 16.6 mA
     - 20.7 mA
   * - functional (``test=workload``)
     - own check O3
     - 414.1 mW
     - 48.7 mW
     - 10.6 mA
     - 13.2 mA
   * - random-pattern shift
     - own check O3, estimate
     - 160.4 mW
     - 18.0 mW
     - 4.1 mA
     - 5.1 mA

The sign-off run counts 57.4 mW of each slice in its SRAMs (run S1) where
the own check counts 28 mW, which makes up the gap between 78.07 and
48.7 mW. The shift figure toggles every net 0.5 times per 4 ns, 2.5 times
the rate of a 10 ns shift, because the scan simulation's dump holds no net
inside the design. The chip's bumps and grid should be sized on the
sign-off figure, the larger one.

IR drop
~~~~~~~

The static drop must stay within 3% per rail (21 mV of 0.7 V) at 1.25 times
the power of the worse workload. The drops of the two levels add, so the
limit is shared out as below. Drop in the package and the bumps is outside
it.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1 x
     - Share at 1.25 x
     - Measured
   * - slice
     - 0.6% (4.2 mV)
     - 0.75%
     - 1.08% on VDD and 1.18% on VSS at 1 x (S2), a miss at the regfiles.
       At 1.25 x 0.69% and 1.12% in ``func``, 0.14% and 0.15% in shift (O3).
   * - top
     - 1.8% (12.6 mV)
     - 2.25%
     - 9.79% on VDD and 14.95% on VSS at 1 x, fed at the bumps (S4's ir
       check on D2), a miss. At 1.25 x 7.09% and 17.94% in ``func``, 2.64%
       and 5.01% in shift (O3).
   * - engine
     - 2.4%
     - 3.0%
     - At 1.25 x 7.78% on VDD and 19.07% on VSS in ``func``, 2.78% and 5.16%
       in shift (O3), a miss.

The worst VSS drop of D2 lies on the first row of the spine above
``u_slice_4``, whose VSS rail met no strap inside the spine. The grid of the
next pass reaches that rail and has not been measured yet.


Scan
----

Every flop is on a chain except the four reset synchroniser flops of each
level and the tap select flop. Chains hold at most 400 flops and are
balanced within 5%. Each chain stays in one stagger group. The scan test on
the final netlists of D2 and E2 passes through all 252 chains (97,539 scan
flops), 1,582 shift cycles at a 384 ps tap step and one capture.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Chains of
     - Group
     - Flops per chain
   * - [19:0]
     - top, 7,867 flops
     - 0
     - 393 to 394
   * - [48:20]
     - slice 0
     - 0
     - 386 to 387
   * - [77:49]
     - slice 1
     - 1
     - 386 to 387
   * - [106:78]
     - slice 2
     - 2
     - 386 to 387
   * - [135:107]
     - slice 3
     - 3
     - 386 to 387
   * - [164:136]
     - slice 4
     - 0
     - 386 to 387
   * - [193:165]
     - slice 5
     - 1
     - 386 to 387
   * - [222:194]
     - slice 6
     - 2
     - 386 to 387
   * - [251:223]
     - slice 7
     - 3
     - 386 to 387

Chain c of slice s is on bit 20 + 29s + c, and each slice has 11,209 scan
flops. The 252 chains balance within 2.03% (own check run O2).

Lockup latches
~~~~~~~~~~~~~~

A DLLx1 lockup latch goes wherever a chain passes from one clock root to the
next. The engine has 9, one in each slice and one in the top. In the slice
it sits where the chain reaches the ring registers behind their clock
multiplexer (chain 28 ends on a ring register). No chain crosses stagger
groups, so the latches see only the skew of one group. Hold through them is
+70.2 ps at FF in shift (O3). In the slice of S2 the latch's clock slew is
116 ps at TT against 60 ps, a miss.

Shift and capture
~~~~~~~~~~~~~~~~~

1. With every clock stopped, raise ``scan_mode``. It selects the test
   clocks, bypasses the SRAMs and holds the reset synchronisers inactive.
2. Raise ``scan_en`` and run ``test_clk``. The tester drives ``scan_in`` and
   ``scan_en`` 3.5 ns after each rising edge of ``test_clk`` and strobes
   ``scan_out`` 0.5 ns before the next rising edge. This holds for every
   group at SS and FF.
3. Shift 394 cycles to load the longest chain.
4. Drop ``scan_en`` for one cycle. The tap select follows on the falling edge
   of tap 3 in the same cycle, so the next edge is the capture edge, on tap 0
   in every group.
5. Raise ``scan_en`` again and unload while the next pattern loads.
6. Stop the clocks before ``scan_mode`` falls.

Chains invert because the scan flops have only a QN output. The pattern
generator must take each chain's polarity from the chain trace of the final
netlist. The functional inputs keep their budgets in shift and capture, and
the scan test drives them with random values.

In ``func`` the chip holds ``scan_mode``, ``scan_en`` and ``scan_in`` low.
``scan_out`` is then not constant. The last flop of a chain has no reset, so
172 of the 252 bits stay unknown after reset on the final netlists (the
four-state run on D2 and E2), and the chip must not use them.

SRAM bypass
~~~~~~~~~~~

In ``scan_mode`` each SRAM wrapper bypasses its macro. Its read data comes
from a wrapper flop that captures the write data in every cycle, so the
logic on both sides of the macro is covered by scan. The macro enables are
held low. The macros themselves are tested by BIST.


Ring and BIST
-------------

The ring controller sends frames on ``ring_in_*`` and gets every frame back
on ``ring_out_*`` 11 ``ring_clk`` cycles later. A write or read to hops 0 to
8 comes back as a response in place of the request. A broadcast comes back
as a broadcast (op 10) with its hop unchanged and only E changed, and a frame
with a hop above 8 comes back as a request with its hop less 9. A frame is a header word and a data word, addressed by hop.
Hop 0 is the top node, and hops 1 to 8 are slices 0, 1, 2, 3, 7, 6, 5 and 4
in ring order.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - [15:12]
     - hop
   * - [11:10]
     - op: 00 write, 01 read, 10 broadcast write to every slice, 11 response
   * - [9]
     - E, set by a node that did not apply the frame
   * - [8:0]
     - register address

- The controller leaves at least 9 idle ring cycles between the data word of
  a write or broadcast to a core-side register of a node (a snapshot command
  included) and the header of the next write or broadcast to that node's
  core-side registers, or of a snapshot read after a snapshot command.
  Frames for other nodes, frames for ring-side registers and reads of
  write-only registers may pass in between.
- A write that comes back with E set was not applied. The controller sends
  it again after the spacing.
- Counters and ``STATUS`` are read from a snapshot. The controller writes
  ``COMMAND`` bit 10, waits the spacing and then reads.
- A frame with a hop above 8 passes the engine and leaves with its hop less
  9. The two engines can therefore share one controller with the first
  engine's ``ring_out`` wired to the second's ``ring_in``, so hops 9 to 17
  reach the second engine and a broadcast reaches all 16 slices. No
  simulation has run two engines on one ring.

Bring-up
~~~~~~~~

1. Hold both resets for their minimum length with both clocks running, and
   release the link partners within 2 cycles of the rise of ``core_rst_n``
   at the engine.
2. Wait for the third rising edge of ``ring_clk`` after ``ring_rst_n``
   rises. Read ``ID`` at hop 0, which returns 16'hA7E0.
3. Write ``GROUP_CFG_A`` (0x000 + g) and ``GROUP_CFG_B`` (0x020 + g) by
   broadcast for each group in use. The slot shares of the enabled groups
   add up to 32 at most.
4. Write the eight ``LFSR_SEED`` registers (0x040 to 0x047) of each slice by
   hop, with different seeds in each slice.
5. Start BIST with ``COMMAND`` bit 9 (0x050), by hop or by broadcast. A
   broadcast that comes back with E set can be sent again, because a start
   while BIST runs is ignored.
6. Poll each slice with a snapshot command (``COMMAND`` bit 10) and a read
   of ``STATUS`` (0x051) until bit 0 (done) is set. Bits [5:2] flag the regfiles and bits [7:6] the residual
   SRAMs.
7. Start traffic.

BIST
~~~~

A slice starts BIST when ``COMMAND`` bit 9 is written. It stops issuing,
waits until its pipeline, requantizer and packer are empty, which needs
egress credits, and then runs March C- on all six macros at once. That takes
2,560 core cycles (about 2.4 us) after the drain. At the end every slot is
freed and the error feedback is discarded, so blocks open at the start send
no result. BIST is therefore run before traffic or with the slice's groups
idle. On the final netlists of D2 and E2 BIST passes for all 48 macros and
reports a stuck bit planted in ``u_slice_5``'s residual bank 1 as
``STATUS`` 0x0181.


Hand-off views
--------------

``make handoff`` writes the views below under ``build/handoff/`` from each
level's final routed database, with a manifest that lists every file it
wrote. Nothing in the list is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - How it is read
   * - GDS
     - ``allreduce_engine``, ``reduce_slice``
     - The engine's GDS contains the slices. The kit's SRAMs have no layout,
       so their cells are empty, and the macro layouts must be merged in at
       the chip level.
   * - LEF abstract
     - both
     - The chip places and routes with the engine's abstract. Both abstracts
       obstruct every occupied layer over the whole outline, margin
       included. The slice's is the one the top was built with.
   * - Liberty, SS, TT and FF
     - both
     - One corner per session, written from the functional SDC without its
       ``set_driving_cell`` commands, so that no arc contains the clock
       port's driver. The chip's timer applies its own drivers. The clocks
       are propagated on the final parasitics, so the models carry the
       insertion.
   * - netlist
     - both
     - Final netlists with scan and lockup latches. The engine's netlist
       instantiates ``reduce_slice`` eight times, and the slice's netlist
       defines it.
   * - SPEF, per corner
     - both
     - The engine's SPEF is read at the top and the slice's once for each
       copy (``read_spef -path u_slice_k``).
   * - SDC, per mode
     - both, ``func``, ``shift``, ``capture``
     - The mode's SDC read on the final layout with the tree built and
       written out again. Every port budget then names its reference
       register, and the file needs none of the sign-off command's SDC
       procedures.
       Clocks are propagated, and the shift SDC names the four group
       clocks.

Our own flat timing check found two things that a flat session of the
engine must know:

- The top's SDC does not reach the SRAMs, so the 10% derate of the slice's
  SRAM views is set again.
- OpenSTA loses the kit clock gate's clock arc once its test enable is held
  high. The shift and capture SDCs therefore leave ``scan_en`` free and time
  it, and a flat session must not hold it by case analysis either.

The IR reports of both workloads come from ``make own-ir`` and are written
under ``build/own/6_final/``.

Estimates
~~~~~~~~~

The kit's SRAM views are typical only. The following figures rest on them
and are estimates:

- every timing figure of a path through a macro at SS and FF, such as the
  add-and-forward loop, which carries a further 10% derate
- the SRAM arcs inside the Liberty models at SS and FF
- every power figure, the current per bump and every IR figure, since the
  SRAM power is an estimate in both the sign-off run and the own check
- the BIST results, which run on behavioural models of the macros
