Clock tree study: leaves beside their registers
================================================

On full pass 3 some register clock pins read 152 to 183 ps at the slow
corner after routing, and the ECO and the trim had to move pins to other
leaves after detailed routing. We looked for the cause on pass 3's
placement (the rebuilt pass, flow of commit 47d260c) and tried four
changes at the clock-tree stage. Each trial ran the stage's own commands
on the same placement at 2 threads, in a copy of the build. Slews, skews
and latencies are estimates: on placement parasitics, or on a global
route of the tree's database where the table says so (global_route as
in the global-route stage, no repair). We measured with
scripts/clock_leaves.tcl (``make clock-leaves``): for every leaf, the
distance from its output pin to each register clock pin it drives, and
the slew at the 7,143 register clock pins (7,014 on clk_core, 26 on
clk_smp, 103 on clk_spi) at the slow and typical corners.

Cause
-----

Today's tree leaves 293 registers more than 100 um from their leaf and
70 more than 300 um. Three things put them there.

Trees of fewer than 200 sinks get no sink clustering: the bound is fixed
inside the builder, so CTS_CLUSTER_SIZE and CTS_CLUSTER_DIAMETER never
reach the ten gated register trees (84 to 87 registers each) nor the SPI
tree (103). The builder grows a plain H-tree on them, with split
directions that alternate whatever the shape of the sink box. A channel
gate's registers lie in a box 1,465 um long and 35 um high, so two of the
four levels split the height:

.. code-block:: text

   Clock net "u_core.u_combiner.g_channel\[0\].gclk_regs" for registers has 87 sinks.
   Original sink region: [(1314197, 2503995), (2779157, 2538525)].
   Level 3  Horizontal  Sub-region size: 19.3778 X 0.9135  Segment length (rounded): 9.
   Level 4  Vertical    Sub-region size: 19.3778 X 0.4567  Segment length (rounded): 1.

The builder sets each buffer one segment of its level away from its
parent, one wire unit (18.9 um) at level 4, while its equal halving (the
kit's fanout limit of 8 forces halves) hands each leaf registers spread
over 366 um of channel. Right after the builder, channel 0's leaf
clkbuf_4_6 stood at x = 1,556 um with its six registers centred at
x = 1,751 um; it also stood at y = 2,560 um, above the island fence
(2,544 um), so the legalizer after the tree moved it to x = 1,264 um.
The channel trees' leaves ended a median 120 to 170 um from their
registers' centre, and up to 515 um:

.. code-block:: text

   tree                                      leaves  farthest p50  p90   max   leaf from centre p50  max
   u_core.u_combiner.g_channel[0].u_gate.u_cell  16     240.0   484.9  578.4        167.7  515.3
   u_core.u_combiner.g_channel[1].u_gate.u_cell  16     214.8   520.7  524.1        134.7  414.5
   u_core.u_rpt_port.u_launch_mux.u_cell          4     531.2   547.2  547.2        272.9  303.2

In the main tree, registers that the clustering leaves alone hang straight
on H-tree branch nets: 48 clock pins, 20 of those nets reaching past
100 um. square_in[46] stood 16 um from a leaf buffer but hung on
clknet_8_250, whose driver is 740 um away, and read 265.9 ps at typical.
Both pins that pass 3's ECO moved hung on such branch nets (Full pass 3,
section ECO).

The ten clock gates and three clock muxes form the builder's macro tree.
With no macro clustering given, the builder takes four per cluster and a
diameter of 1,569 um, so its four leaves span 0.9 to 1.6 mm and the
gates' clock pins read 175 to 201 ps at typical. They are not among the
7,143 register pins, but every gated tree starts there.

The main tree's clustered leaves are not the problem (farthest register
p90 43 um), and neither is the SRAM buffer pull, which moves only buffers
of SRAM clock pins.

.. code-block:: text

   today's tree, placement parasitics
   register to leaf (um): p50 20.4 p90 42.2 p99 299.3 max 739.6
   typ register clock pin slew (ps), 7143 pins: p50 33.0 p90 36.4 max 265.9, over 120 17, over 150 7
   slow register clock pin slew (ps), 7143 pins: p50 49.8 p90 54.0 max 293.4, over 120 40, over 150 14
   typ gate clock pin slew (ps), 10 pins: p50 183.4 p90 201.3 max 201.3

Trials
------

