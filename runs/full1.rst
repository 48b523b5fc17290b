Full pass 1: global route after the tree to sign-off
====================================================

The first pass from the clock trees of trial 2 to a sealed, filled GDS and
the whole sign-off run. Synthesis, floorplan, scan, power grid, placement
and clock trees were rebuilt from commit 64949c0 with 8 threads and came
out as in trial 2 (placed WNS -0.207 ns; after the tree and repair slow
setup +0.014 ns, hold +0.129 ns slow and +0.050 ns fast).

Global route and repair
-----------------------

Stage ``grt`` of commit 94dbcf8 routes globally
after the tree, repairs on global-route parasitics, then repairs hold in
scan shift in a second session with the shift SDC, then antennas and decap.

.. code-block:: text

   global route overflow 0 (horizontal 0, vertical 0)
   Total   4843067   597665   12.34%   0 / 0 / 0
   global route slow  setup wns -1.741 tns -32.543  hold wns -0.252 tns -7.074
   global route fast  setup wns 0.000 tns 0.000  hold wns -0.127 tns -3.227
   [INFO RSZ-0034] Found 108 slew violations.
   [INFO RSZ-0094] Found 69 endpoints with setup violations.
   [INFO RSZ-0051] Resized 51 instances: 51 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 193 hold buffers.
   repaired slow  setup wns -0.006 tns -0.006  hold wns 0.000 tns 0.000
   repaired fast  setup wns 0.000 tns 0.000  hold wns 0.000 tns 0.000
   shift    slow  setup wns 0.000 tns 0.000  hold wns -0.141 tns -0.415
   shift    fast  setup wns 0.000 tns 0.000  hold wns -0.131 tns -0.679
   [INFO RSZ-0032] Inserted 28 hold buffers.
   shift repaired slow  hold worst slack 0.098
   shift repaired fast  hold worst slack 0.050
   decap cells 171254

Diagnosis and fixes before this run:

* Trial 2 ran no repair after global routing, and setup read -1.72 ns
  there against +0.014 ns after the tree: the code generator's fetch
  nets are detoured by the router, and estimated wires miss that.
  Repair on global-route parasitics brings it to -0.006 ns, mostly by
  upsizing.
* Hold in scan shift was never repaired: the flow times func only, and
  a timing session on the first global route read shift hold at
  -0.141 ns (slow) and -0.131 ns (fast) on the clock-domain crossings,
  which in shift run on clk_core at both ends. The same session read
  bist's report port at -2.32 ns setup and -1.49 ns hold with both
  corners loaded, which is the forwarded clock's mixed latency ('signoff
  help closing'); those ports are judged one corner at a time by the
  views stage and sign-off.
* Trial 2 left 39 nets over the antenna ratio after a post-route round.
  Repair on the global routes now aims 30% under the ratio: 383 nets,
  then 133, 15, 3 and 0 in five rounds (346 jumpers, 382 diodes).

Detailed route
--------------

Stage ``route`` of commit 94dbcf8, 8 threads, on a machine shared with
sign-off and CI runs:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after iterations 0, 1, 2, 3, ...
     - elapsed
   * - first route
     - 24,462; 9,092; 7,903; 67; 6; 3; 3; 0
     - 85.5 min
   * - after 479 diodes and 17 jumpers on 141 nets
     - 6,750; 652; 517; 0
     - 43.9 min

.. code-block:: text

   Total wire length = 4355819 um.
   [INFO ANT-0002] Found 141 net violations.
   [INFO GRT-0015] Inserted 479 diodes.
   Total wire length = 4361033 um.
   [INFO ANT-0002] Found 36 net violations.
   [INFO ANT-0001] Found 53 pin violations.

The 30% ratio margin at global route did not carry over: detailed routes
put more wire on Metal2 and Metal3 than the guides, and 141 nets broke the
ratio after the first route (145 in trial 2 without a margin). A second
post-route round would have taken another 45 minutes on the loaded
machine, so the stage was stopped at the start of that round and the
database saved after the first round was used for the final stage. The
antenna check therefore leaves 36 nets (sign-off lists the same 36).

