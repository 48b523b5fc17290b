Revision B ECO
==============

Revision B is a metal-only change of release 1.1 (revision A). It changes
two reset values and nothing else: ``ID`` reads 0xDA1D (0xDA1C) and
``SMP_THRESH`` resets to 3 (4). Release 1.1's RTL, bench, model and flow
stay as they are. The patches in eco/revb apply to a copy, which is
synthesized again as the reference for equivalence, and flow/revb_eco.tcl
rewires spare gates in release 1.1's final database (flow/revb.mk).

The build used release 1.1's own database, the kept build of its release
run (runs/release1_1.rst), at 4 threads:

::

   make signoff-revb NUM_CORES=4 SIGNOFF_FLAGS=--record

The stamps of revision A's stages held, so make built only revision B's
sources, synthesis, ECO, final, gds and views, and ran its sign-off and
our own checks.

THE PATCH
---------

The patch was written by hand from the resynthesized netlist and the
database, and sign-off's equivalence proves it against the resynthesized
netlist and its RTL check against revision B's RTL.

* ``SMP_THRESH`` bits 0 and 1 become stored inverted and bit 2 (stored
  inverted in revision A) plain. Each bit gets a spare inverter between
  its D logic and D, and one between Q (behind the flop's output buffer
  for bits 0 and 1) and its functional loads. The scan load stays on the
  stored value, so the chain keeps its polarity and its hold timing.
  Resynthesis of revision B stores the same bits inverted.
* ``ID`` bit 0: the NAND that takes bit 0 of the global read value into
  ``rd_data[0]`` gets ``value | (rd_addr[3:0] == 0)``, from two NOR2 on
  the offset bits, an AOI21 and an inverter. The value is 0 at offset 0
  in revision A, so the OR changes only the ID read. On release 1.3's
  synthesis the value is the output of the NAND4 ``_77009_`` and the
  ECO takes its one load as that NAND (``_77010_``); release 1.1's was
  ``_76548_``.

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - place (um)
     - use
   * - spare_25_4
     - sg13g2_inv_4
     - 980.16, 1706.67
     - ``SMP_THRESH[0]``, ahead of D
   * - spare_25_1
     - sg13g2_nand2_2, inputs joined
     - 969.60, 1702.89
     - ``SMP_THRESH[0]``, to its loads
   * - spare_25_0
     - sg13g2_nand2_2, inputs joined
     - 973.44, 1706.67
     - ``SMP_THRESH[1]``, ahead of D
   * - spare_15_0
     - sg13g2_nand2_2, inputs joined
     - 727.68, 1702.89
     - ``SMP_THRESH[1]``, to its loads
   * - spare_15_1
     - sg13g2_nand2_2, inputs joined
     - 724.80, 1702.89
     - ``SMP_THRESH[2]``, ahead of D
   * - spare_25_3
     - sg13g2_nor2_2, inputs joined
     - 976.32, 1710.45
     - ``SMP_THRESH[2]``, to its loads
   * - spare_35_2
     - sg13g2_nor2_2
     - 1212.48, 1699.11
     - ``rd_addr[1:0] == 0``
   * - spare_35_3
     - sg13g2_nor2_2
     - 1227.84, 1702.89
     - ``rd_addr[3:2] == 0``
   * - spare_35_7
     - sg13g2_a21oi_2
     - 1224.48, 1702.89
     - ID bit 0, value OR offset 0, inverted
   * - spare_35_4
     - sg13g2_inv_4
     - 1215.36, 1695.33
     - ID bit 0, into ``rd_data[0]``

The ``SMP_THRESH`` flops stand at about 860 um, 1,700 um, between spare
groups 15 and 25, each some 120 um away. Of the ten gates, one spare tie
net lost all its loads; the net goes and its tie cell stays in place,
unconnected. Spares left: 990 gates, 1.52% of the cells.

ROUTES
------

The ECO destroys the wires of the 26 nets whose pins change and routes
them alone, in a session where the other 65,078 nets are held as special
wires (flow/revb_wires.py). No other wire moved.

* 10 new nets, 11 nets of revision A's logic (the three D nets, the
  ``SMP_THRESH`` load nets, ``rd_addr[3:0]`` and the read value), and 5
  spare tie nets.
* 6,489 um of wire, 1,274 um on Metal2 and 5,215 um on Metal3, and 367
  vias (103 Via1, 264 Via2); 0 violations after the router's iterations,
  189 s for the whole ECO stage. The 16 nets of revision A had 3,690 um.
