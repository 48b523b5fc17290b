Trial 2: islands fenced, spine enlarged, global route clean
===========================================================

Trial 1's overflow (572) came less from the SRAM-side logic, which was
already in the island channels, than from the spine: at a channel share of
0.3 the spine was too small for its logic, about 265,000 um2 of it spilled
into the channels, and 154 nets ran from the north channel to the south one
across both SRAM rows. The per-channel accumulators and chip pick of commit
5c81728 cut the nets that must leave an island from about 440 to 355.

Changes, in the order they were tried:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - place WNS / TNS (ns)
     - overflow
     - groute WNS / TNS (ns)
     - place / groute time
   * - trial 1
     - as committed in 6d7f821
     - -0.357 / -2.76
     - 572
     - -1.683 / -100.76
     - 218 s / 25 min
   * - E1
     - fences by name, share 0.3
     - density forced from 0.62 to 0.73; stopped
     - not routed
     - not routed
     - not recorded
   * - E2
     - share 0.2, fences on the energy SRAMs too
     - placer crash (RSZ-2008, target density below 0)
     - not routed
     - not routed
     - not recorded
   * - E3
     - share 0.2, island fences by name
     - -0.314, then DPL-0036 in detailed placement
     - not routed
     - not routed
     - not recorded
   * - ws7
     - RTL 5c81728, fences by name and by connection
     - -0.262 / -3.04
     - 0
     - -1.609 / -30.18
     - 502 s / 77 s
   * - ws8
     - ws7 without routability-driven placement (rejected)
     - -0.892 / -6.97
     - 0
     - -5.47 / -66.77
     - 239 s / 71 s
   * - trial 2
     - committed flow, ef03056
     - -0.207 / -2.96
     - 0
     - -1.616 / -30.31
     - 818 s (machine loaded) / 100 s

.. code-block:: text

   fence island_north: 3104 cells, 2419 x 260 um, 9.6% filled
   fence island_south: 3106 cells, 2419 x 260 um, 9.6% filled
   scan: 7143 flops in 8 chains of 892 to 893
   Metal2   980235  201062  20.51%   0 / 0 / 0
   Metal3  1183798  243424  20.56%   0 / 0 / 0
   Total   4843067  561350  11.59%   0 / 0 / 0

The channel share is 0.2 (channels 308 um, spine 924 um). Each island has an
exclusive region for the cells of its channels' SRAM logic, found by name
(g_channel, g_mem) and by connection (unnamed cells on a path from the
island's registers or SRAMs back into them). Repair buffers and spares that
land in a fence join it before detailed placement, without which that step
failed with DPL-0036.

Open after this run: setup at global route is -1.62 ns on the code
generator's fetch path, which now runs from the spine into both islands
and back in one cycle (the chip pick), and -0.51 ns of recovery into the
channel 1 pin registers. Both are left to repair after the clock tree.
Hold and shift-mode timing were not run here.
