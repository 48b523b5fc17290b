Cells by unit
=============

First synthesis of the full RTL with the flow's synthesis stage (slow corner,
delay-oriented ABC script, units kept apart until counted), at both tap
counts that were tried. Buffers are those that ABC inserted, flops the
mapped registers before scan. Pads and the 14 SRAMs are not counted.
The figures come from the stage's own table of each run (cells_by_unit.rst in
its build folder), one run at each tap count, on the RTL of commit ae5a551.

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 124 taps
     - cells at 88 taps
     - flops at 88 taps
     - area at 88 taps (um2)
   * - clk_rst
     - 33
     - 33
     - 10
     - 708
   * - smp_capture
     - 258
     - 258
     - 40
     - 3843
   * - spi_slave
     - 590
     - 605
     - 177
     - 12532
   * - regs
     - 3315
     - 3315
     - 629
     - 57531
   * - seg_buffer
     - 7308
     - 6306
     - 1385
     - 112068
   * - code_gen
     - 6306
     - 5915
     - 1156
     - 99209
   * - mf
     - 10885
     - 7722
     - 352
     - 92801
   * - rotator
     - 8447
     - 8538
     - 564
     - 102582
   * - combiner
     - 14835
     - 14674
     - 2053
     - 223376
   * - peak
     - 1710
     - 1700
     - 383
     - 30796
   * - rpt_port
     - 1640
     - 1640
     - 307
     - 25982
   * - mbist
     - 277
     - 277
     - 56
     - 4609
   * - glue at the top
     - 1
     - 1
     - 0
     - 7
   * - total
     - 55605
     - 50984
     - 7112
     - 766043

Both counts lie above the planned 32,000 cells, so the tap count was set to
88, the nearest. The standard-cell area at 88 taps, 0.766 mm2, lies below
the plan's estimate of 0.83 mm2: the count is high because the mapped
logic is made of small cells, not because the design is larger.
