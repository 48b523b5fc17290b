Dalhart-ACQ plan
================

Dalhart-ACQ is a Galileo E1 and GPS L1C acquisition chip in IHP SG13G2. It
searches assisted windows of 128 quarter-chip code phases by four Doppler
bins on four satellites at once, with a segmented time-domain matched filter
of ``TAPS`` = 88 taps, coherent pilot sums and non-coherent data energy in
14 SRAMs, and one report per channel and dwell. The core clock is 117.5 MHz.
The behaviour at the pins, including the arithmetic of a dwell, is specified
in the interface note; this plan gives the sizes, the schedule, the units,
the clocking, the test structures and the floorplan.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - decimated rate
     - 4.092 Msps
     - 16.368 Msps / 4, four samples per chip
   * - segment
     - 88 samples, 21.51 us, 2,527 core cycles
     - 88 / 4.092 MHz * 117.5 MHz, at 28.71 cycles per sample
   * - sweep
     - 2,048 cycles
     - 4 channels * 4 bins * 128 phases, one per cycle
   * - idle tail
     - 479 cycles
     - 2,527 - 2,048; 1,513 cycles at 124 taps
   * - code period
     - 186 segments (E1), 465 (L1C)
     - 16,368 / 88 and 40,920 / 88
   * - replica window
     - 215 samples, at most 55 chips
     - ``TAPS`` + 127 samples from any sample offset
   * - segment sum
     - 10 bits signed, at most 264
     - 88 taps * 3
   * - rotated sum
     - 17 bits signed, at most 33,792
     - 264 * 64 * 2
   * - scaled value v
     - at most 528 at ``SHIFT`` = 0
     - 33,792 / 64
   * - coherent sums
     - 16 bits signed, I and Q in one 32-bit SRAM word
     - 2P 512x32, address = bin * 128 + phase
   * - energy
     - 32 bits unsigned, two channels per 64-bit word
     - 1P 512x64, written by bit mask

Tap count. ``TAPS`` is a parameter of the matched filter, the segment
buffer and the code generator, with the values 88, 124 and 132 of the
accepted range that divide both code periods in samples and are multiples of
four, so that a code period holds whole chips. At the first synthesis the
chip counted 55,605 standard cells at 124 taps and 50,984 at 88 (see the
cells-by-unit record in runs/), both above the planned 32,000, so we use 88,
the nearest.

Largest signal and dwell without saturation. A pilot of correlation
amplitude a per decimated sample adds about a M / 2^``SHIFT`` to a coherent
sum over a dwell of M decimated samples, whatever the tap count. The
strongest cases of the plan's review have a near 0.17: an L1C pilot at
45 dB-Hz adds about 7,000 per code period of 40,920 samples, and an E1 pilot
at 42 dB-Hz reaches about 68,000 over 100 ms (409,200 samples). A 16-bit sum
holds 32,767, so a dwell fits while a M / 2^``SHIFT`` < 32,767. The L1C dwell
of 50 ms (204,600 samples, about 35,000) needs ``SHIFT`` >= 1, and the E1
dwell of 100 ms needs ``SHIFT`` >= 2. At ``SHIFT`` = 2 the largest pilot that
fits a 100 ms dwell has a = 0.32. Noise of about 1.9 rms per decimated sample
grows as 1.9 sqrt(M) / 2^``SHIFT``, which is 304 per component at
M = 409,200 and ``SHIFT`` = 2, far above the rounding step, and symmetric
rounding adds no bias. Energies of two 16-bit components reach 2^31, and up
to 255 folds are clamped at 2^32 - 1 with the saturation flag.

Schedule
--------

Cycle 0 is the cycle in which a segment completes and is copied from the
assembly register into the held register.

.. list-table::
   :header-rows: 1

   * - cycles
     - activity
   * - 0 to 2,047
     - sweep; channel c's window is 512c to 512c + 511, bin b of it starts
       at 512c + 128b
   * - window of c - 1
     - replica fetch for channel c into its shadow register
   * - 2,048 onwards (idle tail)
     - fetch for channel 0 of the next segment
   * - window + pipeline
     - read of pilot and data sums on port A at t, registered at t + 1,
       written on port B at t + 2; no forwarding, since an address returns
       only in the next segment
   * - 1,024 to 2,048 plus pipeline
     - fold of pair 01: one read and one masked write of energy01 per
       address, data sums read on port A of the idle data SRAMs
   * - 2,048 to 3,072 plus pipeline
     - fold of pair 23 into energy23
   * - window + pipeline
     - dwell-end energy, read of stored energy, peak decision, report

