Engine interfaces
=================

The engine has two levels with ports, the top ``allreduce_engine`` and the
hardened slice ``reduce_slice``. Data ports on both levels are synchronous to
``core_clk`` and flow controlled by credits, ring ports are synchronous to
``ring_clk``, and scan ports are used only in ``scan_mode``. All outputs
come from registers. Every data, credit and ring input of the top, and every
data and credit input of the slice, is captured by a register right behind
its pin. The slice's ring input is the exception. A slice node is one
register stage, so ``ring_in_valid`` and ``ring_in_data`` are decoded without
a register into that stage and into the register handshake.

Flit and result layouts are given under Formats in the specification, credit
counts under Link credits, reset behaviour under Resets and timing under
Clocks and timing budgets.


Transfers
---------

A link transfers one flit in each cycle in which its valid is high. There is
no ready signal. The sender may raise valid only while it holds a credit, and
each flit uses one credit. A credit is returned as a single-cycle pulse on the
credit wire, at most one per cycle. The flit bus is don't-care while valid is
low.

The receivers do not check the credit rule. A flit sent without a credit
overwrites an entry of the ingress FIFO or the slice queue. More than 15
credits on an egress link wrap the merge's 4-bit counter, so credits are lost
and the link can stop for good. Either way the link stays corrupt until the
next core reset, and no counter or flag shows it.

A ring word is transferred in each cycle in which its valid is high. The ring
has no flow control, and each node forwards one word per cycle.


Top ports
---------

``n`` is 0 to 3 throughout.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - south, centre
     - core clock, 941 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south, centre
     - core reset, active low, also resets both ends of the links
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock, 4.0 ns, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``test_clk``
     - in
     - 1
     -
     - south
     - shift and capture clock, 10 ns
   * - ``ingress_n_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - a flit is presented on link n
   * - ``ingress_n_flit``
     - in
     - 192
     - ``core_clk``
     - west
     - ingress flit
   * - ``ingress_n_credit``
     - out
     - 1
     - ``core_clk``
     - west
     - one credit returned to the sender of link n
   * - ``egress_n_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - a result flit is presented on link n (column n, slices n and n+4)
   * - ``egress_n_flit``
     - out
     - 96
     - ``core_clk``
     - east
     - result flit
   * - ``egress_n_credit``
     - in
     - 1
     - ``core_clk``
     - east
     - one credit returned by the downstream of link n
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - north
     - a ring word is presented
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - north
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - north
     - a ring word leaves the ring
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - north
     - ring word
   * - ``scan_in``
     - in
     - 255
     - group clock
     - south
     - chain inputs, bits [22:0] the top's own chains, bits [23 + 29s +: 29]
       slice s
   * - ``scan_out``
     - out
     - 255
     - group clock
     - south
     - chain outputs, same order
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     - south
     - shift enable, selects SI and the stagger taps
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - test mode, changed only with the clocks stopped

In ``func`` the bench and the chip hold ``scan_mode``, ``scan_en`` and
``scan_in`` low. Each ``scan_out`` bit still follows the last flop of its
chain. It is unknown until that flop is loaded and carries no meaning in
``func``.


Slice ports
-----------

All slice ports lie on the south edge of the slice's frame, which faces
the spine.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - the slice's group clock (``core_clk`` in ``func``)
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, synchronised in the slice
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, synchronised in the slice
   * - ``in_valid``
     - in
     - 1
     - ``core_clk``
     - a flit is presented to the slice
   * - ``in_flit``
     - in
     - 192
     - ``core_clk``
     - ingress flit
   * - ``in_scale``
     - in
     - 8
     - ``core_clk``
     - contribution scale of ``in_flit``, read only for a first flit
   * - ``in_credit``
     - out
     - 1
     - ``core_clk``
     - one queue credit returned to the west end
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - a result flit is presented to the merge
   * - ``out_flit``
     - out
     - 96
     - ``core_clk``
     - result flit
   * - ``out_credit``
     - in
     - 1
     - ``core_clk``
     - one credit returned by the merge
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring word from the previous node
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring word to the next node
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - ring word
   * - ``scan_in``
     - in
     - 29
     - group clock
     - chain inputs
   * - ``scan_out``
     - out
     - 29
     - group clock
     - chain outputs, tied low in the RTL until the chains are stitched
   * - ``scan_en``
     - in
     - 1
     - group clock
     - shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, also moves the ring-domain registers onto ``core_clk``

