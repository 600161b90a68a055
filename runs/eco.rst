ECO on the routed database
==========================

The ECO stage (``make eco``, flow/eco.tcl, at the time with flow/eco_edits.tcl and
flow/eco_repair.tcl, which were removed later) starts from the routed database of variant ``base`` and writes variant ``eco``. Every trial below started
from the routed database of run ``base`` (commit 0d18d23, RTL of 20974dd), with the slow and fast
SPEF that the kit's maximum and minimum extraction rules gave for it: setup -0.133 ns (TNS
-0.28 ns) at ss, hold -0.004 ns at ff, as the stage's own timing reads them. SRAM timing rests on
typical-only models, so every figure here is an estimate.

What the edits are for
----------------------

Sign-off of run ``base`` left four misses that a change of cells or wiring on the routed block
can reach:

- clock slew of 260 ps at tt on 22 flip-flops. Each of them sits on a tree net that also feeds an
  SRAM clock buffer 600 to 950 um away, chosen after the tree for its arrival. The long wire slows
  the edge at every flip-flop on the net (0.40 ns at ss on ``clknet_leaf_90_clk_regs``).
- port skew of 0.891 ns at ss: the 56 track-word registers behind the track gate arrive about
  0.9 ns ahead of the port registers' mean, and the 41 registers of the fourth beat of frame
  input 4 about 0.6 ns after it. The tree builder put two clkbuf_16 delay buffers ahead of the
  track gate, so the gate levelling after the tree, which looks only at gates fed straight from
  the register tree, passed it by.
- port buffers on 11 test ports (``scan_in[0..7]``, ``scan_out[1]``, ``scan_out[3]``,
  ``scan_out[7]``), stitched after the flow buffered the ports.
- the SRAM clock lead of 0.672 ns at ss on port 1 of LR table 3.

The setup miss (-0.135 ns) and the slew and capacitance misses are left to the repair.

Incremental routing
-------------------

Attempts 1 to 3 of the previous record (First pass to GDS, section ECO on the routed database)
stopped with DRT-1231 on three reset pins. Two more attempts this time:

- attempt 4: the four kinds of edit, then repair on the extracted parasitics without a hold
  margin (71 new or resized cells, 146 nets routed again). Detailed routing stopped with DRT-1231
  on the same three reset pins, ``u_frame_input0/beat0[22]``, ``u_frame_input0/bitmap_hold[71]``
  and ``u_segment_finder/g_layer[0].priority_flags[13]``, none of them within 3 um of a new cell.
  Taking up the wires of every net on those three cells and routing again in the same session
  reached 7,955 violations halfway through the first iteration, and the run was stopped.
- attempt 5: the edits alone (23 new cells, 46 nets). The same error on the same three pins.

The three pins fail whichever nets are routed again, so the ECO no longer routes incrementally:
after the edits it takes up every signal wire and routes the whole block again from pin access,
with the flow's global-route layer adjustments, repair on global-route parasitics, antenna repair
and detailed routing.

Trials of the edits
-------------------

``ECO_PLAN_ONLY=1`` stops after the edits and reports timing on placement parasitics for the
whole block (optimistic by about 0.4 ns against sign-off on run ``base``); ``ECO_EDITS`` picks
the kinds of edit. Setup WNS at ss:

.. list-table::
   :header-rows: 1

   * - Edits
     - Setup WNS
     - Worst path
   * - none
     - +0.240 ns
     -
   * - far SRAM feeds, a twin of the driver beside it
     - +0.424 ns
     -
   * - gate delay stages (track +3, frame input 2 beat 2 +1, frame input 4 beat 3 -1)
     - +0.168 ns
     -
   * - SRAM feed of LR table 3 port 1 aimed at a 0.3 ns lead
     - +0.185 ns
     -
   * - all four, with the 0.3 ns lead
     - -0.057 ns
     - LR table 3 read into lookup 3's code

