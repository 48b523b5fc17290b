Release 1.3 build
=================

Release 1.3 mends three faults of the RTL that directed tests found at the
chip's pins, on revision A and revision B alike. Both revisions are built
again: revision A as a new layout from the mended RTL, and revision B as
its metal-only change on that layout (runs/revb.rst), so the mends reach
every revision that is released. The ECO of revision B is the only
metal change still in use; no ECO was written for the mends themselves.

THE FAULTS
----------

.. list-table::
   :header-rows: 1

   * - fault
     - seen at the pins
     - cause
     - mend
   * - code parts 0 to 2 not refused
     - parts written to an armed or running channel, or during BIST, left
       ``CODE_REFUSED`` clear and went into the next word written
     - the register file staged every part write, and only part 3 and
       reads had a refusal
     - a part write to a channel that is armed or running, during BIST or
       in a soft reset's window is dropped and sets ``CODE_REFUSED``
   * - a short ``smp_rst_n`` pulse gives no front-end stop
     - a pulse between two rising ``clk_core`` edges restarted the sample
       domain, but no dwell was aborted and the channels went on running
     - the core sampled ``smp_rst_n`` as a level through a two-flop
       synchronizer, which a pulse shorter than a core period can miss
     - ``smp_rst_n`` clears a reset synchronizer on ``clk_core``
       (``u_rst_front``) at once, as it clears the one on ``clk_smp``, so
       every pulse that resets the sample domain reaches the core as a stop
   * - ``SOFT_RESET`` changes the report pins off their launch edge
     - ``rpt_valid`` and ``rpt_data`` fell at a rising ``clk_core`` edge,
       one core period before the receiver's capture or at it
     - the output registers were cleared asynchronously by the datapath
       reset, which rises and falls on ``clk_core``
     - the output registers clear on ``rst_n`` only and load only at their
       launch edge (falling ``clk_core`` with ``clk_rpt`` high); in a soft
       reset they load 0, masked by ``dp_release`` as data, so the clear
       is a timed path and the report multicycle's reason holds for it

We looked for the same causes elsewhere. No other write is staged ahead
of its refusal (channel fields and ``CONFIG`` are refused at the write),
``smp_rst_n`` was the only reset pin read as a level, and the report port
was the only output that a reset other than ``rst_n`` changed. ``spi_miso``
falls when ``spi_csn`` rises, which the interface note specifies.

TESTS
-----

Each mend has a bench case that fails on the RTL before it and passes
after it (``signoff run ... --only lock,design,bench``). A run may now
chain cases, so the bench keeps its twelve runs.

.. list-table::
   :header-rows: 1

   * - case (run)
     - checks
     - before the mend
   * - code_parts (spi)
     - parts 0 to 2 to an armed channel and during BIST are dropped and set
       ``CODE_REFUSED``; a later part 3 takes the last accepted parts
     - ``read of 0002 gave 4040, expected 4050``
   * - smp_pulse (abort)
     - ``smp_rst_n`` pulses of 5, 6 and 7 ns between two rising ``clk_core``
       edges abort the running dwells with abort reports and keep armed
       channels armed
     - ``read of 0002 gave 0f40, expected 0040``
   * - soft_report (resets)
     - a soft reset moved in steps of two core cycles across a report; a
       pin monitor in every run fails any change of ``rpt_valid`` or
       ``rpt_data`` off the falling ``clk_core`` edge with ``clk_rpt`` high
     - ``rpt_valid or rpt_data changed off the falling clk_core edge after clk_rpt rises``

Two more cases aim at surviving mutants: rst_pulse (``rst_n`` pulses of 5
and 6 ns with the sample toggle at 1) and abort_order (front-end stops in
the window where an abort and a normal report fall due together), which
kills control mutant 106. The general mutants left (three) and two control
ones change nothing at the pins in func and bist (design review,
weaknesses), so the design's own bench catches 25 of 30 general mutants,
one under the release bar, and 16 of 20 control ones; with the SRAM fault
bench 27 of 30.

FLOW CHANGES
------------

Three changes of the flow came with the new layout, each from a run that
failed without it.

