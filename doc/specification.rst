Compressed all-reduce engine
============================

The engine reduces gradient blocks for one half of the switch's port
crossbar. Contributions arrive on four 192-bit ingress links, are steered by
block address to one of eight identical reduce slices and summed there in
32-bit fixed point. When a block has all its contributions, the slice adds
the block's error-feedback residual, requantizes it to MXFP8 with stochastic
rounding and sends it out on one of four 96-bit egress links. The kit is
ASAP7 and the core clock is 1.0625 GHz (941 ps).

The top level ``allreduce_engine`` holds the link ports, the steering, the
egress merges, the ring node of the register ring and the test clock control.
It instantiates eight copies of the hardened partition ``reduce_slice``, each
with four two-port partial-sum regfiles and two single-port residual SRAMs, so
the engine places 48 macros. From the first synthesis the engine is about
8 x 61,000 cells in the slices plus about 28,000 in the top's own logic, or
about 516,000 cells.

The ports and ring registers are listed in the interface document, and the
integration notes cover what the rest of the chip must provide.


Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Planned cells
     - First synthesis
     - Macros
   * - top
     - ``allreduce_engine``
     - 1
     - 28,000 (own logic)
     - 27,985 cells, 7,712 flops
     - 8 ``reduce_slice``
   * - partition
     - ``reduce_slice``
     - 8, one GDS
     - 61,000
     - 60,894 cells, 10,035 flops
     - 4 ``fakeregfile_128x64``, 2 ``fakeram_256x128``

The first-synthesis figures are printed by ``make synth-slice`` and
``make synth-top``. The plan had estimated 27,000 cells per slice and 15,000
in the top (231,000 in all). We corrected the planned counts to the
synthesized ones and neither padded nor cut the function. The locked size
limit of the slice allows 81,000 synthesized cells. Two units make up most of
the slice:

- ``requantizer`` with 4,490 flops, for the two-block input buffer
  (2 x 32 x 32 bits), the buffer of abs(T) for pass 2 and the pipeline,
- ``slice_config`` with 1,494 flops, for the group table, the counters and
  their snapshots.

Lanes per slice (``LANES``) is 8. The kit macros fix this, because a
partial-sum row holds two 32-bit lanes (one 64-bit regfile word) and a residual
row holds eight BF16 values (one 128-bit SRAM word). The RTL keeps ``LANES`` as
a parameter, but the kit has no macro of the widths that fewer lanes would
need.

Slice units, in pipeline order:

- ``ingress_queue`` holds the slice port register and a 4-flit queue, and
  returns credits to the top.
- ``block_tracker`` owns issue. It holds the 32-slot table, allocates and
  frees slots, counts contributions and applies the group table.
- ``block_decoder`` expands MXFP8 or top-k data into eight aligned 32-bit
  lanes in two stages.
- ``partial_sum_accumulator`` reads, adds and writes the four partial-sum
  regfiles, with the forwarding select in front of the adder.
- ``requantizer`` adds the residual, sets the new scale, rounds to E4M3 and
  writes the new residual back.
- ``egress_packer`` packs a result into three flits toward the top.
- ``slice_ring_node`` is the slice's stop on the register ring.
- ``slice_config`` holds the group table, seeds, commands, counters and
  snapshots, and carries configuration from the ring clock to the core clock.
- ``memory_bist`` runs March C- on the six macros.

Top units:

- ``ingress_port`` (four) holds the input register, the 4-flit FIFO, the
  credit return, the slice hash and the contribution scale, which travels
  with the flit to the slice.
- ``ingress_steering`` sits at the west end beside the FIFOs. It holds one
  round-robin arbiter, one grant register and one credit counter per slice.
  Only a 4:1 data multiplexer per slice sits at the slices.
- ``egress_merge`` (four) sits in front of each column and merges the
  column's two slices onto one egress link.
- ``top_ring_node`` is hop 0 of the ring and holds the top registers.
- ``test_clock_control`` holds the stagger delay line and the group clock
  multiplexers.

Wrappers, one module each, shared by both levels: ``sram_2p_128x64``,
``sram_1p_256x128``, ``clock_gate``, ``clock_mux``, ``sync_2ff``,
``reset_sync`` and ``shift_clock_delay``. Only the wrappers instantiate kit
macros and kit clock cells. The regfile model of the kit has the wrong ports
and its fakeram model ORs writes, so the testbench carries behavioural models of
both macros under the macro names, with the pins of the LEF.

.. list-table:: Macro models
   :header-rows: 1

   * - Macro
     - Read
     - Write
   * - ``fakeregfile_128x64``
     - Registered. At a rising ``rclk`` edge with ``ren_in`` high,
       ``rdata_out`` takes the addressed row and holds it otherwise.
     - At a rising ``wclk`` edge with ``wen_in`` high, bits under
       ``wmask_in`` are replaced. A write at one edge is seen by a read at
       the next edge. A read and a write of one row at the same edge return
       the old data.
   * - ``fakeram_256x128``
     - At a rising ``clk`` edge with ``ce_in`` high and ``we_in`` low,
       ``rd_out`` takes the addressed row.
     - At a rising ``clk`` edge with ``ce_in`` and ``we_in`` high, the row is
       replaced and ``rd_out`` holds.


Formats
-------

Ingress flits
~~~~~~~~~~~~~

An ingress flit is 192 bits and begins with a 24-bit header.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - kind: 01 MXFP8 head, 10 MXFP8 tail, 11 top-k, 00 reserved
   * - [6:2]
     - reduction group (0 to 31)
   * - [16:7]
     - global block address ``a[9:0]``
   * - [20:17]
     - pair count (top-k only, 1 to 8)
   * - [23:21]
     - reserved, ignored

An MXFP8 contribution is a head and a tail. The head carries the E8M0 scale
at [31:24] and elements 0 to 19 (element i at [32+8i +: 8]). The tail carries
elements 20 to 31 at [127:32], element i at [32+8(i-20) +: 8], and its bits
[191:128] are ignored. A head and its tail travel on one link, head first,
and no flit of another packet comes between them on that link. The tail may
follow after any gap. The flit that follows a head on its link is taken as the
tail whatever its header says. Senders still give it kind 10 and copy the
other header fields of the head.

A top-k contribution is one flit with up to eight pairs. Pair j (0 to 7) lies
at [24+21j +: 21] and holds a 5-bit element index at its bits [20:16] and a
BF16 value at [15:0]. Pairs at or above the pair count are ignored. If two
pairs of one flit carry the same index, the pair with the higher j is used and
the other is ignored.

A first flit of kind 00 or 10, or a top-k flit with a pair count of 0 or above
8, is a protocol error. The slice drops it at issue, returns its credit and
counts it in ``CNT_PROTO_ERR``.

Slice select
~~~~~~~~~~~~

The ingress port computes the slice as ``a[2:0] ^ a[5:3] ^ a[8:6]`` and the
local block as ``a[9:3]``. The map is one to one, so each slice owns 128 of
the 1,024 blocks. A tail goes to the slice of its head.

Results
~~~~~~~

A result is three 96-bit flits, sent in order.

.. list-table::
   :header-rows: 1

   * - Flit
     - Contents
   * - 0
     - [1:0] kind 01, [6:2] group, [16:7] block address, [23:17] zero,
       [31:24] new scale, [95:32] elements 0 to 7 (element i at [32+8i +: 8])
   * - 1
     - elements 8 to 19, element i at [8(i-8) +: 8]
   * - 2
     - elements 20 to 31, element i at [8(i-20) +: 8]


Pipeline and latency
--------------------

Register edges are counted from cycle 0, the cycle in which a flit is
presented at an ingress port.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - ingress register at the west edge, slice hash and contribution scale
       computed on the way in
   * - 2
     - head register, spine, data multiplexer selected by the grant
       register, slice port register
   * - 3
     - issue of a top-k flit: tracker lookup, allocation and count update,
       decoder stage 1, with the scale already in the slice port register
   * - 4
     - decoder stage 2, regfile read address and fresh flag captured (stage R)
   * - 5
     - read data, forward select, 32-bit add with saturation, regfile write of
       the first beat (stage A)

A contribution is four beats of eight lanes, and beat k holds elements 8k to
8k+7 (lane l is element 8k+l). Beats leave the issue stage one per cycle, so
the n-th beat of a contribution is written n cycles after the first. A top-k
contribution that is not the last of its block issues only the beats whose
rows hold a valid pair, in increasing beat order (1 to 4 beats). MXFP8
contributions and last contributions issue all four beats. The issue stage
takes the next contribution in the cycle after the last beat of the previous
one.

An MXFP8 contribution issues only when its tail is in the slice, either in the
queue or in the port register. With the tail presented one cycle after the
head, the tail reaches the port register at edge 3, the contribution issues at
edge 4 and its beats are written at edges 6 to 9.

Each slice's grant (the link it takes) is a register. It is loaded at each
edge from the state of the next cycle: the four link heads after this cycle's
pushes and pops, the round-robin pointer after this cycle's advance and the
packet lock after this cycle's send. In every cycle after a core reset it
therefore holds the grant that arbitration on that cycle's own heads, pointer
and lock gives, so the order, the packet lock, the credits and the latency
are those of a combinational arbiter, while the arbitration runs a cycle
ahead, off the path from the FIFOs down the spine. The grant of a flit that
enters through the bypass is arbitrated from the link's pins in the cycle in
which the flit is presented, after the slice hash.

