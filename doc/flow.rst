Flow set-up for sky130hd blocks
===============================

Congaree-TRG is built with OpenROAD-flow-scripts on a platform that is generated from the installed sky130A PDK at build time. The platform, its three cell lists, a per-layer RC table for met1 to met4 and a setup margin for each of placement, clock tree and global route are released with the block as the flow for later sky130hd blocks. Each figure below names the run of Congaree-TRG that gave it. Figures of timing paths that touch an SRAM macro rest on the typical-only SRAM views and are estimates.

Technology set-up
-----------------

flow/make_platform.py writes the platform into build/flow/platform/sky130hd. It starts from the stock sky130hd platform of OpenROAD-flow-scripts (``$FLOW_HOME``) and the kit (``$PDK_ROOT``), and every change it makes removes something or tightens a rule. ``make platform`` runs it, and every stage of the flow depends on it through ``make flow-stamps``. A file is written only when its content changes, so the stage stamps and make's dates follow content.

.. list-table::
   :header-rows: 1

   * - Item
     - Platform content
     - Reason
   * - stock files
     - copied, without the dummy I/O Liberty and the I/O fill LEF
     - the block uses sky130_fd_sc_hd only
   * - Liberty
     - the kit's ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95`` files, with ss as the slow and ff as the fast repair corner
     - the flow repairs at the corners that sign-off reads
   * - ``DONT_USE_CELLS``
     - the generated banned list, which contains the stock list
     - see Cell lists
   * - ``CTS_BUF_LIST``
     - the ``clkbuf`` cells of the clock-tree list
     - the tree uses ``clkbuf`` and ``clkinv`` cells only
   * - ``MAX_ROUTING_LAYER``
     - met4
     - met5 carries the power grid only
   * - layer map
     - metal fill of met1 to met5 mapped to datatype 28 of each metal's layer (36, 41, 34, 51, 59)
     - the stock map has no fill entry, so the GDS writer dropped every fill shape
   * - SRAM LEF
     - ``ANTENNAGATEAREA 0.06`` on every input pin, LEF version 5.5
     - the kit's SRAM LEFs carry no antenna values, so nets into them would escape antenna repair
   * - SRAM Liberty
     - the 0.04 ns ``max_transition`` on ``addr0``, ``addr1`` and ``wmask0`` removed
     - no cell can drive it, and the SDC's 1.5 ns limit and the macro library's 0.5 ns default hold those pins instead

The SRAM views are run-time copies of the kit's typical-corner views (``TT_1p8V_25C``), which stand in at both repair corners. The GDS of the macros is read from the kit unchanged. The platform's own settings are checked on every placed database by ``make check-floorplan``, which fails when met5 is open to signals or when a signal net has a met5 shape.

Cell lists
----------

The three lists in flow/ are generated files. flow/make_platform.py writes them from the pin functions in the kit's ``tt_025C_1v80`` Liberty of sky130_fd_sc_hd, and writes the same text into the platform. Each list opens with a line that names its generator, and none of them is edited by hand. A change in the kit or in the generator shows up as a change of the committed lists.

.. list-table::
   :header-rows: 1

   * - File
     - Cells
     - Contents
   * - flow/cells_allowed.txt
     - 367
     - every kit cell that is not banned
   * - flow/cells_dont_use.txt
     - 61
     - the banned cells, each with its reason
   * - flow/cells_clock_tree.txt
     - 8
     - ``clkbuf`` and ``clkinv`` of drive 2, 4, 8 and 16

.. list-table:: Banned classes
   :header-rows: 1

   * - Class
     - Cells
     - Reason
   * - ``lpflow_*``
     - 34
     - power-domain cells, and the block has one domain
   * - ``probe_p_8``, ``probec_p_8``
     - 2
     - metal on every layer
   * - buffers and inverters of drive 1 or less
     - 18
     - excluded by qualification. A cell is judged by its function (one data input, output equal to it or its inverse), so the delay cells and the three-state buffers and inverters of drive 0 and 1 are banned too.
   * - enable flip-flops (``edfxtp``, ``edfxbp``, ``sedfxtp``, ``sedfxbp``)
     - 7
     - the scan version needs about 1 ns of setup at ss, against about 0.4 ns for a plain flip-flop behind a multiplexer, which the half-cycle SRAM reads of this block cannot afford

