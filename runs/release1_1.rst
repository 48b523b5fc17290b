Release 1.1 build
=================

Release 1.1 is full pass 5's design with the fixes of this record, timed
at sign-off with the kit's own cell Liberty (revision 0.1.4, the one the
flow repairs to). It was built from an empty ``build/`` on a clean clone,
every stage at 12 threads, with nothing else running on the machine:

::

   make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record

The build was made in two parts:

* at commit 69d11e5, synth through views from an empty ``build/``
  (136 min of flow stages). Sign-off failed its
  electrical check on one SRAM input (below), and we stopped it during
  its DRC and LVS runs;
* at commit 5fe4871, which changes only the trim stage, ``make signoff``
  again on the kept build: the stamps of synth through the ECO held, and
  make rebuilt trim, final, gds and views and ran the whole sign-off and
  our own checks.

The layout is that of commit 5fe4871. A clean rebuild of 5fe4871 from
an empty ``build/`` was not run. Note that two builds of the same inputs
at 12 threads did not agree to the digit at placement here (TNS -7.827
against pass 5's -7.867 ns), so a rebuild gives a close layout, not the
same one.

CHANGES AGAINST FULL PASS 5
---------------------------

* Sign-off names the kit's Liberty as each corner's ``lib``. Pass 5 read
  -0.045 ns of setup and -0.003 ns of shift hold on it
  (runs/correlation.rst).
* The trim sizes without pin swaps. A swap left the swapped pins on the
  other net's extracted network, so repair read pass 5's combiner path at
  +0.155 ns and the reroute gave -0.045 ns; sized alone the same repair
  reads +0.142 ns.
* Shift hold is repaired at global route to a 0.1 ns margin
  (``SHIFT_HOLD_MARGIN``): pass 5 lost 0.053 ns from there to sign-off.
* The global routes after timing repair and after the shift hold repair
  are full routes, and every route that stops congested writes its
  report and database first (runs/congestion.rst).
* The ECO runs up to three diode rounds (two before).
* The trim buffers an SRAM input over ``ECO_SRAM_SLEW`` beside the macro
  (commit 5fe4871, after the first part).

FLOW
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synth, floorplan, scan, pdn
     - 31, 3, 1, 2 s
     - same netlist and outline as pass 5
   * - place
     - 350 s
     - worst slack -0.416 ns, TNS -7.83 ns; 313 spare tie cells for 1,000
       gates, 1,718 logic tie cells for 3,849 loads
   * - cts
     - 82 s
     - 201 leaves on their registers, 28 registers moved off branch nets;
       1 clock driver split; repaired slow setup -0.531 ns (TNS -4.84),
       fast hold +0.050 ns
   * - grt
     - 2,201 s
     - first route: overflow 0 after 5 extra iterations; after repair
       and a full route: overflow 0 after 5, slow setup -0.882 ns (TNS
       -23.5), fast hold -0.399 ns; shift: 5 extra iterations, hold
       +0.267/+0.101 ns (slow/fast) after 243 delay cells
   * - route
     - 1,357 s
     - 0 violations, 107 antenna nets left to the ECO, 4.44 m of wire
   * - eco
     - 3,052 s
     - routed slow setup -2.983 ns; 918 slow drivers (221 resized, 697
       buffered), 43 SRAM nets buffered, 6 hold buffers, 1,700 cells new
       or changed, 2,893 nets routed again with 0 violations, 0 clock pins
       moved; antenna nets 185, 27, 6, **0** after three diode rounds
   * - trim (second part)
     - 1,354 s
     - routed slow setup -0.098 ns; 0 clock pins moved, 0 clock drivers
       split; 1 open tie net (``spare_24_tie108_net``, the net of
       runs/tie_open.rst) with its tie cell moved; **2 SRAM nets buffered
       at the macro**; 16 cells sized for setup; 16 cells new or changed,
       35 nets routed again with 0 violations; antenna nets 1 after its
       reroute, 0 after one round (a diode)
   * - final
     - 54 s
     - flow's extraction on the kit's Liberty: slow setup +0.112 ns, hold
       +0.222 ns; fast hold +0.054 ns
   * - gds, views
     - 215 s, 155 s
     - sealed, filled GDS; seven view sessions

In the first part the trim took 705 s and did not buffer SRAM inputs,
and the final stage read +0.099 ns.

FIRST PART'S SIGN-OFF
---------------------

The first part's sign-off passed every check that finished (slack 57 of
57, 25 others) except one:

::

   FAIL  electrical   25 of 28 items passed, 190 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_code_gen.g_mem[3].u_sram.u_macro/A_DIN[46] 0.6254 ns (at most 0.5952)

The net into ``A_DIN[46]`` came from the route stage at 0.255 pF, under
the ECO's bound, so the ECO's slew rule left it alone. One of the ECO's
diode rounds then put a diode on it near the macro and rerouted it at
0.362 pF. The ECO has no timing after its reroutes; the trim reads their
extraction, so the trim now moves SRAM inputs over ``ECO_SRAM_SLEW``
(0.45 ns) to a buffer beside the macro, as the ECO does before its
reroute. On the first part's extraction it takes this net and one other.

SIGN-OFF
--------

``signoff run`` of the second part took about 5,300 s, its drc check
4,787 s; the second part of ``make signoff`` took 112 min. Closing lines:

::

   PASS  electrical   28 of 28 items passed, 240 s
   PASS  slack        57 of 57 items passed, 245 s
   PASS  clocks       21 of 21 items passed, 308 s
   PASS  ir           2 of 2 items passed, 840 s
   PASS  routing      5 of 5 items passed, 1689 s
   PASS  lvs          23 of 23 items passed, 2078 s
   PASS  drc          3 of 3 items passed, 4787 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dalhart_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(lock, design, size, bench 17, structure, antenna, placement, equiv,
crossings 16, coverage, parasitics, grid, corners, macros, constrained,
sdc, exceptions, gatesim 24, mutants, power and rtl passed as well.)

Own checks after it:

::

   PASS spares: 1000 spare gates in 100 groups, 1.53% of 65179 logic cells, target 1.5%
   PASS spare-ties: every input of 1000 spare gates is on a tie cell
   PASS spare-reach: every sampled site within 170.47 um of a group
   PASS decap: 167366 decap cells, 62166 fill cells, no gap of 4 sites or more outside the spare groups
   PASS layers: 65094 routed signal nets, every wire on Metal1 to Metal5 (ports aside)
   PASS die: square, die 3160.08 um, core 2419.20 um
   PASS utilization: planned 53.3%, now 53.9% (macros and cells without fill or decap), target 53 +- 1.0
   PASS pads, macros, keepouts, layers, scan (7143 scan flops in 8 chains of 892 to 893), spares
   scan_shift: PASS (all eight chains on the final netlist)
   reset_xcheck: PASS (RTL and synthesized netlist)
   PASS grid-current: every strap and via within the kit's DC current limit

runs/signoff.csv holds this run's ``--record`` figures.

TIMING ON THE KIT'S LIBERTY
---------------------------

Worst slack of each check, every mode, from the command's path tables:

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - typical
     - fast
   * - setup, func and bist
     - +0.112 ns (combiner ``pilot_pin[6]`` to ``square_in[23]``)
     - +1.657 ns
     - +2.433 ns
   * - setup, shift
     - +14.751 ns
     - +18.671 ns
     - +20.734 ns
   * - recovery, func and bist
     - +0.475 ns
     - +2.930 ns
     - +3.311 ns
   * - removal, func and bist
     - +1.023 ns
     - +0.605 ns
     - +0.369 ns
   * - hold, func, bist and shift
     - +0.222 ns
     - +0.109 ns
     - +0.054 ns (pilot SRAM of channel 0, ``B_BIST_ADDR``)