The head of each link (flit, scale, slice and the MXFP8 open flag) is loaded
into a head register in the same way: at each edge from the buffer entry that
becomes the head, the flit being pushed into it, or the link's pins when the
buffer will be empty. The spine is then driven from that register and not
through the buffer's read and bypass multiplexers. The input register and
the buffer keep their roles, and the head register holds a copy of the head
that they give.

Latency counts from the cycle in which a flit is presented at an ingress port
to the write of the last beat that holds its data, without contention.

- A top-k flit takes 8 cycles (last beat at edge 8).
- An MXFP8 head takes 8 cycles, since its last data is in beat 2 (elements 16
  to 19), written at edge 8.
- An MXFP8 tail, presented in cycle 1, takes 8 cycles (beat 3 at edge 9).

The limit is 8 cycles, so there is no spare cycle. A long path must be fixed
by logic or placement, not by another register. If a sender leaves a gap
between head and tail, the head waits and its latency grows by the gap, while
the tail still takes 8 cycles.


Numerics
--------

The reference model follows these rules bit for bit.

Lanes
~~~~~

A partial sum lane S is 32-bit two's complement, and its value is
S * 2^(be - 143), where ``be`` is the block exponent (8 bits). Lanes with no
element (top-k lanes without a pair) contribute 0.

Block exponent
~~~~~~~~~~~~~~

The first contribution of a block sets ``be`` to the larger of the group's
minimum exponent and the scale of the contribution.

- The scale of an MXFP8 contribution is min(x, 254), where x is its E8M0
  scale field.
- The scale of a top-k contribution is the largest clamp(Eeff, 1, 254) over
  its pairs below the pair count, including a pair that a duplicate index
  overrides, less 8, and at least 0. Here Eeff is the BF16 exponent
  field.

The offset of 143 leaves 6 bits of headroom above the largest element of the
first contribution, enough for 64 contributions at that scale. The group's
minimum exponent exists because a zero or very small first contribution (for
example an all-zero block with scale 2^-127) would otherwise fix a block
exponent at which later contributions saturate. Software sets the
minimum exponent to cover the largest contribution it expects in the group.

Alignment
~~~~~~~~~

An E4M3 element {s, e[3:0], m[2:0]} has the integer int = m if e is 0, else
8 + m, and eeff = 1 if e is 0, else e. Its aligned magnitude is
A = int << (eeff + x - be + 6), or int >> -(eeff + x - be + 6) when the shift
is negative. Bits shifted out are truncated.

A BF16 value {s, E[7:0], m[6:0]} has int = m if E is 0, else 128 + m, and
Eeff = 1 if E is 0, else E. Its aligned magnitude is
A = int << (Eeff - be + 9), truncated the same way when the shift is
negative.

A lane is clamped to the magnitude 2^31 - 1 and flagged as an overflow when A
is 2^31 or more, when an E4M3 element is NaN (e = 15, m = 7), when a BF16
exponent is 255 or when the MXFP8 scale field is 255. The contribution is then
C = -A if s is set, else A.

Accumulation
~~~~~~~~~~~~

The adder forms S + C in 33 bits and saturates to 2^31 - 1 or -2^31, flagging
an overflow. The first write of a row uses S = 0. The overflow counter adds
the number of lanes flagged in a beat, and a lane that was clamped and also
saturated in one beat counts once.

Row ``slot * 4 + beat`` of the partial-sum memory holds a beat. Regfile j
(0 to 3) holds lane 2j in bits [31:0] and lane 2j+1 in bits [63:32].

Requantization
~~~~~~~~~~~~~~

The residual of a block is eight BF16 values per beat. For each lane:

1. The residual r is aligned to ``be`` as above, giving R (a zero residual
   gives 0, and an exponent of 255 or a magnitude of 2^31 or more clamps to
   2^31 - 1 and counts as an overflow). A block whose residual-valid bit is
   clear reads its residual as zero.
2. T = S + R is formed exactly in 33 bits.

For the block, M is the largest abs(T) over its 32 lanes. If M is 0, the new
scale is 0, all element codes are 0x00 and all residuals 0x0000. Otherwise,
with p = floor(log2 M), the new scale is x_new = clamp(p + be - 24, 0, 254)
and d = be - x_new - 16, so that an element's value is y = T * 2^d.

For each lane with A = abs(T) > 0, q = floor(log2 A) and the E4M3 exponent
before rounding is e0 = q + d + 7. The position of the E4M3 LSB in T units is
L = q - 3 if e0 >= 1, else L = -9 - d.

- If L <= 0, the value is exact and Y = A.
- Otherwise Qt = A >> L, f is the 8 bits of A at positions L-1 down to L-8
  (positions below 0 read as 0), u is the low byte of the lane's LFSR, and
  Y = (Qt + (f + u >= 256)) << L.

Y is then encoded with y = Y * 2^d. A value above 448 is clamped to 448 (code
0x7E with the sign) and Y becomes 448 * 2^-d. A normal value has
e = floor(log2 y) + 7 (1 to 15) and the three bits below its leading one as m.
A value below 2^-6 is subnormal, with e = 0 and m = y * 2^9. The sign is that
of T, and a zero magnitude gives 0x00. Rounding can carry into the next
exponent, or raise a subnormal to the smallest normal, and encoding Y directly
covers both.

The new residual is D = T - (-Y if T < 0 else Y), with value
D * 2^(be - 143). It is written as BF16: 0x0000 if D is 0, otherwise with
qd = floor(log2 abs(D)) the exponent is E = qd + be - 16. E <= 0 flushes to
0x0000, E >= 255 gives 0x7F7F with the sign, and otherwise m is the 7 bits
below the leading one of abs(D) (truncated, or padded with zeros when qd < 7).

Stochastic rounding
~~~~~~~~~~~~~~~~~~~

