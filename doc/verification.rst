Verification
============

The block is verified by a self-checking top-level testbench written from the specification, against the cases of the bit-exact reference model. Every track word is compared with the model's, in value and in cycle, and every word's latency is asserted at 49 cycles. The sign-off tool builds the bench with Verilator and also runs it on the synthesized netlist, for coverage and for mutants.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Covers
   * - ``registers``
     - registers
     - reset values, every register, full load and readback of the five tables and both weight macros, refused and unmapped accesses, counter saturation
   * - ``segments``
     - segments
     - state machine transitions, expiry and re-emission, suppression in the same frame and the three frames after, suppression from the outside neighbours
   * - ``lookup``
     - lookup
     - primary and alternate tables, back-to-back frames, the fifth and sixth new segment, re-emission with the opposite code
   * - ``experts``
     - experts
     - every expert, candidates with too few layers, pending seeds, several seeds, a busy fitter, three-layer completion
   * - ``fitter``
     - fitter
     - the five activation regions and their boundaries, output saturation, extreme weights, biases and inputs
   * - ``workload``
     - workload
     - sustained traffic with a different expert in every candidate; prints the track interval and the latency
   * - ``framing``
     - framing
     - short frames, streams late by one to three cycles, one-cycle gaps, realignment, a frame on one stream alone, ``rst_n`` released in mid-frame
   * - ``control``
     - minitrack
     - enable at each beat phase in traffic, disable swept across the candidate's pipeline
   * - ``core_reset``
     - minitrack
     - ``rst_n`` in traffic and under ``reg_ack``, requests pending across it, an access in the first cycle after it, a STATUS read that meets it while a candidate is fitted
   * - ``bus_reset``
     - minitrack
     - ``reg_rst_n`` in traffic, during register and table writes, under ``reg_ack``, an access in the first cycle after it
   * - ``scan``
     - registers
     - ``scan_en`` and ``test_mode`` raised with traffic running; table and weight contents unchanged
   * - ``random``
     - random
     - dense random traffic on every segment of every super layer, checked word by word and counter by counter

Every register access is also held to the handshake. ``reg_ack`` and ``reg_rdata`` are checked at every ``reg_clk`` edge, and an access must take ten to eleven ``reg_clk`` cycles from the edge that first samples ``reg_req`` high to the edge at which ``reg_ack`` falls.

Results
-------

The figures come from ``signoff run signoff/congaree_trg.toml --only lock,design,bench,coverage,mutants`` on commit 77aa1bc.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - all twelve runs pass, about 20 s of simulation in all
   * - coverage
     - passed (90% of lines and branches required)
   * - mutants, all modules
     - 28 of 30 caught (26 required)
   * - mutants, control logic
     - 20 of 20 caught (14 required)
   * - track interval
     - 40 cycles
   * - latency
     - 49 cycles

Two mutants survived that run. One drops the reset of the fitter's accumulate flag. When ``rst_n`` arrives while a candidate is being fitted, the flag stays high until the next ``clk`` edge, so STATUS.idle is still 0 in that cycle although the rest of STATUS has cleared. The ``core_reset`` run therefore sets the access error, starts a candidate and reads STATUS with ``rst_n`` asserted 6 to 17 ``clk`` cycles after the request, in twelve trials. Every read must return the value from before the reset (0x2) or the one under it (0x1). The other mutant sets bit 12 of the new-segment flags of SL0 at every clear. The flags are loaded again at E1 of the next accepted frame, and the lookups and the seed choice read them only in t2, so the bit can move nothing but the address of port 0 of LR table 0 while that port is deselected. No input sequence shows it at the ports, and no test was added for it.

The run in ``build/signoff/mutant_tests`` (``signoff run signoff/congaree_trg.toml --only design,bench,mutants``) drew the same 30 mutants with the same numbers. It caught 29 of them, and all 20 of the control-logic draw. Mutant 8 (``u_fitter.accumulate_valid is never reset``) now fails ``test=core_reset``. Mutant 30, the SL0 flag bit, is the only survivor. All twelve runs passed in that run with 13.5 s of simulation, of which ``core_reset`` took 0.6 s.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Seen to fail on
   * - four-state reset, Icarus, RTL and synthesized netlist
     - ``make four-state``
     - a run in which the resets never act, on the RTL (``make four-state-fails``) and on the synthesized netlist (``make four-state-netlist-fails``)
   * - floorplan and scan targets on the placed database
     - ``make check-floorplan``
     - pins out of super-layer order, met5 opened to signals (``make check-floorplan-fails``)
   * - SRAM clock arrival against the capture flip-flops, at ss and ff, on the clock-tree database
     - ``make check-sram-clock``
     - a copy in which LR table 0 is clocked straight from the port (``make check-sram-clock-fails``)
   * - scan shift through all eight chains, Icarus, netlist of the placed database
     - ``make scan-flush``
     - a copy with the scan inputs of chains 2 and 5 crossed (``make scan-flush-fails``)
   * - RC fit and the 200 worst setup paths at global route against extraction, within 5%
     - ``make rc-fit``
     - the fitted table with met2's capacitance halved (``make rc-fit-fails``)
   * - setup WNS after placement, clock tree and global route against sign-off's
     - ``make stage-margins``
     - a sign-off report with a setup WNS of -3 ns (``make stage-margins-fails``)
   * - hand-off views read back by the tools that use them
     - ``make views``
     - a copy with the ss parasitics cut in half and the ff timing model left out (``make views-fails``)
   * - the repair's legalization of antenna diodes keeps the ``conb_1`` padding
     - ``make eco-diode-padding`` (CI)
     - a diode placed against a ``conb_1``, which must fail the padded placement check before the legalization
   * - functional views hold ``test_mode`` and ``scan_en`` at 0
     - ``make views-mode``
     - the tt model and SDC written without the functional mode's case analysis (``make views-mode-fails``)
   * - integration figures from the views and the sign-off report
     - ``make integration-figures``
     - a copy of the views whose LEF moves one pin off the die edge (``make integration-figures-fails``)
   * - every net with a load has a driver, in the repair on the routed database
     - flow/check_driven.tcl in ``make eco``
     - the routed database with the output of one buffer disconnected (``make check-driven-fails``)

