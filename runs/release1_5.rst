Release 1.5 build
=================

Release 1.5 is a new layout of release 1.4's RTL, built from an empty
``build/``, with a diode beside every input of an SRAM or pad and beside
every gate that one drives. Release 1.4 passed sign-off on both
revisions, but its GDS breaks the antenna rule on 14 SRAM input nets.

CAUSE
-----

A stricter copy of the kit's antenna deck counts a gate as protected by
a driver or diode only from the metal layer that joins them, and counts
the metal and gates inside the macros. Measured with it, release 1.4's GDS
(both revisions, the same nets) has 14 nets over the ratio of 200, every
one listed an SRAM address input. Our own check with that deck (``make
check-antenna-final``, below) was written after release 1.4's build was
gone, so it has not run on that GDS.

.. list-table::
   :header-rows: 1

   * - pin
     - ratio
     - layer
   * - ``g_channel[3].u_data_sram`` ``A_ADDR[7]``
     - 242
     - Metal4
   * - ``g_channel[3].u_pilot_sram`` ``A_ADDR[7]``
     - 236
     - Metal2
   * - ``g_channel[3].u_data_sram`` ``A_ADDR[8]``, ``A_ADDR[4]``
     - 230
     - Metal4
   * - ``g_channel[3].u_data_sram`` ``B_ADDR[4]``
     - 229
     - Metal4
   * - ``g_channel[1]`` and ``g_channel[3]``, seven more address pins
     - 226 to 228
     - Metal2, Metal4
   * - two more nets
     - not listed
     - 

Both the flow's ``check_antennas`` and sign-off's antenna check pass
these nets, for two reasons:

* the SRAM's abstract gives its input's own wire as partial metal area
  (16.4 um2 on Metal2 against a gate area of 0.20 um2, a ratio of 82 or
  41% of the limit), which ``check_antennas`` leaves out;
* the kit's deck counts a gate as protected once any diffusion is on its
  net, even where that driver joins the net only on a higher metal.

The pads' abstracts carry no antenna values at all, so no check of the
flow sees a gate inside a pad either.

FIX
---

* ``flow/diodes.tcl`` gives every signal input of an SRAM or pad, and
  every gate that one drives, a ``sg13g2_antennanp`` beside it, unless a
  diode stands within 70 um (``DIODE_REACH``) or a driver within 20 um
  (``DRIVER_REACH``) on its net, both counted past the nearest row for a
  macro or pad pin. A tie cell or an ECO buffer placed at the pin is such
  a driver.
* The grt stage adds them before its first global route, again after
  repair and after shift-mode hold repair; the ECO and the trim add them
  for pins that their buffers move.
* ``check-final`` holds the final database to the same rule
  (``macro-diodes``), and ``check-antenna-final`` runs the stricter deck
  on the GDS. Up to 1.1 times the ratio may stand there. Both fail on
  their bad cases (``make check-final-bad``, ``make check-antenna-bad``).

On the tree database of the first trial the rule found 5,785 pins (4,200
SRAM inputs, 1,974 of them on tie cells, 1,536 gates driven by SRAMs, 27
pad inputs and 22 gates that pads drive). With one reach of 30 um for
diodes and drivers, 1,376 pins were left past it after legalization,
since the rows just outside the 20 um halo were full; with the reaches
above, 2,144 diodes were added and 7 pins were left, which the next call
covers.

BUILD
-----

``make gds views NUM_CORES=13`` from an empty ``build/`` at commit
f7446a0 (placement at 7 threads).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - time
   * - place
     - setup -0.382 ns, TNS -5.59 ns
     - 506 s
   * - tree
     - -0.049 ns after repair
     - 80 s
   * - grt
     - 2,144 diodes before the first route, 62 after repair, 68 after
       shift repair; setup -1.504 ns after repair, overflow 0 after 5
       extra iterations; 53.767% of the core, diodes 0.240 points
     - 2,555 s
   * - route
     - 0 violations, 75 antenna nets (left to the ECO)
     - 1,357 s
   * - ECO
     - -1.869 ns routed, 959 slow drivers (308 resized, 651 buffered),
       27 SRAM nets buffered, 14 diodes; 179 antenna nets after its
       reroute, 1 after three diode rounds; 54.023%
     - 3,722 s
   * - trim
     - 2 SRAM nets buffered, 5 diodes, 0 antenna nets; extracted setup
       +0.156 ns slow, hold +0.049 ns fast; 54.030%, diodes 0.282 points
     - 1,914 s
   * - GDS, views
     -
     - 289 s, 169 s

SIGN-OFF
--------

Revision A, ``make signoff-reva NUM_CORES=10 SIGNOFF_FLAGS=--record``::

    PASS  antenna      1 of 1 items passed, 108 s
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of sg13g2_IOPadOut16mA, sg13g2_IOPadOut30mA, bondpad_70x70
    PASS  drc          3 of 3 items passed, 6900 s
    SIGNOFF PASS dalhart_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.156 ns, hold +0.049 ns, IR 0.505%, 83.74 mW. The own checks:

::

    FAIL macro-diodes: 8 of 5785 pins without a diode within 70 um or a driver within 20 um
    FAIL utilization: planned 53.3%, now 54.0% (macros and cells without fill or decap), target 53 +- 1.0,
      53.0% gives a core of 2442.6 um on a side, off the target after routing

The stricter deck ran on the same GDS beside sign-off, by the command of
``check-antenna-final`` (6,178 s at 4 threads, 5.5 GB)::

    STANDS Ant.b_Metal2: gate at (1134.41, 848.78), ratio 200.1 against 200
    STANDS Ant.b_Metal2: gate at (1134.67, 847.31), ratio 200.1 against 200
    antenna check: passed, 2 gates over the ratio and within 1.10 times it

Both gates are inside one scan flop, ``u_code_gen.g_mem[2].u_collar.data_q_reg``.
The make target's own run of the deck was stopped after 37 minutes to
free the cores for revision B's sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 A
     - release 1.5 A
   * - stricter antenna deck
     - 14 nets over, up to 242 (measured)
     - 2 gates at 200.1, none over 220
   * - utilization
     - 53.872%
     - 54.030%
   * - setup, slow; hold, fast
     - +0.146 ns; +0.056 ns
     - +0.156 ns; +0.049 ns
   * - power at the workload; IR
     - 83.89 mW; 0.506%
     - 83.74 mW; 0.505%

OPEN
----

* Utilization is over 53 +- 1 by 0.030 points. The diodes take 0.282
  points, and the outline is fixed.
* The 8 pins of ``macro-diodes`` (``A_BIST_DIN`` and ``B_BIST_DIN`` bits 0
  to 3 of the pilot SRAMs of channels 1 and 2) have no diode on their net
  at the end, and their driver stands 58 to 76 um away. The trim moved
  them to two new buffers placed at the pins (``trim_macro_buffer_0`` and
  ``_1``), its call of the rule counted those buffers as drivers beside
  the pins, and legalization then moved the buffers away. The ECO has the
  same order. The rule must run again after the legalization of both
  stages; that change reruns the ECO and later stages and is not made.
* Revision B's ECO routed clean in its second round (4,605 s at 4
  threads). Its sign-off run ended ``SIGNOFF PASS dalhart_acq-revb: 30
  passed`` (frozen 11 of 11, LVS 23 of 23, DRC 3 of 3, setup +0.154 ns,
  hold +0.049 ns).
  Its own checks give the same two misses as revision A, and the stricter
  deck passes its GDS with the same 2 gates at 200.1.
* The stricter deck has not run on release 1.4's GDS.
