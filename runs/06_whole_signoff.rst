Whole sign-off on the filled, merged layout
===========================================

Run ``full2`` of the sign-off command (1.6d) on commit ``0dbafe3``, on the
layout of run 5 (routed, metal fill in the database, seal ring, Activ and
GatPoly fill, merged GDS), all three modes (func, shift, bist) at the slow,
typical and fast corners. It took 22 minutes on this machine. The same run
with ``--record`` (``full3``) wrote ``runs/signoff.csv``.

Summary lines of the report, as printed (notes left out)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 23 s
   PASS  placement    3 of 3 items passed, 26 s
   PASS  antenna      1 of 1 items passed, 54 s
   PASS  bench        16 of 16 items passed, 89 s
   PASS  crossings    13 of 13 items passed, 91 s
   PASS  parasitics   3 of 3 items passed, 96 s
   PASS  grid         11 of 11 items passed, 96 s
   PASS  electrical   28 of 28 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  corners      15 of 15 items passed, 101 s
   PASS  slack        63 of 63 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  macros       11 of 11 items passed, 142 s
   PASS  constrained  26 of 26 items passed, 148 s
   PASS  clocks       27 of 27 items passed, 149 s
   PASS  sdc          31 of 31 items passed, 150 s
   PASS  exceptions   3 of 3 items passed, 150 s
   PASS  gatesim      22 of 22 items passed, 237 s
   PASS  power        5 of 5 items passed, 372 s
   FAIL  mutants      1 of 2 items passed, 373 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent); see build/.../mutants/mutants.csv
   PASS  ir           2 of 2 items passed, 557 s
   PASS  rtl          7 of 7 items passed, 566 s
   OPEN  routing      5 of 6 items passed, 803 s
           fail top_layer: 72 nets above Metal5: adc_clk on TopMetal2 at 105.000 1333.000 um, adc_enc_clk on TopMetal2 at 105.000 361.000 um, adc_fringe[0] on TopMetal2 at 105.000 442.000 um, adc_fringe[10] on TopMetal2 at 105.000 1414.000 um, adc_fringe[11] on TopMetal2 at 105.000 1495.000 um and 67 more [open: 72 signal ports above Metal5: every signal port is its bond pad's 70 um TopMetal2 pin; no routed signal wire is above Metal5]
   PASS  lvs          24 of 24 items passed, 1050 s
   PASS  drc          3 of 3 items passed, 1301 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       15 of 16 items passed, 0 s
           fail listed: 3 figures are not in runs/signoff.csv (--record writes them): bench_cycles, bench_head_bits_per_cycle, power_mw
   SIGNOFF FAIL pienza_stw (not signed off): 27 passed; failed: mutants, record; open: routing; not applicable: frozen, rebuilt, levels, faults

Verdict: SIGNOFF FAIL, not signed off. The two misses are in
``signoff/pending``:

* mutants: 22 of 30 caught (73.3%, limit 85%). Survivors, from
  ``mutants/mutants.csv``: timebase ``raw_above`` stuck at 0; the actuator's
  derivative saturation; the SPI clear stuck at 1; the clk pad inverted; the
  ADC read synchronizer never reset; stage 1 of the clk reset synchronizer
  stuck at 1; a template word-0 copy taking another head's write; bit 7 of a
  head's field_remaining stuck at 0. Each needs a directed test.
* routing, top_layer: the 72 signal ports are the bond pads' TopMetal2
  pins; no routed signal wire lies above Metal5 (the project's floorplan
  check, layers item, passes).

Project checks on the same layout
---------------------------------

.. code-block:: text

   IR PASS: 0.305% at 36.07 mW; 0.381% at 1.25 x (45.09 mW), limit 2.0%
   PASS share    690 spare cells in 69 groups are 2.16% of 31991 instances (at least 2.0%)
   PASS reach    every one of 3792 flops lies within 200 um of a spare group, the farthest u_core.g_head\[1\].u_head.fetch_address\[3\]$_DFFE_PN0P_ at 118.2 um
   check_spares: all checks passed
   chain 0: 1264 flops
   chain 1: 1264 flops
   chain 2: 1264 flops
   scan: every chain shifts its flush and pattern
   XCHECK PASS: no unknown output in 379 cycles after reset
   PASS square         core 1633.0 by 1633.0 um
   PASS utilization    53.6% of the core holds cells and macros (50 to 65%)
   PASS keepout_cells  0 instances in the 150 um keep-out 
   PASS keepout_place  a placement blockage covers the keep-out
   PASS keepout_route  routing obstructions on Metal1 to Metal5 cover the keep-out; open: 
   PASS orientation    10 macros, none turned by 90 degrees 
   PASS macro_edge     every macro has its 20 um halo inside the core 
   PASS macro_spacing  macros stand at least 40 um apart 
   PASS mouth          4 macros in the east column, north-east mouth 120.1 um (at least 80)
   PASS pin_sides      signal pads on their sides 
   PASS supply_pads    supply pads per side as planned 
   PASS layers         signal and clock routing held to Metal1 to Metal5
   check_floorplan: all checks passed
