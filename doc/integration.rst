Congaree-TRG integration notes
==============================

``congaree_trg`` is a flat hard block of 2,339.48 × 1,799.60 um on sky130hd with seven SRAM macros inside. It is placed in the trigger ASIC four times, once per slice. Its function, ports and registers are given in the Congaree-TRG specification and the Congaree-TRG interface manual. These notes give what the chip needs to place, supply, clock, load and test it.

The figures below are those of run r17a, the main line's layout toward release 1.3, which is not signed off. Run r17a built the block from the RTL of release 1.2 with the flow of commit dac00df in an empty build folder. Its repair on the routed database stopped before it wrote a database, so its final database is the route stage's own (``make final``, results ``base``). ``signoff run signoff/congaree_trg.toml -D results=base`` on it gave SIGNOFF FAIL on two goals of the project, clock network power (11.14 mW against 11.0 mW) and total power (83.02 mW against 83.0 mW), and on the record of release 1.2's figures. Its 29 other checks passed (setup WNS +0.010 ns at ss, hold WNS +0.073 ns at ff, no DRC, LVS or antenna violation). Its views were built by ``make views`` and read back (14 views, each VIEW PASS), and ``make integration-figures`` took the figures from them and from that sign-off report (runs/integration_r17a.txt). Weight RAM 1's port 0 clock pin arrives 0.592 ns ahead of its capture flip-flops at ss, over the 0.5 ns limit, and the other SRAM clock pins are within it. Every item that is not met stands in signoff/pending. Release 1.2, the signed database (runs/integration_eco_flag.txt), has the same function and ports, and its pins differ only in the ``hit4`` stream (Pins). Its functional views were written with ``test_mode`` and ``scan_en`` free and are not handed over again. Figures that involve the SRAM macros are estimates, because the macros have typical-only models.

Hand-off views
--------------

