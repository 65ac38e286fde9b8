First synthesis and the number of heads
=======================================

The first synthesis of the full RTL (all units, ``HEADS`` = 8) gave 27,943
standard cells, 3,792 of them registers, with 411,751 um2 of cell area. Ten
SRAM macros and 92 pad cells come on top. Synthesis keeps every module for
naming only, and ``scripts/cells_by_unit.py`` counts the flat netlist by unit.

.. list-table:: Standard cells by unit, ``HEADS`` = 8
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
   * - u_actuator
     - 4,142
     - 360
     - 53,685
   * - u_timebase
     - 3,856
     - 209
     - 44,791
   * - u_demodulator
     - 3,517
     - 392
     - 49,746
   * - u_registers
     - 3,359
     - 697
     - 58,265
   * - u_adc
     - 920
     - 238
     - 17,715
   * - u_bist
     - 613
     - 35
     - 7,379
   * - u_banks
     - 448
     - 168
     - 10,655
   * - u_spi
     - 389
     - 138
     - 8,875
   * - u_head_output
     - 201
     - 48
     - 3,706
   * - u_dac
     - 167
     - 44
     - 3,212
   * - u_reset
     - 20
     - 10
     - 657
   * - stw_core glue and chip top
     - 546
     - 5
     - 4,808
   * - head_channel 0 to 7 (each)
     - 1,211 to 1,228
     - 181
     - about 18,530
   * - total
     - 27,943
     - 3,792
     - 411,751

Head channels
-------------

``HEADS`` (6 to 8) is set to the value whose cell count lies nearest the
planned 32,000. The same RTL was synthesized with the parameter at 7 and 6 as
well (a copy of ``stw_core.v`` in the build folder, nothing committed):

.. list-table::
   :header-rows: 1

   * - HEADS
     - standard cells
     - distance from 32,000
   * - 8
     - 27,943
     - 4,057
   * - 7
     - 26,586
     - 5,414
   * - 6
     - 25,099
     - 6,901

Each head costs about 1,420 cells: 1,220 in the channel, the rest in the
register file, the BIST compare and the head output. ``HEADS`` stays at 8,
which is also the top of the allowed range. The head channel came out at
about half of the 2,600 cells that the plan assumed, so the whole design sits
about 4,000 cells below the estimate and the cell area about a third below the
640,000 um2 of the plan. The floorplan sizes the core from the netlist, so the
core shrank from about 1,740 um to 1,633 um at 52% utilization.

Synthesis estimated that the 8.33 ns clock is met with 0.02 ns to spare,
with its latest path into the demodulator's shared multiplier (``difference``
to ``product``). Placement is the first real figure (``03_first_placement.rst``).
