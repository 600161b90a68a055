Congaree-TRG integration notes
==============================

``congaree_trg`` is a flat hard block of 2,339.48 × 1,799.60 um on sky130hd with seven SRAM macros inside. It is placed in the trigger ASIC four times, once per slice. Its function, ports and registers are given in the Congaree-TRG specification and the Congaree-TRG interface manual. These notes give what the chip needs to place, supply, clock, load and test it.

The flow has been run to GDS and through the whole sign-off (run ``base``), and the block is not signed off: its open items stand in signoff/pending. Every figure below that names a run comes from that run, and figures that involve the SRAM macros are estimates, since their models are typical-only.

Hand-off views
--------------

``make views`` builds the views below from the final routed database into build/views. Each corner's parasitics and timing model are written in an OpenROAD session of their own, because a session that holds several corners gives the fast model the slow corner's clock-to-output delays. The timing model leaves out the input drivers and the clock source latency, which the parent sets. The SDC files are written after the constraints have been read on the built tree, so the port budgets, which count from the mean clock arrival, appear there with their reference pins.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - full layout with the standard cells and the seven SRAM macros merged in
   * - LEF
     - abstract with the outline, the signal pins, the VDD and VSS pins on met4 and met5, and obstructions on every layer that the block uses
   * - Liberty
     - timing model in the ``func`` mode, one per corner: ss, 1.60 V, 100 C (slow), tt, 1.80 V, 25 C (typical) and ff, 1.95 V, -40 C (fast)
   * - netlist
     - Verilog of the routed block, with the scan chains stitched, with and without supply pins
   * - SPEF
     - parasitics extracted from the routed block by the kit's rules, maximum at ss, nominal at tt and minimum at ff
   * - SDC
     - ``func`` at each corner and ``shift`` at tt

The parent cannot route across the block. Met1 to met4 carry its signals, and met5 carries its supply grid over the whole area.

Pins
----

The origin of the block is its lower-left corner. Signal pins lie on the die edge.

.. list-table:: Pin edges (placement stage)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span
   * - west
     - met3
     - ``hit0_valid`` and ``hit0_data`` at the north to ``hit4_valid`` and ``hit4_data`` at the south, 325 pins
     - y = 550.46 to 1,268.54 um
   * - east
     - met3
     - ``track_valid`` and ``track_word``, 65 pins
     - y = 844.22 to 974.78 um
   * - south
     - met2
     - register port, clocks, resets, test and scan pins, 105 pins
     - x = 503.47 to 889.41 um
   * - north
     -
     - none
     -

The order within each edge is given in the specification (Floorplan and clocking). The parent should bring the front-end links to the west edge in super-layer order and take the track word from the east edge, to keep the 5.0 ns and 6.3 ns port budgets.

Supplies
--------

The block has one supply pair, VDD and VSS, which also feed the macros. Both are pins on met4 and met5.

.. list-table:: Supply straps (placement stage)
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - First centres
     - Ends
   * - met4
     - vertical
     - 1.6 um
     - 27.14 um
     - VSS at x = 23.69 um, VDD at x = 37.26 um
     - north and south die edges, except where a macro lies in between
   * - met5
     - horizontal
     - 1.6 um
     - 27.2 um
     - VSS at y = 24.48 um, VDD at y = 38.08 um
     - west and east die edges

The parent grid joins the block at its edges, since sky130 has no metal above met5. The met5 straps of the parent should meet the met5 straps of the block at the west and east edges, and its met4 straps can meet the met4 straps at the north and south edges. The block is best placed where the strap pattern of the parent continues that of the block, so that every strap end is met.

Static IR drop
--------------