1. ``CTS_OBSTRUCTION_AWARE=0``: the builder without its obstruction-aware
   legalizer, which we first took for what pulled leaves back toward
   their parents. Nothing moved: the leaves stand where the segment
   lengths put them.
2. ``CTS_REFINE_LEAVES=1``: a step after the builder (flow/cts.tcl,
   CLOCK LEAVES). In each tree under 200 registers it splits the
   registers again among the same leaves by halving the longer side of
   their box, and puts each leaf on the register nearest the centre of
   its share, inside that register's fence. In bigger trees a register
   on a branch net moves to the nearest leaf with room.
3. Trial 2 with ``CTS_MACRO_CLUSTER_SIZE=2 CTS_MACRO_CLUSTER_DIAMETER=300``:
   the gates and muxes sit in pairs 119 to 250 um apart, one pair for
   each SRAM row pair, so 300 um joins each pair and no more (7 sinks
   after clustering).
4. Trial 3 after its global route showed two leftovers: the 17 report
   registers, one per pad on a 1.9 mm column, shared four leaves
   (113.9 ps at typical), and u_mf g_tree[3] stage1[12], the pin the trim
   moved on pass 3, still hung on a branch net of 311 um because its
   driver was only 34 um away. Now a share whose registers span more than
   CTS_LEAF_SPAN (200 um, half perimeter) gets a leaf of its own on the
   same parent while the parent has room, and a stray register goes to
   the leaf whose net stays shortest with it (the rule the trim learned),
   if that is shorter than its branch net.

.. code-block:: text

   trial 4
   clock leaves: 196 leaves placed on their registers (12 of them new), 34 registers moved off branch nets
   global route overflow 0 (horizontal 0, vertical 0)
   typ register clock pin slew (ps), 7143 pins: p50 35.3 p90 38.2 max 58.7, over 120 0, over 150 0
   slow register clock pin slew (ps), 7143 pins: p50 53.1 p90 57.3 max 84.6, over 120 0, over 150 0

Register spread is the first to the eighteenth latest clk_core register
at the slow corner from the stage's clocks report; the 17 report
registers come later by design, as they launch on the falling edge. The
latency range is report_clock_latency's for clk_core, SRAM clock pins
included. Setup is the stage's report after repair, slow corner.

.. list-table::
   :header-rows: 1

   * - measure
     - today (commit 40eab63)
     - 1: no obstruction mode (7e6a18f)
     - 2: leaves split (7e6a18f)
     - 3: and gate pairs (7e6a18f)
     - 4: and wide shares, strays (8b3280f)
   * - register to leaf p50 / p90 / max (um)
     - 20.4 / 42.2 / 739.6
     - 20.4 / 42.2 / 585.9
     - 19.4 / 34.5 / 394.6
     - 19.4 / 34.5 / 394.6
     - 19.2 / 34.4 / 217.8
   * - registers over 100 / 300 um
     - 293 / 70
     - 286 / 65
     - 32 / 3
     - 32 / 3
     - 22 / 0
   * - worst register slew typ / slow, placement (ps)
     - 265.9 / 293.4
     - 186.4 / 214.6
     - 89.0 / 120.2
     - 89.0 / 120.2
     - 54.7 / 80.1
   * - registers over 150 ps typ / slow, placement
     - 7 / 14
     - 5 / 8
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - worst register slew typ / slow, global route (ps)
     - 421.8 / 455.7 (14 and 27 pins over 150)
     - not routed
     - not routed
     - 113.9 / 145.5
     - 58.7 / 84.6
   * - worst gate clock pin typ, placement / global route (ps)
     - 201.3 / 299.1
     - 201.3 / not routed
     - 201.3 / not routed
     - 63.5 / 59.0
     - 63.5 / 57.0
   * - register spread, slow (ns)
     - 0.647 (2.983 to 3.630)
     - 0.616
     - 0.620
     - 0.506
     - 0.501 (2.864 to 3.365)
   * - mean register latency, slow (ns)
     - 3.194
     - 3.153
     - 3.194
     - 3.080
     - 3.080
   * - latency range, slow, global route (ns)
     - 2.872 to 4.885
     - not routed
     - not routed
     - 2.692 to 4.292
     - 2.692 to 4.288
   * - clock buffers / hold buffers
     - 1,691 / 1,044
     - 1,691 / 998
     - 1,691 / 1,021
     - 1,693 / 765
     - 1,705 / 769
   * - setup after repair, WNS / TNS (ns)
     - -0.718 / -4.29
     - -0.716 / -4.58
     - -0.875 / -3.70
     - -0.949 / -2.00
     - -0.837 / -1.93
   * - worst data (D) endpoint after repair (ns)
     - -0.59 (square_in[117])
     - -0.55
     - -0.56
     - 0.00 (square_in[94])
     - 0.00
   * - global route overflow
     - 0
     - not routed
     - not routed
     - 0
     - 0
   * - stage run time, 2 threads
     - 90 s
     - 95 s
     - 107 s
     - 102 s
     - 92 s

