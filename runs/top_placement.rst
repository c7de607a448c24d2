Top placement, T1 and T2
========================

The top was floorplanned with the eight slices of run P5 as blocks, from the
slice's placed abstract (LEF and one Liberty view per corner, each written in
a session of its own): top row R0, bottom row MX, channels of 10.76 um between
slices, a 70.2 um spine, a 730.08 x 402.84 um die, and an M8/M9 mesh fed from
14 x 8 bumps at 50 um.

T1: test clock against core clock
---------------------------------

The flow times ``func`` with ``scan_mode`` left free, so that shift paths are
placed and repaired too. The group clock muxes then passed both ``core_clk``
and ``test_clk`` to every register, and placement timed paths between them
in a 7 ps window of their common period::

    0.0 590000.0 590000.0   clock test_clk (rise edge)
    ...
    0.0 590007.0 590007.0   clock core_clk (rise edge)
                 -1055.8   slack (VIOLATED)

Repair ended at -1,160 ps over 15,715 endpoints. The flow's SDC now keeps
the scan ports and resets on the core clock with the whole period and no
path between the two clocks, while sign-off's SDC holds each mode by case
analysis as before.

T2: the ingress scale
---------------------

The second placement repaired to -110 ps WNS and -2,679 ps TNS over 47
endpoints. The worst path is the contribution scale that the ingress port
computes from the pins before its input register, added to take the top-k
exponent tree off the slice's issue stage::

    420.0  420.0 ^ input external delay
           425.4 ^ ingress_2_flit[18] (in)
    ... 20 cells of the eight-exponent maximum and clamp ...
           999.4 v ingress[2].u_port.input_scale[5]_reg/D
          -110.3   slack (VIOLATED)

The 420 ps input budget leaves about 470 ps for the maximum of eight BF16
exponents, which is not enough as written. The next change moves the clamp
and subtraction behind the register, or splits the maximum between the pins
and the FIFO entry, since the scale is first used at edge 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
     - T2
   * - WNS / TNS at SS, func (ps)
     - -1,160 / -4,607,566
     - -110 / -2,679
   * - failing endpoints
     - 15,715
     - 47
   * - top chains
     - 20 of 393 to 394 flops
     - 20 of 393 to 394 flops
   * - area (cells and slices over the core)
     - 77%
     - 77%

Not checked: hold, the fast corner after repair, congestion, routing, and
whether the slices' views match the routed slice (the slice is not routed).
