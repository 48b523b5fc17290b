Flow and sign-off timing
========================

On full pass 3 after the trim (commit 965b0fe) the final stage read the
code generator's fetch select (``fetch_ch[1]`` to ``shadow_p[63]``) at
-0.113 ns at the slow corner, while sign-off read the same path at
+0.071 ns. Both extract with the kit's nominal rules and scale the
capacitance by 1.12 and 0.88 for the slow and fast corners, and the two
slow SPEF files differ only in their date line.

We timed the final database in one-corner sessions (slow only, func
constraints, propagated clocks, the flow's slow SPEF) and changed only
the standard-cell Liberty:

.. list-table::
   :header-rows: 1

   * - standard-cell Liberty
     - launch latency (ns)
     - capture latency (ns)
     - CRPR (ns)
     - slack (ns)
   * - kit, revision 0.1.4 (the flow's ``LIB_FILES``)
     - 3.036
     - 2.611
     - 0.251
     - -0.113
   * - reference flow's platform copy, revision 0.1.3 (what sign-off reads)
     - 3.019
     - 2.630
     - 0.235
     - +0.071

::

   kit 0.1.4       u_core.u_code_gen.shadow_p[63]_reg/D   10.7623   10.8753   -0.1130 (VIOLATED)
   platform 0.1.3  u_core.u_code_gen.shadow_p[63]_reg/D   10.7660   10.6946    0.0714 (MET)

The second figure is sign-off's to the last digit, and the first is the
final stage's, so the multi-corner session adds nothing on this path.
The whole difference of 0.184 ns is the Liberty revision: each of the 40
cells of the data path is 1 to 3% slower in revision 0.1.4 (for example
``_46821_``, a ``sg13g2_nand3_1``, 0.326 ns against 0.317 ns at the same
load), which adds 0.163 ns to the data path and 0.018 ns to the launch
clock.
The extraction rules and corners already match.

We keep the flow on the kit's own, newer Liberty, and since release 1.1
sign-off times with it too.

Full pass 5 on both revisions
-----------------------------

Sign-off takes the kit's Liberty in place of its own when the
configuration names it as each corner's ``lib`` (commit 1eb70d5). We
timed full pass 5's final database (commit 5e9c955) that way with the
command's timing and corner checks alone, on the whole run's build:

::

   signoff run signoff/dalhart_acq.toml --only timing,corners --out build/signoff/lib014

::

   FAIL  slack        54 of 57 items passed, 82 s
         fail setup/func/slow_1p08V_125C: -0.044854 ns (at least 0), u_core.u_combiner.g_channel[2].pilot_pin[0]_reg/Q to u_core.u_combiner.sticky[2]_reg/D; 1 of 16456 endpoints miss, by 0.04485 ns in all
         fail setup/bist/slow_1p08V_125C: -0.044854 ns (at least 0), u_core.u_combiner.g_channel[2].pilot_pin[0]_reg/Q to u_core.u_combiner.sticky[2]_reg/D; 1 of 16456 endpoints miss, by 0.04485 ns in all
         fail hold/shift/fast_1p32V_m40C: -0.002656 ns (at least 0), u_core.u_spi_slave.miso_shift[15]_reg/Q to u_core.u_spi_slave.frame_ready_reg/SCD; 1 of 16436 endpoints miss, by 0.002656 ns in all
   PASS  corners      15 of 15 items passed, 82 s

Worst slack of each check in each mode and corner, from the command's
path tables. The 0.1.3 column is the whole pass 5 run's sign-off, the
0.1.4 column the run above; both on the same extraction.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - 0.1.3 (ns)
     - 0.1.4 (ns)
     - change (ns)
   * - func
     - slow_1p08V_125C
     - setup
     - +0.165
     - -0.045
     - -0.210
   * - func
     - slow_1p08V_125C
     - hold
     - +0.243
     - +0.220
     - -0.023
   * - func
     - slow_1p08V_125C
     - recovery
     - +0.548
     - +0.472
     - -0.076
   * - func
     - slow_1p08V_125C
     - removal
     - +1.035
     - +1.025
     - -0.010
   * - func
     - typ_1p20V_25C
     - setup
     - +1.660
     - +1.612
     - -0.048
   * - func
     - typ_1p20V_25C
     - hold
     - +0.138
     - +0.120
     - -0.018
   * - func
     - typ_1p20V_25C
     - recovery
     - +3.007
     - +2.961
     - -0.046
   * - func
     - typ_1p20V_25C
     - removal
     - +0.614
     - +0.608
     - -0.006
   * - func
     - fast_1p32V_m40C
     - setup
     - +2.434
     - +2.394
     - -0.040
   * - func
     - fast_1p32V_m40C
     - hold
     - +0.064
     - +0.051
     - -0.013
   * - func
     - fast_1p32V_m40C
     - recovery
     - +3.378
     - +3.341
     - -0.037
   * - func
     - fast_1p32V_m40C
     - removal
     - +0.378
     - +0.373
     - -0.005
   * - bist
     - slow_1p08V_125C
     - setup
     - +0.165
     - -0.045
     - -0.210
   * - bist
     - slow_1p08V_125C
     - hold
     - +0.243
     - +0.220
     - -0.023
   * - bist
     - slow_1p08V_125C
     - recovery
     - +0.548
     - +0.472
     - -0.076
   * - bist
     - slow_1p08V_125C
     - removal
     - +1.035
     - +1.025
     - -0.010
   * - bist
     - typ_1p20V_25C
     - setup
     - +1.660
     - +1.612
     - -0.048
   * - bist
     - typ_1p20V_25C
     - hold
     - +0.138
     - +0.120
     - -0.018
   * - bist
     - typ_1p20V_25C
     - recovery
     - +3.007
     - +2.961
     - -0.046
   * - bist
     - typ_1p20V_25C
     - removal
     - +0.614
     - +0.608
     - -0.006
   * - bist
     - fast_1p32V_m40C
     - setup
     - +2.434
     - +2.394
     - -0.040
   * - bist
     - fast_1p32V_m40C
     - hold
     - +0.064
     - +0.051
     - -0.013
   * - bist
     - fast_1p32V_m40C
     - recovery
     - +3.378
     - +3.341
     - -0.037
   * - bist
     - fast_1p32V_m40C
     - removal
     - +0.378
     - +0.373
     - -0.005
   * - shift
     - slow_1p08V_125C
     - setup
     - +14.851
     - +14.826
     - -0.025
   * - shift
     - slow_1p08V_125C
     - hold
     - +0.217
     - +0.176
     - -0.041
   * - shift
     - typ_1p20V_25C
     - setup
     - +18.734
     - +18.716
     - -0.018
   * - shift
     - typ_1p20V_25C
     - hold
     - +0.097
     - +0.066
     - -0.031
   * - shift
     - fast_1p32V_m40C
     - setup
     - +20.776
     - +20.762
     - -0.014
   * - shift
     - fast_1p32V_m40C
     - hold
     - +0.023
     - -0.003
     - -0.026

Setup at the slow corner loses 0.210 ns on the combiner's sticky flag,
about 3% of its 7.7 ns data path, as the fetch select lost 0.184 ns on
pass 3. Hold loses 0.013 to 0.041 ns, recovery 0.037 to 0.076 ns and
removal 0.005 to 0.010 ns. The 0.1.4 figures are the flow's own
final-stage figures to the digit (-0.045 ns setup), so flow and sign-off
now read the same view.
