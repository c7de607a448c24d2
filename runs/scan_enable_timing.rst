Scan enable timing on the synthesized netlists, runs N1 to N3
=============================================================

``scan_en`` drops for one capture cycle, and the tap select in
``test_clock_control`` follows it on the falling edge of tap 3, so that the
group multiplexers switch only while every tap is low. Up to commit 419aac0
every shift and capture SDC of both levels held ``scan_en`` by case analysis,
and the top's also held the tap select's QN. No mode timed ``scan_en`` into
the tap select, the scan flops' SE pins or the clock gates' test enables, and
no mode checked the select against the multiplexers that it switches. The
only bound on ``scan_en`` was the flow SDC's 10 ns on ``core_clk``, with hold
cut.

The shift and capture SDCs of both levels now leave ``scan_en`` free and give
it the window that the specification derives under Stagger groups:

- top, ``shift``: from 0 after tap 3 reaches the tap select to 4 ns after the
  mean arrival at group 0's registers,
- top, ``capture``: 0 to 4 ns after the mean arrival of ``test_clk`` (tap 0),
- slice, both modes: 0 to 4 ns after the mean arrival at the slice's
  registers, which holds the 0.3 to 3.65 ns (``shift``) and 2.9 to 3.65 ns
  (``capture``) that follow from the tester's 3.5 ns.

The top's shift SDC no longer holds the tap select. It disables the tap 0 arc
and both select arcs of each test multiplexer (the AO22 of ``clock_mux``)
instead, so each group still takes its own tap, and checks each select pin
against the clock pin that it gates with ``set_data_check``. OpenSTA infers
no clock gating check on an AO22, and times a data check within the cycle of
its launch, so two multicycle paths move setup to the next rising edge and
hold to the falling edge of the launching cycle. That cycle accounting is
OpenSTA's, and another timer that reads the written SDC may count the
multicycles differently. These checks are made only once the tree is built.

How it was timed
----------------

No routed layout exists for this tree, so every figure below is pre-layout.
``scripts/scan_enable_report.tcl`` reads the netlists of ``make synth-slice``
and ``make synth-top`` (66,823 and 34,634 cells) with the kit's Liberty of one
corner, gives every DFFHQNx* its SDFHx* twin with SE on ``scan_en`` as the
floorplan stage does (SI stays open), and sources one SDC. The top alone
keeps its slices as black boxes, as its synthesis does, and ``LEVEL=flat``
links the eight slice netlists in. Neither the group clock nets nor
``scan_en`` has buffers yet, and propagated through them the group clocks
arrived 3.6 ns late and ``scan_en`` 12.4 ns late from one BUFx4. The script
therefore:

- drives ``scan_en`` as an ideal net, so that its pins see the SDC's window
  itself,
- keeps ``test_clk`` propagated through the delay line and the test
  multiplexers, and takes each group clock as ideal from its mode mux, with
  the arrival at the mux input as its source latency (30.6 to 36.9, 610.8 to
  736.3, 1,193.1 to 1,438.9 and 1,774.5 to 2,137.6 ps at SS for groups 0 to
  3),
- reads the slice and the top's ``capture`` with ideal clocks
  (``TREE=0``), since neither has a generated clock to stop at.

N1 is the SDCs of 419aac0 (``git show 419aac0:constraints/NAME.sdc``), N2
this change, both with the same script. N2 ran these five sessions at
``CORNER=slow`` and ``CORNER=fast``, and N1 the first four at SS with
``SDC=`` the file of 419aac0::

    LEVEL=reduce_slice MODE=shift TREE=0 OUT=... sta -no_init -exit scripts/scan_enable_report.tcl
    LEVEL=reduce_slice MODE=capture TREE=0 ...
    LEVEL=allreduce_engine MODE=shift TREE=1 ...
    LEVEL=allreduce_engine MODE=capture TREE=0 ...
    LEVEL=flat MODE=shift TREE=1 ...

