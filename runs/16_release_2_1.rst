Release 2.1
===========

Release 2.1 is commit ``e34c66c``. Its RTL clocks every register bank that
holds its value through a clock gate whose enable is the bank's load
condition, with the new value alone at D; release 2.0 held those banks
through a feedback multiplexer and clocked them every cycle. The chip was
synthesized, placed, routed and finished anew with release 2.0's floorplan,
outline, pads, grid and flow scripts. Before the RTL changed, the power basis
was corrected: sign-off's power check and the IR drop taken at it now cover
the tracking stretch of the workload run, not the whole run.

Commit ``9093f94`` was cloned into an empty folder with ``build/`` linked to
an empty folder, and ``make signoff SIGNOFF_OUT=build/signoff/final`` ran
there: synthesis, layout to the merged GDS, the whole sign-off and every
project check beside it. It took 71 minutes and ended with exit code 2. The
whole sign-off ended in SIGNOFF OPEN, and every project check passed but
two, each for a fault of its own script: ``power-window`` took the monitor's
closing line, printed after the bench's BENCH PASS, for the bench's verdict
(and ``power-window-fault`` passed for that wrong reason), and
``port-compare-fault`` could not apply its patch, which was written against
release 2.0's interrupt status. ``e34c66c`` fixes those two scripts and the
patch alone (and makes the fault check require the expected failure). The
same clone was moved to ``e34c66c``, whose layout is up to date in its
build, and ``power-window``, ``power-window-fault`` and
``port-compare-fault`` ran again there and passed. The release run,
``signoff run signoff/pienza_stw.toml --release``, ran on that checkout
(``build/signoff/release``). Every input of the sign-off run is the same in
both commits, so its verdict stands for ``e34c66c``; the other project
checks were not run again on ``e34c66c``.

