Static IR for both workloads, run O5 on D5 and E4
=================================================

O5 is ``make own-ir`` and ``make ir-maps`` with ``OWN_BUILD=build/own_d5``
on the routed top D5 and the routed slice E4, at 1.25 x each workload's
power, per rail, with the slice's drop added to the top's. The bumps are the
sign-off feed points (``signoff/allreduce_engine.power.toml``) and the slice
is fed over its supply pins. The functional power is sign-off's: the top's
``power`` check on D5 (run S12, ``--only power``, 655.66 mW) and the slice's
run S5 on E4 (78.42 mW a slice). The shift power comes from the random shift
workload on the same netlists (``netlist-shift-workload`` on D5 with E4,
300 cycles, every one of the top's 2,356,142 pins annotated from the VCD),
with each SRAM at 0.2 mW (9.6 mW for the 48). The limit is 3% of 0.7 V (21 mV) for
the sum, 0.75% for the slice's share and 2.25% for the top's.

.. list-table::
   :header-rows: 1

   * - Workload
     - power at 1 x (solver at 1.25 x)
     - rail
     - top drop, worst point
     - slice drop, worst point
     - sum
   * - ``func``
     - die 655.66 mW (819.6 mW), slice 78.42 mW (98.0 mW)
     - VDD
     - 14.17 mV at ``u_slice_3`` (648.3, 325.2) um
     - 3.65 mV at ``regfile[1].memory.macro`` (67.9, 84.7) um
     - 2.55%
   * - ``func``
     -
     - VSS
     - 15.20 mV at ``u_slice_4`` (108.8, 88.9) um
     - 3.65 mV at ``regfile[3].memory.macro`` (134.3, 84.3) um
     - 2.69%
   * - ``shift``
     - die 95.8 mW (119.8 mW), slice 10.6 mW (13.3 mW)
     - VDD
     - 1.92 mV at ``u_slice_3``
     - 0.30 mV at a clock buffer of ``requant.bank_control[0]`` (73.8, 98.8) um
     - 0.32%
   * - ``shift``
     -
     - VSS
     - 2.08 mV at ``u_slice_4``
     - 0.35 mV at a clock buffer of ``requant.bank_control[5]`` (73.8, 100.2) um
     - 0.35%

``own-ir`` passes all 16 items: the top's share is 2.02% on VDD and 2.17%
on VSS in ``func`` (at most 2.25%), the slice's 0.52% (at most 0.75%). The
worst points of the top lie at the slices' supply terminals in the outer
columns (``u_slice_3``, ``u_slice_4``), as in sign-off's ``ir`` check, which
reads VSS 1.84% at 1 x on the same point against the top's 1.8% share (S9,
S10) and so stays open in ``signoff/pending``.

Drop maps, one per workload, level and rail, drawn by ``make ir-maps``:
``ir_func_top_VDD.png``, ``ir_func_top_VSS.png``, ``ir_shift_top_VDD.png``,
``ir_shift_top_VSS.png`` (4 um bins, blue at no drop to red at 21 mV) and
``ir_func_slice_VDD.png`` to ``ir_shift_slice_VSS.png`` (1 um bins, red at
4.2 mV). The top's maps show each slice as one load at its supply terminal.

Not covered: D7 and E7, which change a few hundred cells of the top and two
of the slice, were not analysed; the functional figures count 57.4 mW of
SRAM a slice, as sign-off does, where the requirements count 28 mW.