No fold meets a window that uses the same SRAM at any tap count: the fold of
pair 01 follows channel 1's window and ends before channel 0's next window,
and the fold of pair 23 may run into the next segment (at 88 taps until
cycle 545) but ends before channel 2's window at 1,024. The shortest code
period is two segments, so a fold always ends before a dwell-end read of the
same energy SRAM.

Replica fetch. A channel's shadow register holds the pilot and data chips of
the next window, aligned so that chip 0 is the window's first chip, with the
pilot chips already multiplied by the secondary chip of their code period.
Three 64-bit words of each code and up to two secondary words are read, then
shifted into alignment one chip per cycle. The sliding replica register is
loaded from the shadow at the start of each bin run and moves one sample per
cycle.

Units
-----

One module per file in rtl/. The table gives each unit and the signals
that cross between unit groups; signals inside the datapath are the
datapath's own.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``dalhart_acq``
     - all
     - pad ring and ``acq_core``
   * - ``acq_core``
     - all
     - unit instances and wiring
   * - ``clk_rst``
     - all
     - test-mode clock muxes, reset synchronizers, soft reset
   * - ``smp_capture``
     - ``clk_smp``, ``clk_core``
     - pad registers, decimation, toggle and held word, front-end stop
   * - ``spi_slave``
     - ``clk_spi``
     - shift logic, write and read crossings
   * - ``regs``
     - ``clk_core``
     - register file, code memory access, refusals
   * - ``seg_buffer``
     - ``clk_core``
     - assembly and held segments, segment counter, channel states, sweep
       counter
   * - ``code_gen``
     - ``clk_core``
     - code SRAMs, replica fetch, shadow and sliding replica registers
   * - ``mf``
     - ``clk_core``
     - 88 taps, four pipelined adder trees
   * - ``rotator``
     - ``clk_core``
     - phase accumulators, sine and cosine table, complex rotation
   * - ``combiner``
     - ``clk_core``
     - scaling, coherent sums in the 2P SRAMs, folds, dwell-end energy
   * - ``peak``
     - ``clk_core``
     - neighbour comparison, best candidate, report words
   * - ``rpt_port``
     - ``clk_core``
     - report queue, output registers, ``clk_rpt``
   * - ``mbist``
     - ``clk_core``
     - March C- controller
   * - ``mbist_collar_sp``, ``mbist_collar_dp``
     - SRAM clock
     - BIST pins of one SRAM, local compare, enable guard
   * - ``sram_sp_512x64``, ``sram_dp_512x32``
     - SRAM clock
     - macro wrappers, delay select tied to 1
   * - ``clk_gate``, ``clk_mux``, ``sync_bit``, ``rst_sync``
     - any
     - cell wrappers

