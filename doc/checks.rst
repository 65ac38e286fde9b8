Pienza-STW project checks
=========================

The sign-off command checks the bench, equivalence, timing, the layout and
the decks. The project's own checks cover what it does not measure: scan
and BIST on the final netlist, the floorplan targets, timing with the metal fill, the power
window, and the proofs and comparisons against earlier releases. Each check
fails when it cannot run (a missing tool, file or report section), and each
planted fault is a make target of its own that passes only if its check
fails for the planted cause.

make signoff
------------

``make signoff`` builds the layout to its merged GDS in ``build/flow`` and
runs the whole sign-off into ``build/signoff/full`` (``SIGNOFF_OUT``) with the
project checks beside it, in two lanes: the stuck-at checks
(``STUCK_AT_CHECKS``, logged to ``SIGNOFF_OUT.stuck_at.log``) and all the
others. The checks that read the sign-off report run after it. Each check runs even when an earlier one failed, and the target fails if
any did. The checks read the finished layout in ``FINAL_DIR`` as it stands
and never start the flow, so a missing layout fails them.

.. list-table:: Checks beside the sign-off run (``PROJECT_CHECKS``)
   :header-rows: 1

   * - check
     - what it holds
     - planted fault
   * - ``final-equiv``
     - the routed netlist is proved equal to the RTL with scan_en held at 0
       and test_mode free, so that the timing repair, the scan stitch and the
       spare cells are covered as well
     -
   * - ``scan-sim``
     - a flush, a pseudo-random pattern and loads of position codes shift
       through all 24 chains of the final netlist, traced from the netlist
       and cross-checked with the stitch step's chain list, at zero delay and
       with the slow and fast SDF; after each position load every flop is
       read by name, so the flop order is held as well as the length; the
       bench changes the inputs and samples the scan outputs at the falling
       edge of clk, and every macro's A_BIST_EN is watched
     - ``scan-bist-enable-fault``; ``scan-sim-fault``: a netlist copy with
       two neighbouring flops of one chain swapped must fail the order check
       at those two positions alone, and a chain list with one flop added
       must fail the cross-check
   * - ``scan-capture-sim``
     - 32 patterns are loaded, captured once and unloaded on the final
       netlist at zero delay and with the slow and fast SDF, and every scan
       flop and output pin, the read registers behind the macros included,
       must equal the reference view; the run fails if any macro's A_BIST_EN
       moves
     - ``scan-capture-fault``: one NAND turned into a NOR in the final
       netlist must fail by differing bits alone, with the A_BIST_EN watch
       passing, and so must a reference with one flipped bit
   * - ``scan-bist-enable-fault``
     - every SRAM's A_BIST_EN in a copy of the final netlist is moved back to
       the ungated BIST enable flop, as in release 1.0, and the A_BIST_EN
       watch of both scan benches must fail on it, for that cause alone
     -
   * - ``bist-sim``
     - the March C- pass on the final netlist at zero delay and with the
       slow and fast SDF
     - ``bist-sim-fault``: with read bit 17 of head 3's template stuck at 1
       the pass must fail, and BIST_RESULT must name that macro alone
       (flag 3)
   * - ``xcheck``, ``xcheck-netlist``
     - a short four-state simulation in which no output is unknown after
       reset, on the RTL and on the final netlist
     -
   * - ``check-floorplan``, ``check-floorplan-final``
     - the placed DEF against the floorplan targets (core and utilization,
       process-monitor keep-out, macros, pin sides); the routed DEF adds the
       routed-layer item, which holds every signal and clock wire and via to
       Metal1 to Metal5
     - the routed-layer item was seen to fail on a copy of the DEF with one
       signal wire on TopMetal1
   * - ``check-spares``
     - spare cells make up at least 2% of the instances, with every flop
       within 200 um of a group
     -
   * - ``fill-timing``
     - every mode at the slow and fast corners, one corner a session, from
       the router's extraction of the final database with its metal fill
     -
   * - ``pinout-check``
     - ``doc/pinout.rst`` equals the pinout written afresh from the final
       DEF and netlist, the constraints and ``doc/interface.rst`` (``make
       pinout`` writes it), the test function of every pin traced by
       connectivity; each differing cell is named
     - ``pinout-check-fault``: a pinout with one wrong test function must
       fail on that cell alone
   * - ``scan-chains-check``
     - the chain table, the load figures and the tester channel table of
       ``doc/integration.rst`` (Test mode and scan) equal the chains traced
       in the final netlist from each scan input pad to its scan_out gate or
       shared-output multiplexer, cross-checked with the stitch step's chain
       list, and every multiplexer select is test_mode AND scan_en (``make
       scan-chains`` writes them)
     - ``scan-chains-check-fault``: a copy of the notes with one chain a flop
       longer, a chain list with one chain a flop shorter and a netlist whose
       shared outputs follow test_mode alone must each fail for that reason
   * - ``shared-pins-sim``
     - on the final netlist at zero delay, every output that a chain shares
       carries its chain's last flop (and the bit shifted in a chain length
       before) in shift, and its multiplexer's function input with the
       select low in capture after four random loads, in function from a
       loaded state with scan_en raised, from reset and in memory BIST
     - ``shared-pins-sim-fault``: a copy whose select gates ignore scan_en
       (test_mode alone) must fail in capture alone, on every shared pin
   * - ``scan-wire``
     - the cell-to-cell length of every scan link and chain end of the
       final layout is written (130 mm on release 2.4 against 157 mm on
       release 2.3's three chains); it fails when a scan data pin or a chain
       end does not trace to its flop or pad
     -
   * - ``spi-margin``
     - the latest arrival on spi_mosi and spi_cs_n that still meets setup or
       recovery at the slow corner, against the sampling spi_sclk edge at
       the pins, in the func mode with the router's extraction, metal fill
       included
     -
   * - ``spi-frame-end``
     - with clear and preset arcs timed on the final layout, no path runs
       from spi_cs_n through a clear or preset pin to what the 48th
       spi_sclk edge samples for the word: the D pins of the received word
       and request toggle and the word gate's enable (release 2.4's layout
       has 48 such pins reached through the clears of the receive shift
       register and bit counter); the timed data paths from spi_cs_n to them
       are listed, and sign-off holds them to the pin's hold budget
     - ``spi-frame-end-fault``: the bit counter and accept flag moved back
       onto spi_cs_n's clear must fail, with the word gate's enable among
       the pins reached
   * - ``drift-sim``
     - adc_clk's return drifts later past the underflow and earlier past the
       overflow on the final netlist with the slow and fast SDF, in steps
       finer than a flop's setup and hold window, the pointer
       synchronizer's first stages free of timing checks and every other
       flop turning unknown on a violated one; every read register load
       must equal its pin sample, in order, up to each flag and again after
       the restart
     - ``drift-sim-fault``: a sample whose head bits are unknown at the
       pins, and a wrong word due, must each fail at the read register and
       for that reason alone
   * - ``drift-sim-release-1.1``
     - release 1.1 is built from its commit (``make release-1.1``'s clone),
       and the check passes only if that netlist fails every later run at
       its read register and nowhere else
     -
   * - ``adc-mutants``
     - eleven hand-written mutants of the FIFO read qualification, each built
       into its own copy of the RTL bench, must each fail it, and the
       unmutated copy must pass
     -
   * - ``power-window``
     - the workload runs with a bound monitor, and the sign-off
       configuration's power window must open within 1 ns after the datapath
       reset is released at the flops, with every head enabled and both loops
       closed, and close within 1 ns before the reset is asserted again; the
       monitor also records head_gate, and the write-gate table of
       ``doc/integration.rst`` must be the run's
     - ``power-window-fault``: the window opened 2 us early must fail on its
       opening time; ``power-window-duty-fault``: a copy of the notes with
       head 0's duty ten points higher must fail on that row
   * - ``port-compare``
     - every bench test runs on a bench built around the reference of
       ``equiv-2-0`` and on one built around ``rtl/``; a bound recorder
       (``tb/compare/port_recorder.sv``) writes every output pin at every clk
       edge and change, and the two records of each test must agree from the
       first release of rst_n on; every run must end in BENCH PASS. All
       twelve tests run; a test left out (``PORT_COMPARE_SKIP_TESTS`` in
       ``mk/compare.mk``) is named in the log with its reason
     - ``port-compare-fault``: ``tests/faults/one_cycle_late_host_irq.patch``
       applied to a copy of ``rtl/`` must pass the locked bench in every test
       that runs and fail the comparison on host_irq alone
   * - ``equiv-2-0``
     - ``rtl/`` is proved equal, register by register, to release 2.0's RTL
       (``bd0f02d``, from git history) with
       ``tests/mends/release_2_5_on_2_0.patch`` applied, with scan_en at 0 and
       the clock gates read as the load enables of their registers. The
       patch adds to release 2.0's own code the four behaviour changes made
       after release 2.4 (``7a6db3c`` and ``cfbc67b``): the DAC's datapath
       reset entry, the first wedge after the datapath reset, template and
       table accesses refused at the BIST start, and the SPI frame restart on
       the core clock. A pass shows that nothing else has changed behaviour
       since release 2.0. The patch must apply without offset or fuzz. The
       copy proved has the gates' open-in-reset term taken out, since the
       checker compares data pins whatever the reset does
     - ``equiv-2-0-fault``: the first clock gate that the reference lacks
       gets its enable inverted, and the proof must fail
   * - ``gate-domains``
     - every clock gate's enable cone in the synthesized netlist is traced
       back to registers in the functional mode (test_mode at 0), and the
       check fails where one is clocked from another clock than the gate
     - ``gate-domains-fault``: FIFO entry 0 gated on adc_clk with a clk
       register in its enable must fail the query at that gate alone
   * - ``allheads-sim``, ``allheads-gatesim``
     - the all-heads bench (``tb/allheads``, template ``template_allheads``
       in ``tests/cases``) passes on the RTL and on the final netlist at zero
       delay: the workload's setup, then all eight heads at one HEAD_OFFSET,
       every head's bits in the stretch equal to its template, both loops
       within the workload's lock bounds; each run writes its record
     - ``allheads-sim-fault``: one template bit changed for head 5, and head 3
       left idle, must each fail the bench for that reason alone
   * - ``allheads-power``, ``allheads-ir``
     - sign-off's power and IR checks of ``signoff/pienza_stw_allheads.toml``
       over the all-heads stretch (SIGNOFF PARTIAL); the drop within the
       locked 1.6% at 1x and 2% at 1.25x, and the window sign-off used held
       to the bench's record of its final-netlist run: every write gate high
       at every cycle, the window after the loops' acquisition, field starts
       per pattern bit at least template 0's, phase error within the
       workload's bounds
     - ``allheads-ir-fault``: a record with head 3's gate low for a cycle in
       the window, a window opening before lock, no report and no FIGURE
       line must each fail for that reason
   * - ``stuck-at-patterns``
     - the capture logic of the final netlist in test mode is written for the
       pattern generator (quaigh, built from crates.io into
       ``build/quaigh``), and the STIL file, the fault list and the summary
       are written anew whenever the netlist or the scripts change. Head
       patterns are generated for head 0 and copied to every head by register
       name, with top-ups from each head's own group, the other groups'
       patterns are merged where their care bits agree, the proof's
       witnesses of testable faults are merged in, and DT comes only from
       fault simulation of the final set; it fails
       on a fault with neither a rule nor a place in the model, a chain that
       does not trace, a clock that does not reach a flop, a reset that does
       not follow rst_n, an unread generator line or a missing file. A fault
       for which no pattern was found counts as redundant (RE) only when a
       miter of the good and faulty capture frame over its whole fan-out
       (every flop's capture value, every output, every macro input) shows
       no difference with scan_en and rst_n free; a difference seen only at
       macro inputs or only with scan_en high or rst_n low is AU, one at an
       observed point at the tester's levels is ND, and so is a proof left
       undecided after 15 s
     - ``stuck-at-prove-fault``: four faults chosen from the netlist, one
       detected only by another group's pattern, one seen only at a template
       SRAM write-data bit, one seen only with scan_en high and one shared
       output's select stuck at 1, must come out ND (testable), AU, AU and
       ND (testable); ``stuck-at-heads-fault``: a pattern set in which head
       3's ``first_word`` is copied from head 4's bits must fail the copy
       check in head 3 alone (every head's bits, found from register names
       apart from the copy, must equal head 0's in every shared pattern;
       beside it each head may lose at most 1% of head 0's detections)
   * - ``stuck-at-sim``
     - every pattern of the STIL file is loaded, captured and unloaded on the
       final netlist with unknown SRAM contents at zero delay, in parallel
       runs; the first 64 patterns, both reset patterns and the last at the
       slow and fast SDF with an empty timing-check report; every compared
       bit equals its expected value, the compare count equals the file's,
       and the A_BIST_EN watch passes
     - ``stuck-at-sim-fault``: a copy of the STIL file with one expected bit
       of pattern 1's unload turned over must fail at that bit alone;
       ``stuck-at-stil-fault``: a copy whose known output expectation runs on
       into shift vectors, and one whose shift vector compares an output that
       no chain ends at, must each be refused by the STIL reader
   * - ``stuck-at-inject``
     - a fixed-seed sample of 300 detected faults (DT and DI), at least 20 in
       each class and cell kind that has them, is forced one at a time into
       an instrumented copy of the final netlist and played on the pattern
       that the fault list names (the chain test for DI); each must change
       an unmasked bit that is known on both sides. A fault at 1 is applied
       in the high phase of the setup's last clock and a fault at 0 in the
       low phase of the first load, so that applying it makes no edge. A
       fault whose unload is unknown and that stops the clock of some flops
       (found from the netlist) is replayed with those flops held at 0 and at
       1, and so is one that holds some flops' scan enable at 0, with those
       flops set at 0 and at 1 when it is applied; each replay must change a
       known bit. A fault that holds the scan enable of read registers alone
       at 0 (at a register's pin or on a branch of the scan_en tree), which
       loads the macro's unknown word, is replayed with the macro outputs
       held at 0 and at 1. The
       macros are played as
       models of their ports with unknown outputs, which the patterns
       assume. 50 faults of classes AU and ND are played on the fixed subset
       and any seen detected at a known bit is listed
     - ``stuck-at-inject-fault``: a DT fault with one detecting bit, which
       the bench is told to mask, must fail the injection;
       ``stuck-at-replay-fault``: a replayed fault whose expected unload is
       set to the held value must fail the replay at that value alone

.. list-table:: Checks on the sign-off report (``REPORT_CHECKS``)
   :header-rows: 1

   * - check
     - what it holds
     - planted fault
   * - ``ir-scaled``
     - the static IR drop at 1.25 times the workload power, against 2% of
       the supply
     -
   * - ``views``
     - every hand-off view is built and read back, and the views' timing
       equals the runs they match (``integration.rst``, Hand-off views)
     -
   * - ``allheads-power-table``
     - the all-heads stretch's power by class (core, head channels, macros,
       clock tree, flops, pads) beside the tracking window's, each adding up
       to its run's figures
     -
   * - ``power-table``
     - a sign-off power report split by class, clock tree level and unit
       adds up to sign-off's figures
     - ``power-table-fault``: a report with its last tenth of lines dropped,
       and one with their power set to zero, must both fail

The scan capture reference is the stitched database of the same run, the
scan-stitched netlist ahead of the clock tree, timing repair, routing and
fill, simulated with zero delay.

Other targets
-------------

These run outside ``make signoff``:

- ``make bank-duty RTL_DIR=...`` measures every register bank's load duty
  over the power window.
- ``make leaf-slew`` reads the leaf clock buffers' slew as built and with a
  smaller buffer in their place.
- ``make fill-study`` runs sign-off's slack check and the router's
  extraction on a copy of the final layout with its metal fill and without.
- ``make pinout`` writes ``doc/pinout.rst``, and ``make power-window-table``
  writes the write-gate table of ``doc/integration.rst`` from the workload
  run.

Continuous integration
----------------------

The test command, which CI runs, is ``bash .ci/run``: the sign-off checks
lock, design, bench, coverage and mutants, the flow through global
placement, the equivalence check, the early sign-off of the placed design and
the floorplan check. It passed in 8 minutes 52 seconds in a fresh clone of
``4f87b50`` with an empty HOME. The later commits change the recorded
figures, the pending rows' text, documents and project check scripts that CI
does not run.
