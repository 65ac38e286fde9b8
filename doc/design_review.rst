Pienza-STW design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row gives the failing case they worked
through, its severity, the fix that the plan or the design took, and the test
or run that covers it. Bench runs are named by their plusargs (``test=NAME``)
and run in CI through the sign-off bench check.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A reset released by a synchronizer on spi_sclk, which runs only in a
       frame, loses bits 0 and 1 of every command; raising spi_cs_n right
       after the last edge resets a word that clk is still taking.
     - serious
     - spi_cs_n clears the shift register and bit counter directly; the
       received word and its toggle reset with rst_n only.
     - test=spi (minimum lead, first frame after rst_n, spi_cs_n raised
       after the 48th edge)
   * - R2
     - Resetting the ADC domain mid-traffic jumps the Gray write pointer, so
       stale samples with the wrong pairing are read and new ones dropped.
     - serious
     - The ADC reset never touches the pointers; entries written in reset
       are marked invalid, so the occupancy stays fixed.
     - test=resets (ADC reset alone, several lengths, no stale or repeated
       sample, first invalid and first valid sample at their stated
       adc_clk edges)
   * - R3
     - An increment of 2^32 does not fit, so a correction near the top rate
       wraps the increment to zero and the pattern stops.
     - serious
     - The increment is clamped to 0 to 2^31; a clamp sets lock_lost.
     - test=rates (clamp with lock_lost, pattern keeps running)
   * - R4
     - No mode timed scan capture across the muxed clocks, where the
       synchronizers become short clk paths.
     - serious
     - The shift mode leaves scan_en free and times shift and capture at
       20 MHz.
     - sign-off timing in mode shift; scan simulation on the final netlist
   * - R5
     - One phase code per 60 MHz word cannot place two bit edges.
     - serious
     - At most one strobe per word (increment at most 2^31); head_phase is
       the code of that strobe.
     - test=rates (every edge's code at low, middle and top rates)
   * - R6
     - A phase code taken from the top bits of the remainder scales with the
       bit rate and is wrong at low rates.
     - serious
     - code = floor(8 r / inc), computed in the stage after the NCO.
     - test=rates
   * - R7
     - A FIFO read that waits on the synchronized pointer moves the
       crossing latency by a cycle, which moves the locked pattern.
     - serious
     - The read side runs on a fixed two-cycle schedule; the pointers only
       flag errors.
     - test=adc_phase (several adc_clk phases, same locked output)
   * - R8
     - A reference phase taken from the accumulator alone does not turn once
       per clock-head period when k > 0, and the loop cannot lock.
     - serious
     - Reference phase = ({bit count, acc} >> k), top 8 bits.
     - test=lock (each supported k)
   * - R9
     - Macros turned by 90 degrees put their Metal4 supply bars parallel to
       the Metal5 straps, so they are never connected.
     - serious
     - No macro is turned; the north block stands as two facing rows.
     - floorplan check in CI (orientation); the grid stage fails on an
       unconnected supply pin
   * - R10
     - The two head blocks met in the north-east corner with their halos
       overlapping and only 15 um gaps into the corner.
     - serious
     - Positions derived from the core side; 40 um between pairs; a mouth of
       at least 80 um.
     - floorplan check in CI (halos, mouth, keep-out)
   * - R11
     - A pad register ahead of the FIFO and a second distribution register
       make the sample latency 16 cycles.
     - serious
     - Capture straight into the FIFO entries, one distribution register;
       the bench measures the latency from the pins, limit 13.
     - test=regression, which opens with the latency test (FIGURE
       sample_latency_cycles)
   * - R12
     - An unrolled CORDIC and two multipliers cost a head channel.
     - serious
     - CORDIC of four stages of four micro-rotations; one multiplier for
       sine and cosine.
     - cell count by unit in runs/
   * - R13
     - Status outputs at 25% of 120 MHz cannot be met through a 16 mA pad
       into 5 pF.
     - serious
     - host_irq, bist_done and bist_fail are levels bounded by set_max_delay
       of one period with no hold check.
     - sign-off timing in modes func and bist

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A head whose clock was gated while idle keeps a stale bit count and,
       enabled in mid-revolution, writes its wedge at the wrong angle.
     - serious
     - Each head's bit count and wedge scheduler run on the free clock; only
       the template, field and pattern logic is gated.
     - test=windows (head enabled in mid-revolution)
   * - S2
     - After an ADC reset alone the FIFO restarts with an arbitrary
       occupancy, which adds up to 6 cycles of latency for good.
     - serious
     - Entries written during the ADC reset are marked invalid and the
       pointers keep their rate, so the occupancy cannot change.
     - test=resets (ADC reset of several lengths, latency after it)
   * - S3
     - Scan shift through a reset synchronizer resets every flip-flop on
       that reset.
     - serious
     - In test_mode every internal asynchronous reset, the SPI clear and the
       ADC and datapath resets included, comes from rst_n through a
       reset_mux ahead of the synchronizers.
     - scan simulation through every chain on the final netlist
   * - S4
     - A window that starts or ends in the middle of a 2-bit word has no
       defined gate or data level.
     - moderate
     - head_gate is the OR of both cycles; the out-of-window cycle carries
       the level of the word's other cycle.
     - test=windows (both strobe parities at each end)
   * - S5
     - An SPI write whose frame straddles the release of rst_n is accepted,
       and can be torn.
     - serious
     - A frame is accepted only if the register file was out of reset at
       its first edge, synchronized into spi_sclk.
     - test=spi (frames straddling the release, and frames whose first edge
       comes 3 ns before and 3 ns after the register file leaves reset)

Findings at closure
-------------------

These came up in sign-off runs, project checks and new tests after the RTL
freeze. None needed an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Hold into the correction banks' data pins was +0.055 ns at the fast
       corner, and that figure rests on the SRAMs' fast view, which is
       characterized at -55 C against the cells' -40 C.
     - moderate
     - The ECO stage puts a delay cell in front of each SRAM input pin under
       0.125 ns of hold by the flow's timer (0.1 ns at sign-off); eight
       cells.
     - ``runs/07_rebuild_and_sram_hold.rst``; sign-off slack
   * - C2
     - Sign-off's extraction ignores the metal fill in ``final.def``, so
       timing is not re-signed with fill in the extraction as the
       specification asks.
     - moderate
     - The flow's own extraction of the filled database times every mode at
       slow and fast (``make fill-timing``); listed as a tool row in
       ``signoff/pending``. From release 1.1 the hand-off SPEF is that
       extraction, so that it matches the GDS.
     - ``runs/08_fill_extraction.rst``; ``make fill-timing``; ``make
       views``
   * - C3
     - The routing check's top-layer item counts the bond pads' TopMetal2
       pins as signal nets above Metal5, whatever the routing does.
     - minor
     - The floorplan check holds every routed signal and clock wire and via
       of the final DEF to Metal1 to Metal5; listed as a tool row.
     - ``make check-floorplan-final`` (item routed_layers)
   * - C4
     - The SPI input budget (valid 20 ns after the rising spi_sclk edge) is
       out of reach of a mode 0 host that changes spi_mosi at the falling
       edge, 25 ns after the rising one at 20 MHz.
     - moderate
     - None in the design. The chip's own need is measured at the slow
       corner: spi_mosi 3.99 ns and spi_cs_n 3.52 ns before the sampling
       edge. ``doc/integration.rst`` gives the host rule from it: a host
       that launches at the falling edge keeps the spi_sclk period at or
       above 2 x (4.0 ns + its clock-to-output and board delay).
     - ``make spi-margin``; no host was timed
   * - C5
     - The DAC scoreboard searched for an alignment of slot and position,
       so a mutant that shifted the actuator's update by a cycle survived.
     - moderate
     - The scoreboard checks every frame at the fixed delays that the
       specification now states.
     - test=datapath (DAC steps at all four release phases)
   * - C6
     - Scan capture had never been simulated: the scan simulation held
       scan_en high throughout.
     - moderate
     - A capture test loads patterns, pulses one capture in test_mode and
       compares the unloaded response with the stitched netlist before
       routing.
     - ``make scan-capture-sim`` and ``make scan-capture-fault``
   * - C7
     - The hand-off Liberty models drop exceptions given with ``-to``, so
       the one-period bound and the cut hold on host_irq, bist_done and
       bist_fail are not in them.
     - minor
     - None; the integration notes give those outputs' timing.
     - not tested

Review of the release 1.1 plan
------------------------------

Release 1.1 holds the SRAMs' BIST select low through scan test, as a
metal-only ECO on release 1.0. The plan of that change had the same kind of
review, with the released design and its run records as input.
The last column names release 1.1's targets (commit ``a67c681``). From
release 2.0, which is laid out from the RTL, ``make final-equiv`` takes the
place of ``make eco-equiv``, the scan capture reference is the stitched
database of the same run, and ``make scan-bist-enable-fault`` (the macros'
A_BIST_EN moved back to the ungated flop in a copy of the netlist) takes the
place of release 1.0's netlist in the A_BIST_EN watch.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - One spare gate would have to drive the ten A_BIST_EN pins over a tree
       of about 2.2 mm (0.42 pF) at a fanout of 10, above the NOR2's 0.3 pF,
       the fanout limit of 8 and the pins' 1 ns transition.
     - serious
     - The gate sits between the synchronizer flop and the buffer tree that
       release 1.0 built for it. Only the flop's scan successor stays on the
       ungated output; every functional load takes the gated signal, in the
       RTL too.
     - ECO stage report (new nets' fanout, transition and load before
       routing); sign-off electrical and slack on the release 1.1 layout
   * - E2
     - An equivalence check with scan_en free cannot pass, since every scan
       flop takes its scan input in the netlist.
     - serious
     - scan_en is held at 0 and test_mode is free; sign-off's synthesis
       netlist is release 1.1's RTL synthesized.
     - ``make eco-equiv``; sign-off equiv and rtl
   * - E3
     - A scan capture reference written from the stitched database would
       still hold release 1.0's logic, and a new synthesis would change the
       chain order.
     - serious
     - The same connection edit is applied to a copy of the stitched
       database, which gives the reference; the timed comparison has no
       mask.
     - ``make scan-capture-sim`` at zero delay, slow and fast
   * - E4
     - A bench assertion on the RTL could not fail, since the RTL bench never
       raises test_mode with bist_en high and bist_active is in no chain
       there.
     - serious
     - The netlist scan benches assert that each macro's A_BIST_EN stays
       constant through shift and capture; the RTL bench raises bist_en
       inside a test_mode window.
     - ``make scan-sim`` and ``make scan-capture-sim``; the release 1.0
       netlist failing both
   * - E5
     - BIST run with test_mode high would go through the function ports and
       flag all ten macros on a good die.
     - serious
     - The interface and the integration notes state that bist_en rises only
       while test_mode is low, and the BIST procedure follows that order.
     - RTL bench (test=bist); BIST on the final netlist

Findings in release 1.1
-----------------------

These came up in the tests and runs of release 1.1. None changed the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The template SRAM wrapper's read enable (``A_REN``, the inverted
       write) stuck at 1 survives every test. With A_REN high during a
       load write, the macro passes the written word to its output, so the
       read register beside it holds that word. No output uses the register
       after a write: the sequencer reads only while its head is enabled,
       when loads are refused, and reads word 1 at least four cycles before
       it uses the register; an SPI template read takes the word of its own
       read two edges later; BIST reads through the BIST port.
     - minor
     - None; no test at the pins can tell the mutant apart. Listed as a
       weakness.
     - sign-off mutants (survivor of 20 in control logic)
   * - F2
     - After the board's adc_clk delay drifts later, the ADC FIFO reads an
       entry half a clk cycle after it is written, before the synchronized
       write pointer could have shown it. The crossing's stated scheme
       (read only after the synchronized pointer shows the entry) then does
       not hold strictly, and an entry written within a flop's setup time of
       its read edge is safe only in zero-delay simulation.
     - moderate
     - None in the design. The specification states that a read takes its
       entry as it stands at the read's clk edge, and the actuator run
       drifts adc_clk to test it.
     - test=actuator; not timed across the drift. Closed in release 2.0 by
       G1 to G4.
   * - F3
     - With the BIST select held at 0 in test mode, the BIST controller,
       the register file's busy terms and the datapath reset request never
       see it at 1 in scan capture: 2,981 of 3,792 flops capture both values
       and a change, against 2,994 in release 1.0.
     - minor
     - None; the loss is the price of a constant select.
     - ``runs/13_release_1_1_scan_bist.rst``
   * - F4
     - A pass aborted by test_mode keeps the flags found so far in
       BIST_RESULT, as the interface states, but the bench cannot read them
       while test_mode is high and does not check them afterwards.
     - minor
     - From release 2.0 the bist run reads the flags after an abort.
     - test=bist (release 2.0)