Signals between the periphery (``clk_rst``, ``smp_capture``, ``spi_slave``,
``regs``, ``rpt_port``, ``mbist``) and the datapath (``seg_buffer``,
``code_gen``, ``mf``, ``rotator``, ``combiner``, ``peak``). All are in the
``clk_core`` domain and registered at their source unless noted. Buses
indexed by channel pack channel c at bits [c*W +: W].

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from
     - to
     - meaning
   * - ``rst_core_n``
     - 1
     - ``clk_rst``
     - all core units
     - ``rst_n`` with synchronized release; ``rst_n`` in test mode
   * - ``rst_dp_n``
     - 1
     - ``clk_rst``
     - datapath, ``rpt_port`` queue, ``mbist``
     - ``rst_core_n`` and not in soft reset; ``rst_n`` in test mode
   * - ``dp_release``
     - 1
     - ``clk_rst``
     - ``rpt_port``
     - not in soft reset, as data: clears the report registers at their
       launch edge
   * - ``rst_front_n``
     - 1
     - ``clk_rst``
     - ``smp_capture``
     - ``rst_n`` and ``smp_rst_n``, asserted at once and released on
       ``clk_core``, so a pulse of any length stops the front end
   * - ``sample_valid``
     - 1
     - ``smp_capture``
     - ``seg_buffer``
     - one-cycle pulse per decimated sample
   * - ``sample_i``, ``sample_q``
     - 2 each
     - ``smp_capture``
     - ``seg_buffer``
     - sign (bit 1) and magnitude (bit 0), valid with ``sample_valid``
   * - ``smp_stop``
     - 1
     - ``smp_capture``
     - ``seg_buffer``, ``regs``
     - level: front end stopped (``rst_front_n`` low, or 64 cycles without
       a sample since the last one)
   * - ``cfg_shift``
     - 4 x 4
     - ``regs``
     - datapath
     - channel registers, stable while the channel is armed
   * - ``cfg_start_seg``, ``cfg_code_phase``, ``cfg_doppler``,
       ``cfg_bin_step``
     - 4 x 16 each
     - ``regs``
     - datapath
     - as above
   * - ``cfg_period_segs``
     - 4 x 9
     - ``regs``
     - datapath
     - as above
   * - ``cfg_dwell_periods``
     - 4 x 8
     - ``regs``
     - datapath
     - as above
   * - ``cfg_sec_phase``, ``cfg_sec_len``
     - 4 x 11 each
     - ``regs``
     - datapath
     - as above
   * - ``det_thresh``
     - 32
     - ``regs``
     - ``peak``
     - detection threshold
   * - ``arm_set``, ``stop_set``
     - 4 each
     - ``regs``
     - ``seg_buffer``
     - one-cycle pulses: accepted write of ``ARM`` = 1 or ``STOP`` = 1
   * - ``clear_sticky``
     - 1
     - ``regs``
     - ``seg_buffer``
     - one-cycle pulse
   * - ``ch_armed``, ``ch_running``, ``ch_aborted``, ``ch_done``
     - 4 each
     - ``seg_buffer``
     - ``regs``, ``code_gen``
     - channel states; aborted and done are sticky
   * - ``seg_count``, ``sweep_len``
     - 16 each
     - ``seg_buffer``
     - ``regs``
     - ``SEG_COUNT`` and ``SWEEP_LEN``
   * - ``code_req``
     - 1
     - ``regs``
     - ``code_gen``
     - one-cycle pulse; ``code_write``, ``code_ch[1:0]``,
       ``code_addr[8:0]``, ``code_part[1:0]`` and ``code_wdata[63:0]`` are
       held until ``code_ack``
   * - ``code_ack``
     - 1
     - ``code_gen``
     - ``regs``
     - one-cycle pulse, within 16 cycles of ``code_req``, with
       ``code_refused`` and, for a read, the 16-bit part
       ``code_rdata[15:0]``
   * - ``soft_reset``
     - 1
     - ``regs``
     - ``clk_rst``
     - one-cycle pulse
   * - ``bist_start``
     - 1
     - ``regs``
     - ``mbist``
     - one-cycle pulse of an accepted start
   * - ``bist_busy``, ``bist_done``, ``bist_fail``
     - 1 each
     - ``mbist``
     - ``regs``, ``code_gen``, ``combiner``
     - ``bist_busy`` opens every SRAM clock gate and blocks functional
       access
   * - ``bist_map``
     - 14
     - ``mbist``
     - ``regs``
     - ``BIST_MAP``
   * - ``bist_bus``
     - 18
     - ``mbist``
     - every collar
     - broadcast operation, its encoding private to ``mbist`` and the
       collars
   * - ``bist_fail_code``
     - 4
     - ``code_gen``
     - ``mbist``
     - collar fail bits of the code SRAMs
   * - ``bist_fail_comb``
     - 10
     - ``combiner``
     - ``mbist``
     - pilot c at bit 2c, data c at 2c + 1, energy01 at 8, energy23 at 9
   * - ``rpt_push``, ``rpt_word[15:0]``
     - 17
     - ``peak``
     - ``rpt_port``
     - one word per pulse
   * - ``rpt_room``
     - 1
     - ``rpt_port``
     - ``peak``
     - at least four words free in the 16-word queue

