Full pass 2: placement to sign-off with correlated wire values
==============================================================

The second pass rebuilds placement, the clock trees and global route with
the platform's correlated wire values, pin timing at the pads (commit
4a5d4ec) and the fixes below, then routes, extracts, fills and runs
sign-off. Figures up to global route are the stage's own report at 8
threads, slow corner, func, on estimated parasitics; later ones say where
they come from.

Placement and clock trees
-------------------------

Flow of commit fe00e14. Placement repair now uses the correlated values
(with the technology LEF's, repair spaced buffers on long nets for half
their capacitance).

.. code-block:: text

   place    worst slack max -0.310   tns max -5.202
   SRAM clock buffers moved: 20 beside their pins, 10 beside their drivers
   tree     slow  setup wns -1.353 tns -12.741  hold wns -0.788 tns -36.596
   repaired slow  setup wns -0.730 tns -2.590   hold worst slack 0.053
   repaired fast  setup worst slack 1.756       hold worst slack 0.047
   SRAM clock pins, slow: 2.719 to 3.090 ns; registers: mean 3.188 ns

The worst setup endpoints after the tree are scan data pins (SCD) of the
combiner's collar registers: the flow leaves the scan enable free so that
shift paths get hold repair, and times those hops at the func clock.
Sign-off holds scan_en at 0 in func.

Global route
------------

.. code-block:: text

   global route overflow 0 (horizontal 0, vertical 0)
   Metal2   980235   215520   21.99%
   Metal3  1183798   266300   22.50%
   global route slow  setup wns -3.083 tns -211.036  hold wns -0.498 tns -25.164
   global route fast  setup wns 0.000 tns 0.000    hold wns -0.558 tns -50.506
   [INFO RSZ-0034] Found 245 slew violations.
   [INFO RSZ-0038] Inserted 252 buffers in 270 nets.
   [INFO RSZ-0094] Found 320 endpoints with setup violations.
   0* | ... | -2.026 | -193.7 | -163.0 | 320 | u_core.u_combiner.square_in[38]_reg/D

Diagnosis:

* **SRAM clocks.** The first attempt of this pass (same placement flow,
  without the buffer move) read hold -1.435 ns slow at global route, at
  u_core.u_code_gen.g_mem[2] A_DIN. Its clock arrived at 4.886 ns there
  against 3.065 ns after the tree: the builder had placed the SRAM's own
  tree buffers at y = 1,108 um, beyond the macro (pins at y = 896 um), and
  with Metal2 and Metal4 blocked over the SRAM the wire from the clock gate
  ran round it (0.215 pF on the gate's output, 1.26 ns through the
  sg13g2_slgcp_1). The cts stage now moves a buffer that drives only one
  SRAM's clock pins beside them, and one that drives only moved buffers
  beside its own driver. Hold at global route went to -0.498 ns slow and
  -0.558 ns fast.
* **Detours round the SRAM rows.** The worst setup path (shadow_p[63],
  -3.083 ns) starts at u_core.u_code_gen.fetch_ch and fans out to the
  selects of all four code memories. Nets such as the one driven by
  place13488 (sg13g2_buf_1 at y = 782 um) have sinks on both sides of
  g_mem[2] (y = 896 to 1,134 um) at x = 760 to 820 um, where no vertical
  layer crosses the macro; their routes go round through the gap at x =
  1,186 um. Those nets read 0.417, 0.294 and 0.203 pF with slews of 1.3
  to 1.8 ns, inside the kit's 2.5 ns, so repair_design leaves them. The
  tree's estimate, which draws straight wires over the SRAM, sees none of
  it: -0.730 ns after the tree, -3.083 ns at global route.
