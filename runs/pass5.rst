Full pass 5: fanout split in the tree stage, shared tie cells
=============================================================

One ``make signoff`` from an empty ``build/`` on a clean clone of commit
5e9c955, alone on the machine for its sign-off part, every stage at 12
threads:

::

   make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record

It ends in ``SIGNOFF PASS`` with every own check passing. This layout
is now the signed-off one; release 1.0 (tag v1.0) stays as it was.

Against full pass 4 (commit eab393c) it changes three things:

* the tree stage splits any clock buffer over Liberty's fanout limit of 8
  into a level of buffers of at most 8 loads (``split_clock_fanout`` in
  ``flow/backend.tcl``); the trim keeps the same split for what the ECO
  leaves;
* spare gates of a group within 20 um share a tie cell of at most 8
  inputs at their centre (``SPARE_TIE_SPAN``, ``SPARE_TIE_FANOUT``);
* constant loads of the logic in one 20 by 20 um square share the tie
  cell nearest their centre, 8 at most (``flow/ties.tcl``, ``TIE_SPAN``,
  ``TIE_FANOUT``). The floorplan's ``repair_tie_fanout`` gives each load
  a tie cell of its own.

Why: pass 4 failed on ``clkbuf_0_u_core.clk_spi_tree/X`` driving 16
against 8, and our utilization check read 54.1% against 53 +- 1. Of the
cell area, tie cells were the one class with no function to pay for it:
3,849 logic tie cells of one load each (0.48% of the core on pass 4's
settings, at the tree stage) and 1,000 spare tie cells (one a gate).

Trial before the run, on the same netlist through the tree stage (12
threads): 313 spare tie cells for 1,000 gates; 3,043 logic tie cells at
10 um squares, 53.17% at the tree stage against 53.27% with one tie cell
a load. Loads counted into squares of 15, 20 and 25 um would need 2,293,
1,718 and 1,333 tie cells; we took 20 um (tie nets of 40 um at most).

FLOW
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synth, floorplan, scan, pdn
     - 46, 6, 2, 3 s
     - same netlist and outline as release 1.0 and pass 4
   * - place
     - 632 s (a CI run beside it)
     - worst slack -0.416 ns, TNS -7.87 ns; 313 spare tie cells for 1,000
       gates (300 removed); logic tie cells 1,718 for 3,849 loads (2,131
       removed)
   * - cts
     - 85 s
     - 201 leaves placed on their registers (12 new), 28 registers moved
       off branch nets; **1 clock driver over the fanout limit split, 2
       buffers added**; repaired slow setup -0.540 ns (TNS -4.76), fast
       hold +0.050 ns
   * - grt
     - 2,613 s
     - overflow 0; after repair slow setup -1.120 ns (TNS -10.30), fast
       hold -0.282 ns; shift hold -3.037/-1.726 ns before repair, +0.203/
       -0.120 after it, +0.203/+0.050 ns (slow/fast) after 5 delay cells
   * - route
     - 1,263 s
     - 0 router violations, 119 antenna nets left to the ECO; 4.40 m of
       wire
   * - eco
     - 2,594 s
     - 900 slow drivers (223 resized, 677 buffered), 34 SRAM nets
       buffered, 29 hold buffers, 1,652 cells new or changed, 2,803 nets
       routed again with 0 violations, 0 register clock pins moved;
       antenna nets 215, **2** after two diode rounds at a 20% margin
   * - trim
     - 2,037 s
     - **0 clock drivers split**, 0 clock pins moved; 1 open net
       (``spare_24_tie108_net``), its tie cell moved to its loads; 10
       cells changed, 29 nets routed again with 0 violations; antenna
       nets 3, 0 after two rounds (1 larger gate)
   * - final
     - 41 s
     - flow's extraction: slow setup -0.045 ns, hold +0.220 ns; fast
       hold +0.051 ns
   * - gds, views
     - 210 s, 85 s
     - sealed, filled GDS; seven view sessions

The flow times with the kit's cell Liberty 0.1.4, which reads the fetch
select about 0.19 ns slower than sign-off's copy (runs/correlation.rst).

Open tie net. The extraction of the ECO's routes split one spare tie net,
7 inputs on three gates within 21 um, in two: in the SPEF the B pin of
``spare_24_3`` (nor2) hangs on a wire node that joins no other node of
the net, while its A pin, on the same net, does. Full pass 3's open tie
net also had two inputs of one gate on it. We first read it as the
router joining the second pin through the first pin's shape. The routed
database shows otherwise: B has its own access point, via and Metal2 wire
joined to the rest, and the split comes from the extraction's ordering of
the wire (runs/tie_open.rst). The trim's move mends it.

