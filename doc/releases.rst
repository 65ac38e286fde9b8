Pienza-STW releases
===================

Every release of Pienza-STW is one commit of this repository, laid out and
signed off from a clean checkout of that commit. None is signed off: each
ended its whole sign-off in SIGNOFF OPEN on the same tool row, the routing
check's top-layer item (README, What is open).

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - change
     - run record
   * - 1.0
     - ``67f58db``
     - first release, RTL frozen at ``10314dd``
     - ``runs/11_release.rst``
   * - 1.1
     - ``a67c681``
     - metal-only change of release 1.0
     - ``runs/14_release_1_1.rst``
   * - 2.0
     - ``bd0f02d``
     - every ADC FIFO read qualified by the synchronized write pointer
     - ``runs/15_release_2_0.rst``
   * - 2.1
     - ``e34c66c``
     - clock gates on every register bank that holds, for power
     - ``runs/16_release_2_1.rst``
   * - 2.2
     - ``75ff610``
     - stuck-at patterns, their coverage and the tester program; release
       2.1's layout
     - ``runs/17_release_2_2.rst``
   * - 2.3
     - ``2b6ff88``
     - IR drop at the power of all heads writing, stuck-at injection with
       held-value replays, redundant faults only by proof; release 2.1's
       layout
     - ``runs/18_release_2_3.rst``
   * - 2.4
     - ``6d86da5``
     - production test time cut to 12.29 ms by twenty-four chains on shared
       pins and head patterns shared by the eight heads; a new layout, RTL
       unchanged
     - ``runs/19_release_2_4.rst``
   * - 2.5
     - ``76a3264``
     - four RTL mends (DAC frames at a datapath reset entry, offset-0
       wedges in the first revolution, macro accesses at the BIST start, the
       SPI word at a spi_cs_n rise on the 48th edge); a new layout
     - ``runs/20_release_2_5.rst``

Release 2.5
-----------

Release 2.5 mends four faults of release 2.4's RTL and lays the chip out
anew from release 2.4's floorplan and scripts.

- The DAC serializer takes the datapath reset request (CONTROL.dp_reset or
  the BIST select) at the first edge after it rises, so the 0x8000 frame
  always follows an entry and a frame in progress is cut at the next rise
  of dac_sclk.
- The first cycle after the datapath reset is a revolution start with its
  strobe for every head's scheduler, so a head at HEAD_OFFSET 0 writes its
  first wedge at bit 0 of revolution 0.
- The register file refuses template and table accesses from the edge at
  which the BIST synchronizer's first stage is high, one edge before the
  macros move to their BIST port.
- spi_cs_n clears nothing that the 48th spi_sclk edge samples for the word.
  The bit counter and accept flag restart on a pulse of the core clock
  between frames and move only at edges that sample spi_cs_n low.

The bench's regression run (``+test=regression``, which also runs the
latency test) and ``make spi-frame-end`` fail on release 2.4 and pass on
release 2.5, and so does the locked windows run, whose model writes the
wedge at bit 0 of revolution 0. The RTL, constraints and layout are those of
``4b11e61``. Stuck-at coverage, 96.91% test and 93.19% fault coverage,
misses release 2.4's floor of 96.95% and 93.29% (README, What is open).
``make signoff`` on a clean checkout of ``76a3264`` ended in SIGNOFF OPEN
(29 checks passed, only routing top_layer open) with every project check
passing, and the release run in SIGNOFF FAIL on that row alone. ``make
release-2.4`` builds release 2.4.

Release 2.4
-----------

Release 2.4 keeps release 2.3's RTL and lays the chip out anew from release
2.1's floorplan and scripts. The stitch step builds twenty-four chains of
157 to 158 flops: chains 0 to 2 on scan_in and scan_out as before, and
chains 3 to 23 from the 21 ADC data pins, each through a link buffer of its
own to a FIFO entry bit that its pin already loads, to 21 head bus and DAC
outputs, each through a multiplexer before its pad that test_mode AND
scan_en selects. Outside scan shift every pin carries its function, capture
included, and the final netlist is proved equal to the RTL with scan_en at
0. Head patterns are generated once and applied to all eight heads, the
other groups' patterns are merged on their care bits, and the witnesses of
the faults that the redundancy proof finds testable are added. The set is
1,545 patterns, 12.29 ms at 20 MHz against 238.5 ms, at 97.00% test
coverage and 93.35% fault coverage. ``make release-2.3`` builds release 2.3.

Release 2.3
-----------