The first three classes are the qualification rules of every sky130hd block. The ban on enable flip-flops is a choice of this block. It followed run base placement 3, whose setup WNS fell to -1.251 ns on those cells (run record "Enable flip-flops").

RC table
--------

flow/rc_table.tcl holds ``set_layer_rc`` lines for every routing layer and via and ``set_wire_rc`` lines for signal and clock nets, in kohm/um and pF/um. The values of met1 to met4 are fitted to the extraction of this block, and li1, met5 and the vias keep the platform's values. The table is written by flow/rc_fit.py (``make rc-fit``), which does the following.

1. The routed database is extracted with the kit's maximum rules (``rules.openrcx.sky130A.max.calibre``), and the wire resistance and capacitance of every signal and clock net are taken from the result.
2. The length of every net on each layer is taken from the global routes, with the wire from each pin to its routing cell included, as the estimate at global route counts it.
3. The resistance and capacitance per micron of met1 to met4 are fitted by least squares without an intercept, after the part on li1, met5 and the vias is subtracted at the platform's values.
4. The 200 worst setup paths of the extracted database are timed again on the global-routed database with the fitted table, path by path from the same startpoint to the same endpoint. The data-path delay of each must come within 5% of its extracted value.

.. list-table:: Fit on run trial7, released as results base (``make rc-fit``, 58,312 nets)
   :header-rows: 1

   * - Layer
     - R (ohm/um)
     - C (pF/um)
     - Platform R (ohm/um)
     - Platform C (pF/um)
   * - met1
     - 1.620
     - 1.541e-4
     - 0.893
     - 1.724e-4
   * - met2
     - 1.654
     - 1.494e-4
     - 0.893
     - 1.362e-4
   * - met3
     - 0.390
     - 2.115e-4
     - 0.157
     - 2.150e-4
   * - met4
     - 0.259
     - 1.696e-4
     - 0.157
     - 1.481e-4