Each lane has a 16-bit Galois LFSR that shifts right:
``next = (s >> 1) ^ (s[0] ? 16'hB400 : 0)``. Beats are quantized from beat 0
to beat 3. Lane l uses the low byte of its state for element 8k + l of beat k and then
steps once, so a requantized block steps each LFSR four times, including
when M is 0 or no rounding was needed. After core reset lane l holds
16'hACE1 + l. Writing a seed loads the state at once, and a seed of 0 loads
16'h0001.

Results therefore depend on the order of contributions at a slice (the first
one sets ``be`` unless the minimum exponent dominates) and on the order of
completions at a slice (each one steps the LFSRs).


Slot life cycle
---------------

The slot table
~~~~~~~~~~~~~~

The tracker has 32 slots. A slot holds a valid bit, the local block tag
(7 bits), the group (5), the count of contributions so far (7), the expected
count (7) and the block exponent (8). The accumulator holds one fresh bit per
partial-sum row (128 bits). Lookup uses the block tag alone, so a contribution
whose group differs from that of its slot is counted in that slot.

At issue of a contribution to local block b of group g:

- On a hit, the count goes up by one. If it reaches the expected count, the
  contribution is the last and the slot is freed at this edge.
- On a miss, the first matching rule applies. A disabled group is a protocol
  error drop (``CNT_PROTO_ERR``). A group that already holds its slot share is
  a share drop (``CNT_SHARE_DROP``). A full table is a table-full drop
  (``CNT_TABLE_FULL``). Otherwise the lowest-numbered free slot is allocated
  with count 1, the expected count of the group and the block exponent, and
  the four fresh bits of the slot are set. If the expected count is 1, the
  contribution is also the last, and the slot is freed at once without a
  regfile write.
- A drop returns the credits of the contribution and issues no beat.

Lookup, allocation and update happen in the issue stage, so the contribution
in the next cycle sees them and no bypass is needed there. Each group has an
in-use slot counter that counts up on allocation and down whenever a slot is
freed, and a completed-block counter (8 bits, wrapping) that counts last
contributions.

The expected count, the block exponent and the share test are taken from the
group table at allocation. A group-table write therefore applies only to
blocks allocated after it reaches the core.

Fresh bits and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~

The forwarding select is the only bypass in the accumulator. The adder writes
the regfile directly and also loads a copy register. At the end of stage R a
beat captures two flags.

- fwd is set when the row of the beat is the row written at that same edge
  by the beat in stage A, and that beat writes the regfile.
- fresh is the fresh bit of the row (before the edge) with fwd clear.

In stage A the operand is the copy register if fwd is set, else zero if fresh
is set, else the regfile read data. A beat of a contribution that is not the
last writes the sum to its row, loads the copy register and clears the fresh
bit of the row. The regfile is read only for a beat with neither flag set. The
regfile therefore sees no read and write of one row at the same edge.

Per-row fresh bits are needed because a slot is reused at once after a last
contribution, and a top-k first contribution may write only some of its rows.
A fresh row reads as zero whatever the regfile or the copy register holds.

Completion and the stall at issue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last contribution is recognised at issue from the count. Its four beats do
not write the regfile. They go from stage A into the input buffer of the
requantizer with the block exponent, group and block address, so the slot can be
reused in the next cycle and a completed block needs no second read.

The input buffer holds two blocks. An entry is reserved at issue of a last
contribution and released when the block's last beat moves into the quantize
stages (pass 2), about 5 cycles before the block's last residual row is
written. The entry's data is no longer needed once pass 2 holds it, and the
residual interlock below follows the block through the later stages. A last
contribution issues only when an entry is free. This is the
only stall for traffic at issue, apart from an MXFP8 head waiting for its tail,
the one-cycle stall for a free-group command and the BIST hold. Nothing stalls
after issue. Blocks are requantized in issue order.

Residual memory and interlock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Residuals live in the two single-port SRAMs. The bank is bit 6 of the local
block and the row is ``block[5:0] * 4 + beat``. Lane l of a row is at
[16l +: 16].

The residual-valid vector holds one bit per local block (128). Core reset and
the end of BIST clear it, and the fourth residual write of a block sets it. A
core reset therefore discards the error feedback, and nothing reads an
unwritten row.

Each block takes four read and four write port cycles. Reads of block n+1 may
use the port while block n is between its reads and writes, and writes of
block n win over reads of block n+1. The requantizer interlocks on a block
whose residual is still being written. It does not read the rows of a block
while an earlier block with the same local block still has residual rows to
write, whether or not that block still holds its buffer entry, and it has no
bypass for this case.

Free-group command
~~~~~~~~~~~~~~~~~~

The ``free group`` command frees all valid slots of a group at once. Their
partial sums are discarded and no result is sent. The tracker applies it
between contributions, in a cycle with no issue, and stalls issue for that one
cycle. Beats issued before the command can still write rows of a freed slot in
the next two cycles. If such a slot is allocated again at the edge of one of
those writes, the allocation sets the row's fresh bit and wins over the
write's clear, so the new block reads zero there.

The message flow and the accumulator pipeline are checked in Murphi by
``make model``, at the smallest sizes at which requests collide. The models
carry the slot table, the per-row fresh bits, the stall and the bypass above,
and nothing else. Their sizes, what they leave out, the decisions they forced
and their counterexamples are in Protocol and pipeline models.


Throughput
----------

A slice accepts one contribution per 4 cycles (eight elements per cycle). The
requantizer needs eight port cycles per block, so a slice completes at most
one block per 8 cycles. The accumulator keeps its full rate when the last
contributions at a slice come at least 8 cycles apart, for example in groups
of two or more contributors with their contributions interleaved so that
every second contribution is a last one. The run ``test=workload`` is of this
kind. Closer last contributions wait at issue for a buffer entry, even where
completions average one per 8 cycles.

Two buffer entries sustain one block per 8 cycles only if an entry comes free
again within 16 cycles of the issue that reserved it, including the cycles
from its release to the next issue. Released after its last residual write,
an entry allows only one block per 9.5 cycles. It is therefore released when
the block's last beat enters pass 2, about 5 cycles before that write.

Pass 2 starts are kept at least 8 cycles apart. Without this, two blocks that
reach pass 2 four cycles apart write back to back, lock the reads of the next
pair out of the port and settle at one block per 10 cycles.

A burst of completions, such as groups of one contributor or rank-ordered
traffic in groups of two, fills the buffer. The first two last contributions
issue at the full rate, and each later one waits at issue until an entry is
released, so the slice falls to one contribution per 8 cycles until the burst
ends. Results stay exact. The locked goals are a contribution interval of at
most 4.0 cycles in the workload and a requantization interval of at most 8.0
cycles with single-contribution groups. ``make bench`` prints both, and the
RTL gives 4.000 in ``test=workload`` and 8.000 in ``test=requant``.

The credit loop of the queue must keep pace with issue. The loop runs through
the slice's ``in_credit`` register, the credit register at the west end and
the credit counter, so a flit removed from the queue at edge e lets the next
flit reach the port register at edge e+4. A top-k flit leaves the queue when
its last beat issues. An MXFP8 head leaves when beat 2 issues, since that is
its last reader, and the tail leaves when beat 3 issues. A dropped flit, or a
dropped head and tail, leaves at once.

With 4 entries the early head removal gives exactly one MXFP8 contribution
per 4 cycles. Removing the head with its tail after beat 3 gave two pairs per
9 cycles (4.5 in ``test=workload``). The loop has no margin, and a fifth
queue entry would give one cycle.

At the top, eight slices taking an MXFP8 packet every 4 cycles need all four
ingress links in each cycle. An egress link carries two slices at three flits
per block each, at most 0.75 flits per cycle.


Open blocks and group shares
----------------------------

A block is open at a sender from its first contribution until its result has
come back. An enabled group g has a slot share (0 to 32) per slice, and
software keeps the shares of enabled groups at or below 32 in total. All
contributors of a group open that group's blocks at a slice in one common
order, keep at most share(g) of them open at that slice, and open the next one
only when a result has come back. A contributor never opens a block address
that it already holds open. A common order that repeats an address only after
more than share(g) positions keeps to this.

A core reset ends every reduction in progress. No result of a block open at
the reset will come, so contributors forget their open blocks and start
again. Without this the rule would hold them forever.

Under this rule a group holds at most its share of slots, so the
table does not fill and no legal first contribution is dropped. To see this,
take the last block in the common order that holds a slot, and a contributor
that has sent to it. That contributor has sent to all blocks that hold a
slot, because they all come earlier in the order, and none of them has a
result yet. All of them are therefore open at that contributor, and their
number is at most share(g).

A rule per sender alone is not enough. With two contributors that start on
different blocks, each can fill its count with blocks that the other never
reaches, so no block completes and both wait forever. The message model
shows this deadlock, and it shows a block completing with the wrong
contributions when a contributor reopens a block that it holds open
(Protocol and pipeline models, Counterexamples).

The slice enforces the share and never stalls on a full table. A first
contribution of a group that already holds share(g) slots is dropped, its
credit returned and the drop counted. A first contribution that finds the
table full is treated the same way under a separate counter. Stalling instead
would hold the queue head in front of the last contributions that free slots
and, through the shared links, the other slices. A share above 32 does not
limit the group, and the table-full drop then applies.


Link credits
------------

The links are credit based, with one credit per flit. A credit is a
single-cycle pulse on the credit wire, one credit per cycle at most. A
receiver counts the credits it owes and sends one pulse in each cycle in
which it owes one.

.. list-table::
   :header-rows: 1

   * - Link
     - Receiver and buffer
     - Credits after reset
     - Sender's counter
   * - ingress n
     - ``ingress_port`` FIFO, 4 flits
     - 4 on ``ingress_n_credit``
     - the crossbar's sender
   * - top to slice s
     - slice queue, 4 flits
     - 4 on ``in_credit``
     - west end of ``ingress_steering``
   * - slice s to merge
     - merge input buffer, 3 flits
     - 3 on ``out_credit``
     - ``egress_packer``
   * - egress n
     - the downstream's buffer
     - the downstream's depth on ``egress_n_credit``, at most 15
     - ``egress_merge`` n, 4 bits

A receiver returns a credit when a flit leaves its buffer (for the slice
queue, as given under Throughput). Core reset clears both ends of all links,
inside the engine and outside it. A sender's counter starts at 0, and a
receiver owes its full count when its reset ends.

A credit that reaches a sender still in reset is lost, so the release of the
two ends is bounded. The engine's first credit pulse leaves no earlier than
the third ``core_clk`` cycle after ``core_rst_n`` rises at the engine (two
synchroniser cycles and the credit register). The link partners outside (the
crossbar's senders and the egress downstream) must therefore leave reset no
later than 2 ``core_clk`` cycles after ``core_rst_n`` rises at the engine.
Inside the engine, the top and each slice synchronise ``core_rst_n``
separately, so they can leave reset one cycle apart, and never more (Resets).
The slice credit path has two registers (the slice's ``in_credit`` register
and the west-end register) before the counter, which absorbs that difference.
The path back to the slice has two as well (the merge's credit register and
the packer's input register).

Round trips, without contention:

- Ingress. A flit presented in cycle 0 passes the FIFO bypass at edge 2 and
  its credit is presented on ``ingress_n_credit`` in cycle 2 at the earliest.
  A partner that needs at most 2 cycles from a credit to the flit it releases
  keeps the link at one flit per cycle with 4 credits.
- Egress. A credit presented on ``egress_n_credit`` in cycle u is registered
  at the east edge, carried to the merge and counted, and the flit it releases
  is presented on ``egress_n_valid`` no earlier than cycle u+4. A
  downstream that takes L cycles from receiving a flit to presenting its
  credit needs L + 4 credits for one flit per cycle, and 0.75 times that for
  the peak result rate. The merge's credit counter has 4 bits, so a
  downstream may give at most 15 credits.


Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the ports.
Each level synchronises each one in its domain with ``reset_sync`` (two
flops, asynchronous assertion, synchronous release), and all other registers
reset synchronously from the synchronised reset, because no ASAP7 scan flop
has an asynchronous reset. In ``scan_mode`` the output of ``reset_sync`` is
held inactive so that scan controls all flops.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``core_rst_n``
     - Ingress FIFOs, steering counters and arbiters, slice queues, the slot
       table (all free), fresh bits (all set), decoder and accumulator
       pipeline, requantizer buffer and state, residual-valid vector, LFSR
       states, egress packers, merges and their counters, core-side counters,
       snapshot valid, the group table (all groups disabled, shares 0,
       minimum exponents 0), BIST state, the ack of the handshake.
     - All ring-domain registers. The snapshot registers of the top and the
       slices. Snapshot valid is cleared, so they read as 0 with E set until
       the next snapshot, once the synchronised valid has fallen (Snapshot
       reads in the interface document). Partial-sum and residual
       memory contents, which are no longer read because of the fresh bits
       and the residual-valid vector.
   * - ``ring_rst_n``
     - Ring node pipeline registers (a word in flight is lost), word parity,
       the request of the handshake and its ack synchroniser, ``SCRATCH``.
     - All core-domain registers, including the group table and seeds, and
       the hold registers of the handshake.

A ring reset does not clear the hold registers, so a write caught by it is
applied whole or not at all. A core reset drops ack. If the request is still
high when the core leaves reset, the core applies the held write again, which
is harmless because core-side writes are idempotent within one handshake.

Minimum lengths. ``core_rst_n`` must stay low for at least 8 ``core_clk``
cycles and 4 ``ring_clk`` cycles, and ``ring_rst_n`` for at least 4
``ring_clk`` cycles and 8 ``core_clk`` cycles. Both minimums are therefore
16 ns. The ring-clock term covers the synchronisers of the other domain in the
handshake and the snapshot valid, which must see the level change before the
reset domain restarts, so that no transfer between the clocks is left half
done. The core-clock term covers the two-flop release and the pipeline.

No port accepts a transfer while the logic behind it is in reset, including
the synchroniser cycles.

- During core reset ``ingress_n_credit``, ``egress_n_valid``, and the slices'
  ``in_credit`` and ``out_valid`` are low, and ``ingress_n_valid`` and
  ``egress_n_credit`` are ignored.
- During ring reset ``ring_out_valid`` is low and ``ring_in_valid`` is
  ignored.

After ``ring_rst_n`` rises, the first ring word must not be sampled before
the third rising edge of ``ring_clk`` after the deassertion, because each
node's reset synchroniser holds the node for two cycles, or before the fourth
where the release can reach a synchroniser too late for the recovery time at
the first edge (Resets at the ports in the interface document). A header word sent
earlier is ignored, its data word is then taken as a header, and the ring is
misparsed until the next ring reset. On the links the first transfer after a
core reset follows the first credit, so no transfer can arrive early.

The top and the slices release each reset at most one cycle apart. Let t_i
be the time at which the release reaches the clear pin of synchroniser flop
i, less the arrival of that flop's own clock. A first flop may take the
release at the first edge later than t_i less its removal time, and takes it
for certain at the first edge at least its recovery time after t_i. A first
flop that goes metastable resolves to one of these two outcomes. If every
t_i of both stages lies in a window of width W, and W plus the recovery and
removal times is less than the period, the earliest possible edge and the
latest certain edge are at most one period apart, so any two synchronisers
release at most one cycle apart. The same window keeps each second stage out
of reset before the edge after its first stage takes the release.

The top's constraints bound the port to each slice pin at 450 ps for
``core_rst_n`` and 1000 ps for ``ring_rst_n``, and the slice bounds its pin
to its synchronisers at 200 ps and 400 ps. Every release then reaches its
flop between 0 and 650 ps after the port (1400 ps on the ring). With the
100 ps skew limit and 75 ps of recovery and removal (the largest table
entries of the synchroniser flop at SS), 116 ps of the 941 ps period is
left. ``make own-reset-skew`` measures t_i at every synchroniser flop of the
flat layout at SS and FF and fails on a negative margin.

The ring needs less than this. A word that the top's input register takes
at one edge reaches slice 0 two edges later, after the top's node register,
and each later slice one edge after the slice before it. No node therefore
misses a word, and the word parity of every node stays right, while each
slice leaves ring reset no more than two ring cycles after the top. The
handshakes and the snapshot crossings lie within one level and take that
level's own synchronisers, so they need no common release. ``ring_rst_n``
keeps the one-cycle bound all the same, since it costs nothing at 4000 ps.


Clock-domain crossings
----------------------

``core_clk`` and ``ring_clk`` are asynchronous. Top and slices share
``core_clk``, and the crossings below exist at both levels.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - ring
     - core
     - request of the configuration handshake
     - synchroniser (``sync_2ff``)
   * - ring
     - core
     - address and data hold registers
     - qualified by the synchronised request
   * - core
     - ring
     - ack of the handshake
     - synchroniser
   * - core
     - ring
     - snapshot valid
     - synchroniser
   * - core
     - ring
     - snapshot registers
     - qualified by the synchronised snapshot valid
   * - port
     - core, ring
     - ``core_rst_n``, ``ring_rst_n``
     - reset (``reset_sync`` in each domain)
   * - port
     - all
     - ``scan_mode``
     - static, changed only with the clocks stopped

The handshake is four-phase on levels. The ring side holds address and data
and raises the request. The core side, seeing the synchronised request high
with its ack low, applies the write once and raises ack. The ring side drops
the request on the synchronised ack, and the core drops ack when the
synchronised request is low. The ring side is busy while the request or the
synchronised ack is high.

Counters cross as a snapshot. A snapshot command (itself sent over the
handshake) loads all snapshot registers in one core cycle. Snapshot valid is
low in that load cycle, and high afterwards until the next core reset or load.
The ring side reads the held values, qualified by the synchronised valid as
the read's header passes.

In ``scan_mode`` the ring-domain registers of each level run on that level's
core clock pin through a ``clock_mux``, so they shift in their stagger group
and no crossing is live.


Ring
----

The ring is 16 data bits and a valid at 250 MHz. The order is the top node,
slices 0, 1, 2, 3, 7, 6, 5 and 4, and then an exit register in the top that
drives ``ring_out``. A slice node is one register stage. The top node has an
input register behind the pins and its node register, and the exit register
adds a third. A word therefore leaves ``ring_out`` 11 ``ring_clk`` cycles
after it enters, and the spacing between words is kept. Frames are addressed
by hop count, so the slices stay identical.

.. list-table::
   :header-rows: 1

   * - Hop
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Node
     - top
     - slice 0
     - slice 1
     - slice 2
     - slice 3
     - slice 7
     - slice 6
     - slice 5
     - slice 4

A frame is two valid words in order, a header and then its data, not
necessarily in consecutive cycles. Each node tracks the parity of valid
words since ring reset to tell headers from data.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - [15:12]
     - hop
   * - [11:10]
     - op: 00 write, 01 read, 10 broadcast write, 11 response
   * - [9]
     - E, the error flag
   * - [8:0]
     - register address

A node acts on each header as follows, and the data word follows it.

- A response (op 11) is forwarded unchanged.
- A write or read with hop other than 0 is forwarded with the hop less one.
- A write with hop 0 is applied and forwarded as a response with hop 0 and
  the data unchanged. A write to a core-side register while the handshake is
  busy, to an unknown address or to a read-only register is not applied, and
  E is set in the response.
- A read with hop 0 is forwarded as a response with hop 0 and the register
  value as data. A read of a write-only register returns 0 with E clear. A
  read of an unknown address, or of a snapshot register while the synchronised
  snapshot valid is low, returns 0 and sets E.
- Each slice applies a broadcast write, or sets E under the same conditions
  as a write, and forwards it with only E changed. The top node forwards it
  without applying it, and the hop is ignored.

Nodes set E but do not clear it. A frame with a hop above 8 reaches no node and
leaves ``ring_out`` as a request with its hop reduced by 9.

A handshake opens with the data word of a write or broadcast to a
core-side register of a node, a snapshot command included, and the node is
busy until its synchronised ack falls. Counting from the ring edge that takes
the data word (edge 0), with every crossing path at its 941 ps bound and a
late resolution in each of the four synchroniser crossings, the core raises
ack within 4.71 ns, the ring side sees it at edge 4 and drops the request at
edge 5, the core drops ack within 24.71 ns and the synchronised ack falls at
edge 9. A header taken at edge 9 can therefore still find the node busy.

A controller must leave at least 9 idle ring cycles between the data word
that opens a handshake at a node and the header of the next write or
broadcast to a core-side register of that node, or of a snapshot read after
a snapshot command. The next data word then arrives 11 cycles after the
last. Frames for other nodes, frames for ring-side registers and reads of
write-only registers may pass in between. A write or broadcast whose header
finds the handshake of a node still busy is not applied there and comes back
with E set. A snapshot read that breaks the rule after a snapshot command is
not reliably flagged. It returns the new snapshot with E clear or 0 with E
set, which the interface document lists under Known deviations.

The slice and top register maps are in the interface document.


BIST
----

COMMAND bit 9 starts BIST in a slice. The slice stops issuing, so flits wait in
the queue and credits stop. When the accumulator pipeline, the requantizer and
the packer are empty, the slice runs March C- on all six macros at once,
with the regfiles on their two ports and the residual SRAMs on their one port:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). The data is
solid all-zero and all-one, all bits are compared, and each macro has a sticky
fail bit. Ten operations per row over 256 rows make the residual SRAMs set the
length, at 2,560 core cycles of port operations after the drain.

At the end all slots are freed, all fresh bits are set, the residual-valid
vector is cleared and ``done`` is set, and issue resumes. A start while BIST
runs is ignored. Blocks open at the start lose their partial sums and send no
result. As after a core reset, contributors forget those blocks, and a later
contribution to one of them starts a new block.

In ``scan_mode`` each wrapper bypasses its macro. The read data is a wrapper
flop that captures the write data in each cycle, so the logic on both sides is
testable, and the macro enables are held low.


Test modes and scan
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clock of group k
   * - ``func``
     - 0
     - 0
     - ``core_clk``
   * - ``shift``
     - 1
     - 1
     - tap k of ``test_clk``
   * - ``capture``
     - 1
     - 0
     - tap 0 of ``test_clk``

Scan uses SDFHx* flops. Their only output is QN, so chains invert. Clock
gating uses ``clock_gate`` with its test enable on ``scan_en``. In ``shift``
the functional D inputs and clock-gate enables are not sampled, because
``scan_en`` selects SI, and the shift constraints remove those checks with one
commented exception. The scan shift simulation holds ``scan_en`` high in every
shift cycle to back it.

Chains hold at most 400 flops and are balanced within 5% over the whole
design. Slices and top are stitched separately, each chain stays in one
stagger group, and no chain ends on the first stage of a synchroniser. A DLLx1
lockup latch goes wherever a chain must cross groups. A level has
ceil(flops / 400) chains or more. The counts follow from the synthesis
after the timing changes of the issue stage and the requantizer, which added
about 1,200 flops to the slice, and of the steering's grant, select and head
registers, which added 904 flops to the top and three top chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - Chains
     - Flops per chain
   * - slice
     - 11,210
     - 29
     - 386 to 387
   * - top
     - 8,776
     - 23
     - 381 to 382

All chains of the design are therefore within 5% of each other. The slice has
``scan_in[28:0]`` and ``scan_out[28:0]``. The top's ``scan_in`` and
``scan_out`` are 23 + 8 x 29 = 255 bits wide. Bits [22:0] are the top's own
chains, and bits [23 + 29s +: 29] pass straight to slice s. Scan ports stand
in the RTL with their outputs tied low.

Stagger groups
~~~~~~~~~~~~~~

Group k (0 to 3) is column k, that is slices k and k+4. The top's
registers shift with group 0. ``test_clock_control`` sits at the spine centre.
Its delay line (``shift_clock_delay``, kit cells kept through synthesis) gives
taps 0 to 3, and each group has one ``clock_mux`` pair that selects the
group's clock by mode. The group multiplexers drive the same tree in all
modes.

The kit has no clock multiplexer cell, so ``clock_mux`` is an AO22x2 with an
INVx1 on the select. Its select must change only while both clock inputs are
low.

The tap select is not ``scan_en`` itself. It is a copy of ``scan_en``
registered on the falling edge of tap 3, in ``scan_mode`` only. The
multiplexers therefore switch only while every tap is low, and no group sees
an extra or runt edge between shift and capture. ``scan_en`` is timed against
that register, and the select against the multiplexers, as set out below.
``scan_mode`` changes only with both clocks stopped.

Spacing is measured at the flops. The earliest shift-clock arrival in group
k+1 must be at least 200 ps after the latest in group k, at FF and at SS with
OCV. The step between taps follows from:

- a spread of up to 100 ps within a group (the skew limit),
- 5% OCV on an FF insertion of about 350 ps in each of the two groups, about
  35 ps,
- 5% early derate on the step itself.

The step must be at least (200 + 100 + 35) / 0.95 = 353 ps at FF. The delay
line has 8 HB4xp67 cells per tap, which Liberty puts at about 385 ps per tap
at FF and 850 ps at SS without wires. The first line had 6 cells per tap,
about 290 ps at FF, and the placed top measured a step of about 258 ps, so
it was lengthened. The spacing is measured on the routed layout. Tap 3 lags
tap 0 by about 2.6 ns at SS, and the window in which all taps are low lasts
about 2.4 ns of the 5 ns low phase.

Tester timing follows from the taps. Group 3's registers see ``test_clk`` up
to about 3.2 ns late at SS (2.6 ns of taps and 595 ps of insertion), and
group 0's as little as about 0.35 ns at FF. The tester drives ``scan_in`` and
``scan_en`` 3.5 ns after the rising edge of ``test_clk``, which is after the
latest group's edge and within the 4 ns budget of the earliest, at both
corners. It strobes ``scan_out`` 0.5 ns before the next rising edge.
``test_clk`` runs at 100 MHz with a duty cycle between 40% and 60%. In
``capture`` all groups take tap 0, so capture has no stagger.

The constraints of both levels time ``scan_en`` in ``shift`` and
``capture`` instead of holding it. At the top the 4 ns scan budget becomes a
window that holds the tester's edge at SS and FF:

- In ``shift`` it opens when tap 3 reaches the tap select, the latest of the
  top's registers, and closes 4 ns after the mean arrival at group 0's
  registers. The tap select takes ``scan_en`` on the falling edge of tap 3,
  and every SE pin and clock-gate test enable at its group's shift edge.
- In ``capture`` it spans 0 to 4 ns after the mean arrival of tap 0, so each
  SE pin and test enable is timed against the capture edge.

At a slice pin ``scan_en`` arrives 3.5 ns after ``test_clk`` plus the top's
route, which we budget at 0.5 ns. The group clocks reach the registers 0.35
ns (group 0 at FF) to 3.2 ns (group 3 at SS) after ``test_clk``, so
``scan_en`` lands 0.3 to 3.65 ns after a slice's mean clock arrival in
``shift``, and 2.9 to 3.65 ns in ``capture``. Both lie inside the 0 to 4 ns
that the slice constraints give it. Every group takes its capture edge from
tap 0, so group 0's bound of 3.65 ns covers setup at the capture edge of the
other groups as well.

OpenSTA infers no clock gating check on the AO22 of ``clock_mux``. The shift
constraints therefore check each select pin of the four test multiplexers
against the clock pin that it gates. The select must be stable from the
rising edge of that clock to its falling edge. Group 3 is the tight case,
since tap 3 both launches the select and is the clock that it gates there.

The top's window opens about 0.9 ns (SS) and 2.3 ns (FF) before the tester's
edge, because the locked budget sets its minimum at 0. Flat timing applies
that window to the slices' registers as well, so its hold figures on the SE
pins of groups 1 to 3 are pessimistic by up to that much.


Floorplan
---------

Slice
~~~~~

The slice is a square with its ports on the south edge of its frame, on M5.
The limits file holds its die area to at most 28,600 um2. That goal was set
at RTL freeze as 54% utilisation of the frozen slice's placed cells, taps and
macros (14,890 um2 in slice run S2), with the core rounded up to whole row
pairs and a margin of 1.35 um.

The floorplan stage derives the side again from each synthesized netlist. It
counts the cells after the swap to scan flops and adds 15% for the cells that
the flow adds later. The 15% is the growth from synthesis to the routed slice
in S2, from 9,535 to 10,958 um2 of cells and taps. For the current netlist
the derivation is as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - cells at synthesis, with scan flops
     - 9,535.4
   * - allowance of 15%
     - 1,430.3
   * - four ``fakeregfile_128x64``, 8.36 x 33.6 um
     - 1,123.6
   * - two ``fakeram_256x128``, 16.72 x 84 um
     - 2,809.0
   * - total
     - 14,898.3
   * - core at 54%
     - 27,589

The side is sqrt(27,589) = 166.1 um. Rounded up to whole row pairs (0.54 um)
it gives a core of 166.32 um, and with the margin of 1.35 um on each side a
die of 169.02 um, which is 28,568 um2. The floorplan stage prints these
figures on its ``outline:`` line.

At placement the slice fills 50.15% of its core, and the clock tree, repair
and hold buffers bring the routed slice E3 to 53.12%. The floorplan check
therefore holds the utilisation within 54% +-1 on the filled layout, and only
reports the figure of an earlier stage.

Macros, in the frame of the slice's core:

- The two residual SRAMs stand flush with the north edge at the west and east
  sides (x 0 to 16.72 and 149.6 to 166.32, y 82.31 to 166.31). Their pins
  lie on the west edge of the LEF on M4, so the west one is mirrored (MY)
  and the east one is in R0, and both face inward. Bank 0 is west.
- The four regfiles form a row across the middle (y 66.38 to 99.98), each
  centred in one quarter of the 132.88 um between the residual SRAMs. They
  are in R0 with their pins facing west, each beside the lane logic of its
  two lanes. The add-and-forward loop is the reason for this placement.
- The queue, decoder, tracker and packer lie along the port edge, and the
  requantizer sits north of the regfiles between the residual SRAMs.

Rows stop 1.08 um short of every macro. On the pin side of each macro a soft
blockage covers that halo and a band wide enough for five BUFx2 hold buffers
(0.073 um2) on each input at half density. Global placement keeps out of it,
and repair can still place buffers there. The width of the band follows from
the inputs along the pin edge.

.. list-table::
   :header-rows: 1

   * - Macro
     - Inputs
     - Pin edge (um)
     - Band at half density (um)
     - In whole sites (um)
   * - ``fakeregfile_128x64``
     - 144
     - 33.6
     - 144 x 5 x 0.073 / (33.6 x 0.5) = 3.13
     - 3.13
   * - ``fakeram_256x128``
     - 138
     - 84
     - 138 x 5 x 0.073 / (84 x 0.5) = 1.20
     - 1.24

The floorplan stage prints each band on a ``hold room:`` line.

The pin edge holds 398 signal pins in five groups. Each group is spread
evenly over its share of the 169.02 um edge, on the 48 nm grid of the M5
tracks, and every pin is 0.024 x 0.192 um. From west to east the groups are
as follows.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - Share of the edge
   * - ring
     - ``ring_in_*``, ``ring_out_*``
     - 34
     - 0.02 to 0.12
   * - ingress
     - ``in_credit``, ``in_flit``, ``in_scale``, ``in_valid``
     - 202
     - 0.14 to 0.47
   * - clocks and resets
     - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
     - 4
     - 0.48 to 0.52
   * - egress
     - ``out_credit``, ``out_flit``, ``out_valid``
     - 98
     - 0.53 to 0.80
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_mode``, ``scan_out``
     - 60
     - 0.84 to 0.98

The ingress group is the densest, with 202 pins in 55.8 um, a pitch of
0.276 um or almost six M5 tracks.

Top
~~~

Slices sit in two rows of four with a central spine. The north row (slices 0
to 3, west to east) is in R0 and the south row (slices 4 to 7) in MX, so the
port edges of all slices face the spine, and slice k+4 lies below slice k. The
top routes M1 to M7, and vertical top routes cross over the slices on M7.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - um
   * - width
     - 2.7 (margin) + 21.6 (west end) + 4 x 169.02 + 3 x 10.8 (channels) +
       16.2 (east end) + 2.7 (margin)
     - 751.68
   * - height
     - 2.7 (margin) + 169.02 + 70.2 (spine) + 169.02 + 2.7 (margin)
     - 413.64

The floorplan stage rounds both up to a multiple of 0.54 um (two rows), and
with this slice they already are. It takes the slice size from the slice
abstract, so the die follows each new slice outline, and prints both on its
``outline:`` line (``outline: slice 169.02 x 169.02 um, die 751.68 x 413.64
um``).

The west end holds the ingress pins (776), input registers, FIFOs and the
steering arbiters beside them. Each column has its egress merge in the spine
in front of it, and the east end holds the egress output registers and pins.
The ingress and egress pins lie within the height of the spine, on M4 and M6.
The channels between slices in a row are 10.8 um wide, within the 12 um limit,
and hold no logic.

The ring enters and leaves the slices at column 0 (slices 0 and 4), so the
ring pins are on the north edge above the channel east of that column. The
test pins are on the south edge, on M5 and M7.

- ``core_clk`` is at the centre of the edge, below the clock trunk.
- The scan ports of column c lie below the channel east of it (column 3
  below the east end), because a slice's scan pins are near the east side
  of its spine edge. Their nets then climb the channel straight to the
  spine.
- The scan ports of the top's own chains lie below the west end.
- ``scan_en``, ``scan_mode``, ``test_clk`` and ``core_rst_n`` lie below the
  centre channel, where ``test_clock_control`` is.

Spine
~~~~~

The horizontal tracks of the spine are M4 (48 nm pitch) and M6 (64 nm). M2 is
left to the cells in the spine. In 70 um that is 1,458 + 1,093 = 2,551 tracks.
The most crowded cut is between columns 2 and 3.

.. list-table::
   :header-rows: 1

   * - Wires between columns 2 and 3
     - Count
   * - four broadcast buses of flit and scale bits
     - 800
   * - valid and link select of slices 3 and 7
     - 6
   * - ``in_credit`` of slices 3 and 7
     - 2
   * - three merged egress links (96 data, valid, credit)
     - 294
   * - ring links from slice 2 to 3 and from slice 7 to 6
     - 34
   * - total
     - 1,136

That is 45% of the tracks. The broadcast buses take M6 first (806 of 1,093)
and the rest goes on M4. Scan chains reach each column from the south edge
on M7 and do not run along the spine, and the group clocks and resets add only
a few wires. A 50 um spine would be at 62%.

Spine transport budget
~~~~~~~~~~~~~~~~~~~~~~

The longest functional paths of the top start at an ingress FIFO's read
pointer and end at a far slice's ``in_flit`` pin. One cycle holds the FIFO
bypass and the west-end arbitration beside the ingress ports, the broadcast
bus along the spine, the slice's data multiplexer and the wire into the slice
pin, where the slice registers the flit behind one hold buffer. We measured
the parts on the placed top T8 (SS, placement parasitics, clocks ideal).

.. list-table::
   :header-rows: 1

   * - Part of the path to slice 3
     - ps
   * - clock to QN of the read pointer
     - 59
   * - bypass, arbitration and link select, up to x 172 um
     - 412
   * - broadcast bus and the slice's multiplexer, x 172 to 257 um
     - 125
   * - repeated wire, x 257 to 557 um (BUFx6f 50 to 90 um apart)
     - 245
   * - arrival at the slice pin
     - 840

The repeated wire costs about 80 ps per 100 um with LVT repeaters at the
platform's wire estimate. The slice's view then allows about 830 ps at the
pin, so at placement columns 0 to 2 close by 10 to 28 ps and column 3 misses
by 8.6 ps. The arrival at the pin changes little across columns (760 to 803
ps), because repair trades the spine's length against the logic's depth in
the nearer columns. With propagated clocks after the tree (T10), the paths
into columns 3 and 7 stood at -170 ps before repair, and the ingress FIFO's
clock gate enables at -210 ps. Closing the far columns in one cycle needs faster
repeaters at their optimal spacing and the launch registers clocked with the
slices. If that does not suffice, the spine needs a register stage of its own
and a cycle taken out elsewhere to keep the latency at 8 cycles, which is an
RTL change.

The faster repeaters, the launch registers on the slices' tree and the port
hold stage were tried (D3 to D5), and the routed top still missed by 279 ps
at SS. Its worst path held 945 ps of data against the 941 ps period: 68 ps
from clock to output, 480 ps of FIFO bypass, arbitration and link select,
120 ps of the slice's multiplexer and 275 ps of repeated wire. Since a spine
register would cost a cycle of the slice's issue pipeline, the arbitration
now runs a cycle ahead into a grant register per slice (Pipeline and
latency). Placed with the slice's placed views (T11), that gained only about
10 ps on the far columns, because the data path from the FIFO's read
pointer through its fanout, the entry multiplexer and the bypass took about
430 ps before the spine. The head of each link is therefore also loaded a
cycle ahead into a head register, so that the spine starts at a register.
The read, bypass and arbitration logic moves onto paths that stay at the
west end: from the grant and credit registers through the pops and the
FIFOs' next heads, and from the link's pins through the slice hash, into the
grant and head registers.

Routed on the final slice's views (G10, D9), the look-ahead top misses by
about 110 ps at SS on those west-end paths, and no longer on the spine
alone. The link's pins reach the select registers through the slice hash
and the round-robin pick, 521 ps of logic after the 420 ps input delay. A
port's delay counts from a top register near the mean clock arrival, and
with the 5% derates on about 635 ps of clock latency and no common path
credit a port path loses about 66 ps, which is also what spreads the input
registers' hold. The pop from the credit counters crosses the west strip
into the link buffers' read multiplexer, ``egress[0]``'s output registers
were placed at their merge, 515 ps of wire from their pins, and the select
and head registers reach the far slices' pins at about -105 ps. A shorter
clock latency for the top's registers, output registers at their pins and
a pop registered a cycle ahead address these paths, and none has been
tried yet.

Flat and hierarchical timing differed by 330 ps on the worst path of D2. The
slice's views give scalar setup and hold at each input, taken at the ideal
input slew of a view without drivers. In D2 the top's last wire into
``u_slice_7/in_flit`` was unbuffered (62.9 fF, 824 ps of slew), because a
slice pin carried no slew limit, and flat timing then took 743 ps through the
slice's first cell, a hold buffer. The top's flow SDC now gives every pin the
kit's slew limit, and wires into the slices are split at 100 um.


Clocks and timing budgets
-------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
   * - ``core_clk``
     - 941 ps
     - ``func``
   * - ``ring_clk``
     - 4.0 ns, asynchronous to ``core_clk``
     - ``func``
   * - ``test_clk``
     - 10.0 ns
     - ``shift``, ``capture``

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.
The setup uncertainty is 28 ps and the hold uncertainty 8 ps. The macros have
typical-only views and get a further 10% derate, so timing figures
through them are estimates.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The functional insertion delay from the ``core_clk`` port to any flop is at
most 595 ps, to match the neighbouring crossbar.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ps)
     - Estimate
   * - top, port to slice ``core_clk`` pin
     - 380
     - about 480 um of buffered route at 0.6 ps/um (290), the group
       multiplexer pair (60), the root buffer (30)
   * - slice, pin to flop
     - 215
     - four buffer levels and a clock gate over about 230 um
   * - margin
     - 0
     -

The larger die of the first synthesis used up the margin. The route in the
top grew from about 410 um to about 480 um, so the slice tree must stay
within 215 ps, and the cap is checked on the routed layout.

The clock enters at the centre of the south edge and runs north to the spine
centre, where the group multiplexers sit and the tree branches to the eight
slice pins and the top's registers.

The first full pass missed this budget. The slice's tree takes 270 ps at SS
(its 60 clock gates add a level to a third of the flops), and the placer put
the group multiplexers beside the clock pin at the south edge, so the top's
register tree grew from there over the whole die (626 ps before balancing).
Balanced against the slices, the top's registers and the slices' flops arrive
at about 750 ps.

The tree as built (K11, placement parasitics at SS) starts from a trunk of
three SLVT buffers from the south edge to the spine centre, where the delay
line and the mode multiplexers now sit. Each group's multiplexer drives a
feed of its own along the spine to its column, and the top's registers hang
on group 0's multiplexer behind a short delay chain:

.. list-table::
   :header-rows: 1

   * - Point
     - Arrival (ps)
   * - group multiplexer outputs
     - about 145
   * - slice ``core_clk`` pins, four groups
     - 356.6 to 364.6
   * - slices' flops (pins plus the routed slice's 248.9 ps)
     - 605.5
   * - leaves of the top's registers (5th to 95th percentile)
     - 600.8 to 619.3