BY VIOLATION CLASS
------------------

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 (commit b53a159)
     - pass 5 (commit 5e9c955)
     - release 1.1 (commit 5fe4871)
   * - cell Liberty at sign-off
     - 0.1.3
     - 0.1.3 (0.1.4: runs/correlation.rst)
     - 0.1.4, the kit's
   * - setup, slow corner, func and bist
     - +0.207 ns
     - +0.165 ns (-0.045 ns on 0.1.4)
     - +0.112 ns
   * - recovery
     - +0.395 ns
     - +0.548 ns (+0.472 ns on 0.1.4)
     - +0.475 ns
   * - hold, every mode and corner
     - +0.067 ns
     - +0.023 ns, shift fast (-0.003 ns on 0.1.4)
     - +0.054 ns, fast, every mode
   * - slew, capacitance, fanout
     - 0 pins over
     - 0 pins over
     - 0 pins over, 28 of 28 items (first part: 1 SRAM input)
   * - clock slew, typical, 150 ps
     - 138.8 ps (5 pins moved by the trim)
     - 46.7 ps, no pin moved
     - 47.2 ps, 0 of 7,143 pins over, no pin moved
   * - first global route, extra iterations
     - not recorded
     - 5
     - 5, and 5 in each full route after repair
   * - antenna nets after the ECO
     - 2
     - 2 (3 to the trim)
     - 0 (1 after the trim's own reroute, 0 after its round)
   * - tie nets extracted open
     - 0
     - 1
     - 1, the same net; the trim moved its tie cell
   * - cells the trim sized for setup
     - not recorded
     - 3, and 6 pin swaps
     - 16, no pin swap
   * - SRAM inputs buffered by the trim
     - 0
     - 0
     - 2 nets
   * - DRC, with density
     - pass
     - pass
     - pass, 0 markers outside the kit's pad cells
   * - LVS
     - 23 of 23
     - 23 of 23
     - 23 of 23
   * - routing
     - 0 opens of 66,479 nets
     - 0 opens of 64,611 nets
     - 0 opens of 65,144 nets, 0 shorts, 0 violations; 4.45 m
   * - IR, static, against 1.6%
     - VDD 0.533%, VSS 0.434%
     - VDD 0.491%, VSS 0.415%
     - VDD 0.497% (5.96 mV), VSS 0.420% (5.04 mV)
   * - grid current, worst share
     - 57.0%
     - 38.1%
     - 37.7% (VSS Metal1 rail)
   * - power at the workload
     - 79.46 mW
     - 79.84 mW
     - 80.88 mW, 10.36 mW of it in the pads
   * - utilization, 53 +- 1%
     - 54.0%
     - 53.8%
     - 53.9%

Classes the trim still touched: one open tie net (an extraction effect,
runs/tie_open.rst), two SRAM inputs over the ECO's slew bound, 16 cells
sized for setup (-0.098 to +0.112 ns), and one antenna net of its own
reroute. It moved no clock pin and split no clock driver.

RELEASE RUN
-----------

The release run checked the same build at commit 6961c50 (5fe4871 with
runs/signoff.csv and these records), 49 min 9 s:

::

   signoff run signoff/dalhart_acq.toml --release --out build/signoff/release

   PASS  drc          3 of 3 items passed, 2944 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dalhart_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole run above had passed the kit's extra rules (863 rules).

PICTURES
--------

runs/layout_units.png (top of the README) and runs/final.png are this
layout's final database, by ``make image-units`` and ``make image-final``.

CLEAN REBUILD
-------------

Release 1.1's flow was rebuilt in one run: ``make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record`` on a clean clone of commit ee7f939 (the flow of
5fe4871 with the release documents), ``build/`` empty, HOME empty. Other
runs shared the machine for part of it (revision B's ECO and sign-off, one
CI run), which changes run times only. It took 258 min 28 s:

