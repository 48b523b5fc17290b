Release 1.0 build
=================

The release layout was built from an empty ``build/`` by one ``make
signoff`` on a clean clone, with every stage at 12 threads:

::

   make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record

The clone was made at commit 40eab63. When the route stage had finished
and the ECO had just started, make was stopped and started again on commit
b53a159, which adds the per-mode SDC and per-corner SPEF views, the grid
current check, the SRAM fault bench and documents. No input of the stages
up to the route changes between the two commits, so their stamps held and
make went on with the ECO from its start. The layout is therefore that of
commit b53a159 built from empty, and it is the release layout. Nothing
else ran on the machine during the sign-off part of the run. A trial
build with the next-pass settings ran at 3 threads beside the ECO and trim
(run record, next-pass settings at global route).

FLOW
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synth, floorplan, scan, pdn
     - 27, 2, 1, 2 s
     - same netlist and outline as pass 3
   * - place
     - 515 s
     - worst slack -0.310 ns, TNS -4.48 ns (pass 3: -0.310, -4.51)
   * - cts
     - 72 s
     - repaired slow setup -0.718 ns, hold +0.115 ns; fast hold +0.047 ns
   * - grt
     - 821 s
     - overflow 0; after repair slow setup -0.907 ns (TNS -12.65), fast
       hold -0.279 ns, shift hold +0.203 ns slow and -0.162 ns fast
   * - route
     - 1,308 s
     - 0 router violations, 92 antenna nets left to the ECO
   * - eco
     - 2,200 s
     - 904 slow drivers (228 resized, 676 buffered), 21 SRAM nets
       buffered, 1,652 cells new or changed, 2,859 nets routed again with
       0 violations, 5 register clock pins moved, antenna nets 190, 2
       after two diode rounds
   * - trim
     - 2,550 s
     - no open net, 5 register clock pins moved to a shorter leaf, 14
       cells new or changed, 50 nets routed again with 0 violations,
       antenna nets 2, 0 after diodes; 4.44 m of wire, 453,673 vias
   * - final
     - 47 s
     - flow's extraction: slow setup +0.026 ns, hold +0.229 ns; fast
       hold +0.052 ns
   * - gds, views
     - 199 s, 118 s
     - sealed, filled GDS; seven view sessions

The trim stage touched two classes this time, clock pins (5) and
antennas (2 nets, diodes). No tie net extracted open, so no tie cell
moved.

The final stage times with the kit's cell Liberty, which reads the code
generator's fetch select (``shadow_p[63]``) about 0.18 ns slower than
sign-off does (run record, flow and sign-off timing). It meets setup here
by 0.026 ns, where pass 3 read -0.113 ns.

SIGN-OFF
--------

Of the 9,482 s that make ran after the restart, ``signoff run`` took
about 4,250 s (its drc check 4,240 s, beside the others) and the own
checks after it about 120 s. Its closing lines:

::

   PASS  routing      5 of 5 items passed, 1311 s
   PASS  lvs          23 of 23 items passed, 1416 s
   PASS  drc          3 of 3 items passed, 4240 s
           note: not counted: 960 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dalhart_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check that ``make signoff`` runs after it passed:

::

   PASS spares: 1000 spare gates in 100 groups, 1.50% of 66514 logic cells, target 1.5%
   PASS decap: 166936 decap cells, 62626 fill cells, no gap of 4 sites or more outside the spare groups
   PASS layers: 66429 routed signal nets, every wire on Metal1 to Metal5 (ports aside)
   PASS utilization: planned 53.3%, now 54.0% (macros and cells without fill or decap), target 53 +- 1.0
   PASS scan: 7143 scan flops in 8 chains of 892 to 893
   scan_shift: PASS
   reset_xcheck: PASS   (RTL and synthesized netlist)
   PASS grid-current: every strap and via within the kit's DC current limit

The run was made with ``--record``, so the record check wrote the
figures to runs/signoff.csv instead of comparing them, and the release
run below compares against that file.

BY VIOLATION CLASS
------------------

.. list-table::
   :header-rows: 1

   * - class
     - pass 3 (commit 965b0fe, four partial runs)
     - release 1.0 (commit b53a159, one whole run)
   * - setup, slow corner, func and bist
     - +0.071 ns (``shadow_p[63]``)
     - +0.207 ns (``shadow_p[63]``)
   * - recovery
     - +0.390 ns
     - +0.395 ns (``square_in[56]``)
   * - hold, every mode and corner
     - +0.071 ns
     - +0.067 ns (fast, channel 0 pilot SRAM)
   * - slew and capacitance
     - 0 pins over, 28 items
     - 0 pins over, 28 items
   * - clock slew, typical, 150 ps
     - 138.7 ps, 0 pins over
     - 138.8 ps, 0 of 7,143 pins over (5 pins moved by the trim)
   * - antenna
     - 0 nets
     - 0 nets (92 after routing, 190 after the ECO's reroute, 2 after
       its diodes, 0 after the trim)
   * - DRC, with density
     - 0 markers outside the kit's pad cells
     - 0 markers outside the kit's pad cells, 863 rules
   * - LVS
     - 23 of 23 items
     - 23 of 23 items
   * - routing
     - open, the top-layer item (tool row)
     - 5 of 5 items; 0 opens of 66,479 nets, 0 shorts
   * - parasitics
     - every loaded net whole
     - every loaded net whole, 66,429 at each corner
   * - IR, static, against 1.6%
     - VDD 0.53%, VSS 0.43%
     - VDD 0.533% (6.39 mV), VSS 0.434% (5.21 mV)
   * - power at the workload
     - 79.41 mW
     - 79.46 mW, 10.18 mW of it in the pads
   * - wire, vias
     - 4.44 m, 453,951
     - 4.44 m, 453,673

Not run on this layout: the next-pass settings (Metal5 straps across the
logic, refined clock leaves, spare ties of four), which were judged at
global route only, and a gate-level run of the SRAM fault bench.

RELEASE RUN
-----------

The release run checked the same build at the release commit d32acc0,
which adds runs/signoff.csv and the layout pictures to b53a159, alone on
the machine (2,486 s):

::

   signoff run signoff/dalhart_acq.toml --release --out build/signoff/release

   PASS  lvs          23 of 23 items passed, 1506 s
   PASS  drc          3 of 3 items passed, 2477 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dalhart_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release the coverage and mutant checks count the design's own bench
alone (lines 99.2%, branches 98.5%, mutants 86.7% and 80%), all above
their bars.