The fit reached R² of 0.958 for resistance and 0.980 for capacitance, and flow/rc_table.tcl holds it. Since the lengths include the pin wires, the values calibrate the estimate at global route and are not the resistance and capacitance of drawn wire. On run trial7 173 of the 200 paths came within 5%, the worst at +8.03% and the mean absolute error at 2.45%, so the target is not met (run record "RC correlation"). All 27 misses start at SRAM read-data pins (16 at LR table 3's ``dout0[0]``, 10 at LR table 2's ``dout1[16]``, one at LR table 1's ``dout0[2]``), and the estimate is high on each. One table for all nets cannot correct the error of a few nets. On the run that first fitted the table, 183 came within 5% (worst +9.05%); with met2's capacitance halved that comparison gave 145 of 200 (``make rc-fit-fails``), and it must fail there.

The flow reads the table from the floorplan on (``LAYER_PARASITICS_FILE`` in flow/config.mk), so that the estimates of placement, clock tree and global route use the same per-layer values as the stage margins and the RC fit. The detailed-placement step of the flow sources the platform's setRC.tcl again, which affects only its own report. On run trial4 the comparison (against the global routes repaired after antenna repair) gave 177 of 200 within 5%, worst +8.17%, mean absolute error 2.36%, and still fails for the same read-data nets.

Stage margins
-------------

Each of placement, clock tree and global route estimates setup slack before the block is extracted. The margin of a stage is subtracted from the setup WNS that the stage estimates, and the result must be at or below sign-off's setup WNS and within 0.25 ns of it. The clock tree and global route also use their margin as the setup margin of their repair (``SETUP_SLACK_MARGIN``), so repair works to the slack that sign-off will see. Placement has no setup repair of its own in this flow, so its margin serves the check only.

.. list-table:: Settings in flow/config.mk
   :header-rows: 1

   * - Setting
     - Stage
     - Value (ns)
     - Used by
   * - ``STAGE_MARGIN_PLACE``
     - placement (3_place)
     - 0.15
     - ``make stage-margins``
   * - ``STAGE_MARGIN_CTS``
     - clock tree (4_cts)
     - 0.45
     - repair after the tree (flow/post_cts.tcl), ``make stage-margins``
   * - ``STAGE_MARGIN_GRT``
     - global route (5_1_grt_repaired)
     - 0.30
     - repair after global routing and after antenna repair (flow/pre_global_route.tcl, flow/pre_detail_route.tcl), ``make stage-margins``

``make stage-margins`` (flow/stage_margins.py) times each stage's database at ss in an OpenSTA session of its own, with the functional constraints, the platform's RC values and the parasitics that the flow estimates at that stage: placement wires with ideal clocks after placement, placement wires with propagated clocks after the tree, and global-route wires after global route. The global-route database is the one repaired after antenna repair (``5_1_grt_repaired.odb``, written by flow/pre_detail_route.tcl). It compares the result less the stage's margin with the setup WNS of the sign-off report at ss_100C_1v60 and fails when a stage is optimistic or more than 0.25 ns pessimistic. It also fails when the sign-off report judged a database of another run.

With the designed clock tree the margins were derived again from runs r15a and r15b (sign-off +0.157 and +0.195 ns, margins 0.30, 0.60 and 0.30 ns). Placement read +0.205 ns in both and the tree +0.560 and +0.495 ns, so placement needs a margin between 0.048 and 0.260 ns and the tree one between 0.403 and 0.550 ns. Placement now takes 0.15 ns and the tree 0.45 ns. Global routing stood 0.230 and 0.190 ns below sign-off and keeps 0.30 ns. Run r17a, the first run made with these margins, failed the check: against a sign-off WNS of +0.010 ns on a database that no repair had touched, placement stood 0.066 ns above sign-off, the tree 0.248 ns and global routing 0.123 ns below it. The margins are therefore not derived, and the miss stands in signoff/pending. Placement's margin stands in a section of flow/config.mk that no stage's stamp includes, because no stage reads it.

Before the designed tree, the margins were derived from run trial3 (sign-off +0.057 ns, margins 0.20, 0.45 and 0 ns): placement read +0.278 ns and the tree +0.576 ns, so placement needs a margin between 0.221 and 0.471 ns and the tree one of at least 0.52 ns. A tree margin is also the target of the tree's repair, so it moves the estimate it is judged by; 0.60 ns was taken. Run trial4 checked them:

.. list-table:: Check on run trial4 (sign-off setup WNS +0.020 ns)
   :header-rows: 1

   * - Stage
     - Estimated WNS (ns)
     - Margin (ns)
     - Estimate less margin, against sign-off (ns)
     - Result
   * - placement
     - +0.278
     - 0.30
     - -0.042
     - passes
   * - clock tree
     - +0.600
     - 0.60
     - -0.020
     - passes
   * - global route, after the repair that follows antenna repair
     - +0.049
     - 0.00
     - +0.029
     - fails (optimistic)

The global-route margin was then raised to 0.08 ns (run trial5) and to 0.15 ns (run trial6), each a run of its own, since the margin is also the target of that stage's repairs:

.. list-table:: Global route against sign-off
   :header-rows: 1

   * - Run
     - Margin (ns)
     - Estimated WNS (ns)
     - Sign-off WNS (ns)
     - Estimate less margin, against sign-off (ns)
   * - trial4
     - 0
     - +0.049
     - +0.020
     - +0.029
   * - trial5
     - 0.08
     - +0.105
     - -0.004
     - +0.029
   * - trial6
     - 0.15
     - +0.234
     - +0.005
     - +0.079
   * - trial7
     - 0.15
     - +0.165
     - +0.007
     - +0.008
   * - trial9
     - 0.30
     - +0.324
     - +0.043
     - -0.019

The repair lifts the estimated slack of the paths it works on by more than their routed slack, so the estimate stays optimistic whatever the margin, and the check still fails. On run trial5 the one failing path read +0.230 ns at global route and -0.004 ns at sign-off, because a net that a ``nand3_4`` drives was estimated at 113 fF and extracted at 142 fF. The margin of 0.15 ns brought setup back (+0.005 ns on run trial6), and the check waits for the RC correlation. On run trial7, with the same margin and more antenna diodes placed on the global routes, the repaired global routes read +0.165 ns and sign-off +0.007 ns, so the stage is 8 ps optimistic and the check still fails, by less. Placement and the clock tree pass on all four runs (run trial7: placement 0.029 ns and the tree 0.007 ns below sign-off).

In runs trial5 to trial7 the path that sign-off found worst (weight RAM 1's read data into the register file's ``core_rdata``) stood 0.16 to 0.23 ns above its routed slack at global route, above the margin, so the repair never worked on it. Run trial9 raised the margin to 0.30 ns, above that gap: the global-route repair then worked on 14 endpoints, ``core_rdata[10]`` among them, sign-off rose to +0.043 ns, and all three stages pass (placement 0.065 ns, the tree 0.043 ns and global route 0.019 ns below sign-off). The margin of 0.30 ns holds while sign-off stays between +0.024 and +0.228 ns, the narrower window being placement's (its estimate less margin is -0.022 ns).

Antenna repair and the repair after it
--------------------------------------

The kit's SRAM inputs carry an antenna gate area of 0.06 um2 (see Technology set-up), and on a block of this size antenna repair after global routing places about 6,000 diodes in five passes, strung up to 67 on one net, besides a few hundred layer jumpers. The diodes load nets that the global-route stage has already repaired. Two settings keep those nets within the slew and capacitance limits.

1. The global-route stage's design repair works with a slew margin of 20% and a capacitance margin of 20% (flow/pre_global_route.tcl, flow/config.mk), so that the diodes and the detailed router's longer wires have room.
2. A second repair runs after antenna repair, in the session that starts detailed routing (flow/pre_detail_route.tcl): design repair and timing repair on the saved global routes, each legalized and routed again incrementally, and then antenna repair of the nets that changed. It cannot run in the session that placed the diodes: there every resizer command after ``repair_antennas``, a fresh ``estimate_parasitics`` included, stops with EST-0104 (inconsistent parasitics state), as seen in runs trial2 and trial4. On run trial4's global routes the second repair found 42 slew misses (up to 1.90 ns at ss) and one capacitance miss on nets with diode strings, and fixed them with 41 resized cells and 6 buffers, for 93 more diodes.

Both antenna repairs on the global routes work with a ratio margin of 50%. At 30% (runs trial4 to trial6) the first detailed route still left 70 to 84 nets over the rule, which the detailed router's own antenna loop then repairs, each round with another pass of the router. That loop routes every net it repairs globally again, and on run trial6 it moved a 335 um run of ``hold_wdata[12]`` from met3, where the global route had put it, to met1. The diodes that the loop added stood in the next rows, across the met1 supply rail, and were joined through met2, so they did not count for the met1 island at the input of ``place7170``: the net stayed at a side-area ratio of 1,531 against 400 through all five rounds, and sign-off failed on it. Repairing more nets on the global routes, where the repair can still insert jumpers that change layers, leaves the loop less to route again.

Clock tree
----------

The tree of ``clk`` is placed by flow/clock_tree.tcl, the clock-tree stage's PRE_CTS_TCL, from the placed design. Its structure and sizes are given in the specification (Floorplan and clocking, and Main sizes and margins, Clock tree). The script works in this order.

1. The SRAM clock pins are taken off ``clk``, and the SRAM pin buffers are placed (flow/sram_pin_buffers.tcl).
2. The flip-flops on ``clk`` and the flip-flops behind each clock gate are split by the tap regions (four columns across the sinks by two rows across the band), and each part is halved by count along its longer side until it holds at most 96 flip-flops within a half-perimeter of 300 um. A gate keeps up to 7 flip-flops across a region boundary with its largest group.
3. Each group gets a driver at its centroid. A gated group takes the original gate for its first group and a clone for each further one, with the clone's ``GATE`` and ``SCE`` pins on the original's nets, and a free group takes a matching clock buffer. Each SRAM clock pin joins the free group of its region.
4. Each group is cut into leaves of at most 24 flip-flops within 120 um, and every leaf gets a clock buffer at its centroid, sized by its estimated load of pins and wire. Each SRAM clock pin gets a ``clkbuf_2`` of its own beside the pin.
5. The driver inputs are split into four by count, three times, and every set of up to eight drivers gets a tap at its centroid, sized by its load. Each node above stands at the centre of its four children's bounding box and is one buffer for each child, sized by the child inputs and the wire to the farthest of them (``CLOCK_SPLIT_LEVEL``, ``CLOCK_NODE_CELLS``).
6. A ``clkbuf_16`` root beside the pin drives the top node in one stage.

The tree builder then builds only the tree of ``reg_clk`` (``CTS_ARGS`` set by the script). flow/post_cts.tcl counts the cell levels from the pin to every sink of ``clk`` (flow/clock_levels.tcl, which leaves antenna diodes out) and stops the flow (FLW-0968) unless they are equal, reads the constraints again with propagated clocks and repairs timing. No non-default rule is applied at any level, because a fresh route of a routed database judges such a rule again and moved over a hundred clock nets of release 1.1.

``make clock-report`` gives insertion, skew, the spread of the mean insertion over the taps, the clock cells by master and the clock nets' half-perimeter wire at ss, on placement parasitics or a SPEF. ``make clock-power`` gives the power groups at tt with the workload's activity from a sign-off run's power check (``CLOCK_POWER_ACTIVITY``), on which the pins of new tree cells take the activity that timing propagates.

SRAM clock leads on the global routes
-------------------------------------

Every SRAM clock pin has a clock buffer of its own beside it, at the leaf level of a free branch of the tree. In release 1.2 each buffer's feed was chosen on placement wires. On run trial4 the routed leads at ss came out 0.04 ns below to 0.325 ns above those on its global routes, and two ports ended over the 0.5 ns limit (0.577 and 0.544 ns) after 0.410 and 0.380 ns on the global routes. The clock wires of the tree are estimated late at global route and the long feeds early, and no single correction fits both.

The repair session at the start of detailed routing therefore measures each lead again on the global routes before it repairs (flow/sram_lead_trim.tcl). A port that leads by more than 0.15 ns gets a ``sky130_fd_sc_hd__clkbuf_2`` between its feed and its own buffer, inserted by the resizer, one a round for up to three rounds. The target leaves the 0.5 ns limit the largest difference seen (0.325 ns) and 25 ps more. One stage delays a port's clock by 0.17 to 0.2 ns at ss. Each stage takes the same time from the port's read paths, and the timing repair that follows sees them. Buffers made directly in the database left the estimator in a state in which that repair stopped with EST-0104, which is why the resizer inserts them.

.. list-table:: Worst SRAM clock lead at ss, routed (``make check-sram-clock``)
   :header-rows: 1

   * - Macro
     - Run trial4 (ns)
     - Run trial5 (ns)
     - Run trial6 (ns)
   * - LR table 0
     - 0.577
     - 0.209
     - 0.189
   * - LR table 1
     - 0.262
     - 0.167
     - 0.198
   * - LR table 2
     - 0.544
     - 0.215
     - 0.182
   * - LR table 3
     - 0.475
     - 0.301
     - 0.457
   * - LR table 4
     - 0.214
     - 0.207
     - 0.185
   * - weight RAM 0
     - 0.279
     - 0.123
     - 0.146
   * - weight RAM 1
     - 0.059
     - 0.057
     - 0.079

Run trial5 added ten stages on seven ports and run trial6 nine on six. LR table 3 port 1 in run trial6 stood at 0.143 ns on the global routes, just under the target, and ended at 0.457 ns routed, 0.314 ns higher, so the target has little room to spare. At ff every lead stays under 0.12 ns.

Repair on the routed database
-----------------------------

``make signoff`` ends the flow with ``make eco`` (flow/eco.tcl) and signs off its database, results ``eco``. The stage extracts the routed database with the kit's maximum and minimum rules in a session of its own, reads the SPEF per corner and repairs only what extraction shows: design misses without margin, setup within 30 ps and hold within 20 ps. New and resized cells are legalized with every other cell locked, the nets on their pins lose their wires, and only those are routed again, together with every net that still breaks an antenna rule (FLW-0941), which then goes through the antenna rounds; with none, the stage does not route (FLW-0936). Each antenna round's diodes are legalized with every other cell locked before they are routed, because ``repair_antennas`` places them without the ``conb_1`` padding. Without that step run r17a's stage failed the final placement check on one padding (DPL-0033) after two rounds had added 77 diodes. ``make eco-diode-padding`` places a diode against a ``conb_1`` of the placed database, which gives the same DPL-0033, and the legalization moves it one site and clears it. The stage with this step has not yet been run. Every net with a load must have a driver (FLW-0946, flow/check_driven.tcl). The stage then places fill, writes the reports and the GDS. A stamp of its scripts and of the routed database lets a rerun skip it.

A new detailed route computes every pin's access again, and on some databases it finds none for a pin that the flow's router had routed (DRT-1231), whether or not any edit is near it. On the release 1.1 database the pin is ``u_frame_input0/beat0[22]``'s RESET_B, where two paths of its reset net meet on the pin's met1 exactly at the edge between two of the router's first-pass workers, and the worker that holds the second path holds none of the pin's access points (runs/eco_flag.rst). The stage then takes up the wires of the pin's net and routes again, which on a reset net had not converged in any attempt (runs/closure.rst, The repair on the routed database in make signoff). On run r15b's routed database, the repair's routing of one net over the antenna rule met DRT-1231 on ``u_segment_finder/g_layer[1].g_segment[12].u_fsm/frames_left[3]``'s RESET_B, which no edit touched, and the route that followed began with 37,642 violations, as many as the route stage's first iteration, so it was routing the whole block again. That trial was stopped after two iterations. In run r17a the stage's route met DRT-1231 on ``u_segment_finder/g_layer[4].history1[4]``'s RESET_B, again a pin that no edit touched, and the route that followed began with 37,084 violations and routed the whole block again, to 0 violations after 14 iterations. The routing of release 1.2's ECO, which holds every untouched net as special wiring, avoids both and is not yet part of this stage.

Functional ECO
--------------

Release 1.2 was made as an ECO on release 1.1's routed database, and its flow runs at commit cf4c062 (``make eco-flag`` there). The main line has since taken the change into rtl/, tb/ and model/ and builds the whole block again, so the ECO's scripts are no longer part of its flow. They are kept in eco/ as they were at that commit, and neither the build nor CI reads them. At that commit the RTL, model and testbench changes are patches in eco/, applied to a copy by ``make eco-source``, so ``make`` still rebuilds the released database. The patched RTL goes through the flow's own synthesis (``make eco-synth``), flow/eco_cone.py finds the registers that it adds and their fan-in cones, and flow/eco_flag.tcl copies the cones into the routed database. Each register output that feeds a cone gets a buffer beside it, so a released net gains one short branch and one input. New cells take free sites that no met1 wire of another net crosses, nearest their targets, so that their pins can be reached without moving any released wire.

The routing runs in a session of its own on the DEF of the edited database (flow/eco_route.tcl), because a session on the database crashed in the router's write-back of access points. flow/eco_route.py turns the DEF routing of every net that the ECO leaves alone into special wiring, which the router keeps as it is and computes no pin access for, so DRT-1231 and the clock nets' spacing rule, which a fresh load of a routed database judges again, do not arise. A net that gains pins stands as the block pin of a branch net, and the routed branch is appended to its wire in the database. New nets and nets that lost a pin are routed whole. A gate that the new wiring leaves over an antenna ratio gets a diode on a free site under its own net's met1, joined to it right above. The stage then places fill, writes the GDS, and flow/eco_record.py lists the cells and nets changed against the released database.

Taking the flow up
------------------

A new sky130hd block copies the files below into its own flow/ folder, together with the Makefile targets ``platform``, ``flow-stamps``, ``rc-fit``, ``rc-fit-fails``, ``stage-margins`` and ``stage-margins-fails`` and the failing inputs of the last two in tests/cases/.

.. list-table::
   :header-rows: 1

   * - File
     - Change for the new block
   * - flow/make_platform.py
     - the list of SRAM macros (``SRAMS``), and the enable flip-flop rule in ``classify`` if the block does not need it
   * - flow/rc_fit.py, flow/rc_fit.tcl
     - the default results folder in flow/rc_fit.py, which names the design
   * - flow/stage_margins.py, flow/stage_margins.tcl
     - the default results folder and sign-off report in flow/stage_margins.py
   * - flow/config.mk
     - the settings of its own design, with ``STAGE_MARGIN_PLACE``, ``STAGE_MARGIN_CTS`` and ``STAGE_MARGIN_GRT`` at 0 for the first run
   * - flow/post_cts.tcl, flow/pre_global_route.tcl, flow/pre_detail_route.tcl
     - only the lines that set ``SETUP_SLACK_MARGIN`` from the stage margins, if the block has hooks of its own

The cell lists and the RC table are not copied. ``make platform`` writes the lists again from the installed kit, and they are committed with the block, so any difference from this block's lists is seen in review. The RC table belongs to the block that it was fitted to. Until the new block has its own, its flow keeps the platform's values.

After the first run to sign-off, the block runs ``make rc-fit`` on its routed database and names the fitted table in flow/config.mk once all 200 paths come within 5%. It then runs ``make stage-margins``, which with zero margins reports each stage's difference from sign-off, and sets each margin between that difference and 0.25 ns above it. Both the table and the margins change the repair, so the flow is run again, and ``make rc-fit``, ``make rc-fit-fails``, ``make stage-margins`` and ``make stage-margins-fails`` are rerun on the final database. ``make check-floorplan`` confirms on the placed database that met5 is still closed to signals.
