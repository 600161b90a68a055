Design review
=============

The plan of Congaree-TRG was reviewed before design work. It was read against the requirements three times, once for ordinary operation, once for limits, errors and mode changes, and once for budgets. Every finding was worked through a concrete case, and the plan was fixed. A second review of the plan later added three cases (S1 to S3).

The table gives each failing case with its severity, its fix and the testbench run or flow run that covers it. A testbench run is named by its ``+test=NAME`` argument. The runs are ``registers``, ``segments``, ``lookup``, ``experts``, ``fitter``, ``workload``, ``framing``, ``control``, ``core_reset``, ``bus_reset`` and ``scan``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Frames run back to back, so the beat-0 register takes frame n+1 while the lookups of frame n still need its pattern.
     - serious
     - The bitmap is copied into a hold register on the accepted tick, and the lookups read the hold register.
     - run ``lookup`` (back-to-back frames with different new segments)
   * - R2
     - Framing by the first valid beat misframes a continuous stream when the slice is enabled or leaves reset in mid-frame.
     - serious
     - Beat counters run whenever the core is out of reset. A stream is aligned only after four cycles of valid low. Enabling acts at the next tick.
     - runs ``control`` (enable at each beat phase) and ``framing`` (``rst_n`` released in mid-frame)
   * - R3
     - A stream one to three cycles late updates its machines after the candidate is chosen.
     - serious
     - The tick fires only when all five streams complete a frame in the same cycle. Otherwise the frame is discarded and counted.
     - run ``framing`` (one stream late by one to three cycles)
   * - R4
     - The fields and output biases of the next candidate overwrite a track word that is still being finished.
     - serious
     - The output stage keeps its own copy of the fields of the candidate, and the output biases are used before the next bias fetch.
     - run ``workload`` (a different expert in every candidate, interval 40)
   * - R5
     - Left-right codes arrive after the records are clocked, so the drift sign of the seed is stale.
     - serious
     - The code fields have their own enable at E3 and E4, and the records are read at t5.
     - run ``lookup`` (a segment re-emitting with the opposite code)
   * - R6
     - A core reset while ``reg_ack`` is high makes the core serve the request again, and every later access gets the answer of its predecessor.
     - serious
     - The core side of the handshake belongs to ``reg_rst_n``. ``rst_n`` only blocks the start of an access.
     - run ``core_reset`` (``rst_n`` pulsed while ``reg_ack`` is high, then reads of known words)
   * - R7
     - Disabling between t3 and t6 clears the records that an accepted candidate still reads.
     - serious
     - Records and machines are cleared only when no accepted frame is between t1 and t5.
     - run ``control`` (CONTROL cleared at each cycle from t2 to t7)
   * - R8
     - A macro clocked more than 1 ns before its capture flip-flops passes static timing while capturing undefined read data.
     - serious
     - Each SRAM clock pin must arrive at most 0.5 ns before its capture flip-flops at the slow and fast corners. The flow chooses each feed after the tree is built and trims the leads on the global routes, and a script checks them on the routed database.
     - SRAM clock check (``make check-sram-clock``) at ss and ff on the routed database of the final run, in ``make signoff``
   * - R9
     - Three table macros and a weight macro do not fit one row of the core.
     - serious
     - Tables 0 to 3 form the north row. Table 4 and both weight macros form the south row.
     - floorplan check in CI
   * - R10
     - The 1.3 aspect ratio was set on the core, which gives a die ratio of 1.2967.
     - minor
     - The die is set at 1.3, and the core is derived inside it.
     - floorplan check in CI (die ratio)
   * - R11
     - Segment 0 did not see the first-priority hit of segment 15 of the next sector.
     - minor
     - The bitmap carries the boundary wires of segments -1 and 16, and suppression uses them.
     - run ``segments`` (suppression from both outside neighbours)
   * - R12
     - Scan shift could write the tables, and extra seeds vanished without a count.
     - minor
     - ``scan_en`` holds every chip select high. Seeds stay pending, and those lost unfitted are counted.
     - runs ``scan`` (tables unchanged) and ``experts`` (several seeds, unseeded count)
   * - S1
     - A track whose SL0 segment emits before the outer layers was never fitted, because a candidate was tried only on a new SL0 segment.
     - serious
     - SL0 segments stay pending seeds while active, so a pending seed is considered again at later accepted ticks until it is started. A candidate is complete with four outer layers, or with three when the seed or a contributor is expiring.
     - run ``experts`` (SL0 first, outer layers two to six frames later)
   * - S2
     - One missing valid beat in continuous traffic shifted the framing for good, with no error counted.
     - serious
     - The beat counter keeps counting through a gap of one to three cycles, and only that frame is discarded and counted. Four cycles of valid low realign the stream.
     - run ``framing`` (one-cycle gap in continuous traffic)
   * - S3
     - ``reg_rst_n`` during a write cleared the handshake flip-flops asynchronously at different times, so a partial write or a write to another address could happen.
     - serious
     - ``reg_rst_n`` reaches the core side through a synchronizer and clears it synchronously. The address, direction and write-data registers have no reset and change only at the start of an access.
     - run ``bus_reset`` (``reg_rst_n`` during a register write and a table write)

Saturation-flag ECO
-------------------

