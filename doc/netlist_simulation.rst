Netlist simulation
==================

The sign-off command does not trace scan chains, does not run four-state
simulation and does not plant memory faults, so the project runs its own
simulations on the gate-level netlists of both levels. They are:

- a scan shift and capture run on each level, after a trace of every chain in
  the netlist,
- a four-state run of each level in Icarus, in which no control output may be
  unknown after reset,
- the testbench's BIST run on the top netlist with all eight slices and the 48
  macro models, once clean and once with a stuck bit,
- a random shift workload of each level, whose activity feeds the IR
  analysis of the shift mode.

Each is a make target of ``tb/netlist.mk``. They read the final netlists
``build/reduce_slice/6_final.v`` and ``build/allreduce_engine/6_final.v`` by
default, and ``NETLIST_SLICE`` and ``NETLIST_TOP`` name others. Results go to
``build/netsim/``, and ``build/netsim/run_times.txt`` collects the build and
run times.

.. list-table::
   :header-rows: 1

   * - Target
     - Simulator
     - Netlists
   * - ``netlist-scan-slice``
     - Verilator
     - slice
   * - ``netlist-scan-top``
     - Verilator
     - top and slice
   * - ``netlist-four-state-slice``, ``netlist-four-state-top``
     - Icarus
     - slice, top and slice
   * - ``netlist-bist``
     - Verilator
     - top and slice
   * - ``netlist-shift-workload``
     - Verilator
     - top and slice
   * - ``netlist-shift-workload-slice``
     - Verilator
     - slice
   * - ``netlist-bad``
     - both
     - damaged copies of the slice, and the slice with ``scan_en`` dropped

``netlist-sim`` runs all of them but the damaged cases. Each build already
uses ``NETSIM_JOBS`` (3) cores, so the targets are run without ``make -j``.


Cell models
-----------

The kit ships Verilog models of its RVT cells only, while the netlists use
mostly LVT and SLVT cells. The function does not depend on the threshold
flavour, so ``tb/netlist/cell_library.py`` writes one library with a renamed
copy of the kit's combinational models for each flavour.

The sequential cells (scan and plain flops, latches, clock gates) and the
delay cell come from the project's own models in ``tb/netlist/``:

- In Icarus a flop or latch switches 10 ps after its clock. Without that delay,
  a flop behind the zero-delay clock tree or a clock gate samples data that was
  launched at the same edge. Verilator evaluates clock logic before any flop
  takes its new value, and a delay would cost it one coroutine per flop, so
  there the flops have none.
- In four-state runs a clock edge from or to X leaves a flop unknown unless its
  D input equals what it holds, and a latch with an unknown enable behaves the
  same way.
- ``HB4xp67`` has a delay of 48 ps, its FF figure without wires, so the six
  cells of each stagger tap space the groups 288 ps apart. Every other cell
  has no delay.

The SRAMs are the behavioural models in ``tb/models/``, the same ones the
testbench uses on RTL.

The scan stitching gives each lockup latch and its output net the same name
(``scan_lockup_0``). Verilog gives instances and nets one name space, so
Verilator, Icarus and Yosys all reject such a netlist.
``tb/netlist/netlist_copy.py`` therefore renames those nets in a copy of each
netlist and prints a warning that names them, and every run reads the copy.


Scan chains
-----------

Tracing
~~~~~~~

``tb/netlist/scan_chains.py`` reads the netlist and follows each chain from
its ``scan_in`` bit. From a net it follows buffers and inverters (``BUF*``,
``HB*``, ``INV*``) to the next chain element, which is the SI pin of a scan
flop, the D pin of a lockup latch (``DLL*``, ``DHL*``), a ``scan_in`` pin of a
slice or a ``scan_out`` bit. From a flop the chain goes on at its QN pin, from
a latch at Q, and through a slice along that slice's own traced chain. Other
loads of a net are functional fan-out. The trace counts the inversions on the
way, one for each QN and each inverter, so it knows the polarity at every SI
pin and at ``scan_out``.

The trace fails when:

- a chain reaches no further element, or two of them,
- a chain ends on another ``scan_out`` bit than the one of its ``scan_in``,
- a scan flop is on no chain or on two,
- a slice chain is reached other than exactly once,
- the top's own chains are not the first 20 bits, or chain c of slice s is not
  on bit 20 + 29s + c,
- the SE pin of a scan flop, or the ``scan_en`` pin of a slice, is not driven
  from ``scan_en`` through buffers alone.