On run r17a (a full rebuild on the flow of commit dac00df) the own checks ran on the route stage's final database, since the repair on the routed database stopped. The views were read back (14 VIEW PASS), the functional views held both test ports at 0, and the integration figures, floorplan check, scan flush through all eight chains and the four-state checks passed. The SRAM clock lead failed (weight RAM 1 port 0, 0.592 ns at ss), as did the RC fit (189 of 200) and the stage margins (placement 0.066 ns optimistic). Each ``-fails`` target that ran failed on its bad input (runs/signoff_r17a.txt).

On run ``trial9`` (one ``make signoff`` from a fresh clone of commit 6677bfc) the own checks ran on its final database: 14 views read back, integration figures, SRAM clock lead (0.417 ns at ss, 0.090 ns at ff), floorplan check, scan flush through all eight chains (1,521 shift cycles), the four-state check on the RTL and the netlist and the stage margins passed, each ``-fails`` target failed on its bad input, and the RC fit failed (169 of 200 within 5%). These ran on the database before the repair on the routed database, which on that run changed no cell and no wire.

The scan shift simulation and the SRAM clock check were also run on the final databases of runs ``trial4`` to ``trial7``, with the kit's extraction rules for the clock check. The scan shift passed on all eight chains of each (1,521 shift cycles). The clock check failed on run ``trial4`` (LR table 0 port 1 led by 0.577 ns at ss) and passed on runs ``trial5``, ``trial6`` and ``trial7`` (0.301, 0.457 and 0.482 ns at worst at ss). On those runs the sign-off tool ran the testbench on the synthesized and the final netlist (check gatesim), from three random starts and from all ones, and every run passed.

Both four-state runs fail when the resets never act: every output and the eight control signals checked inside the slice stay unknown (518 of 518 samples on the netlist). An earlier testbench declared the resets low, and Icarus passed that value through the netlist's cell wiring at time 0, which cleared every flip-flop with a reset and hid a missing reset on the netlist. The resets now have no declared value. The bad run skips both resets together, so a reset that is missing in one domain only is not tested, and only the synthesized netlist before scan insertion is run.

Release 1.1, ``signoff run signoff/congaree_trg.toml --release`` on run ``trial9``'s database after ``make eco`` at commit edd13c7, passed every check that ``signoff`` makes (30 checks, record and goals included; runs/signoff_release_1_1.txt). The release run, ``signoff run signoff/congaree_trg.toml --release`` on run ``trial7``'s database at commit 6c6dbd4, passed every check that ``signoff`` makes, among them the bench, coverage, mutants, gate-level simulation and RTL-to-netlist equivalence, with the release bars and the recorded figures (SIGNOFF PASS, 30 checks; runs/signoff_release.txt). The project's own RC fit and global-route stage margin fail on that database and stay listed in signoff/pending.

Release 1.2
-----------

Release 1.2 added the saturation flag in track word bit 43 as an ECO, with the RTL, model and testbench changes kept as patches at commit cf4c062. The main line now carries them in rtl/, tb/ and model/, and the testbench equals release 1.2's, so the description below applies to the main line's own bench and configuration.

The patched model sets the flag when ``y[o] >> 2`` of either output lies outside -32768..32767, and its self-check gained hand-computed values on both sides of both ends of the range. Its generator rebuilds every released case and leaves it as released where no word changes. Only ``fitter`` gains the flag (two of its five words), so the patched cases are ``fitter_flag`` and the new ``saturation`` case, which saturates each output alone, both and neither at ``y >> 2`` of 32767, 32768, -32768 and -32769. The generator also runs the saturation case against eleven wrong flags (none, one output only, both needed, an edge one step in or out, 15 or 17 bits, before the shift, rounded towards zero, an output merely at its limit), and each changes a word. The patched testbench plays ``fitter_flag`` and ``saturation`` in run ``fitter``, and compares every bit of every word, bit 43 included. Its check that ``track_word`` is 0 while ``track_valid`` is low covers the flag too.

Seven faults on the flag logic stand in signoff/congaree_trg.toml, and the bench must fail on each: the flag stuck at 0, taken from z only, from the angle only, only when both saturate, with the edge at bit 14 or bit 16, and kept after a valid word. In release 1.2's ECO configuration a further fault put the release 1.1 database in place of the ECO's, and ``equiv`` had to fail on it. In ``signoff run signoff/congaree_trg_eco.toml`` on the ECO database, the bench passed in all twelve runs, coverage reached its bars, 29 of 30 mutants and 20 of 20 in control logic were caught (the survivor is the SL0 flag bit of release 1.1, in locked RTL), gatesim passed, and all eight faults were caught.

Release 1.2, ``signoff run signoff/congaree_trg_eco.toml --release`` on the ECO database at commit cf4c062, passed every check that ``signoff`` makes (32 checks, lock, record, goals, frozen, equiv and faults included; runs/signoff_release_1_2.txt).