* Placement. On the mended RTL the placer's second timing-driven pass
  aborted inside OpenSTA (``RequiredCmp::requiredsSave``, a vector index
  out of range in the rebuffer's required-time search), at 10 and at 12
  threads. With no resizer change kept in either pass it ran, but placed
  setup fell to -1.402 ns (TNS -16.98 ns). Keeping only the second pass's
  changes (``-keep_resize_below_overflow 0.5``) ran at 7 threads and gave
  -0.358 ns (TNS -5.49 ns), so placement now runs at ``PLACE_CORES`` = 7.
* Report register scan hops. The report registers launch on the falling
  edge, so their scan hops in and out have half a period in func and
  bist. Stitching now puts them in one block between the two neighbours
  nearest its ends, and a buffer beside each takes its functional loads,
  so that the hop out leaves the flop ahead of the pad tree.
* Report launch clock. The tree builder drove the launch mux's test input
  from the root and its func input, through the inverter, from a leaf:
  in shift the report registers were clocked 0.5 ns ahead of the rest,
  the hold repair put two or three delay cells on each hop out, and in
  func those hops, with the registers' clock 2.8 ns later than the mean,
  read -0.87 ns at global route. The tree stage now moves the test input
  to the inverter's leaf and sizes the inverter up; at the tree stage the
  hops out read +0.70 ns in func and the registers come last in shift.

SIGN-OFF OF REVISION A
----------------------

The first whole run (``make signoff-reva NUM_CORES=10
SIGNOFF_FLAGS=--record``, commit 3429bf0, on the build of 7e15ace) passed
every check but one:

::

   FAIL  drc          3 of 4 items passed, 5624 s
   rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler
   coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
   window_bbox_um (400.000,1200.000) - (1200.000,2000.000)
   ratio_percent 24.874, area_gap_um2 805.317

That window lies over the west logic. Its drawn Metal2 covers 14.3% and
our fill 10.5%. Over a 100 um square there the free area (0.44 um clear of
Metal2) was 29.8% and the part of it 1 um wide or more 19.8%, of which
the fill's 1 um lattice took 7.1%: between vertical wires the free strips
are 1 to 2 um wide, and a lattice shape of 1 um leaves the rest. Finer
lattice phases or the kit's 0.42 um spacing gave 25.1 to 25.3%.

The fill now takes Metal2's free strips whole before the lattices: the
free area that no 5 um square fits, opened to 1 um, cut into pieces of
at most 5 um a side (the kit's Metal2 filler width is 1 to 5 um, and
sign-off holds each shape's box to 5 um), with spaces and widths under
the kit's cut out. The first version left the strips uncut; its run
(commit 3808aed) failed M2Fil.a2 with 21,072 markers (SIGNOFF FAIL, 28
passed, drc 3 of 4 items), and the pieces followed in 46314f6. Its run
left 303 M2Fil.a2 markers (SIGNOFF FAIL, 28 passed, drc 3 of 4 items):
the strips were cut from each raw polygon's box, and raw polygons of one
merged shape took different cut phases, so some merged pieces reached
6.8 um; our filter of the pieces (KLayout's ``with_bbox_max`` with two
arguments, which reads the second as an inverse flag) let them pass. Since
28acc59 the cuts follow each merged shape's box and every piece is held
to 5 um by its own box.

.. list-table::
   :header-rows: 1

   * - fill
     - Metal2, die
     - worst 800 um window
   * - lattice only (3429bf0)
     - 43.08%
     - 24.87% at (400, 1200)
   * - whole strips (3808aed)
     - 48.62%
     - 39.39% at (400, 1200)
   * - strips in pieces of 5 um (46314f6)
     - 47.62%
     - 36.82% at (400, 1200)
   * - pieces cut by the merged shape (28acc59)
     - 47.60%
     - 36.75% at (400, 1200)

The run with the fill of 28acc59 (commit 632f94d) ended SIGNOFF PASS,
29 passed: DRC 3 of 3 items with no marker outside the kit's pad cells,
LVS 23 of 23, setup +0.168 ns at the slow corner, hold +0.054 ns at the
fast one, clock slew 56.6 ps, IR drop 0.507%, 84.24 mW at the workload.
Every own check passed but utilization (below).

The last three rows are our own count on the GDS, in 100 um tiles (the die
figure agrees with sign-off's density table for the lattice). Metal2
stays under its 60% maximum, and the other layers are unchanged.

SIGN-OFF OF REVISION B
----------------------

Revision B's whole run on this layout (``make signoff-revb NUM_CORES=10
SIGNOFF_FLAGS=--record``, commit 0472d68) ended SIGNOFF PASS, 30 passed:
frozen 11 of 11 against revision A's final database, no cell added,
removed, resized or moved, 36 nets rerouted, setup +0.168 ns, hold
+0.054 ns, DRC 3 of 3 items, LVS 23 of 23 (runs/revb.rst, On release
1.3). Both revisions of release 1.3 are signed off by the sign-off
command; our utilization check fails on both.

UTILIZATION
-----------

Our floorplan check fails on revision A's final database: 54.035% of the
core in macros and cells other than fill and decap, against 53 +- 1,
0.035 points or about 2,050 um2 over. We counted each stage's database
of the build of 7e15ace with the check's own rule:

.. list-table::
   :header-rows: 1

   * - stage
     - utilization
     - buffers, inverters and delay cells (um2)
     - diodes (um2)
   * - place
     - 52.155%
     - 96,443
     - 0
   * - tree
     - 53.160%
     - 155,207
     - 0
   * - global route, after repair
     - 53.579%
     - 177,300
     - 1,698
   * - ECO
     - 54.031%
     - 200,261
     - 5,166
   * - trim, final
     - 54.035%
     - 200,444
     - 5,198

The plan allowed 30% of growth over the synthesized cells and the layout
took 35%; the ECO's buffering of 997 slow drivers (+22,961 um2) and its
637 diodes (+3,468 um2) carried it past the limit. The outline is fixed,
so only smaller repair mends it: the ECO and every stage after it, and
both revisions' sign-off, would run again. That is not done in release
1.3, and the check stays failed.