It prints each chain's length, inversion and lockup latches, and the flops and
latches that are on no chain. On the placed netlists these are the four
``reset_sync`` flops of each level (``DFFASRHQNx1``, no scan twin) and the tap
select flop of ``test_clock_control`` (``DFFLQNx1``).

Shift and capture
~~~~~~~~~~~~~~~~~

``tb/netlist/scan_tb.sv`` drives the level with ``scan_mode`` high and a
10 ns test clock: ``test_clk`` at the top, ``core_clk`` of the slice alone.
Inputs change 3.5 ns after the rising edge and ``scan_out`` is strobed 0.5 ns
before the next one, as the tester does. Functional inputs take random values
in every cycle. All chains shift at once. The run has three parts.

1. Flush. For 2 x 394 + 8 cycles every chain gets random bits. The bit sent
   in cycle t must be strobed in cycle t + L (L the chain's length), inverted
   if the chain inverts. This checks every chain's length and polarity.
2. Load and capture. Random bits are shifted in for the longest chain's
   length. In the next cycle ``scan_en`` falls, and 1 ns before the capture
   edge the testbench reads the D, CLK and QN pins of every scan flop by
   hierarchical reference, in chain order. Each QN must show the bit that the
   load put there. The expected capture of a flop is its D pin if its CLK pin
   rose at the capture edge, and otherwise the loaded bit, since a clock gate
   that is off holds the flop.
3. Unload. ``scan_en`` rises again and the chains are shifted out. Unload cycle
   k shows the flop at position L - 1 - k, with the polarity that the trace
   gives from that flop to ``scan_out``.

At the top, ``test_clk`` alone clocks the design and the netlist's own delay
line, tap select flop and group multiplexers make the clocks. The testbench
also watches each slice's clock pin. Each must rise exactly once in every test
clock cycle, group k (slices k and k+4) k tap steps after ``test_clk`` in
shift, and all groups with ``test_clk`` in the capture cycle. This covers the
changes between shift and capture, in which the tap select must keep every
group free of extra or runt edges.

The shift constraints drop the checks on the functional D inputs, the
clock-gate enables and the slice data inputs, because ``scan_en`` selects SI
and holds every gate open. That holds only while ``scan_en`` is high at every
shift edge, so the testbench checks it at each rising edge of ``test_clk``
outside the capture cycle, and at the top also at each rising edge of every
slice clock pin. A low or unknown ``scan_en`` fails the run, and the verdict
gives the number of shift edges checked (1,556 on the slice and 1,584 at the
top, one capture edge left out). ``netlist-scan-en-bad`` runs the scan test of the slice again with
``+scan_en_drop=100``, which drives ``scan_en`` low for the shift edge after
flush cycle 100, and passes only if the check reports that edge.
``NETSIM_SCAN_EN_LEVEL=top`` runs it on the top's build instead.


Four-state run
--------------

``tb/netlist/four_state_tb.sv`` runs a level in Icarus with ``core_clk`` at
941 ps and ``ring_clk`` at 4 ns. Every flop and memory starts unknown. Both
resets are held for 16 ns, the minimum under Resets in the specification (8
core and 4 ring cycles), and then released together. The valid inputs and
credits are low, the scan inputs are low with ``scan_mode`` and ``scan_en``
low, and the data inputs are X, which the interface allows while their valid is
low. From the release of the resets, the control outputs are checked at every
change and at every core clock edge, for 400 core cycles at the slice and 300
at the top.

The run judges the outputs that the interface document defines after reset
and leaves the others out by name, with the reason it prints.

.. list-table::
   :header-rows: 1

   * - Level
     - Judged, must be 0 or 1
     - Data, don't-care while valid is low
     - Excluded, undefined in ``func``
   * - slice
     - ``in_credit``, ``out_valid``, ``ring_out_valid``
     - ``out_flit``, ``ring_out_data``
     - ``scan_out``
   * - top
     - ``ingress_n_credit``, ``egress_n_valid`` (n = 0 to 3), ``ring_out_valid``
     - ``egress_n_flit``, ``ring_out_data``
     - ``scan_out``

The valids stay low because the inputs are idle, so no data bus is judged.
Each ``scan_out`` bit follows the last flop of its chain, which is unknown
until it is loaded, and the run prints how many bits are unknown at the end.


BIST
----

``netlist-bist`` builds the testbench ``tb/allreduce_tb.sv`` with its agents
on the top netlist, the slice netlist for all eight slices and the two SRAM
models, so all 48 macros are simulated. It runs ``test=bist`` as the RTL
testbench does and needs ``BENCH PASS``.

It then runs the same test with one stuck bit planted in one macro. The SRAM
models take these plusargs, and without ``+stuck_macro`` they behave as before.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
     - Default of the target
   * - ``+stuck_macro``
     - full path of the macro instance as ``%m`` prints it
     - ``allreduce_tb.dut.u_slice_5.residual_1.macro``
   * - ``+stuck_row``
     - row of the stuck cell
     - 37
   * - ``+stuck_bit``
     - bit of the stuck cell
     - 90
   * - ``+stuck_value``
     - value it is stuck at
     - 1

Every write to the stuck row leaves the bit at its value. The target passes
only if the model reports the fault planted in exactly one macro, the
testbench fails, and the ``STATUS`` register of the faulted slice, read over
the ring, has BIST done and the fail bit of that macro set (bit 7 for residual
bank 1). ``NETSIM_STUCK_SLICE``, ``NETSIM_STUCK_MACRO`` and the row, bit and
value variables move the fault.


Shift workload
--------------

``netlist-shift-workload`` shifts random data through all 252 chains of the
top at the 10 ns shift period of the shift constraints, with ``scan_mode``
and ``scan_en`` high and random functional inputs. After 8 cycles it dumps
300 cycles (``NETSIM_WORKLOAD_CYCLES``) to ``build/netsim/shift_workload.vcd``
under the scope ``scan_tb.dut``. ``netlist-shift-workload-slice`` does the
same on the slice alone and writes ``build/netsim/slice/shift_workload.vcd``.
The ``scan_en`` check of the scan run applies to both, and the stagger check
to the top. The verdict gives the number of variables and the size of the
VCD.

OpenSTA's ``read_vcd`` gives a pin its activity only from a variable in the
scope of the pin's instance, and never from the net on the pin. The workload
builds therefore read ``cells_traced.v``, a copy of ``cells.v`` written by
``tb/netlist/trace_ports.py``. It traces the ports of every cell and none of
the kit cells' internal wires, while the project's flop and latch templates
keep their one state wire. Each level has a traced build of the scan
testbench of its own, separate from the build that the scan run uses. The
copy is rewritten only when its content changes, because the top's traced
build takes about 50 minutes.

The own IR check reads both dumps (Own layout checks, Static IR drop). Its
power sessions refuse a dump that annotates fewer than 95% of the pins.


Rejected cases
--------------

``netlist-bad`` shows that each check turns down a damaged netlist or a
faulty test sequence. The cases in ``tests/cases/`` rewire a copy of the slice
netlist.

.. list-table::
   :header-rows: 1

   * - Case
     - Damage
     - Rejected by
   * - ``netlist_scan_broken.txt``
     - SI of one flop moved to ``scan_en``
     - the trace (chain broken, flops on no chain)
   * - ``netlist_scan_clock.txt``
     - CLK of one flop moved to the idle ``ring_clk``
     - the shift simulation (the trace passes)
   * - ``netlist_four_state_float.txt``
     - the output buffer of ``in_credit`` left without input
     - the four-state run
   * - ``+scan_en_drop=100`` (no damage)
     - ``scan_en`` low for one shift edge of the flush
     - the ``scan_en`` check of the scan run

The BIST target carries its own faulted run.


Results on the final netlists
-----------------------------

The final netlists are the slice's of its ECO E2 (``build/reduce_slice/6_final.v``)
and the top's of its detailed route D2 (``build/allreduce_engine/6_final.v``),
with the same targets and cores as below.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Build, run
   * - ``netlist-scan-slice``
     - pass: 29 chains of 386 to 387 flops, shift, load and capture through
       all of them, 5,897 flops captured, ``scan_en`` high at all 1,556
       shift edges
     - 255 s on two cores, 25 s
   * - ``netlist-scan-en-bad``
     - pass: the slice's run reports ``scan_en`` at 0 at the shift edge of
       1,015 ns and fails
     - the slice's build, 24 s
   * - ``netlist-four-state-slice``
     - pass: no control output unknown in 400 core cycles, the data buses
       known at the end, ``scan_out`` excluded with 19 of 29 bits unknown
     - 10 s, 13 s
   * - ``netlist-scan-top``
     - pass: 252 chains of 386 to 394 flops, 97,539 scan flops (7,867 in
       the top) and 9 lockup latches. 1,582 shift cycles at a step of
       384 ps and one capture cycle ran without an error, and 48,321 flops
       were captured. ``scan_en`` was high at all 1,584 shift edges of
       ``test_clk`` and at every slice clock edge.
     - 2,169 s on two cores, 1,360 s
   * - ``netlist-scan-en-bad`` with ``NETSIM_SCAN_EN_LEVEL=top``
     - pass: ``scan_en`` at 0 reported at the edge of 1,015 ns on
       ``test_clk`` and on all eight slice clocks, which the tap select has
       moved to tap 0 for that edge, and the run fails
     - the top's build, 1,355 s
   * - ``netlist-four-state-top``
     - pass: no control output unknown in 300 core cycles after a 16 ns
       reset. 384 of 400 data bus bits were unknown at the end (valid low),
       and ``scan_out`` was excluded with 172 of 252 bits unknown.
     - 99 s, 117 s
   * - ``netlist-bist``
     - pass: ``test=bist`` passes with all 48 macros, and a stuck bit in
       ``u_slice_5.residual_1.macro`` gives ``STATUS`` 0x0181 (fail bit 7)
     - 625 s, 179 s and 268 s
   * - ``netlist-shift-workload``
     - pass: 300 cycles of 10 ns, a VCD of 689 MB with 3,110,772 variables.
       The IR check's power session annotates all 2,375,748 pins from it and
       gives the die 94.4 mW, with the slices at 10.54 to 10.58 mW.
     - 2,855 s with 15.7 GB for Verilator, 406 s
   * - ``netlist-shift-workload-slice``
     - pass: 300 cycles of 10 ns, a VCD of 78 MB. The power session of the
       slice alone annotates all 276,826 pins and gives 10.53 mW, with each
       SRAM at 0.2 mW.
     - 264 to 288 s, 8 s

The slice rebuilt at its 169 um outline (E3), whose chains are regrouped by
leaf after the tree, passes the same two slice runs on its final netlist:

.. list-table::
   :header-rows: 1

   * - Run on E3
     - Result
     - Build, run
   * - ``netlist-scan-slice``
     - pass: 29 chains of 386 to 387 flops and 1 lockup latch, shift, load
       and capture match, 5,526 flops captured, ``scan_en`` high at all 1,556
       shift edges
     - 188 s on three cores, 9 s
   * - ``netlist-four-state-slice``
     - pass: no control output unknown in 400 core cycles after a 16 ns
       reset, ``scan_out`` excluded with 21 of 29 bits unknown
     - 12 s, 15 s

The slice after its third ECO (E4, 257 cells changed and every wire routed
again) passes both runs with the same figures: 29 chains of 386 to 387 flops
and 1 lockup latch, 5,526 flops captured, ``scan_en`` high at all 1,556
shift edges (run 9 s), and no control output unknown in the four-state run
(run 16 s). Both builds together took 4 minutes 8 seconds
(``build/netsim_e4``).

On the final top D4 with E4, ``netlist-four-state-top`` passes: no control
output is unknown in 300 core cycles after a 16 ns reset, with ``scan_out``
excluded (188 bits unknown), in 122 s. ``netlist-bist`` passes with all 48 macros (572 s), and with a stuck bit planted in ``u_slice_5.residual_1.macro`` it reports STATUS 0181 (fail bit 7, 883 s). The top's scan run and its shift workload were not run on D4.

On D5, the port hold ECO of D4, with E4 (``NETSIM_DIR=build/netsim_d5``),
``netlist-scan-top`` passes: 252 chains of 386 to 394 flops, 97,539 scan
flops (7,867 of them the top's) and 9 lockup latches, shift, load and
capture match, 51,148 flops captured, and ``scan_en`` is high at all 1,584
shift edges. The build took 1,707 s and the run 892 s, beside sign-off runs.
``netlist-bist`` passes on D5 with all 48 macros (677 s, build 1,104 s), and
with the stuck bit planted in ``u_slice_5.residual_1.macro`` it reports
STATUS 0181 (fail bit 7, 1,040 s).
``netlist-shift-workload`` passes on D5 with E4: 300 cycles of 10 ns through
all 252 chains, 3,081,486 variables and 657 MB of VCD, built in 2,733 s and
run in 291 s beside two detailed routes. ``netlist-shift-workload-slice``
passes on E4 (build 341 s, run 6 s). The own IR check of both workloads ran on them
(O5, ``runs/ir_workloads.rst``). ``netlist-four-state-top`` passes on D5 with
E4: no control output is unknown in 300 core cycles after a 16 ns reset,
with ``scan_out`` excluded (188 bits unknown); build 133 s, run 174 s.
None of the netlist runs has been repeated on D7 or E7.

The signed-off slice E8 (E7's wires, with two clock buffers of the
requantizer's stage 1 branch swapped to LVT) passes both slice runs with the
same figures (``NETSIM_DIR=build/netsim_e8``): 29 chains of 386 to 387
flops, 11,209 scan flops and 1 lockup latch, 5,526 flops captured,
``scan_en`` high at all 1,556 shift edges (build 140 s, run 8 s), and no
control output unknown in 400 core cycles of the four-state run (build 9 s,
run 10 s). The top's runs were not repeated with E8.

The slice that ``make`` builds now, R2 (R1's routed database with the
register threshold stage), passes the three slice runs
(``NETSIM_DIR=build/netsim_r2``): 29 chains of 386 to 387 flops, 11,209
scan flops and 1 lockup latch, 5,526 flops captured, ``scan_en`` high at
all 1,556 shift edges (build 201 s, run 11 s); no control output unknown
in 400 core cycles of the four-state run, ``scan_out`` excluded with 21 of
29 bits unknown (build 13 s, run 16 s); and the shift workload, 300 cycles
of 10 ns with 356,968 variables in a 74 MB VCD (build 302 s, run 6 s). No
top netlist run exists on the look-ahead RTL.

The slice of the current RTL (944c590), R5, passes the scan and four-state
runs (``NETSIM_DIR=build/netsim_r5``): 29 chains of 386 to 387 flops,
11,209 scan flops and 1 lockup latch, shift, load and capture match, 5,486
flops captured, ``scan_en`` high at all 1,556 shift edges (build 184 s,
run 11 s); no control output unknown in 400 core cycles after a 16 ns
reset, ``scan_out`` excluded with 26 of 29 bits unknown (build 13 s, run
14 s). Its shift workload was not run, and no top netlist of the current
RTL exists.

Results on the placed netlists
------------------------------

Every figure below is from netlists that
``make netlist-placed`` writes from the placed databases
``build/reduce_slice/4_place.odb`` and ``build/allreduce_engine/4_place.odb``,
with 11,209 scan flops in the slice and 7,867 in the top's own logic, run as

    make netlist-sim netlist-bad NETLIST_SLICE=build/netsim/reduce_slice_placed.v \
        NETLIST_TOP=build/netsim/allreduce_engine_placed.v

These netlists have no clock tree, so the clock pins hang on the clock ports
and the group multiplexers directly. Times are wall clock on at most three
cores.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Build, run
   * - ``netlist-scan-slice``
     - pass: 29 chains of 386 to 387 flops, 11,209 scan flops, 1 lockup latch.
       Flush, load and capture without error, 5,897 flops clocked at the
       capture edge (the rest behind closed clock gates).
     - 448 s, 0.3 s
   * - ``netlist-scan-top``
     - pass: 252 chains of 386 to 394 flops, 97,539 scan flops, 9 lockup
       latches (one in the top, one in each slice). Flush, load and capture
       without error, 47,927 flops clocked at the capture edge. Stagger: 1,582
       shift cycles with a step of 288 ps and the capture cycle on
       ``test_clk``, one edge per cycle at every slice.
     - 1,416 s (892 s verilation, 524 s C++), 60 s
   * - ``netlist-four-state-slice``
     - pass: control outputs known from 2.4 ns, inside the reset, and in all
       400 core cycles after it. Data outputs all known at the end,
       ``scan_out`` 19 of 29 bits unknown.
     - 7 s, 9 s
   * - ``netlist-four-state-top``
     - pass: control outputs known from 6.1 ns and in all 300 core cycles
       after the reset. 384 of 400 data output bits unknown at the end (the
       egress flit registers have no reset), ``scan_out`` 168 of 252.
     - 64 s, 76 s
   * - ``netlist-bist``
     - pass: ``test=bist`` gives ``BENCH PASS`` (15,550 core cycles, 175
       results). With a stuck bit in ``u_slice_5.residual_1.macro``, slice 5
       reports ``STATUS`` 0x0181 (done, residual bank 1 failed) and the
       testbench fails. A stuck-at-0 bit in ``u_slice_3.regfile[2]`` gives
       0x0111 (regfile 2 failed) in slice 3, and a fault path that matches no
       macro fails the target.
     - 591 s, 6 s and 10 s
   * - ``netlist-shift-workload``
     - not passed: 300 cycles ran with no stagger error and wrote a VCD of
       452 MB (584,709 nets, 85.7 million changes), but the testbench printed
       its verdict as a number, so the target failed. The testbench is
       corrected and the run has not been repeated on the corrected build.
     - shares the top's scan build, 110 s
   * - ``netlist-bad``
     - pass: the trace stops at the broken chain and lists the flops on no
       chain, the shift run reports the chain with the flop on ``ring_clk``,
       and the four-state run reports ``in_credit`` unknown.
     - one more slice build of about the same length, under 1 min of runs

The slice and BIST models were compiled with the C++ optimised for size (448 s
and 591 s of build), and the top's scan model without optimisation, as the
targets now do. The earlier optimised top model ran the scan test in 25 s and
took 1,694 s to build. Peak memory was about 8.1 GB for the top's verilation
and 6.8 GB for its Icarus compile, and the top's four-state run takes 1.9 GB.

One finding concerns other parts of the project. The lockup latch nets
described under Cell models make the netlists invalid Verilog for every
reader, not only for these runs.


Scan mode in the testbench
--------------------------

The testbench's run ``test=scan`` takes the RTL through ``test_clock_control``
from the top's ports, so that the sign-off command's mutant and gate-level
checks see scan mode too. After a functional reset and a group of one
contributor (``tests/cases/scan_cmd.hex``), ``scan_mode`` rises while
``core_clk``, ``ring_clk`` and ``test_clk`` are all low. Both functional
clocks keep running, so the mode multiplexers must shut them out. The bench
then drives the ports on the tester's timing, 3.5 ns after each rising edge of
the 10 ns ``test_clk``, and strobes every output 0.5 ns before the next one.

- Capture with traffic. Two all-zero MXFP8 blocks per slice, one in each
  residual bank, each sent twice. The second pass reads its residual through
  the wrapper's bypass register, which must return the zero residual that the
  first pass wrote, so every result must have scale 0 and all codes 0 and
  arrive on the link of its column. Ingress credits must come back to 4 per
  link.
- Shift and capture. ``scan_en`` follows shift 24, capture 1, shift 12,
  capture 3, shift 1, capture 1, shift 16 and capture 24 cycles, and both
  resets are pulsed for 4 cycles in the second shift segment.
- Ring. Response frames enter in every segment but the end of the last one,
  and each word must leave ``ring_out`` exactly 11 test clock cycles later,
  unchanged, with ``ring_out_valid`` low in every other strobe. A group on the
  wrong clock, a missing or extra edge at a change of ``scan_en`` and a reset
  that reaches the logic all move or drop words.
- Chain probe. ``scan_in`` toggles for 404 shift cycles. In the RTL
  ``scan_out`` is tied low and must stay low. Where chains are stitched (the
  final top in the gate-level check), they scramble the ring in shift, so the
  ring strobes after the first shift cycle are counted and not judged, and the
  shift itself is left to the netlist scan test.

The delay cells have no delay in the RTL, so all four taps coincide there and
neither the tap step nor the tap select can be seen. Both are checked only on
the netlists, by the stagger check above. A hand-made copy of the RTL with one
mutant each was run on ``test=scan``: tap 3 inverted in the delay line (51
ring errors after the first shift), bit 18 of the bypass register inverted in
``u_slice_4.residual_0`` (one result with codes 0x18), the mode multiplexer of
group 1 inverted and the scan hold of ``reset_sync`` removed were all caught,
and the tap select held at 0 passed as expected.

With this run the sign-off command's mutant check caught 28 of the 30 mutants
drawn over all modules, against 26 before, and 19 of 20 in control logic as
before. The two it now catches are the delay line's tap 3
(``u_delay.node[19]`` inverted) and bit 18 of the bypass register of
``u_slice_4.residual_0``. Its gate-level check passed the run on the
synthesized top and on the final top of D2 from all four starts, and found the
top's 20 chains there.


What is not checked
-------------------

- Timing. Every cell but ``HB4xp67`` has no delay, so the runs check
  function and clocking structure only. Stagger spacing and hold across groups
  are measured by timing on the routed layout.
- One capture cycle with random data is not ATPG. It shows that every scan
  flop captures its D pin, not which faults the patterns would find.
- The four-state run keeps the inputs idle. Traffic in four-state simulation is
  left to the sign-off command's netlist runs, which start from random and
  all-ones states rather than X.
- The BIST run plants one stuck bit in one macro. Other fault kinds (coupling,
  address decoder) and the other 47 macros are not planted.
- The shift workload is one random pattern set of 300 cycles, and its power
  was not compared with a longer run.
