Trial 1: global route overflows at the island gaps
===================================================

The first full-size trial (commit 6d7f821, 88 taps, core 2,419.2 um, die
3,160.08 um) placed within the timing target but did not route globally.

.. code-block:: text

   worst slack max -0.357          (place, ideal clocks)
   tns max -2.764
   Layer   Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
   Metal2    980235  211186    21.54%       0 /  2 /  12
   Metal3   1183798  238075    20.11%       2 /  0 / 493
   Metal4   1196503   85329     7.13%       0 /  2 /  26
   Metal5   1482531   68895     4.65%       3 /  0 /  41
   Total    4843067  603485    12.46%       5 /  4 / 572
   [INFO GRT-0303] Global routing runtime = 00:25:13

Diagnosis
---------

Usage is 12% overall, so the overflow is local. Of the 550 congestion
markers, 516 have a capacity of 0 and lie just outside the east core edge
(x 2,800 to 3,000 um, y 700 to 1,100 and 1,900 to 2,100 um). Nets such as
the data SRAM pin registers of channel 3 leave the island channel round the
east end of a row, which is flush with the core edge, because the two inner
gaps of 131.9 um per row are full. The remaining markers sit at the mouths
of those gaps. The placement shows why: the spine is packed and the island
channels are nearly empty. The combiner muxed all four channels' 32-bit
SRAM words into one shared accumulator and drove its result back to every
SRAM, and the code generator brought all four 64-bit code words to the
spine to pick one chip bit, so every SRAM pin net crossed a gap.

Fix
---

* RTL: each channel accumulates its own sums beside its SRAMs, one word per
  island leaves for the spine, and each code SRAM's chip bit and readback
  part are picked beside it.
* Flow: placement regions keep each channel's SRAM-side logic in its
  island channel.

The next trial shows the result. Hold, detailed routing and DRC were not run.