Signals from the front of the datapath (``seg_buffer``, ``code_gen``,
``mf``) to its back (``rotator``, ``combiner``, ``peak``). Hypotheses carry
their own tags, so the back does not depend on the front's pipeline depth.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``hyp_valid``
     - 1
     - one hypothesis this cycle, 2,048 in consecutive cycles per sweep
   * - ``hyp_ch``, ``hyp_bin``, ``hyp_phase``
     - 2, 2, 7
     - its channel, bin and phase
   * - ``sum_pi``, ``sum_pq``, ``sum_di``, ``sum_dq``
     - 10 each, signed
     - its segment sums PI, PQ, DI, DQ
   * - ``sweep_start``
     - 1
     - pulse in the cycle the segment completes; the flags below are
       valid from it until the next ``sweep_start``
   * - ``seg_run``
     - 4
     - channel runs in this segment; cleared at once by an abort or
       ``STOP``, after which the back sends no normal report for it
   * - ``seg_first``, ``seg_period_first``, ``seg_period_last``,
       ``seg_dwell_last``, ``seg_had_fold``
     - 4 each
     - t = 0, k = 0, k = ``PERIOD_SEGS`` - 1, last segment of the dwell,
       q >= 1
   * - ``seg_t``
     - 4 x 17
     - t, the segment's index in its dwell
   * - ``seg_shift``, ``seg_doppler``, ``seg_bin_step``, ``seg_start_seg``
     - 4 x 4, 4 x 16 each
     - working copies of the channel's registers
   * - ``ch_abort``
     - 4
     - one-cycle pulse: the channel's dwell was aborted by a front-end
       stop; the back sends its abort report

The collars have these ports. ``func_men`` is the owning unit's memory
enable, and the collar passes it to the SRAM as ``sram_men``, held low for a
cycle either side of a change of ``BIST_EN``.

.. code-block:: verilog

   module mbist_collar_sp (
     input         clk, rst_n,
     input  [17:0] bist_bus,
     input         func_men,
     output        sram_men,
     output        sram_bist_en, sram_bist_men, sram_bist_wen, sram_bist_ren,
     output [8:0]  sram_bist_addr,
     output [63:0] sram_bist_din, sram_bist_bm,
     input  [63:0] sram_dout,
     output        fail);

   module mbist_collar_dp (
     input         clk, rst_n,
     input  [17:0] bist_bus,
     input         func_a_men, func_b_men,
     output        sram_a_men, sram_b_men,
     output        sram_bist_en,
     output        sram_a_bist_men, sram_a_bist_wen, sram_a_bist_ren,
     output [8:0]  sram_a_bist_addr,
     output [31:0] sram_a_bist_din, sram_a_bist_bm,
     output        sram_b_bist_men, sram_b_bist_wen, sram_b_bist_ren,
     output [8:0]  sram_b_bist_addr,
     output [31:0] sram_b_bist_din, sram_b_bist_bm,
     input  [31:0] sram_a_dout, sram_b_dout,
     output        fail);

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - registers
   * - ``clk_core``
     - 8.51 ns
     - pad
     - every unit but the sample capture and SPI shift logic
   * - ``clk_smp``
     - 61.09 ns
     - pad, through a test-mode mux
     - ``smp_capture`` pad registers and decimator
   * - ``clk_spi``
     - 50 ns
     - pad, through a test-mode mux
     - ``spi_slave`` shift logic and held words
   * - ``clk_rpt``
     - 17.02 ns
     - toggle register at the east pads
     - none inside; forwarded with the report data

* In ``shift`` (``test_mode`` = 1) the muxes feed ``clk_core`` to the sample
  and SPI registers, so every chain shifts at 20 MHz on one clock.
* Each channel's two 2P SRAMs sit behind one clock gate, opened during the
  channel's window, its pair's fold and BIST. Each code SRAM has its own
  gate, opened by code accesses, replica fetches and BIST, and each energy
  SRAM one, opened by its pair's folds, dwell-end reads and BIST. Every gate
  has its test enable on ``scan_en``.
* Crossings: the decimated sample (toggle and held word, reset by ``rst_n``
  only and frozen while ``smp_rst_n`` is low), ``smp_rst_n`` into the core
  through a reset synchronizer on ``clk_core``,
  the SPI write (toggle with held address, data and command, reset by
  ``rst_n`` only), the SPI read request and its reply, and ``SMP_THRESH``,
  which is static while samples are used.
* ``rst_n`` asserts asynchronously everywhere and is released through
  ``rst_sync`` in the core and sample domains. The SPI shift logic is reset
  by ``rst_n`` low or ``spi_csn`` high, and after ``rst_n`` stays in reset
  until ``spi_csn`` has been high once.
