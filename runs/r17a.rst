Run r17a: release 1.3 layout with the functional views and the strap-end supply feed
====================================================================================

Run r17a rebuilt the block from rtl/ in an empty build folder on a new machine, with ``make eco FLOW_CORES=7`` at commit 4d5e89d. Its flow equals that of run r16a (commit dac00df: release 1.1's frozen outline, tree t, stage margins of 0.15 and 0.45 ns, antenna nets routed again in the repair), which had stopped in detailed routing. The sign-off configuration, the views and the integration figures were then taken at commits 0dd2008 and 5eb35e8, whose changes after 4d5e89d touch no stage that ran:

- ``make views`` writes each mode's views with ``SIGNOFF_MODE`` set to the mode, so the functional Liberty models and SDC hold ``test_mode`` and ``scan_en`` at 0 as sign-off times ``func``. The port slack of the integration figures, ``make check-sram-clock``, ``make clock-report`` and ``make clock-power`` read ``func`` the same way. Before, ``func.sdc`` left both ports free outside sign-off, and the views carried the shift paths.
- Sign-off's static IR drop analysis feeds each rail at the 130 west and east ends of its met5 straps (``make power-sources``), where the parent joins the block. Before, it fed each rail over its 195 met5 pin shapes, which run along every strap, so the straps were held at the supply from end to end.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
     - Result
   * - synthesis to floorplan
     - 4 min
     - 52,162 cells after synthesis, die 2339.48 × 1799.60 um, release 1.1's outline
   * - placement
     - 12 min
     - setup WNS +0.21 ns with ideal clocks
   * - clock tree
     - 3 min
     - tree t, 64 taps, 7 cell levels to all 5,830 clk flip-flops
   * - global route
     - 9.5 min
     - setup WNS +0.19 ns after repair; weight RAM 1 port 0 leads by 0.637 ns with -0.131 ns of read slack, so it gets no trim stage
   * - detailed route
     - 81.5 min
     - 0 violations, then one antenna round (1 diode)
   * - repair on the routed database
     - 95 min, then stopped
     - full detailed route again after DRT-1231, two antenna rounds (77 diodes), then DPL-0033 at filler placement, nothing written

On the extracted routed database the repair read setup WNS +0.011 ns at ss and hold WNS +0.073 ns at ff, resized two cells and took five nets off for routing again. No net broke an antenna rule (FLW-0941 counted 0). Its route then stopped with DRT-1231 on a pin that no edit touched::

    [ERROR DRT-1231] Pin u_segment_finder/g_layer\[4\].history1\[4\]$_DFF_PN0_/RESET_B does not have access point
    [WARNING FLW-0940] detailed route found no access on 1 pins, their nets are routed again: net6488

The route that followed began with 37,084 violations, as the route stage's first iteration did (37,157), so the repair routed the whole block again. It reached 0 violations after 14 iterations. Two antenna rounds followed (34 nets and 59 diodes, then 5 nets and 18 diodes), each with another route to 0 violations, and the third check found no violation. Filler placement then failed its check, and the stage stopped without writing a database::

    [INFO DPL-0001] Placed 267602 filler instances.
    [WARNING DPL-0011] Padding check failed (1).
    [ERROR DPL-0033] detailed placement checks failed.

The padding is the one site kept free on either side of each ``conb_1`` (the kit's npc.2 rule). The repair's own legalization keeps it, and runs r15a and r15b, whose repairs added no diode, passed the same check, so the likely cause is a diode that ``repair_antennas`` placed beside a tie cell. Commit 0dd2008 legalizes each round's diodes with every other cell locked before they are routed. ``make eco-diode-padding`` puts a diode against a ``conb_1`` on this run's placed database, which gives the same ``Padding check failed (1)`` and DPL-0033, and the legalization then moves the diode one site and the check passes. The repair stage with that step has not been run.

The repair's fallback after DRT-1231, which takes the wires off the nets of such pins and routes again, does not keep the rest of the block's wiring. That is the fault of the signoff/pending row eco_readiness, now seen in three sessions on three different reset pins.

Run r17a therefore has no repaired database. Its final database is the route stage's own, written by ``make final`` (results ``base``), and everything below was judged on it with ``signoff run signoff/congaree_trg.toml -D results=base`` and the own checks of ``make signoff`` with ``SIGNOFF_RESULTS`` set to those results.

First look at the route stage's database
----------------------------------------

While the repair ran, ``make final`` wrote the route stage's final database, and ``signoff run --only antenna,routing,slack,power,ir,clocks`` judged it through a copy of the configuration that named that database (outside the repository):

.. code-block:: text

    PASS  slack        45 of 45 items passed, 505 s
    PASS  power        4 of 4 items passed, 585 s
    PASS  routing      6 of 6 items passed, 631 s
    PASS  ir           2 of 2 items passed, 912 s
            note: static, with ideal supplies: VSS at the 130 points of power.sources; VDD at the 130 points of power.sources
    figures: wire_length_um=2.8673e+06 power_mw=83.016 period_ns=12.578 setup_slack_ns=0.009714 hold_slack_ns=0.072627

Its antenna check found no violation, and failed only because the pending row for run r15b's antenna miss then covered nothing. The same database gave clock network power 11.14 mW, clk skew 1.012 ns, port skew 0.388 ns and a mean clk insertion of 3.085 ns at ss. The static drop with the strap-end feed was 0.264% (4.75 mV).

Views in the functional mode
----------------------------

On that database the tt model and SDC were written twice. With ``SIGNOFF_MODE=func``, ``make views-mode`` passed. Without it, as ``make views`` wrote them before, the check failed with four findings::

    VIEWS MODE FAIL: congaree_trg_tt_025C_1v80.lib: input scan_en has 2 timing arcs
    VIEWS MODE FAIL: congaree_trg_tt_025C_1v80.lib: input test_mode has 2 timing arcs
    VIEWS MODE FAIL: congaree_trg_func_tt_025C_1v80.sdc: test_mode is not held at 0
    VIEWS MODE FAIL: congaree_trg_func_tt_025C_1v80.sdc: scan_en is not held at 0

The free model's arcs on ``test_mode`` and ``scan_en`` are the setup and hold checks that the flow's one-period bound puts on them. Neither model has an arc from ``rst_n`` to an output. The free SDC leaves the reset synchronizer's test leg live, so a timing run that reads it includes paths from ``rst_n`` to the core flip-flops' resets, which the functional mode does not have.

Sign-off
--------

``signoff run signoff/congaree_trg.toml -D results=base -j 8`` at commit 0dd2008 (runs/signoff_r17a.txt):

.. code-block:: text

    FAIL  goals        4 of 6 items passed, 0 s
            fail clock_power_mw: 11.142 (at most 11)
            fail power_mw: 83.016 (at most 83)
    FAIL  record       14 of 17 items passed, 0 s
    SIGNOFF FAIL congaree_trg (not signed off): 29 passed; failed: goals, record; not applicable: frozen, rebuilt, levels

Every other check passed, DRC (2,281 s), LVS and antenna among them. The record check compares with release 1.2's figures, which this layout moves. The two goals are the project's own for release 1.3. Tree t's clock network took 10.999 mW in run r15b on the outline that the floorplan had derived then, and 11.142 mW here on release 1.1's frozen outline. The total differs from run r15b's by about the same amount. Both misses and the record stand in signoff/pending.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run r15b
     - Run r17a
   * - setup WNS at ss (ns)
     - +0.043
     - +0.195
     - +0.010 (no repair)
   * - hold WNS at ff (ns)
     - +0.051
     - +0.083
     - +0.073
   * - clk insertion at ss, mean (ns)
     - 4.494
     - 3.036
     - 3.085
   * - clk skew / port skew at ss (ns)
     - 1.074 / 0.429
     - 0.803 / 0.355
     - 1.012 / 0.388
   * - clock network power (mW)
     - 14.53
     - 11.00
     - 11.14
   * - total power (mW, estimate)
     - 86.59
     - 82.89
     - 83.02
   * - static IR drop, worst rail
     - 0.047% (met5 held along its length)
     - not quoted
     - 0.264% (met5 strap ends)

Own checks
----------

Run as ``make signoff`` runs them, with ``SIGNOFF_RESULTS`` set to the route stage's results. They passed apart from these:

- ``make views`` wrote all 14 views, and its read-back failed the three timing models because an old rule wanted a setup arc on every input, ``test_mode`` and ``scan_en`` included. Commit 5eb35e8 leaves those two out, and ``make views-read`` then gave 14 VIEW PASS. ``make views-fails`` still fails its damaged copy as it must.
- ``make check-sram-clock`` failed at ss on weight RAM 1 port 0, 0.592 ns ahead of ``u_fitter/fetch_word[64]`` (0.637 ns on the global routes, where its read slack of -0.131 ns gave it no trim stage). It passed at ff (0.199 ns).
- ``make rc-fit`` failed with 189 of 200 paths within 5% (worst +8.48%, mean 2.13%), the best of any run.
- ``make stage-margins`` failed: placement read +0.076 ns after its 0.15 ns margin against sign-off's +0.010 ns, so it was 0.066 ns optimistic. The tree (0.248 ns below) and global routing (0.123 ns below) passed. Sign-off's WNS here is that of a database with no repair, which runs r15a and r15b had.

``make views-mode``, ``make views-mode-fails``, ``make views-model-fails``, ``make clock-levels`` and its failing copy, ``make check-floorplan``, ``make scan-flush`` (8 chains), the four-state checks, ``make check-driven-fails``, ``make rc-fit-fails``, ``make integration-figures`` and its failing copy and ``make stage-margins-fails`` passed.

Not run
-------

``signoff run --release`` was not run, because sign-off did not pass. ``make route-check`` was not run on this database. The repair stage with commit 0dd2008's diode legalization has not been run, and ``make signoff`` as committed stops in it, since it builds ``make eco`` first. A clean ``make signoff`` from a fresh clone at the final commit has not been run.
