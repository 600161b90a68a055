RC correlation
==============

Record of ``make rc-fit`` on run ``trial7`` (flow of commit 40aaba4), renamed to results ``base`` and signed off. flow/rc_fit.py extracts the routed database with the kit's maximum rules, takes each net's global-routed length per layer from the global-route database as repaired after antenna repair (``5_1_grt_repaired.odb``), and fits wire resistance and capacitance by least squares over 58,312 nets. li1, met5 and the vias keep the kit's values. The script writes the fitted table as build/rc_fit/rc_table.tcl, and flow/rc_table.tcl is that table from this run; the flow does not read it yet.

.. list-table:: Per-layer values fitted on run ``trial7``
   :header-rows: 1

   * - Layer
     - Fitted R (ohm/um)
     - Fitted C (pF/um)
     - Platform R (ohm/um)
     - Platform C (pF/um)
     - Global-routed length (um)
   * - met1
     - 1.620
     - 1.541e-4
     - 0.893
     - 1.724e-4
     - 1,738,367
   * - met2
     - 1.654
     - 1.494e-4
     - 0.893
     - 1.362e-4
     - 850,238
   * - met3
     - 0.390
     - 2.115e-4
     - 0.157
     - 2.150e-4
     - 755,957
   * - met4
     - 0.259
     - 1.696e-4
     - 0.157
     - 1.481e-4
     - 187,563

The fit reaches R squared of 0.958 for resistance and 0.980 for capacitance. The lengths include the wire from each pin to its routing cell, as the estimate at global route counts it, so the values are calibrations for that estimate and not drawn-wire figures.

With the fitted table, the estimate at global route was compared with the extracted delay of the 200 worst setup paths, path by path (data-path delay, from the launching clock pin or input port to the endpoint):

.. code-block:: text

   paths 200, within 5%: 173, worst error +8.03%, mean absolute error 2.45%
   RC correlation: FAIL

.. list-table:: Distribution of the error (estimate against extraction)
   :header-rows: 1

   * - Error
     - Paths
   * - below -5%
     - 0
   * - -5% to -2%
     - 27
   * - -2% to +2%
     - 119
   * - +2% to +5%
     - 27
   * - above +5%
     - 27

All 27 misses start at an SRAM read-data pin: 16 at ``u_lr_table3/u_macro/dout0[0]``, 10 at ``u_lr_table2/u_macro/dout1[16]`` and one at ``u_lr_table1/u_macro/dout0[2]``. The worst:

.. code-block:: text

   slack extracted estimated   error  startpoint -> endpoint
   0.874     4.610     4.980  +8.03%  u_lr_table3/u_macro/dout0[0] -> u_lr_lookup3/code[6]$_DFFE_PP_/D
   0.927     4.620     4.990  +8.01%  u_lr_table3/u_macro/dout0[0] -> u_lr_lookup3/code[4]$_DFFE_PP_/D
   0.970     4.580     4.940  +7.86%  u_lr_table3/u_macro/dout0[0] -> u_lr_lookup3/code[8]$_DFFE_PP_/D
   1.096     4.670     5.010  +7.28%  u_lr_table2/u_macro/dout1[16] -> u_lr_lookup2/code[14]$_DFFE_PP_/D
   0.894     4.930     5.280  +7.10%  u_lr_table2/u_macro/dout1[16] -> u_lr_lookup2/code[4]$_DFFE_PP_/D

The estimate is high on each of them, so they cost margin rather than hide a miss. One table for all nets cannot remove an error that belongs to one net's route: the causes (the global router's detours along the SRAM top edges, and short nets in lookup 3's logic that the estimate takes 10 to 80% high) are described in the closure records (runs/closure.rst, Global-route detours at macro pins). The floorplan fix for the first, run as run ``trial8``, removed the detours at LR table 2 but left 174 of 200 within 5% (worst +11.71%) and was not taken up. The target (all 200 within 5%) is not met, and the table is not taken into the flow (signoff/pending).

The check fails as it must with met2's capacitance halved in the table (``make rc-fit-fails``).

Earlier runs: 183 of 200 within 5% (worst +9.05%) on the run that first fitted the table, 177 on run ``trial4``, 175 on run ``trial5`` and 178 on run ``trial6``.
