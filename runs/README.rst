Runs
====

Each row is one run of the flow on the full design. Timing is setup at the
slow corner with 5% derates and 250 ps uncertainty, in the func mode, until
the clock tree is built with ideal clocks. Area is the standard cells in the
netlist of the last stage reached and the utilization of the core by cells
and macros. A record stands beside each run that decided something.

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
