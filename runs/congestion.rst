Global route overflow: where it lies and why
============================================

A clean rebuild of full pass 5's design and flow on another machine
(commit 85db227, ``make signoff NUM_CORES=12``, empty ``build/``) stopped
in the grt stage after 3,766 s:

::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 166 hold buffers.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: grt.tcl, 68 GRT-0116

Its stages before came close to pass 5 but not to the digit (place TNS
-7.849 against -7.87 ns), its hold repair met 759 endpoints at -0.555 ns
where pass 5's met 505 at -0.491 ns, and it inserted 166 hold buffers
where pass 5 inserted 83. The route that stopped was the incremental one
after repair, which wrote neither a report nor a database. We studied
pass 5's own databases (commit 5e9c955, whole run's build).

FIRST ROUTE
-----------

Every first global route of the flow needs extra iterations (five in
pass 5). We ran the tree database's first route with none
(``-congestion_iterations 0``) and sorted the congestion report's gcells
by place:

.. list-table::
   :header-rows: 1

   * - where
     - gcells
     - overflow
   * - vertical, over the S2 row (``g_channel[2]`` SRAMs)
     - 2,421
     - 11,627
   * - vertical, over the N2 row (``g_channel[1]`` SRAMs)
     - 2,417
     - 9,103
   * - vertical, over ``g_mem[2]`` and ``g_mem[1]``
     - 2,649
     - 7,505
   * - vertical, over the energy SRAMs
     - 2,130
     - 5,748
   * - vertical, over the outer rows (``g_channel[0]``, ``[3]``, ``g_mem[0]``, ``[3]``)
     - 211
     - 3,398
   * - vertical, within 25 um of an SRAM
     - 165
     - 638
   * - horizontal, over SRAMs
     - 344
     - 624
   * - pad ring
     - 7
     - 11
   * - island channels and spine
     - 0
     - 0

The overflow is summed over the report's gcells (38,654; the route's
table gives 33,514 in all).

Every overflowing gcell over an SRAM has a capacity of 0. The macros
block Metal1 to Metal4, so only Metal5, which runs horizontally, passes
over them, and no vertical signal track crosses an SRAM row. A net with pins on
both sides of a row must pass through one of the two 132 um gaps between
the SRAM columns (soft-blocked, free of cells) or round a row's end.
Counted by the centres of their cells, 499 nets cross the S2 row, 524 the N2 row, 336 and 299
the two energy SRAMs. The router's first pattern routes lay these nets
straight over the macros, and its maze iterations move them into the
gaps; five are enough. A first route without extra iterations would need
no net crossing a row beside the gaps, which is a floorplan matter (the
rows and gaps are fixed with the outline), not a routing setting.

AFTER REPAIR
------------

The gaps have room. A full global route of pass 5's repaired database
(``grt.odb``) ends without overflow after the same five iterations with
the flow's layer derating (12.81% used), and again with every layer
derated 0.15 more (Metal2 and Metal3 0.45, Metal4 and Metal5 0.3; 16.02%
used).

The stop came from the incremental route. Incremental global routing
reroutes only the nets that repair changed, around all other routes as
they lie, and cannot move those. The rebuild's 166 hold buffers (twice
pass 5's) gave it local demand that it could not place without moving
other nets; the same demand in a full route would have been spread.

FIX
---

* The global route after timing repair (grt stage) and after the shift
  hold repair is a full route (``route_globally`` in
  ``flow/backend.tcl``), with its own congestion report, the count of
  extra iterations in ``grt.rpt``, and the database written before the
  stage stops on an overflow. On pass 5's repaired database it took
  5 extra iterations and ended without overflow.
* The incremental routes that remain (after ``repair_design``, in the
  delay-cell rounds, in the ECO and the trim) end through
  ``end_incremental_route``, which writes the congestion report and the
  database before it stops.

Not done: a floorplan that needs no extra iterations in the first route,
and the cause of the rebuild's larger hold repair (759 against 505
endpoints), which was not reproduced here.
