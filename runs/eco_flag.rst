Saturation flag as an ECO (release 1.2)
=======================================

Release 1.2 makes track word bit 43 the saturation flag: 1 when ``y[o] >> 2`` of either output lies outside -32768..32767, and 0 whenever ``track_valid`` is low. The change was made as an ECO on the routed database of release 1.1 (run ``trial9`` after ``make eco``, SHA-1 24adc868 of ``eco/6_final.odb``), which the chip team has placed and timed against. ``rtl/`` and ``tb/`` stay as released. Every figure that involves an SRAM macro rests on typical-only models and is an estimate.

The base
--------

A fresh clone of commit 6687804 in /var/cache/congaree_clean12, with an empty build folder and HOME, rebuilt the released flow with ``make eco`` (seven threads, 03:29 to 04:56 UTC). Its ``eco/6_final.odb`` has the SHA-1 24adc868 of release 1.1's, so the ECO starts from the released database bit for bit. ``make eco-flag`` then ran in the same clone at the ECO's later commits, and ``make signoff`` at commit d75e70d ran both configurations side by side and the own checks (runs/signoff_clean_d75e70d.txt). ``signoff run signoff/congaree_trg.toml`` on the rebuilt base gave SIGNOFF PASS with 29 checks, ``record`` among them (17 of 17 figures within 2% of release 1.1's), and the ECO configuration SIGNOFF PASS with 31 checks. A single ``make signoff`` from an empty build folder at the final commit was not run in this session.

The edit
--------

``make eco-source`` applies ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch`` to a copy in build/eco/source. ``make eco-synth`` synthesizes the patched RTL with the flow's own synthesis (variant ``eco_flag``), and flow/eco_cone.py compares its registers with the released synthesis. The patched netlist adds one register, ``track_word[43]$_DFF_PN0_`` in the output stage, and removes none. Its fan-in cone has 23 gates back to 15 register outputs (``z_sum[23:17]``, ``angle_sum[23:17]`` and ``word_valid``).

flow/eco_flag.tcl copies that cone into the routed database under names of its own (``eco6017`` to ``eco6039``), with a buffer (``buf_2``) beside each of the 15 register outputs that feed it (``eco_leaf_*``), adds the register with its neighbour's scan master (``sdfrtp_1``), and replaces the tie on ``track_word[43]`` by the register and an output buffer of the neighbouring bits' cell (``clkdlybuf4s15_2``). The register takes ``track_word[42]``'s clock leaf (``clknet_3_0__leaf_u_fitter/u_output_stage/track_clk``), reset (``net6427``) and scan enable (``net7503``). It joins scan chain 6 ahead of ``u_fitter/candidate_fields[18]``, the nearest scan flip-flop whose scan input is a two-pin net, 39.5 um away, through a delay cell of the flow's hold repair (``clkdlybuf4s50_2``), so chain 6 grows from 832 to 833 flip-flops.

Fill is taken out, and each new cell takes the nearest free sites to its target that no met1 wire of another net crosses. The register stands 16.9 um from its neighbour, the output buffer 2.7 um from the neighbour's buffer, each leaf buffer beside its register, the gate that drives the new register beside it, and each other gate at the mean of the pins it joins. Fill is put back after routing.

The first pass, with every gate at the mean of its pins and the cone wired straight to the register outputs, signed off with two misses, and the second with one, all mended in the script:

- the new scan link missed hold by 0.038 ns at ff and 0.031 ns at tt, in both modes (``track_word[43]$_DFF_PN0_/Q`` to ``candidate_fields[18]$_DFF_P_/SCD``), since the register's clock leaf arrives early against its successor's. The delay cell on the link answers it.
- the a21oi_1 that drives the register stood 280 um away, with 1.699 ns of slew at ss (1.5 allowed) and 51.7 fF of load (44.9 allowed). It now stands beside the register, and the cone's own buffers drive the long nets.
- in the second pass ``z_sum[19]``'s flip-flop drove two new gates and an antenna diode, 102.6 fF at ss against its limit of 102.5 fF. The leaf buffers keep the cone's load off the released nets, each of which now gains one short branch to one buffer input.

.. list-table:: Cells and nets changed (flow/eco_record.py, release 1.1 against the ECO's final database)
   :header-rows: 1

   * - Item
     - Count
   * - cells added
     - 42 (23 gates, 15 leaf buffers, the register, the output buffer, the scan delay cell and one antenna diode)
   * - cells removed
     - 1 (the tie ``_6209__60``)
   * - cells resized or moved
     - 0
   * - nets new
     - 40
   * - nets routed again whole
     - 2 (``track_word[43]``, which changed driver, and ``net8765``, the scan link that now ends on the new register)
   * - nets that keep their wire and gain a branch
     - 18 (the clock leaf, the reset, the scan enable and the 15 register outputs that feed the cone)
   * - nets unchanged
     - 58,286
   * - signal wire kept
     - 2,858,454 of 2,858,473 um (99.9994%), with 3,003 um added

Routing
-------

Only the new and changed connections are routed. The routing runs in a session of its own on the DEF of the edited database (flow/eco_route.tcl). Every net that the ECO leaves alone stands there as special wiring, built from its DEF routing by flow/eco_route.py, so the router neither reroutes it nor computes access for its pins. A net that gains pins is held too, and its new pins go on a branch net whose block pin is that net's own wiring. The branch, once routed, is appended to the net's wire in the database, so the clock, reset and scan-enable nets keep every released wire and gain one branch each.

The session reads the flow's layer derates (met1 0.45, met2 0.35, met3 and met4 0.1). Without them the global router put a branch of ``z_sum[18]`` 80 um along met1, which broke the met1 side-area ratio at the new gate ``eco6033`` (572 against 400). Diodes placed on free sites clear of all met1 did not mend such a ratio, because their branches reached the net on met2. A diode now takes free sites that only the violating net's own met1 crosses, and its branch joins that met1 right above it. In the final pass the route left one such gate (``eco6026/A`` on ``eco_net2615``, met1 side area over 400), and one diode cleared it:

.. code-block:: text

   [INFO FLW-0969] route: 42 nets routed whole, 18 nets gain branches
   [INFO GRT-0014] Routed nets: 60
   [INFO FLW-0979] route: [INFO DRT-0199]   Number of violations = 130.
   [INFO FLW-0979] route: [INFO DRT-0199]   Number of violations = 52.
   [INFO FLW-0979] route: [INFO DRT-0199]   Number of violations = 75.
   [INFO FLW-0979] route: [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 1 net violations.
   [INFO FLW-0969] antenna_1: 0 nets routed whole, 1 nets gain branches
   [INFO FLW-0979] antenna_1: [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Starting the ECO's global routes on met2 to keep them off met1 failed: the router then left 17 shorts on met2 at the new pins, where other nets' held met2 runs close by.

Two earlier trials failed and shaped this:

- routing in a session read from the database crashed in the router's write-back of access points (``odb::dbITerm::setAccessPoint``), so the session reads the DEF.
- a block pin per wire shape stopped the router with ``[ERROR DRT-0302] Unsupported multiple pins on bterm``; the branch's block pin is one pin with all the shapes.

DRT-1231 at ``u_frame_input0/beat0[22]``
----------------------------------------

A new detailed route on release 1.1's routed database, with no edit, stops at once:

.. code-block:: text

   [ERROR DRT-1231] Pin u_frame_input0/beat0\[22\]$_DFF_PN0_/RESET_B does not have access point

The pin is not blocked. The cell (``sdfrtp_1``, R0 at 134.78, 1185.92 um) has the same neighbours in the global-routed, detail-routed and final databases: a tap at 134.32 um, fill from 146.28 um, and the antenna diode ``ANTENNA_11594`` in the row above on another net. Removing the fill did not change the error. The first route reached the pin from the south (met2, then ``M1M2_PR`` at 141.45, 1186.77 um, its stored met1 access point) and used the pin's own met1 shape to join a second path of the reset net ``net6408``, which starts at x = 144.90 um on that shape and runs east to ``M1M2_PR`` at 148.81 um. The route stage's gcell grid has a 6.9 um step, so x = 144.90 um is the edge between two of the router's first-pass workers (three workers of seven gcells each). The pin's stored access points all lie west of that edge (li1 at 141.37 and 144.81, met1 at 141.45 um). A worker east of the edge therefore holds a path end on the pin but none of its access points, and stops. Destroying ``net6408``'s wire moved the error to ``u_frame_input2/beat3[33]``, the same master at the same x on ``net6367``. A query for this pattern (a pin's met1 crossed by a worker edge, with its net's path ending on the side without an access point) found 16 such pins on 14 nets. Rerouting those 14 nets let a whole detailed route finish with 0 violations, but it also moved 231 other nets, 103 of them clock nets, because a fresh load of the routed database finds about 450 violations of the clock nets' non-default spacing rule that a second route in the same session does not find. Which of the first route's passes made the split paths is not known, because the flow keeps no database between them.

The ECO's routing session holds every net that the ECO leaves alone, ``net6408`` and the clock trees among them, so the router computes no access for their pins and does not judge their spacing again. The base flow stays as released.

Timing and sign-off
-------------------

``signoff run signoff/congaree_trg_eco.toml --record`` on the ECO database gave SIGNOFF PASS with 31 checks, ``frozen`` (against release 1.1's database), ``equiv`` (against the synthesis of the patched RTL), ``goals`` and ``faults`` among them (runs/signoff_eco_flag.txt). The worst paths are those of release 1.1, and no path through the ECO's cells is among them.

.. list-table:: Worst slack in ns, release 1.1 (runs/signoff_trial9.txt) against the ECO database
   :header-rows: 1

   * - Check
     - Release 1.1
     - ECO, first pass
     - ECO
   * - setup, func, ss_100C_1v60
     - +0.042698
     - +0.042698
     - +0.042698
   * - hold, func and shift, ff_n40C_1v95
     - +0.051232
     - -0.038039 (new scan link)
     - +0.051232
   * - hold, func and shift, tt_025C_1v80
     - +0.117999
     - -0.031481 (new scan link)
     - +0.117999
   * - port skew at ss
     - 0.429
     - 0.429
     - 0.429 (0.42892)
   * - ``track_word[43]`` against its 6.3 ns output budget, setup and hold at ss
     - constant
     - not measured
     - 5.035 and 0.702
   * - ``track_word[43]`` at ff
     - constant
     - not measured
     - 5.622 and 0.193

The new register hangs on the clock leaf of its neighbours, so the port skew stayed at 0.429 ns against the limit of 0.5 ns. ``track_word[43]``'s slack comes from ``make integration-figures`` (flow/port_slack.tcl, group ``track_flag``, runs/integration_eco_flag.txt).

The own checks on the ECO database passed: the views made again and read back (14 VIEW PASS), the integration figures (chain 6 now 833 flip-flops), the SRAM clock lead (0.417 ns at ss on LR table 3, 0.090 ns at ff), the floorplan check, the scan flush through all eight chains (1,521 shift cycles) and the four-state check on the patched RTL and its synthesis.

What failed or was not run
--------------------------

- The four-state check on the ECO's scan-stitched final netlist fails on ``scan_out[1]`` to ``scan_out[3]``, which follow chain-end flip-flops without a reset while every other output and control state is known. The check is meant for the RTL and the netlist before scan, as on release 1.1, so ``make four-state-eco`` runs the patched RTL and its synthesis, which ``equiv`` proves equal to the ECO database in functional mode.
- The RC fit and the stage margins judge the flow's estimates, which the ECO does not touch. They stay those of release 1.1 (RC fit 169 of 200 within 5%, open in signoff/pending).
- The ECO's figures rest on the same typical-only SRAM models as release 1.1's, so every path through a macro is an estimate.
