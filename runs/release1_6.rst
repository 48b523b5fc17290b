Release 1.6 build
=================

Release 1.6 is release 1.5's layout up to detailed routing, with the
ECO and every stage after it run again by the flow of commit e138e8e.
Release 1.5 passed sign-off on both revisions but missed two own checks:
utilization 54.030% against 53 +- 1, and 8 SRAM BIST data pins without
a diode beside them (``macro-diodes``).

CAUSE
-----

* ``macro-diodes``: the trim buffered two SRAM input nets at the pins
  (``trim_macro_buffer_0`` and ``_1``), then called the diode rule, which
  counted each new buffer as a driver within 20 um of its pins. Legalization
  came after the call and placed the buffers 58 to 76 um away, so the 8
  pins (``A_BIST_DIN`` and ``B_BIST_DIN`` bits 0 to 3 of the pilot SRAMs of
  channels 1 and 2) ended with no diffusion beside them. The ECO called the
  rule in the same order.
* Utilization: release 1.4 counted 53.872%, and the diodes beside SRAM and
  pad pins took 0.282 point more. Of what the ECO and trim added on release
  1.5's routes (0.263 point), the ECO's 651 buffers of slow drivers were
  the largest part (9,841 um2, 0.168 point): every slow driver that was not
  a buffer or inverter got a ``sg13g2_buf_4`` beside it, although most of
  them have a larger size of their own kind.

FIX
---

* ``flow/eco_diodes.tcl`` runs the rule after legalization, in up to three
  rounds. Every placed cell is held, so only each round's new diodes move,
  and their nets are routed again with the rest. The ECO and the trim call
  it where they called the rule before legalization. On release 1.5's trim
  database it found the 8 pins and covered them with 2 diodes.
* A slow driver of any kind goes up to the smallest size of its kind, 2, 4,
  8 or 16, that meets its bound on the routed wire, and only one that no
  size brings under its bound gets a buffer. Buffers and inverters also
  try size 2, which the ECO skipped before.

The grt stage still calls the rule after repair and before that repair's
buffers are legalized. Its pins pass ``macro-diodes`` on this layout and
on release 1.5's, where no pin that the grt stage covered failed.

BUILD
-----

``make gds views NUM_CORES=13`` at commit e138e8e on release 1.5's
build. The stamps of synthesis through detailed routing held, so make
ran the ECO, trim, final, GDS and views.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - slow drivers after routing
     - 959: 308 resized, 651 buffered
     - 959: 614 resized, 345 buffered
   * - ECO buffers of slow drivers and SRAM inputs
     - 678 ``sg13g2_buf_4``, 9,841 um2
     - 372, 5,400 um2
   * - diodes beside macro and pad pins, ECO and trim
     - 14 and 5
     - 20 and 1
   * - antenna nets after the ECO's reroute, after its rounds
     - 179, 1 (the trim mended it)
     - 134, 0 (16 and 4 after the first two rounds)
   * - utilization after the ECO, after the trim
     - 54.023%, 54.030%
     - 53.931%, 53.932%
   * - all diodes
     - 16,482 um2, 0.282 point
     - 2,950 cells, 16,057 um2, 0.274 point
   * - flow's extracted setup slow, hold fast
     - +0.156 ns, +0.049 ns
     - +0.159 ns, +0.050 ns
   * - ECO, trim at 13 threads
     - 3,722 s, 1,914 s
     - 5,119 s, 1,329 s

The ECO took longer for its three diode rounds, each with a reroute.

SIGN-OFF
--------

Revision A, by the commands of ``make signoff-reva`` run by hand so that
they could run side by side: ``signoff run signoff/dalhart_acq.toml
--record`` with ``NUM_CORES=10`` (7,873 s), our own checks by their make
targets, and the command of ``check-antenna-final`` beside sign-off
(6,893 s at 4 threads)::

    PASS  antenna      1 of 1 items passed, 143 s
    PASS  lvs          23 of 23 items passed, 3030 s
    PASS  drc          3 of 3 items passed, 7851 s
    SIGNOFF PASS dalhart_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS macro-diodes: 5785 pins, each with a diode within 70 um or a driver within 20 um
    PASS utilization: planned 53.3%, now 53.9% (macros and cells without fill or decap), target 53 +- 1.0, 53.0% gives a core of 2440.4 um on a side
    STANDS Ant.b_Metal2: gate at (1134.41, 848.78), ratio 200.1 against 200
    STANDS Ant.b_Metal2: gate at (1134.67, 847.31), ratio 200.1 against 200
    antenna check: passed, 2 gates over the ratio and within 1.10 times it

The two gates are those of release 1.5, inside the scan flop
``u_code_gen.g_mem[2].u_collar.data_q_reg``. Every other own check
passed: spares, ties, reach, decap, layers, floorplan, scan shift on all
8 chains, the four-state reset check on the RTL and the synthesized
netlist, and grid current (worst 46.5%, a VSS Metal1 rail).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 A
     - release 1.6 A
   * - setup, slow; hold, fast
     - +0.156 ns; +0.049 ns
     - +0.159 ns; +0.050 ns
   * - recovery, slow
     - not kept
     - +1.798 ns
   * - clock slew, typical
     - 48.8 ps
     - 52.5 ps
   * - power at the workload; IR, VDD
     - 83.74 mW; 0.505%
     - 83.67 mW; 0.503%
   * - wire
     - 4.696 m
     - 4.694 m
   * - utilization; ``macro-diodes``
     - 54.030%; 8 pins fail
     - 53.932%; pass

Revision B, the metal-only ECO on this layout (``make revb-gds revb-views
NUM_CORES=4`` in a second checkout holding a copy of revision A's build),
routed its 28 changed nets clean in its second round (3,015 s). ``signoff
run signoff/dalhart_acq_revb.toml --record`` with ``NUM_CORES=10``
(8,168 s)::

    PASS  frozen       11 of 11 items passed, 700 s
    PASS  drc          3 of 3 items passed, 8157 s
    SIGNOFF PASS dalhart_acq-revb: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.156 ns, hold +0.050 ns, 0 cells added, removed, resized or
moved. Every own check passed as on revision A (990 free spares and 10 in
use), and the stricter deck passed its GDS with the same 2 gates at 200.1
(7,736 s at 4 threads).