A first full reroute (attempt 6) used a clkbuf_8 in series with each far feed, which delayed the
SRAM clocks by its own delay. At global route, after the edits, setup read -0.984 ns (TNS
-20.27 ns), and -0.224 ns (TNS -1.84 ns) after repair, with 302 new or resized cells. It was
stopped, and the far feed now takes a twin of the net's driver fed from the driver's own input,
which keeps the SRAM's arrival; the SRAM feed aims at a 0.4 ns lead, and a gate moves only when
its port registers are over 0.45 ns from the mean.

Full reroute (attempt 7)
------------------------

The committed ECO of commit 541e105 ran on seven threads from the routed database of run
``base``, reading the SPEF that the kit's rules had given for it (97 minutes in all):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - edits
     - LR table 3 port 1 fed from ``clknet_4_11__leaf_clk_regs``; eight far SRAM feeds (608 to
       950 um) given a twin of their driver; track gate +3 stages (56 port registers at 3.855 ns,
       predicted 4.699 ns), frame input 4 beat 3 gate -1 stage (41 at 5.406 ns, predicted
       4.912 ns), against a port-register mean of 4.789 ns over 1,086 registers; 11 port buffers
   * - global route after the edits
     - setup -0.363 ns (TNS -7.34 ns), hold -0.039 ns
   * - repair on global-route parasitics
     - 28 slew and 8 capacitance misses: 16 cells resized, 33 buffers; 14 cells upsized for
       setup; 109 hold buffers; setup -0.010 ns (TNS -0.02 ns), hold 0.000 ns
   * - antenna repair at global route
     - 2 nets
   * - detailed route
     - 0 violations, 47 minutes; antenna rounds on 66 nets, then 1, then none
   * - extracted (the stage's own timing)
     - setup -0.134 ns (TNS -0.23 ns) at ss, hold -0.034 ns at ff

On the extracted database the track-word registers arrive at 4.498 ns (3.855 ns before), the
fourth beat of frame input 4 at 5.009 ns (5.406 ns), and the output-stage flip-flops that shared
a net with a far SRAM feed see a 0.173 ns edge at ss (0.405 ns). The worst setup path is now the
falling-edge read of weight RAM 1 into the register file's read data (-0.13 ns), which crosses
the block through nine repeaters. Slew stays over 1.5 ns at ss on eight SRAM inputs (worst
``u_lr_table0/u_macro/addr0[7]``, 2.00 ns) and, just at the limit, on the antenna diodes of one
net: the repair ran on global-route parasitics, and the antenna rounds after detailed routing
added diodes that it never saw.

The final report of attempt 7 stopped on PSM-0069: the repair had taken
``sky130_fd_sc_hd__probec_p_8`` as a repeater (``u_lr_lookup2/wire9615``), because the stage
never applied the flow's list of banned cells, and the probe cell's supply pin was left off the
grid. The stage now applies that list (commit 2ddd7bc); it has not been run again since.

A partial sign-off on the final database of attempt 7, with the probe cell in it and no GDS
(``signoff run signoff/congaree_trg.toml -D variant=eco --only slack,clocks,electrical``), judged
the edits:

.. list-table::
   :header-rows: 1

   * - Item
     - Run ``base``
     - Attempt 7
   * - port skew, clk at ss
     - 0.891 ns, 119 of 1,146 port registers over (fail)
     - 0.329 ns, none of 962 over (pass)
   * - clock-pin slew at tt
     - 259.9 ps on 22 pins (fail)
     - 266.6 ps on 7 pins, the candidate fields behind their gate (fail)
   * - port buffers
     - 11 ports without one (fail)
     - none (pass)
   * - slew at ss
     - 199 pins over 1.5 ns, worst 2.606 ns
     - 33 pins, worst 2.005 ns (``u_lr_table0/u_macro/addr0[7]``)
   * - capacitance
     - 4 pins at ss, one SRAM output at tt and ff
     - 3 SRAM outputs at ss, 2 at tt and ff (worst ``u_lr_table4/u_macro/dout0[25]``, 39.75 fF
       for 27.56)
   * - setup at ss
     - -0.135 ns, 5 endpoints
     - -0.134 ns, 2 endpoints (weight RAM 1 read into the register file)
   * - hold at ff
     - met
     - -0.034 ns on 43 endpoints (frame input 1 into the segment finder's drift times)

So the clock and port edits do what they were for, while the repair on global-route parasitics
leaves hold short at ff and does not move setup: the hold repair had no margin, and sign-off's
fast corner reads this routing 0.034 ns worse than the global route did. Next for this stage:
repair hold and slew again on the extracted parasitics after detailed routing, as a second
scripted step on the routed ECO database.

Attempts 8 and 9
----------------

Attempt 7 left setup and hold short once extracted, slew and capacitance over on SRAM pins, and
two candidate-field flip-flops with a slow clock edge. The stage gained, in commit 80a0962:

- repair margins of 20% for slew and capacitance, 0.15 ns for setup and 0.05 ns for hold, to
  cover what extraction read worse than the global route in attempt 7;
- SRAM feeds judged on the slack of the paths through each port's read data, so that a port whose
  read paths have under 0.1 ns and which trails its capture flip-flops is fed earlier, aiming at a
  lead of 0.4 ns and never predicted above 0.45 ns (weight RAM 1 port 0, from a lead of -0.529 ns
  to a predicted 0.169 ns);
- far flip-flops on a clock net: a tree net whose flip-flops stand over 500 um from its driver
  gets a twin of the driver beside them (two candidate-field flip-flops, 870 um from their leaf
  buffer);
- the banned cells applied once the database is read.

Attempt 8 (seven threads, 95 minutes to GDS) reached 0 router violations and read setup
+0.425 ns at ss and hold +0.016 ns at ff on its own extraction. Its sign-off (build/signoff/eco,
since replaced) failed far more than run ``base`` did:

.. code-block:: text

   FAIL  constrained  14 of 19 items passed
           fail registers: 478 registers are clocked in no mode: u_frame_input2/beat0[0]$_DFF_PN0_/CLK, ...
   FAIL  structure    6 of 7 items passed
           fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": clkbuf_leaf_12_clk.A
   FAIL  gatesim      13 of 24 items passed
   SIGNOFF FAIL congaree_trg (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure,
     crossings, power, ir, slack, constrained, record; open: clocks, electrical

The gate edit that takes a delay stage away from a late branch (frame input 4, beat 3) removed
the top buffer of that gate's delay chain, and that buffer also fed the leaf buffer of frame input
2's registers. The same edit ran in attempt 7, whose partial sign-off judged only slack, clocks
and electrical, so its figures (port skew 0.329 ns among them) were taken with those 478
registers unclocked. The edit now bypasses the gate's own lowest stages only and removes a
skipped buffer once it drives nothing, and the stage stops with FLW-0946 on any net left without
a driver (commit ee5715f). Apart from the unclocked registers, attempt 8 left clock slew of
238.8 ps at tt on two register-file flip-flops and 46.65 fF on ``u_lr_table4/u_macro/dout0[25]``.

Attempt 9 ran with that fix and was stopped at global route: after repair, one path missed setup
by 0.752 ns (TNS -0.75 ns), against -0.008 ns after the edits. The repair had left 0.13 pF on
``u_weight_ram0/u_macro/dout0[12]``, so the macro took 1.22 ns to drive its read data, which then
crossed the block through 20 repeaters into the register file:

.. code-block:: text

     1    0.13    0.07    1.22   11.57 v u_weight_ram0/u_macro/dout0[12] (sky130_sram_2kbyte_1rw1r_32x512_8)
     1    0.02    0.11    0.31   11.89 v wire9639/X (sky130_fd_sc_hd__buf_2)
   ...
                                 -0.75   slack (VIOLATED)

Legalization moved no cell more than 23.4 um, so the load sat where the repair had put it. The
repair step now puts a buf_8 at the pin of any SRAM output whose net spans over 150 um, and the
legalization lets every cell move, since every wire is routed again anyway (commit accb272).

Attempt 10
----------

Attempt 10 ran the stage of commit accb272 on seven threads. No SRAM output met the new 150 um
rule, and after repair the same read path of weight RAM 0 missed setup by 0.786 ns at global
route. A run of the same stage on four threads, stopped after global routing
(``ECO_STOP_AT_GLOBAL_ROUTE``), gave the same figure, and its database shows the cause. The net
``fetch_rdata[12]`` leaves the macro's top edge at (1196, 532) um, and every load on it stands
within 55 um, at (1232 to 1241, 544 to 548) um. The global route takes it east on met3 to
x = 1525 um and back west on met1, about 600 um in all:

.. code-block:: text

   Net fetch_rdata[12]
    Wire capacitance: 0.135-0.135
    Number of loads: 10
   guide met3 1193700 531300 1524900 538200
   guide met1 1235100 538200 1421400 545100

So the rule on the span of the pins cannot see it. The nine loads besides the first repeater are
antenna diodes, most of them added for that long route.

The detailed router did not follow that detour. Attempt 10 reached 0 router violations and, on
its own extraction, setup -0.036 ns (TNS -0.04 ns) at ss and hold +0.030 ns at ff; fill and GDS
followed (97 minutes in all, on seven threads). Sign-off of variant ``eco`` on it (``signoff run
signoff/congaree_trg.toml -D variant=eco``; excerpt in runs/signoff_eco.txt) against run ``base``:

.. list-table::
   :header-rows: 1

   * - Item
     - Run ``base``
     - Attempt 10
   * - setup at ss
     - -0.135 ns, 5 endpoints
     - -0.036 ns, 1 endpoint (``u_weight_ram0/u_macro/dout0[12]`` to ``u_register_file/core_rdata[12]``)
   * - hold at ff
     - met
     - met, +0.050 ns
   * - port skew, clk at ss
     - 0.891 ns (fail)
     - 0.411 ns, none of 1,146 port registers over (pass)
   * - clock-pin slew at tt
     - 259.9 ps on 22 pins
     - 241.8 ps on 2 pins (``u_register_file/core_rdata[31]`` and one more)
   * - slew at ss
     - 199 pins, worst 2.606 ns
     - 2 pins, ``u_weight_ram1/u_macro/din0[0]`` 1.521 ns and ``u_weight_ram0/u_macro/din0[0]`` 1.506 ns
   * - capacitance
     - 4 pins at ss, one SRAM output at tt and ff
     - none over (pass)
   * - port buffers
     - 11 ports without one
     - none (pass)
   * - structure, constrained, gatesim, equiv, rtl, mutants, ir
     - pass
     - pass
   * - DRC and LVS on the GDS with fill
     - pass
     - pass
   * - verdict
     - SIGNOFF OPEN, 26 passed
     - SIGNOFF OPEN, 27 passed (lock compared as well); open slack, clocks, electrical
   * - SRAM clock check (``make check-sram-clock``)
     - LR table 3 port 1 leads by 0.672 ns at ss (fail)
     - LR table 0 port 1 leads by 0.501 ns at ss (fail by 1 ps); LR table 3 port 1 0.120 ns, weight RAM 1 0.331 ns
   * - scan flush on the final database
     - pass
     - pass, 8 chains

The one setup miss is the read path whose global route detoured, so the edge of weight RAM 0 needs
a closer look at global route (layer adjustments over the halo, or the read data routed as
critical nets), and the repair step a rule on the global-route capacitance of macro outputs. The
feed of LR table 0 port 1 must keep a margin under 0.5 ns, and the two SRAM data inputs and the
two register-file clock pins need their drivers sized up.