::

   SIGNOFF PASS dalhart_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every own check passed (1,000 spare gates, 1.54% of 65,113, reach
170.47 um; decap 167,347, no gap; 65,028 nets on Metal1 to Metal5;
utilization 53.9%; scan shift on all 8 chains; four-state reset on RTL
and netlist; grid current within limits).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (two parts)
     - clean rebuild
   * - place, TNS
     - -7.827 ns
     - -7.815 ns
   * - first global route
     - 5 extra iterations, overflow 0
     - 5 extra iterations, overflow 0
   * - shift hold delay cells at global route
     - 243
     - 94
   * - ECO antenna nets after its diode rounds
     - 0
     - 1
   * - trim: open tie nets, SRAM nets buffered, cells changed, antennas
     - 1, 2, 16, 1
     - 1, 4, 13, 1
   * - setup, slow
     - +0.112 ns
     - +0.047 ns (code generator fetch select)
   * - recovery, slow
     - +0.475 ns
     - +0.217 ns
   * - hold, every mode and corner
     - +0.054 ns
     - +0.056 ns
   * - clock slew, typical
     - 47.2 ps
     - 51.2 ps
   * - IR drop, VDD
     - 0.497%
     - 0.496%
   * - power
     - 80.88 mW
     - 80.78 mW
   * - wire length
     - 4.448 m
     - 4.447 m

Stage times at 12 threads: place 488 s, cts 120, grt 3,200, route 1,658,
eco 2,984, trim 1,524, final 66, gds 283, views 165 s. The layout is
close to release 1.1's, not the same (placement is not repeatable to the
digit here), and its setup margin is smaller. Its ``--record`` figures
were not committed: runs/signoff.csv keeps release 1.1's, so the release
build stays the recorded one.

SECOND CLEAN REBUILD
--------------------

Release 1.1's flow was built again from an empty ``build/`` on a clean
clone of commit 1da69a7 (release 1.1's flow, release 1.2's documents),
``make final NUM_CORES=12`` with nothing else on the machine but one CI
run for its first 11 minutes, then ``make gds``. Synth through final
took 95 min; stage times: place 500 s, cts 49, grt 971, route 815, eco
2,006, trim 1,451, final 27 s. Revision B was then built and signed off
on it (runs/revb.rst, Routing rounds); revision A's own sign-off was not
run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - first clean rebuild
     - second clean rebuild
   * - place, TNS
     - -7.827 ns
     - -7.815 ns
     - -7.769 ns
   * - first global route
     - 5 extra iterations
     - 5 extra iterations
     - 5 extra iterations, overflow 0 (12.73% used)
   * - slow setup after the grt stage's repair
     - -0.882 ns
     - not read
     - -1.094 ns (TNS -12.9 ns)
   * - shift hold delay cells at global route
     - 243
     - 94
     - 59 (593 hold buffers before them)
   * - ECO antenna nets after its diode rounds
     - 0
     - 1
     - 3
   * - trim: open tie nets, SRAM nets buffered, cells sized, antennas
     - 1, 2, 16, 1
     - 1, 4, 13, 1
     - **0**, 3, 3, 4 (0 after its diode round)
   * - setup, slow (flow's final stage)
     - +0.112 ns
     - +0.047 ns
     - **-0.114 ns**
   * - wire length after routing
     - 4.448 m
     - 4.447 m
     - 4.446 m

At sign-off (run on revision B of this build, whose ECO leaves the path
alone) three items miss:

* setup, func and bist, slow: -0.114 ns from
  ``u_rpt_port.rpt_data[5]_reg/Q`` to the scan input (SCD) of
  ``g_channel[0].u_pilot_collar.dout_q[24]_reg``;
* hold, shift, fast: -0.009 ns from ``u_rpt_port.rpt_data[15]_reg/Q``
  to the scan input of ``g_channel[0].u_data_collar.dout_q[25]_reg``.

Both are scan hops from the report port's registers, which launch on
the falling edge of ``clk_core``, into channel 0's collars. The setup path has half a period: the flop drives two
``buf_16`` of the report pad tree (0.243 and 0.176 pF), and the scan
load hangs at the end of it through a shift hold buffer. The trim sized
three cells, and the path stayed. In func and bist ``scan_en`` is 0 and
the scan input is not selected, but the path is timed, as it must be
without an exception. So the flow does not yet rebuild to a signed-off
layout every time: three rebuilds gave +0.112, +0.047 and -0.114 ns.
The fix belongs in the flow before routing (the scan hop taken from the
flop ahead of the pad tree, or the chain order keeping the report
registers next to their own scan neighbours); neither is made.