The top drives ``in_valid``, ``in_flit`` and ``in_scale`` through the slice's
4:1 data multiplexer from the west-end FIFO registers, with no register in
between. The ingress port forms ``in_scale`` from its pins ahead of the input
register and carries it with the flit through the FIFO. It is the scale of
the contribution as defined under Block exponent in the specification (the
MXFP8 or the top-k rule by the flit's kind), and the slice ignores it on a
tail.
The other slice ports connect to registers of the top near the slice, except
``in_credit``, which is registered at the west end.


Slice registers
---------------

Addresses are the header's [8:0]. Core-side registers are written over the
handshake, snapshot registers are read from the last snapshot, and ring-side
registers are read and written at once. Reset values are those after core
reset for core-side registers and after ring reset for ring-side ones. A core
reset keeps the snapshot registers and clears the snapshot valid, so their
reads return E set until the next snapshot. A core-side write that is open or arrives during a core
reset is applied when the core leaves reset (Resets at the ports), and that
register then holds the written value instead.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Side
     - Access
     - Bits
     - Reset
   * - 0x000 + g (g 0 to 31)
     - ``GROUP_CFG_A[g]``
     - core
     - W
     - [6:0] expected count, [7] enable. The group is enabled when [7] is set
       and the count is 1 to 64.
     - 0
   * - 0x020 + g
     - ``GROUP_CFG_B[g]``
     - core
     - W
     - [7:0] minimum exponent, [13:8] slot share (0 to 63, where 33 to 63
       never limit the group)
     - 0
   * - 0x040 + l (l 0 to 7)
     - ``LFSR_SEED[l]``
     - core
     - W
     - [15:0] loads lane l's LFSR, 0 loads 16'h0001
     - state 16'hACE1 + l
   * - 0x050
     - ``COMMAND``
     - core
     - W
     - [4:0] group, [8] free group, [9] start BIST, [10] take snapshot
     -
   * - 0x051
     - ``STATUS``
     - snapshot
     - R
     - [0] BIST done, [1] BIST running, [5:2] BIST fail of regfiles 0 to 3,
       [7:6] BIST fail of residual banks 0 and 1, [8] snapshot valid, set in
       every read with E clear
     - kept
   * - 0x060
     - ``CNT_CONTRIB``
     - snapshot
     - R
     - [15:0] contributions issued (drops not counted), wrapping
     - kept
   * - 0x061
     - ``CNT_COMPLETE``
     - snapshot
     - R
     - [15:0] last contributions issued, wrapping
     - kept
   * - 0x062
     - ``CNT_PROTO_ERR``
     - snapshot
     - R
     - [15:0] protocol-error drops (bad kind or pair count, disabled group),
       saturating
     - kept
   * - 0x063
     - ``CNT_TABLE_FULL``
     - snapshot
     - R
     - [15:0] drops on a full table, saturating
     - kept
   * - 0x064
     - ``CNT_SHARE_DROP``
     - snapshot
     - R
     - [15:0] drops of a group at its share, saturating
     - kept
   * - 0x065
     - ``CNT_OVERFLOW``
     - snapshot
     - R
     - [15:0] lanes flagged as overflow in accumulation and residual reads,
       saturating
     - kept
   * - 0x080 + g
     - ``CNT_GROUP_DONE[g]``
     - snapshot
     - R
     - [7:0] last contributions of group g (the slot's group, or the
       contribution's own group when the expected count is 1), wrapping
     - kept
   * - 0x0A0
     - ``SCRATCH``
     - ring
     - RW
     - [15:0]
     - 0

Other addresses are unknown. Bits not listed are ignored on writes and read
as 0. ``COMMAND`` bits act only when set, and a write with none of them set
changes nothing. Counters count from core reset. A drop is counted in one
counter only, chosen by the order given under The slot table in the
specification. ``CNT_CONTRIB``, ``CNT_COMPLETE`` and ``CNT_GROUP_DONE``
step one edge after issue, so a snapshot can include a block whose result
has not yet left the slice.

A core-side write takes effect a few core cycles after the ``ring_clk`` edge
at which the slice takes its data word, because the request crosses two
synchroniser flops. Counting ``core_clk`` edges from that ring edge:

.. list-table::
   :header-rows: 1

   * - Write
     - Takes effect at core edge
   * - group table (expected count, enable, minimum exponent)
     - 3 or 4
   * - share test of a new share
     - 4 or 5
   * - seed load, free group, start BIST
     - 4 or 5
   * - take snapshot
     - 4 or 5. The snapshot holds contributions issued at edge 2 or
       earlier and none issued at edge 4 or later. One issued at edge 3 may
       go either way.

For the other writes, a contribution that issues at edge 3 or earlier sees
the old value, one that issues at edge 6 or later sees the new one, and one
in between may see either. For slice 4 the response leaves ``ring_out`` one ring cycle after
that ring edge, which can be before edge 5. A flit presented at an ingress
port after the response has left ``ring_out`` still issues late enough to
see every write, because it needs at least 3 core cycles to reach issue.


Top registers
-------------

The top node is hop 0 and does not apply broadcasts. ``STATUS`` is read like
the counters, from the snapshot. ``COMMAND`` is write-only, and ``ID``, the
counters and ``STATUS`` are read-only, so the access rules below apply to
them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Side
     - Access
     - Bits
     - Reset
   * - 0x000
     - ``ID``
     - fixed
     - R
     - [15:0] 16'hA7E0
     - 16'hA7E0
   * - 0x001
     - ``SCRATCH``
     - ring
     - RW
     - [15:0]
     - 0
   * - 0x010 + n
     - ``CNT_INGRESS[n]``
     - snapshot
     - R
     - [15:0] flits received on ingress link n, wrapping
     - kept
   * - 0x014 + n
     - ``CNT_EGRESS[n]``
     - snapshot
     - R
     - [15:0] result packets sent on egress link n, wrapping
     - kept
   * - 0x050
     - ``COMMAND``
     - core
     - W
     - [10] take snapshot
     -
   * - 0x051
     - ``STATUS``
     - snapshot
     - R
     - [8] snapshot valid, set in every read with E clear
     - kept

``CNT_INGRESS[n]`` counts every cycle in which the input register of link n
holds a flit, tails and flits sent without a credit included.
``CNT_EGRESS[n]`` steps at the edge at which the third flit of a result
reaches the pins of egress link n. Each node loads its snapshot when its own
handshake applies the command. The top's node register takes the command's
data word at the second ``ring_clk`` edge after it enters at ``ring_in``.
The top loads its snapshot at core edge 3 after that ring edge, or 4 with a
late synchroniser, and ``CNT_INGRESS[n]`` steps at the edge after the input
register of link n takes a flit. Flits taken at core edge 1 or earlier are
in the snapshot, those taken at edge 3 or later are not, and one taken at
edge 2 may go either way. A broadcast reaches the slices one ring cycle
apart, and the top needs its own write, so no two nodes take their snapshots
in the same cycle.

Access rules at both levels:

- A read of a write-only register returns 0 with E clear.
- A read of an unknown address returns 0 with E set, and a write to it is not
  applied and sets E.
- A write to a read-only register is not applied and sets E.
- A read of a snapshot register whose header passes the node while the
  synchronised snapshot valid is low returns E set. This holds from core
  reset until the first snapshot. The data word is given under Snapshot
  reads.
- A ring-side register is written at once and is not busy.
- Busy is judged when the header passes the node. A write whose header finds
  the handshake busy is not applied and returns E set, even if the handshake
  ends before its data word.
- A request that arrives with E already set is still applied or read, and E
  stays set.
- A ``COMMAND`` write with no bit set still opens a handshake, so the node is
  busy afterwards as after any core-side write.


Snapshot reads
--------------

The ring side reads the snapshot registers across the clock boundary,
qualified by the synchronised snapshot valid. The node samples that valid
once, while the header passes. With the valid high the read returns the
snapshot with E clear, and with it low the read returns 0 with E set, at
both levels. The data word takes the snapshot registers as they are when it
passes, without sampling the valid again. They change only at a snapshot
load, and a core reset keeps them.

The valid changes in three windows.

- After a snapshot command the node loads its snapshot registers in one core
  cycle, about one ring cycle after it takes the command's data word, and
  its valid is low for exactly that core cycle. The ring side may miss this
  pulse or see it for one ring cycle. A read that keeps the frame spacing of
  Ring in the specification returns the new snapshot with E clear. A read
  inside the spacing returns the new snapshot with E clear or 0 with E set.
  It never returns the old snapshot, because the load ends before the data
  word of the next frame can reach the node. E is therefore not a reliable
  sign that a read broke the spacing.
- During a core reset the synchronised valid falls within 4 ring cycles
  after ``core_rst_n`` falls. A read whose header passes before that returns
  the snapshot taken before the reset with E clear, and later reads return
  0 with E set until the next snapshot.
- After a ring reset the synchroniser restarts low and is high from the
  fourth ``ring_clk`` edge (Resets at the ports). A snapshot read whose
  header is sampled at the third edge, the first one allowed, returns 0 with
  E set.

A controller keeps the frame spacing after every snapshot command, for reads
too, and samples the header of the first snapshot read after a ring reset no
earlier than the fourth ``ring_clk`` edge. The Known deviations below list
the first and third windows.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Case
     - Outcome
     - Order
   * - Two or more links with flits for one slice
     - Each slice's arbiter grants one link per cycle among the FIFO heads
       for that slice, by round robin starting after the last granted link,
       and only while the slice has a queue credit. After a core reset it
       starts at link 0, and a tail does not move it. A granted MXFP8 head
       keeps the arbiter on its link
       until its tail is sent, and the arbiter holds no other link for that
       slice meanwhile. A link sends at most one flit per cycle, to the
       slice of its head. Head-of-line order holds within a link.
     - Between links the order is free. Within a link it is kept.
   * - Two slices with results for one egress link
     - The column's merge takes whole 3-flit packets, alternating by round
       robin at packet boundaries, and does not interleave two packets.
       After a core reset it starts with slice n, the lower-numbered one.
     - Set by when each slice's results are ready. With both slices waiting
       at a packet boundary the packets alternate. Each slice's results leave
       in its completion order.
   * - Beats to one partial-sum row on adjacent cycles
     - The later beat takes the copy register instead of the regfile, so both
       contributions are summed. A beat two or more cycles later reads the
       regfile, which already holds the earlier sum.
     - Kept, and the sum does not depend on it.
   * - A completion whose residual rows are still being written
     - The requantizer waits to read that block's residual until the earlier
       block's fourth row is written, even when the earlier block has already
       left the input buffer, so the new block reads the new residual.
       Other blocks are not held up beyond the shared port.
     - Completion order is kept.
   * - Two first contributions to one block issued in consecutive cycles
     - The second hits the slot that the first allocated, because the table
       is updated at the issue edge.
     - Issue order is kept.
   * - A first contribution to a block whose previous result is still in
       the requantizer
     - It allocates a slot like any first contribution. When the new block
       completes, its residual read waits for the earlier block as in the
       row above.
     - Completion order is kept.
   * - A first contribution that finds the slot table full
     - The contribution is dropped at issue, its credits are returned and
       ``CNT_TABLE_FULL`` counts it. The slice does not stall and other
       contributions keep issuing. The sender sees no error on the link.
     -
   * - A first contribution of a group that holds its share
     - Dropped in the same way and counted in ``CNT_SHARE_DROP``, even when
       free slots remain.
     -
   * - A contribution of a group with expected count 1
     - It is the first and the last contribution at once. It takes no slot
       and never counts against the share, but it still passes the miss
       rules, so a share of 0 drops every such contribution as a share drop
       and a full table drops it as a table-full drop. It waits at issue for
       a requantizer entry like any last contribution.
     -
   * - A ring write to the group table while the group has blocks in flight
     - Slots already allocated keep the expected count and block exponent
       they copied. Blocks allocated after the write takes effect (Slice
       registers) use the new values and the new share. Lowering a share
       below the slots held frees nothing, and first contributions are then
       dropped until the group falls below it. Disabling a group lets its allocated blocks
       complete, and its new first contributions become protocol errors.
     - A write and an allocation in the same cycle are free in order.
   * - ``free group`` while the group has blocks in flight
     - The command waits until the issue stage is between contributions.
       It then frees all allocated slots of the group in one cycle without
       a result, and issue stalls that cycle. A contribution has issued once
       its first beat has left the issue stage. A last contribution that has
       issued still completes. One that waits at issue for a requantizer
       entry has not issued, so it misses afterwards and is taken as the
       first contribution of a new block, or dropped by the miss rules.
       Later contributions to a freed block likewise start a new block. The
       command is also taken while an MXFP8 head waits for its tail and
       during BIST.
     -
   * - ``start BIST`` while traffic runs
     - Issue stops when the command takes effect (Slice registers). A
       contribution whose beats are already issuing finishes, and one that
       waits at issue stays there. The queue fills, so credits stop and
       links whose head targets the slice wait. The march starts after 4
       consecutive cycles in which the accumulator pipeline, both
       requantizer entries, the requantizer stages and the packer are empty
       and no free command is pending. The packer empties only into room in
       the merge buffer, which can need egress credits. The march takes
       2,560 cycles, and one finish and one clear cycle follow before issue
       resumes. The clear frees all slots, sets all fresh bits, zeroes the
       in-use count of each group and clears the residual-valid vector, so
       blocks open at the start lose their partial sums and send no result,
       and a contribution that waited at issue opens a new block. The LFSR
       states, the group table and the counters are kept. In
       ``STATUS``, done and the fail bits clear at the start and running is
       set. Running clears and done sets at the end, and done stays set
       until the next start or core reset. A start while BIST runs, drain
       included, is ignored.
     -
   * - A core-side write while the handshake is busy
     - The write is not applied, and the frame returns as a response with E
       set. The write in progress completes.
     -
   * - A broadcast while some slices are busy
     - Slices that are not busy apply it, busy ones set E, and the frame
       returns with E set if any slice set it.
     -
   * - Duplicate element indices in one top-k flit
     - The pair at the higher position j is used, and the other is ignored.
     -
   * - Several ``COMMAND`` bits in one write
     - The snapshot takes the counters as they are when the write is applied.
       The free and the BIST start act afterwards.
     -
   * - A seed write while a block is being requantized
     - The state is loaded when the write takes effect, so elements rounded
       after it use the new sequence. A load wins over a step in the same
       cycle, so that step is lost and the next element uses the seed
       itself.
     - Free, so seeds are written with the slice idle.
   * - A contribution whose group differs from its block's slot
     - It is counted in the slot, and the slot keeps its group, which the
       result and ``CNT_GROUP_DONE`` carry. Senders must not do this.
     -
   * - A snapshot read right after a snapshot command
     - With the spacing kept, the read returns the new snapshot with E
       clear. Reads inside the spacing are under Snapshot reads.
     -
   * - An MXFP8 head whose tail is late
     - The head waits at the queue head and the slice issues nothing else,
       so a missing tail blocks the slice.
     -
   * - A ring frame with a hop above 8
     - No node acts on it, and it leaves ``ring_out`` with its hop less 9.
     -
   * - Egress credits withheld by the downstream
     - The packer and requantizer fill, last contributions wait at issue and
       the slice queue fills. Links whose heads target the column's slices
       then wait, and with them the other slices they feed.
     -


Resets at the ports
-------------------

We number ``core_clk`` cycles from the release. Cycle 0 is the cycle in
which ``core_rst_n`` rises at the engine, and edge k is the rising edge that
ends cycle k-1. Edges of ``ring_clk`` after ``ring_rst_n`` rises are counted
the same way. The counts assume that the release meets the recovery time of
``reset_sync`` at edge 1. A release that misses it moves every edge below
one cycle later, and a partner that cannot rule this out allows one more
cycle.

.. list-table::
   :header-rows: 1

   * - Event
     - At the ports
   * - ``core_rst_n`` falls
     - ``ingress_n_credit`` and ``egress_n_valid`` fall at the next rising
       edge, and so do the slices' ``in_credit`` and ``out_valid``. A pulse
       or flit already on the pins stays for the rest of its cycle.
       ``ingress_n_valid`` and ``egress_n_credit`` are ignored from that
       edge.
   * - ``core_rst_n`` rises
     - ``ingress_n_valid`` and ``egress_n_credit`` are first sampled at
       edge 3. The engine's 4 credits on each ``ingress_n_credit`` are
       pulses in cycles 3 to 6.
   * - ``ring_rst_n`` falls
     - ``ring_out_valid`` falls at the next rising edge of ``ring_clk``, and
       words in flight are lost.
   * - ``ring_rst_n`` rises
     - ``ring_in_valid`` is first sampled at edge 3.

A core reset can cut a packet. The engine may stop a result after one or two
of its three flits, and a sender may be stopped between an MXFP8 head and
its tail. Both ends drop the partial packet, since the partners are reset
with the engine, and checkers discard it.

Egress credits after a core reset. ``egress_port`` registers each credit and
the merge counts it one edge later, and both are held in reset through edge
2. A credit presented in cycle 0 or 1 is therefore lost for good, and the
first one counted is presented in cycle 2. The downstream must present its
first ``egress_n_credit`` no earlier than cycle 2, or cycle 3 if the release
may miss recovery, and it must still leave reset by cycle 2 (Link credits in
the specification). A downstream that starts in cycle 0 keeps only its depth
less 2, so a depth of 1 or 2 stops the link.

Core-side writes and a core reset. The ring side is not reset by
``core_rst_n`` and keeps accepting frames.

- A core-side write that reaches a node during a core reset with no
  handshake open is accepted with E clear. Its request waits at the
  synchroniser, which is held in reset, and it is applied between edges 5
  and 7 after the release. The register then holds the written value
  rather than its reset value. A seed write leaves the lane at the seed, a
  start BIST runs BIST right after the reset, and a take snapshot gives a
  valid snapshot taken just after the reset.
- A write whose handshake is open when the core reset starts is applied
  again after the reset if the ring side has not yet seen the ack, and only
  once otherwise. Checkers accept both.
- The ring side stays busy from such a write until its handshake ends after
  the reset, so other core-side writes to that node in this time return E.

A controller that needs the reset values after a core reset writes no
core-side register while ``core_rst_n`` is low. Snapshot reads around a
reset are under Snapshot reads.


Scan mode at the ports
----------------------

In ``scan_mode`` the functional ports carry no transfers.

- Every ``reset_sync`` output is held inactive, so ``core_rst_n`` and
  ``ring_rst_n`` have no effect.
- Every flop shifts or captures test data, including those that drive
  ``ingress_n_credit``, ``egress_n_valid``, ``ring_out_valid`` and the
  slices' ``in_credit`` and ``out_valid``. These outputs toggle, and the link
  partners and the ring controller must ignore them.
- The macro enables are held low, so the SRAMs are neither read nor written.
- When ``scan_mode`` falls the registers hold whatever was shifted in. Both
  resets must then be applied at their minimum lengths with the clocks
  running, together with the reset of the link partners, before any transfer
  or ring access.

``scan_en`` must stay low while ``scan_mode`` is low. In the RTL it opens
every clock gate, so gated registers load in every cycle (FIFO and queue
entries are overwritten, and every slot takes the fields of the queue head).
On the netlist every scan flop takes its scan input instead. Either way the
functional state is wrong until both resets.


Known deviations
----------------

In the cases below the RTL does not do what a reader would expect from the
rest of this document or the specification. They are not fixed. Each row gives
the behaviour as the RTL has it and the usage rule that keeps a system clear
of it.

.. list-table::
   :header-rows: 1
   :widths: 18 34 30 18

   * - Item
     - Behaviour
     - Rule that avoids it
     - Where it is seen
   * - Snapshot read inside the spacing after a snapshot command
     - E is not reliably set. The read returns the new snapshot with E
       clear or 0 with E set.
     - Keep the frame spacing of Ring in the specification after every
       snapshot command, for reads too.
     - ``ring_out_data`` and E of responses from slice and top snapshot
       registers
   * - First snapshot read after a ring reset
     - A read whose header is sampled at ring edge 3 returns 0 with E set,
       although the snapshot is valid.
     - Sample the header of the first snapshot read no earlier than ring
       edge 4.
     - ``ring_out_data`` and E of responses from slice and top snapshot
       registers
   * - Egress credits right after a core reset
     - Credits presented on ``egress_n_credit`` in cycles 0 and 1 are lost
       for good, so the link keeps fewer credits or stops.
     - The downstream presents its first credit no earlier than cycle 2, or
       cycle 3 if the release may miss recovery.
     - ``egress_n_credit``, ``egress_n_valid``
