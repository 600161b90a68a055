RC correlation
==============

The per-layer resistance and capacitance of met1 to met4 were fitted to this block's extraction (``make rc-fit`` on run ``base``). flow/rc_fit.py extracts the routed database with the kit's maximum rules, takes each net's global-routed length per layer from the global-route database, and fits wire resistance and capacitance by least squares over 57,589 nets. li1, met5 and the vias keep the kit's values. The fitted table is flow/rc_table.tcl, which the script generated.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fitted R (ohm/um)
     - Fitted C (pF/um)
     - Platform R (ohm/um)
     - Platform C (pF/um)
   * - met1
     - 1.566
     - 1.521e-4
     - 0.893
     - 1.724e-4
   * - met2
     - 1.631
     - 1.484e-4
     - 0.893
     - 1.362e-4
   * - met3
     - 0.415
     - 2.101e-4
     - 0.157
     - 2.150e-4
   * - met4
     - 0.341
     - 1.716e-4
     - 0.157
     - 1.481e-4

The fit reaches R squared of 0.943 for resistance and 0.980 for capacitance. The lengths include the wire from each pin to its routing cell, as the estimate at global route counts it, so the values are calibrations for that estimate and not drawn-wire figures.

With the fitted table, the estimate at global route was compared with the extracted delay of the 200 worst setup paths, path by path (data-path delay, from the launching clock pin or input port to the endpoint).

.. code-block:: text

   paths 200, within 5%: 183, worst error +9.05%, mean absolute error 1.60%
   RC correlation: FAIL

Eleven of the 17 misses start at ``u_lr_table3/u_macro/dout1[3]``, whose net is estimated at 61.7 fF against 40.8 fF extracted, and five at ``u_lr_table2/u_macro/dout1[16]``. One table for all nets cannot remove an error of one net, so the target is not met yet. The table is not yet used by the flow, whose estimates still use the platform's values. The check failed as it must with met2's capacitance halved (``make rc-fit-fails``: 145 of 200 within 5%, worst -7.99%), but since the fitted table fails too, that input does not yet separate the two.
