Trial 2: clock trees and repair
===============================

The clock-tree stage of commit f427e9a ran on the trial 2 placement (global
route clean). The first attempt stopped in detailed placement (DPL-0036) on
seven clock buffers of the channel clock gates that landed over the SRAM
rows, outside their island region; the stage now legalizes with the same
widened reach as placement.

.. code-block:: text

   Total number of Clock Roots: 25.
   Total number of Buffers Inserted: 1680.
   Total number of Sinks: 7201.
   clk_core slow: 7014 registers, arrival mean 2.411 ns, from 2.239 to 4.592 ns
   clk_core fast: 7014 registers, arrival mean 1.043 ns, from 0.974 to 1.953 ns
   clk_smp slow: 26 registers, arrival mean 1.001 ns, from 0.997 to 1.004 ns
   clk_spi slow: 103 registers, arrival mean 1.584 ns, from 1.579 to 1.597 ns

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS slow (ns)
     - hold WNS slow (ns)
     - hold WNS fast (ns)
   * - after the tree
     - -0.448
     - -0.270
     - -0.121
   * - after repair
     - 0 (worst slack +0.014)
     - 0 (worst slack +0.129)
     - 0 (worst slack +0.050)

The latest clk_core sinks at 4.592 ns are the 17 report launch registers,
which take the falling edge (half a period, 4.255 ns) through their
test-mode clock mux; they are listed as clocked apart for pin timing in the
sign-off configuration. Parasitics are placement estimates; the figures
after routing and extraction are still to come.