* **Repair on global-route parasitics is slow at this size.** Each move
  reroutes its nets (FastRoute's updateDirtyRoutes under
  estimate_parasitics). With a slew margin of 40%, repair_design had not
  ended after 30 minutes; without it, it inserted 252 buffers and ended. Setup repair
  from -2.026 ns printed no progress line in 100 minutes unbounded; with
  -max_passes 150 it ran 50 minutes, legalized the design five times and
  printed none either, and was stopped. The first attempt of this pass had
  reached -0.955 ns after 906 moves.

* **Sizing first.** The same global route repaired by sizing and pin swaps
  alone (repair_timing -skip_buffering -skip_gate_cloning
  -skip_buffer_removal, a separate session on this pass's tree database)
  took setup from -3.083 ns (TNS -211.04) to -1.331 ns (TNS -7.63, 13
  endpoints) in three minutes: 448 cells upsized, 149 pin swaps, no cell
  moved. The grt stage now runs that first, then five
  bounded passes with buffers, which had taken about ten minutes each.

  In the grt stage of commit 6f963ca, after repair_design, sizing took
  setup to -1.319 ns (17 endpoints, 383 cells upsized, 116 pin swaps), and
  the five passes with buffers to -1.330 ns (TNS -6.6 ns, 9 endpoints; 24
  buffers), all on u_core.u_code_gen.shadow_p and its neighbours. Hold
  repair then found 432 endpoints, worst -0.558 ns fast at an SRAM's BIST
  write enable, and its five passes left -0.347 ns (TNS -2.05 ns). The
  stage took 48.5 minutes:

  .. code-block:: text

     repaired slow  setup wns -1.330 tns -7.036  hold worst slack 0.036
     repaired fast  setup worst slack 1.742      hold wns -0.347 tns -2.054
     shift    slow  hold wns -2.964 tns -31.865
     shift repaired slow  hold worst slack 0.164
     shift repaired fast  hold wns -0.171 tns -0.228
     decap cells 168781

  Detailed routing of this stage's database follows below.

What comes next, each with its reason above:

* Give the fetch-select logic of the code generator room on one side of
  each SRAM, or a route channel across the SRAM column, so that no net has
  sinks on both sides of a macro; or buffer those nets at placement with
  the detour counted.
* Repair setup after the tree with estimates that see the detours (global
  route once, then repair on its parasitics in bounded rounds), so that
  global route starts within the 0.6 ns the closing notes expect.

Detailed route
--------------

Route stage of commit 6f963ca on the grt database above, 8 threads, the
machine shared with other runs:

.. list-table::
   :header-rows: 1

   * - round
     - router violations by iteration
     - antenna nets after it
     - time
   * - first route
     - 25,440, 9,971, 8,203, 65, 0
     - 107
     - 75 min
   * - first diode round (decap out, diodes, decap in, reroute)
     - 3,332, 457, 344, 2, 0
     - 19
     - 35 min
   * - second diode round
     - 936, 146, 108, 0
     - 2
     - 40 min

Wire after the first route: 4.42 m on Metal2 to Metal5 (Metal2 1.61 m,
Metal3 1.93 m, Metal4 0.52 m, Metal5 0.37 m), 446,525 vias. Full pass 1
left 36 nets over the antenna ratio after one round at a margin of 30%;
with 50% and decap out before the diodes the first round leaves 19 and
the second 2. The stage took 3.0 hours (10,796 s) and ends with 0 router
violations and 4.42 m of signal wire.

Each diode round costs a full reroute here: taking out and putting back
168,000 decap cells touches every row, and the router's first pass then
walks the whole die again (15 to 20 minutes) before the repair passes.

Extraction
----------

The final stage on the database of the first diode round (19 antenna
nets; ``make final FINAL_FROM=route``, in a copy of the build with the
same stamps, started while the second round ran), the kit's extraction
rules, both corners:

.. code-block:: text

   extracted slow  setup wns -1.194 tns -12.775  hold wns 0.000 tns 0.000
   extracted slow  setup worst slack -1.194  hold worst slack 0.115
   extracted fast  setup worst slack 2.160  hold worst slack 0.024

   u_core.u_combiner.square_in[37]_reg/D   -1.19 (VIOLATED)
   u_core.u_combiner.square_in[58]_reg/D   -0.95 (VIOLATED)
   u_core.u_combiner.square_in[38]_reg/D   -0.93 (VIOLATED)
   u_core.u_code_gen.shadow_p[63]_reg/D    -0.90 (VIOLATED)
   u_core.u_code_gen.shadow_d[63]_reg/D    -0.88 (VIOLATED)
   recovery, worst: u_core.u_combiner.g_channel[1].data_pin[14]_reg/RESET_B  +0.09 (MET)

Full pass 1 read -4.218 ns here, and recovery -2.63 ns. With the
correlated values before routing, the extracted slack is 0.14 ns better
than the global-route figure (-1.330 ns). The two worst paths are the combiner's
squaring input (k2_scaled[34] through a 16x inverter to 40 gates of the
adder tree) and the code generator's fetch select, which still detours
round the SRAM.

Sign-off before the ECO
-----------------------

``signoff run`` (1.6d) on the final database of the first diode round
above, every check but drc and lvs (``--only``, 4 jobs, 98 minutes on a
loaded machine), and ``--only lvs`` on its GDS (own metal fill, 2,936 s).
Both ran from a copy of the repository, where lock has no locked folder
to compare and reads n/a.

.. list-table::
   :header-rows: 1

   * - class
     - full pass 1
     - full pass 2
   * - setup, slow corner, func and bist
     - -5.116 ns, 356 endpoints
     - -1.851 ns, 57 of 16,456 endpoints, 28.25 ns in all
   * - recovery, slow corner
     - -3.424 ns, 141 endpoints
     - -0.443 ns, 10 of 5,292 endpoints (dp_release to channel 1)
   * - hold, every mode and corner
     - met
     - met
   * - slew and capacitance, slow corner
     - 1,175 and 90
     - 135 and 5; worst 3.759 ns on k2_scaled[32] (limit 2.507)
   * - SRAM input slew, typical and fast
     - up to 0.85 ns at fast
     - A_DIN[11] of two code memories, 0.514 ns typical (0.476) and
       0.430 ns fast (0.38)
   * - clock slew, typical
     - 175.94 ps on 8 pins
     - 210.27 ps on 9 of 7,143 pins (pilot collar, channel 1)
   * - port budgets (sdc)
     - 25 of 31
     - 31 of 31, pin timing at the pads
   * - parasitics
     - one spare tie net in two parts
     - pass
   * - antenna
     - 36 nets
     - 19 nets, worst 404.80 on u_core.bist_bus[10] (this database;
       the route stage's second round leaves 2)
   * - power, IR
     - 78.3 mW; VDD 0.53%, VSS 0.43% at 68.0 mW without the pads
     - 78.8 mW; VDD 0.53% (6.35 mV), VSS 0.43% (5.19 mV) at 68.5 mW
       without the pads
   * - LVS
     - 23 of 23
     - 23 of 23
   * - routing (sign-off's checker)
     - 5 of 6; top_layer on the 48 port nets
     - 5 of 6; the same 48 port nets (tool row), 3,960 s
   * - bench, gatesim, coverage, mutants, equiv, rtl, structure,
       crossings, placement, macros, grid, corners, constrained,
       exceptions, goals
     - pass
     - pass

Sign-off's extraction reads the long nets heavier than the flow's
extraction with the kit's rules: -1.851 ns against -1.194 ns on the same
path group, and slews up to 3.76 ns where the flow saw 2.41 ns. The
worst setup path has two sg13g2_o21ai_1 (the kit's only size) each
driving about 0.16 pF of wire: 4.2 ns of the path. Sizing cannot mend
them; a buffer on each would.

The own checks on the same database (``make check-final``,
``check-layers-final``, ``check-floorplan-final``, ``check-scan-final``)
all pass: 1,000 spare gates in 100 groups (1.53% of 65,312 logic cells),
all tied, every site within 168 um of a group; 168,656 decap cells and no
row gap of four sites or more without decap outside the spare groups;
every signal wire on Metal1 to Metal5; die 3,160.08 um, core 2,419.2 um,
utilization 53.5% (macros and cells without fill or decap), 72 pads on
the plan's sides; all eight chains shift on the final netlist.

ECO on the extracted routes
---------------------------

The eco stage (commit ba72a9e) extracts the routed database in a session
of its own, reads that SPEF at both corners in a second session, routes
globally again, resizes and swaps pins for setup (no buffers), repairs
hold with at most three passes, legalizes only the new and changed cells,
takes the wires off every net on them, reroutes, and runs one diode
round if the new routes break an antenna rule. On pass 2's route
database (8 threads):

.. code-block:: text

   routed slow  setup wns -1.194 tns -12.726  hold worst slack 0.117
   routed fast  hold worst slack 0.024
   setup: 35 endpoints; 101 cells upsized, 62 pin swaps; -1.025 ns, 3 endpoints on the SPEF
   hold: 14 endpoints, 10 hold buffers, worst +0.057 ns
   160 cells new or changed, 423 nets rerouted; router 2,005, 756, 704, 1, 0 violations, 38 min
   antenna nets after the reroute 7 (worst 263.62 on Metal4), after the stage's diode round 1
   stage time 5,246 s

   final stage on that database, the flow's extraction:
   extracted slow  setup wns -1.132 tns -3.668  hold worst slack 0.169
   extracted fast  setup worst slack 2.260      hold worst slack 0.051

Sign-off on the final database of the ECO stage (after its diode round;
``make final gds views`` at commit a7a1254, ``signoff run --only
lock,slack,electrical,clocks,antenna,parasitics,corners,constrained,exceptions,sdc,placement``,
787 s):

.. code-block:: text

   setup/func/slow     -1.7026 ns, 30 of 16,456 endpoints miss, by 10.14 ns in all (before: -1.8506, 57, 28.25)
   recovery/func/slow  -0.4029 ns, 10 endpoints (before: -0.4429)
   hold                met, worst +0.043 ns (before: +0.015)
   slew/func/slow      116 pins over (before: 135); capacitance 5 (5)
   clock slew, typ     208.8 ps on 9 pins (210.27)
   antenna             1 net, net12219 on Metal3, ratio 226.62 (before: 19)
   lock, placement, parasitics, corners, constrained, exceptions, sdc: pass
   lvs (--only lvs on the GDS of the same commit, corrected fill): 23 of 23, 2,677 s

The own checks on the same final database pass: 1,000 spare gates (1.53%
of 65,322 logic cells), all tied, 168 um reach; 168,566 decap cells and
no row gap left; 65,237 signal nets on Metal1 to Metal5; die, pads,
macros and chains as planned, utilization 53.5%; all eight chains shift
on the final netlist.

Findings while building the stage, on full pass 1's final database:

* Extraction rewrites the wires it reads. Routed after it in the same
  session, the router stopped on 79 non-orthogonal wires (DRT-1010).
  Extraction now has its own session and writes the SPEF.
* Setup repair with buffers on these routes stops with RSZ-0074 (a global
  route that reaches one of three pins) on a report-port net, also with
  the pad nets and their cells under dont_touch and after a fresh global
  route. The stage sizes only; the long nets of the combiner keep their
  single sg13g2_o21ai_1 drivers.
* On full pass 1, sizing alone took the extracted design from -4.218 to
  -1.070 ns (473 cells upsized, 109 pin swaps).

Fill
----

Flow of commit 756f5bb, tried on full pass 1's sealed layout (its routing,
not this pass's). The kit's metal squares are replaced by lattices of
1 x 3 um rectangles and 1 um squares between the routing tracks.

.. list-table::
   :header-rows: 1

   * - layer
     - worst 800 um window, kit's squares (kit deck, full pass 1)
     - first own fill, 2 um and 1 um squares (kit deck)
     - lattice fill (own window figures)
     - share of the die, lattice fill
   * - Metal1
     - pass
     - pass
     - 40.0%
     - 45.2%
   * - Metal2
     - 14.4%
     - 17.6% (10 windows under 25%)
     - 25.3%
     - 44.1%
   * - Metal3
     - under 25% (10 windows)
     - 18.0% (5 windows)
     - 29.3%
     - 50.2%
   * - Metal4
     - under 25% (9 windows)
     - 23.8% (2 windows)
     - 35.9%
     - 55.0%
   * - Metal5
     - under 25% (13 windows)
     - pass
     - 35.7%
     - 49.1%

The own window figures come from a short KLayout script that sums shapes
over the deck's 800 um windows at a 400 um step; on the first own fill it
gave the deck's figures (17.6%, 17.7%, 18.0%). A spacing, width and
largest-size check on the fill inside one 300 um window found no fill
under 0.42 um from metal or fill, none under 1 um wide and none over 5 um.
The kit's density deck (its run_drc.py with --density_only, 41 minutes at
4 threads) then ran on the whole GDS of the gds stage of commit 756f5bb
from full pass 1's routed DEF, and passed with no violation: Activ 41.07%,
GatPoly 19.08%, Metal1 45.19%, Metal2 44.13%, Metal3 50.22%, Metal4 54.98%,
Metal5 49.07%, TopMetal1 35.74%, TopMetal2 37.15% of the die, and no 800 um
window under 25% or over 75%. The rest of the deck (the filler spacing
and width rules among them) and sign-off's drc check have not run on it. The fill gives 7.5 million
shapes and a GDS of 478 MB (142 MB before); the gds stage took 14.5
minutes.

Sign-off's drc check on that layout, from a copy of the repository with
full pass 1's final database and the GDS of the gds stage of commit
756f5bb (``--only drc``, 2 jobs, started before pass 2's GDS existed).
Deck parts that had ended when this was written:

.. list-table::
   :header-rows: 1

   * - part
     - markers
   * - density
     - 0 (was M2.j and MnFil.h on 44 windows with the kit's fill)
   * - front end, wells
     - 0
   * - back end
     - 35,260 metal2_filler_Offgrid, 25,492 metal3_filler_Offgrid;
       M1Fil.c 333, M3Fil.c 497, M4Fil.c 375, M5Fil.c 350; the kit's
       Pad.fR markers at the bond pads (960)
   * - extra
     - still running

Diagnosis: the rectangle lattices on Metal2 and Metal3 take phases of a
third of their 3.44 um pitch (1.147 and 2.293 um), off the kit's 5 nm
drawing grid. Every MnFil.c marker lies inside one of the four corner
cells of the pad ring, against their slanted metal. The fill script now
puts the phases on the 5 nm grid and keeps fill out of the corner cells.
Run on pass 2's sealed layout (996 s at 4 processes), it gives 7.37
million fill shapes, none off the 5 nm grid and none inside a corner cell
(a short KLayout grid check); that fill has not been through the deck
yet.


Sign-off drc on pass 2
----------------------

``signoff run --only drc`` (1.6d) on the GDS of the gds stage of commit
a7a1254 (pass 2 after the first ECO, fill on the 5 nm grid and out of the
corner cells), from a copy of the repository with that final database,
12,228 s with the deck's parts side by side on a shared machine:

.. code-block:: text

   gds/wires   pass  0 shapes of the database are missing from the GDS
   gds/cells   pass  0 cells differ between the GDS and the database
   deck        pass  ran 863 KLayout rules, density
   note: not counted: 960 markers inside black boxes, where a bond pad
         meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)

Every part of the deck reports 0 markers outside the kit's own pad cells:
density, front end, wells, back end and the six extra parts. The off-grid
fill and the MnFil.c markers of full pass 1 are gone. The check's only
failing item was the pending drc row itself, which is removed.
