Release 2.4
===========

Release 2.4 cuts the production test time from 238.5 ms to 12.29 ms at 20
MHz without lowering the stuck-at coverage. The RTL is release 2.3's, file
for file. The layout is new from release 2.1's floorplan, outline and
scripts, and the stitch step builds twenty-four chains on shared pins.

Cause and fix
-------------

Release 2.3's 3,779 patterns each shifted through three chains of 1,260 to
1,261 flops. No two groups' patterns were merged, since the generator writes
every bit (K1), and the eight head channels, copies of one module, took
about 580 patterns each, one head after another.

Before any layout, the pattern steps were run on release 2.3's final
netlist with the test time taken at 158 flops a chain
(``runs/stuck_at_estimate_2_4.rst``): 1,574 patterns, 12.52 ms, 97.06% test
coverage, so the layout went ahead.

- Chains. ``flow/stitch.tcl`` shares the 3,782 flops among 24 chains by
  their distance to each chain's line from input pad to output pad, within
  one flop of each other (157 to 158), and orders each chain as a short path
  (``scripts/scan_order.py``). Chains 0 to 2 keep scan_in and scan_out.
  Chains 3 to 23 start at the ADC data pins (west, south to north), each
  through a buffer of its own on the pad net to the FIFO entry bit nearest
  the pad that the pin already loads, and end at a multiplexer before one of
  21 outputs: dac_sync_n, dac_din, head_data[13:0] and head_gate[6:2], taken
  in the same turn round the ring. head_phase and the north-east end of the
  north side stay clear of the mouth beside the keep-out, and head_gate[0]
  and head_gate[1] had the least functional slack (3.83 and 3.97 ns on
  release 2.3). Each multiplexer's select is an AND of test_mode and
  scan_en placed by its pad. A chain may not end at a synchronizer's first
  stage or at the register that drives its own shared pin (chain 14 did,
  finding X5).
- Patterns. Head patterns are generated for head 0 and copied to all eight
  heads by register name, with top-ups from each head's own group. The other
  groups' patterns are merged where their care bits agree, and the proof's
  witnesses of the faults it finds testable are merged in. DT comes only
  from fault simulation of the final set.
- Timing. The first layout had setup +0.537 ns in the router's view, on the
  timebase adder into the count gate, since the repair stopped at 0.1 ns.
  Setup is now repaired to 0.9 ns at the clock tree and 0.8 ns on global
  routes. Sign-off then read hold at 0.078 ns, on a scan link and at an
  SRAM input that the router saw above 0.1 ns. A wider hold margin for the
  whole ECO padded the paths into the SRAM inputs with 1,125 cells and cost
  0.17% of test coverage, so the ECO now puts a delay cell of its own in
  front of each scan data pin short of 0.12 ns and each SRAM input short of
  0.16 ns (107 cells in all).

.. code-block:: text

   Scan chain 14: u_core.u_head_output.early_gate\[3\]$_DFF_PN0_ moved to the end in place of u_core.u_head_output.gate_out\[3\]$_DFFE_PN0P_
   scan order: 3782 flops in 24 chains, 121938 um pad to pad in all
   Spare cells: 59 groups of 10 for 26716 cells, every scan flop within 125 um of a group
   ECO: 69 scan data pins under the hold margin of 0.12 ns
   ECO: 38 delay cells in front of SRAM inputs
   ECO: 107 cells added, 1 resized
   scan wire: 3782 scan data links and 24 chain ends, 130.0 mm cell to cell