* Four rerouted nets (``rd_addr[1]``, ``rd_addr[3]``, ``smp_thresh[0]``
  and ``smp_thresh[1]``) lose their Metal4 and Metal5 segments, 4 Via3
  and 3 Via4.

The first try used spare_15_4 for ``SMP_THRESH[1]``. Its output lies
under a Metal2 wire of ``rd_data[4]``, which the router may not move, and
the route ended with two Metal2 spacing violations there
(``REVB_SPARE_EXCLUDE`` now leaves it out). A second try opened Metal1 to
wires and was stopped with 39 violations after 20 iterations, against
none on Metal2 and Metal3.

SIGN-OFF
--------

The whole run took 84 min 32 s after the views:

::

   SIGNOFF PASS dalhart_acq-revb: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=26

* frozen: 11 of 11 items against release 1.1's final database (ports,
  placement, base layers, clock tree, pins, pin order, outline, and no
  change on TopVia1, TopMetal1, TopVia2 and TopMetal2).
* equiv against the resynthesized netlist and rtl against revision B's
  RTL: every output, all 7,153 and 7,289 registers' next states, clocks,
  resets and 4,200 macro inputs proved.
* bench 17 of 17 on the RTL, gatesim 24 of 24 on the synthesized and
  final netlists, coverage and mutants as release 1.1 (the same draw).
* Our own checks on revision B: 990 free spare gates (10 in use) in 100
  groups, 1.52% of 65,179 cells, every free input tied, reach 170.47 um;
  decap 167,366 cells and no gap; 65,104 routed nets on Metal1 to Metal5;
  outline, utilization 53.9%, pads, macros, keep-outs, chains; scan shift
  through all 8 chains of revision B's final netlist; four-state reset on
  revision B's RTL and synthesized netlist; grid current within the kit's
  limits.

The first whole run failed ``frozen`` on Metal1 to Metal5, since the
configuration listed the layers that change where ``layers`` wants those
that must not; it was stopped and started again with TopVia1 to TopMetal2
listed.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - revision B
   * - setup, slow, func and bist
     - +0.112233 ns
     - +0.112227 ns
   * - recovery, slow
     - +0.475 ns
     - +0.480 ns
   * - hold, every mode and corner
     - +0.053668 ns
     - +0.053668 ns
   * - slew, capacitance, fanout
     - 28 of 28
     - 28 of 28
   * - clock slew, typical
     - 47.2 ps
     - 47.2 ps
   * - antenna
     - 0 nets
     - 0 nets
   * - routing: opens, shorts, rules
     - 0 of 65,144 nets
     - 0 of 65,154 nets
   * - wire length
     - 4.4480 m
     - 4.4509 m
   * - DRC, LVS
     - pass, 23 of 23
     - pass, 23 of 23
   * - IR drop, VDD / VSS
     - 0.497% / 0.420%
     - 0.497% / 0.420%
   * - power
     - 80.883 mW
     - 80.885 mW
   * - cells added, removed, resized, moved
     - none (revision A)
     - 0, 0, 0, 0; 26 nets rerouted

RELEASE RUN
-----------

``signoff run signoff/dalhart_acq_revb.toml --release --out
build/signoff/release_revb`` on the same build, alone on the machine, at
commit 93a8031 (only documents changed after cf9a8ed), 43 min 46 s:

::

   PASS  frozen       11 of 11 items passed, 297 s
   PASS  rtl          6 of 6 items passed, 960 s
   PASS  routing      5 of 5 items passed, 1442 s
   PASS  lvs          23 of 23 items passed, 1732 s
   PASS  drc          3 of 3 items passed, 2613 s
   PASS  goals        16 of 16 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dalhart_acq-revb: 31 passed; not applicable: rebuilt, levels, faults

Two earlier tries at cf9a8ed were killed by the out-of-memory handler in
the routing check (a Python process of 13 to 15 GB), each beside another
sign-off run; lock through rtl had passed in both.

MASKS
-----

scripts/mask_diff.py compares the top cell of release 1.1's GDS with
revision B's, shape by shape and instance by instance:

::

   $PYTHON_EXE scripts/mask_diff.py build/dalhart_acq/final/final.gds build/dalhart_acq_revb/final/final.gds