The far groups' feeds set the slice pins' arrival, and the central groups
wait for them behind about 100 ps of delay. The slices' flops therefore sit
about 10.5 ps beyond the limit. A faster feed for the far columns (a wider
buffer or a wider wire on M7) is the next step. The ring clock multiplexer
takes group 0's clock in scan mode. Its input hangs on the group 0 net whose
arrival puts the top's ring registers at the top registers' mean, since the
tree builder would otherwise balance it as a sink of its own (K9 put 460 ps
of delay there, and the tree step has removed it since K10).

Skew is at most 100 ps over the whole design in ``func`` and within each group
in ``shift``. We split it as 30 ps between the eight slice pins, 50 ps inside a
slice and 20 ps of margin. The top's registers are balanced into the same
window. The two slices of a group sit at mirror positions across the spine,
which keeps their pins matched in shift. The sign-off command counts only a
level's own registers, so ``make own-clocks`` measures insertion and skew to
all flops at each corner and mode.

Add-and-forward loop
~~~~~~~~~~~~~~~~~~~~

The loop on a partial-sum row must close in one cycle behind the regfile read.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 941
   * - setup uncertainty
     - -28
   * - regfile clock to output, 218 with 10% derate
     - -240
   * - forward select
     - -35
   * - 32-bit parallel-prefix add with saturation
     - -300
   * - regfile write setup, 50 with 10% derate
     - -55
   * - 5% OCV on the path's cells
     - -30
   * - wires to and from the macro pins
     - -50
   * - slack
     - 203

