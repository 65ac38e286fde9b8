First placement of the full design
==================================

The netlist of ``01_first_synthesis.rst`` went through floorplan, macro
placement, scan flop swap, power grid and timing-driven global placement with
electrical repair (``make place``). Timing below is from ``make place-timing``:
slow corner (1.08 V, 125 C), 5% derate early and late on cells and nets,
250 ps setup uncertainty, placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ns)
     - TNS (ns)
   * - func
     - +0.741
     - 0
   * - bist
     - +0.741
     - 0
   * - shift
     - +29.173
     - 0

Every mode meets setup at placement, 1.16 ns better than the target of
-0.42 ns. No path needs a change of the RTL for timing now.

Size
----

The core is 1,633 um square in a die of 2,666 um, with cells and macros
covering 53.6% of it. Placement brought the standard cells from 27,943 to
31,242: about 2,300 buffers from timing-driven placement, 289 from electrical
repair and 650 tie cells, which repair spread out because single ties drove
too many pins. The ceiling is 64,000.

Worst endpoint groups
---------------------

Endpoints are grouped by register without the bit index (func mode)::

    slack  bits  endpoints                               worst start
    0.741    32  u_timebase.inc                          u_registers.control[2]
    0.871     1  u_timebase.clamped                      u_registers.control[2]
    0.882     3  u_timebase.phase_code                   u_timebase.nco_increment[4]
    0.887   256  g_head[*].u_head.u_template.read_data   g_head[7] template A_DOUT[26]
    0.891    16  u_timebase.product                      u_timebase.accumulator[28]
    0.914    32  u_registers.read_buffer                 u_registers.request_addr[11]
    0.935    19  u_demodulator.product                   u_demodulator.gain[4]
    0.982    64  u_banks.u_bank0.read_data               bank 0 A_DOUT[5]
    0.983    64  u_banks.u_bank1.read_data               bank 1 A_DOUT[27]
    1.008    32  u_demodulator.position                  u_demodulator.delta_valid
    1.023    32  u_timebase.slot_phase                   u_timebase.slot_phase[0]
    1.026    72  u_demodulator.cordic[*].y_out           cordic[0].step[0]
    1.069    72  u_demodulator.cordic[*].x_out           cordic[0].step[0]
    1.075    28  u_actuator.partial_high                 u_actuator.operand_b[7]
    1.081   192  g_head[*].u_head.start_before           u_registers.wedge_period[1]
    1.095    29  u_actuator.partial_low                  u_actuator.operand_b[12]
    1.107    96  g_head[*].u_head.field_remaining        u_registers.wedge_count[0]
    1.147    32  g_head[*].u_head.bit_select             u_registers.wedge_count[0]
    1.158    40  u_actuator.product                      u_actuator.partial_high[1]
    1.287    32  u_timebase.integ                        u_registers.control[2]

Named paths
-----------

.. list-table::
   :header-rows: 1

   * - path
     - from
     - to
     - arrival (ns)
     - slack (ns)
   * - SRAM read
     - head 7 template, A_CLK to A_DOUT[26]
     - its read_data[26]
     - 6.868
     - +0.887
   * - SRAM address
     - u_registers.wedge_count[0]
     - head 6 template address
     - 6.154
     - +1.300
   * - NCO accumulate
     - u_timebase.accumulator[4]
     - u_timebase.accumulator[31]
     - 5.836
     - +1.870
   * - phase code
     - u_timebase.nco_increment[4]
     - u_timebase.phase_code[0]
     - 6.843
     - +0.882
   * - write-gate compare
     - u_registers.wedge_period[1]
     - g_head[1].u_head.start_before[23]
     - 6.644
     - +1.081

The SRAM read is the macro's clock-to-output (6.725 ns with the late derate)
and one buffer into the register beside the macro. With ideal clocks it has
0.89 ns left, and it will lose whatever the clock tree adds at the macro's
A_CLK ahead of its register, so the tree must reach each macro no later than
its read register. The loop filter (``inc``, from the loop enable through the
shifted product and integrator, the 35-bit sum and the clamp) is now the
worst path, and the phase code's comparisons of 8r against j times the
increment come next. Both are one-cycle paths of the timebase and keep about
0.75 ns for clock skew.

Congestion
----------

Global placement estimated its top 1% of bins at 1.02 of the target
density. A trial global route of the placed database, with the routing stage's
layer settings (Metal2 to Metal5, adjustments 0.65, 0.5 and 0.15) and nothing
saved, used 9.0% of the tracks (Metal2 12.6%, Metal3 12.5%, Metal4 9.2%,
Metal5 6.1%). After eight extra iterations, 3 tracks of overflow remained on 3
gcell edges, all in one spot at core (1113, 1243) to (1142, 1272) um. That is
the north-east mouth between the north head block and the east column, where
the head output registers and head clock reach the east pads' north end.

Not checked here
----------------

Hold, the fast corner, clock skew and the macros' clock insertion, since the
clocks are ideal. Scan chains are not stitched yet, so shift mode times only
scan_en into the flops. Equivalence passed on this netlist
(``02_placed_equivalence.rst``), and the early sign-off run passed lock, sdc,
constrained and exceptions.