Review of the release 2.0 plan
------------------------------

Release 2.0 qualifies every read of the ADC FIFO by the synchronized write
pointer, as an RTL change laid out anew, to close F2. The plan of that change
had the same kind of review, with release 1.1 and its run records as input.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The planned timed simulation turns a flop unknown on any violated
       check. The pointer synchronizer's first stage violates at a read edge
       near 11 ns of drift, so release 2.0 would fail for no fault, and
       release 1.1 would fail early on a synchronizer and never reach its
       read register collision. In zero delay, release 1.1's stale read and
       its underflow come at the same drift, so the RTL bench passes on it.
     - serious
     - The timed drift run takes the first stages' checks out of the SDF and
       keeps every other flop's, drifts in 10 ps steps both ways, and must
       fail on release 1.1 at its read register. The RTL bench places
       adc_clk edges a few ps either side of clk edges, so that the
       synchronizer resolves either way.
     - ``make drift-sim`` (slow and fast), ``make drift-sim-release-1.1``,
       ``make drift-sim-fault``; test=adc_phase
   * - G2
     - With a fixed schedule the latency grows with earlier drift. The bench
       limit of 13 cycles is passed at 2.8 ns (7.0 ns with the corrected
       measurement) at the worst start phase, and overflow flags only near
       80 ns.
     - serious
     - The specification states the earlier range as 7.0 ns, bounded by the
       latency, and what happens past it; STATUS.fifo_early shows the drift
       and COMMAND.adc_restart restarts the read side.
     - test=adc_phase (FIGURE sample_latency_cycles 13.00 at the range's
       end); test=spi (the new register bits)
   * - G3
     - Past overflow, or with adc_clk slightly fast, a read at a seen fill
       of 7 can meet the write that laps its entry, and a fill of 8 to 15
       read as negative and raised fifo_underflow.
     - serious
     - A read needs a seen fill of 1 to 6; 0 is an underflow and 7 or more
       an overflow, and either restarts the read side.
     - test=adc_phase (earlier drift to the first overflow, 400 ppm fast);
       ``make drift-sim`` (earlier runs past the overflow); ``make
       adc-mutants``
   * - G4
     - Release 2.0 starts the read side one edge later, so it underflows
       about 8.3 ns earlier than release 1.1 at the same phase, and release
       1.1's actuator run, which drifts 17.8 ns, would fail on a correct
       2.0.
     - serious
     - The later range is stated as 2T minus the start phase (8.47 ns at a
       start phase of 8.2 ns); the actuator run drifts inside it and then
       past it, and expects the flag and the restart.
     - test=actuator; test=adc_phase (later drift to the first underflow
       from six start phases, 400 ppm slow)

