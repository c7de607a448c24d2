Design review
=============

The plan was reviewed twice against the requirements before design work, each
time by working concrete cases through it and recomputing its budgets. The
first review gave R1 to R11 and the second S1 to S5. The fixes are in the
specification, and each row names the bench run (by its plusargs), the make
target or the model counterexample that covers it. The counterexamples are
listed under Counterexamples in Protocol and pipeline models. Targets marked
planned do not exist yet. Cases that held when checked are listed at the end.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A slot freed by a last contribution is reused by a block whose first
       contribution is top-k with pairs only in beat 0, so a single fresh flag
       per slot clears and the next contribution adds the old block's sums in
       the other three rows.
     - high
     - One fresh bit per row, cleared by that row's first write. The block
       exponent travels with the last beats into the requantizer buffer.
     - ``make model-faults`` (``fresh_per_slot``), ``test=mixed``
   * - R2
     - Two top-k first contributions to one new block arrive on adjacent
       cycles, the second is looked up before the first allocation lands, and
       both allocate slots that never complete.
     - high
     - Lookup, allocation and count update in one issue stage.
     - ``make model-faults`` (``late_tracker_update``), ``test=mixed``
   * - R3
     - A first contribution that finds the table full stalls at the queue
       head in front of the last contributions that would free slots, and
       through the shared links all slices stop.
     - high
     - Drop with credit returned and counted, instead of a stall. The sender
       rule became group shares under S1.
     - ``make model`` (message model), ``test=table``
   * - R4
     - With the first write at cycle 7 a top-k flit's fourth beat lands at
       cycle 10, past the 8-cycle limit, and a spine register would add one
       more.
     - high
     - Five register edges to the first write, the adder writing the regfile
       directly and no register on the spine. Latency counts to the last beat
       that holds the flit's data.
     - ``make latency``
   * - R5
     - Rank-ordered traffic in groups of two completes a block every 4 cycles
       against a drain of one per 8, so the buffer fills and the slice runs at
       two thirds of its rate, which the plan said could not happen.
     - medium
     - The claim is corrected. Full rate holds while completions average one
       per 8 cycles, and bursts stall last contributions at issue.
     - ``test=workload``, ``test=requant``
   * - R6
     - A ring write lowers a group's expected count below the count of a
       block in flight, so the block completes twice or never.
     - medium
     - The expected count is copied into the slot at allocation, and an update
       applies only to later blocks.
     - ``test=ring``
   * - R7
     - ``scan_en`` changes while tap 0 is low and tap 3 still high, so the
       group 3 multiplexer gives slices 3 and 7 an extra or runt edge, which
       constant case analysis in sign-off cannot show.
     - high
     - The tap select is ``scan_en`` registered on the falling edge of tap 3,
       and ``scan_en`` is timed against that register.
     - the netlist scan test with the staggered taps
       (``make netlist-scan-top``) and shift and capture timing in
       ``make signoff``
   * - R8
     - The first completion after power-up reads residual rows that had not been
       written, and a core reset during write-back leaves a residual half old
       and half new.
     - high
     - A residual-valid bit per block, cleared by core reset and set by the
       fourth write. Core reset discards error feedback.
     - ``test=resets``, ``make netlist-four-state-slice``, ``make netlist-four-state-top``
   * - R9
     - Taps 200 ps apart with 100 ps of spread per group leave only 100 ps
       between groups, and the delay cells slow 1.8 times from FF to SS, not
       1.65.
     - high
     - Spacing is measured at the flops, latest of one group to earliest of
       the next, at FF and SS with OCV. The tap step is derived from it.
       Liberty gives about 2.2 for the HB4xp67 line that was built.
     - ``make own-clocks``
   * - R10
     - With the merges at the east end a 50 um spine carries about 1,350 wires
       between columns 2 and 3, 74% of its M4 and M6 tracks.
     - medium
     - A merge in front of each column, so only merged links run east, and a
       70 um spine. The broadcast buses take M6 first.
     - ``make route-top`` (planned)
   * - R11
     - A 130 um slice puts the planned cells and macros at 50.4%, outside the
       utilisation window.
     - medium
     - The side is derived from the synthesized area. The first synthesis
       gives a 154.4 um core at 54%.
     - ``make check-floorplan``
   * - S1
     - Two contributors of a group start on different blocks of one slice.
       The first fills the table, the second's first contributions are all
       dropped, and each then counts 32 open blocks that the other never
       sends, so both wait forever. A limit per sender does not bound a
       shared table.
     - high
     - A slot share per group in the group table. Contributors open a group's
       blocks in one common order within its share, and the slice drops and
       counts a first contribution over the share.
     - ``make model``, ``make model-faults`` (``no_sender_rule``,
       ``repeat_open_block``), ``test=table``, ``test=groups``
   * - S2
     - An all-zero first contribution with scale 2^-127 fixes the block
       exponent so low that later contributions saturate, and the
       reference model repeats the error.
     - high
     - A minimum exponent per group, and the block exponent is the larger of
       it and the first contribution's scale.
     - ``test=mixed``
   * - S3
     - An MXFP8 head issues before its tail has arrived, and beats 2 and 3
       then add stale data, since nothing stalls after issue.
     - high
     - An MXFP8 contribution issues only with its tail in the slice. Both
       flits then take 8 cycles.
     - ``make model-faults`` (``mxfp8_tail_late``), ``test=mixed``,
       ``test=credits``, ``make latency``
   * - S4
     - A core reset in mid-traffic clears a FIFO that holds two flits, so
       either the sender keeps two stale credits and the link hangs, or new
       credits on top of them overflow the FIFO. Egress has the same fault.
     - high
     - Core reset clears both ends of each link. Senders start at zero
       credits, and a receiver issues its full count after its reset ends.
       The partners leave reset within a bound after the engine.
     - ``test=resets``, ``test=credits``, ``make model-faults``
       (``reset_release_skew``)
   * - S5
     - For column 3 the arbiter's grant must cross about 490 um of spine and
       return to pop the FIFO in one cycle, which takes about 590 ps of wire
       alone.
     - high
     - Arbiters and credit counters at the west end beside the FIFOs. The
       select travels with the data, and only the data multiplexers sit at
       the slices.
     - ``test=credits`` (four links into slice 7 at the full rate),
       ``make place-top``, ``make signoff`` (timing, planned)

