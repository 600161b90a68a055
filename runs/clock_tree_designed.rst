Designed clock tree (release 1.3)
=================================

Release 1.2 built ``clk``'s tree with the tool's tree builder from the pin and then levelled it by hand: ``clkbuf_16`` stages in front of the gated branches, twin drivers of long nets and an SRAM feed chosen by search. Its routed database spent 14.53 mW in the clock network at tt and reached the flip-flops 4.49 ns after the pin at ss (3.85 to 4.92 ns). Release 1.3 places the tree from the sinks of the placed design (flow/clock_tree.tcl), with seven cells on every path from the pin to a flip-flop.

Trees on the placed design
--------------------------

Each tree below was built on the placed database of the folded design (commit 02748e1, SRAM rows on the gcell grid, fitted RC table) in a session of its own: flow/clock_tree.tcl of the time, the tree builder for what the script left to it, legalization, and clock arrivals at ss on placement parasitics, without timing repair. Insertion is the rising-edge arrival at the 5,830 flip-flop clock pins of ``clk``.

.. list-table::
   :header-rows: 1

   * - Tree
     - Structure
     - Insertion min / mean / max (ns)
     - Finding
   * - a
     - 8 taps on a 4 by 2 grid, two root stages, the tree builder from every group driver (clusters of 24)
     - 3.055 / 3.999 / 4.499
     - the builder put 0 to 3 cells below a driver (none under a driver of one flip-flop, three under the 384 flip-flops of the accumulator gate), so the levels differ whatever its settings (``-sink_clustering_levels`` and ``-balance_levels`` changed nothing)
   * - b
     - as a, with one leaf level placed by the script and one root stage
     - 3.086 / 3.822 / 4.667
     - equal levels; taps with up to 26 drivers took 0.7 ns, and sparse free groups 1.2 ns in their matching ``clkbuf_4``
   * - c
     - as b, two root stages
     - 3.275 / 4.011 / 4.857
     - the second trunk stage costs 0.19 ns
   * - f
     - as b, groups within 450 um and leaves within 160 um, ``clkbuf_8`` matching buffers
     - 3.240 / 4.039 / 4.525
     - more, smaller groups load the taps further (up to 41 drivers on a tap)
   * - h
     - drivers split in two by count five times (32 taps of up to 8)
     - 3.351 / 4.021 / 4.473
     - even tap loads, but six levels above the drivers
   * - j
     - drivers split in four by count three times (64 taps of up to 8), drivers and leaves sized by load
     - 3.110 / 3.786 / 4.268
     - taken up
   * - m
     - as j, weaker matching buffers and gates on small loads
     - 2.992 / 3.823 / 4.458
     - no better

On tree m the stages spread as follows (1st to 99th percentile over the flip-flops): arrival at the taps 2.41 to 2.82 ns, tap stage 0.27 to 0.53 ns, driver stage 0.19 to 0.58 ns (gates 0.47 ns at the median, matching buffers 0.34 ns) and leaf stage 0.24 to 0.54 ns. Every stage adds about ±0.15 ns from its load and wire, so equal levels alone leave the skew near 1 ns.

Levelling by size was tried on tree m: each tap and group driver took, in turn, the size that brought the mean arrival of its flip-flops closest to the median before levelling. The spread grew from 1.467 to 1.561 ns and the mean rose from 3.823 to 4.143 ns, because a stronger cell loads its parent and delays its siblings; a version that stepped one size a round diverged (2.47 ns after six rounds). Levelling by size is not part of the flow.

The flow's settings are those of tree j, with every SRAM clock pin on a ``clkbuf_2`` of its own. In the flow's tree stage that gives:

.. code-block:: text

   [INFO FLW-0962] 219 groups: 72 matching buffers, 57 gates, 90 clones, 626 leaf buffers
   [INFO FLW-0965] trunk of 1 stages over 1128 um, 3 levels of distribution, 64 taps
   [INFO FLW-0967] clk flip-flops by cell levels below the pin: 7 5830
   clock_report clk: 5830 pins, insertion min 3.151 mean 3.861 max 4.303 ns, skew 1.152 ns, 1st to 99th percentile 0.740 ns
   clock_report taps: 64, mean insertion by tap 3.200 (clock_tap_34, 12 flip-flops) to 4.128 ns (clock_tap_21, 260 flip-flops)

