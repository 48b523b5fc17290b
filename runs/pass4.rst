Full pass 4: Metal5 grid and refined clock tree
===============================================

One ``make signoff`` from an empty ``build/`` on a clean clone of commit
eab393c, the first whole build with the Metal5 straps across the logic
(``flow/pdn_m5.tcl``), the refined clock leaves and paired gates, spare
ties of four and the shift-mode delay cells, alone on the machine, every
stage at 12 threads:

::

   make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record

It ends in ``SIGNOFF FAIL`` on one check, electrical (fanout of one clock
buffer), and our utilization check misses by 0.1 point. Every other check
of ``signoff`` and every other own check passes. Release 1.0 stays the
signed-off layout.

FLOW
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synth, floorplan, scan, pdn
     - 28, 3, 1, 2 s
     - same netlist and outline as release 1.0; Metal5 straps in the rows
   * - place
     - 385 s
     - worst slack -0.416 ns, TNS -7.83 ns (release 1.0: -0.310, -4.48);
       1,000 spare tie cells of at most 4 inputs, 300 shared ones removed
   * - cts
     - 94 s
     - 201 leaves placed on their registers (12 new), 28 registers moved
       off branch nets; repaired slow setup -0.490 ns (TNS -4.42), hold
       +0.087 ns; fast hold +0.050 ns
   * - grt
     - 2,111 s
     - overflow 0; after repair slow setup -0.820 ns (TNS -6.33), fast
       hold -0.274 ns; shift hold -3.038/-1.723 ns before repair,
       -0.630/-0.721 after it, +0.203/+0.050 ns (slow/fast) after 21
       delay cells in 4 rounds
   * - route
     - 1,483 s
     - 0 router violations, 112 antenna nets left to the ECO; 4.44 m of wire
   * - eco
     - 2,623 s
     - 903 slow drivers (220 resized, 683 buffered), 24 SRAM nets
       buffered, 31 hold buffers, 1,654 cells new or changed, 2,822 nets
       routed again with 0 violations, **0 register clock pins moved**,
       antenna nets 217, 5 after two diode rounds at a 20% margin
   * - trim
     - 2,190 s
     - no open net, **0 clock pins moved, 0 tie cells moved**, 3 cells
       changed, 8 nets routed again with 0 violations, antenna nets 6, 0
       after two rounds (3 larger gates)
   * - final
     - 47 s
     - flow's extraction: slow setup +0.067 ns, hold +0.219 ns; fast hold
       +0.054 ns
   * - gds, views
     - 221 s, 133 s
     - sealed, filled GDS; seven view sessions

On the route stage's database our own extraction (``make clock-leaves
CLOCK_EXTRACT=1``) reads, at typical, register clock pins p50 32.2 ps and
at most 60.4 ps, clock gate pins at most 42.6 ps, none over 120 ps;
registers lie p50 19.4 um and p99 52.6 um from their leaf.

SIGN-OFF
--------

``signoff run`` took about 6,000 s, its drc check 4,658 s. Closing lines:

::

   FAIL  electrical   19 of 28 items passed, 201 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_core.clk_spi_tree/X 16 (at most 8)
           (the same pin in every mode and corner, 9 items)
   PASS  routing      5 of 5 items passed, 1463 s
   PASS  lvs          23 of 23 items passed, 1843 s
   PASS  drc          3 of 3 items passed, 4658 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF FAIL dalhart_acq (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Own checks after it:

::

   PASS spares: 1000 spare gates in 100 groups, 1.48% of 67384 logic cells, target 1.5%
   PASS spare-ties, spare-reach (170.43 um), decap (165706 cells, no gap)
   PASS layers: 67299 routed signal nets, every wire on Metal1 to Metal5 (ports aside)
   FAIL utilization: planned 53.3%, now 54.1% (macros and cells without fill or decap), target 53 +- 1.0
   PASS die, pads, macros, keepouts, layers, scan (8 chains of 892 to 893), spares
   scan_shift: PASS (all eight chains on the final netlist)
   reset_xcheck: PASS (RTL and synthesized netlist)
   PASS grid-current: every strap and via within the kit's DC current limit

The ``--record`` figures went to the clone's copy of runs/signoff.csv;
the committed file stays release 1.0's, since this layout is not signed
off.

CAUSES
------

* Fanout: the tree builder's H-tree for ``clk_spi`` (103 sinks in a
  region of 300 by 170 um) put no buffer on its three upper levels, whose
  segments are short, so the root drives the sixteen level-four buffers
  (``Path depth 2 - 2`` in the tree log). Liberty's limit is 8. The cause
  is in the tree stage; the tree stage's own leaf refinement does not
  look at the levels above the leaves.
