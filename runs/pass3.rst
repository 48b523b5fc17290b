Full pass 3: placement repair below the kit's limits
====================================================

Full pass 2 ended with 116 slew misses and setup -1.703 ns at sign-off,
nearly all on nets that the smallest gates drive over long wires (an
sg13g2_o21ai_1 with 0.16 pF of wire takes 2 to 2.6 ns). Placement repair
had met the kit's limits on estimated wires with no margin, and found only
13 slew misses to mend. This pass repairs at placement to 40% below the
kit's slew limit and 30% below its capacitance limits (commit daed63b) and
keeps every later stage as in pass 2. Figures are the stages' own reports,
slow corner, func, estimated parasitics, in a copy of the build with pass
2's synthesis, floorplan, scan and grid databases (same stamps), on a
machine shared with the ECO and drc runs.

Placement and clock trees
-------------------------

.. code-block:: text

   placement repair  867 slew, 8 fanout, 36 capacitance misses found
                     2,247 buffers on 784 nets, 121 cells resized
                     (pass 2: 13 slew and 1 fanout miss, 14 buffers)
   place    worst slack max -0.310   tns max -4.466   (pass 2: -0.310, -5.202)
   tree     slow  setup wns -1.363 tns -11.444  hold wns -0.938
   repaired slow  setup wns -0.718 tns -4.280   hold worst slack 0.115
   repaired fast  setup worst slack 1.770       hold worst slack 0.047

The worst endpoint at placement is the report port (rpt_data[3]), which
the later stages time one corner at a time, so the worst slack does not
move there. The place stage took 2,047 s at 6 threads on the loaded
machine (pass 2: 1,011 s at 8). The eight chains shift on the placed
netlist and the floorplan check passes.

A first try with ``-max_wire_length 500 -buffer_gain 4`` stopped with
signal 11 in the early sizing round of repair (``-buffer_gain`` is
deprecated in this OpenROAD), and the resizer warned that wires under
1,483 um gain delay from repeaters, so both were left out.

Global route
------------

.. code-block:: text

   global route overflow 0 (horizontal 0, vertical 0)
   global route slow  setup wns -2.658 tns -208.303  hold wns -0.434
   global route fast  hold wns -0.494
   repaired slow  setup wns -0.905 tns -4.907    hold worst slack 0.122
   repaired fast  hold wns -0.279 tns -0.791
   shift repaired fast  hold wns -0.190 tns -0.413

.. list-table::
   :header-rows: 1

   * - global route
     - pass 2 (commit 6f963ca)
     - pass 3 (commit daed63b)
   * - setup before repair
     - -3.083 ns, TNS -211.04
     - -2.658 ns, TNS -208.30
   * - setup after repair
     - -1.330 ns, TNS -7.04
     - -0.905 ns, TNS -4.91
   * - hold after repair, fast
     - -0.347 ns
     - -0.279 ns
   * - shift hold after repair, fast
     - -0.171 ns
     - -0.190 ns

The margins gain 0.43 ns at global route. The stage log of this run was
overwritten by a second start of the same stage, which was stopped; the
figures above are the stage report's, read before that, and the shift
session ran again on the saved func database.

Detailed route, first try
-------------------------

The route stage of commit daed63b on this pass's global routes, 8
threads on the shared machine:

.. code-block:: text

   first route  24,862, 9,097, 7,818, 35, 0 violations, 2 h 36 min
                4.43 m of wire (Metal2 1.60 m, Metal3 1.93 m,
                Metal4 0.52 m, Metal5 0.37 m), 448,264 vias
   antenna      103 nets over the ratio; 290 diodes
   reroute      stopped at its first optimisation pass (1,531 violations
                left) when the machine's runs were ended

Its databases were lost with the machine's cache, and the pass was built
again from synthesis.

Rebuild to the end
------------------

Flow of commit 47d260c (placement and tree as daed63b, the ECO of commit
cb1c7e8, no diode round in the route stage), 14 threads on an otherwise
idle machine. Placement and tree gave the same figures as above; global
route differs in the last digits:

.. code-block:: text

   place          962 s   worst slack max -0.310, tns -4.510
   cts            137 s   repaired slow setup -0.718, hold +0.115; fast hold +0.047
   grt          1,434 s   overflow 0; slow setup -2.596 before repair,
                          -0.960 after (TNS -21.32); fast hold -0.279;
                          shift fast hold -0.210
   route        1,797 s   24,898, 9,241, 8,022, 97, 0 violations;
                          4.43 m of wire, 447,846 vias; 104 antenna nets