The tree stage took 111 s, against 12 min 47 s for release 1.2's, and hold repair after it inserted 292 buffers (768 in release 1.2's run ``base``). ``signoff run --only equiv,rtl`` on that database, with its 90 gate clones, passed.

Power estimate at the tree stage
--------------------------------

``make clock-power`` with release 1.2's workload activity, on placement parasitics at tt, gives the following for the tree stage of release 1.2 and of the designed tree. The estimate does not match sign-off's macro power, which sign-off takes from the configuration, so only the standard-cell groups compare.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.2, tree stage
     - Designed tree, tree stage
   * - clock network
     - 14.2
     - 9.67
   * - sequential
     - 9.34
     - 9.34
   * - combinational
     - 2.87
     - 2.72

Run r13a, routed
----------------

Run r13a took the tree of commit 4be87d5 through global and detailed routing at seven threads. Global routing closed without overflow (setup WNS +0.317 ns, hold +0.087 ns on the global routes). Detailed routing stopped at 4 to 6 met4 spacing violations at weight RAM 1's pin ``din0[23]`` through all 64 iterations, the miss of run trial8: a VSS strap of the core grid ended 2.6 um above the pin, over its right edge (commit 8198e98 stops the met4 straps at the 10 um macro halo). The repair on the routed database then met DRT-1231 on ``u_frame_input3/bitmap_hold[41]``'s RESET_B and was stopped. Sign-off's slack, clock, electrical and power checks were run on the routed database (``signoff run --only``, not a sign-off):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   FAIL  slack        setup/func/ss_100C_1v60: -0.059307 ns, u_weight_ram1/u_macro/dout0[3] to u_register_file/core_rdata[3]$_SDFFE_PN0P_/D
   PASS  power        4 of 4 items passed
   FAIL  clocks       slew/func/tt_025C_1v80: 224.91 ps (at most 150), u_frame_input1/beat1[12]$_DFF_PN0_/CLK; 97 of 5918 pins over
   figures: clock_power_mw 9.871, power_mw 81.796, clock_arrival_clk_func_ss_100C_1v60_ns 3.870, clock_skew_ns 1.168, port_skew_ns 0.342

