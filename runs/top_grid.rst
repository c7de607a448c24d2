Top power grid, variants W1 to W5
=================================

The grid of run S4 dropped 9.79% on VDD and 14.95% on VSS at 1 x when fed
at the bumps, against the top's share of 1.8%. Its M9 straps lay under
alternate bump columns only, so each rail was fed every 100 um across the
die, and M8 covered a sixth of its layer. The new grid puts the bumps in a
checkerboard and makes M8 and M9 a mesh of both rails, so that every pad lies
on straps of its own rail. The grid stage writes the feed points from those
straps (five points along each strap under a 16 um pad), and the sign-off
configuration takes that file.

Sign-off's ir check needs a routed database (on the placed top it stops with
"extraction found no routed net"), so the variants were judged with the
project's own IR check (``scripts/own_ir.tcl``) on the placed top T8, each
grid built again over the same placement. The power table is that of O3 on
D2, kept for the instances that T8 shares with it (13 mW of top cells
dropped), 412 mW at 1 x and 515 mW in the solver at 1.25 x, with each slice
as one load of 50.1 mW.

.. list-table::
   :header-rows: 1

   * - Variant
     - M7, one rail every
     - M8 and M9
     - VDD drop at 1.25 x
   * - W1
     - 10.8 um
     - 1.6 um at 6.4 um (half cover)
     - 18.7 mV (2.68%), top cells at most 5.0 mV, VSS 18.4 mV
   * - W2
     - 5.4 um
     - 1.6 um at 6.4 um
     - 14.2 mV
   * - W3
     - 10.8 um
     - 2.0 um at 6.0 um (two thirds)
     - 15.9 mV
   * - W4
     - 5.4 um
     - 2.0 um at 6.0 um
     - 11.8 mV
   * - W5
     - 2.7 um
     - 2.0 um at 6.0 um
     - 8.5 mV (1.21%)

The worst points are the slices, which draw 96% of the current through the
M7 straps that cross their M6 pins, while the top's own cells in the spine
saw at most 5 mV in W1. M7 therefore set the drop. The flow takes W5 with
M8 and M9 straps of 1.9 um, below the kit's 2 um limit, and M7 keeps 60% of
its tracks for the top's routes over the slices. Scaled to sign-off's power
(649.2 mW at 1 x in S4), W5 comes to about 10.7 mV, or 1.5%.

Not yet run: sign-off's ir check on a routed top with this grid, and the VSS
drop of W2 to W5.
