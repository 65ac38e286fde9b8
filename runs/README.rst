Runs
====

Each row is one run of the flow on the full design. Timing is setup at the
slow corner with 5% derates and 250 ps uncertainty, in the func mode, until
the clock tree is built with ideal clocks. Once routed, WNS and TNS are the
worst setup over all modes at the slow corner and hold the worst over all
modes at the fast corner, from extracted parasitics with the tree in place.
DRC is the router's count of violations unless KLayout is named. Area is the
standard cells in the netlist of the last stage reached, without fill and
decap, and the utilization of the core by cells and macros. A record stands
beside each run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - 1
     - 94d62d7, HEADS 8
     - synthesis
     - (estimate +0.02)
     - --
     - --
     - --
     - --
     - 27,943 cells, 411,751 um2
     - ``01_first_synthesis.rst``
   * - 2
     - 94d62d7, HEADS 8
     - global placement
     - +0.741
     - 0
     - not timed
     - 3 tracks on 3 gcell edges (trial)
     - --
     - 31,242 cells, 53.6%
     - ``02_placed_equivalence.rst``, ``03_first_placement.rst``
   * - 3
     - 94d62d7, HEADS 8
     - detailed route, mouth blockage
     - -2.496 (bond-pad nets as the router extracts them)
     - -119.745
     - +0.101
     - 0
     - 0, no antenna fault
     - about 33,400 cells, 55%
     - ``04_first_route.rst``
   * - 4
     - 94d62d7, HEADS 8
     - detailed route, all six scenes, ECO (nothing to repair)
     - +0.739 (sign-off +0.784)
     - 0
     - +0.102 (sign-off +0.090)
     - 0
     - 0, no antenna fault
     - about 33,400 cells, 55%
     - ``04_first_route.rst``
   * - 5
     - 94d62d7, HEADS 8
     - filled, sealed GDS; whole sign-off
     - +0.777 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0; KLayout 0 after the corner fix
     - 33,545 cells, 523,389 um2, 55%
     - ``05_filled_layout.rst``
   * - 6
     - 10314dd, HEADS 8 (bench 0dbafe3)
     - whole sign-off of run 5's layout, all modes and corners
     - +0.777 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0 (KLayout), LVS pass
     - 33,545 cells, 523,389 um2, 55%
     - ``06_whole_signoff.rst``
   * - 7
     - 10314dd, HEADS 8 (flow a3c7955, 05fdf56)
     - rebuild from a clean checkout, then 0.125 ns hold margin at the SRAM
       inputs
     - +0.777 (sign-off)
     - 0
     - +0.055, then +0.087 (sign-off)
     - 0
     - 0
     - 33,545 cells, then 8 more; 54.8%
     - ``07_rebuild_and_sram_hold.rst``
   * - 8
     - 10314dd, HEADS 8
     - run 7's layout with and without its metal fill, sign-off's and the
       router's extraction
     - +0.777 (sign-off, either), +0.656 (router, with fill)
     - 0
     - +0.087 (sign-off), +0.101 (router, with fill)
     - --
     - --
     - as run 7
     - ``08_fill_extraction.rst``
   * - 9
     - 10314dd, HEADS 8
     - hand-off views of run 7's layout, read back
     - +0.777 (views, equal to sign-off)
     - 0
     - +0.087 (views, equal to sign-off)
     - --
     - --
     - as run 7
     - ``09_handoff_views.rst``
   * - 10
     - 10314dd, HEADS 8
     - scan capture and BIST on run 7's final netlist, zero delay and SDF
     - --
     - --
     - --
     - --
     - --
     - as run 7
     - ``10_scan_bist_sims.rst``
   * - 11
     - 10314dd, HEADS 8 (release 67f58db)
     - ``make signoff`` from a clean checkout, then the release run
     - +0.777 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 0
     - 0 (KLayout), LVS pass
     - 33,553 cells, 523,505 um2, 54.8%
     - ``11_release.rst``
   * - 12
     - 10314dd with ``eco/release-1.1.patch``, HEADS 8
     - release 1.0 rebuilt exactly, the metal-only ECO of the BIST select,
       whole sign-off
     - +0.777 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 0
     - 0 (KLayout), LVS pass
     - 33,553 cells, 523,505 um2, 54.8%; 0 cells added or moved
     - ``12_release_1_1_eco.rst``
   * - 13
     - as run 12
     - scan capture with no mask and BIST on the ECO netlist; release 1.0
       failing the scan checks
     - --
     - --
     - --
     - --
     - --
     - as run 12
     - ``13_release_1_1_scan_bist.rst``
   * - 14
     - 10314dd with ``eco/release-1.1.patch``, HEADS 8 (release a67c681)
     - ``make signoff`` from a clean checkout, then the release run
     - +0.777 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 0
     - 0 (KLayout), LVS pass
     - 33,553 cells, 523,505 um2, 54.8%
     - ``14_release_1_1.rst``
   * - 15
     - bd0f02d, HEADS 8 (release 2.0)
     - synthesis and layout anew from the 2.0 RTL; ``make signoff`` from a
       clean checkout, then the release run
     - +0.822 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 0
     - 0 (KLayout), LVS pass
     - 33,535 cells, 522,411 um2, 54.8%
     - ``15_release_2_0.rst``
   * - 16
     - 9093f94, then e34c66c, HEADS 8 (release 2.1 e34c66c)
     - clock gating of the registers that hold, synthesis and layout anew;
       power over the tracking window; ``make signoff`` from a clean
       checkout, then the release run
     - +0.802 (sign-off)
     - 0
     - +0.084 (sign-off)
     - 0
     - 0 (KLayout), LVS pass
     - 28,796 cells, 483,075 um2, 55.3%
     - ``16_release_2_1.rst``
   * - 17
     - 3392773, then 75ff610, HEADS 8 (release 2.2 75ff610)
     - stuck-at patterns, coverage, pattern simulation and fault injection
       on release 2.1's unchanged layout; ``make signoff`` from a clean
       checkout, then the release run
     - +0.802 (sign-off)
     - 0
     - +0.084 (sign-off)
     - 0
     - 0 (KLayout), LVS pass
     - 28,796 cells, 483,075 um2, 55.3%
     - ``17_release_2_2.rst``
   * - 18
     - 2b6ff88, HEADS 8 (release 2.3 2b6ff88)
     - IR at the power of all heads writing from a second bench and
       configuration, stuck-at injection with held-value replays,
       redundant faults by proof, on release 2.1's unchanged layout;
       ``make signoff`` from a clean checkout, then the release run
     - +0.802 (sign-off)
     - 0
     - +0.084 (sign-off)
     - 0
     - 0 (KLayout), LVS pass
     - 28,796 cells, 483,075 um2, 55.3%
     - ``18_release_2_3.rst``
   * - 19
     - 2b6ff88's RTL, HEADS 8 (release 2.4, layout of ``292a1c4``)
     - twenty-four scan chains on shared pins, head patterns shared by the
       eight heads, a layout anew from release 2.1's floorplan;
       ``make signoff`` from a clean checkout, then the release run
     - +0.797 (sign-off)
     - 0
     - +0.091 (sign-off)
     - 0
     - 0 (KLayout), LVS pass
     - 30,086 cells, 494,992 um2, 55.8%
     - ``19_release_2_4.rst``
   * - 20
     - release 2.5 RTL, HEADS 8 (layout of ``4b11e61``)
     - four RTL mends, a layout anew from release 2.4's scripts; ``make
       signoff`` from a clean checkout, three times
     - +0.829 (sign-off)
     - 0
     - +0.098 (sign-off)
     - 0
     - 0 (KLayout), LVS pass
     - 28,090 instances, 491,428 um2, 55.6%
     - ``20_release_2_5.rst``
   * - 21
     - release 2.5 RTL, HEADS 8 (layout of ``4b11e61``)
     - the corrected bench model; ``make signoff`` from a clean checkout of
       ``76a3264``
     - +0.829 (sign-off)
     - 0
     - +0.098 (sign-off)
     - 0
     - 0 (KLayout), LVS pass
     - 28,090 instances, 491,428 um2, 55.6%
     - ``21_release_2_5_signoff.rst``
   * - 22
     - release 2.5 RTL, HEADS 8 (layout of ``4b11e61``)
     - the bench's bank swap sweep; ``make signoff`` from a clean checkout
       of ``94204eb``
     - +0.829 (sign-off)
     - 0
     - +0.098 (sign-off)
     - 0
     - 0 (KLayout), LVS pass
     - 28,090 instances, 491,428 um2, 55.6%
     - ``22_bank_swap_sweep.rst``
