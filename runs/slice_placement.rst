Slice placement, P1 to P5
=========================

The slice was placed five times at full size, each time after the worst
endpoint groups of the previous run had been read and their cause fixed. All
five runs hold 48 macros in the engine (six per slice), scan flops swapped in,
clock gates in the RTL, 5% derates and the locked uncertainties.

P1 and P2: the add loop and the requantizer
-------------------------------------------

The first placement missed by 282 ps. The worst path was the partial-sum add
loop, read data to write data of the same regfile::

    regfile[0].memory.macro/rdata_out[32]   239.8
    _086326_/Y (MAJx2_ASAP7_75t_SL)          344.9
    ... 14 more MAJx2 and AO21 cells in series ...
    slack (VIOLATED)                         -282

ABC had turned the hand-written Kogge-Stone adder into a carry chain, because
its delay target knows nothing of the regfile's 240 ps clock-to-output. P2,
after the MXFP8 head pop and the scan port change, showed the requantizer's
first quantize stage as the worst (-303 ps): a buffer bank read, a 32-bit
leading one and the exponent add in one cycle.

P3 and P4: the issue stage
--------------------------

The first RTL round (07df099) moved the contribution scale to the ingress
pins (new ``in_scale`` port), registered the free-slot, share and queue state,
and gave the requantizer three more stages. P3 reached -101 ps, worst at the
decoder's first stage behind the issue decision. The second round (6e44fc1)
decoded both candidate first beats in parallel and flattened the tracker's
decision. P4 reached -97.7 ps, and the worst path was the add loop again, still
a carry chain of OA211 cells.

P5: the adder mapped alone
--------------------------

The flow now keeps ``prefix_adder`` whole and maps it with the delay-driven
ABC script at a tight target before the rest of the slice is flattened. The
adder left the list of failing paths, and the slice met the issue target::

    final | 1 | 1066 | 19 | 6 | 32 | +0.0% | -5.690 | -1872.6 | -57.8 | 18 | tracker.alloc_onehot[4]_reg/D
    tns max -35.72
    wns max -6.44

The worst path left is the residual read into the requantizer's first stage
(``residual_1.macro/rd_out`` to ``p1_magnitude``, -6.4 ps), which rests on the
SRAM's typical-only view with its 10% derate, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P5
   * - synthesized cells
     - 60,894
     - 66,374
   * - flops
     - 10,035
     - 11,213
   * - die
     - 157.14 um
     - 163.62 um
   * - utilisation (cells and macros over the core)
     - 53%
     - 53.39%
   * - SLVT share of synthesized cells
     - 12.5%
     - 13.4%
   * - WNS / TNS (ps)
     - -282 / -497,157
     - -6.4 / -35.7
   * - scan chains
     - 18 of 557 (over the limit)
     - 29 of 386 to 387

Not checked in these runs: hold (no clock tree yet), the fast corner after
repair, congestion and routing. ``make check-floorplan`` passed on P5
(utilisation, macro places and orientation, keep-outs, pin sides, layers,
chain length, balance, ends and groups).