SIGN-OFF
--------

``signoff run`` took about 4,700 s, its drc check 4,625 s (checks run side by side). The whole
``make signoff`` took 240 min 29 s. Closing lines:

::

   PASS  electrical   28 of 28 items passed, 114 s
   PASS  slack        57 of 57 items passed, 188 s
   PASS  clocks       21 of 21 items passed, 206 s
   PASS  ir           2 of 2 items passed, 826 s
   PASS  routing      5 of 5 items passed, 1546 s
   PASS  lvs          23 of 23 items passed, 1899 s
   PASS  drc          3 of 3 items passed, 4625 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dalhart_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(lock, design, size, bench 17, structure, placement, crossings 16, equiv,
coverage, parasitics, antenna, corners, constrained, grid, sdc, exceptions,
macros, gatesim 24, mutants, power and rtl passed as well.)

Own checks after it:

::

   PASS spares: 1000 spare gates in 100 groups, 1.55% of 64646 logic cells, target 1.5%
   PASS spare-ties: every input of 1000 spare gates is on a tie cell
   PASS spare-reach: every sampled site within 170.47 um of a group
   PASS decap: 167922 decap cells, 62580 fill cells, no gap of 4 sites or more outside the spare groups
   PASS layers: 64561 routed signal nets, every wire on Metal1 to Metal5 (ports aside)
   PASS die: square, die 3160.08 um, core 2419.20 um
   PASS utilization: planned 53.3%, now 53.8% (macros and cells without fill or decap), target 53 +- 1.0
   PASS pads, macros, keepouts, layers, scan (7143 scan flops in 8 chains of 892 to 893), spares
   scan_shift: PASS (all eight chains on the final netlist)
   reset_xcheck: PASS (RTL and synthesized netlist)
   PASS grid-current: every strap and via within the kit's DC current limit

runs/signoff.csv holds this run's ``--record`` figures.

BY VIOLATION CLASS
------------------

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 (commit b53a159)
     - pass 4 (commit eab393c)
     - pass 5 (commit 5e9c955)
   * - setup, slow corner, func and bist
     - +0.207 ns
     - +0.261 ns
     - +0.165 ns (combiner ``pilot_pin[0]`` to ``sticky[2]``)
   * - recovery
     - +0.395 ns
     - +0.373 ns
     - +0.548 ns
   * - hold, every mode and corner
     - +0.067 ns
     - +0.039 ns (shift, fast)
     - +0.023 ns (shift, fast); func fast +0.064 ns
   * - slew, capacitance, fanout
     - 0 pins over
     - 1 pin over the fanout limit (16 of 8)
     - 0 pins over, 28 of 28 items
   * - clock drivers split after routing
     - no split in the flow
     - 1 (trim rerun only)
     - 0; the tree stage split 1
   * - clock slew, typical, 150 ps
     - 138.8 ps (5 pins moved by the trim)
     - 54.1 ps, no pin moved
     - 46.7 ps, 0 of 7,143 pins over, no pin moved
   * - antenna
     - 0 (2 to the trim)
     - 0 (6 to the trim)
     - 0 (119 after routing, 215 after the ECO, 2 left, 3 to the trim)
   * - tie nets extracted open
     - 0
     - 0
     - 1, a spare tie net of 7 inputs; the trim moved its tie cell
   * - DRC, with density
     - pass
     - pass
     - pass, 0 markers outside the kit's pad cells
   * - LVS
     - 23 of 23
     - 23 of 23
     - 23 of 23
   * - IR, static, against 1.6%
     - VDD 0.533%, VSS 0.434%
     - VDD 0.49%, VSS 0.413%
     - VDD 0.491% (5.90 mV), VSS 0.415% (4.98 mV)
   * - grid current, worst share
     - 57.0%
     - 38.2%
     - 38.1% (VSS Metal1 rail), Metal5 straps 16.9% at most
   * - power at the workload
     - 79.46 mW
     - 79.85 mW
     - 79.84 mW, 10.36 mW of it in the pads
   * - utilization, 53 +- 1%
     - 54.0%
     - 54.1%
     - 53.8%

PICTURES
--------

runs/layout_units.png (top of the README) and runs/final.png are this
layout's final database, by ``make image-units`` and ``make image-final``.

RELEASE RUN
-----------

The release run checked the same build at commit 9d52cd6 (5e9c955 with
these records, runs/signoff.csv and pictures), 47 min 0 s:

::

   signoff run signoff/dalhart_acq.toml --release --out build/signoff/release

   PASS  drc          3 of 3 items passed, 2816 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dalhart_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole run above had passed the kit's extra rules.