Each global route took 35 to 38 s. A second start of trial 1 (126 s,
beside another placement run) gave the same figures.

The worst setup after repair in every trial is a scan path: a report
register, launching on the falling edge, into the SCD pin of a channel 0
collar or pin register, timed at half a period in func. In trials 2 to 4
these paths lose 0.12 to 0.23 ns, as the report registers' leaves move
out to them and, in trials 3 and 4, the gated clocks come earlier. In
trials 3 and 4 every D endpoint meets, where today's tree leaves the
squaring registers at -0.59 ns, and hold repair needs 769 buffers
instead of 1,044.

Chosen settings
---------------

For the next pass we recommend trial 4: ``CTS_REFINE_LEAVES=1
CTS_LEAF_SPAN=200 CTS_MACRO_CLUSTER_SIZE=2 CTS_MACRO_CLUSTER_DIAMETER=300``,
with the other clock variables as today. It leaves no register more than
218 um from its leaf and no register on a branch net past 100 um. On the
global route the worst register pin reads 58.7 ps at typical and 84.6 ps
at slow, against the 120 ps we aim at and the 150 ps bound, and the
register spread shrinks by 0.15 ns. The variables keep today's values by
default, so the released flow builds today's tree.

We did not change CTS_CLUSTER_DIAMETER or CTS_BUF_DISTANCE, since the far
leaves came from trees that they do not reach, and we did not route
clocks on chosen layers or with a non-default rule: with leaves this near
their registers the global-route slews leave a wide margin without them.

Tie cells
---------

The floorplan stage gives each tie load a tie cell of its own
(repair_tie_fanout without options). The place stage adds spare groups
whose tie cells serve eight inputs each across the group's gates, and
they land wherever the legalizer puts the group. On the trimmed database
of full pass 3 (scripts/tie_nets.tcl):

.. code-block:: text

   logic tie nets 3849, by fanout: 1:3849
   logic tie cell to farthest load (um): p50 23.5 p90 43.3 max 73.2
   spare tie nets 300, by fanout: 6:100 8:200
   spare tie cell to farthest load (um): p50 17.2 p90 32.4 max 74.9
   spare_55_tie4_net: 8 loads on 4 cells, farthest 21.6 um

The net that extracted open was such a spare net, eight inputs on four
gates. SPARE_TIE_FANOUT (default 8, today's groups) bounds the inputs
of a spare tie cell: below 8, after legalization each spare gate gets tie
cells of its own beside it, the shared ones go, and the place stage
legalizes again (flow/spare_ties.tcl). We ran that step at 4 on a copy of
pass 3's placement:

.. code-block:: text

   spare ties: 1000 tie cells beside 1000 gates, at most 4 inputs each; 300 shared tie cells removed
   max displacement 21.1 u
   spare tie nets 1000, by fanout: 1:200 2:500 3:200 4:100
   spare tie cell to farthest load (um): p50 6.8 p90 13.6 max 26.7

We recommend 4 for the next pass; it adds 700 tie cells. We also tried
repair_tie_fanout with -separation 1 on the logic tie cells of the same
placement: the legalizer pushed ties out of the fenced channels, and the
farthest load went from 69.0 to 559.8 um (p90 from 37.9 to 247.2 um).
Logic tie nets are two-pin nets already, so we left them as they are.

Not run
-------

We built no tree past the clock-tree stage and a global route without
repair: the global-route stage's repair, detailed routing, extraction,
the ECO, the trim and sign-off were not run on trial 4, so its routed and
extracted slews are not known yet. The place stage did not run with
SPARE_TIE_FANOUT below 8; its step ran alone on a copy of the placement.
Since flow/place.tcl and flow/cts.tcl changed, their stamps change and
the next make starts again at placement. At the default values the
clock-tree stage of commit dcf6637 gives today's timing and clocks
reports digit for digit (90 s at 2 threads), and the place stage skips
the new step. The ECO's and the trim's clock rules stay in place; on a
tree built with these settings they should find no pin to move.