Release 2.3 (``2b6ff88``) changes no design file, so its layout is release
2.1's, byte for byte. The static drop is now signed at the requirements'
own case, all heads writing while both loops track. A second bench
(``tb/allheads``) runs the workload's setup and then holds all eight write
gates high for 3,064 cycles, and a second sign-off configuration
(``signoff/pienza_stw_allheads.toml``) runs sign-off's power and IR over that
stretch: 51.27 mW, 0.184% at 1x and 0.230% at 1.25 times, against 1.6% and
2%. ``make allheads-ir`` holds the window to the bench's record. The
stuck-at injection passes: a fault that leaves its unload unknown because
it stops some flops' clock is replayed with those flops held at 0 and at 1.
A fault counts as redundant only when a miter over its whole fan-out proves
it, which leaves 589 of the 818 earlier RE faults and moves 229 to not
detected, for 96.95% test coverage (97.62% collapsed).

``make signoff`` on a clean checkout of ``2b6ff88`` ended in SIGNOFF OPEN
(30 checks passed, only routing top_layer open) with every project check
passing, the new all-heads, proof and replay checks included. The release
run ended in SIGNOFF FAIL on the same row (``runs/18_release_2_3.rst``).

Release 2.2
-----------

Release 2.2 (``75ff610``) adds stuck-at test patterns for the final netlist
and changes no design file, so its layout is release 2.1's, byte for byte
(``final.def`` md5 ``b57a2e57ab99045fafaf841bc4a0c5a6`` in both builds).
``make stuck-at-patterns`` models the capture logic in test mode, has quaigh
generate patterns, and writes them as STIL with the fault list and a
summary: 3,779 patterns (a chain test, two reset patterns and 3,776
captures), 238.5 ms at 20 MHz, and 97.06% stuck-at test coverage of 204,340
faults (97.77% collapsed; fault coverage 93.29%). ``make stuck-at-sim``
plays every pattern on the final netlist at zero delay and a fixed subset at
the slow and fast SDF, and ``make stuck-at-inject`` forces a stratified
sample of faults into the netlist. The README was shortened, the chain table
of the integration notes is now traced from the netlist, and the write-gate
duties over the power window are measured from the workload run.

``make signoff`` on a clean checkout of ``3392773`` ended in SIGNOFF OPEN
(30 checks passed, only routing top_layer open) with every project check
passing but ``stuck-at-inject``, which saw 297 of its 300 sampled detected
faults (design review K8), and ``views``, fixed by ``75ff610`` and then
passed. The release run ended in SIGNOFF FAIL on the same row
(``runs/17_release_2_2.rst``).

Release 2.1
-----------

Release 2.1 clocks every register bank that holds its value through a clock
gate whose enable is the bank's load condition, where release 2.0 held such
banks through a feedback multiplexer on a clock edge every cycle. 129 gates
now cover the register file's settings and ports, the ADC FIFO entries (on
adc_clk), the head channels' schedule, word 0 copy and field registers, the
timebase, demodulator and actuator state, the DAC frame registers and the
SPI received word (on spi_sclk). The reason is the power while tracking:
flip-flops took 18.0 mW of release 2.0's 30.8 mW of core power over the
tracking stretch, almost all of it clock-pin power of registers that held.
Function is unchanged at every pin and register, every edge count included,
and the register map and ID stay 0x5354_0208. The chip was synthesized,
placed, routed and finished anew with release 2.0's floorplan, pads, grid
and flow scripts.

The power is now measured over the tracking stretch of the workload run,
from the release of the datapath reset with all eight heads enabled and both
loops closed to the end of tracking (356,915 ns to 431,528 ns), instead of
the whole run, which is mostly SPI configuration. On that basis:

.. list-table::
   :header-rows: 1

   * - figure, power window
     - release 2.0 (``bd0f02d``)
     - release 2.1
     - target
   * - power (sign-off power_mw)
     - 47.34 mW
     - 32.36 mW
     -
   * - pads (pad_power_mw)
     - 16.53 mW
     - 16.53 mW
     -
   * - core (power less pads)
     - 30.80 mW
     - 15.84 mW (-48.6%)
     - at least 25% below release 2.0
   * - IR drop at 1.25 times the power
     - 0.467%
     - 0.220%
     - 2%

Release 2.0's figures over the whole run were 35.75 mW and 0.311% at 1.25
times, and the README of release 2.0 gave those as the workload power.
``doc/power_2_1.rst`` splits both releases by class, clock tree level and
unit, and ``doc/bank_duty_2_0.rst`` and ``doc/bank_duty_2_1.rst`` give every
bank's load duty over the window. The window is not all heads writing
(``integration.rst``, Power while tracking).