.. list-table:: Release 1.2 against run r13a (routed, sign-off's extraction; not signed off)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run r13a
   * - clock network power at tt (mW)
     - 14.53
     - 9.87
   * - total power (mW)
     - 86.59
     - 81.80
   * - ``clk`` mean insertion at ss (ns)
     - 4.49
     - 3.87
   * - ``clk`` skew (ns)
     - 1.07
     - 1.17
   * - port skew (ns)
     - 0.429
     - 0.342
   * - setup WNS at ss, hold WNS (ns)
     - +0.043, +0.051
     - -0.059, +0.064

The setup miss is the half-cycle read of weight RAM 1 port 0 into the register file. The lead trim had given that port three stages against a fitter flip-flop 0.705 ns later than the register file's flip-flops, so the macro's clock arrived after them (commit 81d92a1 adds a stage only while the port leads its earliest capture flip-flop by more than 0.2 ns). The capture flip-flops of one port still spread by up to 0.85 ns (weight RAM 0 port 1 on the global routes of the next run), so that rule leaves those ports untrimmed, and a routed lead over the 0.5 ns limit is likely until the spread is cut. The slew misses sit on leaves of two to eight flip-flops on ``clkbuf_2`` and ``clkbuf_4`` whose wire the count-based sizing left out, and on gate clones that drive up to 14 leaves over 350 um (0.42 ns at their outputs).

The flow now sizes each leaf by its estimated load (pins and half-perimeter wire) on ``clkbuf_4`` to ``clkbuf_16``, limits a group to 96 flip-flops within 300 um and a leaf to 120 um, and drives every free group with a ``clkbuf_4``, closer to a gate's delay. On the placed design of run r13a that tree (tree q) gives 3.162 / 3.800 / 4.244 ns at the tree stage, with gate stages at 0.48 ns and matching stages at 0.37 ns at the median. It has not been routed.

Run r14a and trees r to u
-------------------------

Run r14a took tree q of commit c420605 through global routing and into detailed routing on a placed design equal to run r13a's (half-perimeter wire 2,398,920.6 um); the machine was replaced during detailed routing, so it has no routed figures. On its global routes, timing repair left setup WNS +0.26 ns; after the five rounds of antenna repair (about 11,000 diodes) the worst setup slack before detailed routing was -0.10 ns. Weight RAM 1 port 0 led its capture flip-flops by 0.628 ns with a read slack of -0.097 ns, and the SRAM lead trim of commit 81d92a1 gave it no stage; its capture flip-flops were the fitter's ``fetch_word`` over 18 leaves (3.548 to 4.332 ns) and the register file's ``core_rdata`` (3.92 to 4.30 ns), against the macro's clock pin at 3.679 ns.

The tree stage of run r14a (``make clock-report`` at ss) put the input of each distribution level at 0.579 ns (top node), 1.480, 2.284 ns (taps at 2.855 ns, group drivers at about 3.375 ns and leaves at 3.716 ns): each node was one ``clkbuf_16`` driving four branches of about 500 um, with a 0.71 ns slew at its output. Trees r to u were built on the same placed database, each in a session of its own, with clock arrivals at ss on placement parasitics and ``make clock-power`` at tt with release 1.2's workload activity:

.. list-table::
   :header-rows: 1

   * - Tree
     - Structure
     - Insertion min / mean / max (ns)
     - Skew (ns)
     - Clock network power (mW)
     - Clock wire, half-perimeter (um)
   * - q
     - one ``clkbuf_16`` a distribution node (commit c420605)
     - 3.153 / 3.800 / 4.244
     - 1.091
     - 10.4
     - 125,774
   * - r
     - one ``clkbuf_16`` a branch at every node
     - 2.591 / 3.108 / 3.409
     - 0.818
     - 11.7
     - 134,682
   * - s
     - as r, each branch buffer sized by its pins and wire (``clkbuf_4`` to ``clkbuf_16``)
     - 2.615 / 3.137 / 3.460
     - 0.844
     - 11.2
     -
   * - t
     - as s, taps sized by their load
     - 2.727 / 3.178 / 3.460
     - 0.733
     - 10.8
     -
   * - u
     - as t, one buffer a branch only at the upper two levels (``CLOCK_SPLIT_LEVEL = 2``)
     - 2.745 / 3.262 / 3.584
     - 0.839
     - 10.4
     - 130,007

Tree t has 168 ``clkbuf_16``, 273 ``clkbuf_8`` and 647 ``clkbuf_4`` in the tree. In run r13a the routed clock network took about 0.2 mW more than the tree-stage estimate, which puts tree t at the 11.0 mW limit and tree u 0.6 mW under it; tree u is the flow's setting (commit bdd501f), and tree t was routed beside it as run r15b. No tree reaches the 0.5 ns skew target: the taps of tree u spread from 2.989 to 3.449 ns, and below them each stage still adds about ±0.15 ns from its load and wire, as on tree m.

Runs r15a and r15b, full rebuild
--------------------------------

Both runs built the block from rtl/ in an empty build folder at seven threads, side by side: run r15a with tree u (commit bdd501f) and run r15b with tree t (the same commit with ``CLOCK_SPLIT_LEVEL = 1``). Synthesis to the repair on the routed database took 2 h 13 min. Each then ran ``make signoff`` (``signoff run`` and the own checks) on its results ``eco``. Excerpts are in runs/signoff_r15a.txt and runs/signoff_r15b.txt, and runs/clock_tree_r15b.png shows run r15b's routed tree (``make clock-picture``).

.. list-table:: Release 1.2 against runs r15a and r15b (sign-off's extraction; not signed off)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run r15a (tree u)
     - Run r15b (tree t)
   * - clock network power at tt (mW)
     - 14.53
     - 10.54
     - 11.00 (10.9987)
   * - total power (mW)
     - 86.59
     - 82.44
     - 82.89
   * - ``clk`` mean insertion at ss (ns)
     - 4.49
     - 3.154
     - 3.036
   * - ``clk`` skew, sign-off's clock check (ns)
     -
     - 0.904
     - 0.803
   * - port skew (ns)
     - 0.429
     - 0.330
     - 0.355
   * - clock-pin slew at tt (ps)
     - pass
     - 133
     - 135
   * - setup WNS at ss, hold WNS at ff (ns)
     - +0.043, +0.051
     - +0.157, +0.086
     - +0.195, +0.083
   * - worst SRAM clock lead at ss, ff (ns)
     - 0.417, 0.090
     - 0.526 (fails), 0.189
     - 0.445, 0.156
   * - RC fit, paths within 5% of 200
     - 169
     - 171
     - 179
   * - die area (um²)
     - 4,210,128
     - 4,210,596 (fails)
     - 4,210,596 (fails)

Sign-off failed in both runs on the die area goal of the locked limits (at most 4,210,200 um²). The floorplan derives the die from the synthesized area, and the flag logic of release 1.2, now part of rtl/, adds 210 um² of cells, so the rule gave a die of 2339.61 × 1799.70 um in place of release 1.1's 2339.48 × 1799.60 um. The outline was frozen with the RTL of release 1.1, and commit a7e3fd1 holds the die there (46.001% utilization). Run r15b also failed on one antenna violation (``net7335`` on met1 at ``_217_/A``, side-area ratio 1990 against 400), which the route stage's repair had left because the net already carried 28 diodes (GRT-0243). The record check failed in both runs on release 1.2's recorded cell area, excepted endpoints and power, which a new release records afresh.

Of the own checks, views (14 VIEW PASS), integration figures, floorplan, scan flush, four-state and the checks on bad inputs passed in both runs. The others:

- ``make clock-levels`` failed on run r15a's database, because it counted 251 antenna diodes on the clock nets as flip-flops (levels 2 to 7). With antenna cells left out it reads ``7 5830`` on both runs and still fails on the copy with a deeper leaf.
- ``make check-sram-clock`` failed in run r15a on weight RAM 1 port 0 (0.526 ns ahead of ``u_register_file/core_rdata[30]`` at ss). On the global routes that port led by 0.564 ns with 0.177 ns of read slack, so the trim gave it no stage. Tree t brought it to 0.417 ns on the global routes and 0.445 ns routed. The flow now builds tree t (commit a7e3fd1).
- ``make rc-fit`` failed in both runs (171 and 179 of 200 within 5%, worst -7.28% and -7.13%, mean 2.93% and 2.25%). The misses are still SRAM read paths and the candidate builder's ``nearest_index`` paths, on which the estimate is low by 5 to 7%.
- ``make stage-margins`` failed in both runs. Placement read +0.205 ns and the tree +0.560 and +0.495 ns, so with margins of 0.30 and 0.60 ns placement stood 0.252 and 0.290 ns below sign-off and run r15b's tree 0.300 ns below it. Global routing stood within 0.230 ns. Commit dac00df takes 0.15 ns for placement and 0.45 ns for the tree, the middle of the ranges that hold both runs.

Tree t's clock network power in run r15b is 1.3 µW under the 11.0 mW goal, which leaves no margin for a new placement. The skew target of 0.5 ns is missed by every tree tried (q, u and t, best 0.803 ns at sign-off in run r15b). ``make route-check`` on run r15a's final database stopped with DRT-1231 on ``u_segment_finder/g_layer[3].g_segment[0].u_fsm/frames_left[0]``'s RESET_B before the router wrote any wire back (runs/route_check_r15a.txt), so the ECO readiness of review finding P5 is not met. It was not run on run r15b's database.

The repair of commit dac00df, which routes again every net still over an antenna rule, was tried on run r15b's routed database. It found the one net (FLW-0941), and its route then stopped with DRT-1231 on ``u_segment_finder/g_layer[1].g_segment[12].u_fsm/frames_left[3]``'s RESET_B, a pin that no edit touched. The route that followed began with 37,642 violations, as the route stage's first iteration did, so it was routing the whole block again, and the trial was stopped after two iterations.

Run r16a (commit dac00df: frozen outline, tree t, new stage margins, antenna nets routed again in the repair) was started after these runs and has not finished. Its floorplan has release 1.1's die (2339.48 × 1799.60 um). On its global routes weight RAM 1 port 0 leads its capture flip-flops by 0.637 ns (0.116 ns on the earliest, read slack -0.131 ns before the repair that follows), so the trim gives it no stage, and tree t alone does not hold that port under 0.5 ns on the frozen outline. The spread of that port's capture flip-flops (0.52 ns) is the cause, and it stands in signoff/pending.