The change plan for release 1.2, which makes track word bit 43 the saturation flag as an ECO on the release 1.1 database, was reviewed in the same way. The table gives its findings (E1 to E5).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With the new RTL in ``rtl/``, ``make signoff`` from a clean checkout builds a new base layout that the chip team has never seen, and nothing is left to apply the ECO to.
     - serious
     - ``rtl/`` and ``tb/`` stay as released. The RTL, model and testbench changes are patches in ``eco/`` that ``make eco-source`` applies to a copy.
     - ``make signoff`` rebuilds the release 1.1 database, and the base configuration repeats the recorded release 1.1 figures on it before the ECO runs
   * - E2
     - A DRT-1231 fix in a base stage (fill, or diodes placed after the first route chose its access) moves the base away from release 1.1 unnoticed.
     - serious
     - The base flow stays as released. The ECO's routing session holds every net that the ECO leaves alone, so the router computes no access for their pins (runs/eco_flag.rst).
     - the ECO configuration's ``frozen`` check against the release 1.1 database, and the ECO record (nets unchanged, extended and routed again)
   * - E3
     - With ``test_mode`` and ``scan_en`` low the RTL ties ``scan_out`` to 0 while the netlist drives it from each chain's last flip-flop, so an equivalence check of the project's own fails on every netlist.
     - serious
     - Equivalence is the sign-off command's ``equiv``, with the synthesis of the patched RTL as reference and the scan ports under ``[[inserted]]``.
     - ``equiv`` in the ECO configuration, and its fault ``edit_left_out`` (the release 1.1 database must fail ``equiv``)
   * - E4
     - The flow left the constant output unbuffered, so a flip-flop wired straight to the pin fails the port-buffer rule and misses the output arc.
     - serious
     - The tie on ``track_word[43]`` is replaced by the flip-flop and an output buffer of the neighbouring bits' cell (``clkdlybuf4s15_2``).
     - ``electrical`` in the ECO configuration, and the views made again from the ECO database and read back
   * - E5
     - The repair stage takes up the whole wire of every touched net. A whole reset net has never converged, and the track gate's clock branch times the port registers with 0.071 ns of port-skew margin left.
     - serious
     - The flip-flop hangs on the clock leaf that feeds its neighbours, and only the new branches of the clock, reset and scan-enable nets are routed.
     - the ECO record (nets extended by a branch), the ``frozen`` clock-tree exception, and port skew measured again in the ECO configuration

The plan for release 1.3, a clock tree designed from the placement of its sinks in a full rebuild of release 1.2's function, was reviewed against the Liberty views, the flow's RC table and the run records of release 1.2. The table gives its findings (P1 to P8).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The planned insertion of 3.3 ns cannot be reached. A ``clkbuf_16`` driving 450 um of clock wire takes 0.34 ns at ss, a two-branch node 0.49 ns, and the planned chain sums to 3.84 ns for gated flip-flops, 4.04 ns with the 5% late derate.
     - serious
     - The derivation uses Liberty stage delays at ss with the derate, and the target for the mean insertion is 3.8 ns.
     - ``make clock-report`` at the tree and global-route stages, and the goal on sign-off's ``clock_arrival_clk_func_ss_100C_1v60_ns``
   * - P2
     - With no added stage the free flip-flops under a tap arrive about 0.5 ns before the gated ones, and spurs to the channels add about two stages.
     - serious
     - Every path from the pin passes the same number of cells, a matching buffer standing where a gated branch has its gate, and the distribution is split by count so that no branch is longer in cells.
     - flow/clock_levels.tcl in the tree stage and on the final database (``make clock-levels``, which must fail on a copy with one leaf a level deeper), and the per-tap spread in ``make clock-report``
   * - P3
     - Leaves of 20 flip-flops on ``clkbuf_4`` or ``clkbuf_8`` fail the 150 ps clock-pin transition at tt, and the power estimate left out the cells' internal power.
     - serious
     - Leaf cells and sizes come from the transition at tt (flow/clock_budget.py), and internal power and the workload's gating enter the estimate. The clock-network target is 11.0 mW.
     - sign-off's clock transition item at tt, its power check and the goal on ``clock_power_mw``
   * - P4
     - SRAM clock leads set at 0.1 to 0.3 ns on the tree grow past 0.5 ns once routed (by 0.2 to 0.33 ns in release 1.2).
     - serious
     - Each SRAM clock pin is a leaf-level sink with its own buffer, and the lead trim on the global routes stays, with a target of 0.15 ns.
     - ``make check-sram-clock`` on the routed database at ss and ff, and setup of the half-cycle read paths in sign-off
   * - P5
     - A fresh route of the final database stops with DRT-1231 or moves clock nets that carry a non-default rule, so the block is not ready for an ECO.
     - serious
     - The tree uses no non-default rule at any level, and the final database is routed again in a new session to show that nothing moves.
     - ``make route-check`` on the final database
   * - P6
     - The plan counted 1,000 sinks too many.
     - minor
     - Counts come from the netlist of the placed design.
     - flow/clock_budget.py (5,830 flip-flops on ``clk``) and the level count of flow/clock_levels.tcl
   * - P7
     - A parent balanced to release 1.2's views misses hold once the insertion falls.
     - minor
     - The integration notes give release 1.3's insertion and port arcs beside release 1.2's, and the parent times against release 1.3's views.
     - ``make views`` and ``make integration-figures`` on the release 1.3 database
   * - P8
     - With the flag folded into rtl/, the ECO's source target fails on patches that are already applied, which stops CI and ``make signoff``.
     - minor
     - eco/, the ECO's make targets and its configuration are retired in the change that folds the flag in, and release 1.2 is rebuilt from its own commit.
     - CI on that change, and ``make signoff`` from a clean checkout