* In ``test_mode`` every internal reset is ``rst_n``, so shifted data never
  fires a reset.

Test
----

* Full scan: eight chains stitched by placement with the kit's scan flops
  (``sg13g2_sdfrbpq_1``), clock gates with a test enable
  (``sg13g2_slgcp_1``), no chain ending on a synchronizer's first stage.
  ``scan_in`` and ``scan_out`` are declared in the RTL, with ``scan_out``
  driven low until the chains are stitched.
* Memory BIST: March C- on every port of the 14 SRAMs, started and read over
  SPI, leaving every SRAM cleared.

Latency budget
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - core cycles
   * - pad registers, decimation and hand-off of the last sample
     - 20
   * - sweep
     - 2,048
   * - pipeline from the last hypothesis to its energy and decision
     - 60
   * - report of four words at half rate with output registers
     - 10
   * - total (limit 2,200)
     - 2,138

Floorplan
---------

Die and core
~~~~~~~~~~~~

The core is sized for 53% utilization over macros and standard cells
together. The six 1P macros are the four code memories and the two energy
memories, and the eight 2P macros hold the pilot and data sums.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - 1P macros
     - 0.901 mm2
     - 6 * 784.48 um * 191.34 um
   * - 2P macros
     - 1.205 mm2
     - 8 * 685.49 um * 219.77 um
   * - macros
     - 2.106 mm2
     - sum of the above
   * - standard cells
     - 0.83 to 1.10 mm2
     - 0.83 mm2 estimated before scan and clock tree, then 12% for scan
       and 18% for the clock tree
   * - core
     - 5.54 to 6.04 mm2, side 2.35 to 2.46 mm
     - (2.106 + cells) / 0.53, square
   * - die
     - 3.09 to 3.20 mm side
     - core + 2 * 370 um: 180 um pad cell, 70 um bond pad, 70 um seal-ring
       offset, about 50 um for the core ring
   * - macro row
     - 2,155 um
     - 784.48 + 2 * 685.49
   * - inner gaps of a row
     - 99 to 151 um each
     - (core side - 2,155 um) / 2

The ring is not pad-limited. The 24 pads of 80 um on the east and north
sides take 1.92 mm of the 2.45 to 2.56 mm between the corner cells. The
four macro rows take 879 um of the core height (the 2P height sets the
row), which leaves 1.47 to 1.58 mm for the two island channels and the
spine.

The outline is set from the first placed netlist, with the growth from
scan and the clock tree added, and is fixed at RTL freeze. Note that the
estimate before growth would give inner gaps of 99 um, just below the
100 um we need.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 5c81728, the last change to ``rtl/`` and
``design.json``. Later RTL changes need a reason from a report, a review or
a failing test.

The first full pass to GDS (run record full pass 1) counts macros and
standard cells other than fill and decap at 53.0% of the core after
routing, with the clock trees and repair in. 53% of that area gives a core
of 2,419.5 um on a side, so the outline stays as placed:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 2,419.2 um x 2,419.2 um (5.85 mm2)
   * - die
     - 3,160.08 um x 3,160.08 um (9.99 mm2)
   * - pads
     - 72: west 12, south 12, east 24, north 24

The sign-off configuration holds the die and core sides as goals, and the
locked limits hold the die area (9,986,100 to 9,986,110 um2).

Full pass 2, after its ECO, counts 53.5% (``make check-floorplan-final``
on the final database of commit a7a1254): 53% of that area would give a
core of 2,431.4 um, 0.5% wider than placed. That is within the one point
that the floorplan check allows, so the outline stays. After the
slow-edge ECO (commit 77f7f8e, 634 buffers more) it counts 53.9%, and 53%
would give 2,438.7 um, 0.8% wider, still within the point. Full pass 3
after its ECO and trim (commit 6184469, and again with the trim of commit
965b0fe) counts 54.0%, and 53% would give
2,441.1 um, 0.9% wider, still within the point.

Macro arrangement
~~~~~~~~~~~~~~~~~

The macros form a north island for channels 0 and 1 and a south island for
channels 2 and 3, with a west-to-east spine between them. In each island
the two rows turn their pins toward the channel logic between them. The two
energy memories sit at the east end of the spine, energy01 with its pins
south and energy23 with its pins north, so they face each other across the
peak unit. Every signal pin of the kit's macros is on one long edge, so a
macro with its pins north is placed mirrored (MX). West is on the left.