The route stage's first start wrote its database and then stopped on a
variable that make had not read (the setting was added while make ran),
and make deleted the database; the second start is the one above.

ECO
---

ECO stage of commit cb1c7e8 on these routes (3,360 s), the slow and fast
corners on the extraction times 1.12 and 0.88 as at sign-off:

.. code-block:: text

   routed  slow setup wns -1.516, tns -40.37; fast hold -0.001
   eco: 905 slow drivers, 232 resized, 673 buffered; 27 SRAM nets buffered at the macro
   eco: 5 register clock pins moved to a nearer buffer, 1 clock driver resized
   setup repair  4 endpoints, -0.378 to +0.185 ns (14 cells upsized, 9 pin swaps),
                 changed nets on wire-load models
   hold repair   17 endpoints, 8 buffers
   1,641 cells new or changed, 2,837 nets routed again
   reroute       11,843, 1,825, 1,580, 2, 0 violations
   diode round 1 189 nets, 521 diodes; reroute 6,077 ... 0 violations
   diode round 2 15 nets, 42 diodes; reroute 771 ... 0 violations; 2 nets left
   wire          4.44 m (Metal2 1.56, Metal3 1.92, Metal4 0.58, Metal5 0.38 m),
                 453,888 vias

   final (flow's extraction, scaled corners)
   extracted slow  setup -0.059 ns, tns -0.112 (shadow_p[63], cs_first)
   extracted fast  hold +0.043 ns

Final 84 s, GDS 386 s, views 177 s.

Sign-off of the timing group on this final database (``signoff run
--only lock,slack,electrical,clocks,antenna,parasitics,corners,constrained,exceptions,sdc,placement``,
428 s):

.. list-table::
   :header-rows: 1

   * - check
     - full pass 2 after the slow-edge ECO (commit 77f7f8e)
     - full pass 3 after the ECO of commit cb1c7e8
   * - setup, func and bist, slow
     - -0.357 ns, 4 of 16,457 endpoints
     - met, +0.107 ns (shadow_p[63] from fetch_ch[1])
   * - recovery, slow
     - -0.214 ns, 3 endpoints
     - met, +0.060 ns (square_in[56] from dp_release)
   * - hold, every mode and corner
     - met, +0.039 ns
     - met, +0.057 ns (fast)
   * - slew and capacitance
     - 19 slew misses at SRAM inputs
     - pass (29 items)
   * - clock slew, typical
     - 185.19 ps on 9 pins
     - 183.41 ps on 2 of 7,143 pins (u_mf g_tree[3] stage1[16] and [12])
   * - antenna
     - 7 nets
     - 2 nets, worst ratio 378.13 on Metal3
   * - parasitics
     - pass
     - fail: spare_55_tie4_net has partial parasitics
   * - corners, constrained, exceptions, sdc, placement
     - pass
     - pass (15, 26, 3, 31, 3 items)

The flow's own extraction read -0.059 ns where sign-off reads +0.107 ns
on the same endpoint: the flow is the more pessimistic of the two here.

The partial net is a spare group's tie net: its extraction is in two
pieces (the a21oi's three inputs joined to each other, not to the tie
cell), already on the route stage's database, with no router violation.
The two slow clock pins are registers that the ECO's clock rule moved:
on the routed database they hung on a branch net 40 and 127 um from its
buffer, and the rule took them to the nearest leaf buffer on that net,
250 to 340 um away, without comparing the two distances.

Trim
----

A trim stage (commit 6184469) follows the ECO on its routes: nets whose
extraction is in pieces are routed again (flow/spef_opens.py on the
stage's own extraction), a register clock pin over the clock slew bound
moves to the nearest leaf buffer under the same gate with room, then
sizing for setup, bounded hold repair, reroute and diode rounds.
10 threads beside a drc run, 4,099 s:

.. code-block:: text

   trim: 1 open nets: spare_55_tie4_net
   trim: 2 register clock pins moved to a nearer leaf
   setup repair  7 endpoints, -0.059 to +0.142 ns (13 cells upsized, 14 pin swaps)
   hold repair   3 endpoints (from the moved clock pins), -0.366 ns, 3 buffers
   33 cells new or changed, 98 nets routed again
   reroute       783, 298, 285, 10, 0 violations
   diode rounds  4 nets, 4 diodes; 1 net, 1 diode; 1 net left
   wire          4.44 m (Metal2 1.56, Metal3 1.92, Metal4 0.58, Metal5 0.38 m),
                 453,989 vias

   final (flow's extraction, scaled corners)
   extracted slow  setup -0.122 ns (shadow_p[63], cs_first, cs_next)
   extracted fast  hold +0.016 ns

Sign-off of the timing group on the trimmed final database (same
``--only`` list, 428 s):

.. list-table::
   :header-rows: 1

   * - check
     - after the ECO
     - after the trim
   * - setup, slow
     - met, +0.107 ns
     - met, +0.062 ns (shadow_p[63] from fetch_ch[1])
   * - recovery, slow
     - met, +0.060 ns
     - met, +0.410 ns
   * - hold, every mode and corner
     - met, +0.057 ns
     - met, +0.035 ns (fast)
   * - slew, capacitance, fanout
     - pass
     - pass (29 items)
   * - clock slew, typical
     - 183.41 ps on 2 pins
     - 151.99 ps on 1 pin (u_mf g_tree[3] stage1[12]) against 150
   * - antenna
     - 2 nets
     - 1 net, net17197 on Metal2 at 258.47 against 200
   * - parasitics
     - spare_55_tie4_net partial
     - the same net, partial
   * - lock, corners, constrained, exceptions, sdc, placement
     - pass (lock not compared in that copy)
     - pass

The reroute of the tie net came out as before. Its routed wire is one
piece in the DEF (Metal2 at x = 1,703.52 um from y = 1,695.12 to
1,710.24 um, Metal3 to the tie cell at y = 1,700.16 um), but the
extraction, the flow's and sign-off's alike, does not join the two
vertical Metal2 paths that meet end to end at y = 1,700.16 um, where the
Via2 to the tie cell's Metal3 also lands. The database stores every path
of this wire without a junction, as it does for other nets that extract
whole, so why this point stays apart is not known yet. Sizing moved
the flow's reading of the fetch select from -0.059 to -0.122 ns while
sign-off's went from +0.107 to +0.062 ns; both stay inside the 0.15 ns
margin the repair aims for, so the trim did not gain setup.

Own checks on the trimmed final database (``make check-final
check-layers-final check-floorplan-final check-scan-final``, 152 s):

.. code-block:: text

   spares        1,000 gates in 100 groups, 1.50% of 66,515 logic cells,
                 every input tied, every sampled site within 168.05 um
   decap         166,924 decap cells, 62,555 fill cells, no gap of 4 sites left
   layers        66,430 routed signal nets, every wire on Metal1 to Metal5
   floorplan     die 3,160.08 um, core 2,419.2 um, utilization 54.0%
                 (53% gives 2,441.1 um), 72 pads on their sides, 14 SRAMs
   scan          8 chains of 892 to 893 flops shift on the final netlist

The rest of sign-off on the trimmed final database (``--only`` every
check but the timing group, drc and lvs, 5 jobs beside the lvs and drc
runs, 2,105 s):

.. code-block:: text

   PASS  design 14, size 2, bench 17, structure 6, coverage 3, crossings 16,
         equiv 6, power 5, grid 11, macros 11, ir 2, gatesim 24, rtl 6,
         mutants 2 (86.7% general, 80% control), record 6
   OPEN  routing      5 of 6: top_layer, the 48 bond-pad ports (tool row)
   power          79.4 mW at the workload (10.2 mW of it in the pads)
   ir             VDD 0.53% (6.39 mV), VSS 0.43% (5.21 mV), against 1.6%
   wire           4.44 m

Its goals check reads the outline figures from the placement check,
which sat in the timing run; ``--only placement,goals`` passes the eight
outline items, and the bench goals pass in the run above. ``--only slack
--record`` renewed the setup and hold figures of runs/signoff.csv.

LVS on the GDS of the trimmed layout (``--only lvs``, 3 jobs, 2,475 s):
pass, 23 of 23 items. It finds every pin of spare_55_tie4_net on one
net, so the layout joins what the extraction keeps apart.

The clock pin left over the bound, stage1[12] of matched-filter tree 3,
went to leaf clknet_leaf_3_core_clk_core, 72 um away: a leaf of the
buffer tree above the register tree (the same clock, with no gate
between), whose net also runs to the clk_smp mux and two code memory
gates, 500 um and more away, so the pin's edge stays at 151.99 ps. The
trim's rule picks the leaf by distance and fanout alone; it should weigh
the leaf's own wire too, and keep to the register tree. The move also
cost the hold repair 3 buffers (stage1[8]/SCD at -0.366 ns before them).

DRC on the GDS of the ECO, before the trim (commit cb1c7e8; ``--only
drc``, 4 jobs beside the trim and the sign-off runs, 7,241 s): pass, 3 of
3 items, density included. 960 Pad.fR markers lie inside the kit's pad
cells, where a bond pad meets its I/O cell, and the check does not count
them, as on pass 2.

DRC on the trimmed GDS (commit 6184469; ``--only drc``, 4 jobs, 5,980 s):
pass, 3 of 3 items, density included, the same 960 uncounted Pad.fR
markers inside the pad cells.

Trim, second version
--------------------

The three misses left by the trim of commit 6184469 had one cause each in
the trim itself, and the stage was changed for each; the ECO's database is
the same (commit cb1c7e8's flow), so only the trim and later stages ran.

- Clock pin: the leaf is now the one under the same gate whose net stays
  shortest (half perimeter) with the pin added, not the nearest buffer;
  a leaf that loses its last sink is removed, and the old and new leaf
  nets route again.
- Tie net: a tie cell whose net the extraction reads open moves to the
  middle of its loads before the reroute, so the net routes anew.
- Antenna: each round gives a pin over the ratio a larger cell of its
  kind where one has the gate area to bring the ratio under the limit
  with a fifth to spare, or else diodes, and routes again; up to three
  rounds (TRIM_ANTENNA_ROUNDS).

Tests before the run, on the trimmed database of commit 6184469, each in
a session of its own (4 to 6 threads):

.. code-block:: text

   tie cell moved from x 1,691.52 to 1,711.20 um, net routed again:
     0 router violations; extraction 0 open nets of 66,430
   larger gate: fanout17196 buf_1 to buf_4 cleared net17197, but its
     reroute left an SRAM BIST clock pin at 846 against 200 on Metal3

Four starts of the stage stopped or were stopped before the one kept:

.. list-table::
   :header-rows: 1

   * - commit
     - what stopped it
     - fix
   * - fe1187e
     - a test of the gate round stopped on ``dict incr`` of a real gate
       area (0.1378); stopped by hand
     - 032b57a: areas summed as reals
   * - 032b57a
     - DRT-0222 at clkbuf_leaf_964_core_clk_core_regs/X: all five
       registers on that leaf (three code generator pins, two matched
       filter stage1 registers) moved away and left its driver alone
     - 87b6b8a: an emptied leaf is removed and the net above it routes again
   * - 52de22b
     - ``antenna report: no instance for
       u_core.u_combiner.g_channel\[0\].u_pilot_sram.u_macro/A_ADDR[1]``:
       the name was looked up without its escapes
     - ef9fadc: escaped name first
   * - ef9fadc
     - ran to the end (1,361 s) with 0 antenna nets, but sign-off read
       net17190 and net17197 partial: RCX-0114 at fanout17191, whose
       nets, unrouted after the resize, the diode repair of the same
       round had given wires from their global routes; the router kept
       them and its via sits 1.44 um left of the cell
     - 965b0fe: a round with larger gates places no diodes

The kept run, commit 965b0fe, 14 threads (1,479 s):

.. code-block:: text

   trim: 1 open nets: spare_55_tie4_net
   trim: 5 register clock pins moved to a shorter leaf
   trim: 1 clock leaves left without sinks removed
   trim: 1 tie cells moved to their loads
   setup repair  7 endpoints, -0.059 to +0.142 ns (13 cells upsized, 14 pin swaps)
   hold repair   2 endpoints, +0.049 to +0.051 ns, 2 buffers
   35 cells new or changed, 105 nets routed again
   reroute       766, 291, 287, 12, 0 violations
   antenna       3 nets; round 1: wire16236 buf_2 to buf_8, fanout17191
                 buf_1 to buf_4, reroute 30, 0; 1 net; round 2: 1 diode,
                 reroute 0; 0 nets
   wire          4.44 m, 453,951 vias

   final (flow's extraction, scaled corners), 45 s
   extracted slow  setup -0.113 ns (TNS -0.25 ns)
   extracted fast  hold +0.053 ns
   flow/spef_opens.py on final.spef: 66,428 nets, 0 open

Final 45 s, GDS 194 s, views 105 s.

Sign-off of the timing group on this final database (same ``--only``
list, 3 jobs beside the drc and lvs runs):

.. list-table::
   :header-rows: 1

   * - check
     - trim of 6184469
     - trim of 965b0fe
   * - setup, slow
     - +0.062 ns
     - +0.071 ns (shadow_p[63] from fetch_ch[1])
   * - recovery, slow
     - +0.410 ns
     - +0.390 ns
   * - hold, every mode and corner
     - +0.035 ns
     - +0.071 ns (fast, SRAM B_BIST_ADDR[2] from addr_q[2])
   * - clock slew, typical
     - 151.99 ps on 1 pin
     - pass, worst 138.7 ps, 0 of 7,143 pins over 150
   * - antenna
     - 1 net
     - pass, 0 nets
   * - parasitics
     - spare_55_tie4_net partial
     - pass, 0 of 66,428 nets at each corner
   * - slew, capacitance, fanout, corners, constrained, sdc, exceptions,
       placement, lock
     - pass
     - pass

The three rows of antenna, clocks and parasitics then failed only on
their pending rows, which were removed; the same ``--only`` list run
again with that pending list (commit 06621c8, 136 s) passes all 11
checks. ``--only slack --record``
renewed runs/signoff.csv (setup 0.071446 ns, hold 0.07089 ns).

The open-net finder reads the SPEF alone: it did not see the pins that
the extraction of commit ef9fadc dropped from net17190 and net17197
(RCX-0114), because the SPEF then lists neither; sign-off's parasitics
check found them. It stays a weakness of the trim's own finder.

Own checks on this final database (``make check-final
check-layers-final check-floorplan-final check-scan-final``, 109 s):

.. code-block:: text

   spares        1,000 gates in 100 groups, 1.50% of 66,513 logic cells,
                 every input tied, every sampled site within 168.05 um
   decap         166,933 decap cells, 62,543 fill cells, no gap of 4 sites left
   layers        66,428 routed signal nets, every wire on Metal1 to Metal5
   floorplan     die 3,160.08 um, core 2,419.2 um, utilization 54.0%
                 (53% gives 2,441.1 um), 72 pads on their sides, 14 SRAMs
   scan          8 chains of 892 to 893 flops shift on the final netlist

The rest of sign-off on this final database (``--only`` placement and
every check outside the timing group, drc and lvs; 5 jobs beside the lvs
and drc runs, 1,271 s):

.. code-block:: text

   PASS  design 14, size 2, bench 17, structure 6, placement 3, crossings 16,
         equiv 6, coverage 3, gatesim 24, grid 11, macros 11, rtl 6,
         power 5, mutants 2, ir 2, goals 10, record 9
   N/A   frozen, rebuilt, levels, faults (nothing listed for them)
   OPEN  routing      5 of 6: top_layer, the 48 bond-pad ports (tool row)
   power          79.4 mW at the workload (10.2 mW of it in the pads)
   ir             VDD 0.53% (6.38 mV), VSS 0.43% (5.21 mV), against 1.6%
   wire           4.44 m

With the placement check in the same run, the goals pass all ten items,
outline and bench alike.

LVS on this GDS (``--only lvs``, 1,477 s): pass, 23 of 23 items.

DRC on this GDS (``--only drc``, 4,302 s, beside the other runs): pass, 3
of 3 items, density included, the same 960 uncounted Pad.fR markers
inside the kit's pad cells.

A whole ``make signoff`` on this layout (commit 06621c8, 4 threads),
started beside the drc run, was stopped by the kernel's out-of-memory
killer after 30 minutes: its sign-off process had reached 13.5 GB while
the two DRC runs' KLayout jobs held 7 GB each. By then it had passed 25
checks (lock, design, size, bench, structure, placement, crossings,
equiv, coverage, gatesim, grid, macros, rtl, power, mutants, ir,
antenna, parasitics, electrical, slack, corners, constrained, clocks,
sdc, exceptions; frozen and rebuilt N/A); routing, drc, lvs, goals,
record, levels and faults had not ended. The own checks that the target
runs after it all passed (final, layers, floorplan, scan shift on eight
chains, four-state reset check on the RTL and the synthesized netlist).
A whole run needs the machine to itself; the figures above come from the
four partial runs.
