Closure by class
================

This record follows the misses of run ``base`` (setup, electrical, clocks, SRAM clock lead, RC fit
and stage margins) into the stage where each one is caused. Every figure that involves an SRAM
macro rests on the typical-only SRAM views and is an estimate.

Global-route detours at macro pins
----------------------------------

Run ``base`` and the ECO attempts showed a few SRAM read-data nets whose global route runs along
the macro edge for several hundred micrometres although their loads stand close by
(``fetch_rdata[12]``, about 600 um for loads within 55 um, in ECO attempt 10). The detailed
router takes the direct way, so the global-route estimate of such a net is far above its
extraction.

Four global routes of run ``base``'s clock-tree database were run to find the cause, each in a
session of its own at two threads, and the guides of all 448 SRAM outputs were measured against
the half-perimeter of their pins:

.. list-table::
   :header-rows: 1

   * - Global route
     - Worst detours (guide length against half-perimeter, um)
   * - the flow's settings
     - 414 / 85, 386 / 39, 311 / 40, 311 / 42, 304 / 98
   * - grid origin moved 0.5 um up, so that no gcell row holds both the macro obstruction and the
       pins' tops
     - the same nets and lengths
   * - met4 adjustment 0 instead of 0.1
     - 455 / 104, 380 / 90, 311 / 40, 297 / 37, 283 / 80
   * - met2 and met4 adjustments 0
     - 435 / 116, 414 / 125, 311 / 40, 304 / 98, 297 / 37
   * - the other global router (``global_route -use_cugr``), the flow's adjustments
     - 269 / 121, 228 / 116, 214 / 114, 193 / 95, 152 / 124

Every detour has the same shape. The route leaves the pin's gcell on met3 along the row at the
macro edge and climbs on met4 only past the end of the macro's pin band or at a wider gap in it,
then returns on met1 or met3 in the next row. The block is far from congested at that stage
(usage 31% on met1, 25% on met2 and met3, 12% on met4, no overflow), so the router finds no
vertical capacity out of the pin row over the macro's pin band. The band carries met4
obstructions between the pins, 0.62 to 1.66 um inside the edge, and the router reduces the
vertical edges of every gcell they touch. Neither the layer adjustments nor the grid's position
changed the result, and the cause in the router's capacity model was not isolated in this run.
The grid origin change was removed again. The other global router leaves no detour over 2.2
times the half-perimeter, but its total wire length is 4.48 m against 3.72 m, so it was not
taken up without a run of its own through detailed routing. The detours stay open, with their effect on the
global-route estimate of a few read-data nets.

A second look, on run ``trial4``'s global routes (results ``base``, ``5_1_grt.odb``), read the
capacity and usage that the router stores for each gcell, and routed that database again from
scratch in sessions of one thread, once as it stands and once with all seven macros moved 0.2 um
down. The gcell grid is 6.9 um from the die origin. flow/regions.tcl sets each SRAM's top edge
0.8 um above a multiple of 6.9 um, and the macros' obstructions on met1 to met4 end 0.62 um inside
that edge, so they reach 0.18 um into the gcell row that holds the top-edge pins. The router takes
that row as the obstruction's last and closes every met2 and met4 exit upward out of it.

.. list-table:: Upward exits out of the top-edge row of four macros (``5_1_grt.odb`` of run ``trial4``)
   :header-rows: 1

   * - Macro
     - Free met2 tracks
     - Free met4 tracks
   * - LR table 4
     - 0 of 1,080
     - 8 of 540
   * - weight RAM 0
     - 2 of 1,515
     - 7 of 757
   * - LR table 2
     - 18 of 1,080
     - 10 of 540
   * - LR table 3
     - 13 of 1,065
     - 5 of 532

One row further up 350 to 700 tracks are free. A pin net whose one exit track is taken runs along
the edge row on met3 to an open column, at times past the end of the macro. Bottom-edge pins are
not affected. With the macros 0.2 um lower every SRAM pin net came within two gcells of its
half-perimeter, with no overflow, and the guide of LR table 2's ``dout1[16]`` net fell from 41 to
14 um (17 um routed). The guide-origin option of the router only offsets the written guides and
left the route unchanged, and layer or region adjustments only remove capacity, so the fix is in
the floorplan: SRAM top edges 0.53 to 0.62 um above a multiple of 6.9 um. It has not been run
through the flow, since it changes the floorplan and with it every later stage.

The fix reaches only part of the RC fit's misses. Of the paths outside 5% on run ``trial4``, five
start at LR table 2's ``dout1[16]`` (estimated at 11.4 fF against 4.7 fF extracted). Sixteen
start at LR table 3's ``dout0[0]``, a bottom-edge pin without a detour whose net is estimated
right (5.3 fF both ways). Their error builds up in lookup 3's logic, where short nets are estimated
10 to 80% high because the estimate adds the wire from each pin to its gcell's centre.

The floorplan fix was then run through the flow as run ``trial8``: flow/regions.tcl of commit
6c6dbd4 with each SRAM top edge 0.6 um above a multiple of 6.9 um (0.02 um of the obstructions'
row left below the gcell boundary), from the synthesized netlist of run ``trial7`` to GDS at seven
threads in a variant of its own (3 h 10 min, 2 h 12 min of it in detailed routing beside two other
runs). It was signed off under a copy of the sign-off configuration that named its results.

.. list-table:: SRAM top edges 0.8 um (run ``trial7``) and 0.6 um (run ``trial8``) above the gcell grid
   :header-rows: 1

   * - Figure
     - trial7 (0.8 um)
     - trial8 (0.6 um)
   * - global-route resource on met2 and met4 (tracks)
     - 439,192 and 296,714
     - 444,102 and 299,659
   * - global-route wire length, overflow
     - 3,735,611 um, 0
     - 3,724,585 um, 0
   * - paths from LR table 2's ``dout1[16]`` outside 5%
     - 10
     - 1
   * - RC fit: within 5%, worst, mean absolute error
     - 173 of 200, +8.03%, 2.45%
     - 174 of 200, +11.71%, 2.72%
   * - sign-off setup WNS at ss, hold WNS at ff
     - +0.007 ns, +0.043 ns
     - +0.186 ns, +0.069 ns
   * - stage WNS less margin: placement, clock tree, global route
     - -0.022, +0.000, +0.015 ns
     - -0.166, +0.146, +0.001 ns
   * - SRAM clock lead at ss (worst)
     - 0.482 ns
     - 0.345 ns
   * - sign-off checks failing
     - none
     - electrical, clocks, routing, drc (one met4 spacing)

