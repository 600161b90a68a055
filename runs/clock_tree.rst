SRAM clocks on the register tree
================================

The specification requires each SRAM clock pin to arrive no more than 0.5 ns before the flip-flops that capture its read data, at the slow and fast corners (design review R8). The project's check (``make check-sram-clock``, flow/sram_clock_check.tcl) compares, one corner per session, the propagated clock arrival at each macro clock pin with that of every flip-flop its read data reaches.

On an earlier tree built by the stock clock tree synthesis, the macros sat on one macro tree with the clock gates and were clocked well ahead of their capture flip-flops. The check failed there.

.. code-block:: text

   u_lr_table0 lead 0.558 ns   FAIL (slow)
   u_lr_table1 lead 1.071 ns   FAIL (slow)

The SRAM clock pins are now taken off the clock net before the tree is built (flow/pre_cts.tcl). After the tree, each pin gets its own ``clkbuf_4`` beside it, fed from the ungated register-tree net whose arrival puts the macro 0.2 ns ahead of its latest capture flip-flop (flow/post_cts.tcl), and then the constraints are read again and timing is repaired. Three variants were run on the netlist of commit 20974dd.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS / TNS at ss (ns)
     - SRAM clock leads at ss (ns)
   * - cts 1
     - 0.2 ns target, feeds within 1 mm, delay chains ahead of clock gates allowed
     - -0.085 / -1.10
     - -0.011 to 0.485, PASS at both corners
   * - cts 2
     - 0.15 ns target, no feeds from delay chains ahead of clock gates
     - -1.663 / -45.9
     - port 1 of table 3 1.7 ns late, no early feed within 1 mm
   * - cts 3
     - no reach limit
     - -0.315 / -7.0
     - -1.74 to 0.09, stopped during hold repair

cts 1 was kept, and a rerun of its scripts gave a bit-identical database. Its fast-corner leads are 0.009 to 0.165 ns. The check was seen to fail on a copy of that database in which LR table 0 is clocked straight from the port (``make check-sram-clock-fails``): lead 4.336 ns at ss and 1.391 ns at ff.

The lead of 0.485 ns on port 1 of table 2 leaves little margin. The capture flip-flops of one SRAM port also sit on clock branches up to 1 ns apart (the lookup 3 code fields at 4.33 ns and the register-file read flip-flops at 5.34 ns at ss), so a macro tied to the later ones reaches the earlier ones late, which is where the remaining setup misses lie. Levelling those branches is the next change.

Gated branches
--------------

On the netlist of commit 695c56c (enable flip-flops banned), the tree builder again left the branches behind clock gates ahead of the free flip-flops. The flip-flops behind the frame-input gates, which capture the hit ports, the lookup code gates and the fitter gates arrived 0.6 to 0.9 ns before the median free flip-flop (4.91 ns at ss). Since then flow/post_cts.tcl moves each gate whose flip-flops lead that median by more than 0.25 ns to the later register-tree net within 300 um that brings its branch closest to the median, before the SRAM feeds are chosen.

.. code-block:: text

   [INFO FLW-0937] u_fitter/u_capture_gate/u_cell fed from delaynet_12_clk: branch at 4.894 ns, was 4.122 ns, free median 4.910 ns
   [INFO FLW-0937] u_fitter/u_product_gate/u_cell fed from delaynet_12_clk: branch at 5.081 ns, was 4.172 ns, free median 4.910 ns
   [INFO FLW-0937] u_frame_input1/u_beat0_gate/u_cell fed from clknet_leaf_5_clk: branch at 5.051 ns, was 4.419 ns, free median 4.910 ns

Both variants were built from the same placement (setup WNS +0.266 ns, hold +0.117 ns with ideal clocks).

.. list-table::
   :header-rows: 1

   * - Run
     - Gate levelling
     - Setup WNS / TNS at ss (ns)
     - Hold WNS at ff (ns)
     - Hold buffers
   * - cts 5
     - yes
     - +0.190 / 0
     - +0.100
     - 768
   * - cts 6
     - no
     - +0.417 / 0
     - +0.096
     - 1,096

In both, the worst setup path runs from weight RAM 1 to the register-file read data, whose flip-flops collect every macro's read data at one place. cts 5 was kept, because the port registers then sit near the mean clock arrival that the port budgets count from, and hold needs 328 fewer buffers. ``make check-sram-clock`` passed on it at both corners (largest lead 0.377 ns at ss and 0.164 ns at ff). Port 0 of weight RAM 1 is clocked 0.615 ns after the register-file read flip-flops, because no register-tree net within 1 mm is early enough, and that is the path with the least setup slack.


On the routed database
----------------------

On the final database of run ``base`` the check first reported every macro as unmeasurable, because the antenna diodes on the read-data nets appeared among the capture points. They are skipped now. Its clock arrivals at ss then came out at about half of sign-off's (2.2 ns against 4.55 ns mean), with the parasitics annotated straight from the extractor. The check now extracts with the kit's rules for the corner, writes SPEF and reads it back, as sign-off does, and the arrivals agree with sign-off's.

.. code-block:: text

   FAIL u_lr_table3/u_macro slow: worst lead 0.672 ns (clk1 at 4.099 ns, u_lr_lookup3/code[4]$_DFFE_PP_/CLK at 4.770 ns)
   PASS u_weight_ram1/u_macro slow: worst lead -0.529 ns (clk0 at 5.224 ns, u_register_file/core_rdata[19]$_SDFFE_PN0P_/CLK at 4.694 ns)
   SRAM clock lead at slow, limit 0.5 ns: FAIL
   SRAM clock lead at fast, limit 0.5 ns: PASS   (largest lead 0.195 ns)

Port 1 of LR table 3 was placed 0.364 ns ahead of its latest capture flip-flop in the estimate after the tree and ends 0.672 ns ahead after routing, since the routed clock wires of the gated lookup branch are slower than estimated. The feed needs a margin for that, or a choice made again after global routing. The port skew that sign-off reports (0.891 ns) comes from the track-word registers, which sit behind the output stage's track gate. The levelling left that gate alone because in the flow's estimate its branch led the free median by less than 0.25 ns.
