Protocol and pipeline models
============================

Two Murphi models check the slice protocol before the tracker and
accumulator RTL is final. The message model follows contributions from the
senders over the link credits, the steering and the slice queue into the slot
table, the requantizer and back to the senders as results. The pipeline model
follows the accumulator cycle by cycle, from the issue stage through stages R
and A into the regfile or the requantizer buffer. ``make model`` builds both
with rumur, compiles the verifiers with ``gcc -O2 -mcx16`` on two threads and
fails on any error, deadlock or unreached cover. It is not part of CI.

Both models are cut to the smallest size at which requests still collide.
Idle fields (empty queue entries, free slots, idle stages) are undefined, so
that states differing only in stale contents are not counted twice.

Message model
-------------

The model has one group with two contributors, one on each of two ingress
links, sending one contribution flit per block. Each block expects one
contribution from each contributor. The checks are:

- ownership: a block address holds at most one slot, and a slot only counts
  contributions of the block instance that allocated it
- data: at completion every contributor has been counted exactly once, and
  a residual row is never written while its block's earlier requantization is
  still in flight
- order: results leave the slice in the order in which the last
  contributions issued
- credits: no flit reaches a full FIFO or queue, no counter exceeds the
  receiver's depth, and once both ends are out of reset every credit is
  either at the sender, on its way back or held by a flit
- deadlock: a state with no enabled transition is an error, and the finished
  reduction has its own idle transition so that it is not counted as one

A message that its receiver does not expect (a result for a block that is not
open, a second result for one block, a flit to a port in reset) is an error.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Contributors (links)
     - 2
     - up to 4 links, any number of contributors
   * - Groups
     - 1
     - 32
   * - Slots, group share
     - 3, 3
     - 32, software sets the shares
   * - Block addresses, common order
     - 3 addresses, two rounds (6 positions)
     - 128 per slice
   * - Ingress FIFO, slice queue
     - 2, 2
     - 4, 4
   * - Requantizer buffer, packer
     - 2 blocks, 1 result
     - 2 blocks, 1 result
   * - Core resets
     - power-up, plus one at any point
     - any

Each core reset clears every register of the engine and the sender ends of
both link types. The four reset ends (two crossbar senders, the top, the
slice) then leave reset in any order. The top issues its FIFO depth on each
ingress link and the slice its queue depth to the top.

The steering picks any link with a head and a slice credit. Round robin is
one of these choices, so the model covers it. The requantizer reads the next
block's residual while the previous one waits to write, as the single-port
schedule allows, and waits instead when both are the same block.

Left out:

- MXFP8 packets (two flits) and the selector hold until the tail, which the
  pipeline model covers at issue
- egress credits, the egress merge and the downstream
- ring commands (free group, group-table writes), BIST and the protocol-error
  drops of bad flits
- a second group competing for the table. The share argument of the
  specification covers it, and with one group the share check and the
  full-table check are reached separately only in the variants.
- the early release of a requantizer buffer entry. The model holds an entry
  until its residual rows are written and interlocks between entries, while
  the design releases the entry when the block enters pass 2 and keeps the
  interlock on the block through the later stages. ``test=requant`` covers
  that case.

Pipeline model
--------------

One rule firing is one clock edge. Its parameters are the inputs of that
cycle: a new queue head (block, top-k row mask or MXFP8, tail present or not),
the arrival of a missing tail, and the requantizer releasing its oldest
entry. The requantizer drains at any rate, which covers the 8-cycle residual
schedule. The data are symbolic. A contribution adds 1 to each row in which
it holds data, and sums are kept modulo 4, so that a stale, lost or doubled
contribution changes the sum. The tracker keeps for each slot the sum that
every row should have reached. A beat of a last contribution carries its
row's final sum into stage A, where the datapath result must equal it.

The model contains, as the specification states them:

- issue with lookup, allocation and count update in one stage, the MXFP8
  wait for the tail, top-k beats only for rows with a pair, and all beats for
  a last contribution
