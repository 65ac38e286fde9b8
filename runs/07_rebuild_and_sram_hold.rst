Rebuild from a clean checkout, and hold margin at the SRAM inputs
=================================================================

Rebuild
-------

Every stage was rebuilt from a fresh checkout (commit ``a3c7955``, RTL as at
``10314dd``) with ``build/`` linked to an empty folder: synthesis, floorplan,
macros, scan, grid, placement, stitching, clock tree, routing, ECO, finish,
GDS merge, seal ring and front-end fill. The flow runs the router with 8
threads. It took 3 min 21 s. The whole sign-off of that layout (``full4``)
ended SIGNOFF OPEN with the mutation score and the top-layer item open, as
before, and its record check passed against ``runs/signoff.csv``, which was
recorded from run 5's layout.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5 (``full3``)
     - rebuild (``full4``)
   * - synthesized cells
     - 28,015
     - 28,015
   * - cell area
     - 523,389 um2
     - 523,390 um2
   * - wire length
     - 2,203,980 um
     - 2,203,981 um (router's log)
   * - setup, slow corner
     - +0.777161 ns
     - +0.777161 ns
   * - hold, fast corner
     - +0.054826 ns
     - +0.054826 ns
   * - power at the workload
     - 36.07 mW
     - 36.07 mW

The rebuild equals run 5. Nothing in the layout depends on a file that is
not committed. A second rebuild with the change below, once from the routed
database of the first and once from synthesis, gave the same ``final.def`` and
``final.v`` byte for byte, so the flow repeats at a fixed thread count.

Hold at the SRAM inputs
-----------------------

Hold at the fast corner was +0.055 ns at sign-off, on ``A_DIN[35]`` of both
correction banks, a table write. The SRAMs' fast view is characterized at
-55 C against the cells' -40 C, so these pins deserve more margin than the
rest. The ECO stage now puts a delay cell (``sg13g2_dlygate4sd1_1``) in front
of each SRAM input pin whose hold slack in any scene is under a margin of its
own, and touches nothing else.

At a margin of 0.1 ns the flow found two pins (0.076 and 0.077 ns by its own
extraction), and sign-off read the worst hold as +0.084 ns, now on head 5's
template macro. The flow reads hold at these pins about 22 ps better than
sign-off, so the margin was set to 0.125 ns: eight pins got a delay cell, and
no SRAM pin is among the worst hold ends at sign-off.

.. list-table::
   :header-rows: 1

   * - SRAM hold margin
     - cells added
     - setup (ns)
     - hold (ns)
     - worst hold end
     - run
   * - none (0.03 ns for all ends)
     - 0
     - +0.777
     - +0.055
     - correction bank 0 ``A_DIN[35]``
     - ``full4``
   * - 0.1 ns
     - 2
     - +0.777
     - +0.084
     - head 5 template macro
     - ``slack_m``
   * - 0.125 ns (kept)
     - 8
     - +0.777
     - +0.087
     - head 5 template ``read_data[8]``
     - ``slack_m2``

Setup is unchanged, since the worst setup path is a template read, not a
write into a macro. Flow figures after the ECO: setup +0.813 ns and hold
+0.101 ns in every mode. Three pins stood at 0.117 to 0.123 ns by the flow's
timer after the ECO's own routing. The whole sign-off of this layout is run
11.
