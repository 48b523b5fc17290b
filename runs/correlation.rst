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

We keep the flow on the kit's own, newer Liberty. The flow then repairs
to a view about 2% slower than sign-off's, which is margin in sign-off's
terms. Note that the path misses setup by 0.113 ns at the slow corner
in the kit's current revision, so the fetch select stays an open item
(README, Open) until the RTL change after freeze is made or the margin
is shown on the release run.

Not run: the same comparison at the fast corner for hold, and in the
bist and shift modes.