.. list-table::
   :header-rows: 1

   * - layer
     - change
   * - Metal1, Via1
     - 22 Via1 removed, 31 added (their Metal1 pads with them)
   * - Metal2, Via2
     - 122 wires removed, 335 added; 68 Via2 removed, 371 added
   * - Metal3
     - 75 wires removed, 375 added
   * - Metal4, Via3
     - 14 wires and 14 Via3 removed
   * - Metal5, Via4
     - 11 wires and 12 Via4 removed
   * - metal fill, Metal2 to Metal5
     - 988 fill cells removed, 973 added, where the wires changed
   * - TopMetal1, TopMetal2, TopVia1, TopVia2, their fill
     - none
   * - Activ, GatPoly, Cont and the cells
     - none; no instance of a cell moved

So revision B needs new masks for Metal1 to Metal5 and Via1 to Via4; the
base layers and the TopMetal layers stay. Keeping the routes of the nets
that only gain a load (``rd_addr``) would spare Metal4, Metal5, Via3 and
Via4 for two of the four nets; the ECO reroutes every changed net whole,
so it does not.

ON A REBUILT DATABASE
---------------------

The same ECO was run on the database of the clean rebuild of release
1.1's flow (commit ee7f939, runs/release1_1.rst, Clean rebuild), at
commit cf9a8ed with ``make signoff-revb NUM_CORES=4``. The synthesized
names and the spare groups are the same there, so the script picked the
same ten gates, but the route ended with two Metal2 spacing violations
against held wires that the rebuild routed elsewhere:

::

   violation type: Metal Spacing
           srcs: net:net14730 net:spare_25_tie108_net
   violation type: Metal Spacing
           srcs: net:_00001_ net:u_core.rd_addr\[0\]

so the stage stopped, as it must. A metal-only ECO is written for one
database, and revision B's is release 1.1's. On another database the
spares to leave out (``REVB_SPARE_EXCLUDE``) or the held neighbours to
route again would have to be chosen anew; the ECO of that commit did not
release a blocking neighbour by itself. The routing rounds below do.

ROUTING ROUNDS
--------------

Since release 1.2 the ECO keeps what it can of the changed nets' old
wires and routes in rounds (doc/plan.rst, Metal-only changes):

* a changed net keeps the part of its old wire that joins the pins it
  keeps, cut back from the pins it loses; only its new pins are routed,
  to that part;
* after a round with violations, a kept net in a violation is routed
  whole next, or else the held signal nets in the violation are released
  and routed whole; a kept part that its new routes meet off a node is
  routed whole next; at most four rounds (``REVB_ROUTE_ROUNDS``).

