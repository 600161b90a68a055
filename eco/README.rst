Release 1.2 ECO
===============

Release 1.2 added the saturation flag (track word bit 43) to release 1.1's routed database as an ECO. The main line carries the flag in rtl/ and lays the block out whole, so it no longer needs these files. They are kept as they were at commit cf4c062, where they run with ``make eco-flag`` from the repository root and lie at these places:

.. list-table::
   :header-rows: 1

   * - File here
     - Place at commit cf4c062
   * - ``design.json``, ``rtl.patch``, ``tb.patch``, ``model.patch``
     - ``eco/``
   * - ``flow/*``
     - ``flow/``
   * - ``signoff/congaree_trg_eco.toml``
     - ``signoff/``
   * - ``eco.mk``
     - the targets ``eco-source``, ``eco-synth`` and ``eco-flag`` of the ``Makefile``

Neither the build nor CI reads them. The run is recorded in runs/eco_flag.rst.
