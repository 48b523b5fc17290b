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
(16 after one round of diodes, none after the third by the repair's own
count), and the stage routed again to connect the new diodes. That second
detailed route started over every net (5,106 violations in its first pass)
and reached 0 violations after three more passes in 15 minutes:

.. code-block:: text

   [INFO DRT-0267] cpu time = 02:20:20, elapsed time = 00:15:14
   [INFO ANT-0002] Found 39 net violations.
   [INFO ANT-0001] Found 47 pin violations.
   Error: route.tcl, 157 can't use non-numeric string as operand of "+"

The check after it still found 39 nets over the antenna ratio, and the
stage then failed in its own report code (a wire length summed from the
database) before it saved the routed database, so this run's routing was
lost. The stage now saves the database before its reports and takes the
wire length from the router's own summary. The final, GDS and view stages
have not run, and no extracted timing, DRC deck, LVS or IR figure exists
yet.

Next: a second post-route antenna round (or diodes at the pins that the
check names), routing only the nets that the diodes touch, timing repair
after global routing (the code generator's fetch path at -1.72 ns, hold at
-0.25 ns), then final, GDS and the full sign-off run.
