Next-pass settings at global route
==================================

We built the chip from synthesis to the global route stage (tree, global
route, repair, antennas and decap) with the settings that the clock tree
study and the Metal5 grid trial recommend, all of them together, and
compare it with the release build of commit b53a159 at the same stage.
The trial ran at 3 threads beside the release build's ECO and trim
(commit e1df93a, 384 s place, 88 s tree, 1,687 s global route):

::

   make grt PDN_SCRIPT=flow/pdn_m5.tcl CTS_REFINE_LEAVES=1 CTS_LEAF_SPAN=200 \
     CTS_MACRO_CLUSTER_SIZE=2 CTS_MACRO_CLUSTER_DIAMETER=300 SPARE_TIE_FANOUT=4

The place stage reported:

::

   spare ties: 1000 tie cells beside 1000 gates, at most 4 inputs each; 300 shared tie cells removed

and the tree stage:

::

   clock leaves: 201 leaves placed on their registers (12 of them new), 28 registers moved off branch nets

Clock pins were read with ``make clock-leaves CLOCK_CORNER=typ
CLOCK_GLOBAL_ROUTE=1`` on each build's global route database. Every
figure rests on estimated wires and is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - release build (b53a159)
     - trial (e1df93a)
   * - placed setup, slow, func (WNS, TNS)
     - -0.310, -4.48 ns
     - -0.416, -7.82 ns
   * - after the tree and repair, slow setup, fast hold
     - -0.718, +0.047 ns
     - -0.489, +0.050 ns
   * - global route overflow
     - 0
     - 0
   * - after global-route repair, slow setup (WNS, TNS)
     - -0.907, -12.65 ns
     - -0.870, -7.77 ns
   * - after global-route repair, fast hold
     - -0.279 ns
     - -0.274 ns
   * - after global-route repair, shift hold slow, fast
     - +0.203, -0.162 ns
     - -0.580, -0.693 ns
   * - register to leaf, p50, p90, max
     - 20.4, 42.2, 739.6 um
     - 19.4, 34.6, 323.0 um
   * - registers over 200 um from their leaf
     - 133
     - 3
   * - register clock pin slew, typical, worst
     - 423.4 ps, 28 pins over 120 ps, 16 over 150 ps
     - 70.0 ps, none over 120 ps
   * - clock gate pin slew, typical, worst
     - not read
     - 72.1 ps
   * - clock buffers
     - 1,691
     - 1,706
   * - spare tie nets
     - 300 of 6 or 8 inputs
     - 1,000 of 1 to 4 inputs

The trial meets the clock slew bound with a wide margin on global-route
wires, without moving a clock pin after routing. The farthest register
left, 323 um from its leaf, is a code memory collar's ``compare_data``
register on its SRAM clock tree, which the leaf step does not treat.
Shift-mode hold after the global-route repair is worse, by 0.78 ns at the
slow corner. The worst endpoints at the fast corner are scan inputs and
first synchronizer stages whose capture clock comes about 2 ns after the
launch in shift mode:

::

   u_core.u_smp_capture.u_sync_smp_rst.stage1_reg/D (sg13g2_sdfrbpq_1)    1.99    1.29   -0.69 (VIOLATED)
   u_core.u_mbist.port_b_reg/SCD (sg13g2_sdfrbpq_1)    1.97    1.28   -0.69 (VIOLATED)
   u_core.u_combiner.cap_shift[3]_reg/SCD (sg13g2_sdfrbpq_1)    2.02    1.45   -0.57 (VIOLATED)
   u_core.u_seg_buffer.held_q[35]_reg/SCD (sg13g2_sdfrbpq_1)    1.92    1.41   -0.50 (VIOLATED)
   u_core.u_spi_slave.u_sync_csn.stage1_reg/D (sg13g2_sdfrbpq_1)    1.97    1.50   -0.48 (VIOLATED)

In shift mode every register runs on ``clk_core``, so these paths cross
from one tree to another. The refined leaves and the paired gates change
the latency of the gated and sample-domain trees against the main one,
and the repair of the stage did not close the difference. This has not
been read further; the ECO's hold repair would see it again.