Checked and found to hold: flit and row widths, the add-and-forward loop at SS
with about 200 ps of slack, the IR split of 0.6% and 1.8% at 1x power, 28 mW of
SRAM power per slice, the slice pin count against its port edge, and macro pin
edges facing the logic.

Later changes
-------------

The RTL, the testbench, the models and the first synthesis changed the plan
in the points below after the reviews. Each is in the specification. Only the
last, the grant register of the steering, has had a review of its own, which
is given after the table.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Change
     - Where specified
     - Covered by
   * - A requantizer buffer entry is released when its block enters pass 2,
       and pass 2 starts are at least 8 cycles apart.
     - Completion and the stall at issue, Throughput
     - ``test=requant``, ``test=workload``
   * - An MXFP8 head leaves the slice queue when beat 2 issues.
     - Throughput
     - ``test=workload``
   * - The link partners leave reset within 2 cycles of the engine.
     - Link credits
     - ``make model-faults`` (``reset_release_skew``), all runs
   * - A contributor never reopens a block it holds open, and a core reset
       ends all reductions.
     - Open blocks and group shares
     - ``make model-faults`` (``repeat_open_block``), ``test=table``
   * - The first synthesis more than doubles the slice, which grows the
       slice to 157.1 um and the die to about 704 x 390 um, and uses up the
       clock insertion margin.
     - Levels and units, Floorplan, Insertion and skew
     - ``make synth-slice``, ``make check-floorplan``
   * - 29 scan chains per slice and 20 in the top, 23 since the
       steering's look-ahead registers.
     - Test modes and scan
     - ``make check-floorplan``
   * - Each slice's grant is a register loaded a cycle ahead from the next
       cycle's heads, pointer and lock, and each link's head is a register
       loaded a cycle ahead from its buffer, input register or pins, which
       takes the arbitration and the buffer's read logic off the spine path
       that missed setup by 279 ps at SS on the routed top D5.
     - Pipeline and latency, Spine transport
     - ``lookahead-proof``, ``lookahead-mutants``, ``west-end``,
       ``west-end-mutants``, ``make bench``, ``make latency``

Review of the grant register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The review covered the grant register, before the head register was added.
It was given the requirements and the changed plan, wrote the
west-end testbench with a reference model of the arbitration rule from them,
and hunted faults with mutated copies of the RTL. It found no fault. The real
RTL passed 24 seeds of about a million compared cycles each.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault hunted
     - Caught by
   * - a push into the entry that becomes the next head, compared with the
       wrong pointer, or forwarded when the buffer already holds the next head
     - testbench and the look-ahead check, the proof
   * - a pop that empties the buffer, a pop of the bypassed input register
       while a new flit arrives
     - testbench and the look-ahead check, the proof
   * - a tail arriving in the bypass, hashed instead of keeping its head's
       slice
     - testbench and the look-ahead check, the proof
   * - the next head's slice taken from the current head, the next request
       ignoring the slice
     - testbench and the look-ahead check
   * - the pick made with the lock or pointer before this cycle's send
     - testbench and the look-ahead check, the proof
   * - the pointer or the lock moved on a grant without a send, a send
       without a credit, a stale lock link, a lock dropped while a late tail
       is awaited, lock or pointer kept through reset, the rule reduced to
       lowest request first, a locked slice granted before its tail arrives
     - testbench only (``west-end-mutants``)

Three mutants survived, and each is equivalent. Moving the pointer on a
locked send sets it to the link that set it at the head's send. The grant's
own reset, the look-ahead valid held low in reset and the look-ahead target
held at zero in reset each cover the others, and with all three removed a
wrong grant lasts one cycle in which every slice credit counter is still
zero, so only the look-ahead check sees it.

The look-ahead check in ``ingress_steering`` shares the rule and the state
with the design, so it shows only that the grant register matches the
combinational arbitration. Faults in the rule itself are caught by the
west-end testbench alone. The testbench sends only legal traffic, and it
compares flit and scale only while a slice's valid is high. Timing of the two
new paths into the grant register is judged in the flow, not here. The head
register came after the review. The proof covers it, with two mutants of its
own, and the west-end testbench, which compares each slice's flit and scale,
passes with it, but it has had no review of its own.