The specification's limit for the block is a static IR drop of 3% of the supply on each rail, taken with 5 mW for each SRAM macro (35 mW for the seven). The drop is counted from the supply pins of the block. In the chip the drop of the parent grid up to those pins adds to it, so the chip's limit must be shared out between the levels, and the parent grid may use only what is left after the block's 3%. Sign-off's analysis of run ``base``, fed over the 195 met5 pin shapes of each rail, gave 0.047% (0.84 mV) on VDD and 0.04% on VSS at 85.95 mW on the workload, of which 59.13 mW is in the macros (estimates). The block therefore leaves nearly all of the 3% to the parent grid, as long as the parent meets every met5 strap end.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk``
     - 12.578 ns (79.5 MHz) in ``func``, 40 ns in ``shift``
   * - ``reg_clk``
     - 50 ns (20 MHz) in ``func``, asynchronous to ``clk``, 40 ns in ``shift``
   * - ``rst_n``
     - active low, asserted asynchronously and released to the core at the second rising ``clk`` edge after it rises
   * - ``reg_rst_n``
     - active low, held low for at least two ``reg_clk`` periods

Both clocks enter at the middle of the south gap and must run while either reset is asserted. The bus-reset path into the core side of the register port is synchronous, so ``clk`` must run during ``reg_rst_n``. The specification sets no minimum width for ``rst_n``. Its synchronizer holds the core in reset until the second ``clk`` edge after release, so a short pulse still resets the core for at least one full cycle. Each reset can be applied alone, in traffic or between accesses, with the outcome given in the interface manual (Accesses that meet).

The port budgets count from the mean clock arrival at the registers of the block, so the parent must time the block through its Liberty model, which contains the insertion delay of its clock tree. The constraints assume that every input is driven by a ``sky130_fd_sc_hd__buf_4`` or stronger and that every output drives at most 10 fF.

After ``rst_n`` the front end must hold every ``hitN_valid`` low for at least four ``clk`` cycles after the core has left reset, and only then start its links. Seven cycles of valid low after ``rst_n`` rises are always enough, including a release that just misses a clock edge. The five streams must then be beat-aligned.

Loading the tables and weights
------------------------------

The table and weight macros are not reset and have no defined contents after power-up. They can be written only while the slice is disabled and idle.

1. Start both clocks, assert ``rst_n`` and ``reg_rst_n``, and release them. CONTROL is then 0 and STATUS reads 0x1.
2. Write ALT_SELECT0 to ALT_SELECT4, the five LR tables (0x1000 + 0x100·k + w) and both weight macros (0x2000 + w and 0x2200 + w).
3. Read STATUS. Bit 1 must be 0. A 1 means that an access was refused or hit an unmapped address, and it is cleared by writing 1.
4. Write the counters that are to start from 0.
5. Write 1 to CONTROL. The slice accepts frames from the next frame tick.

To load new contents later, write 0 to CONTROL, wait until STATUS bit 0 reads 1, load, and enable again. ALT_SELECT can also be changed while the slice is enabled.

Scan
----

``test_mode`` and ``scan_en`` are held at 0 in functional operation. For test, ``test_mode`` is held at 1, which bypasses the reset synchronizers so that the tester drives ``rst_n`` and ``reg_rst_n`` directly. The tester holds both resets high while shifting.

``scan_en`` at 1 selects the scan input of every scan flip-flop, opens every clock gate and holds every SRAM chip select high, so shifting cannot write a table. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table:: Scan chains (placement stage)
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
   * - 0 to 6
     - ``clk``
     - 832 or 833 each
   * - 7
     - ``reg_clk``
     - 88

Both clocks shift at 40 ns (25 MHz). The tester may drive ``scan_in`` up to 20 ns after its clock edge and must hold it for 1 ns, and it strobes ``scan_out`` 20 ns before the next edge. Capture is timed in the ``func`` mode. The SRAM macros are not in the chains.

Estimates
---------

The SRAM macros of the PDK have a typical view only (tt, 1.8 V, 25 C), which stands in at every corner with its delays derated by 10%. The following figures rest on it and are estimates:

- every timing arc through a macro, in the Liberty views and in the block's own timing, including the half-cycle read paths of the lookups and the weight fetches
- the setup margin of those paths (at the placement stage the worst path of the block is a table read, with 0.289 ns to spare at the slow corner)
- the power of the macros, and with it the static IR drop of the block
