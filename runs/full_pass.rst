First pass to GDS
=================

The committed flow of commit 0d18d23 (RTL of commit 20974dd, enable flip-flops banned, gated branches levelled after the tree) was run from synthesis to GDS on eight threads as variant ``base``, and the whole sign-off ran on its final database (``signoff run signoff/congaree_trg.toml -D variant=base --record``). SRAM timing and power rest on typical-only models, so every figure that involves a macro is an estimate.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 2 min
     - 52,202 cells
   * - floorplan
     - 1 min
     - die 2339.48 x 1799.60 um
   * - placement
     - 16 min
     - setup WNS +0.266 ns, hold +0.117 ns (ideal clocks), 49% utilization
   * - clock tree
     - 9 min
     - setup WNS +0.190 ns, TNS 0, hold +0.100 ns, 768 hold buffers (cts 5 in the clock-tree record)
   * - global route
     - 13 min
     - no overflow, setup WNS -0.205 ns, TNS -0.74 ns, hold +0.090 ns
   * - detailed route
     - 85 min
     - 0 violations after 9 iterations, two antenna rounds after it
   * - fill and reports
     - 4 min
     - GDS 168 MB

Global routing used 32% of met1, 26% of met2, 25% of met3 and 11% of met4, with 3.73 m of wire. Repair after it inserted 160 buffers for 172 capacitance and 39 slew misses, fixed the 29 setup misses it found and added 34 hold buffers. Antenna repair then inserted 6,152 diodes in five rounds and left three nets, and the setup misses came back (-0.205 ns), on the diode-loaded nets and on the weight RAM read into the register file.

.. code-block:: text

   iteration 0   34,548 violations
   iteration 1   17,316
   iteration 2   15,544
   iteration 3    2,623
   iteration 4      444
   iteration 5       72
   ...
   iteration 8        0
   antenna round 1: 14 nets, 73 diodes; round 2: 3 nets, 13 diodes; then 0

Sign-off
--------

The whole run took 43 minutes on seven jobs, DRC most of it. These passed: lock, design, bench, coverage, mutants, gatesim on both netlists, size, equivalence, RTL match, placement, macros, grid, routing (0 violations), antenna, power (85.95 mW on the workload, 59.13 mW of it in the macros, an estimate), IR drop (0.047% on VDD, 0.04% on VSS, an estimate), corners, parasitics, exceptions, sdc, constrained and goals. The main misses:

.. code-block:: text

   slack        setup/func/ss_100C_1v60: -0.135 ns, word_valid to u_lr_table1/u_macro/addr0[7]; 5 of 18408 endpoints
   clocks       port_skew/func/ss_100C_1v60/clk: 0.891 ns (at most 0.5), track_word[37] at 3.66, mean 4.55; 119 of 1146
   clocks       slew/func/tt_025C_1v80: 259.9 ps (at most 150), u_fitter/u_output_stage/sum_step[2]/CLK; 22 of 5917
   electrical   slew/func/ss_100C_1v60: 199 pins over, worst u_lr_table4/u_macro/addr0[2] 2.606 ns (at most 1.5)
   electrical   capacitance/func/ss_100C_1v60: 4 pins over, worst u_lr_table4/place5364/X 256.9 fF (at most 198.7)
   electrical   port_buffers: 11 test ports meet logic with no buffer
   lvs, drc     gds/wires: the metal fill of met1 to met5 is in the database but not in the GDS (mended since)
   crossings    10432 crossings with no [[crossing]] entry
   structure    track_word[43] is a constant output

Hold was met at every corner (+0.056 ns at ff). The DRC deck found no violation, on a GDS without fill. The remaining checks failed only because their rows in signoff/pending had nothing left to hold, and those rows were removed.

The worst setup path runs from the output stage's ``word_valid`` through the fitter's activity, the slice's idle state and the register file's grant into the address of LR table 1. Its last gates are drive-1 cells on long wires (an ``or3_1`` taking 1.22 ns, a ``nand2_1`` driving 39 fF into the macro pin), which the repair after global routing had left alone. The slew misses sit on two SRAM address pins of LR table 4 and on a net that carries many antenna diodes. The track-word registers sit behind the output stage's track gate, which the levelling after the tree did not move (its branch led the free median by less than 0.25 ns in the flow's estimate), and sign-off puts them 0.89 ns ahead of the mean port-register arrival. The test ports are stitched into the chains after the flow has buffered the ports, so they have no buffer.