DETAILED ROUTE
--------------

We then ran the route stage of the trial at 12 threads (1,174 s, same
settings, commit e1df93a) and read the clock pins on each build's own
extraction at the typical corner, with ``make clock-leaves
CLOCK_EXTRACT=1`` (the kit's nominal rules). On the release layout after
the trim the same reading gives 140.1 ps where sign-off reads 138.8 ps,
so it tracks sign-off's clock slew check to a few picoseconds.

.. list-table::
   :header-rows: 1

   * - figure, typical corner, extracted
     - release build, route stage (b53a159)
     - release build, final (after the ECO and trim)
     - trial, route stage (e1df93a)
   * - register clock pins, worst
     - 194.9 ps, 9 over 150 ps, 12 over 120 ps
     - 140.1 ps, 6 over 120 ps
     - 49.7 ps, none over 120 ps
   * - clock gate pins, worst
     - 222.6 ps, 8 of 10 over 150 ps
     - 222.4 ps, 6 of 10 over 150 ps
     - 42.3 ps
   * - router violations
     - 0
     - 0
     - 0
   * - antenna nets left to the ECO
     - 92
     - 0 after the trim
     - 126
   * - wire
     - 4.43 m
     - 4.44 m
     - 4.44 m

The routed tree of the trial meets the 150 ps bound with a wide margin,
and the 120 ps aim, with no clock pin moved after routing. It leaves 34
more antenna nets to the ECO than the release build.

SHIFT HOLD
----------

We read the shift-mode session of the trial's global route stage again,
from its database before the shift repair (``grt_func.odb``), in
sessions of our own at 8 threads. On global-route parasitics the worst
shift hold before repair is -3.033 ns at the slow corner and -1.719 ns at
the fast one, as in the stage. The worst endpoints are pad inputs that
reach a first synchronizer stage or a scan input with no cell between,
against a capture clock about 2 ns late at the fast corner:

::

   0.164 ^ pad_smp_rst_n/p2c (sg13g2_IOPadIn)
   0.314 ^ u_core.u_smp_capture.u_sync_smp_rst.stage1_reg/D (sg13g2_sdfrbpq_1)
   2.057   clock network delay (propagated)
  -1.619   slack (VIOLATED)

The shift constraints hold such inputs from 0 ns after ``clk_core`` at
its pin, so every such path needs about 2 ns of delay cells. The
release build's stage closed the same misses (-2.935 ns) with 192
buffers. On the trial the repair ran over 160 iterations at -2.287 ns,
inserting buffers and taking them out again, and ended with 4 buffers
and one resized cell:

::

   [INFO RSZ-0046] Found 205 endpoints with hold violations.
       final |       1 |       4 |            0 |    +0.1% |  -0.695 |  -3.705 | u_core.u_smp_capture.u_sync_smp_rst.stage1_reg/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The smp_rst_n path then had three delay cells of the five it needs. On
placement parasitics the same repair closed with 131 buffers, so the
stall belongs to the repair on global-route parasitics, not to the
tree. We have not found why it stalls on this database and not on the
release build's.

The grt stage now puts a delay cell (``sg13g2_dlygate4sd3_1``) ahead of
each shift-mode hold endpoint still under the margin, at the endpoint's
cell, and times again on global routes, up to ``SHIFT_HOLD_ROUNDS``
rounds (flow/hold_cells.tcl). On the same database:

.. list-table::
   :header-rows: 1

   * - shift hold, global routes
     - slow corner
     - fast corner
   * - before repair
     - -3.033 ns
     - -1.719 ns
   * - after the repair
     - -0.580 ns
     - -0.693 ns
   * - after 4 rounds of delay cells (14, 6, 5 and 1 endpoints, 26 cells)
     - +0.203 ns
     - +0.051 ns

Setup in shift keeps 13.4 ns. Without names for the new cell and net,
``insert_buffer`` stopped with a segmentation fault in the naming of the
cell; the script names both.

Not run on the trial: the ECO, the trim, the final stage and sign-off.
The settings became the flow's defaults at commit d085924, with the
delay cells, and the next full pass is built with them.
