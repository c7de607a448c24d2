Own checks, run O6 (D8 with E8)
===============================

O6 is the project's own checks on the routed top D8 with eight copies of
the signed-off slice E8 (flow of commits 935d85b and eb61b07), with the
scripts of those commits:

    make own-floor own-vt-share own-flat-timing own-clocks own-shift-hold \
        OWN_BUILD=build/own_d8 OWN_THREADS=2 OWN_SIGNOFF_SLICE=build/signoff/s7_slice

The six flat OpenSTA sessions (both netlists, each level's final
extraction) took about 10 minutes each, one after another, beside two
sign-off runs; the session of ``shift`` at FF reached 21 GB. ``own-ir`` was
not run on D8: its shift workload would need a new netlist simulation of
D8, and O5 on D5 and E4 stands as the last IR figures.

.. code-block:: text

   own-floor: PASS, 6 items, 0 missed: utilisation.reduce_slice 53.13 %; channels 10.79 um; chain_length 394 flops; chain_balance 2.03 %
   own-vt-share: PASS, 3 items, 0 missed: slvt.reduce_slice 14.55 %; slvt.allreduce_engine 24.55 %; slvt.die 15.43 %
   own-shift-hold: PASS, 1 items, 0 missed: hold.lockups 119.2 ps
   own-flat-timing: FAIL, 12 items, 6 missed
   own-clocks: FAIL, 26 items, 7 missed

.. list-table::
   :header-rows: 1

   * - Figure
     - limit
     - O6 (D8 with E8)
     - D5 with E4 (``func`` sessions)
     - O3 (D2 with E2)
   * - flat setup, func SS
     - met
     - -316.6 ps
     - -327.5 ps
     - -674.5 ps
   * - flat hold, func FF / SS
     - met
     - -54.8 ps / -25.1 ps
     - -14.6 ps / not run
     - -58.4 ps
   * - flat hold, shift FF / capture FF
     - met
     - -30.0 ps / -54.8 ps
     - not run
     - -130.6 ps / -106.2 ps
   * - insertion, func SS / FF
     - 595 ps
     - 749.3 ps / 554.1 ps
     - 764.9 ps / 566.3 ps
     - 882.3 ps / 605.8 ps
   * - skew, func SS / FF (and shift group 0)
     - 100 ps
     - 147.1 ps / 137.1 ps
     - 149.2 ps / 136.8 ps
     - 255.2 ps / 189.7 ps
   * - skew, shift groups 1 to 3
     - 100 ps
     - at most 87.3 ps
     - not run
     - at most 74.9 ps
   * - stagger spacing at FF, groups 0-1, 1-2, 2-3
     - 200 ps
     - 183.8, 188.6, 217.4 ps
     - not run
     - 128.9, 176.6, 233.9 ps
   * - stagger spacing at SS
     - 200 ps
     - 520.2, 481.3, 501.0 ps
     - not run
     - 377.6, 432.3, 531.4 ps
   * - hold in shift across groups, FF
     - met
     - +119.2 ps
     - not run
     - +70.2 ps

Every flat hold miss and the latest flop of the insertion figure lie at or
behind the entry clock gates of ``egress[0].u_merge.source[1]``, whose wire
buffer ``wire32184`` the patch stage moved next to its sink, leaving a 270 um
net at its input (``runs/top_route.rst``, D8). The flat setup miss is the
spine transport that sign-off's ``slack`` row in ``signoff/pending``
describes. Group 0 holds the top's registers, so its skew is the functional
skew, and its own spread takes most of the first stagger step at FF.