Findings in release 2.0
-----------------------

These came up in the tests and runs of release 2.0. None changed the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The read register's load condition of the fringe field inverted
       (``if (read_now)`` for sample_fringe) survives every test. The
       mutant loads the entry at the edge before its read slot and holds it
       through the slot. Since a read needs the entry shown by the
       synchronizer, the entry was written at least two edges before the
       slot, so the word is the same, and the demodulator takes it only
       with sample_valid.
     - minor
     - None; no test at the pins can tell the mutant apart. Listed as a
       weakness.
     - sign-off mutants (survivor of 20 in control logic, with F1)
   * - H2
     - The bench's latency figure at the earlier end of the stated range is
       13.00 cycles, exactly the limit, since the range is defined by it.
       Sign-off's bench_max_sample_latency_cycles is therefore 13.0.
     - minor
     - None; every start phase stays at 12.16 cycles or below.
     - test=adc_phase
   * - H3
     - The timed drift run drops every scan data (SCD) check from its SDF
       copy, since the cell models check SCD with scan_en low and an entry
       flop on adc_clk is the scan predecessor of a read register flop. The
       first stages of the pointer synchronizer take old or new data in the
       simulator's event order, not at random, 72 port-to-pad delays of the
       SDF are not applied (as in the scan and BIST runs), the run covers
       two start phases with a step change of delay and no frequency
       offset, and after a flag any of the 16 latest samples is accepted as
       the first one.
     - minor
     - None; scan_en is held low through the run. The RTL bench covers six
       start phases, 400 ppm both ways and the exact restart point.
     - ``make drift-sim``; test=adc_phase
   * - H4
     - In test_mode with spi_cs_n high, spi_miso shifts out the read buffer
       on clk, because the spi_cs_n clear is held off by the reset bypass.
       The interface does not state it; the bench resets the chip after its
       test_mode abort case.
     - minor
     - None; spi_miso is not read in test mode.
     - seen in test=bist; not tested further

Review of the release 2.1 plan
------------------------------

