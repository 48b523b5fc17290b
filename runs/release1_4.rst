Release 1.4 build
=================

Release 1.4 is release 1.3's RTL and layout up to detailed routing, with
smaller repair in the ECO stage. Release 1.3 passed sign-off on both
revisions, but our floorplan check counted 54.035% of the core in macros
and cells other than fill and decap, against 53 +- 1 (runs/release1_3.rst,
Utilization). The ECO stage and every stage after it ran again on release
1.3's routed database, and revision B was made again on the new final
database.

CAUSE
-----

The ECO gives every driver whose slowest edge at the slow corner is over
its bound (0.9 ns, or 0.45 ns into an SRAM) a ``sg13g2_buf_8`` beside it,
and takes a slow buffer or inverter straight to size 8. On release 1.3
that was 743 buffers (684 beside slow drivers, 59 beside SRAM inputs) and
313 cells taken to size 8, with the reroute's diodes 0.45 points of the
core.

We timed release 1.3's final database with its own extraction after
swapping the 743 ECO buffers for smaller ones on the same wires:

.. list-table::
   :header-rows: 1

   * - ECO buffers
     - over their bound
     - worst edge
     - setup, slow
     - hold, fast
   * - ``sg13g2_buf_8`` (as built)
     - 0
     - 0.434 ns
     - +0.168 ns
     - +0.054 ns
   * - ``sg13g2_buf_4``
     - 0
     - 0.867 ns
     - +0.162 ns
     - +0.054 ns
   * - ``sg13g2_buf_2``
     - 25
     - 1.713 ns
     - not timed
     - not timed

A ``sg13g2_buf_8`` takes 23.6 um2 and a ``sg13g2_buf_4`` 14.5 um2, so the
larger buffer cost 6,740 um2, 0.115 points, for edges that a buffer of
half the size keeps within bound.

FIX
---

* The ECO buffers slow drivers with ``sg13g2_buf_4`` (``ECO_BUFFER_CELL``),
  which the trim's SRAM input buffering uses too.
* A slow buffer or inverter goes up through sizes 4, 8 and 16 and stops
  at the first whose edge meets its bound on the routed wire, where it
  went to size 8 at once.

ECO AND TRIM
------------

The ECO and trim ran on release 1.3's routed database (``make final``;
the stamps of synthesis through detailed routing held). The ECO ran at 4
threads beside revision B's sign-off of release 1.3 and took 9,824 s; the
trim ran at 12 threads and took 2,496 s.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - slow drivers; buffered; sized
     - 997; 684; 313
     - 997; 684; 313
   * - ``sg13g2_buf_4`` / ``sg13g2_buf_8`` after the ECO
     - 638 / 3,200
     - 1,597 / 2,241
   * - ``sg13g2_inv_4`` / ``sg13g2_inv_8`` after the ECO
     - 179 / 113
     - 273 / 19
   * - buffers, inverters and delay cells after the ECO
     - 200,261 um2
     - 190,879 um2
   * - diodes after the ECO
     - 5,166 um2
     - 5,068 um2
   * - utilization after the ECO
     - 54.031%
     - 53.869%
   * - ECO route violations; antenna nets after its diode rounds
     - 0; 2
     - 0; 1
   * - trim: SRAM nets buffered, cells new or changed, nets rerouted
     - 5, 14, 38
     - 1, 18, 40
   * - trim: antenna nets after its reroute, after its rounds
     - 4, 0
     - 2, 0
   * - final, extracted: setup slow, hold fast
     - +0.168 ns, +0.054 ns
     - +0.146 ns, +0.056 ns
   * - utilization, final
     - 54.035%
     - 53.872%

Of the 313 cells sized, 216 buffers and 94 inverters met their bound at
size 4. Setup lost 22 ps against release 1.3 and stays positive.

SIGN-OFF OF REVISION A
----------------------

``make signoff-reva NUM_CORES=10 SIGNOFF_FLAGS=--record`` on that build
(90 min), with revision B's ECO, final, GDS and views beside it for its
first hour:

::

   PASS  drc          3 of 3 items passed, 5132 s
   PASS  lvs          23 of 23 items passed, 2270 s
   SIGNOFF PASS dalhart_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS utilization: planned 53.3%, now 53.9% (macros and cells without fill or decap), target 53 +- 1.0, 53.0% gives a core of 2439.0 um on a side

Every own check passed. A first start of this run was stopped in its
first minutes because the build's checkout had no locked limits beside
it, so its lock check would have compared nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup, slow, func and bist
     - +0.168 ns
     - +0.146 ns (the same path)
   * - hold, fast
     - +0.054 ns
     - +0.056 ns
   * - recovery, slow
     - +1.821 ns
     - +1.852 ns
   * - clock slew, typical
     - 56.6 ps
     - 52.6 ps
   * - IR drop, VDD / VSS
     - 0.507% / 0.424%
     - 0.506% / 0.424%
   * - power at the workload
     - 84.24 mW
     - 83.89 mW
   * - wire length
     - 4.705 m
     - 4.703 m
   * - DRC, LVS
     - 3 of 3, 23 of 23
     - 3 of 3, 23 of 23
   * - utilization (own check)
     - 54.035%, failed
     - 53.872%, passed

REVISION B
----------

Revision B was made again on this final database; its ECO routed clean
in four rounds and ``make signoff-revb`` ended SIGNOFF PASS, 30 passed,
with every own check passing (runs/revb.rst, On release 1.4). Both
revisions of release 1.4 are signed off.