::

                                     north pads (test)
         +------------------------------------------------------------------------+
   N1    |[        code0         ]    [      pilot0      ]    [      data0       ]|  pins south
         |                         channel 0 and 1 logic                          |
   N2    |[        code1         ]    [      pilot1      ]    [      data1       ]|  pins north
         |                                                                        |
         |                                                [       energy01       ]|  pins south
   west  | smp_capture  seg_buffer  code_gen  mf  rotator  combiner   peak        |  east pads
   pads  |                                                [       energy23       ]|  pins north
         |                                                                        |
   S2    |[        code2         ]    [      pilot2      ]    [      data2       ]|  pins south
         |                         channel 2 and 3 logic                          |
   S1    |[        code3         ]    [      pilot3      ]    [      data3       ]|  pins north
         +------------------------------------------------------------------------+
                               south pads (clock, reset, SPI)

The spine holds the sample capture at the west pads, then ``seg_buffer``,
``code_gen`` and ``mf``, ``rotator``, ``combiner`` and ``peak`` toward the
east, with ``rpt_port`` at the east pads. The other periphery units
(``clk_rst``, ``spi_slave``, ``regs``, ``mbist``) are placed in the spine
as well, and the south and north pad signals reach it through the inner
gaps of the rows.

The arrangement follows from these choices:

* Every macro's pins face logic, so no bus has to wrap around a macro.
* Each row is flush with the west and east core edges. This leaves two
  inner gaps of at least 100 um, through which the buses run between the
  spine and the island channel. If the measured core gives gaps below
  100 um, the code SRAMs move to the west end of the spine.
* The spine carries the sample, matched-filter and rotator flow from west
  to east, clear of macros up to the energy SRAMs, so it can use every
  signal layer.
* The code SRAMs are at the west end of their rows, next to the matched
  filter that takes the replica.
* The energy SRAMs are at the east, next to the peak unit and the report
  pads.
* Every SRAM output is registered beside the macro's pins. The slow-corner
  clock-to-output of 6.5 to 6.6 ns leaves under 1.5 ns of the 8.51 ns
  period, which is not enough for a wire across an island.
* Each channel accumulates its own sums beside its SRAMs, and each code
  SRAM's chip is picked beside it, so only about 355 nets per island
  cross the gaps to the spine.
* The space between the SRAM rows is shared 0.2 to each island channel
  and the rest to the spine: channels of 308 um and a spine of 924 um at
  the 2,419.2 um core. The SRAM-side logic fills under 10% of a channel,
  and a larger share starves the spine, whose logic then spills into the
  channels and crosses both rows (the first trial's overflow, see the run
  records).
* Each island's SRAM-side logic is placed in an exclusive region over its
  channel, found by name and by connection, and every other cell stays
  out of it.

Power
~~~~~

* Core ring and grid on TopMetal1 and TopMetal2, fed from the six ``VDD``
  and six ``VSS`` pads.
* Metal5 straps over every macro, down to its Metal4 supply pins.
* Metal5 straps across the logic (``flow/pdn_m5.tcl``, the flow's grid
  from commit d085924; release 1.0 has Metal5 over the SRAMs only, from
  ``flow/pdn.tcl``; run record Metal5 straps across the logic). Straps laid over follow-pins of their own net fail, since
  the grid generator drops every Metal1 to TopMetal1 stack that meets a
  shape in its middle layers and the rails under the straps are then left
  unconnected (PDN-0179). The straps therefore sit inside the rows, clear
  of the follow-pins, and connect to TopMetal1 only:

  * width 1.0 um, the widest strap that takes three Metal5 tracks and
    needs one cut. The largest strap current, 0.36 mA at 79.4 mW, needs
    only 0.18 um at the kit's 2 mA/um.
  * pitch 22.68 um, six row heights, so that every strap sits at the same
    height in its row. This is the first such multiple above 16.8 um
    (40 tracks), which keeps the straps within the 15% of Metal5 that the
    global router already holds back.
  * offset 1.68 um, which puts the first strap on the fourth track above
    the core's bottom rail, 0.87 um clear of the rail's via stacks.

  At global route on the pass 3 placement they take 12.3% of Metal5
  outside the SRAMs, leave Metal2 to Metal4 and the overflow of 0 as they
  were, and lower the estimated worst drop from 9.35 to 8.85 mV on VDD and
  from 8.02 to 7.82 mV on VSS (estimates, typical corner). In release 1.0
  the logic is fed from TopMetal1 through the follow-pins.