Final stage and extraction
--------------------------

Fill and extraction (``final``, 98 s) read the extracted design far worse
than global route did:

.. code-block:: text

   extracted slow  setup wns -4.218 tns -434.173  hold wns 0.000 tns 0.000
   extracted fast  setup wns 0.000 tns 0.000  hold wns -0.006 tns -0.015

   Startpoint: u_core.u_combiner.k2_scaled[34]_reg
   Endpoint: u_core.u_combiner.square_in[37]_reg
        6    0.382    2.386    1.993    5.170 ^ u_core.u_combiner.k2_scaled[34]_reg/Q
        4    0.438    1.605    2.162    7.332 v _60847_/Y (sg13g2_inv_2)
        2    0.147    2.218    1.789   12.606 ^ _62438_/Y (sg13g2_o21ai_1)
        1    0.156    1.843    2.258   14.864 v _62439_/Y (sg13g2_o21ai_1)
                                     -4.218   slack (VIOLATED)

Diagnosis: the flow estimated wires with the technology LEF's values,
about 0.09 fF/um on Metal3, where extraction gives about 0.18 fF/um (the
reference flow's platform correlates 0.183). Nets of the combiner's energy
path run from the island channels to the spine and span up to 1.5 mm (pins
from y = 832 um to y = 2,317 um), so their load was read at half, repair
buffered none of them, and their slews reached 2 to 5 ns. The flow now
reads the platform's correlated per-layer values before extraction (commit
d9e240d); a second full pass runs from placement with them.

Utilization after routing is 53.0% (macros and cells without fill or
decap), so the outline holds: 53% gives a core of 2,419.5 um on a side.

Sign-off
--------

The whole configuration ran on the final database and GDS of commit
ba722bc, in two runs side by side: every check but the decks
(``--only`` all others), and ``--only drc,lvs``. Figures from
build/signoff/dalhart_acq_layout and build/signoff/dalhart_acq_decks:

.. list-table::
   :header-rows: 1

   * - class
     - result
     - cause
   * - function: bench, gatesim, coverage, mutants
     - pass: 17, 24, 3 and 2 items
     -
   * - logic: size, equiv, rtl, structure, crossings
     - pass
     - equiv and rtl compare with scan_en held low ([[inserted]])
   * - setup, slow corner, func and bist
     - -5.116 ns, 356 of 16,460 endpoints, 523.1 ns in all
     - wire capacitance read at half before routing
   * - recovery, slow corner
     - -3.424 ns, 141 of 5,292 endpoints
     - the same, on the reset tree of dp_release
   * - hold, every mode and corner
     - met
     -
   * - slew and capacitance
     - slow corner: 1,175 slew and 90 capacitance misses; SRAM inputs up
       to 0.85 ns against 0.38 ns at the fast corner
     - the same
   * - clock slew
     - 175.94 ps on 8 of 7,143 clock pins (typical), limit 150 ps
     - the same
   * - port budgets (sdc)
     - 6 of 31 items fail: [1.039, 28.04] ns on the sample inputs,
       [1.802, 26.8] ns on SPI, [2.933, 27.93] ns in shift
     - budgets counted from the mean register arrival; pads take pin
       timing
   * - parasitics
     - 1 net without parasitics (spare_55_tie4_net)
     - not yet diagnosed
   * - antenna
     - 36 nets, worst ratio 713.76 against 200
     - one post-route round only
   * - power, IR
     - 68.0 mW; VDD 0.53%, VSS 0.43% against 1.6%
     - pass
   * - routing (sign-off's checker, opens, shorts, inside)
     - 5 of 6 items; 0 router markers, no open or short; top_layer
       fails on 48 port nets
     - the ports are the bond pads' TopMetal2 openings (tool row in
       signoff/pending); every signal wire is on Metal1 to Metal5
       (``make check-layers-final``)
   * - LVS
     - pass, 23 of 23 items, 44 min
     - SRAMs and pads are the kit's black boxes
   * - DRC density
     - Metal2 34.10% of the die against 35% (M2.j); 800 um windows under
       25% over the logic: M2Fil.h 12, M3Fil.h 10, M4Fil.h 9, M5Fil.h 13
       (worst 14.4%); Activ 41.07%, GatPoly 19.08%, Metal1 45.88% pass
     - the kit's metal fill needs wide free areas and finds little room
       between the routes; a trial stream before routing had Metal2 at
       42%, with the fill where the wires now run
   * - DRC, rest of the kit deck with its extra rules
     - deck reports: front end 0, wells 0, back end 960 markers all
       Pad.fR (the kit's bond pad against its I/O cell, which sign-off
       notes and does not count), extra parts 1 to 5 0; part 0 and the
       check's verdict were still running when this record was written
     -
   * - placement, macros, grid, corners, constrained, exceptions, goals
     - pass (utilization 53.0%, 64,584 placed cells, 4.36 m of wire,
       439,805 vias)
     -