* Utilization: 700 more tie cells (one set for each spare gate, against
  300 shared), 21 shift delay cells and the larger leaf count add 0.1
  point over release 1.0's 54.0%, where the band ends.

FANOUT FIX, PARTIAL RUN
-----------------------

The trim stage now gives a clock buffer over the fanout limit a level of
its own buffers, one to each group of at most 8 loads split by position,
so every load keeps the same depth; diodes stay on the net. On the same
clone, pulled to commit a8be0e6, ``make final NUM_CORES=10`` ran the trim
and final again from the ECO database (trim 2,550 s beside a CI run,
final 54 s):

::

   clock drivers split 1, clock buffers added 2
   cells new or changed 21, nets routed again 27, detailed route violations 0
   antenna nets after routing 6, after 2 rounds (3 larger gates) 0
   extracted slow  setup worst slack 0.067  hold worst slack 0.220
   extracted fast  setup worst slack 2.436  hold worst slack 0.054

Then three checks alone, with their own output folder:

::

   signoff run signoff/dalhart_acq.toml --only electrical,slack,clocks --out build/signoff/fanout

   PASS  slack        57 of 57 items passed, 80 s
   PASS  electrical   28 of 28 items passed, 80 s
   PASS  clocks       21 of 21 items passed, 142 s
   SIGNOFF PARTIAL dalhart_acq (not signed off): 3 passed; not run: ...

Setup +0.261 ns, hold +0.061 ns (shift, fast), clock slew 54.1 ps, worst
fanout 6 of 8. The gds, views, the other sign-off checks (DRC, LVS,
routing, antenna, IR among them) and the own checks were not run on this
layout, so it is not signed off. The place for the split is the tree
stage, which needs the whole backend again. The utilization miss is not
addressed.

BY VIOLATION CLASS
------------------

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 (commit b53a159)
     - pass 4 (commit eab393c)
   * - setup, slow corner, func and bist
     - +0.207 ns (``shadow_p[63]``)
     - +0.261 ns (``shadow_p[63]``)
   * - recovery
     - +0.395 ns
     - +0.373 ns
   * - hold, every mode and corner
     - +0.067 ns
     - +0.039 ns (shift, fast, ``frame_ready_reg``); func fast +0.066 ns
   * - slew, capacitance, fanout
     - 0 pins over, 28 items
     - 1 pin over the fanout limit (16 of 8), 19 of 28 items
   * - clock slew, typical, 150 ps
     - 138.8 ps (5 pins moved by the trim)
     - 54.1 ps, 0 of 7,143 pins over, no pin moved after routing
   * - antenna
     - 0 (92 after routing, 190 after the ECO, 2 to the trim)
     - 0 (112 after routing, 217 after the ECO, 5 left, 6 to the trim)
   * - tie nets extracted open
     - 0
     - 0, no tie cell moved
   * - DRC, with density
     - pass, 0 markers outside the kit's pad cells
     - pass, 0 markers outside the kit's pad cells
   * - LVS
     - 23 of 23 items
     - 23 of 23 items
   * - IR, static, against 1.6%
     - VDD 0.533%, VSS 0.434%
     - VDD 0.49% (5.88 mV), VSS 0.413% (4.96 mV)
   * - grid current, worst share
     - 57.0% (VSS Metal1 rail)
     - 38.2% (VSS Metal1 rail), Metal5 straps 16.9% at most
   * - power at the workload
     - 79.46 mW
     - 79.85 mW, 10.36 mW of it in the pads
   * - utilization, 53 +- 1%
     - 54.0%
     - 54.1%, over by 0.1 point

PICTURE
-------

runs/pass4_units.png is this layout's final database by ``make
image-units``: the Metal5 straps now run across the logic rows as well as
over the SRAMs.