Release 2.1 clocks the registers that hold through clock gates, to lower the
core power while tracking, as an RTL change laid out anew. The plan had the
same kind of review, with release 2.0, its power report and its activity as
input. P4 was weighed and not taken.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Sign-off's power figure and the IR drop taken at it averaged the whole
       workload run, of which the datapath is out of reset for the last
       74.6 us of 432 us. The tracking power was understated by a third, and
       bank duties over the whole run would be diluted sixfold.
     - serious
     - The power window covers the tracking stretch, 356,915 ns to
       431,528 ns, read from the locked run; release 2.0 was measured again
       on it (47.34 mW, core 30.80 mW, IR 0.467% at 1.25 times) and the
       target and the duties are taken over it.
     - ``make power-window`` and ``power-window-fault``; sign-off power and
       ir; ``doc/bank_duty_2_0.rst``; ``runs/16_release_2_1.rst``
   * - P2
     - A register-by-register proof against release 2.0 cannot pair a
       register added for a late enable or a flop that records an SRAM read,
       and the SRAM read registers follow the macro output at every edge.
     - serious
     - No register was added, so the proof pairs all 3,782 registers. The
       384 SRAM read registers stay on the free clock (J2).
     - ``make equiv-2-0`` (strict, register by register) and
       ``equiv-2-0-fault``
   * - P3
     - Reading gates as load enables is a cycle model, and the RTL runs are
       at zero delay, so an adc_clk gate enabled from clk would pass every
       planned check.
     - serious
     - Every enable comes from registers of its own clock; a netlist query
       traces each of the 129 gates' enable cones.
     - ``make gate-domains``; ``make gate-domains-fault`` on a planted
       adc_clk gate enabled from the clk register fifo_running
   * - P4
     - The locked pending list allows any row, and no power goal is locked.
     - weighed
     - Not taken. The release records the power against the target, and
       only release 2.0's two tool rows stand at the release.
     - ``runs/16_release_2_1.rst``; README

Findings of release 2.1
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - fix or decision
     - covered by
   * - J1
     - The first gated RTL failed eleven of the twelve bench runs. The bench
       starts with rst_n already low, so the reset synchronizer's output has
       no falling edge in a two-state simulator, and a gated register whose
       gate stays shut through reset never took its reset value (CONTROL
       came up 0, releasing the datapath).
     - serious
     - Every gate also opens while its registers' own reset is asserted. The
       equivalence checker compares data pins whatever the reset does, so
       the proof against release 2.0 runs on a copy with that term taken out
       of the wrapper; the term itself is covered by the bench, the
       gate-level runs from random and all-ones starts, and the pin
       comparison.
     - bench; sign-off gatesim; ``make port-compare``
   * - J2
     - The 384 SRAM read registers load the macro output at every edge. A
       gate on a flop that records a read changes what they hold after a
       write or a BIST access, which the proof with the macros as boxes
       cannot follow.
     - minor
     - Left on the free clock, listed in the bank duty table at duty 1.0.
       They take 1.9 mW of the 7.3 mW of flip-flop power while tracking.
     - ``doc/bank_duty_2_1.rst``
   * - J3
     - Smaller leaf buffers: 148 of 570 leaf buffers could take the 2x buffer
       with at most 0.12 ns of slew at their sinks at the slow corner, but
       the free clk leaves' power fell only from 2.333 mW to 2.322 mW, most
       of it being wire and pin load, and repair added 0.084 mW of buffers.
     - minor
     - Not taken; the tree keeps the 4x, 8x and 16x buffers.
     - ``make leaf-slew``; the measured run in ``runs/16_release_2_1.rst``
   * - J4
     - The 59 spare flops hang on clk leaves and take 0.378 mW while
       tracking, 2.4% of the core power.
     - minor
     - They stay on the tree, so that a metal-only ECO can use them without
       a new clock connection, within the fanout limit of their leaves.
     - ``make power-table``
   * - J5
     - Banks at a duty of one half sit either side of the rule by an edge:
       the ADC read register and the head output registers load at 0.5001
       and stay on the free clock; the demodulator's difference, gain and
       product (0.4999) and the head output's earlier-cycle registers
       (0.4999) are gated.
     - minor
     - As stated; each is in the duty table.
     - ``doc/bank_duty_2_0.rst``, ``doc/bank_duty_2_1.rst``
   * - J6
     - Setup is 20 ps short of release 2.0's margin: head 6's template
       macro is clocked 85 ps later than before and its read register 61 ps
       later. Hold at the fast corner is 3 ps short, on the scan shift path
       from the actuator's error_sum[3] to the DAC's frame_pending.
     - minor
     - Both stand; no path is below zero.
     - sign-off slack
   * - J7
     - Three mutants that drop a reset survive sign-off's draw on release 2.1
       (27 of 30 caught, 18 of 20 in control logic with F1 and H1):
       template_data and dac_code, which are gated, and sample_head. The
       gates of the first two are open while the reset is asserted, and
       their D inputs are then their reset values (request_data is reset,
       and dac_code takes mid-scale while loop_active is reset), so they
       differ only before the first clock edge of a reset. sample_head is
       read only with sample_valid, which it is loaded with.
     - minor
     - None; no input sequence tells them apart at the pins after the
       reset's first edge. Listed as weaknesses.
     - sign-off mutants

Review of the release 2.2 plan
------------------------------

Release 2.2 adds stuck-at patterns for the final netlist, their coverage and
their simulation on the netlist, as a test-only release on release 2.1's
layout. The plan had the same kind of review, with release 2.1's netlist,
scripts and run records as input.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Every pattern at zero delay and at both timed corners, and every
       sampled fault on the whole set, would take hours on one core at a few
       thousand patterns.
     - serious
     - The whole set runs at zero delay as parallel runs; the timed corners
       take the first 64 patterns, both reset patterns and the last; each
       sampled detected fault runs only on the pattern that detects it, and
       AU and ND faults are capped at 50.
     - ``make stuck-at-sim`` and ``make stuck-at-inject``, with each run's
       time and thread count in ``runs/17_release_2_2.rst``
   * - T2
     - With scan_en low in capture and ideal clocks, the scan path, the
       scan_en tree, the clock network and the clock gates' test side are
       not detected by any capture, which would cap test coverage near 88%.
     - serious
     - A DI class by a rule for each fault kind (scan inputs, scan enables
       stuck low, Q pins, clock pins, clock tree and test clock multiplexers,
       the scan in and out paths, clock gate pins that stop the gated clock
       in shift, resets stuck asserted), counted as detected and confirmed
       by sampled injection on the chain test.
     - the DI strata of ``make stuck-at-inject``
   * - T3
     - In test mode every reset comes from rst_n, held high through shift
       and capture, so the flops' RESET_B pins and the reset tree stuck at
       their inactive value cannot be shown.
     - serious
     - Two reset patterns load every flop with 1, pulse rst_n with no clock
       edge and unload, once with the functional inputs low and once high.
     - the reset patterns in ``make stuck-at-sim`` at zero delay, slow and
       fast; the reset stratum of ``make stuck-at-inject``

