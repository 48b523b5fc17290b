Trial 2: global and detailed route after the clock tree
=======================================================

The route stage of commit 5f5c815 ran on the clock tree of trial 2 with 10
threads. A first attempt stopped in legalization (DPL-0036) on antenna
diodes inside the island regions; the stage now drops the regions, which
only steer global placement, before it adds cells.

Global route after the tree has no overflow. Timing there uses global-route
parasitics and no repair was run after it:

.. code-block:: text

   global route overflow 0 (horizontal 0, vertical 0)
   Total   4843067  597750  12.34%   0 / 0 / 0
   global route slow  setup wns -1.720 tns -31.500  hold wns -0.252 tns -7.123
   global route fast  setup wns 0.000 tns 0.000  hold wns -0.128 tns -3.136

Then antenna repair on the global routes (305 diodes and 330 jumpers in the
first round, none left after the third), 171,453 decap cells in the row gaps
outside the spare groups, and detailed routing:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
   * - initial
     - 15,914
   * - 1
     - 8,846
   * - 2
     - 7,543
   * - 3
     - 56
   * - 4 to 6
     - 1
   * - 7
     - 0

.. code-block:: text

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 4352655 um.
   Total wire length on LAYER Metal2 = 1566533 um.
   Total wire length on LAYER Metal3 = 1894726 um.
   Total wire length on LAYER Metal4 = 537883 um.
   Total wire length on LAYER Metal5 = 353512 um.

Detailed routing took about 35 minutes and left no violation, with no wire
above Metal5. The antenna check on the detailed routes then found 145 nets
(16 after one round of diodes, none after the third), and the stage routes
again to connect the new diodes. That second detailed route started over
every net (5,106 violations in its first pass) and was still running when
this record was written; the final, GDS and view stages have not run, and
no extracted timing, DRC deck, LVS or IR figure exists yet.

Next: route only the nets that the diodes touch after the post-route
antenna repair, repair setup and hold after global routing (the code
generator's fetch path at -1.72 ns, hold at -0.25 ns), then final, GDS and
the full sign-off run.
