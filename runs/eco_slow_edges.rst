ECO on full pass 2: buffers beside slow edges
=============================================

After the first ECO, sign-off read setup -1.703 ns, recovery -0.403 ns and
116 slew misses on full pass 2. The worst path lost 4.7 ns on two nets:

.. code-block:: text

     1  179.5077    2.6821    2.0781    9.7512 ^ _62438_/Y (sg13g2_o21ai_1)
     1  172.1112    2.1041    2.6203   12.3715 v _62439_/Y (sg13g2_o21ai_1)
                                      -1.7026   slack (VIOLATED)

The k2_scaled register sits at y = 1,432 um, the mux logic of the
squaring input at y = 2,283 to 2,332 um, and square_in[37] at y = 1,606
um, so each of the two gates drives about 0.8 mm of wire. sg13g2_o21ai_1
has no other size, and the stage's buffering stops on RSZ-0074, so
sizing could not help. The recovery path is the dp_release tree, built by
repair of buf_2 and buf_4 cells driving 300 to 520 fF each at 0.8 to
1.1 ns.

On the extracted routes 415 drivers had an edge over 1.2 ns (27 of them
pads), 124 of them sg13g2_o21ai_1, 57 buf_1 and 56 scan flops.

Fix
---

The ECO stage (commit 77f7f8e) now looks at every driver's slowest edge
on the extracted parasitics before sizing. A buffer or inverter over
0.9 ns goes up to size 8 (or 16 from 8); any other driver over 0.9 ns
gets an sg13g2_buf_8 beside it, made in the database, since insert_buffer
stops with signal 11 while naming it. Nets into an SRAM are held to
0.45 ns. Pad nets and pad cells stay out. Sizing for setup, hold repair,
legalization of the changed cells, reroute and one diode round follow as
before.

Run
---

ECO stage of commit 77f7f8e on full pass 2's routed database (flow
6f963ca), 8 threads on a machine shared with a drc run and full pass 3,
7,795 s:

.. code-block:: text

   eco: 837 slow drivers, 203 resized, 634 buffered
   setup repair: 3 endpoints, 2 cells upsized, worst +0.011 ns (new nets unextracted)
   hold repair: 36 endpoints, 33 buffers, worst +0.045 ns
   1,516 cells new or changed, 2,567 nets routed again
   router 11,181, 1,824, 1,563, 4, 0 violations; 4.43 m of wire
   antenna nets after the reroute 109; after the diode round's reroute 7

   final stage, the flow's extraction:
   extracted slow  setup wns -0.133 tns -0.330  hold worst slack 0.169
   extracted fast  hold worst slack 0.051

Sign-off on the final database (``signoff run --only
lock,slack,electrical,clocks,antenna,parasitics,corners,constrained,exceptions,sdc,placement``,
385 s):

.. list-table::
   :header-rows: 1

   * - check
     - after the first ECO (commit a7a1254)
     - after this ECO
   * - setup, func and bist, slow
     - -1.703 ns, 30 endpoints, 10.14 ns in all
     - -0.357 ns, 4 of 16,457 endpoints, 1.2 ns in all
   * - recovery, slow
     - -0.403 ns, 10 endpoints
     - -0.214 ns, 3 of 5,292 endpoints
   * - hold, every mode and corner
     - met, +0.043 ns
     - met, +0.039 ns
   * - slew, slow
     - 116 pins, worst 3.759 ns
     - 19 pins, all SRAM inputs, worst 0.671 ns against 0.595
   * - slew, typical and fast
     - A_DIN[11] of two code memories, 0.514 and 0.430 ns
     - the same pins, 0.507 and 0.424 ns
   * - capacitance, slow
     - 5 pins, worst 376.9 fF
     - none
   * - clock slew, typical
     - 208.8 ps on 9 pins
     - 185.19 ps on 9 pins
   * - antenna
     - 1 net
     - 7 nets, worst 1,140.79 on Metal3
   * - parasitics, corners, constrained, exceptions, sdc, placement, lock
     - pass
     - pass

What is left:

* Setup: the code generator's fetch select (fetch_ch[1] to shadow_p[63],
  about 30 gates through the SRAM read mux) and dp_release recovery to
  three combiner registers.
* SRAM input slews: the bound looks at the driver's edge only, but these
  nets lose their edge along the wire to the macro, so the edge at the
  SRAM pin is what must be bounded, with the buffer near the macro.
* Antennas: the reroute after 634 new buffers broke the rule on 109 nets,
  and one diode round left 7.

The GDS and views of the same commit were built in a copy of the build
with pass 2's stamps (gds stage 1,110 s, views 274 s). On them:

.. code-block:: text

   lvs (signoff --only lvs)   pass, 23 of 23 items, 3,191 s
   make check-final           1,000 spare gates, 1.52% of 65,979, tied, 168 um reach;
                              167,361 decap cells, no gap of 4 sites left
   make check-layers-final    65,894 signal nets, every wire on Metal1 to Metal5
   make check-floorplan-final die 3,160.08 um, core 2,419.2 um, utilization 53.9%
                              (53% gives 2,438.7 um), 72 pads on their sides
   make check-scan-final      8 chains of 892 to 893 flops shift on the final netlist

Sign-off's drc check on this GDS was started beside LVS; at about 3.4
hours on pass 2's earlier GDS, it had not ended at this commit.

The rest of sign-off on the same final database (``--only`` every check
but the timing group, drc and lvs; 3,971 s): design, size, bench (17),
coverage, mutants, gatesim (24), equiv, rtl, structure, crossings (16),
placement, macros, grid, power (79.2 mW at the workload, 68.9 mW without
the pads), ir (VDD 0.53%, 6.38 mV; VSS 0.43%, 5.21 mV), goals and record
pass; antenna (7 nets) and routing's top-layer item (the 48 bond-pad
ports, a tool row) stay open.