``runs/signoff.csv`` was written before, by a recording run of its own
(``--record --only bench,size,placement,routing,power,slack,constrained,exceptions``)
on the same layout from the commit ``4f87b50``; ``9093f94`` adds that file
and the pending rows' text, and the layout of the clean checkout is the same
(final DEF checksum ``b57a2e57``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - open
   * - ``make signoff`` (``final``)
     - SIGNOFF OPEN, 30 checks passed (on ``9093f94``)
     - routing: top_layer, a 'tool:' row
   * - ``--release`` (``release``)
     - SIGNOFF FAIL, 30 checks passed (on ``e34c66c``)
     - routing: top_layer, failed by the release bars

Sign-off report
---------------

The whole sign-off of ``final``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 29 s
   PASS  placement    3 of 3 items passed, 31 s
   PASS  antenna      1 of 1 items passed, 68 s
   PASS  parasitics   3 of 3 items passed, 133 s
   PASS  electrical   28 of 28 items passed, 145 s
   PASS  slack        63 of 63 items passed, 153 s
   PASS  corners      15 of 15 items passed, 154 s
   PASS  crossings    13 of 13 items passed, 165 s
   PASS  grid         11 of 11 items passed, 178 s
   PASS  bench        17 of 17 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 233 s
   PASS  clocks       27 of 27 items passed, 238 s
   PASS  constrained  26 of 26 items passed, 239 s
   PASS  exceptions   3 of 3 items passed, 240 s
   PASS  sdc          31 of 31 items passed, 244 s
   PASS  macros       11 of 11 items passed, 280 s
   PASS  coverage     3 of 3 items passed, 283 s
   PASS  gatesim      24 of 24 items passed, 508 s
   PASS  power        5 of 5 items passed, 898 s
   PASS  mutants      2 of 2 items passed, 964 s
   PASS  rtl          7 of 7 items passed, 1029 s
   PASS  ir           2 of 2 items passed, 1126 s
   OPEN  routing      5 of 6 items passed, 1478 s
   PASS  lvs          24 of 24 items passed, 1807 s
   PASS  drc          3 of 3 items passed, 2407 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 317 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN pienza_stw (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels

Power basis
-----------

The workload run releases the datapath reset at the flops at 356,914.889 ns,
with HEAD_ENABLE at 0xFF and both loops closed, and asserts it again by a
CONTROL write at 431,528.571 ns; the run ends at 432,011.885 ns. Everything
before is SPI configuration with the datapath in reset. The window in
``signoff/pienza_stw.toml`` is 356,915 ns to 431,528 ns (74.6 us, 8,953 clk
edges), and ``make power-window`` reads both times from the run with a bound
monitor and checks the configuration against them. Release 2.0's layout was
measured again on that window; that is the baseline.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0, whole run
     - 2.0, window
     - 2.1, window
   * - power_mw
     - 35.75
     - 47.34
     - 32.36
   * - pad_power_mw
     - 11.76
     - 16.53
     - 16.53
   * - core (power less pads), mW
     - 23.99
     - 30.80
     - 15.84
   * - IR drop at that power
     - 0.249%
     - 0.374%
     - 0.176%
   * - IR drop at 1.25 times (``make ir-scaled``)
     - 0.311%
     - 0.467%
     - 0.220%

The core power over the window is 48.6% below release 2.0's, against the
target of 25%. The IR limit (2% at 1.25 times the tracking power) is met at
the window's power by both releases. Release 2.0's window figures come from
``signoff run --only power,ir`` on its layout with the window set
(``build/check/power20_window``); release 2.1's from the power and ir checks
of ``final``.

Power by class
--------------

From sign-off's per-instance report over the window (``make power-table``;
the whole table with clock tree levels and units is ``doc/power_2_1.rst``),
in mW:

.. list-table::
   :header-rows: 1

   * - class
     - 2.0
     - 2.1
     - change
   * - flip-flops (3,782)
     - 17.97
     - 7.33
     - -10.64
   * - clock tree (639 and 710 buffers)
     - 7.58
     - 3.70
     - -3.88
   * - of which free clk leaves (356 and 147)
     - 4.20
     - 2.33
     - -1.87
   * - clock gates (14 and 129)
     - 0.06
     - 0.36
     - +0.30
   * - pads
     - 16.53
     - 16.53
     - 0.00
   * - macros
     - 1.10
     - 1.10
     - 0.00
   * - other logic
     - 3.65
     - 2.96
     - -0.69
   * - spare cells
     - 0.44
     - 0.38
     - -0.06

The register file fell from 4.57 mW to 0.49 mW, each head channel from
about 1.35 mW to 0.55 mW, and the actuator loop from 1.60 mW to 0.37 mW.
What remains in the flip-flops is mostly registers that load at every edge:
the 384 SRAM read registers (1.94 mW), the timebase accumulator and
increments, the CORDIC stages, whose gates are open 99.8% of the window, the
ADC read side and the head output registers.

Bank duties
-----------

``make bank-duty`` measured each bank's load enable over the window on
release 2.0's RTL (``doc/bank_duty_2_0.rst``): 2,739 flops in banks of four
or more loaded at under half of their clock's edges, 860 at half or more.
Every bank under one half in release 2.0 is gated in release 2.1 (2,743
flops in its table, which counts gated banks at their gate's duty). The
banks left on the free clock, with their duty:

- SRAM read registers, 384 flops, 1.0: the proof with the macros as boxes
  cannot cover a gate on a flop that records a read (design review J2).
- timebase accumulator, inc, nco_increment (1.0), actuator phase, ADC
  pointers and synchronizers (1.0), table_return and template_enable (1.0,
  shift and pulse registers).
- ADC read register and head output registers, 0.5001 (J5).
- SPI bit counter and shift registers on spi_sclk (1.0 and 0.71).

The head enables are 1 through the window, so the head's own gate is open
and the new field gates carry the head enable in their terms.

Checks of the change
--------------------

- Bench: all twelve runs of the locked bench pass on the RTL and, in
  ``final``, on the synthesized and final netlists from every start.
  Coverage 99.4% of lines and 98.2% of branches; mutants 27 of 30 and 18 of
  20 in control logic (J7 lists the three new survivors).
- ``make equiv-2-0``: EQUIVALENT, mode strict, register by register, all
  3,782 registers paired, the ten macros compared at their pins; it lets off
  scan_en held at 0, the control rule (glitches on clocks and resets), and
  reads every library clock gate as the load enable of its registers. The
  copy proved has the gates' open-in-reset term taken out: with it, the
  checker compares the gated registers' data pins while their reset is
  asserted and finds them different, though the reset holds them (J1).
  ``make equiv-2-0-fault`` inverts the enable of the actuator's sample gate
  and the proof fails. The final netlist is proved equal to 2.1's RTL as
  before (``final-equiv`` and sign-off equiv).
- ``make port-compare``: every output pin at every clk edge and change in
  all twelve tests, 2,330,063 lines compared from the first release of
  rst_n, no difference between release 2.0's RTL and 2.1's.
  ``make port-compare-fault``: host_irq one clk cycle late passes the locked
  bench in every test and fails the comparison in seven.
- ``make gate-domains``: 129 gates, every enable cone on registers of the
  gate's own clock. ``make gate-domains-fault``: a FIFO entry gate on
  adc_clk with the clk register fifo_running in its enable fails the query
  at that gate alone. In a separate run on a netlist linked into a
  database, sign-off's crossings check also failed that patch (an unlisted
  crossing from fifo_running to the gate's enable); it is not kept as a
  ``[[fault]]``, since the configuration reads the routed DEF.

Layout
------

The layout ran with release 2.0's scripts except one setting: global
routing overflowed by one track on one upright Metal2 edge in the north
block at release 2.0's 0.45 adjustment, and keeps 0.4 in hand now.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - cells at synthesis (sign-off size)
     - 28,196
     - 23,448
   * - cells placed and routed
     - 33,535
     - 28,796
   * - cell area
     - 522,411 um2
     - 483,075 um2
   * - utilization (cells and macros)
     - 54.8%
     - 55.3%
   * - clock gates
     - 14
     - 129
   * - routed signal and clock nets
     - 33,253
     - 28,619
   * - wire length
     - 2,195,751 um
     - 2,113,140 um
   * - setup, slow corner (sign-off)
     - +0.822 ns
     - +0.802 ns
   * - hold, fast corner (sign-off)
     - +0.087 ns
     - +0.084 ns
   * - setup and hold with fill (``make fill-timing``)
     - +0.666 ns, +0.103 ns
     - +0.580 ns, +0.091 ns
   * - spare cells (``make check-spares``)
     - 690 in 69 groups, 2.16%
     - 590 in 59 groups, 2.16% of 27,375 instances, farthest flop
       125.7 um

The synthesis counts fewer cells, since every hold multiplexer of a gated
bank is gone; the spares are recounted by the flow at the same share of the
new instance count.

Setup is 20 ps short of release 2.0's +0.822 ns. The path is release 2.0's
closest one, head 6's template macro output to its read register
(A_DOUT[16] to read_data[16]): the rebuilt tree clocks that macro 85 ps
later (2.194 ns against 2.109 ns) and the read register 61 ps later. Hold at
the fast corner is 3 ps short of +0.087 ns, on the scan shift path from the
actuator's error_sum[3] to the DAC's frame_pending. With fill in the
router's extraction, setup is 86 ps short of +0.666 ns on release 2.0's
closest path there, the timebase's nco_increment to phase_code[0]: its
launching flop is a 1x flop where release 2.0's repair had left a 2x one,
since the flow, which extracts without fill, saw the path at +0.71 ns, and
the launch clock arrives 59 ps later. Hold with fill is 12 ps short of
+0.103 ns, on the scan path from head 6's read_data[18] into the head
output's early_level[5], which now sits behind the earlier-cycle gate and
is clocked later. None is below zero.

Leaf buffers. With the free clk leaves at 4.2 mW in release 2.0, a trial
stage swapped each leaf buffer for the 2x buffer where every sink then saw
at most 0.12 ns of slew at the slow corner: 148 of 570 leaves. Over the
window the free clk leaves fell from 2.333 mW to 2.322 mW, and repair added
0.084 mW of buffers, so the core power rose by 0.011 mW; the swap was not
kept. The 59 spare flops stay on clk leaves (0.378 mW, 2.4% of the core
power), so that a metal-only ECO can use them without a new clock
connection.

Project checks
--------------

Project checks of ``make signoff`` on ``9093f94`` (``final``), and the
three run again on ``e34c66c``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - final-equiv
     - final netlist equal to the RTL, scan_en at 0
   * - scan-sim, scan-capture-sim
     - three chains of 1,260, 1,261 and 1,261 flops shift; 32 capture
       patterns, 122,272 bits (3,782 flops and 39 pins each) equal to the
       stitched view at zero delay, slow and fast, no timing check violated;
       A_BIST_EN held at 0; 2,944 flops capture both values and a change
       (2,981 in release 2.0)
   * - scan-capture-fault, scan-bist-enable-fault
     - the planted NAND-to-NOR and the ungated BIST enable fail, for their
       causes alone
   * - bist-sim, bist-sim-fault
     - March C- passes at zero delay, slow and fast (bist_done 5,126 or
       5,127 cycles after bist_en); the planted stuck bit gives flag 0x008
   * - xcheck, xcheck-netlist
     - no unknown output after reset, RTL and final netlist
   * - check-floorplan, check-floorplan-final
     - utilization 54.2% placed; 28,619 routed nets on Metal1 to Metal5
   * - check-spares
     - 590 cells in 59 groups, 2.16% of 27,375 instances; farthest flop
       125.7 um
   * - fill-timing
     - setup +0.580 ns, hold +0.091 ns with fill (named above)
   * - pinout-check
     - pinout current
   * - spi-margin
     - spi_mosi needed 3.57 ns and spi_cs_n 3.21 ns before the sampling
       edge at slow (release 2.0: 3.93 and 3.58); the received word now
       sits behind its gate, whose clock arrives later
   * - drift-sim, drift-sim-fault, drift-sim-release-1.1
     - pass at slow and fast from 8.2 ns and 3.0 ns (slow, p = 8.2 ns:
       underflow at +8.75 ns, overflow at -91.22 ns); planted faults fail;
       release 1.1 fails every later run at its read register
   * - adc-mutants
     - 11 of 11 caught
   * - power-window, power-window-fault
     - failed on ``9093f94`` (script fault, above); on ``e34c66c`` the
       window 356,915 to 431,528 ns checked against the release at
       356,914.889 ns and the re-assertion at 431,528.571 ns; the early
       window fails on its opening time
   * - port-compare, port-compare-fault
     - 2,330,063 lines in 12 tests, no difference from release 2.0; the
       fault failed to apply on ``9093f94``; on ``e34c66c`` the late
       host_irq passes the bench in all 12 tests and differs in 7
   * - equiv-2-0, equiv-2-0-fault
     - EQUIVALENT, strict, register by register; the inverted sample gate
       enable fails
   * - gate-domains, gate-domains-fault
     - 129 gates, 0 faults; the planted FIFO entry gate fails alone
   * - ir-scaled
     - 0.176% at 32.36 mW, 0.220% at 1.25 times (40.45 mW)
   * - views
     - every view read back; timing of the views equal to the runs they
       match
   * - power-table, power-table-fault
     - the table adds up to sign-off's figures; the cut and zeroed reports
       fail

Not run or open
---------------

- routing top_layer and fill_extraction stay 'tool:' rows, tried again on
  release 2.1: the 72 bond-pad pins on TopMetal2, and sign-off's extraction
  giving head_data[10]'s pad net 51.76 fF with and without fill, where the
  router's extraction gives 68.51 fF and 51.75 fF.
- The equivalence proof leaves out the gates' reset term (J1) and test-mode
  resets; the pin comparison runs at zero delay from equal start values.
- No weaker proof mode finished on the full chip for registers without a
  partner, so any future added enable register needs another approach.