Findings of release 2.2
-----------------------

These came up in the generation and the runs of release 2.2. None changed
the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - action
     - covered by
   * - K1
     - 3,776 capture patterns take 238.5 ms at 20 MHz. The generator keeps
       no don't-care bits, so patterns from different units cannot be
       merged: it runs on 21 groups of observed flops, each group's patterns
       are filled at random outside its cone, and a greedy cover keeps 3,776
       of 8,529. Each head channel needs about 580 patterns of its own.
     - minor
     - As stated; a generator with care bits would shorten the set.

       Outcome (release 2.4): head patterns shared by the eight heads and
       merging on care bits bring the set to 1,545 patterns, 12.29 ms at 20
       MHz on 24 chains. Closed.
     - ``build/atpg/summary.rst``
   * - K2
     - quaigh 0.0.6 does not build on this machine, since its SAT solver's
       crate fetches the solver's sources from a git host at build time;
       0.0.5, whose solver sources come with the crates, is used.
     - minor
     - Version fixed in ``mk/atpg.mk``.
     - ``make stuck-at-patterns``
   * - K3
     - The generator does not list the faults that its SAT step proved
       untestable. A fault in an observed cone that no pattern detects after
       the generator ran to completion on every group holding it is counted
       redundant (RE, 818); this includes faults that are untestable only
       because scan_en is low and rst_n high in capture. Six reset faults
       on AND gates of two reset nets are RE by constant propagation with
       rst_n low.
     - minor
     - Detection itself is decided by the project's fault simulation and
       the netlist simulation, not by the generator's count.

       Release 2.3: each candidate is proved on a miter over its whole
       fan-out with scan_en and rst_n free. 589 of the 818 are proved
       redundant and 229 are testable at the tester's levels and now count
       as not detected (ND); none came out AU or undecided. Test coverage
       96.95% (97.62% collapsed). Closed.
     - ``make stuck-at-patterns``, ``make stuck-at-sim``
   * - K4
     - The macro shadow (AU, 5,646 faults, 2.76%) holds the SRAM banks' unit
       at 62.8% test coverage and head channel 4 at 89.4%: the cells that
       only feed macro inputs and the read registers' D pins.
     - minor
     - No observe points were added, since the chip is at 97.06%.
     - ``build/atpg/summary.rst``
   * - K5
     - The DI class (36,818 faults, 18.0%) is assigned by rule, not
       simulated fault by fault. The sample first showed five faults at
       clock gates' clock pins that differed only against unknowns, since
       a gate latch behind a clock stuck from time zero never takes a value
       in simulation; faults are now applied from the first load. A gate's
       test enable stuck at 0 stops the gated clock only while GATE is
       low, so those 129 faults count as not detected (ND).
     - minor
     - A stratified sample is played on the chain test in the netlist.
     - ``make stuck-at-inject``
   * - K6
     - AU and ND faults are injected on the fixed subset (the first 64
       patterns, both reset patterns and the last), not on the whole set,
       which takes about 80 CPU minutes a fault. Reset patterns strobe no
       outputs. 56 equivalence classes hold faults of different classes and
       are counted by the class nearest to detected.
     - minor
     - As stated.
     - ``make stuck-at-inject``
   * - K7
     - The order of the observe points listed in ``faults.txt`` (up to four
       a fault) differs between two builds of the same netlist; the STIL
       file, every class, pattern number and bit count are equal.
     - minor
     - None in this release; the injection checks the pattern and bit count,
       not the order.
     - two builds compared in ``runs/17_release_2_2.rst``
   * - K8
     - Three of the 300 sampled DI faults (a clock tree branch stuck at 1, a
       clock leaf stuck at 0 and a read register's CLK stuck at 0) turn
       their chain's unload wholly unknown in the netlist simulation without
       any known bit differing, so ``stuck-at-inject`` fails. All three stop
       the clock of SRAM read registers; the other 33 clock faults of the
       sample made known bits differ. The cause of the unknown was not
       traced.
     - serious
     - None in this release; the check stays failing as a listed miss and
       the faults stay DI, since a stopped clock stops the chain on silicon.

       Release 2.3: traced. The test setup's last vector raises rst_n and
       clk still rises in it, so every read register takes the macros'
       unknown word at 340 ns; the fault was applied at the first load, and
       a read register whose clock it stops keeps that unknown, which fills
       its chain. Each such fault is now replayed with the stopped flops held
       at 0 and at 1, and both replays make a known bit differ (630 or more
       for each of the three). Clock faults at 1 are applied in the clock's
       high phase and faults at 0 in its low phase. The DI rule stands.
       Closed.
     - ``make stuck-at-inject``; ``runs/17_release_2_2.rst``

Review of the release 2.3 plan
------------------------------

Release 2.3 signs the IR drop at the power of all heads writing while both
loops track, makes the stuck-at injection pass and holds the RE class to
proofs, on release 2.1's layout. The plan had the same kind of review, with
the requirements, release 2.2's scripts, benches and run records and the
sign-off command's help as input. Its lesser points went into the plan:

- The likely K8 cause is the test setup, in which rst_n rises while clk
  still pulses, so the read registers take the macros' unknown word before
  the fault acts. Replays with held values at 0 and at 1 are sound, since
  only the last stopped flop of a chain reaches scan_out. A clock net stuck
  at 1 is applied while the clock is high.
- The bench prints its phase error over the stretch, since the monitor
  records only the loop enables and a lock clause on it could not fail.
- The window check reads the window that sign-off used from its report of
  the final-netlist run.
- The pattern rate is the workload's, because a higher one invites a clamp
  and lock_lost, and TB_REV_BITS stays a multiple of 2^k.
- The second configuration repeats the main one's modes, corners, macros,
  platform and inserted ports, since it cannot include the main one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The generator lists no untestable faults, and every network the
       project writes for it holds scan_en at 0 and rst_n at 1 as
       constants. A fault that is untestable only because scan_en is low in
       capture would come out RE and leave the denominator.
     - serious
     - RE only by a proof on a miter of the good and faulty netlist, with
       scan_en and rst_n free and only test_mode, bist_en and the clock
       multiplexer selects constant. A second proof with scan_en and rst_n
       held separates AU (test constraint).
     - The redundancy proof in ``make stuck-at-patterns``; ``make
       stuck-at-prove-fault``, whose planted fault detected only with
       scan_en high must come out AU.

       Outcome: the planted fault (head 0's clock gate test enable stuck at
       0, seen only with scan_en high) comes out AU (test constraint), and a
       copy of the proof with scan_en and rst_n held was seen to call it RE.
       Closed.
   * - V2
     - In release 2.2 a fault that reaches an observed flop was an RE
       candidate before the macro-shadow test. A miter over the observed
       points alone would prove a macro-shadow fault untestable, and a
       network per group would do the same for a fault seen only at another
       group's flops. A planted fault that a pattern detects shows neither.
     - serious
     - The miter covers the fault's whole fan-out: every flop's capture
       input, every output, every macro function input and every read
       register's D pin, with every macro output free. A difference only at
       macro inputs or read registers is AU (macro shadow).
     - ``make stuck-at-prove-fault``, with a planted fault seen only
       through a template write-data bit (must be AU) and one detected only
       by another group's pattern (must not be RE).

       Outcome: the planted fault at head 0's template write-data bit comes
       out AU (macro shadow), and the one detected only at another unit's
       flop comes out ND (testable); a copy of the proof over one unit's
       flops was seen to call it AU. Closed.
   * - V3
     - The IR check leaves the pads' own current out, while each field start
       reads the template SRAM (36 pJ a read in the typical Liberty). With
       template 0's field mix at the workload's strobe rate the eight heads
       make about 35 M reads/s, about 1.3 mW of the 15.84 mW core. A
       template of a few 4,095-bit alternating LITERAL fields would pass a
       guard on head-pin toggling with almost no reads, and the core power
       would be understated.
     - serious
     - The all-heads template is template 0's fields repeated at the
       workload's rate, so that field starts per pattern bit are at least
       template 0's. Core power (power_mw less pad_power_mw), the head
       channels' and the macros' are reported beside the tracking window's.
     - ``make allheads-ir``, which holds the field starts per pattern bit in
       the window to at least template 0's; the power by class in the
       README's IR row and the integration notes.

       Outcome: 0.0755 field starts a pattern bit in the window against
       template 0's 0.0755; core 17.87 mW, head channels 6.19 mW and macros
       2.13 mW against the tracking window's 15.84, 4.47 and 1.10 mW. Closed.
   * - V4
     - Release 2.2's ``stuck-at-inject`` took 1,838 s on 8 threads against
       its 30 minutes, with AU and ND faults on the fixed subset, and the
       plan added replays, 818 proofs and two final-netlist power
       simulations with no time given.
     - serious
     - Only faults whose unload is unknown are replayed, in parallel, within
       the injection's 30 minutes on 8 threads. AU and ND faults stay on the
       fixed subset. The proof has a per-fault limit and fits 30 minutes on
       8 threads in all.
     - ``make stuck-at-inject`` and the redundancy proof, with each run's
       time and threads in run record 18.

       Outcome: in release 2.3's ``make signoff`` the injection with its
       replays took 454 s on 8 threads and the proof 25 s, beside the whole
       sign-off and the other checks (run record 18). Closed.
   * - V5
     - Release 2.1 locked the bench so that the power workload cannot move
       with the design, and the requirements have the workload written
       apart from the RTL. An all-heads bench whose template, rate and
       offset are chosen while the grid is signed would move with the
       design. The locked design description already holds twelve runs,
       sign-off's maximum.
     - serious
     - A second bench, written from the specification before any power run
       and apart from the power and IR analysis, with its template in
       ``tests/cases``, locked with the testbench at this release's review.
       Its case is held by the window check: all eight write gates high,
       field starts per bit and the phase error within the workload's bound.
     - ``make allheads-ir``; ``make allheads-ir-fault`` with planted windows
       (one write gate low for a cycle, and one opening during the loops'
       acquisition).

       Outcome: the bench was committed before the first power run, and
       ``make allheads-ir-fault`` fails on both planted windows. Closed.

Review of the release 2.4 plan
------------------------------

Release 2.4 cuts the production test time to at most 30 ms without lowering
the stuck-at coverage, by twenty-four chains on shared pins and head patterns
shared by the eight heads, as a layout anew with no RTL change. The plan was
first written with sixteen chains and merged patterns, and it had the same
kind of review, with the requirements, release 2.3's generator, stitch
script, constraints, locked limits, monitor, build scripts and run records as
input. Its lesser points went into the plan:

- Each ADC pad net already drives eight FIFO entry D pins, so the scan-input
  link is a buffer of its own on the pad net.
- The generator's model tied a scan-in net's capture value to its first
  flop's loaded bit. The shared ADC pins are free inputs in the capture
  frame, with the value that the STIL file's capture vector applies.
- Chains that end at head_phase or at the north end of the east side would
  put their multiplexers in the north-east mouth beside the keep-out, so
  those outputs are not used.
- The pattern count and test time are computed on release 2.3's netlist
  before the layout starts.
- In shift the ADC pins are timed at a minimum of 0 ns against clk at the
  pin while the clock insertion is about 2 ns, so the links need hold
  repair, which goes on each link's branch.
- bist_done, bist_fail and host_irq were first allowed as scan outputs,
  against the interface, which holds the status outputs low outside their
  modes. No status output and not spi_miso takes a chain.
- The STIL writer kept capture's output expectations into the shift and
  reset vectors and wrote scan_in and scan_out for three chains only. Shared
  pins are compared as scan outputs in shift vectors and as functional
  outputs in capture vectors only.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - Merging patterns on agreeing shared bits finds almost nothing, since
       the generator writes every bit. A head 0 and a head 1 pattern that
       share k timebase and control bits merge with a probability of 2^-k.
       With sixteen chains of 237 flops a pattern costs 11.9 us, so 30 ms
       allows about 2,519 patterns against 3,779 now.
     - serious
     - Twenty-four chains (158 flops, 7.95 us a pattern). Head patterns are
       generated once for head 0 and copied to every head by register name,
       with top-ups from each head's own group. Other groups are merged only
       on care bits, and a three-valued simulation counts the detections
       that hold whatever the fill.
     - ``make stuck-at-patterns`` (the test time and its formula in the
       summary); ``make stuck-at-heads-fault``, in which a copy that maps
       head 3's ``first_word`` onto head 4's bits must lose detections.

       Outcome: estimated on release 2.3's netlist before the layout at
       1,574 patterns and 12.52 ms; on release 2.4's final netlist 1,545
       patterns and 12.29 ms at 97.00% test coverage. The planted copy loses
       114 of head 0's 6,474 detections in head 3. Closed.
   * - W2
     - Counting only what fault simulation detects drops the chain-test
       credit of 36,818 DI faults, which would leave test coverage at
       78.3%. Putting the new multiplexers into the scan-out set would
       credit their functional input and select stuck at 1, which the chain
       test cannot show.
     - serious
     - DI by the chain-test rule as before, extended to each multiplexer's
       scan input and output, its select stuck at 0 and the select gate's
       inputs stuck at 0. The functional input and the select stuck at 1 are
       classed by fault simulation of capture.
     - ``make stuck-at-patterns`` (faults by cell kind); the fourth planted
       fault of ``make stuck-at-prove-fault``, a select stuck at 1, which
       must come out testable.

       Outcome: DI 38,162 with the chain rule extended; the select stuck at
       1 comes out testable and is detected in capture. Closed.
   * - W3
     - A link from an ADC pin to a clk-domain flop would be timed in the
       functional mode across the adc_clk to clk bound, with about 1.08 ns
       left after the 7.0 ns board budget, on 13 new endpoints.
     - serious
     - Each ADC chain starts at a FIFO entry bit that its own pin already
       loads, nearest the pad, so the link is timed as the pin's data path
       and needs no exception.
     - sign-off slack and exceptions; ``flow/stitch.tcl`` fails when a pin
       loads no FIFO entry flop.

       Outcome: 22 exceptions as before, setup +0.797 ns with no link among
       the worst paths. Closed.
   * - W4
     - A test module in the RTL would break the pin comparison with release
       2.0 and the cell models of the power benches, and would leave
       mutants on its select that the locked bench (scan_en always low)
       cannot kill.
     - serious
     - No RTL change. The stitch step inserts the links, the select gates
       and the multiplexers by query and places each multiplexer by its pad.
       The final netlist is proved equal to the RTL with scan_en at 0.
     - sign-off equiv and ``make final-equiv``; ``make port-compare``;
       ``make shared-pins-sim`` and ``make shared-pins-sim-fault``, in which
       a select of test_mode alone must fail in capture.

       Outcome: the RTL files equal release 2.3's, the final netlist is
       proved equal with scan_en at 0, the pin comparison passes, and the
       planted select fails on every shared pin. Closed.

Findings of release 2.4
-----------------------

These came up in the layout and the runs of release 2.4. X5 and X6 changed
the stitch and the ECO step, the others stand as listed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - action
     - covered by
   * - X1
     - Sign-off setup is +0.797 ns, 5 ps short of release 2.1's +0.802 ns,
       on SRAM bank 1's read path (A_DOUT[38] to read_data[38]): the macro's
       clock arrives at 2.305 ns and its read register's at 1.984 ns, and
       the macro's clock-to-output is 6.80 ns. The ECO repairs setup to 0.85
       ns in the router's view but cannot move a clock arrival.
     - minor
     - Named here and in run record 19; 2.1's own worst path was of the same
       kind (a template macro clocked after its read register).
     - sign-off slack
   * - X2
     - Patterns are merged on care bits taken as each group's generator
       inputs. The three-valued simulation only counts the detections that
       hold whatever the fill (148,970 of 152,620 on release 2.4's set), and
       does not narrow the care bits, so fewer patterns merge than could.
     - minor
     - As stated; DT comes only from two-valued fault simulation of the
       final filled set, so coverage is not overstated.
     - ``build/atpg/summary.rst``
   * - X3
     - The shared head patterns' check fails a head that loses more than 1%
       of head 0's detections. The limit lies between the correct copy's
       worst loss (about 0.6%) and the planted copy's (about 1.7%), so it
       was set from those two runs.
     - minor
     - As stated.
     - ``make stuck-at-heads-fault``
   * - X4
     - The shared-pin bench runs at zero delay only; the shared outputs'
       timing in shift rests on sign-off's shift mode and the chain test
       with slow and fast SDF.
     - minor
     - As stated.
     - ``make shared-pins-sim``; sign-off slack (shift); ``make scan-sim``
   * - X5
     - Chain 14 first ended at gate_out[3], the register that drives its
       own shared pin head_gate[3], so both multiplexer inputs carried one
       value and a select stuck at 0 could not show in the chain test.
     - serious
     - The stitch moves such a flop back one place, as it does a
       synchronizer's first stage.
     - ``flow/stitch.tcl`` (prints each move); ``make shared-pins-sim``
   * - X6
     - Sign-off reads hold at the scan links and the SRAM inputs 40 to 56 ps
       tighter than the router's extraction (0.078 ns at sign-off on a scan
       link seen above 0.1 ns). A wider hold margin for the whole ECO also
       padded the paths into the SRAM inputs with 1,125 cells, whose 636
       extra faults no pattern can observe, and test coverage fell to
       96.78%.
     - serious
     - The ECO puts a delay cell of its own in front of each scan data pin
       short of 0.12 ns and each SRAM input short of 0.16 ns, and keeps
       0.03 ns for the rest: 107 cells, hold +0.091 ns, test coverage
       97.00%.
     - sign-off slack; ``make stuck-at-patterns``
   * - X7
     - ``make views`` fails on release 2.4's layout: read back in the open
       timer, the hand-off views give 9.703 ns of shift-mode setup slack at
       the slow corner where the router's run gives 9.709 ns, 5.8 ps apart
       against the check's 5 ps. The path is new in this release: scan_en
       through its tree, a select gate, a shared output's multiplexer and
       six hold delay cells into the head_gate[5] pad and its 5 pF load.
     - minor
     - Open; the cause between the two timers is not traced, and the
       tolerance is not changed.
     - ``make views``

Findings of release 2.5
-----------------------

These came up in the mends and the runs of release 2.5. Y2 changed the SPI
mend, the others stand as listed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - action
     - covered by
   * - Y1
     - The locked bench's windows run puts head 1 at HEAD_OFFSET 0, and the
       locked model has no wedge at bit 0 of revolution 0, against the
       specification's Head channel rule that the mended RTL follows. The
       run stops at head 1's first window, and sign-off's coverage and
       mutant checks, which need every run to pass, do not run.
     - serious
     - The locked model has that wedge (in step 0 the wedge compare
       acts as at a revolution start). The windows run passes on the RTL
       and both netlists, sign-off measures coverage and mutants, and the
       pin comparison runs all twelve tests. Closed.
     - sign-off bench, gatesim, coverage, mutants; ``make port-compare``
   * - Y2
     - The first SPI mend counted spi_sclk edges while spi_cs_n was high once
       the restart pulse had ended, so 48 edges of traffic for another
       device on a shared bus made a frame (seen in a simulation of the SPI
       slave and reset control alone).
     - serious
     - The bit counter and accept flag move, and the word's gate opens,
       only at edges that sample spi_cs_n low.
     - interface.rst, SPI; ``make spi-frame-end`` (timed paths listed)
   * - Y3
     - The SPI frame restart needs the core clock and spi_cs_n high for
       about four clk edges (34 ns); a shorter high pulse between frames
       would leave the counter where the last frame left it. The host rule
       is 250 ns.
     - minor
     - As stated in the specification.
     - ``doc/integration.rst``, SPI host rules
   * - Y4
     - Sign-off times no clear or preset arc, so the frame-end check, which
       times them in the router's session, is the project's own. The
       restart pulse into the SPI domain is a crossing listed with its
       reason, which sign-off does not verify.
     - minor
     - As stated.
     - ``make spi-frame-end``; sign-off crossings
   * - Y5
     - X3 came true: on release 2.5's netlist the planted head copy lost 53
       of head 0's 6,576 detections (0.8%), under the 1% limit, while the
       correct copies lost 9 to 23, and ``stuck-at-heads-fault`` failed in
       the first whole sign-off of release 2.5.
     - serious
     - The generator also checks the copy itself: each head's counterpart of
       head 0's bits is found from register names apart from the copy, and
       every shared pattern must hold equal bits there. The planted copy
       fails it in head 3 alone; the 1% detection limit stays beside it.
     - ``make stuck-at-patterns``; ``make stuck-at-heads-fault``
   * - Y6
     - The injection drew a fault on the scan_en tree (a buffer input stuck
       at 0) that holds the scan enable of eight of head 4's template read
       registers at 0. They take the macro's unknown word in shift, and the
       chain test's unload was unknown at 157 bits with no known bit
       differing, so ``stuck-at-inject`` failed in the first whole
       sign-off of release 2.5.
     - minor
     - A fault that holds the scan enable of read registers alone at 0 is
       replayed with the macro outputs at 0 and at 1, as one at a read
       register's own pin was (78 and 79 known mismatches); other flops
       whose scan enable a fault holds at 0 are replayed set at 0 and at 1,
       which no fault of this sample needed.
     - ``make stuck-at-inject``
   * - Y7
     - Test coverage is 96.91% of 207,682 faults (97.74% collapsed) and
       fault coverage 93.19%, under release 2.4's floor of 96.95% and
       93.29%, with release 2.4's pattern steps. AU is 6,040 (release 2.4
       5,949 on 2,682 more faults), 3,138 of them on cells that the layout
       added on nets that reach only the SRAMs; BL is 2,072 (1,947).
     - serious
     - Stated as a miss in the README's target row and under What is open;
       the requirement's 95% is met. Closing it needs patterns through the
       macros or observe points at their inputs.
     - ``build/atpg/summary.rst``

Findings after release 2.5
--------------------------

These came up in a mutant run on release 2.5's RTL (``dd53bfb``) outside
sign-off's draw. The design did not change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - action
     - covered by
   * - Z1
     - A one-line mutant of the correction banks' read return,
       ``if (!(table_request))`` in place of ``if (table_request)`` at
       ``rtl/correction_banks.v`` line 133, passed every CI test. It
       remembers the active bank on every cycle but the request's, so an
       update whose table read is issued in the cycle before a swap's toggle
       takes its word from the other macro's output, which holds that
       macro's last read. That is one edge of the 120 of the update period;
       the DAC scoreboard allows either bank within ten cycles of a swap,
       and the tables run takes one swap, at a phase that does not meet that
       edge.
     - serious
     - The regression run ends with 120 swaps, one per revolution of 959
       cycles, one edge less than eight updates, so they meet every edge of
       the update period. Before each swap request the host reads slot 511
       of the inactive bank, which no update reads, and every update frame
       must carry the code of slot 0 of one bank, changing bank at each
       swap; head 0's windows must show revolution starts 959 cycles apart.
       The mutant fails at the first swap with slot 511's word; a revolution
       of 138 bits fails the spacing check.
     - test=regression (bank swap at every edge of the update period)
