Metal5 straps across the logic
==============================

The Power section of the Dalhart-ACQ plan puts the core grid on Metal5,
TopMetal1 and TopMetal2, but the released grid has Metal5 only over the
SRAMs. We first laid Metal5 straps over follow-pins of their own net (1.0 um
wide at 37.8 um, ground straps on ground rails), kept the Metal1 to
TopMetal1 connect and added Metal5 to TopMetal1. pdngen stopped with
PDN-0179 after 182 remaining channels, each of them a rail under a strap. It
counts every shape in the middle layers of a via stack as an obstruction,
shapes of the stack's own net included, so it drops each Metal1 to TopMetal1
stack under a strap and those rails keep no connection at all. A Metal1 to
Metal5 connect gives them one back, but none of its bounds keeps Metal2 to
Metal4 free in that trial. With ``-max_rows 1 -max_columns 4`` each rail
gets a single four-cut stack in the middle of its run under the strap, up to
1.2 mm from its far end. With ``-cut_pitch 37.8``, alone or with fixed vias,
the cuts fall every 37.8 um but the Metal2 to Metal4 enclosures run the
whole 2,457 um of the rail. With ``-split_cuts`` pdngen ignores the cut
pitch and puts a single-cut stack on every Metal2 track, 198,085 of them on
VDD. These trials ran variants of the script with the straps on the rails
(offset 7.56 um), which we did not keep.

The straps in flow/pdn_m5.tcl therefore lie inside the rows, clear of the
follow-pins, and connect to TopMetal1 alone. Every Metal1 to TopMetal1 stack
of the released grid stays where it was, and each strap meets a TopMetal1
strap of its net every 37.8 um. The script is selected with
``PDN_SCRIPT=flow/pdn_m5.tcl`` and its settings are ``PDN_M5_WIDTH``,
``PDN_M5_PITCH`` and ``PDN_M5_OFFSET``. The default stays flow/pdn.tcl,
whose stamp is unchanged, so existing builds do not run again.

Width, pitch and offset
-----------------------

The largest current in a logic strap is 0.36 mA at 79.4 mW, on a ground
strap between the east ring and the last TopMetal1 strap (psm, 22.68 um
pitch). The LEF allows 2 mA per um of Metal5, so 0.18 um would carry it. The
width is set by the tracks instead. A strap at least 0.39 um wide needs 0.24
um to a signal wire, and a 0.2 um wire on the next track but one is 0.84 um
from the strap's centre, so 1.0 um is the widest strap that takes three
Metal5 tracks. It also stays under the 1.4 um at which the LEF asks for two
cuts.

With Metal5 tracks at 0.42 um and rows at 3.78 um, every rail lies on a
track. The first strap, of ground, sits 1.68 um above the core's bottom
rail, on the fourth track up and 0.87 um clear of the Metal5 pads of the
rail's stacks. A pitch of two rows or a multiple of it keeps every strap at
that height in its row. Each pitch holds two straps of three tracks. The
global router already holds back 15% of Metal5, and the straps should take
no more than that, so a pitch needs 40 tracks or 16.8 um. The first multiple
of two rows above that is 22.68 um, where the straps take a ninth of the
tracks.

How we judged it
----------------

The pdn stage ran on the scan database of the current layout in a copy of
its build. The other figures come from that layout's placed database. Its
supply wiring was removed and rebuilt by each grid script, then routed by
flow/groute.tcl (same adjustments, three threads) and analysed with psm. psm
used the typical Liberty at 1.2 V with default activity and ideal clocks.
Each pad's Liberty power was cancelled at its core supply pin, because the
output pads draw their switching from the I/O supply on the chip. The
remaining core power, 234.8 mW, was scaled to the workload's 79.4 mW, which
is exact for a resistive grid. Layer resistances are the LEF's and the
sources are the six pad terminals of each net. The released grid rebuilt
this way has the same via counts as the placed database. psm reads 9.35 mV
on its VDD where the sign-off tool read 6.38 mV on the routed design, so the
drops below are estimates for comparing grids only. The flow scripts are
those of commit 99bbc49 and the comparison scripts those of commit 5d53e26.