The macro figures are estimates from typical-only views.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. The budgets
of the top are locked, and those of the slice are ours.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Input delay
     - Output delay
     - Mode
   * - top
     - ``ingress_*``
     - 420 ps
     - 420 ps
     - ``func``
   * - top
     - ``egress_*``
     - 380 ps
     - 380 ps
     - ``func``
   * - top
     - ``ring_*``
     - 2.0 ns
     - 2.0 ns
     - ``func``
   * - top
     - ``scan_*``
     - 4.0 ns
     - 4.0 ns
     - ``shift``
   * - slice
     - ``in_valid``, ``in_flit``, ``in_scale``
     - 620 ps
     -
     - ``func``
   * - slice
     - ``out_credit``
     - 500 ps
     -
     - ``func``
   * - slice
     - ``in_credit``, ``out_valid``, ``out_flit``
     -
     - 500 ps
     - ``func``
   * - slice
     - ``ring_*``
     - 2.0 ns
     - 2.0 ns
     - ``func``
   * - slice
     - ``scan_*``
     - 4.0 ns
     - 4.0 ns
     - ``shift``

The input budget of the slice comes from the edge-2 path. From a FIFO head
register at the west end, the select travels through the bypass multiplexer,
the arbiter with its credit test, about 575 um of spine to column 3 and the
4:1 data multiplexer. At SS that is about 45 + 30 + 120 + 350 + 40 ps, plus 5%
OCV, or 615 ps, which fits in the 620 ps given to the top with little to
spare. The slice keeps 293 ps (941 - 28 - 620) from its pin to the port
register. Only the data multiplexers sit at the slices, so the grant does not
cross the spine and the FIFO pop stays local to the west end.

