Runs
====

Every setup figure is from the SS corner (0.63 V, 100 C) in ``func`` at
941 ps, with 28 ps setup uncertainty and 5% derates, and hold from the FF
corner, as each stage reports them with the flow's SDC: placement estimates
up to the tree, global-route estimates at G1 and OpenRCX extraction at F1.
Area is the standard-cell and macro area over the core. None of these is a
sign-off figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - P1
     - ``reduce_slice``
     - 769481b
     - placed and repaired
     - -282
     - -497,157
     - not run
     - not run
     - not run
     - 12,649 um2, 53%
   * - P2
     - ``reduce_slice``
     - 4578cf1
     - placed and repaired
     - -303
     - -525,752
     - not run
     - not run
     - not run
     - 12,093 um2 placed cells
   * - P3
     - ``reduce_slice``
     - 07df099
     - placed and repaired
     - -101
     - -67,906
     - not run
     - not run
     - not run
     - 13,467 um2, 52%
   * - P4
     - ``reduce_slice``
     - 6e44fc1
     - placed and repaired
     - -97.7
     - -16,784
     - not run
     - not run
     - not run
     - 13,672 um2, 54%
   * - P5
     - ``reduce_slice``
     - 6e44fc1, flow 3d3182b
     - placed and repaired
     - -6.4
     - -35.7
     - not run
     - not run
     - not run
     - 13,825 um2, 53.4%
   * - T1
     - ``allreduce_engine``
     - 3d3182b, slices from P5's abstract
     - placed and repaired
     - -1,160
     - -4,607,566
     - not run
     - not run
     - not run
     - die 730.08 x 402.84 um
   * - T2
     - ``allreduce_engine``
     - commit 749e109, slices from P5's abstract
     - placed and repaired
     - -110
     - -2,679
     - not run
     - not run
     - not run
     - 221,048 um2 with slices, 77%
   * - P6
     - ``reduce_slice``
     - 3885c17, flow 5a0e1b0
     - placed and repaired
     - -6.4
     - -35.7
     - -2.7
     - not run
     - not run
     - 13,825 um2, 53.4%
   * - C4
     - ``reduce_slice``
     - f75f768, flow f428e56
     - clock tree, repaired
     - -26.7
     - -2,913
     - +9.5
     - not run
     - not run
     - 14,855 um2, 57%
   * - G1
     - ``reduce_slice``
     - f75f768, flow f428e56
     - global route, repaired
     - -46.4
     - -4,246
     - +10.0
     - 0
     - not run
     - 14,887 um2, 57%
   * - D1, F1
     - ``reduce_slice``
     - f75f768, flow e247a91
     - routed, filled, GDS
     - +70.0
     - 0
     - -19.4
     - 0
     - 0
     - 14,887 um2, 57%
   * - T3
     - ``allreduce_engine``
     - 2c851e4, slices from P6's views
     - placed and repaired
     - -42.8
     - -556
     - -20.3
     - not run
     - not run
     - die 730.08 x 402.84 um
   * - T4
     - ``allreduce_engine``
     - f75f768, slices from P6's views
     - placed and repaired
     - -42.8
     - -85
     - -9.7
     - not run
     - not run
     - die 730.08 x 402.84 um
   * - K4
     - ``allreduce_engine``
     - f75f768, flow e247a91, slices from G1's views
     - clock tree, repaired
     - -1,819
     - -1,258,469
     - -2,023
     - not run
     - not run
     - 222,079 um2 with slices, 77%
   * - K5
     - ``allreduce_engine``
     - f75f768, flow 653709c, slices from G1's views
     - clock tree, repaired
     - -186
     - -148,078
     - -22.7
     - not run
     - not run
     - 222,041 um2 with slices, 77%
   * - G2
     - ``allreduce_engine``
     - f75f768, flow 82beedf, slices from G1's views
     - global route, stopped after repair
     - -351 before repair
     - not read
     - -48.7 before repair
     - 0 before repair, congestion after
     - not run
     - 222,041 um2 with slices, 77%
   * - G3
     - ``allreduce_engine``
     - f75f768, flow of the commit that adds this row, slices from G1's views
     - global route, repaired
     - -382 (-369 before repair)
     - -244,187
     - -120.5 (-72.2 before repair)
     - 0
     - not run
     - 222,166 um2 with slices, 77%
   * - E1
     - ``reduce_slice``
     - f75f768, flow c47963d
     - ECO on D1: 46 cells resized, 9 hold buffers, lockup latch buffered, every wire routed again
     - -22.4
     - -531
     - +5.7
     - 0 router violations
     - 16,121 deck markers (patches dropped), not kept
     - 58%
   * - E2, V2
     - ``reduce_slice``
     - f75f768, flow dc07cf5
     - as E1 with slew repair first (6 buffers), then 17 cells swapped to SLVT
     - -20.8
     - -423
     - +4.2
     - 0 router violations
     - 0 (S2)
     - 58%
   * - D2
     - ``allreduce_engine``
     - f75f768, flow dc07cf5, slices from G1's views
     - routed from G3, passed through the ECO stages
     - -320.8
     - -209,540
     - -75.8
     - 0 router violations, 0 antennas
     - see the top's sign-off run
     - 222,166 um2 with slices, 77%
   * - T5
     - ``allreduce_engine``
     - f75f768, flow c9a6007, slices from E2's final views
     - placed and repaired, scan ports below the channels
     - -43.6
     - -1,441
     - +0.35
     - not run
     - not run
     - die 730.08 x 402.84 um
   * - T6
     - ``allreduce_engine``
     - f75f768, flow of the commit that adds this row, slices from E2's final views
     - placed and repaired, flow SDC without ``core_clk`` at the ring mux
     - -33.7
     - -4,250
     - +0.09
     - not run
     - not run
     - 220,877 um2 with slices, 77%
   * - K6
     - ``allreduce_engine``
     - as T6
     - clock tree from the spine centre, repaired
     - -339.9 (-319.3 on the first functional path)
     - -97,229
     - -103.4
     - not run
     - not run
     - 222,011 um2 with slices, 77%
   * - G4
     - ``allreduce_engine``
     - as T6
     - global route of K6, repaired, not routed in detail
     - -371.4
     - -235,328
     - -28.5
     - 0
     - not run
     - 222,083 um2 with slices, 77%
   * - T7, K7
     - ``allreduce_engine``
     - f75f768, flow 5de70b4
     - T6 and K6 again on the grid without a halo at the slices
     - -339.9 after the tree's repair, as K6
     - -97,229
     - -103.4
     - not run
     - not run
     - 222,011 um2 with slices, 77%
   * - G5
     - ``allreduce_engine``
     - f75f768, flow 5de70b4
     - global route of K7, stopped in the added slew repair (``DPL-0036``)
     - -323.7 after the timing repair (G4 -337.1 there)
     - not read
     - not read
     - 0 after the timing repair
     - not run
     - no database written
   * - C7
     - ``reduce_slice``
     - f75f768, 51bd208
     - tree and repair, 169 um outline
     - -23.1
     - -4,301
     - +8.6 ps, 2,333 hold buffers
     - not run
     - not run
     - 14,644 um2, 53%
   * - E3
     - ``reduce_slice``
     - f75f768, f23cbfa
     - ECO stages, fill, GDS
     - -15.9 (S3)
     - -220 (S3)
     - -4.7 ps in capture (S3)
     - 0
     - 0 (S3)
     - 14,587 um2, 53.12%
   * - T8
     - ``allreduce_engine``
     - f75f768, 01139c2
     - placed and repaired, 169 um slice
     - -14.3
     - -259
     - not run
     - not run
     - not run
     - 235,918 um2, 77%
   * - K8
     - ``allreduce_engine``
     - f75f768, f23cbfa
     - tree, repair not finished
     - -210.3 before repair
     - -160,340
     - -103.7 ps before repair
     - not run
     - not run
     - not written
   * - E4
     - ``reduce_slice``
     - f75f768, 06124d8
     - ECO stages (setup margin 25 ps, ring port hold in capture), every wire routed again
     - +15.0 at the end of repair, -7.0 after the route
     - -26
     - +6.0 ps
     - 0
     - 0 (route)
     - 14,698 um2, 53%
   * - K9
     - ``allreduce_engine``
     - f75f768, e38cedd
     - tree and repair on E3's views
     - -255.4 (-210.2 before repair)
     - -107,326
     - -65.0 ps, 201 hold buffers
     - not run
     - not run
     - not written
   * - G6
     - ``allreduce_engine``
     - f75f768, ab6a97b
     - global route of K9, stopped in the slew repair after the last route (``DPL-0036``, 16 wire buffers)
     - -238.4 after the timing repair (-366.8 before)
     - not read
     - -102.7 ps after the hold repair
     - 0
     - not run
     - no database written
   * - K10
     - ``allreduce_engine``
     - f75f768, 4a567ce; reorder of the commit that adds this row
     - tree alone on T10, ring mux input off its delay chain, scan reorder mended (experiment); ``equiv`` passes
     - not read
     - not read
     - capture -102.8 ps before repair (K9 -494.9 ps), read before the reorder was mended
     - not run
     - not run
     - not written
   * - G7
     - ``allreduce_engine``
     - f75f768, a338c9f
     - global route of K9, cells over a slice moved to its edge before each legalisation (124 cells), stopped in the slew repair after the last route (``DPL-0036`` inside ``repair_design``)
     - -258.5 after the timing repair (-380.6 before)
     - not read
     - 5 hold buffers
     - 0
     - not run
     - no database written
   * - G8
     - ``allreduce_engine``
     - f75f768, 2072cef
     - global route of K9 without the slew repair after the last route
     - -277.9
     - -233,809
     - -23.2 ps
     - not re-read (the log was overwritten)
     - not run
     - database written
   * - D3
     - ``allreduce_engine``
     - f75f768, 2072cef
     - detailed route of G8, 751.68 x 413.64 um; ECO stages passed through
     - -239.6
     - -208,482
     - -43.0 ps
     - 0
     - 0 (route)
     - 1,124,728 um of wire
   * - K11
     - ``allreduce_engine``
     - f75f768, 72b0509
     - tree and repair on T10 and E4's views, ring mux step, mended reorder, ring input capture check; ``equiv`` passes
     - -265.2 (-210.2 before repair)
     - -110,032
     - +8.7 ps, 5,041 hold buffers
     - not run
     - not run
     - 236,971 um2, 78%
   * - G9
     - ``allreduce_engine``
     - f75f768, 72b0509
     - global route of K11
     - -317.1
     - -250,432
     - -45.6 ps
     - 0
     - not run
     - database written
   * - D4
     - ``allreduce_engine``
     - f75f768, 9bd76bb
     - detailed route of G9 (53.6 min, 10 threads), ECO with slew and hold repair and 806 repeaters resized, 1,565 cells back to LVT
     - -289.5 before the ECO, -281.7 after its route
     - -238,297
     - -13.5 ps after the ECO
     - 0
     - 0 (route and ECO route)
     - 237,322 um2, 78%; 1,126,426 um of wire
   * - D5
     - ``allreduce_engine``
     - f75f768, f46ff84
     - port hold ECO on D4's routed database: 693 delay cells from one session per sign-off mode at FF, slew repair on D4's extraction (50 buffers), every wire routed again (79 min, 8 threads); ``equiv`` passes
     - -279.1 after its route
     - -216,354
     - -10.8 ps on 19 ingress scale registers (flow SDC)
     - 0
     - 0 (route)
     - 237,373 um2, 78%
   * - E6
     - ``reduce_slice``
     - f75f768, 72b0509
     - ECO of E3's route with a second repair on new global routes, every wire routed again (not kept)
     - -16.1 on the estimates, -7.1 after the route
     - -18
     - -2.4 ps
     - 0
     - 0 (route)
     - not kept
   * - E7
     - ``reduce_slice``
     - f75f768, 7d1002d
     - useful skew on E4's routed database: one BUFx3 SLVT in front of the decoder's stage 1 clock gate and one in front of ``requant.lane[3].datapath.p1_overflow``, every wire routed again from its guide (4 threads; a first route that kept the untouched wires was ended by the kernel at 27 GB)
     - -0.86 after its route; S6: -0.86 (SIGNOFF OPEN, 27 checks pass)
     - -1
     - +7.3 ps
     - 0
     - 0 (route; S6 drc passes)
     - 14,698 um2, 53%
   * - D7
     - ``allreduce_engine``
     - f75f768, 7d1002d
     - routed patch of D5: 8 clock driver copies and 5 moves, 28 edge chains built again through the spine (353 repeaters out, but only one of the 224 repeaters a chain made, at its tail, since ``insert_buffer`` renamed them), 2 wide spine nets split, general hold repair per mode at FF (153 buffers) and 7 port delay cells; rerouted on the third try (90 min, 22 GB); not taken further
     - -293.8 after the reroute
     - not read
     - -31.95 ps after the reroute
     - worst 2,470 ps at ``patch_chain_6_4240923/A``
     - 0 (route)
     - not read
   * - E8
     - ``reduce_slice``
     - f75f768, 935d85b
     - clock threshold stage on E7's routed database: ``delaybuf_7_core_clk`` and ``clkbuf_leaf_31_requant.lane[0].datapath.p1_clk`` from SLVT to LVT, no wire changed
     - +0.78 in the flow; S7: +0.78 (SIGNOFF PASS, 28 checks pass)
     - 0
     - +5.73 ps
     - 0
     - 0 (S7 drc passes)
     - 14,698 um2, 53%
   * - D8
     - ``allreduce_engine``
     - f75f768, eb61b07
     - D7's patch again with each chain repeater made at its site (224), on E8's views; reroute 63 min on 8 threads, peak 23.4 GB
     - -282.4 after the reroute; S13: -282.4 on 1,624 endpoints
     - -236,813 (flow)
     - S13: -38.3 ps at FF (148 endpoints in ``func``)
     - S13: 1 pin (``wire32184/A``, 461 ps)
     - 0 (route; drc not judged)
     - own-floor channels 10.79 um
   * - R1
     - ``reduce_slice``
     - f75f768, 73685d1
     - the slice rebuilt from the committed files on a new machine, synthesis to GDS with every ECO stage (8 threads); its ECO stage after ``5_5_vt`` read -6.69 ps, TNS -35 ps, hold +4.49 ps (E4: -7.0, -26, +6.0); the useful-skew stage passed its two branches, and the clock threshold stage gave two buffers of its branch slower twins (LVT, RVT)
     - -10.73 after the clock threshold stage, on ``tracker.alloc_onehot[9]``; S14: -10.73 on 17 endpoints (SIGNOFF FAIL, 27 checks pass)
     - -103
     - S14: +4.5 ps at FF
     - 0
     - 0 (S14 drc passes)
     - not read
   * - R2
     - ``reduce_slice``
     - f75f768, a56b463
     - R1's ``5_5_vt`` database with the register threshold stage (``5_6_seqvt``) in place of the useful-skew and clock threshold stages: 21 registers and one scan input buffer to SLVT, no new wire
     - +3.87 (flow); S16: +3.87
     - 0
     - S16: +4.49 ps at FF
     - 0
     - 0 (S16 drc passes)
     - S16: 53.3%
   * - T11
     - ``allreduce_engine``
     - 42fe097
     - placed and repaired on the slice's placed views, grant register per slice
     - -74.5 (``scan_out[13]``); slice inputs +1.6 at worst
     - -104
     - not run
     - not run
     - not run
     - 236,001 um2, 77%
   * - T12
     - ``allreduce_engine``
     - 0ff66c0
     - as T11, head register per link
     - -79.7 (``scan_out[10]``); slice inputs +57.4 at worst
     - -124
     - not run
     - not run
     - not run
     - 236,308 um2, 78%
   * - T13
     - ``allreduce_engine``
     - b81d0d8
     - as T12, four select registers a slice, 23 top chains
     - -22.1 (``egress_0_flit[68]``); slice inputs +63.4 at worst
     - -140
     - not run
     - not run
     - not run
     - 236,363 um2, 78%
   * - T14
     - ``allreduce_engine``
     - b81d0d8, 71002d5
     - placed and repaired on R2's views
     - -83.9 (``scan_out[16]`` at the core period); ``egress_0_flit[71]`` -11.8
     - -256
     - not run
     - not run
     - not run
     - 236,427 um2, 78%
   * - K12
     - ``allreduce_engine``
     - b81d0d8, 71002d5
     - tree and repair on T14; top registers at 572.3 ps, slice flops at 583.4 ps
     - -78.6 (``ingress[0].u_port.head[200]``)
     - -10,439
     - -79.9 ps (before the global route's repair)
     - not run
     - not run
     - not read
   * - G10
     - ``allreduce_engine``
     - b81d0d8, 71002d5
     - global route of K12 (Top spine)
     - -116.5 (pins into ``u_ingress_steering.slice[3].select``), 626 endpoints
     - -30,143
     - -114.6 ps (``ingress[2].u_port.input_flit[139]``)
     - 0 (18.7% use)
     - not run
     - not read
   * - D9
     - ``allreduce_engine``
     - b81d0d8, 71002d5
     - detailed route of G10, 1 h 26 min on 8 threads, peak 19.8 GB
     - -130.4 (ECO stage's extraction before repair)
     - -22,832
     - -138.9 ps at FF (ingress input registers)
     - 0
     - 0 (route; drc not judged)
     - not read
   * - R3
     - ``reduce_slice``
     - 944c590, a81ebc1 (RTL with the snapshot-read and scan-mode mends)
     - synthesis to GDS; placement -40.3, tree -66.8 (TNS -37k), global route -77.04 (TNS -28,268); ECO -60.97 before the threshold stages
     - -40.59 after ``5_6_seqvt``; S18: -40.59 on 394 endpoints (SIGNOFF FAIL, 25 checks pass)
     - -5,568
     - S18: -13.1 ps at FF in shift and capture (``scan_en``), +4.5 ps in func
     - 0
     - 0 (S18 drc passes)
     - not read
   * - R4
     - ``reduce_slice``
     - 944c590, 2cce47c
     - R3's flow with the clock gates balanced after the tree (three passes on placement estimates) and again on the routed extraction, and launch advance and capture delay in the ECO stage; tree -55.6 after repair, global route -76.19 (TNS -15,956), ECO -49.23 before, -51.66 after the skew steps, -57.74 after the reroute
     - -43.32 after ``5_6_seqvt``; S19 (partial): -43.32 on 43 endpoints, all from ``queue.port_word[4]``
     - -962
     - S19: +4.49 ps at FF
     - 0
     - 0 (route; drc not run in S19)
     - not read
   * - R5
     - ``reduce_slice``
     - 944c590, a13fb43
     - R4 through ``5_6_seqvt``, then the routed patch (launch advance on the routed extraction, sizing, hold, every wire routed again, repair on the new guides; -5.50 after its route), the threshold stages again and the clock buffer threshold stage (12 buffers to RVT: 9 for setup, 3 for the port window)
     - +3.76 after ``5_10_clockvt``; S20: +4.21 (before the port step; SIGNOFF FAIL on the port window, 49.2 ps); S21: +3.76 (SIGNOFF PASS)
     - 0
     - S21: +5.40 ps at FF in every mode
     - 0
     - 0 (patch route); S21 drc passes
     - 14,850 um2, 54%
   * - T16
     - ``allreduce_engine``
     - 944c590, bc71664
     - placed and repaired on R3's placed views, for the reset release skew check alone
     - +0.049 after repair; ``core_rst_n`` to the ``u_slice_0`` pin +7.3 against its 450 ps bound
     - not read
     - not run
     - not run
     - not run
     - not read
   * - T17
     - ``allreduce_engine``
     - 944c590, a81ebc1
     - placed and repaired on R3's final views
     - -26.69 (``scan_out``, at the core period in the flow SDC); functional paths -2.1
     - not read
     - not run
     - not run
     - not run
     - not read
   * - K14
     - ``allreduce_engine``
     - 944c590, a81ebc1
     - tree and repair on T17; top registers at 558.2 ps, slice flops at 555.1 ps
     - -79.86
     - -8,543
     - -76.82 ps
     - not run
     - not run
     - not read
   * - G12
     - ``allreduce_engine``
     - 944c590, a81ebc1
     - global route of K14
     - -143.95 (``u_slice_7/in_scale[4]``)
     - -30,033
     - -90.52 ps
     - 0 (18.32% use)
     - not run
     - 237,318 um2, 78%
   * - T18
     - ``allreduce_engine``
     - 944c590, a13fb43 (placement stages now restamped on the slice's views)
     - placed and repaired on R5's final views
     - -15.41 (``scan_out[15]``, at the core period in the flow SDC); functional paths -3.07
     - -52
     - -0.11 ps
     - not run
     - not run
     - 236,212 um2, 78%
   * - K15
     - ``allreduce_engine``
     - 944c590, a13fb43
     - tree and repair on T18
     - -81.69 (``u_ingress_steering.slice[1].select[7]``)
     - -9,565
     - -93.14 ps
     - not run
     - not run
     - 237,187 um2, 78%
   * - G13
     - ``allreduce_engine``
     - 944c590, a13fb43
     - global route of K15
     - -169.62 (``u_ingress_steering.slice[0].select``)
     - -30,834
     - -114.26 ps
     - 0 (18.41% use)
     - not run
     - 237,368 um2, 78%
   * - D10
     - ``allreduce_engine``
     - 944c590, the commit that records it
     - detailed route of G13, 1 h 31 min on 8 threads, peak 20.3 GB; final stage without ECO stages
     - S22: -175.8 at SS in ``func`` on 681 endpoints (``u_ingress_steering.slice[0].select[3]``)
     - not read
     - S22: -109.5 ps at SS, -87.9 ps at FF in ``func``; -28.6 ps at FF in ``shift``
     - 0
     - 0 (route); S22 drc stopped before its verdict
     - 237,368 um2, 78%
   * - R6
     - ``reduce_slice``
     - 944c590, a13fb43 (unchanged at 36940d4)
     - R5's flow rebuilt by ``make`` on another machine, 8 threads; global route -76.19 (TNS -15,956) and the ECO stage's first figures (-49.23 before its steps, -51.66 after the useful-skew steps) as R4; ECO stage -57.74 after its reroute, ``5_6_seqvt`` -43.32 (TNS -961.79, hold +4.49), all as R4; ``5_7_patch`` had started and had no figure at the commit that records this row
     - -43.32 after ``5_6_seqvt``
     - -962
     - +4.49 ps at FF
     - 0
     - 0 (``5_3_route``)
     - not read

The records of the runs that decided something are Slice placement, Top
placement, Top placement on the look-ahead steering (T11 to T13), Slice clock tree, Top clock tree and Slice sign-off, which holds the figures of the slice's first whole
sign-off run S1 on F1 (setup -21.9 ps at SS, hold +2.1 ps at FF).
T3 and T4 read -42.8 ps on a scan path through the top's lockup latch,
which the flow times at the core period (shift mode times it against the
test clock). Their worst functional paths are -37 ps (T3, ingress scale)
and -11 ps (T4, into slice 7). K4's figures are the flow SDC's test clock
and scan port paths, which the tree made 2 ns apart (see the record). K5
cuts those with the tree SDC, and its worst paths run from the west strip into
the slices' ``in_flit`` at the far columns. G2 is the top's global route: the
first route had no overflow at 16.6% use, repair inserted 258 buffers and one
hold buffer and resized 3,453 cells, and the incremental route that followed
stopped with ``GRT-0116`` (congestion) after 48 minutes, before any report
of where. A second try that let that route end with ``-allow_congestion``
repeated the repair to the same figures, finished with ``GRT-0115`` and kept
no routes, so the parasitics estimate after it stopped (``EST-0005``). It is
not committed. A route of K5's database with no congestion iterations then
showed where the overflow sits: on nets between wire buffers that repair had
placed in two different channels, whose straight path crosses a slice (the
scan inputs from the south edge, and some ingress data). The first route
detours them around the slice in its congestion iterations, the incremental
route could not. In G3 a level with hardened blocks is therefore routed again
in full after each repair, which ended with no overflow. That full route also
moves the clock nets, which is one reason why hold went from -50.4 ps at the
end of the hold repair to -120.5 ps at the end of the stage. The worst setup
paths still run from the west strip into ``u_slice_7/in_flit``, and 1.1 ns
slews remain on the scan input nets that detour around the bottom row.
E1, E2 and V2 are the slice's ECO stages on the routed database and D2 the
top's detailed route (Slice sign-off, Top route). Their WNS
and hold come from OpenRCX extraction in the ECO stage. ``reduce_slice_routed.png``
is now R5 and ``allreduce_engine_routed.png`` is D10 (M2 to M7, from the GDS of ``make final-top``), drawn by ``make pictures``
(``scripts/layout_picture.py``) from the GDS with the platform's layer
colours. ``allreduce_engine_placed.png`` is T13 (the look-ahead steering in orange at the east end of the ingress ports in blue, the slices' multiplexers among the light grey logic of the spine) and
``reduce_slice_placed.png`` is P5, drawn by
``scripts/placement_map.py`` from the placed DEF: each colour is one unit (by
its registers' names), light grey is logic that synthesis flattened, dark grey
the SRAMs.
T5 and T6 are the top placed from the final slice's views, whose abstract
now obstructs the whole outline. T6 is T5 placed again after the flow SDC
stopped ``core_clk`` at the ring registers' clock mux, and K6 is the tree of
the top clock tree record on T6. Its -339.9 ps is a scan input behind the
lockup latch, which the flow times at the core period. G4 is K6's global
route (29 minutes): no overflow (17.6% use), hold down to -28.5 ps from
G3's -120.5 ps, and setup at -371.4 ps on the ingress paths into
``u_slice_7/in_flit``. On the worst of them the launching register of the
west strip is clocked at 694 ps against a mean of 565 ps, and its last wire
into the slice takes 308 ps at a slew of 928 ps, since the full route after
repair detoured it and nothing repaired it again. It is not routed in
detail. T7 and K7 repeat T6 and K6 on the grid whose spine straps reach the
rows next to the slices, with the same figures to the picosecond. G5 then
repaired slew once more after the last full route: repair_design put 64
buffers on 30 nets, and legalisation failed on one of them
(``wire35205``, ``DPL-0036``), a wire buffer beyond the legaliser's reach
of 100 rows, most likely placed over a slice. That step is taken out of the
flow again (the commit that adds these rows), so the flow's global route is
G4's.

C5 to C7 are the slice's trees at the 169 um outline (Slice clock tree), E3
its routed layout and S3 its sign-off run (Slice sign-off). T8 is the top
placed on the placed slice's views of the new outline, on which the grid
variants W1 to W5 were judged (Top power grid), and T10 the same placement on
the views of C7, on which K8 is the tree (Top clock tree). T9's tree was
stopped: views of a placed slice carry no insertion.