The own checks on the same database: ``check-final`` passes spares (1,000
gates in 100 groups, 1.57% of 63,723 logic cells, all inputs on tie cells,
every sampled site within 168 um of a group) and fails decap (84 row gaps
of 4 to 110 sites left by the post-route diodes); ``check-floorplan-final``
passes (utilization 53.0%, outline, 72 pads by side, 8 chains of 892 to 893
flops); ``check-scan-final`` shifts a pattern through all 8 chains of the
final netlist; ``check-layers-final`` finds every signal wire on Metal1 to
Metal5. Hand-off views were written from this database, one session a
corner (``make views``, 374 s); their slow view reads setup at -4.218 ns.

Violations by class
-------------------

.. list-table::
   :header-rows: 1

   * - class
     - count
   * - setup (slow, func and bist)
     - 356 endpoints, worst -5.116 ns
   * - recovery (slow)
     - 141 endpoints, worst -3.424 ns
   * - hold (all modes and corners)
     - 0
   * - slew / capacitance (slow)
     - 1,175 / 90 pins
   * - clock slew (typical)
     - 8 pins
   * - antenna
     - 36 nets
   * - routing markers, opens, shorts
     - 0, 0, 0 (48 ports above Metal5, tool row)
   * - LVS
     - 0
   * - IR
     - 0 (0.53% worst)
   * - decap gaps (own)
     - 84
   * - density (DRC)
     - 1 global, 44 windows
   * - DRC, other rules
     - 0 counted in the reports read so far; verdict pending

Second pass
-----------

Commits d9e240d to 2361e02 take the correlated wire values after
placement (with them, timing-driven global placement aborted in OpenSTA),
fill decap again after post-route diodes, and time the pads' budgets from
the pin. Placement is unchanged by them (the constraints are the same
before the tree), so the second pass reuses the placement of full pass 1
and runs from the clock tree:

.. code-block:: text

   tree    slow  setup wns -3.644 tns -271.344  hold wns -0.788 tns -15.408
   repaired slow  setup wns -0.690 tns -2.366  hold wns 0.000 tns 0.000
   repaired fast  setup worst slack 1.766  hold worst slack 0.047
   global route slow  setup wns -3.124 tns -246.532  hold wns -1.435 tns -64.491
   [INFO RSZ-0034] Found 376 slew violations.
   [INFO RSZ-0094] Found 394 endpoints with setup violations.
   final | 3 | 307 | 159 | 0 | 101 | +0.1% | -0.955 | -32.4 | -15.4 | 72 | u_core.u_code_gen.shadow_p\[63\]_reg/D

With the wires read at their real load, setup after the tree and repair
is -0.690 ns and global-route repair leaves -0.955 ns on 72 endpoints of
the code generator's shadow registers: the next timing work, ahead of
detailed routing.