- stage R capturing the read, ``fwd`` (row written at this edge by the beat
  in A) and ``fresh`` (row's fresh bit before the edge, and not ``fwd``)
- stage A selecting ``fwd ? copy : fresh ? 0 : rdata``, adding, and writing
  the regfile and the copy register, or handing the beat to the requantizer
  buffer
- per-row fresh bits set at allocation and cleared by the row's write
- slot reuse at the edge after a last contribution issues
- the stall at issue while the requantizer buffer is full, which is the only
  stall, and the copy-register path, which is the only bypass

At allocation the slot's regfile rows become undefined. Reading one of them
through ``rdata`` before the block has written it is an error, whatever the
row held.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Slots
     - 2
     - 32
   * - Rows (beats) per slot
     - 2
     - 4
   * - Blocks
     - 2
     - 128
   * - Expected contributions
     - 3
     - 1 to 64
   * - Requantizer buffer
     - 2
     - 2

Three expected contributions are the fewest at which two non-last
contributions of one block can meet on one row. Two rows per slot keep the
case of a first contribution that leaves a row fresh. Left out are drops,
the free-group command, BIST, numerics and saturation, and the decoder
timing (the decoder is taken as part of stages R and A).

Covers check that the model reaches the cases of the first review: slot
reuse at the edge after a last contribution (R1), back-to-back first
contributions to one block (R2), forwarding between beats to one row, a later
contribution reading a row its first contribution left fresh, and the stall
for requantizer room.

Decisions
---------

Writing the models settled these points, and the specification states them:

- A core reset ends a reduction. Contributors forget their open blocks and
  start again, because no result of a block open at the reset will come.
  Without this the sender rule holds them forever.
- A fresh bit is never set and cleared at one edge. The last contribution
  of the old owner issues after all its other beats, and its own beats do not
  write, so no old write is left when the slot is allocated again. The model
  asserts it.
- The copy register is read only in the cycle after its load, since ``fwd``
  is captured at the edge of that write.
- A regfile read and write of one row at one edge returns the old data. The
  forwarding select covers exactly this case.
- The residual interlock never engages under the sender rule. A result
  leaves only after its residual rows are written, and a contributor reopens
  a block only after its result. The interlock stays as protection against
  senders that break the rule.
- Result order is kept by construction, because the requantizer buffer is a
  FIFO and residual writes are served in buffer order.

Results
-------

The results were measured with ``make model`` on two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - message
     - 1,322,972
     - 7,859,626
     - 20 s
     - no error, no deadlock, every cover reached
   * - pipeline
     - 436,733
     - 3,586,539
     - 42 s (with the liveness check)
     - no error, every cover reached

Counterexamples
---------------

``make model-faults`` builds one variant per rule of the design with that rule
switched off, and passes only if each fails with its expected message. The
traces below count edges (pipeline) or steps (messages) from the end of
reset. The last column gives the bench run that covers the same case.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Variant
     - Trace
     - Bench run
   * - ``no_sender_rule`` (each sender may open 2 blocks in any order, no
       share check, 2 slots, 4 blocks)
     - Contributor 1 opens blocks 3 and 0 and contributor 0 opens blocks 1
       and 0. The slice allocates block 1 to slot 0 and block 3 to slot 1,
       which fills the table. Both contributions to block 0 are dropped and
       their credits returned. Each contributor now holds its limit of open
       blocks, and each of blocks 1 and 3 waits for the other contributor.
       Deadlock.
     - ``test=table``: a full table shows the drops in ``CNT_TABLE_FULL``,
       and all links opening one group's blocks in a common order within the
       share complete with no drop. ``test=groups``: every group is held to
       its share on slice 0.
   * - ``reset_release_skew`` (credits may reach a sender still in reset)
     - After reset the top leaves reset first and issues 2 credits on link
       0. One reaches crossbar sender 0 while that sender is still in reset
       and is lost. The sender leaves reset with 1 of 2 credits, and the
       conservation check fails. If every pulse arrives early the link hangs.
     - Every run, most often ``test=resets`` and ``test=handshake``: the
       bench's senders leave reset with the pin and fail on a credit within
       2 cycles of it. A sender released late is not in the bench.
   * - ``repeat_open_block`` (2 addresses in a 6-position order, share 3)
     - Contributor 0 opens positions 0, 1 and 2, that is block 0, block 1
       and block 0 of the next round, which the share allows. Position 2 hits
       the slot of round 1, and block 0 completes with two contributions of
       contributor 0 and none of contributor 1.
     - ``test=table``: one link sends two contributions to an open block of
       slice 0, which completes without the other link, and the other link's
       contribution then opens a new block. The traffic of every other case
       keeps to the rule.
   * - ``no_forward``
     - Edge 2: contribution 1 of block 0 (row 0 only) allocates slot 0.
       Edge 3: contribution 2 (rows 0 and 1) issues. Edge 4: contribution 1
       writes row 0 while contribution 2 reads it and gets the old contents,
       with the fresh bit still set, so it adds to 0. At edge 7 the last
       contribution's row 0 sum is 2 instead of 3.
     - ``test=mixed``: one-row top-k contributions to one row on adjacent
       cycles, then a full one.
   * - ``fresh_per_slot`` (R1)
     - Edge 2: contribution 1 of block 0 (row 0 only) allocates slot 0.
       Edge 3: contribution 2 (rows 0 and 1) issues. Edge 4: row 0 is
       written and clears the slot's single fresh flag. Edge 5: row 1 of
       contribution 2 is read although block 0 never wrote it.
     - ``test=mixed``: slot reuse after a block whose first contribution is
       top-k with pairs in beat 0 only.
   * - ``late_tracker_update`` (R2)
     - Edge 2: a top-k first contribution to block 0 allocates slot 0.
       Edge 3: the next top-k contribution to block 0 does not see that
       allocation and allocates slot 1, so block 0 holds two slots.
     - ``test=mixed``: first contributions to one block on adjacent cycles.
   * - ``mxfp8_tail_late`` (issue without the tail)
     - An MXFP8 last contribution issues with only its head in the slice.
       Its last beat takes elements that have not arrived, and the row sum
       reaching the requantizer is short of the expected one.
     - ``test=mixed`` and ``test=credits``: idle cycles between head and
       tail.

Two of these found faults of the specification rather than checking a rule
it already had, and the specification now carries both fixes:

- ``reset_release_skew``: the link credit rule did not order the release of
  the two ends. A receiver that leaves reset first and issues its credits
  loses them at a sender that is still in reset. Link credits in the
  specification now bounds the release of the partners against the
  engine's first credit pulse. Inside the engine the two registers on the
  slice credit path absorb the one-cycle skew of two synchronisers on one
  clock, which the model does not check.
- ``repeat_open_block``: the open-block rule allowed a contributor to open
  the next round of a block while it holds the current round open, when the
  common order repeats an address within share(g) positions. Open blocks and
  group shares in the specification now adds that a contributor never opens
  a block address that it already holds open.

The models in the repository keep both fixes, so that ``make model`` passes.
The credit is not delivered to a sender in reset (it waits), and the common
order in the model repeats an address only after share(g) positions.