Each ADC pad net keeps the functional D path's own hold cells ahead of the
branch (107 delay cells on the 21 pins against release 2.3's 109), and three
links took 11 delay cells on their branch. The final netlist is proved equal
to the RTL with scan_en at 0 (``make final-equiv``, 70 s).

Before and after
----------------

=====================================  ==================  ==================
figure                                 release 2.3         release 2.4
=====================================  ==================  ==================
chains                                 3 of 1,260-1,261    24 of 157-158
scan links, cell to cell               157.3 mm            130.0 mm
patterns (chain, reset, capture)       3,779 (1, 2, 3,776) 1,545 (1, 2, 1,542)
tester cycles                          4,770,369           245,823
test time at 20 MHz                    238.5 ms            12.29 ms
faults                                 204,340             210,364
test coverage (collapsed)              96.95% (97.62%)     97.00% (97.75%)
fault coverage                         93.29%              93.35%
setup, sign-off                        +0.802 ns           +0.797 ns
hold, sign-off                         +0.084 ns           +0.091 ns
setup and hold with fill               +0.580, +0.091 ns   +0.696, +0.105 ns
cells placed and routed                28,794              30,086
cell area                              483,075 um2         494,992 um2
routed nets                            28,619              30,250
spare cells                            590, 2.16%          590, 2.06%
power, tracking window (sign-off)      32.36 mW            32.88 mW
core power, tracking window            15.84 mW            16.35 mW
core power, all heads writing          17.87 mW            18.40 mW
IR at 1.25 x, tracking window          0.220%              0.234%
IR at 1.25 x, all heads writing        0.230%              0.248%
SPI input need (mosi, cs_n)            3.57, 3.21 ns       3.67, 4.17 ns
=====================================  ==================  ==================

Core power stays 46.9% below release 2.0's 30.80 mW over the same window
(the target is 25%). It rises 0.51 mW over release 2.3 with the upsized
paths of the wider setup repair, the multiplexers and the links.

Setup is 5 ps short of release 2.1's +0.802 ns on SRAM bank 1's read path
(A_DOUT[38] to read_data[38]): the macro's clock arrives at 2.305 ns and its
read register's at 1.984 ns, with a clock-to-output of 6.80 ns (finding X1).

.. list-table:: Classes (uncollapsed)
   :header-rows: 1

   * - class
     - release 2.3
     - release 2.4
   * - DT
     - 153,820
     - 158,218
   * - DI
     - 36,818
     - 38,162
   * - UU
     - 4,142
     - 4,146
   * - TI
     - 1,040
     - 1,077
   * - BL
     - 1,927
     - 1,947
   * - RE
     - 589
     - 736
   * - AU
     - 5,646
     - 5,949
   * - ND
     - 358
     - 129
   * - PT
     - 0
     - 0

The netlist is new, with 6,024 more faults, so the counts are not a move of
the same faults. The new cells (multiplexers, selects, links and the timing
repair) bring DI and DT up. The proof found 148 candidates testable on the
first pattern set, and each witness detects its fault once added, so no
fault stays ND but the 129 clock gate test enables stuck at 0 (ND by rule).
The proof of the final set gave 736 RE, 10 AU (test constraint) and 1 AU
(macro shadow).

Pattern runs
------------

Each on 8 threads in the working tree, on the final netlist:

==========================  ===============================================  ======
run                         result                                           time
==========================  ===============================================  ======
``stuck-at-patterns``       1,545 patterns, 12.29 ms, 97.00%                 535 s
``stuck-at-heads-fault``    head 3 loses 114 of head 0's 6,474 (limit 1%)    80 s
``stuck-at-prove-fault``    four planted faults take ND, AU, AU and ND       2 s
``stuck-at-sim``            whole set at zero delay, 5,311,200 bits, and     205 s
                            65 patterns at slow and fast, no mismatch
``stuck-at-inject``         300 of 300 DT and DI seen, 2 by replays;         265 s
                            12 of 50 AU and ND seen at a known bit
``scan-sim``                24 chains at zero, slow and fast, order held     7 min
``shared-pins-sim``         21 shared pins in shift, capture, function       12 s
==========================  ===============================================  ======

The generator and the merging took 535 s of the 60 minutes allowed, and the
injection 265 s of its 30. The planted faults of the chain test (two
neighbouring flops swapped), the STIL reader (an expectation carried into
shift, a compare at an output no chain ends at), the shared-pin bench (a
select of test_mode alone), the pinout (one wrong test function) and the
chain table each fail for their own reason.

Sign-off
--------

Commit ``292a1c4`` was cloned into an empty folder with ``build/`` linked to
an empty folder, and ``make signoff SIGNOFF_OUT=build/signoff/final`` ran
there in 87 minutes. It ended in SIGNOFF FAIL on one density rule, with
routing top_layer open and 28 checks passed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2662 s
           fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 1200.00) in pienza_stw

The 24-chain routing left one 800 um window at 24.6% Metal2 and fill. The
fill now comes to 0.6 um of other Metal2 instead of 1.0 um (the rule is 0.42
um), which brings that window to 29.3% and changes nothing but the fill
(commit ``6d86da5``; the netlist is byte for byte the same). Every project
check of that run passed but ``views``, whose read-back of the hand-off
views in shift at the slow corner came 5.8 ps from the router's run, over
its 5 ps tolerance (below).

Commit ``6d86da5`` was then cloned afresh in the same way and ``make
signoff`` ran again, in 96 minutes. Every project check passed but
``views``, which failed as before:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2954 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN pienza_stw (not signed off): 29 passed; open: routing; not applicable: lock, frozen, rebuilt, levels
   figures: synth_cells=23448 cell_area_um2=4.9499e+05 power_mw=32.875 setup_slack_ns=0.79694 hold_slack_ns=0.091259 timed_endpoints=41745

``signoff run signoff/pienza_stw.toml --release --out build/signoff/release``
followed in the same checkout once the whole sign-off had ended, in 60
minutes:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1752 s
   PASS  drc          3 of 3 items passed, 3108 s
   SIGNOFF FAIL pienza_stw (not signed off): 29 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels

The clone lies where sign-off finds no locked limits beside it, so its lock
check was not applicable; ``signoff run --only lock`` in the working tree of
the same commit passed (3 of 3 items). The record check passed against
``runs/signoff.csv``, which a run of its own (``--record --only
bench,size,placement,routing,power,slack,constrained,exceptions``, 20
minutes) had written from this layout before the release commit.

The views check's worst shift path runs from scan_en through the scan_en
tree, a select gate and its multiplexer, six hold delay cells and the
head_gate[5] pad into the 5 pF board load (3.93 ns of pad delay at a 2.08
ns slew). On ``6d86da5`` the router's run reads 9.709 ns of slack and the
open timer reading the hand-off views 9.703 ns (9.714 and 9.709 ns on
``292a1c4``). The cause of the 5.8 ps between the two
timers was not traced, and the check stays failed.

Not run or still open
---------------------

- Patterns are merged on each group's generator inputs as care bits; the
  three-valued simulation counts the detections that hold whatever the fill
  (148,970 of 152,620) but does not narrow the care bits (X2).
- The head check's 1% limit is set between the correct copy's worst loss
  and the planted copy's (X3).
- The shared-pin bench runs at zero delay only (X4).
- The held-value replays assume the stopped flops or the macro outputs hold
  a constant level, which is not proved.
- The injection saw 12 of its 50 AU and ND faults detected at a known bit on
  the fixed subset, all of them clock gate test enables stuck at 0, which
  stay ND by rule (release 2.3 saw 10 of the same kind).
- Release 2.3's tool rows (routing top_layer, fill_extraction) stay open.
- ``make views`` fails on the 5.8 ps between the views' read-back and the
  router's run in shift at the slow corner (above).
