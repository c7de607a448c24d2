Engine interfaces
=================

The engine has two levels with ports, the top ``allreduce_engine`` and the
hardened slice ``reduce_slice``. Data ports on both levels are synchronous to
``core_clk`` and flow controlled by credits, ring ports are synchronous to
``ring_clk``, and scan ports are used only in ``scan_mode``. All data inputs
are captured by a register right behind their pins and all outputs come from
registers.

Flit and result layouts are given under Formats in the specification, credit
counts under Link credits, reset behaviour under Resets and timing under
Clocks and timing budgets. This document gives what each port and register
does and what happens where requests meet.


Transfers
---------

A link transfers one flit in each cycle in which its valid is high. There is
no ready signal. The sender may raise valid only while it holds a credit, and
each flit uses one credit. A credit is returned as a single-cycle pulse on the
credit wire, at most one per cycle. The flit bus is don't-care while valid is
low.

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
     - 228
     - group clock
     - south
     - chain inputs, bits [19:0] the top's own chains, bits [20 + 29s +: 29]
       slice s
   * - ``scan_out``
     - out
     - 228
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
``scan_in`` low, and ``scan_out`` is then constant.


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
     - 26
     - group clock
     - chain inputs
   * - ``scan_out``
     - out
     - 26
     - group clock
     - chain outputs, tied low in the RTL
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
reset for core-side and snapshot registers and after ring reset for
ring-side ones.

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
     - [7:0] minimum exponent, [13:8] slot share (0 to 32)
     - 0
   * - 0x040 + l (l 0 to 7)
     - ``LFSR_SEED[l]``
     - core
     - W
     - [15:0] loads lane l's LFSR at once, 0 loads 16'h0001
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
       [7:6] BIST fail of residual banks 0 and 1, [8] snapshot valid
     - 0
   * - 0x060
     - ``CNT_CONTRIB``
     - snapshot
     - R
     - [15:0] contributions issued, wrapping
     - 0
   * - 0x061
     - ``CNT_COMPLETE``
     - snapshot
     - R
     - [15:0] last contributions issued, wrapping
     - 0
   * - 0x062
     - ``CNT_PROTO_ERR``
     - snapshot
     - R
     - [15:0] protocol-error drops (bad kind or pair count, disabled group),
       saturating
     - 0
   * - 0x063
     - ``CNT_TABLE_FULL``
     - snapshot
     - R
     - [15:0] drops on a full table, saturating
     - 0
   * - 0x064
     - ``CNT_SHARE_DROP``
     - snapshot
     - R
     - [15:0] drops of a group at its share, saturating
     - 0
   * - 0x065
     - ``CNT_OVERFLOW``
     - snapshot
     - R
     - [15:0] lanes flagged as overflow in accumulation and residual reads,
       saturating
     - 0
   * - 0x080 + g
     - ``CNT_GROUP_DONE[g]``
     - snapshot
     - R
     - [7:0] completed blocks of group g, wrapping
     - 0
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
specification.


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
     - [15:0] flits accepted on ingress link n, wrapping
     - 0
   * - 0x014 + n
     - ``CNT_EGRESS[n]``
     - snapshot
     - R
     - [15:0] result packets sent on egress link n, wrapping
     - 0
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
     - [8] snapshot valid
     - 0

Access rules at both levels:

- A read of a write-only register returns 0 with E clear.
- A read of an unknown address returns 0 with E set, and a write to it is not
  applied and sets E.
- A write to a read-only register is not applied and sets E.
- A read of a snapshot register while the synchronised snapshot valid is low
  returns 0 with E set. This holds from core reset until the first snapshot.
- A ring-side register is written at once and is not busy.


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
       for that slice that have a credit, by round robin starting after the
       last granted link. A granted MXFP8 head keeps the arbiter on its link
       until its tail is sent, and the arbiter holds no other link for that
       slice meanwhile. A link sends at most one flit per cycle, to the
       slice of its head. Head-of-line order holds within a link.
     - Between links the order is free. Within a link it is kept.
   * - Two slices with results for one egress link
     - The column's merge takes whole 3-flit packets, alternating by round
       robin at packet boundaries, and does not interleave two packets.
     - Between the two slices the order is free. Each slice's results leave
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
   * - A first contribution that finds the slot table full
     - The contribution is dropped at issue, its credits are returned and
       ``CNT_TABLE_FULL`` counts it. The slice does not stall and other
       contributions keep issuing. The sender sees no error on the link.
     -
   * - A first contribution of a group that holds its share
     - Dropped in the same way and counted in ``CNT_SHARE_DROP``, even when
       free slots remain.
     -
   * - A ring write to the group table while the group has blocks in flight
     - Slots already allocated keep the expected count and block exponent
       they copied. Blocks allocated after the write reaches the core use the
       new values and the new share. Lowering a share below the slots held
       frees nothing, and first contributions are then dropped until the
       group falls below it. Disabling a group lets its allocated blocks
       complete, and its new first contributions become protocol errors.
     - A write and an allocation in the same cycle are free in order.
   * - ``free group`` while the group has blocks in flight
     - All allocated slots of the group are freed in one cycle without a
       result, and issue stalls that cycle. A last contribution already
       issued still completes. Later contributions to a freed block start a
       new block.
     -
   * - ``start BIST`` while traffic runs
     - Issue stops and the queue fills, so credits stop and links whose head
       targets the slice wait. BIST starts once the pipeline, requantizer and
       packer are empty, which needs egress credits. At the end all slots are
       freed and the error feedback is discarded. Blocks open at the start
       lose their partial sums and send no result.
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
     - The state is loaded at once, so elements rounded after the write use
       the new sequence.
     - Free, so seeds are written with the slice idle.
   * - A contribution whose group differs from its block's slot
     - It is counted in the slot, and the slot keeps its group. Senders must
       not do this.
     -
   * - A snapshot read right after a snapshot command
     - Reads within the frame spacing of the command may see the load. With
       the spacing kept, the read returns the new snapshot.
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