``in_credit`` travels the same 575 um back to the west end, about 350 ps,
which fits in the 500 ps given to the top. ``out_flit``, ``out_valid`` and
``out_credit`` run only to the merge in front of the column.

Drivers and loads
~~~~~~~~~~~~~~~~~

All inputs, clocks included, are driven by a BUFx4 of the LVT library in the
constraints of both levels, and all outputs have a 10 fF load. That is the
input flop of the partner and about 50 um of route at 0.17 fF/um. At the slice
boundary the top places a buffer within a few microns of each slice pin, so
the same figures hold there.

Threshold voltages
~~~~~~~~~~~~~~~~~~

SLVT is at most 25% of cells, and LVT is unrestricted. Flops and the clock
tree use LVT.


Power
-----

For IR analysis each two-port regfile counts 4 mW and each single-port SRAM
6 mW when active, and each macro 0.2 mW in shift. These are estimates.

.. list-table::
   :header-rows: 1

   * - Mode
     - Per slice
     - Eight slices
   * - ``func``
     - 4 x 4 + 2 x 6 = 28 mW
     - 224 mW
   * - ``shift``
     - 6 x 0.2 = 1.2 mW
     - 9.6 mW

The rest of the power comes from the workload run on the final netlist, which
``make signoff`` reports per level.