Three changes followed and were judged again on the same database with runs of their own: ``[[crossing]]`` entries for the resets, the handshake synchronizers and the held address, data and read data; case analysis holding ``test_mode`` and ``scan_en`` low in sign-off's functional mode, since the reset bypass of ``test_mode`` otherwise reaches every flip-flop; and an ``[[allow]]`` for bit 43 of the track word, which the specification fixes at 0. ``--only crossings,structure`` then passed both checks, and ``--only slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics`` gave the same slack, clock and electrical figures as before. The GDS writer now maps the fill to the kit's fill layers (flow/make_platform.py). The GDS of run ``base`` was written again with it, and ``--only drc,lvs`` then passed both checks: the kit's DRC deck found no violation (density is not part of the deck's run) and LVS matched every pin and port, with the SRAMs as black boxes. A partial run with ``--record`` renewed the timing, crossing and structure figures in runs/signoff.csv under the committed constraints.

ECO on the routed database
--------------------------

``make eco`` (flow/eco.tcl) read the routed database with parasitics extracted by the kit's maximum and minimum rules, one session each. It found setup at -0.133 ns (TNS -0.28 ns) at ss and hold at -0.004 ns at ff, repaired 88 capacitance and 10 slew misses (38 buffers), one setup endpoint and 175 hold endpoints (133 buffers), and legalized the new cells with the rest locked. Detailed routing then stopped in pin access on three reset pins of flip-flops that the repair had not touched.

.. code-block:: text

   [ERROR DRT-1231] Pin u_frame_input0/beat0\[22\]$_DFF_PN0_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_segment_finder/g_layer\[0\].priority_flags\[13\]$_DFFE_PN0P_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_frame_input0/bitmap_hold\[71\]$_DFF_PN0_/RESET_B does not have access point

A second attempt kept a free site beside each new cell and, on the same error, routes every net within 10 um of a new cell again. In that attempt the list of new cells wrongly took in every tap and diode (33,211 cells), and it was stopped. The corrected third attempt legalized 180 new or resized cells, met the same error on the same three pins, and then routed 3,358 more nets of the neighbourhood again. That route did not converge:

.. code-block:: text

   iteration 0   35,678 violations
   iteration 1   17,832
   iteration 2   16,720
   iteration 3    3,648
   iteration 7      828
   iteration 64     823 (met1 241 spacing and 226 shorts, met3 147 shorts)

The attempt was stopped, and run ``base`` stands as the routed database. The three pins keep failing pin access although the repair did not touch their cells, so the next attempt must find what changed around them (a new cell within a site or two, or the reset net's new buffers) before routing more nets again.

Correlation and own checks
--------------------------

``make rc-fit`` on this run gave 183 of the 200 worst setup paths within 5% (RC correlation record). ``make stage-margins`` against this sign-off:

.. code-block:: text

   stage       stage WNS  sign-off  difference
   3_place        +0.266    -0.135      +0.400  FAIL
   4_cts          +0.190    -0.135      +0.325  FAIL
   5_1_grt        -0.205    -0.135      -0.070  PASS

Placement and the tree are optimistic, because setup is lost after them to antenna diodes and to drive-1 gates on long wires that later repair does not reach. ``make views`` wrote the hand-off views of this database, and ``make check-sram-clock`` was run on it.

Rebuild in a clean clone
------------------------

A fresh clone of commit 8117bbd ran ``make signoff`` once, on eight threads, with an empty build
folder (22:48 to 02:01 UTC, 192 minutes): synthesis 2 minutes, floorplan 2, placement 14, clock
tree 8, global route 11, detailed route 86, fill, final report and GDS 8, the whole
``signoff run`` in both modes at ss, tt and ff 44, and the project's own checks 16. ECO runs on
seven threads shared the machine for most of that time. The routed database was bit for bit that
of run ``base`` (SHA-1 of 5_route.odb 01cdd514...), and every figure came out as in run ``base``.
An excerpt of the output is in runs/signoff_clean.txt:

- sign-off: SIGNOFF OPEN, 26 checks passed, open slack (-0.135 ns), clocks (port skew 0.891 ns,
  clock slew 259.9 ps on 22 pins) and electrical (slew on 199 pins, capacitance, 11 port
  buffers); DRC (0 violations) and LVS passed on the GDS with fill.
- own checks: views written; floorplan check, scan flush (8 chains) and four-state check
  passed; the SRAM clock check failed at ss (LR table 3 port 1, 0.672 ns), the RC fit gave 183
  of 200 paths within 5%, and stage margins failed at placement and clock tree; the failing
  inputs of the RC fit and of the stage margins failed as they must.

An earlier rebuild (``make route`` at commit 95d5034, then ``make signoff`` at commit 2ddd7bc
after a pull) gave the same database and the same report.