.. code-block:: text

   make pdn PDN_SCRIPT=flow/pdn_m5.tcl NUM_CORES=3                           2 s
   check_power_grid -net VDD (and VSS) -floorplanning on that database       3 s
   make grid-compare GRID_NAME=old PDN_SCRIPT=flow/pdn.tcl NUM_CORES=3     167 s
   make grid-compare GRID_NAME=m5 PDN_SCRIPT=flow/pdn_m5.tcl NUM_CORES=3   153 s
   make grid-compare GRID_NAME=m5_p37.8 PDN_SCRIPT=flow/pdn_m5.tcl \
     PDN_M5_PITCH=37.8 NUM_CORES=3                                         142 s
   make grid-compare GRID_NAME=m5_p15.12 PDN_SCRIPT=flow/pdn_m5.tcl \
     PDN_M5_PITCH=15.12 NUM_CORES=3                                        153 s

   first trial, straps over their own rails:
   [WARNING PDN-0178] Remaining channel (1992.0000, 2033.4200) - (2083.2000, 2048.9800) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

   pdn stage with flow/pdn_m5.tcl:
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

   global route, Metal5 row, released grid and 22.68 um straps:
   Metal5         1482531         48578            3.28%             0 /  0 /  0
   Metal5         1357414         46920            3.46%             0 /  0 /  0

Results
-------

Drops are at 79.4 mW. Tracks are the share of track length that supply
shapes block outside the SRAMs, with the LEF's spacing to a 0.2 um wire.
Congestion is the router's per-gcell figure over the logic, in which blocked
tracks count as used.

.. list-table::
   :header-rows: 1

   * - item
     - released grid
     - straps at 37.8 um
     - straps at 22.68 um (chosen)
     - straps at 15.12 um
   * - pdngen
     - clean
     - 109 PDN-0110
     - 181 PDN-0110
     - 272 PDN-0110
   * - Metal5 strap area in the logic (um2)
     - 0
     - 198,122
     - 332,461
     - 495,515
   * - TopVia1 vias, VDD / VSS
     - 14,548 / 14,910
     - 17,210 / 17,587
     - 19,064 / 19,355
     - 21,241 / 21,574
   * - Via1 to Via4 stacks, VDD / VSS
     - 11,822 / 12,022
     - same
     - same
     - same
   * - Metal5 tracks taken
     - 1.34%
     - 7.85%
     - 12.26%
     - 17.62%
   * - Metal2 / Metal3 / Metal4 tracks taken
     - 1.08% / 0.46% / 1.08%
     - same
     - same
     - same
   * - global route overflow
     - 0
     - 0
     - 0
     - 0
   * - Metal5 resource (gcell tracks)
     - 1,482,531
     - 1,403,045
     - 1,357,414
     - 1,298,480
   * - usage Metal2 / Metal3 / Metal4 / Metal5
     - 21.00 / 20.78 / 5.54 / 3.28%
     - 21.00 / 20.84 / 5.54 / 3.42%
     - 20.98 / 20.93 / 5.56 / 3.46%
     - 20.98 / 21.08 / 5.56 / 3.47%
   * - Metal5 congestion, median and gcells over 80%
     - 22.2%, 315
     - 33.3%, 360
     - 35.3%, 445
     - 35.3%, 644
   * - all layers, gcells over 80%
     - 1,525
     - 1,614
     - 1,801
     - 1,930
   * - VDD worst drop
     - 9.35 mV (0.78%)
     - 9.01 mV (0.75%)
     - 8.85 mV (0.74%)
     - 8.69 mV (0.72%)
   * - VSS worst drop
     - 8.02 mV (0.67%)
     - 7.88 mV (0.66%)
     - 7.82 mV (0.65%)
     - 7.76 mV (0.65%)
   * - VDD median drop
     - 5.79 mV
     - 5.49 mV
     - 5.35 mV
     - 5.23 mV
   * - largest Metal5 strap current
     - none
     - 0.39 mA
     - 0.36 mA
     - 0.34 mA

The straps at 22.68 um cost only Metal5 tracks. Metal2 to Metal4 keep every
track they had, since no via below Metal5 is added, and the route's overflow
stays at zero with Metal5 at 3.46% of its resource. They gain 0.50 mV of the
worst VDD drop (5%) and 0.20 mV on VSS. The worst cell sits in the spine at
(1092, 1448) um, far from the pads, with either grid. The median VDD drop
falls by 0.44 mV, about as much as the worst, so the straps lower the drop
across the logic rather than at one spot. A pitch of 15.12 um would buy 0.16
mV more for another 5.4% of the Metal5 tracks. The placement-stage timing in
the route report moved from -3.278 ns to -3.202 ns, which we read as noise.
pdngen warns (PDN-0110) where a strap ends on the edge of a TopMetal1 strap
beside an SRAM and leaves that overlap without a via. No VDD and VSS shapes
come within 1 um of each other on Metal5 at 22.68 um. At 15.12 um they come
to 0.87 um.

We did not run detailed routing, extraction or sign-off on the new grid, nor
placement on it, so the cells still sit where the released grid put them. IR
was estimated at the typical corner only, not at 1.08 V. No congestion
picture was made, because the GUI's image writer failed headless (GUI-0078),
and flow/image.tcl draws the layout, not congestion. The released flow still
builds the old grid.
