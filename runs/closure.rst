Closure by class
================

This record follows the misses of run ``base`` (setup, electrical, clocks, SRAM clock lead, RC fit
and stage margins) into the stage where each one is caused. Every figure that involves an SRAM
macro rests on the typical-only SRAM views and is an estimate.

Global-route detours at macro pins
----------------------------------

Run ``base`` and the ECO attempts showed a few SRAM read-data nets whose global route runs along
the macro edge for several hundred micrometres although their loads stand close by
(``fetch_rdata[12]``, about 600 um for loads within 55 um, in ECO attempt 10). The detailed
router takes the direct way, so the global-route estimate of such a net is far above its
extraction.

Four global routes of run ``base``'s clock-tree database were run to find the cause, each in a
session of its own at two threads, and the guides of all 448 SRAM outputs were measured against
the half-perimeter of their pins:

.. list-table::
   :header-rows: 1

   * - Global route
     - Worst detours (guide length against half-perimeter, um)
   * - the flow's settings
     - 414 / 85, 386 / 39, 311 / 40, 311 / 42, 304 / 98
   * - grid origin moved 0.5 um up, so that no gcell row holds both the macro obstruction and the
       pins' tops
     - the same nets and lengths
   * - met4 adjustment 0 instead of 0.1
     - 455 / 104, 380 / 90, 311 / 40, 297 / 37, 283 / 80
   * - met2 and met4 adjustments 0
     - 435 / 116, 414 / 125, 311 / 40, 304 / 98, 297 / 37

Every detour has the same shape. The route leaves the pin's gcell on met3 along the row at the
macro edge and climbs on met4 only past the end of the macro's pin band or at a wider gap in it,
then returns on met1 or met3 in the next row. The block is far from congested at that stage
(usage 31% on met1, 25% on met2 and met3, 12% on met4, no overflow), so the router finds no
vertical capacity out of the pin row over the macro's pin band. The band carries met4
obstructions between the pins, 0.62 to 1.66 um inside the edge, and the router reduces the
vertical edges of every gcell they touch. Neither the layer adjustments nor the grid's position
changed the result, and the cause in the router's capacity model was not isolated in this run.
The grid origin change was removed again. The detours stay open, with their effect on the
global-route estimate of a few read-data nets.