Static IR drop must stay within 3% per rail at 1.25 times the power of the
worse of two workloads, all slices accumulating and requantizing random data,
and random-pattern shift. The drops of the two levels add, so we share the
limit out at 1x power as 0.6% to the slice and 1.8% to the top. Static drop
scales with current, so (0.6 + 1.8) x 1.25 = 3.0%. At the typical 0.7 V that
is 4.2 mV and 12.6 mV at 1x. The sign-off command judges the functional
workload, and ``make own-ir`` runs the same analysis at 1.25 x power with
the activity of the scan shift simulation too.

Sign-off gives the die 649.2 mW at 1x in top run S4, of which the eight
slices draw 624.6 mW (78.07 mW each) and the top's own cells 24.6 mW. At
1.25 x that is 811 mW, or 1.16 A at 0.7 V, which is 19.3 mA for each of the
60 bumps of a rail.

Slice grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of a rail (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12
     - 2.16
     - straps, dropped onto the M4 supply bars of the SRAMs
   * - M6
     - 0.288
     - 5.4
     - straps, the slice's supply pins

The pitch of the M5 straps is set by the regfiles. Each regfile's M4 supply
bars are 8.36 um long. At a pitch of 5.4 um a bar met only one M5 strap of
each rail, and the regfiles dropped 1.18% in slice run S2 against the slice's
0.6%. At 2.16 um a bar meets about four. The drop of this grid has not yet
been measured, because the sign-off IR check needs a routed database. On a
placed one it stops with ``extraction found no routed net``.

Top grid
~~~~~~~~

Bumps stand at a 50 um pitch over the whole die in a checkerboard, so the
four nearest neighbours of a VDD bump are VSS bumps and the bumps of one rail
are 71 um apart on the diagonals. The array is centred on the die. On the die
of 751.68 x 413.64 um that is 15 columns (x 25.84 to 725.84 um) of 8 bumps
(y 31.82 to 381.82 um), 120 bumps and 60 a rail. The power grid stage prints
the array on its ``bumps:`` line.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of a rail (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails of the spine, channels and ends
   * - M5, M6
     - 0.12, 0.288
     - 5.4
     - straps of the spine, channels and ends, as in the slice
   * - M7
     - 0.544
     - 2.7
     - straps over the whole die, landing on the slices' M6 pins
   * - M8, M9
     - 1.9
     - 6.0
     - mesh of both rails, M9 straps the top's supply pins

The M8 and M9 straps are 1.9 um wide, under the 2 um maximum width of the
PDK, and the straps of both rails cover two thirds of each layer. Every 16 um
bump pad therefore lies on two or three M9 straps of its rail wherever it
stands. M8 and M9 carry nothing else. The M7 straps take 40% of the layer,
and 60% of its tracks is left for the top's routes over the slices.

The sign-off IR analysis is fed at five points along each M9 strap of the
bump's rail under each pad. The power grid stage writes the points from the
straps themselves, and ``make signoff-sources`` copies them into the sign-off
configuration.

The slices draw their current through the M7 straps, and their pins are the
worst points of the top grid. We sized the grid with the own IR check at
placement (top placement T8, 1.25 x the own power table, 515 mW in the
solver). The grid of run S4 had its bumps in alternate columns of VDD and
VSS, M7 straps of a rail every 10.8 um, M8 straps 1.6 um wide at 20 um and M9
straps under the bump columns only. On the final layout D2, which S4 signed
off, the top dropped 7.09% at 1.25 x (own-check run O3). The steps from there
are below, all with the bumps in a checkerboard. The top's share at 1.25 x is
2.25%, or 15.8 mV.

.. list-table::
   :header-rows: 1

   * - M7 pitch of a rail (um)
     - M8 and M9
     - Worst VDD drop at 1.25 x (mV)
     - Of 0.7 V
   * - 10.8
     - 1.6 um, half cover
     - 18.7
     - 2.7%
   * - 5.4
     - 1.6 um, half cover
     - 14.2
     - 2.0%
   * - 10.8
     - 2.0 um, two thirds cover
     - 15.9
     - 2.3%
   * - 5.4
     - 2.0 um, two thirds cover
     - 11.8
     - 1.7%
   * - 2.7
     - two thirds cover
     - 8.5
     - 1.2%

In the first of these grids the top's own cells dropped at most 5.0 mV. The
grid as built is the last row, with M8 and M9 straps of 1.9 um. Scaled to
the sign-off power at 1x, its 8.5 mV is about 10.7 mV (1.5%), against the
top's 1.8%. The sign-off IR figure of this grid has not yet been measured.

The top's M5 straps run up to the edges of the slices with no halo, so that
the VSS rail of the row next to each slice meets them inside the spine. With
a halo of 1.08 um the straps stopped above that rail, which then dropped
93.5 mV in run S4.


Verification plan
-----------------

The self-checking testbench drives only the top's ports and runs under
Verilator. Each run is named by its plusargs, prints ``BENCH PASS`` last when
it passes, and has a watchdog. ``make bench`` builds the testbench once and
runs all of them, and together they should stay under 40 seconds. The
stimulus and expected results of each run are generated by the reference
model into ``tests/cases/`` (``make cases``). Runs in which several links meet
at one slice use data whose result does not depend on the order (a minimum
exponent at or above the scale of all contributions, and sums that E4M3
represents exactly), and legal traffic follows the open-block rule.

In every run the ingress senders fail the run on a credit that arrives within
2 cycles of the release of ``core_rst_n`` or that would take them above the
FIFO depth, and the scoreboard checks every result and the counters.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``test=workload``
     - MXFP8 traffic on all slices in groups of four contributors,
       interleaved so that completions average one per 8 cycles, with some
       all-zero blocks and a zero seed. Prints ``FIGURE
       contribution_interval_cycles`` and gives the activity for power.
   * - ``test=requant``
     - Single-contribution groups of MXFP8 and top-k blocks. Prints ``FIGURE
       requant_interval_cycles``. The completion burst stalls last
       contributions at issue with exact results, and a block that completes
       several times in a row meets the residual interlock.
   * - ``test=mixed``
     - Random MXFP8 and top-k traffic with gaps and late tails, slot reuse
       after a partial top-k first contribution, first contributions to one
       block and beats to one row on adjacent cycles, zero and small first
       contributions against the minimum exponent, duplicate indices,
       protocol errors and disabled groups, a late tail on one link while
       two other links wait for the same slice, and top-k pairs whose
       largest exponent lies between 1 and 7 in every pair position of every
       link, so that the scale clamps at 0.
   * - ``test=overflow``
     - NaN, scale 255 and infinite BF16 inputs, alignment past 2^31, sums
       saturating both ways, the new scale clamped at 254 and at 0, elements
       at 448, residuals at the largest finite BF16, residual overflow on
       read-back, and the overflow counter.
   * - ``test=credits``
     - Slow random egress credit return, random ingress gaps, order-free
       blocks from every link to two slices, four MXFP8 blocks in a row from
       all four links to each slice, and a core reset after which the
       downstream gives three credits per link and exactly three flits leave.
       The downstream then holds its credits until both slices of every
       column have results waiting and returns one credit at a time, and the
       packets on each link must alternate, slice n first.
   * - ``test=groups``
     - A different number of completions in each group of slice 0 with one
       group's counter wrapping, one block completing six times in a row,
       every group enabled and then disabled on every slice, exact sums of
       small integers in every lane of every slice that show each carry of
       the lane adder, and on every slice a table
       filled with one slot per group, where each group's last contribution
       must let that group open again at once while the next group's first
       contribution still counts as a share drop.
   * - ``test=table``
     - A full table on one slice while the others keep going, a group over
       its share, the free-group command, and all links opening one group's
       blocks in a common order within its share with no drop and no
       deadlock, and 32 blocks of three contributions open at once on one
       slice, so that every slot counts past one.
   * - ``test=ring``
     - Snapshot reads before the first snapshot, ``SCRATCH`` of every node by
       hop, broadcast, unknown and write-only addresses, a hop beyond the
       ring, a response frame, a write and a broadcast inside the handshake,
       counters that tell the hops apart, and an expected count changed with
       blocks in flight.
   * - ``test=bist``
     - BIST on all slices with done set and no fail, a second start during
       the run, a block left open at the start, and traffic after BIST.
   * - ``test=resets``
     - Runs from random start values (``verilator+rand+reset+2``,
       ``verilator+seed+11``). Each reset alone in mid-traffic with an access
       in the first cycle after it ends, a core reset during residual
       write-back, ring words lost only on ring reset, both resets at their
       minimum length with an ingress flit at the first credit, and a core
       reset with egress credits withheld. Two further sections follow in
       the same run:

       * Back-to-back snapshot reads of ``CNT_CONTRIB`` at slice 1 and of
         ``CNT_INGRESS[0]`` at the top with a core reset of 60 ring cycles
         among them, its fall moved in quarter ring cycles over three ring
         cycles. Each response must be 0 with E set or the pre-reset
         snapshot with E clear, and at each node some reads with E clear
         must have their data word within 4 ring cycles of the fall.
       * Scan mode entered with every clock stopped, 400 test clock cycles
         with ``scan_en`` low in one of 97 and random ``scan_in``, ingress,
         egress credit and ring inputs, then both resets at their minimum
         length and checked traffic and counters. No assertion may fire.
   * - ``test=handshake``
     - Core, ring and both resets at their minimum length in each cycle of a
       ring-to-core transfer, each followed by a ring-side and a core-side
       access, and traffic afterwards.
   * - ``test=scan``
     - Scan mode entered through ``test_clock_control`` with all clocks low,
       capture with traffic whose residuals return through the SRAM
       wrappers' bypass register, changes between shift and capture, both
       resets pulsed during shift, and ring words through the 11-cycle path
       in scan mode. Catches the mutants of the bypass register and of the
       delay line's taps. The kit's delay cells have no delay in the RTL, so
       the tap step is seen only in the netlist scan test.

Each counterexample of the Murphi models is covered by one of these runs, as
listed in Protocol and pipeline models.

Further checks of the project are make targets. Those marked planned do not
exist yet, and no figure in the documents comes from them. Other figures of
the existing targets are kept in the run records.

.. list-table::
   :header-rows: 1
   :widths: 28 58 14

   * - Target
     - Checks
     - Status
   * - ``make bench``
     - all bench runs on the RTL
     -
   * - ``make latency``
     - each flit's last partial-sum write within the latency limit, probing
       inside the design
     -
   * - ``make latency_limit_check``
     - the latency test fails with the limit lowered to 7
     -
   * - ``make -f tb/formal/formal.mk lookahead-proof``
     - the steering's grant register equals the arbitration of the current
       heads, pointer and lock, and each head register the head of its input
       register and buffer, after a core reset, by k-induction (SBY)
     -
   * - ``make -f tb/formal/formal.mk lookahead-mutants``
     - each look-ahead fault of the mutant list gives a counterexample
       within 20 cycles of reset
     -
   * - ``make -f tb/west_end.mk west-end``
     - the west end (four ingress ports, the steering and the slice
       multiplexers) against a reference model of the arbitration rule, on
       four seeds of about a million cycles each
     -
   * - ``make -f tb/west_end.mk west-end-mutants``
     - each fault of the arbitration rule in the mutant list fails the
       west-end testbench
     -
   * - ``make model``
     - both Murphi models, outside CI
     -
   * - ``make model-faults``
     - each model variant with one rule switched off fails with its message
     -
   * - ``make synth-slice``, ``make synth-top``
     - synthesis of each level, with cells, flops, area and SLVT share
     -
   * - ``make place-slice``, ``make place-top``
     - floorplan, power grid and placement of each level
     -
   * - ``make check-floorplan``, ``make check-floorplan-top``
     - utilisation, keep-outs, hold room, pin sides, macro orientation,
       chain length and balance, routing layers
     -
   * - ``make check-floorplan-bad``
     - the floorplan check rejects a damaged slice floorplan
     -
   * - ``make route-top``
     - global-route congestion of the top, spine track use
     - in the stage log
   * - ``make own-clocks``
     - insertion, skew and stagger spacing at the flops at each corner and
       mode, flat across both levels
     - run on the routed top D2 with the slice E2 (O3)
   * - ``make own-vt-share``
     - SLVT share of each level and of the die
     - written, run on the placed levels
   * - ``make netlist-scan-slice``, ``make netlist-scan-top``
     - scan shift through all chains on the final netlists, across shift and
       capture changes, with ``scan_en`` asserted in every shift cycle
     - passes on the final netlists of E2 and of D2 with E2
   * - ``make netlist-four-state-slice``, ``make netlist-four-state-top``
     - four-state simulation (Icarus) in which no control output is unknown
       after reset
     - passes on the final netlists of E2 and of D2 with E2
   * - ``make own-ir``
     - static IR at 1.25 x the worse of the functional and shift workloads
     - run on D2 and E2 (O4), misses 3%
   * - ``make own-flat-timing``
     - flat timing across the hierarchy
     - run on D2 with E2 (O3), misses
   * - ``make signoff``
     - all levels from a clean checkout to GDS, the sign-off command and all
       the checks above
     - the slice's last runs are S2 and S3, the top's S4