We ran it on the database of a second clean rebuild of release 1.1's
flow (below), in one clone with ``build/`` empty: ``make final
NUM_CORES=12`` at commit 1da69a7, then ``make signoff-revb
NUM_CORES=12`` with the ECO of commit 53b6c49 (its flow/revb files in
place of 1da69a7's). The ECO picked the same ten
spare gates as on release 1.1.

.. list-table::
   :header-rows: 1

   * - round
     - nets left to route (with a kept part, whole by request)
     - result
   * - 1
     - 26 (10, 0)
     - 4 violations: a kept tie net against a routed one, and three
       against held wires; ``spare_15_tie101_net`` whole next,
       ``net12435`` and ``cfg_code_phase[14]`` released
   * - 2
     - 29 (9, 3)
     - 0 violations; the new routes of ``rd_addr[3]`` and
       ``smp_thresh[1]`` meet their kept parts off a node, so both whole
       next
   * - 3
     - 29 (7, 5)
     - 1 violation against the held ``rd_addr[2]``, released
   * - 4
     - 30 (7, 6)
     - 0 violations; 29 nets joined into the database, 7 with part of
       their old wire
   * - the stage
     - 844 s at 12 threads
     - ECO, four rounds and the join

The sign-off of that build, ``make signoff-revb NUM_CORES=12`` alone on
the machine, took about 50 min after the views (its drc 2,994 s), and
our own checks about 15 min after it:

::

   FAIL  slack        54 of 57 items passed, 130 s
           fail setup/func/slow_1p08V_125C: -0.11449 ns (at least 0), u_core.u_rpt_port.rpt_data[5]_reg/Q to u_core.u_combiner.g_channel[0].u_pilot_collar.dout_q[24]_reg/SCD; 1 of 16453 endpoints miss, by 0.1145 ns in all
           fail setup/bist/slow_1p08V_125C: -0.11449 ns (at least 0), (the same path)
           fail hold/shift/fast_1p32V_m40C: -0.008924 ns (at least 0), u_core.u_rpt_port.rpt_data[15]_reg/Q to u_core.u_combiner.g_channel[0].u_data_collar.dout_q[25]_reg/SCD; 1 of 16436 endpoints miss, by 0.008924 ns in all
   PASS  frozen       11 of 11 items passed, 195 s
   PASS  routing      5 of 5 items passed, 986 s
   PASS  lvs          23 of 23 items passed, 1159 s
   PASS  drc          3 of 3 items passed, 2994 s
   FAIL  record       16 of 18 items passed, 0 s
           fail excepted_endpoints: 1186, recorded as 1206 (within 0.02)
           fail setup_slack_ns: -0.11449, recorded as 0.11223 (within 0.17)
   SIGNOFF FAIL dalhart_acq-revb (not signed off): 28 passed; failed: slack, record; not applicable: lock, rebuilt, levels, faults

The three slack misses are revision A's: the flow's own final stage of
that rebuild read the same -0.114 ns before the ECO, on a path the ECO
does not touch (runs/release1_1.rst, Second clean rebuild). ``lock``
was not applicable in that clone, which had no copy of the locked
limits beside it. Every check of the ECO's own work passed: frozen 11 of
11 (no cell added, removed, resized or moved), routing 5 of 5 (no open
or short with the kept parts and new routes joined), LVS 23 of 23, DRC,
antenna, parasitics, equivalence and the RTL check against revision B's
RTL. Our own checks passed on it too (990 free spares, decap, layers,
utilization 53.9%, scan shift through all 8 chains, four-state reset on
RTL and netlist, grid current).

Masks, by scripts/mask_diff.py against that rebuild's revision A:

.. list-table::
   :header-rows: 1

   * - layer
     - release 1.2 (release 1.1's database)
     - routing rounds (second rebuild's database)
   * - Metal1, Via1
     - 22 Via1 removed, 31 added
     - 18 Via1 removed, 26 added
   * - Metal2, Via2
     - 122 wires removed, 335 added; 68 Via2 removed, 371 added
     - 143 wires removed, 392 added; 78 Via2 removed, 370 added
   * - Metal3
     - 75 wires removed, 375 added
     - 76 wires removed, 333 added
   * - Metal4, Via3
     - 14 wires and 14 Via3 removed
     - 15 wires and 18 Via3 removed
   * - Metal5, Via4
     - 11 wires and 12 Via4 removed
     - 7 wires and 8 Via4 removed
   * - TopVia1 to TopMetal2, base layers
     - none
     - none

So the rounds make the ECO close by itself on another database, but they
do not yet spare Metal4, Metal5, Via3 and Via4. ``rd_addr[1]`` kept its
10 Metal4 and 2 Metal5 segments; five nets routed whole lost theirs:

.. list-table::
   :header-rows: 1

   * - net
     - why routed whole
     - Metal4, Metal5, Via3, Via4 before
   * - ``smp_thresh[0]``
     - its kept part did not reach the kept pin ``_76546_/B1``
     - 2, 0, 4, 0
   * - ``smp_thresh[1]``, ``rd_addr[3]``
     - new routes met the kept part off a node
     - 6, 1, 4, 2 and 6, 4, 3, 3
   * - ``rd_addr[2]``, ``cfg_code_phase[14]``
     - held neighbours released after a violation
     - 7, 2, 4, 3 and 2, 0, 3, 0

To keep those layers, a new route that ends inside a kept segment away
from its centre line needs a joining piece, and a released neighbour
needs to keep its wire away from the violation. Why the kept part of
``smp_thresh[0]`` misses one of its pins was not read. None of these is
done.

ON RELEASE 1.3
--------------

Revision B's ECO was run on release 1.3's final database (commit
7e15ace), at 4 threads beside revision A's sign-off. It rewired the same
10 spare gates (28 nets to route) and ran its four rounds: 29 routing
violations in round 1, 2 in round 3, none in round 4, where one new route
of ``u_core.rd_addr[3]`` met its kept wire off a node. That net is routed
whole in the next round, so the ECO now allows five. The run with five
rounds was stopped in its first round to leave the memory to revision
A's sign-off, whose first run had used up to 35 GB; revision B of release
1.3 is not built and not signed off.

The five-round run was made at commit 3429bf0's ECO (``make revb-final
NUM_CORES=8``, alone on the machine). Its rounds read 29, 4, 2, 0 and 0
routing violations; round 4's clean route again met
``u_core.rd_addr[3]``'s kept wire off a node, so round 5 routed that net
whole, and its new routes met the 7 kept wires. 36 changed nets were
joined into the database, 7 with part of their old wire, and 15 were
routed whole. The ECO took 2,723 s. The final stage reads setup
+0.168 ns at the slow corner and hold +0.054 ns at the fast one, the
same as revision A, since no changed net lies on a worst path.

Sign-off on release 1.3 (``make signoff-revb NUM_CORES=10
SIGNOFF_FLAGS=--record`` at commit 0472d68, on the build above, with a
trial ECO at 4 threads beside it; 90 min) passed:

::

   PASS  frozen       11 of 11 items passed, 456 s
   PASS  drc          3 of 3 items passed, 5326 s
   PASS  lvs          23 of 23 items passed, 2295 s
   SIGNOFF PASS dalhart_acq-revb: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - cells added, removed, resized, moved
     - (start)
     - 0, 0, 0, 0
   * - nets rerouted
     - (start)
     - 36
   * - setup, slow
     - +0.167799 ns
     - +0.167748 ns
   * - hold, fast
     - +0.0538 ns
     - +0.0538 ns
   * - recovery, slow
     - +1.821 ns
     - +1.806 ns
   * - wire length
     - 4.7049 m
     - 4.7091 m
   * - power at the workload
     - 84.244 mW
     - 84.246 mW

The record rows of revision B in runs/signoff.csv are this run's. Every
own check passed but utilization, which counts 54.035% as on revision A
(990 free spares and 10 in use, 1.51%; scan shift on all 8 chains;
four-state reset on revision B's RTL and netlist; grid current 44.5% at
most).

ON RELEASE 1.4
--------------

Release 1.4 changes revision A's ECO stage and every stage after it
(runs/release1_4.rst), so revision B was made again on its final
database (``make revb-final revb-gds revb-views``, ECO at 10 threads
beside revision A's sign-off, 2,538 s). The patch rewired these ten
spare gates:

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - use
   * - spare_25_4
     - sg13g2_inv_4
     - ``SMP_THRESH[0]``, ahead of D
   * - spare_25_0
     - sg13g2_nand2_2, inputs joined
     - ``SMP_THRESH[0]``, to its loads
   * - spare_25_1
     - sg13g2_nand2_2, inputs joined
     - ``SMP_THRESH[1]``, ahead of D
   * - spare_25_3
     - sg13g2_nor2_2, inputs joined
     - ``SMP_THRESH[1]``, to its loads
   * - spare_25_2
     - sg13g2_nor2_2, inputs joined
     - ``SMP_THRESH[2]``, ahead of D
   * - spare_15_0
     - sg13g2_nand2_2, inputs joined
     - ``SMP_THRESH[2]``, to its loads
   * - spare_35_2
     - sg13g2_nor2_2
     - ``rd_addr[1:0] == 0``
   * - spare_35_3
     - sg13g2_nor2_2
     - ``rd_addr[3:2] == 0``
   * - spare_25_7
     - sg13g2_a21oi_2
     - ID bit 0, value OR offset 0, inverted
   * - spare_35_4
     - sg13g2_inv_4
     - ID bit 0, into ``rd_data[0]``

The routing rounds read 30, 5, 2 and 0 violations. After round 3 two
nets (``_29068_``, ``_30653_``) were routed whole, and round 4 routed
clean with the new routes of the 7 kept wires meeting them; 37 changed
nets were joined into the database, 7 with part of their old wire.

Sign-off on release 1.4 (``make signoff-revb NUM_CORES=10
SIGNOFF_FLAGS=--record``, alone on the machine but for a CI run; 90 min):

::

   PASS  frozen       11 of 11 items passed, 439 s
   PASS  lvs          23 of 23 items passed, 2193 s
   PASS  drc          3 of 3 items passed, 5148 s
   SIGNOFF PASS dalhart_acq-revb: 30 passed; not applicable: rebuilt, levels, faults, record

Cells added, removed, resized and moved 0, 37 nets rerouted, setup
+0.144387 ns (revision A +0.145516 ns), hold +0.056218 ns, recovery
+1.833 ns, 83.892 mW. Every own check passed, utilization 53.872% among
them. The record rows of revision B in runs/signoff.csv are this run's.