``make views`` builds the views below from the final routed database into build/views. Each corner's parasitics and timing model are written in an OpenROAD session of their own, because a session that holds several corners gives the fast model the slow corner's clock-to-output delays. The timing model leaves out the input drivers and the clock source latency, which the parent sets: it is written from a copy of the mode's constraints without their ``set_driving_cell`` commands, because OpenSTA's ``set_drive 0`` leaves a driving cell in place (the models of release 1.2, written that way, carried the ``buf_4`` driver's delay in every input arc). The SDC files are written after the constraints have been read on the built tree, so the port budgets, which count from the mean clock arrival, appear there with their reference pins. The functional models and SDC hold ``test_mode`` and ``scan_en`` at 0, exactly as sign-off times ``func``, so ``rst_n`` reaches only the reset synchronizer in them. ``make views-mode`` fails a functional view in which either port is free.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - full layout with the standard cells and the seven SRAM macros merged in
   * - LEF
     - abstract with the outline, the signal pins, the VDD and VSS pins on met4 and met5, and obstructions over the whole outline on every layer from the wells to met5
   * - Liberty
     - timing model in the ``func`` mode (``test_mode`` and ``scan_en`` at 0), one per corner: ss, 1.60 V, 100 C (slow), tt, 1.80 V, 25 C (typical) and ff, 1.95 V, -40 C (fast), with the clock insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin
   * - netlist
     - Verilog of the routed block, with the scan chains stitched, with and without supply pins
   * - SPEF
     - parasitics extracted from the routed block by the kit's rules, maximum at ss, nominal at tt and minimum at ff
   * - SDC
     - ``func`` at each corner and ``shift`` at tt

Placement and keep-outs
-----------------------

The origin of the block is its lower-left corner. The parent places no cell and routes no wire over the outline, on any layer. Met1 to met4 carry the signals of the block, and met5 carries its supply grid across the whole width. The abstract therefore obstructs the outline on every layer, and the only connections are the signal pins and the supply strap ends on the die edge. The routing of the parent reaches the west and east pins on met3 and the south pins on met2, from outside the edge. The north edge has no signal pin.

Pins
----

Signal pins lie on the die edge. Each west and east pin is 1.0 × 0.3 um on met3, and each south pin is 0.28 × 1.0 um on met2. Coordinates are pin centres.

.. list-table:: Pin edges (run r17a, final database)
   :header-rows: 1

   * - Edge
     - Layer
     - Order
     - Span
     - Pitch
   * - west
     - met3
     - ``hit0_valid``, ``hit0_data[0]`` to ``[63]``, then ``hit1`` to ``hit4`` in the same way, from the north
     - y = 1,268.54 to 549.78 um, 325 pins
     - 2.04 um within a stream, 16.32 um between streams, 17.00 um between ``hit3`` and ``hit4``
   * - east
     - met3
     - ``track_valid``, ``track_word[0]`` to ``[63]``, from the north
     - y = 974.78 to 844.22 um, 65 pins
     - 2.04 um
   * - south
     - met2
     - ``scan_in[0]`` to ``[7]``, ``test_mode``, ``scan_en``, ``reg_req``, ``reg_write``, ``reg_addr[0]`` to ``[15]``, ``reg_wdata[0]`` to ``[31]``, ``reg_clk``, ``reg_rst_n``, ``clk``, ``rst_n``, ``reg_ack``, ``reg_rdata[0]`` to ``[31]``, ``scan_out[0]`` to ``[7]``, from the west
     - x = 503.47 to 889.41 um, 105 pins
     - 3.68 or 4.14 um, on the met2 tracks
   * - north
     -
     - none
     -
     -

.. list-table:: West streams and the clock and reset pins (run r17a)
   :header-rows: 1

   * - Pins
     - Position (um)
   * - ``hit0_valid`` to ``hit0_data[63]``
     - y = 1,268.54 to 1,137.98
   * - ``hit1_valid`` to ``hit1_data[63]``
     - y = 1,121.66 to 991.10
   * - ``hit2_valid`` to ``hit2_data[63]``
     - y = 974.78 to 844.22
   * - ``hit3_valid`` to ``hit3_data[63]``
     - y = 827.90 to 697.34
   * - ``hit4_valid`` to ``hit4_data[63]``
     - y = 680.34 to 549.78
   * - ``reg_clk``, ``reg_rst_n``, ``clk``, ``rst_n``
     - x = 726.11, 729.79, 733.47, 737.61

The ``hit4`` pins lie one met3 track (0.68 um) lower than in releases 1.1 and 1.2, and every other pin is where it was. The parent should bring the front-end links to the west edge in super-layer order and take the track word from the east edge, to keep the port budgets.

Supplies
--------

The block has one supply pair, VDD and VSS, which also feeds the macros. The grid has met1 rails, vertical met4 straps and horizontal met5 straps, and both strap layers run to the die edge, where they form the supply pins. VDD and VSS alternate every half pitch.

.. list-table:: Supply straps (release 1.2, final database)
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Straps per rail
     - Centres
     - Pins
   * - met4
     - vertical
     - 1.6 um
     - 27.14 um
     - 85
     - VSS at x = 23.69 + 27.14·k um, VDD at x = 37.26 + 27.14·k um
     - every strap at the north and south edges
   * - met5
     - horizontal
     - 1.6 um
     - 27.2 um
     - 65
     - VSS at y = 24.48 + 27.2·k um, VDD at y = 38.08 + 27.2·k um
     - every strap at the west and east edges

The met4 straps stop short of the macros, so where a macro lies under a strap, its ends at the north and south edges are short pieces over the channels, joined to the rest of the grid through met5. The met5 straps cross the whole block.

Sky130 has no metal above met5, so the parent grid cannot reach the block from above and joins it at its edges. The met5 straps of the parent should meet the met5 strap ends of the block at the west and east edges, on the same centres, and its met4 straps can also meet the met4 strap ends at the north and south edges. The west and east edges carry signal pins on met3 as well, which the supply joint on met5 does not touch. The block is best placed where the strap pattern of the parent continues that of the block, so that every strap end is met.

Static IR drop
--------------

The specification's limit is a static IR drop of 3% of the supply on each rail, taken with 5 mW for each SRAM macro. The drop of the block is counted from its supply pins. In the chip the drop of the parent grid and the package up to those pins adds to it, so the 3% is shared between the levels, and the parent may use only what the block leaves.

Sign-off's analysis feeds each rail at the west and east ends of its 65 met5 straps, 1 um inside the die edge, which are the joints the parent must make (signoff/congaree_trg_sources.toml, written by ``make power-sources`` from the grid). The met4 strap ends at the north and south edges are not fed, so a parent that joins them as well can only lower the drop. The worst drop lies over the middle of the block, at LR table 2.

.. list-table:: Static IR drop on the workload at tt, fed at the met5 strap ends (run r17a, estimates)
   :header-rows: 1

   * - Rail
     - Drop inside the block
     - Left to the parent of 3% (54 mV)
   * - VDD
     - 0.249% (4.48 mV)
     - 2.75% (49.5 mV)
   * - VSS
     - 0.264% (4.75 mV)
     - 2.74% (49.2 mV)

Power
-----

The power comes from sign-off's analysis of the sustained workload of the testbench (run ``workload``, 542 us), with activity annotated on every pin. The activity was recorded without cell delays, so glitch power is left out. The macro figure is the power of the typical-only SRAM views (3.06 mW for each LR table and 4.42 mW for each weight macro) plus the 5 mW for each macro that the specification's IR target takes, so it is an estimate.

.. list-table:: Power on the workload at tt_025C_1v80 (run r17a, sign-off)
   :header-rows: 1

   * - Part
     - Power (mW)
   * - SRAM macros (estimate)
     - 59.12
   * - clock network
     - 11.14
   * - flip-flops and latches
     - 9.35
   * - combinational logic
     - 3.40
   * - total (estimate)
     - 83.02, of which 0.08 leakage

The total is a current of 46.1 mA from the 1.8 V supply.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk``
     - 12.578 ns (79.5 MHz) in ``func``, 40 ns in ``shift``
   * - ``reg_clk``
     - 50 ns (20 MHz) or any longer period in ``func``, asynchronous to ``clk``, may stop between accesses, 40 ns in ``shift``
   * - ``rst_n``
     - active low, asserted asynchronously and released to the core at the second rising ``clk`` edge after it rises
   * - ``reg_rst_n``
     - active low, held low for at least two ``reg_clk`` periods
   * - ``test_mode``
     - 0 in functional operation, 1 for test, static in both
   * - ``scan_en``
     - 0 in functional operation and capture, 1 while shifting

Both clocks enter at the middle of the south gap and must run while either reset is asserted. The bus-reset path into the core side of the register port is synchronous, so ``clk`` must run during ``reg_rst_n``. The specification sets no minimum width for ``rst_n``. Its synchronizer holds the core in reset until the second ``clk`` edge after release, so a short pulse still resets the core for at least one full cycle. Each reset can be applied alone, in traffic or between accesses, with the outcome given in the interface manual (Accesses that meet).

After ``rst_n`` the front end must hold every ``hitN_valid`` low for at least four ``clk`` cycles after the core has left reset, and only then start its links. Seven cycles of valid low after ``rst_n`` rises are always enough, including a release that just misses a clock edge. The five streams must then be beat-aligned.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Timed by
   * - functional
     - 0
     - 0
     - ``clk`` 12.578 ns, ``reg_clk`` 50 ns
     - ``func``
   * - shift
     - 1
     - 1
     - both 40 ns
     - ``shift``
   * - capture
     - 1
     - 0
     - one pulse or more of either clock
     - ``func``

Clock insertion delay
---------------------

The port budgets count from the mean clock arrival at the registers of the block, and not from its clock pins. The parent must therefore balance the sinks that exchange data with the block against the block's own insertion delay, which the Liberty views carry as the clock tree path of each clock pin. A parent tool that balances with the timing model does this by itself.

.. list-table:: Clock insertion delay from the clock pin (run r17a, with release 1.2's for comparison)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the registers, sign-off (ns)
     - Earliest to latest rising arrival, Liberty view (ns)
     - Release 1.2, mean and Liberty view (ns)
   * - ``clk``
     - ss_100C_1v60
     - 3.085
     - 2.448 to 3.458
     - 4.494, 3.847 to 4.921
   * - ``clk``
     - tt_025C_1v80
     - 1.703
     - 1.368 to 1.954
     - 2.460, 2.097 to 2.708
   * - ``clk``
     - ff_n40C_1v95
     - 1.114
     - 0.907 to 1.271
     - 1.608, 1.376 to 1.777
   * - ``reg_clk``
     - ss_100C_1v60
     - 0.991
     - 0.699 to 0.737
     - 0.994, 0.974 to 1.011
   * - ``reg_clk``
     - tt_025C_1v80
     - 0.562
     - 0.402 to 0.427
     - 0.561, 0.548 to 0.573
   * - ``reg_clk``
     - ff_n40C_1v95
     - 0.382
     - 0.277 to 0.295
     - 0.383, 0.373 to 0.390

The ``clk`` tree of run r17a reaches the registers about 1.4 ns sooner at ss than release 1.2's, so a parent balanced to release 1.2's views must be balanced again to these, or it can miss hold. Release 1.2's views carried the clock pin's driver in their clock tree paths.

The port registers of ``clk`` arrive within 0.388 ns of their mean at ss, inside the specification's 0.5 ns port skew. The Liberty views leave out the ``buf_4`` that drives each clock pin, which sign-off's arrivals include, so their clock tree paths are shorter by that driver's delay (the 0.27 ns between the two on ``reg_clk`` at ss).

Port timing
-----------

The first table gives the port arcs of the Liberty views, from the clock pin of the block. They include the insertion delay, so an input must arrive at the setup figure before the edge at the clock pin and stay until the hold figure after it. The second table gives the slack of each interface against the specification's budgets, in an OpenSTA session with sign-off's functional constraints and extracted parasitics on the final database. Paths that touch a macro are estimates.

.. list-table:: Port arcs of the Liberty views, worst over each group (run r17a, ns)
   :header-rows: 1

   * - Ports
     - Arc
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``hit*_valid``, ``hit*_data``
     - setup to ``clk``
     - 1.167
     - 0.416
     - 0.187
   * - ``hit*_valid``, ``hit*_data``
     - hold to ``clk``
     - 2.775
     - 1.529
     - 0.987
   * - ``track_valid``, ``track_word``
     - ``clk`` to output at 10 fF
     - 3.902 to 5.215
     - 2.126 to 2.804
     - 1.391 to 1.787
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - setup to ``reg_clk``
     - 1.308
     - 0.579
     - 0.331
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - hold to ``reg_clk``
     - -0.087
     - -0.016
     - 0.023
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk`` to output at 10 fF
     - 1.824 to 2.403
     - 0.978 to 1.285
     - 0.646 to 0.842

.. list-table:: Slack against the specification's port budgets (run r17a, ns)
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Setup slack ss / tt / ff
     - Hold slack ss / tt / ff
   * - ``hit*`` in
     - 5.0 max, 0.0 min
     - 2.491 / 4.851 / 5.771
     - 0.310 / 0.144 / 0.050
   * - ``track_valid``, ``track_word`` out
     - 6.3 max, 0.0 min
     - 3.523 / 4.661 / 5.118
     - 0.914 / 0.461 / 0.304
   * - ``track_word[43]`` out (saturation flag)
     - 6.3 max, 0.0 min
     - 3.760 / 4.779 / 5.178
     - 1.740 / 0.860 / 0.549
   * - register port in
     - 20.0 max, 0.0 min
     - 27.365 / 28.503 / 28.923
     - 0.689 / 0.340 / 0.184
   * - register port out
     - 20.0 max, 0.0 min
     - 27.841 / 28.698 / 29.030
     - 1.008 / 0.491 / 0.297

The worst input path at ss runs from ``hit3_valid`` to the frame tick register in the slice control. The slack is taken with sign-off's functional constraints, which hold ``test_mode`` and ``scan_en`` at 0. Every port group meets its budget at every corner. The constraints assume that every input is driven by a ``sky130_fd_sc_hd__buf_4`` or stronger and that every output drives at most 10 fF.

Loading the tables and weights
------------------------------

The table and weight macros are not reset and have no defined contents after power-up. They can be written only while the slice is disabled and idle. An access takes ten to eleven ``reg_clk`` cycles from the edge that first samples ``reg_req`` high to the edge at which ``reg_ack`` falls, and a master that raises each request in the cycle after it sees ``reg_ack`` low completes an access every twelve to thirteen cycles. A full load of 2,304 words therefore takes about 1.4 ms at 20 MHz.

1. Start both clocks, assert ``rst_n`` and ``reg_rst_n``, and release them. CONTROL is then 0 and STATUS reads 0x1.
2. Write ALT_SELECT0 to ALT_SELECT4, the five LR tables (0x1000 + 0x100·k + w, w = 0 to 255) and both weight macros (0x2000 + w and 0x2200 + w, w = 0 to 511).
3. Read STATUS. Bit 1 must be 0. A 1 means that an access was refused or hit an unmapped address, and it is cleared by writing 1 to bit 1.
4. Write 0 to the counters that are to start from 0. The misaligned-frame counter counts while the slice is disabled.
5. Write 1 to CONTROL. The slice accepts frames from the next frame tick.

To load new contents later, write 0 to CONTROL, wait until STATUS bit 0 reads 1, load, and enable again. ALT_SELECT can also be changed while the slice is enabled.

Scan
----

``test_mode`` is held at 1 for test, which bypasses the reset synchronizers so that the tester drives ``rst_n`` and ``reg_rst_n`` directly. The tester holds both resets high while shifting.

``scan_en`` at 1 selects the scan input of every scan flip-flop, opens every clock gate and holds every SRAM chip select high, so shifting cannot write a table. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. No chain mixes the two clocks, so they can shift in any phase to each other.

.. list-table:: Scan chains (run r17a, final database)
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0 to 5
     - ``clk``
     - 833 each
   * - 6
     - ``clk``
     - 832
   * - 7
     - ``reg_clk``
     - 88

A pattern is applied as follows.

1. Set ``test_mode`` to 1 and hold ``rst_n`` and ``reg_rst_n`` high.
2. Set ``scan_en`` to 1 and apply 833 shift cycles on ``clk`` and at least 88 on ``reg_clk``, at 40 ns. The tester may drive ``scan_in`` up to 20 ns after its clock edge and must hold it for 1 ns, and it strobes ``scan_out`` 20 ns before the next edge.
3. Set ``scan_en`` to 0 and apply the capture pulses.
4. Set ``scan_en`` to 1 and shift the response out while the next pattern is shifted in.

The SRAM macros are not in the chains. ``make scan-flush`` shifts a pattern through every chain of the final database in simulation.

Estimates
---------

The SRAM macros of the PDK have a typical view only (tt, 1.8 V, 25 C), which stands in at every corner with its delays derated by 10%. The following figures rest on it and are estimates:

- every timing arc through a macro, in the Liberty views and in the block's own timing, including the half-cycle read paths of the lookups and the weight fetches
- the setup WNS of the block (+0.010 ns at ss on run r17a, +0.043 ns on release 1.2)
- the power of the macros, and with it the static IR drop of the block