The top-edge rows got their exits back (4,910 more met2 and 2,945 more met4 tracks), and the
detour paths of LR table 2's ``dout1[16]`` fell from 10 misses to one. The RC fit did not improve:
its 26 misses now start at LR table 3's ``dout1[16]`` (9), LR table 3's ``dout0[0]`` (7), the
segment finder's ``g_layer[4].new_flags[0]`` register (5) and five single pins, all estimated
high, so the second cause (short nets in the lookup logic estimated high at their pin wires) now
carries most of the error; the nets of LR table 3's ``dout1[16]`` were not analysed in this run.
Setup gained 0.179 ns at sign-off, and the global-route stage is now 0.185 ns below sign-off, but
placement falls 0.352 ns below it, outside the 0.25 ns window, so the stage margins would still
fail. Sign-off failed on four checks that run ``trial7`` passes (``record`` fails on the copy's name alone, which has no recorded row):

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
           fail slew/func/ss_100C_1v60: 48 pins over; worst ANTENNA_13171/DIODE 1.518 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_slice_control/place6011/X 199.5 fF (at most 198.7)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 450.51 ps (at most 150), u_register_file/core_rdata[31]$_SDFFE_PN0P_/CLK; 9 of 5917 pins over
   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/met4: 2 in .../routing/violations.txt: sram_pin_buffer_714_net at 1895.170 531.925 um
   FAIL  drc          3 of 4 items passed
           fail rule/m4.2: 1 of 'm4.2 : min. m4 spacing : 0.3um' at (1895.09, 531.92) in congaree_trg
   SIGNOFF FAIL trial8 (not signed off): 25 passed; failed: routing, drc, clocks, electrical, record

Their causes were not traced in this session. The change is not taken up: flow/regions.tcl keeps
the 0.8 um offset of the released run, and the RC fit stays open after three attempts (the grid
origin and layer adjustments on run ``base``, the table refitted on each final run, and this
floorplan change).

Clocks in the clock-tree stage
------------------------------

The clock edits that ECO attempts 8 to 10 made on the routed database now run after the tree is
built (flow/clock_edits.tcl, sourced by flow/post_cts.tcl), on placement parasitics, before the
tree's timing repair. Run ``trial2`` took run ``base``'s floorplan (commit ab3255c's flow, seven
threads) through placement and the tree. Its log gives:

.. code-block:: text

   [INFO FLW-0923] 16 scan ports buffered
   [INFO FLW-0943] 1148 port registers, mean clock arrival 5.128 ns
   [INFO FLW-0937] u_fitter/u_output_stage/u_track_gate/u_cell: 63 port registers at 4.387 ns, +2 stages of 0.299 ns, now 4.802 ns
   [INFO FLW-0937] u_frame_input4/u_beat3_gate/u_cell: 56 port registers at 5.685 ns, -1 stages of 0.610 ns, now 5.213 ns
   [INFO FLW-0942] sram_clock_feed_2, beside clkbuf_leaf_2_clk, feeds sram_clock_buffer_3 939 um away
   [INFO FLW-0948] clock_twin_0, a twin of clkbuf_2_1_0_u_fitter\/candidate_clk, drives 2 flip-flops of clknet_2_1_0_u_fitter\/candidate_clk over 500 um away

The track gate, which the tree builder fed through two delay buffers and which the gate levelling
after the tree passed by, now gets two more clkbuf_16 stages, and the fourth beat of frame input
4 loses one, so both branches of port registers stand within 0.33 ns of the port registers' mean
on placement parasitics. Eleven SRAM clock buffers fed from tree nets 450 to 950 um away get a
twin of the net's driver beside that driver, so the long wire no longer slows the flip-flops on
the net. The scan ports now get their buffers when the chains are stitched (``FLW-0923``), which
covers the 11 ports that run ``base`` left without one.

``make clock-report`` (flow/clock_report.tcl) gives the insertion delay and skew at every
rising-edge register clock pin of each clock at ss, on placement parasitics after the tree or on
the slow SPEF of a routed database:

.. list-table::
   :header-rows: 1

   * - Tree
     - ``clk`` insertion min / mean / max (ns)
     - ``clk`` skew, all pins / 1st to 99th percentile (ns)
     - ``reg_clk`` mean, skew (ns)
   * - run ``base``
     - 4.091 / 5.009 / 5.616
     - 1.525 / 1.243
     - 1.180, 0.039
   * - run ``trial2``
     - 4.330 / 4.887 / 5.371
     - 1.041 / 0.637
     - 1.181, 0.036

The edits narrow the spread of ``clk`` by about half, but the insertion delay stays near 4.9 ns,
over a third of the period. Trunk drive, fewer levels and gates placed at their sinks were not
tried in this run.

Stage margins
-------------

The margins are set from run ``base`` (flow/config.mk, doc/flow.rst) and applied as the setup
margin of the repair after the tree and after global routing. Run ``trial2`` measured:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run ``base``, estimate
     - Run ``trial2``, estimate
     - Margin
     - Run ``trial2``, estimate less margin
   * - placement
     - +0.266 ns
     - +0.278 ns
     - 0.50 ns
     - -0.222 ns
   * - clock tree
     - +0.190 ns
     - +0.598 ns
     - 0.45 ns
     - +0.148 ns

The tree's repair to a 0.45 ns margin raised its estimate by 0.41 ns. Against run ``base``'s
sign-off (-0.135 ns) the tree would read 0.28 ns optimistic, but run ``trial2`` has no sign-off
of its own yet, so the margins stand unjudged.

Repair after antenna repair
---------------------------

Run ``base``'s last setup misses sat on drive-1 gates that antenna diodes had loaded. A repair
after ``repair_antennas`` in the global-route stage stopped both times it was tried in run
``trial2`` (once after a layer-jump pass and a diode pass, once after one combined pass):

.. code-block:: text

   [INFO GRT-0015] Inserted 166 diodes.
   [ERROR EST-0104] inconsistent parasitics state

The diodes change the database outside the estimator's incremental guard, and the next resizer
command refuses to run. The repair after antennas is therefore left to the repair on the routed
database, which runs in a session of its own. The layer-jump pass inserted no jumper for any of
718 antenna violations, so diodes remain the only antenna repair on this platform.

Repair on the routed database
-----------------------------

``make eco`` (flow/eco.tcl) was made incremental: the SRAM clock feeds are chosen again on the
extracted timing, repair runs on the extracted parasitics, new and resized cells are legalized
with every other cell locked, only the nets whose pins changed lose their wires, and the nets of
any pin that the detailed router then finds without access (DRT-1231) are routed again. It was
tried on the routed database of run ``base_0d18d23`` (the run called ``base`` before this record)
at four threads, each trial with the SPEF extracted in the first:

.. list-table::
   :header-rows: 1

   * - Trial
     - What happened
   * - ``ecotest2``, first
     - the detailed route never started (the command given to ``tee`` was not a list), and repair
       had run on wire load models (EST-0027), finding no setup miss
   * - ``ecotest2``, second
     - placement estimates made before the SPEF was read: repair stopped with EST-0104
   * - ``ecotest2``, third
     - repair on a full global route of the routed block: before -0.336 ns at global route
       against -0.133 ns extracted; the new guides of every net made the detailed router take up
       the whole block, 37,028 violations after its first pass
   * - ``ecoprobe``
     - repair on the extracted parasitics with placement estimates for changed nets only
       (``est::set_parasitics_src placement``): setup -0.133 to +0.093 ns and hold at ff
       -0.004 to +0.050 ns on the session's own timing, no estimator error
   * - ``ecotest3``
     - the same repair, 156 cells legalized, 419 nets to route again. The route stopped with
       DRT-1231 on the three reset pins of earlier attempts, their nets were routed again, and
       the second route ended its 64 iterations with 1,619 violations, then stopped on DRT-1231
       once more

.. code-block:: text

   [WARNING FLW-0940] detailed route found no access on 3 pins, their nets are routed again: net6408 net6413 net6405
   [INFO DRT-0195] Start 64th optimization iteration.
   [INFO DRT-0199]   Number of violations = 1619.

The repair itself works on this database, but an incremental detailed route does not converge
here: a route that stops part way leaves wiring that the next route cannot clean. The stage is
therefore not part of ``make signoff``, which signs off the flow's own routed database, and the
repair after antennas that it was meant to carry is still missing. Attempt 10 of the previous
record, which took up every wire and routed the block again, remains the only ECO that reached
sign-off.

Run ``trial2`` signed off
-------------------------

One ``make signoff`` on a fresh clone of commit 800adf0, with an empty build folder and seven
flow threads, rebuilt run ``trial2`` and repeated its figures exactly (setup +0.28683 ns, SRAM
leads, RC fit). ``signoff run`` gave:

.. code-block:: text

   OPEN  electrical   9 of 19 items passed
         fail slew/func/ss_100C_1v60: 161 pins over; worst u_lr_table4/u_macro/addr0[1] 2.925 ns (at most 1.5), ANTENNA_4883/DIODE 2.193 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 7 pins over; worst u_lr_table4/place5364/X 288.2 fF (at most 198.7), u_weight_ram0/u_macro/dout0[10] 97.19 fF (at most 27.56)
   FAIL  slack        45 of 46 items passed
         fail pending/*: nothing fails under the pending row congaree_trg:slack: remove the row
   OPEN  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 217.31 ps (at most 150), u_core_reset_sync/stage1$_DFF_PN0_/CLK; 2 of 5917 pins over
   SIGNOFF FAIL congaree_trg (not signed off): 25 passed; failed: slack, record; open: clocks, electrical

Setup is met (the pending row on it is removed) and so are port skew and the scan port buffers.
The net behind the worst capacitance carries 55 antenna diodes into LR table 4's address pin:
the kit's SRAM inputs have an antenna gate area of 0.06 um2, so antenna repair strings diodes
on every long wire into one (6,187 diodes in all, in five passes). The own checks on the final
database: scan flush passes through all eight chains, four-state and the views pass, the SRAM
clock lead fails at ss (LR table 2 port 1 0.634 ns, LR table 1 port 0 0.513 ns), the RC fit
fails (178 of 200 within 5%, worst +7.87%), and the stage margins fail (placement 0.509 ns and
global route 0.271 ns below sign-off; the clock tree 0.139 ns below, within the limit).

Buffers at the SRAM pins (run ``trial3``)
-----------------------------------------

Cause. The kit's SRAM input pins carry ``ANTENNAGATEAREA 0.06`` in their LEF, so any long wire
into one breaks the antenna ratio, and antenna repair strings diodes on it pass after pass (55
diodes on the net into LR table 4's ``addr0[1]`` in run ``trial2``). The read-data outputs drive
the nets that global routing detours along the macro edge, up to 97 fF against the macro's
27.56 fF.

Fix. flow/sram_pin_buffers.tcl, sourced at the end of flow/pre_cts.tcl, gives every SRAM input
a buf_2 and every read-data output with a load a buf_4, each placed just outside the macro edge
nearest its pin and legalized at once, so the long wire ends on a standard-cell gate and the
macro pin sees a few micrometres of wire:

.. code-block:: text

   [INFO FLW-0960] 359 SRAM inputs and 448 SRAM outputs buffered beside their pins

Two runs went from run ``trial2``'s placement through GDS side by side at seven threads each,
with the stage margins of commit 58ea86d (placement 0.20, clock tree 0.45, global route 0 ns),
and each had a full ``signoff run`` under a configuration of its own:

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers
     - Setup WNS
     - Slew at ss, worst
     - Capacitance at ss, worst
     - Clock-pin slew at tt
   * - ``trial2``
     - none
     - +0.287 ns
     - 161 pins, LR table 4 ``addr0[1]`` 2.925 ns
     - 7 pins, 288.2 fF for 198.7
     - 217.3 ps, 2 pins
   * - inputs only
     - 359
     - met
     - 144 pins, 1.652 ns
     - 10 pins, LR table 4 ``dout0[31]`` 57.05 fF for 27.56
     - 254.3 ps, 2 pins
   * - ``trial3``
     - 359 and 448
     - +0.057 ns
     - 80 pins, antenna diodes 1.509 ns
     - 1 pin, 200.4 fF for 198.7
     - 246.1 ps, 2 pins

Run ``trial3`` (the flow of commit 58ea86d) is taken: every SRAM pin meets its limits, and setup
WNS fell from +0.287 to +0.057 ns, still met. What stays over is a few antenna
diode strings on long wires elsewhere, by 9 ps and 1.7 fF, which the flow does not repair after
antenna repair (section "Repair after antenna repair"). The SRAM clock lead at ss improved
(LR table 2 port 1 0.634 to 0.559 ns) but still fails on two macros, and the RC fit stays at 179
of 200 within 5% (worst +8.37%): the global-route detours are not changed by the buffers.

``signoff run signoff/congaree_trg.toml --record`` on run ``trial3`` gave SIGNOFF OPEN with 27
checks passed (setup +0.057 ns, hold +0.057 ns, DRC and LVS clean, power 86.4 mW), open clocks
and electrical, and wrote runs/signoff.csv. runs/worst_paths_trial3.txt holds its worst setup
path at ss (weight RAM 1's read data into the register file) and worst hold path at ff. The own
checks on it: scan flush passes through all eight chains; SRAM clock lead fails at ss (0.559 and
0.536 ns); RC fit 179 of 200 within 5%; stage margins with 0.20, 0.45 and 0 ns give placement
+0.021 ns and the tree +0.070 ns above sign-off (optimistic, fail) and global route 0.119 ns
below (passes). The views were not built on this run.

Clean rebuild of commit 58ea86d
-------------------------------

``make final`` of commit 58ea86d in this checkout with an emptied build folder (seven threads,
results ``rebuild58``), then ``make signoff``'s sign-off and own checks on it, repeated run
``trial3`` figure for figure: SIGNOFF OPEN with 28 checks passed, open clocks (246.06 ps at tt on
``u_register_file/core_rdata[31]`` and one more pin) and electrical (80 pins, antenna diodes
1.509 ns; ``u_register_file/place5958/X`` 200.4 fF), SRAM lead at ss 0.536 ns (LR table 0 port 0)
and 0.559 ns (LR table 2 port 1).

SRAM feeds after the clock edits, trunk twins, repair after antenna repair (run ``trial4``)
-------------------------------------------------------------------------------------------

Run ``trial4`` went from the placement of the rebuild above (which its flow does not change)
to GDS at seven threads, with the flow of the commit that follows 58ea86d. Four changes, each
from a cause read in the runs before:

1. Clock-pin slew. On the tree of run ``rebuild58`` the two pins over 150 ps were flip-flops that
   the tree builder had hung on a level-4 trunk net, ``clknet_4_2__leaf_clk_regs``, 330 and 340 um
   from its clkbuf_16 driver, whose net also runs to three leaf buffers up to 320 um away.
   flow/clock_edits.tcl now gives each flip-flop on a trunk net over 200 um from its driver a
   twin of the driver beside it (``FLW-0948``, 15 twins). Sign-off: clocks pass, 16 of 16.
2. SRAM clock lead. The feeds are now chosen after the clock edits (flow/post_cts.tcl). A first
   attempt chose in three rounds on a delay measured on the present feed, with twins for far
   feeds inside the rounds; the twin's light load and the long wire changed the delay so much
   that the leads at the choice ranged from -0.621 to +0.518 ns, and the run was stopped in the
   tree stage. The choice that was kept tries and times the four feeds with the best predicted
   lead and the present one, and takes the best lead measured (``FLW-0942``): at the choice the
   leads were -0.569 to +0.372 ns, with the lags on the weight RAMs' port 1, whose capture
   flip-flops include the register file's early trunk flip-flops.
3. Repair after antenna repair. A repair in the global-route session after ``repair_antennas``
   stopped again with EST-0104, first after an incremental route opened ahead of it, then on a
   fresh ``estimate_parasitics -global_routing`` (in that run the repair stood in a ``catch``,
   which reported ``FLW-0950`` and left the database as antenna repair left it, so the
   global-route database equals the committed flow's). In a new session on the saved global
   routes it runs: flow/pre_detail_route.tcl, at the start of detailed routing.

   .. code-block:: text

      [INFO RSZ-0034] Found 42 slew violations.
      [INFO RSZ-0036] Found 1 capacitance violations.
      [INFO RSZ-0039] Resized 41 instances.
      [INFO RSZ-0038] Inserted 6 buffers in 9 nets.
      [INFO RSZ-0032] Inserted 4 hold buffers.
      [INFO GRT-0015] Inserted 93 diodes.

   The stage's design repair before the diodes overfixes slew by 20% (``SLEW_MARGIN``). The
   repaired database is written as ``5_1_grt_repaired.odb``, which the RC fit and the stage
   margins now read as the global-route stage; for run ``trial4`` it was written again by the same
   script on ``5_1_grt.odb`` after the run, with the same repair counts as in its detailed-route log.
4. Stage margins 0.30 ns (placement, no repair) and 0.60 ns (clock tree, the target of its repair)
   from run ``trial3``'s differences (flow/config.mk).

A clean clone of that commit with an empty build folder ran ``make signoff`` alongside and repeated
run ``trial4``'s tree stage line for line (all 89 ``FLW`` lines) and its global-route repair and
antenna counts; it was stopped in detailed routing to free the cores for run ``trial4``'s
sign-off, so it is not a completed clean run.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS trial4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

That sign-off ran under a copy of the configuration that named run ``trial4``'s folder. Its
results were then renamed to ``base`` and signed off under signoff/congaree_trg.toml with
``--record`` (section "Sign-off of run trial4 as base").

.. list-table:: Run ``trial4`` against run ``trial3``
   :header-rows: 1

   * - Figure
     - ``trial3``
     - ``trial4``
   * - setup WNS at ss
     - +0.057 ns
     - +0.020 ns
   * - hold WNS at ff
     - +0.057 ns
     - +0.066 ns
   * - slew at ss over 1.5 ns
     - 80 pins
     - none
   * - capacitance over the limit
     - 1 pin
     - none
   * - clock-pin slew at tt over 150 ps
     - 2 pins, 246.06 ps
     - none
   * - port skew
     - met
     - 0.436 ns, met
   * - power
     - 86.36 mW
     - 86.48 mW (estimate)
   * - SRAM lead at ss, worst
     - 0.559 ns (fails)
     - 0.577 ns, LR table 0 port 1 (fails)
   * - RC fit
     - 179 of 200, worst +8.37%
     - 177 of 200, worst +8.17%
   * - views
     - not built
     - 14 VIEW PASS (make views)
   * - scan flush
     - passes
     - passes, 8 chains, 1,521 shift cycles

SRAM lead. The feeds of LR table 0 port 1 and LR table 2 port 1 were chosen at 0.372 and
0.228 ns on placement wires and ended at 0.577 and 0.544 ns routed: the far feeds (600 to 900 um
through a twin) gain 0.2 to 0.3 ns of lead once routed, which the choice on placement wires does
not see. The next attempt is a lower target for far feeds, or the choice made again on the global
routes. Stage margins on run ``trial4`` (``make stage-margins``):

.. code-block:: text

   3_place: setup WNS +0.278 ns less its margin 0.300 ns, -0.022 ns
   4_cts: setup WNS +0.600 ns less its margin 0.600 ns, +0.000 ns
   5_1_grt_repaired: setup WNS +0.049 ns less its margin 0.000 ns, +0.049 ns
   sign-off: setup_slack_func_ss_100C_1v60_ns +0.020 ns
   3_place        -0.022    +0.020      -0.042  PASS
   4_cts          +0.000    +0.020      -0.020  PASS
   5_1_grt_repaired     +0.049    +0.020      +0.029  FAIL

Placement and the clock tree now pass. Global route reads 0.029 ns optimistic: its margin of 0 ns
would have to rise to 0.03 ns or more, which changes that stage's repair and needs a run of its own.

Sign-off of run trial4 as base
------------------------------

Run ``trial4``'s results were renamed to ``base`` in the build folder, and
``signoff run signoff/congaree_trg.toml -j 14 --record`` on them, with the pending rows of
electrical and clocks removed, gave:

.. code-block:: text

   SIGNOFF PASS congaree_trg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote runs/signoff.csv. runs/worst_paths_trial4.txt holds the worst setup path at ss (weight
RAM 1's read data into the register file, +0.020 ns) and the worst hold path at ff (+0.066 ns).
The project's own checks on the same database are those of the section above: the SRAM clock
lead, the RC fit and the stage margins fail, so the block is not signed off.

SRAM leads trimmed on the global routes (run ``trial5``)
--------------------------------------------------------

Run ``trial5`` (flow of commit 942be65) went from run ``trial4``'s clock-tree database, which the
flow's tree stage has not changed since, through GDS. Two changes act there:

1. flow/sram_lead_trim.tcl measures every SRAM clock lead again on the global routes, at the start
   of the repair after antenna repair, and puts a ``clkbuf_2`` ahead of each port's own buffer
   while the port leads by more than 0.15 ns (doc/flow.rst, SRAM clock leads on the global
   routes). The first attempt made the buffers straight in the database, and the design repair
   after them stopped:

   .. code-block:: text

      [INFO FLW-0966] 10 SRAM clock delay buffers added
      repair_design -verbose -cap_margin 20 -slew_margin 20 -match_cell_footprint
      [ERROR EST-0104] inconsistent parasitics state

   The resizer now inserts them (``insert_buffer``), after a legalization that sets up the
   detailed placer, without which ``insert_buffer`` stopped on a floating-point exception.
2. Global-route stage margin 0.08 ns, near three times run ``trial4``'s optimism of 0.029 ns.

.. code-block:: text

   [INFO FLW-0961] u_lr_table0/u_macro/clk1: lead 0.410 ns on the global routes, round 0
   [INFO FLW-0961] u_lr_table0/u_macro/clk1: lead 0.240 ns on the global routes, round 1
   [INFO FLW-0961] u_lr_table0/u_macro/clk1: lead 0.070 ns on the global routes, round 2
   [INFO FLW-0966] 10 SRAM clock delay buffers added

``make check-sram-clock`` passes on the routed database at ss (worst 0.301 ns, LR table 3 port 1)
and ff (0.074 ns), the first pass of review finding R8 on a routed database. Sign-off under a copy
of the configuration that named the run's folder:

.. code-block:: text

   FAIL  slack        44 of 45 items passed
           fail setup/func/ss_100C_1v60: -0.004469 ns (at least 0), u_weight_ram1/u_macro/dout0[10] to u_register_file/core_rdata[10]$_SDFFE_PN0P_/D; 1 of 12312 endpoints miss, by 0.004469 ns in all
   SIGNOFF FAIL trial5 (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults

The record check fails only because runs/signoff.csv has no row under the copy's name. DRC, LVS,
electrical (19 of 19) and clocks (16 of 16) pass.

.. list-table:: Run ``trial5`` against run ``trial4``
   :header-rows: 1

   * - Figure
     - ``trial4``
     - ``trial5``
   * - setup WNS at ss
     - +0.020 ns
     - -0.004 ns, one endpoint (fails)
   * - hold WNS at ff
     - +0.066 ns
     - +0.061 ns
   * - port skew
     - 0.436 ns
     - 0.432 ns
   * - power
     - 86.48 mW
     - 86.54 mW (estimate)
   * - SRAM lead at ss, worst
     - 0.577 ns (fails)
     - 0.301 ns (passes)
   * - RC fit
     - 177 of 200, worst +8.17%
     - 175 of 200, worst +7.99%, mean 2.56% (fails)
   * - global route against sign-off, less its margin
     - +0.029 ns (fails)
     - +0.105 - 0.080 - (-0.004) = +0.029 ns (fails)
   * - scan flush
     - passes
     - passes, 8 chains, 1,521 shift cycles

The failing path is a half-cycle read of weight RAM 1 carried through ten wire buffers to the
register file's read multiplexer, where a ``nand3_4`` drives 142 fF. The global-route stage put
it above its 0.08 ns margin, so neither repair touched it, and it ended 0.109 ns lower at
sign-off. The global-route margin is therefore raised to 0.15 ns (commit dbc55fd).

A clean clone of commit 942be65 with an empty build folder ran ``make signoff`` alongside. Its
clock-tree stage repeated run ``trial4``'s 89 ``FLW`` lines, and its global-route stage and the
repair after antenna repair repeated run ``trial5``'s repair, trim and antenna lines (68 lines).

Repair on the routed database of run ``trial5``
-----------------------------------------------

The ECO stage (flow/eco.tcl) now repairs only what extraction shows: design misses without margin,
setup within 30 ps and hold within 20 ps, with the SRAM feed choice on the routed database taken
out. On run ``trial5``'s routed database its timing equalled sign-off's, and the edit was small:

.. code-block:: text

   [INFO FLW-0934] before slow: setup WNS -0.004 ns, TNS -0.00 ns, hold WNS 0.241 ns
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 1 instances.
   [INFO FLW-0935] 2 nets to route again
   [ERROR DRT-1231] Pin u_frame_input0/beat0\[22\]$_DFF_PN0_/RESET_B does not have access point
   [WARNING FLW-0940] detailed route found no access on 1 pins, their nets are routed again: net6408

Detailed routing stopped on the same reset pin as in the earlier attempts, which no edit touched.
Once the reset net behind it lost its wires, the second route reached 14,984 violations by 60% of
its first pass and was stopped. The ECO stage stays out of ``make signoff``.

One make signoff from a clean checkout (commit 942be65)
-------------------------------------------------------

A clone of commit 942be65 with an empty build folder ran ``make signoff`` once, at seven flow
threads, alongside runs ``trial5`` and ``trial6`` on the same machine. The flow reached GDS in
2.5 hours, sign-off ended 43 minutes later and the own checks 21 minutes after that. Every stage
repeated the runs it follows: the tree stage run ``trial4``'s 89 ``FLW`` lines, and sign-off,
the RC fit and the stage margins run ``trial5``'s figures exactly.

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.004469 ns (at least 0), u_weight_ram1/u_macro/dout0[10] to u_register_file/core_rdata[10]$_SDFFE_PN0P_/D; 1 of 12312 endpoints miss, by 0.004469 ns in all
   SIGNOFF FAIL congaree_trg (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults
   SRAM clock lead at slow, limit 0.5 ns: PASS
   SRAM clock lead at fast, limit 0.5 ns: PASS
   SCAN FLUSH PASS: 8 chains, 1521 shift cycles
   paths 200, within 5%: 175, worst error +7.99%, mean absolute error 2.56%
   4_cts          +0.000    -0.004      +0.004  FAIL
   5_1_grt_repaired     +0.025    -0.004      +0.030  FAIL

The views (14 of 14 read back), the integration figures, the four-state runs and every failing
input of the own checks behaved as they should. The one setup miss is the path of run ``trial5``.
At global route it read +0.230 ns. The net that the register file's ``nand3_4`` drives was
estimated at 113 fF and extracted at 142 fF, which cost 0.12 ns, ten wire buffers lost about
0.01 ns each, and the macro's clock came 0.06 ns later than estimated.

Global-route margin 0.15 ns (run ``trial6``)
--------------------------------------------

Run ``trial6`` (flow of commit dbc55fd) went from run ``trial5``'s clock-tree database through
GDS with the global-route stage margin at 0.15 ns. Both global-route repairs now worked on a few
endpoints, and the trim added nine stages on six ports. Its results were renamed to ``base`` and
signed off under signoff/congaree_trg.toml.

.. code-block:: text

   repair_timing -setup_margin 0.15 -hold_margin 0.1 -repair_tns 100 -skip_buffer_removal -verbose
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [INFO FLW-0966] 9 SRAM clock delay buffers added
   PASS  slack        45 of 45 items passed
   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: hold_wdata[12] on met1 at place7170/A (ratio 1530.82, at most 400.00)

Setup is met again (+0.005 ns at ss, hold +0.063 ns at ff), and so is the SRAM clock lead at ss
(worst 0.457 ns, LR table 3 port 1) and ff (0.111 ns). One net breaks the antenna rule. The
detailed router's antenna loop met the same net in all five of its rounds and added one diode each
time, and the flow's own check after the loop still reported it:

.. code-block:: text

   [INFO ANT-0002] Found 1 net violations.
   [INFO ANT-0001] Found 1 pin violations.
   Net: hold_wdata\[12\]
     Pin:   u_register_file/_1714_/A (sky130_fd_sc_hd__nor2_1)

The block is therefore not signed off on this run either. The net carries the register port's
write data to the register file across the middle band, and the fix belongs to the antenna
repair after global routing (a jumper or a layer change on its long met1 run), which has not been
made. Run ``trial4`` stays the latest database that sign-off passed, and the integration notes
keep its figures.

.. list-table:: Own checks on run ``trial6``
   :header-rows: 1

   * - Check
     - Result
   * - SRAM clock lead
     - passes, 0.457 ns at ss (LR table 3 port 1), 0.111 ns at ff
   * - scan flush
     - passes, 8 chains, 1,521 shift cycles
   * - RC fit
     - 178 of 200 within 5%, worst +7.11%, mean 2.95% (fails)
   * - stage margins (sign-off +0.005 ns)
     - placement -0.027 ns and clock tree -0.005 ns (pass), global route +0.234 - 0.150 = +0.084 ns, 0.079 ns optimistic (fails)

The global-route estimate stays optimistic by far more than before, because its repair now lifts
the estimated paths while the routed delay of the paths it works on is not lifted as much. A
margin that covers it would be the target of the same repair, so the margin alone cannot close
the check. The RC correlation has to be fixed first.

``signoff run signoff/congaree_trg.toml --release`` ran on the same database:

.. code-block:: text

   SIGNOFF FAIL congaree_trg (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults

Release 1.0 is not made.

Antenna repair at a ratio margin of 50% (run ``trial7``)
--------------------------------------------------------

Cause. On run ``trial6`` the global routes after repair had ``hold_wdata[12]`` on met3 for its
335 um run along the middle band, and the check before detailed routing found no net over the
rule. The first detailed route left 84 nets over it, and the router's antenna loop then repaired
them: each round inserts diodes and routes the repaired nets globally again before the detailed
router takes them up. That second global route put the run of ``hold_wdata[12]`` on met1 (guide
``met1 752100 552000 1097100 558900`` in the routed database against ``met3`` in
``5_1_grt_repaired.odb``), so the input of ``place7170`` hung on a met1 island 335 um long whose
only path to the driver was through met2. The diodes that the loop added stood in the rows above,
across the met1 supply rail, and were joined to the net through met2, so they did not count for
that island:

.. code-block:: text

   - ANTENNA_6655 sky130_fd_sc_hd__diode_2 + PLACED ( 1106760 554880 ) N ;
   - place7170 sky130_fd_sc_hd__buf_2 + SOURCE TIMING + PLACED ( 1092960 552160 ) FS ;
   NEW met1 ( 1093190 554370 ) ( 1103770 * )
   NEW met2 ( 1103770 554370 ) ( * 555390 )

Probe. On a copy of run ``trial6``'s routed database, the net's met1 guides longer than two gcells
were moved to met3 (met1 and met2 kept in their end gcells), its wires were removed, and the
detailed router routed it again (4 passes, 0 violations). Met1 at ``place7170/A`` was then clear,
but the new route left a met2 island at ``u_register_file/place7176/A`` at 456 against 400, so a
layer change of one net also needs the antenna loop after it. The probe was not taken into the
flow.

Fix. Both antenna repairs on the global routes (flow/post_global_route.tcl and
flow/pre_detail_route.tcl) work with a ratio margin of 50% instead of 30%, so that more nets are
repaired while the repair can still insert jumpers, and the router's loop has fewer nets to route
again (commit 40aaba4). Run ``trial7`` went from run ``trial6``'s clock-tree database (which a
clean run repeats exactly) through GDS with it:

.. list-table:: Antenna repair, runs ``trial6`` and ``trial7``
   :header-rows: 1

   * - Step
     - trial6 (margin 30%)
     - trial7 (margin 50%)
   * - first pass on the global routes: violations, jumpers, diodes
     - 930, 391, 3,805
     - 1,326, 717, 5,288
   * - nets over the rule after the first detailed route
     - 84
     - 57
   * - router's antenna loop, nets per round
     - 84, 11, 1, 1, 1, 1 left
     - 57, 3, 2, 0
   * - sign-off antenna check
     - fails (``hold_wdata[12]``, 1,531 against 400)
     - passes

Run ``trial7`` was first signed off under a copy of the sign-off configuration that named its
results folder: every check passed except ``record``, which failed only because that copy's name
had no row in runs/signoff.csv. Setup +0.007 ns at ss, hold +0.043 ns at ff, 0 DRC violations, LVS
clean, antenna clean. The SRAM clock lead passes (0.482 ns at ss, LR table 3 port 1; 0.117 ns at
ff). The RC fit fails as before (173 of 200 within 5%, worst +8.03%, mean 2.45%). Its results were
then renamed to ``base`` for the release run below.

The sign-off with ``--record`` on results ``base`` (run ``trial7``, at commit 5bbf5c6) gave:

.. code-block:: text

   SIGNOFF PASS congaree_trg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks on the same database: scan flush passes (8 chains, 1,521 shift cycles), ``make views``
gives 14 VIEW PASS, ``make integration-figures`` passes (runs/integration_trial7.txt), the RC fit
fails (173 of 200, runs/rc_correlation.rst) and the stage margins fail on global route only
(placement -0.029 ns, clock tree -0.007 ns, global route +0.008 ns against sign-off's +0.007 ns).
``signoff run --release`` refuses to run until the recorded figures are committed, so it was run
once they were (section Release 1.0).

One ``make signoff`` from a clean clone of commit 40aaba4 (empty build folder, 7 threads) ran end
to end beside these runs and repeated run ``trial7`` figure for figure (setup +0.007153 ns, hold
+0.042681 ns, the same antenna loop of 57, 3, 2 and 0 nets). Its verdict was SIGNOFF FAIL on two
items of that commit's files, not of the layout: signoff/pending still held the antenna row, under
which nothing failed any more, and runs/signoff.csv still held run ``trial6``'s figures:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row congaree_trg:antenna: remove the row
   FAIL  record       15 of 17 items passed
           fail cell_area_um2: 5.1077e+05, recorded as 4.9814e+05 (within 9.96e+03)

Both are corrected from commit 5bbf5c6 on. Its own checks gave the same results as on run
``trial7``: SRAM lead, scan flush, four-state, views and integration figures pass, and each
``-fails`` target failed as it must; RC fit and stage margins fail.


Release 1.0 (run ``trial7`` at commit 6c6dbd4)
--------------------------------------------------

``signoff run signoff/congaree_trg.toml -j 8 --release`` ran on results ``base`` (run ``trial7``)
from commit 6c6dbd4 with a clean working tree, from 13:26 to 14:07 UTC on 2026-12-23. It applies
the release bars, under which nothing may be open, and compares the figures with those recorded in
runs/signoff.csv. Its last line (the whole output is in runs/signoff_release.txt):

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS congaree_trg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures of the release run: setup +0.007153 ns (func, ss_100C_1v60), hold +0.042681 ns (func and
shift, ff_n40C_1v95), port skew 0.433 ns, 0 DRC and router violations, LVS and antenna clean,
static IR drop 0.047% (0.84 mV), power 86.58 mW under the sustained workload, die 4,210,128 um2.
Setup, IR drop and power involve the typical-only SRAM views and are estimates. Release 1.0 is
commit 6c6dbd4 with the database of run ``trial7``. The rows of signoff/pending are the project's
own (RC fit, global-route stage margin, ``make eco``), outside what ``signoff`` judges, and stay
open after the release.

One ``make signoff`` from a fresh clone of commit 6c6dbd4 (empty build folder, empty HOME, flow at
seven threads) ran from 13:26 to 16:54 UTC beside the release run. It built the database from the
RTL and repeated run ``trial7`` figure for figure (setup +0.007153 ns, hold +0.042681 ns, cell area
510,766 um2), and gave SIGNOFF PASS with 30 checks. Its own checks on that database: 14 VIEW PASS,
integration figures, SRAM clock lead (0.482 ns at ss, 0.117 ns at ff), floorplan check, scan flush
(8 chains) and four-state pass, and each ``-fails`` target failed on its bad input as it must. The
RC fit (173 of 200) and the global-route stage margin (0.008 ns optimistic) fail, so ``make
signoff`` exits with status 2 (runs/signoff_clean.txt).

Global-route margin 0.30 ns (run ``trial9``)
--------------------------------------------

Runs ``trial5`` to ``trial7`` all ended on the same kind of path: from weight RAM 1's ``dout0``
into the register file's ``core_rdata`` flip-flops. At global route that path stood 0.16 to
0.23 ns above its routed slack (run ``trial6``: +0.234 ns at global route against +0.005 ns at
sign-off), so it was above the 0.15 ns margin and the repair never worked on it. Run ``trial9``
raised the global-route margin to 0.30 ns (commit 6677bfc) and made nothing else different. It
ran as one ``make signoff`` from a fresh clone of that commit, with an empty build folder and an
empty HOME, at seven flow threads, from 19:27 to 21:25 UTC on 2026-12-23.

.. code-block:: text

   [INFO RSZ-0094] Found 14 endpoints with setup violations.
   [INFO RSZ-0051] Resized 12 instances: 12 up, 0 up match, 0 down, 0 VT
   ...  (repair after antenna repair, flow/pre_detail_route.tcl)
       final |  0 |  0 |  2 |  0 |  1 | +0.0% | 0.324 | ... | u_register_file/core_rdata\[10\]$_SDFFE_PN0P_/D

At the same margin of 0.15 ns, the rebuild of the released flow on this machine repaired 3
endpoints with 4 resized cells here, and 2 buffers after antenna repair (estimate +0.166 ns).
With 0.30 ns, ``core_rdata[10]`` was among the endpoints repaired. Detailed routing took 40 min
and ended with 0 violations.

.. list-table:: Run ``trial9`` against the released run ``trial7``
   :header-rows: 1

   * - Figure
     - Run ``trial7`` (release 1.0)
     - Run ``trial9``
   * - setup WNS at ss (sign-off)
     - +0.007153 ns
     - +0.042698 ns (same path: weight RAM 1 ``dout0[10]`` to ``core_rdata[10]``)
   * - hold WNS at ff (sign-off)
     - +0.042681 ns
     - +0.051232 ns
   * - power under the workload (sign-off)
     - 86.58 mW
     - 86.59 mW
   * - cell area
     - 510,766 um2
     - 510,460 um2 (sign-off figure 5.1046e5)
   * - SRAM clock lead, ss / ff
     - 0.482 / 0.117 ns
     - 0.417 / 0.090 ns (LR table 3)
   * - stage margins: placement, tree, global route against sign-off
     - -0.029, -0.007, +0.008 ns (fails)
     - -0.065, -0.043, -0.019 ns (passes)
   * - RC fit
     - 173 of 200 within 5%, worst +8.03%
     - 169 of 200, worst +8.62%, mean 2.77% (fails)

``signoff`` passed 29 checks on run ``trial9``'s database and failed only ``record``, because
runs/signoff.csv held run ``trial7``'s figures (``excepted_endpoints: 9594, recorded as 9608``).
The views, integration figures, SRAM clock lead, floorplan check, scan flush (8 chains),
four-state check and the driver check's bad input all gave their expected results. The stage
margins pass for the first time: the global-route repair now reaches the path that sign-off finds
worst, and sign-off gained 0.036 ns. The RC fit still fails; its misses start at SRAM read-data pins
as before, and it stays open in signoff/pending. Setup, power and the SRAM lead rest on the
typical-only SRAM views and are estimates.

The repair on the routed database in ``make signoff``
-----------------------------------------------------

``make eco`` (flow/eco.tcl) ran on two routed databases on this machine (OpenROAD 26Q2), at seven
threads, each in a session of its own:

- the rebuild of the released flow (global-route margin 0.15 ns, commit e3d433a): the repair on
  the extracted parasitics resized one cell on the one setup path under 30 ps, and two nets lost
  their wires. Detailed routing went from 506 to 504, 504, 11 and 0 violations in five
  iterations, with no DRT-1231. Setup rose from +0.008 to +0.055 ns and hold from +0.043 to
  +0.045 ns, on the stage's own extraction.
- run ``trial9``: the repair found nothing to do (setup +0.042 ns, hold +0.052 ns), yet detailed
  routing stopped at once:

  .. code-block:: text

     [INFO FLW-0935] 0 nets to route again
     [ERROR DRT-1231] Pin u_frame_input0/beat0\[22\]$_DFF_PN0_/RESET_B does not have access point
     [WARNING FLW-0940] detailed route found no access on 1 pins, their nets are routed again: net6408
         Completing 50% with 8177 violations.

  This is the reset pin of the earlier attempts. In run ``trial9``'s database a diode,
  ``ANTENNA_11594`` (``diode_2``), stands in the row above that flip-flop, over its pin; in the
  rebuild of the released flow, where the route found access, no diode is there. The router's
  antenna loop placed the diode after the flow's router had reached the pin, and a new session
  computes every pin's access again, so the pin has none left. A detailed route of the rebuilt
  release database with no edit at all, in a scratch session, gave no DRT-1231 but 504 spacing
  violations (441 on met1, 37 on li1, 26 on met2) after its first iteration, about as many as the
  ECO above had before its router cleared them. Routing the reset net again, as the stage does on DRT-1231, was stopped at 8,177
  violations half-way through its first iteration.

The stage now routes only when a net lost its wires (``FLW-0936 no net lost its wires: detailed
routing skipped``, commit c125420), so on run ``trial9`` it keeps the routed wires and adds fill,
reports and GDS. ``make signoff`` runs it by default and signs off its database (results ``eco``,
commit db850ab); signoff/congaree_trg.toml names that database. An ECO that does edit cells near a
pin that a later diode covers can still meet DRT-1231, and the stage then routes the pin's whole
net again, which had not converged in any attempt. That remains a weakness of the stage.