A top or slice session took 20 to 40 s, a flat one about 6 minutes on two
threads. The reports are under ``build/scan_enable_timing/final/``.

Results
-------

In this model every pin of one set reads the same slack, since all see the
same ideal ``scan_en`` and the same clock. The SAMPLE lines of the reports
list three pins of each set by name. Slacks are in ps.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 13 13 13 13

   * - Endpoints (``shift``)
     - Pins
     - Timed in N1
     - N2 setup SS
     - N2 setup FF
     - N2 hold SS
     - N2 hold FF
   * - tap select D, against tap 3 falling
     - 1
     - 0
     - 3,213.8
     - 1,977.3
     - 4,036.3
     - 4,642.3
   * - group mux selects, group 0 (A2, B2)
     - 2
     - 0
     - 2,173.7
     - 3,709.4
     - 2,346.3
     - 1,056.3
   * - group mux selects, group 1
     - 2
     - 0
     - 2,173.7
     - 3,709.4
     - 1,590.4
     - 716.4
   * - group mux selects, group 2
     - 2
     - 0
     - 2,173.7
     - 3,709.4
     - 827.9
     - 373.6
   * - group mux selects, group 3
     - 2
     - 0
     - 2,173.7
     - 3,709.4
     - 66.2
     - 31.3
   * - top SE pins, group 0
     - 8,772
     - 0
     - 5,921.2
     - 5,940.6
     - 1,693.0
     - 835.1
   * - top clock gate SE pins, group 0
     - 45
     - 0
     - 5,910.6
     - 5,945.2
     - 1,711.2
     - 830.9
   * - slice SE pins
     - 11,209
     - 0
     - 5,927.5
     - 5,943.9
     - -13.5
     - -11.0
   * - slice clock gate SE pins
     - 60
     - 0
     - 5,916.9
     - 5,948.5
     - 4.7
     - -15.2

In ``capture`` N1 timed none of these pins either. N2 gives the slice's and
the top's SE pins and clock gate test enables the same figures as the slice
in ``shift`` above (ideal clocks at both levels), and the tap select 960.3
(SS) and 965.1 (FF) of setup.

The flat session puts each slice's pins in its group:

.. list-table::
   :header-rows: 1

   * - Group
     - SE pins
     - Setup SS
     - Hold SS
     - Hold FF
     - Gate SE pins
     - Setup SS
     - Hold SS
     - Hold FF
   * - 0 (top, slices 0 and 4)
     - 31,190
     - 5,921.2
     - 1,693.0
     - 835.1
     - 165
     - 5,910.6
     - 1,711.2
     - 830.9
   * - 1 (slices 1 and 5)
     - 22,418
     - 6,501.5
     - 993.6
     - 494.0
     - 120
     - 6,490.8
     - 1,011.8
     - 489.8
   * - 2 (slices 2 and 6)
     - 22,418
     - 7,083.7
     - 291.0
     - 151.3
     - 120
     - 7,073.1
     - 309.2
     - 147.1
   * - 3 (slices 3 and 7)
     - 22,418
     - 7,665.1
     - -407.7
     - -189.4
     - 120
     - 7,654.4
     - -389.5
     - -193.6

The sample pins above are ``egress[0].u_merge.flit_index[0]_reg/SE`` and
``egress[0].u_merge.source[0].u_buffer.slot[0].u_entry_gate.gate_cell/SE``
in group 0, and ``u_slice_k/accumulator.a_be[0]_reg/SE`` and
``u_slice_k/accumulator.copy_gate.gate_cell/SE`` in group k, among others.

The tightest select check is group 3's B2, where tap 3 both launches the
select and is the clock that it gates (N2, top, SS)::

    15000.0 15000.0   clock test_clk (fall edge)
       0.0 17285.0 v u_test_clock_control.shift_select_reg/CLK (DFFLQNx1_ASAP7_75t_L)
      55.3 17340.3 ^ u_test_clock_control.shift_select_reg/QN (DFFLQNx1_ASAP7_75t_L)
      18.9 17359.2 v _43588_/Y (INVx1_ASAP7_75t_L)
       0.0 17359.2 v u_test_clock_control.group[3].u_test_mux.select_cell/B2 (AO22x2_ASAP7_75t_R)
       0.0 17678.7 v u_test_clock_control.group[3].u_test_mux.select_cell/B1 (AO22x2_ASAP7_75t_R)
    -393.7 17293.0   clock reconvergence pessimism
            66.2   slack (MET)