* Metal1 follow-pins along the standard-cell rows.
* Signals route on Metal1 to Metal5. This is measured by
  ``make check-layers-final`` on the final database, which is part of
  ``make signoff``. The sign-off command's routing check does not judge
  it, since every signal port of the chip is a bond pad of the kit's pad
  ring, drawn on TopMetal2.

Spare cells
~~~~~~~~~~~

Spare cells are placed in groups of about ten cells with their inputs tied,
about 1.5% of the instances in all. The groups sit on a grid of about
280 um pitch, so that no standard-cell site is more than 200 um from a
group. The island channels are included. Where a grid point falls on a
macro its group moves to the nearest standard-cell area, and a group is
added wherever a site is then left farther than 200 um away.

Metal-only changes
~~~~~~~~~~~~~~~~~~

Each spare group holds ten gates: two NAND2, two NOR2, an inverter and a
buffer of drive 4, a MUX2, an AOI21, an AOI22 and an XNOR2. Near a group a
metal-only change can:

* invert, gate or OR a signal, or form a function of up to four inputs,
  with two or three gates (a NAND2 or NOR2 with its inputs joined serves as
  an inverter);
* select between two signals, compare two bits, or buffer a slow net;
* change a constant, by moving loads between nets or onto a tie cell.

The mix holds no flip-flop, so a change that needs new state (a register,
a counter bit, a pipeline stage or a state of a state machine) is not
metal-only here. A spare flop with a tied clock is an unclocked register to
timing, and under dont_touch it stops the clock tree builder.

Every flop resets to 0, since the one scan flop of the design
(``sg13g2_sdfrbpq_1``) has a reset and no set. A bit that resets to 1 is
stored inverted, with an inverter ahead of D and one behind Q, as synthesis
does it. A metal-only change flips a bit's reset value the same way: one
spare inverter between the D logic and D, and one between Q and the bit's
functional loads. The scan load stays on Q, so the chain keeps its polarity
and its hold timing. A bit already stored inverted returns to plain storage
with two more inverters.

The nets whose pins change (the spare inputs and outputs, the nets that
gain or lose a load, the spares' tie nets) are routed in a session where
every other net is held as special wires, in rounds:

* a changed net keeps the part of its old wire that joins the pins it
  keeps, cut back from the pins it loses to the last junction; only the
  pins it gains are routed, to that part, which the session sees as a pin
  of the net. Its Metal4 and Metal5 segments stay as they were;
* a net that keeps no pin, whose kept part would not reach every kept
  pin, or that would still touch a lost pin, is routed whole;
* after a round with violations, a kept net in a violation is routed
  whole in the next round, and where a violation involves only routed nets
  and held wires, the held signal nets in it are released and routed
  whole. A round that changes neither list ends the stage with its
  violations, and so do four rounds.

New routes use Metal2 and Metal3, with Via1 onto the pins; a net routed
whole that ran on Metal4 or Metal5 before loses those segments. No other
wire moves. TopMetal1, TopMetal2 and their vias, which carry the grid,
never change.

Tie cells
~~~~~~~~~

Tie cells are placed beside their loads, with the Liberty fanout limit of 8
as their bound:

* spare gates of a group within 20 um of each other share a tie cell at
  their centre (full pass 4 gave each gate its own, 1,000 in all);
* constant loads of the logic (SRAM mask, BIST mask and data pins, register
  resets) in one 20 by 20 um square share the tie cell nearest their
  centre, 8 at most. The floorplan gives each load its own, 3,849 cells and 0.48% of
  the core on the Metal5 grid's build.

Tie nets thus span 40 um at most; the spare tie net that extracted open on
full pass 3 spanned 75 um. Full pass 5 has 313 spare tie cells and 1,718
logic tie cells for 3,849 loads. One spare tie net of 21 um still
extracted open there after the ECO, and the trim mended it.

Decap
~~~~~

Decap cells fill every row gap of four sites or more outside the spare
groups, and are inserted before detailed routing. Every segment starts a
sweep that steps the core current up from its idle level, so charge is
kept close to the switching logic.