``make signoff`` from a clean checkout of ``9093f94`` (``build/signoff/final``,
run 16 in ``runs/README.rst``) took 71 minutes. Its whole sign-off ended in
SIGNOFF OPEN (30 checks passed), and every project check passed but
``power-window`` and ``port-compare-fault``, which failed on faults of their
own scripts (exit code 2). ``e34c66c`` fixes those scripts and the fault's
patch alone. Both checks and ``power-window-fault`` then passed on it, on the
same build, and the other project checks were not run again there. The open
item, the routing check's top-layer item, is a fault of the sign-off command
on a padded chip and stands as a 'tool:' row in ``signoff/pending``, with a
project check in its place, as in every earlier release. A second 'tool:'
row, under a key of the project's own, says that sign-off's extraction
leaves the metal fill out. Both were tried again on release 2.1 and stand.

The release run (``signoff run --release``, 44 minutes) ended in SIGNOFF
FAIL (30 checks passed, only routing top_layer failed), because the release
bars fail every open row. It was made on ``e34c66c``, whose sign-off inputs
are those of ``9093f94``. ``runs/signoff.csv`` was recorded on that layout.

Release 2.0
-----------

Release 2.0 (``bd0f02d``) qualifies every ADC FIFO read by the synchronized
write pointer. Its drift ranges hold unchanged in release 2.1:

- later drift: no flag below 2T - p (8.47 ns at p = 8.2 ns), then
  fifo_underflow;
- earlier drift: 7.0 ns within the 13-cycle latency figure, fifo_early from
  p, and fifo_overflow at p + 10T.

Releases 1.0 and 1.1
--------------------

Release 1.0 (``67f58db``) is the first layout of the RTL frozen at
``10314dd``. Release 1.1 (``a67c681``) is a metal-only change of it: make
rebuilds release 1.0's database, checks it against its checksums and applies
the ECO, with the RTL change as a patch.

RTL freeze
----------

The RTL of release 1.0 was frozen at ``10314dd``. The core side (1,632.96
um, from the measured cell and macro areas at 52% utilization) and the die
(2,666 um, set by the pad ring) are derived in ``doc/specification.rst``,
Floorplan and sizes. Release 1.1 changed the RTL by a patch, which release
2.0 has folded into ``rtl/``. Release 2.0 changes the RTL after the freeze
for one reason, the review finding F2 of release 1.1 (the ADC FIFO read an
entry within a flop's window of its write after a later drift of adc_clk,
with no flag), and only in the FIFO's read side and the registers that show
and restart it. Release 2.1 changes how registers that hold are clocked, for
power, and is proved equal to release 2.0's RTL register by register with
the clock gates read as load enables (``make equiv-2-0``).

Building earlier releases
-------------------------

The present release is built from the sources of the checkout. Releases 1.0,
1.1, 2.0, 2.1 and 2.2 are built from their own commits, which ``make
release-1.0``, ``make release-1.1``, ``make release-2.0``, ``make
release-2.1`` and ``make release-2.2`` clone from the repository's
history into a folder of their own under ``build/``. Each then runs that
commit's own make with its own settings, the router on 8 threads as when the
release was laid out.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - command
     - what the release's make builds
     - layout
   * - 1.0
     - ``67f58db``
     - ``make release-1.0``
     - ``make gds``: synthesis, layout and the merged GDS
     - ``build/release-1.0/build/flow``
   * - 1.1
     - ``a67c681``
     - ``make release-1.1``
     - ``make eco-gds``: release 1.0's database, rebuilt and checked against
       its checksums, then the metal-only ECO and its merged GDS
     - ``build/release-1.1/build/eco/flow``
   * - 2.0
     - ``bd0f02d``
     - ``make release-2.0``
     - ``make gds``: synthesis from release 2.0's RTL, layout and the merged
       GDS
     - ``build/release-2.0/build/flow``
   * - 2.1
     - ``e34c66c``
     - ``make release-2.1``
     - ``make gds``: synthesis from release 2.1's RTL, layout and the merged
       GDS, the same layout as releases 2.2 and 2.3
     - ``build/release-2.1/build/flow``
   * - 2.2
     - ``75ff610``
     - ``make release-2.2``
     - ``make gds stuck-at-patterns``: release 2.1's layout and release
       2.2's stuck-at patterns (STIL md5 ``d8f65a22``)
     - ``build/release-2.2/build/flow``, ``build/release-2.2/build/atpg``

``RELEASE_1.0_GOALS`` to ``RELEASE_2.2_GOALS`` name
other targets of the release's own Makefile, for example ``make release-1.1
RELEASE_1.1_GOALS=signoff`` for release 1.1's whole sign-off and project
checks, which also need ``patch`` for its RTL patch. Both commits must be in
the clone's history, so a shallow clone needs ``git fetch --unshallow``
first. By hand, release 1.1 is built the same way in any folder:

.. code-block:: sh

   git clone --no-checkout <repository> release-1.1
   cd release-1.1
   git checkout --detach a67c681
   make eco-gds