The check was seen to fail on a bad input: with the tap select clocked by
the falling edge of tap 0 (its CLK tied to ``test_clk`` in a copy of the
netlist), B2 misses hold by 827.6, 1,722.4 and 2,607.1 ps in groups 1 to 3 at
SS. That is the runt edge that the tap select exists to prevent.

What the misses mean
--------------------

- The slice's -13.5 ps (SS), -11.0 and -15.2 ps (FF) are the library hold
  time plus the 8 ps uncertainty: the model brings ``scan_en`` to every pin
  exactly at the window's minimum of 0, with no delay. In the layout the
  slice's ``scan_en`` tree must be slower than its latest flop's clock is
  late against the mean, by that much.
- Flat group 3 reads -407.7 ps at SS because the window opens at tap 3's
  early arrival at the tap select (1,743.4 ps) and group 3's clock is taken
  late at its mode mux (2,137.6 ps), with no common path credit for the
  delay line in this model. The tester's edge lies about 0.9 ns (SS) and
  2.3 ns (FF) after the window opens, as the specification says, so the
  flat hold figures of groups 1 to 3 are pessimistic by up to that much.

Flow SDC
--------

The flow SDCs still bound ``scan_en`` by 10 ns on ``core_clk`` and cut its
hold, so the slice's hold repair never sees it. (The top's port hold stage
reads the shift SDC, where ``scan_en`` keeps over 800 ps of hold at the top's
own registers.) The slice's
figures (-15.2 ps at FF with no ``scan_en`` delay) say that its ``scan_en``
tree must be slower than its own clock skew, and nothing in the flow makes it
so. We propose that both flow SDCs give ``scan_en`` a minimum input delay of
0 at the mean arrival of ``core_clk`` in place of the hold cut. The setup
bound can stay: the shift SDC leaves 1,977.3 ps (FF) and 3,213.8 ps (SS) from
the port to the tap select with no delay on the way. No flow SDC times the
select into the group muxes. Group 3's hold there rests on the tap select's
clock-to-output and one inverter (66.2 ps at SS, 31.3 ps at FF here), so the
tap select, its inverter and the four test muxes must stay together.

Also run
--------

- ``signoff run signoff/reduce_slice.toml --early`` and the same for the top,
  on the scan-swapped netlists: SIGNOFF PARTIAL, with lock, sdc, constrained
  and exceptions passed at both levels. The top's run notes the disabled
  arcs as untimed and the two multicycle paths as unproved here. On
  ``build/reduce_slice/synth.v`` itself the slice's run fails sdc and
  exceptions at the shift SDC's false path to D pins, which finds no scan
  flop before the swap. That line is the same in the SDC of 419aac0.
- ``scripts/own_flat.tcl`` (N3), shift and capture at SS without
  parasitics, on the scan-swapped netlists that the report script writes
  with ``NETLIST_OUT=``: ``untimed_scan_enables``,
  ``untimed_gate_test_enables``, ``untimed_tap_select`` and
  ``untimed_mux_selects`` are 0, and every flop has a rising clock arrival.
  The same script with the SDCs of 419aac0 reports 98,444, 525, 1 and 8, and
  68,312 flops without a rising arrival, since their clock gates then hold SE
  at 1. Its slack figures on unbuffered clock nets mean nothing.

Not run: any layout, sign-off on a layout, the flow's hold repair, and the
top with slice views, which do not exist for this tree. The slice views are
written in ``func`` with ``scan_en`` held, so the top alone never times
``scan_en`` into a slice, and only the slice's own SDC and flat timing do.
