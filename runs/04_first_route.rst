First route of the full design
==============================

The placed design of ``03_first_placement.rst`` went on through scan
stitching, the clock tree and routing. The routing stage stops when global
routing ends with overflow, and it did.

Mouth congestion
----------------

Global routing ended with one upright track over capacity on Metal2, at die
(1627, 1757) to (1656, 1786) um. That is core (1113, 1243), just east of the
north block's lower row, in the gap between the block's east end and the
column above the east head macros. The placer had packed that gap with the
head output logic, 55 to 79% of each 40 um bin, while the free corner east of
it held no cells at all. The upright wires from the core to the north pads at
the block's east end all pass there.

The placement stage now lays a soft blockage over the gap before global
placement. It is found from the macros: from the north block's east end plus
one halo to the east column's west face, and from the north block's south edge
to the core's top edge (die x 1610 to 1711, y 1644 to 2147 um). Legalization
and repair may still use it. Bin densities in the gap fell to 0 to 21%, and
the cells moved into the corner east of it (53 to 73%).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - WNS at placement, ideal clocks (ns)
     - +0.741
     - +0.530
   * - global-route overflow (gcell edges)
     - 1
     - 0
   * - track usage
     - 8.01%
     - 8.04%
   * - tightest gcell, share of what detailed routing can fill
     - 107%
     - 100%
   * - detailed-route violations
     - 0 (trial)
     - 0
   * - antenna violations after routing
     - 0 (trial)
     - 0

Detailed routing took about 4 seconds. Routing
found 131 antenna violations on its way and mended them with jumpers and 7
diodes; check_antennas then found none. Signal wire is 2,177 mm with 269,589
vias.

Extracted timing
----------------

Timing from the router's own extraction was far worse than the estimate:
setup -2.50 ns and TNS -119.7 ns in the func mode at the slow corner. Every
bond-pad net (port, pad cell pad pin and bond pad) got 1.62 pF, 1.52 pF of it
on the pad pin, although these nets have no routed wire: the bond pad abuts
its pad cell. The clock pad alone then took 2.14 ns, and the failures were
the rst_n recovery paths into the adc_clk reset synchronizer and the SPI
registers (-1.64 ns), host_irq under its max-delay bound (-0.89 ns) and the
first scan link, scan_in[2] to u_spi.receive_shift[12]/SCD (-2.50 ns)::

    2    1.865    2.905    0.000    8.298 ^ rst_n (in)
    1    0.037    0.202    0.159    8.457 ^ u_pad_rst_n.u_cell/p2c (sg13g2_IOPadIn)
    ...
    -1.664   slack (VIOLATED)

Sign-off extracts with the open tools, which give these nets no parasitics,
so they carry only the Liberty pin capacitance (0.22 pF, which includes the
pad's metal). ``signoff --only slack,electrical`` on the same layout passed
every item, with setup +0.784 ns and hold +0.090 ns. The flow's timer now
reads the extracted parasitics of every net but the bond-pad nets
(``read_routed_parasitics`` in ``flow/scenes.tcl``), and its figures came
within 0.1 ns of sign-off's. No constraint was changed: the reset and
scan-link paths are within their bounds once the pad nets are right. The
scan link is still timed in the func mode, because the timer does not drop a
timing check on the scan flop's SCD pin when scan_en is held at 0; it meets
its crossing bound by 4.7 ns at the fast corner and was not worth an
exception.

The flow now times all three modes at both corners, and an ECO stage on the
routed database repairs any end under 0.05 ns of setup or 0.03 ns of hold
slack and routes the change. On this route it found none. A trial with a hold
margin of 0.15 ns added 1,193 cells, routed them with no violation and no
antenna fault, and raised hold at the fast corner from 0.10 to 0.17 ns; it
was not kept.

Not checked here
----------------

DRC, LVS and density ran later on the filled GDS (``05_filled_layout.rst``).
