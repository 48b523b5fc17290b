Dalhart-ACQ design review
=========================

We reviewed the plan by reading it against the requirements in three
passes. The first pass followed ordinary operation, the second limits,
errors and mode changes, and the third the timing, area and power budgets.
Each finding was checked against the plan and the kit's data (SRAM and pad
datasheets, Liberty and LEF) before the plan was changed. The table gives
every finding with its fix and the bench run or sign-off run that covers it.
Bench runs are named by their plusarg, for example test=pairs.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 36 18

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Channels 0 and 1 run different codes, E1 on channel 0 (132 segments a
       period) and L1C on channel 1 (330), both with dwells of ten periods.
       At segment 3,299 channel 0 folds into energy01 while the dwell-end
       path of channel 1 reads energy01 every cycle. The single-port SRAM
       is asked for two accesses in one cycle.
     - serious
     - Each pair folds in one pass after the window of its odd channel
       (pair 01 in cycles 1,024 to 2,048, pair 23 in cycles 2,048 to 3,072,
       each plus the pipeline). Every address gets one read and one masked
       write, and each half of the word is written only for a channel that
       ends a code period but not its dwell. No dwell-end read meets a fold
       at any tap count.
     - test=pairs
   * - 2
     - A strong pilot overflows its 16-bit coherent sum. An L1C dwell of
       50 ms at 45 dB-Hz adds about 7,000 per code period and wraps in the
       fifth period, and an E1 dwell of 100 ms at 42 dB-Hz reaches about
       68,000. The strongest satellite loses its peak.
     - serious
     - A per-channel right shift (``SHIFT``) is applied before
       accumulation, the adds saturate, and the report carries a
       saturation flag. The plan derives the widths and the largest signal
       and dwell in its section Sizes.
     - test=saturation
   * - 3
     - The SRAM clock gates open only in a channel's window and fold. SPI
       code loads then reach an unclocked macro, and the replica of channel
       c + 1 cannot be read before its window. Fetching at the start of the
       window adds about 20 cycles per channel and the sweep runs past
       2,048 cycles.
     - serious
     - Every code SRAM has its own clock gate, opened by code accesses,
       replica fetches and BIST. The chips of the next channel are fetched
       into a shadow register during the current window, and those of
       channel 0 in the idle tail.
     - test=codeload, and test=workload, which prints sweep_cycles of at
       most 2,048
   * - 4
     - A reset synchronizer on ``clk_spi`` releases only at the second SCK
       edge of the first frame, so the command bit and the address MSB are
       lost.
     - serious
     - The SPI shift logic is reset asynchronously by ``rst_n`` low or
       ``spi_csn`` high, without a synchronizer, and its release is timed
       as a recovery check against ``clk_spi``. The interface note gives
       the wait after ``rst_n`` and requires ``spi_csn`` high while
       ``rst_n`` rises.
     - test=resets, which writes a register in the first transfer after
       each reset and reads it back
   * - 5
     - ``rpt_data`` is launched on the same ``clk_core`` edge as the
       ``clk_rpt`` toggle, through pads of the same kind into 10 pF. With
       5% derates the data reaches the pin before the clock, and hold
       against the 0 ns minimum output delay fails by 0.73 ns at slow and
       0.58 ns at fast.
     - serious
     - Report data is launched on the falling ``clk_core`` edge, half a
       core period after ``clk_rpt`` rises, and captured on the next
       rising edge of ``clk_rpt``. This leaves about 3.5 ns of hold margin
       and 4.3 ns of setup margin at slow.
     - sign-off timing of the report port in func at slow and fast
   * - 6
     - With 80 um gaps at both row ends and between macros, a row of code,
       pilot and data SRAMs (2,155 um) needs 2,475 um. This is wider than
       the 2,354 um core side that 53% utilization gives.
     - serious
     - Rows are placed flush with the west and east core edges, with two
       inner gaps of at least 100 um. The core side is set from the first
       placed netlist, including the growth from scan and the clock tree.
       If the gaps still come out below 100 um, the code SRAMs move to the
       west end of the spine.
     - global route of the trial placement with no overflow, and the
       floorplan check script in CI
   * - 7
     - ``smp_rst_n`` falls at decimated sample 57 of a segment. The toggle
       it clears looks like a new sample, the core stores the reset word,
       and every later sample of the dwell lands one phase late with no
       flag. A stopped front-end clock breaks the dwell in the same way.
     - serious
     - The hand-off toggle and held word are reset by ``rst_n`` only and
       are frozen while ``smp_rst_n`` is low. The core aborts running
       dwells on the synchronized ``smp_rst_n`` or after 64 core cycles
       without a sample, and the abort report is defined.
     - test=abort
   * - 8
     - BIST is started at cycle 700, inside the window of channel 1. Port
       B writes at cycle 701 while ``B_BIST_EN`` rises at 700, which the
       SRAM datasheet forbids, and March C- clears the loaded codes, so the
       search goes on with zero codes.
     - serious
     - BIST starts only while every channel is stopped, and a start at any
       other time is refused with a status bit. The collars hold ``MEN``
       and ``BIST_MEN`` low for one cycle either side of a change of
       ``BIST_EN``. BIST opens every SRAM clock gate, and the interface
       note states that BIST clears the memories.
     - test=bist, and BIST on the final netlist in gate simulation
   * - 9
     - A dwell of one period right after a dwell of ten periods has no
       fold, so its dwell-end path adds the stored energy of the old dwell
       and reports the old peak. After power-up it adds uninitialized SRAM
       contents.
     - serious
     - The stored energy counts as zero for a channel that has had no fold
       in the current dwell.
     - test=short
   * - 10
     - The shift entry of the limits holds every clock to 50 ns, but
       ``clk_rpt`` is divided from ``clk_core`` and runs at 100 ns in
       shift.
     - minor
     - The limits carry an optional ``clk_rpt`` entry at 100 ns for shift.
     - early and full sign-off in shift
   * - 11
     - In scan shift the soft-reset register and the reset synchronizers
       are scan flops driving asynchronous resets, so a shifted bit can
       clear the datapath part way along a chain.
     - minor
     - In ``test_mode`` every internal reset comes from ``rst_n``
       directly.
     - scan shift simulation through every chain on the final netlist
   * - 12
     - A mode 0 host that reads right after the address gets stale bits,
       because the word comes back through a synchronizer about three SCK
       edges later.
     - minor
     - Eight dummy SCK cycles come before the read data, as the interface
       note states in its section SPI.
     - test=spi
   * - 13
     - Every output drives 10 pF, above the Liberty capacitance limit of
       every output pad (0.66 to 2.63 pF at slow). The edge of a 4 mA pad
       is also longer than half a ``clk_rpt`` period.
     - minor
     - Outputs use 16 mA pads and ``clk_rpt`` a 30 mA pad. The pad pins
       are listed as macro pins, with the reason, in the sign-off
       configuration.
     - sign-off electrical check
   * - 14
     - At 88 taps a fold could still be running when a code period of one
       segment ends the dwell in the next segment.
     - minor
     - The shortest code period is two segments.
     - test=short
   * - 15
     - The locked limit of 64,000 cells lets the size check pass up to
       96,000 cells, three times the planned size.
     - minor
     - No change. The planned size is about 32,000 cells and the tap count
       is chosen to come nearest it. The limit is a ceiling at twice the
       estimate because synthesis settings alone move the count by half,
       and the die is sized from the measured count.
     - cell count at each synthesis in runs/

Cases from the second review
----------------------------

A second pass over the revised plan and interface note found five more
cases. Each is resolved in the design as follows.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 36 18

   * - no.
     - case
     - severity
     - resolution in the design
     - test
   * - 1
     - The start of a dwell was not tied to sample time, so a dwell could
       miss the assisted window and the boundaries of the data symbols.
     - serious
     - ``SEG_COUNT`` is readable over SPI, and each channel has a
       ``START_SEG`` at which its dwell starts. The host chooses the
       segment at the code-period boundary of the satellite.
     - test=align
   * - 2
     - After a front-end reset a restarted dwell would search the wrong
       code phases and report noise as a normal report.
     - serious
     - Running dwells are aborted with an abort report and ``ABORTED``
       set, and a new arm with fresh assistance is required. Only segment
       assembly restarts.
     - test=abort
   * - 3
     - A floor right shift before accumulation biases the sums by about
       -0.375 LSB at ``SHIFT`` = 2, which can cancel a weak pilot over a
       long dwell.
     - serious
     - The scaling rounds to nearest with ties away from zero, in the RTL
       and in the model. The same rounding covers the bits dropped by the
       rotator.
     - test=rounding
   * - 4
     - Raising ``spi_csn`` 25 ns after the last edge of a write would clear
       the held word and toggle of the crossing, and the write was lost.
     - serious
     - The toggle and the held address, data and command of the write
       crossing are reset by ``rst_n`` only. ``spi_csn`` resets only the
       bit counter and the shift register.
     - test=spi, test=resets
   * - 5
     - Releasing ``rst_n`` inside an SPI frame turned the rest of the frame
       into a new command.
     - minor
     - After ``rst_n`` the SPI shift logic stays in reset until
       ``spi_csn`` has been high once.
     - test=resets

Found during design
-------------------

These came up while the RTL, the model and the bench were written. They are
weaknesses of the plan rather than failing cases, and stay listed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - no.
     - case
     - severity
     - resolution
     - test
   * - 1
     - The candidate rule compares each energy with the hypotheses half a
       chip away with "at least". The largest energy of a channel always
       passes it, so the reported candidate is always the first hypothesis
       with the largest energy, and the side-peak test never changes a
       report. Its mutants survive every test for that reason.
     - minor
     - Kept as specified. A rule that matters would need a second
       candidate or a peak-shape test in the detection, which is a change
       of the specification.
     - none possible; listed as surviving mutants
   * - 2
     - The secondary chip and the data-symbol boundaries follow the signal
       only while ``CODE_PHASE`` is below ``TAPS``. With a larger value
       the window base wraps inside the first code period and the later
       segments of the period use the previous period's secondary chip.
     - minor
     - The interface note requires the host to start a dwell at the
       satellite's code-period boundary, which keeps ``CODE_PHASE`` below
       ``TAPS``.
     - test=align (one deliberate wrap dwell, checked against the model)
   * - 3
     - The first replica of a dwell is fetched while its start segment is
       assembled, so an arm written in that segment can miss its start.
     - minor
     - ``ARM`` must be written while ``SEG_COUNT`` is below
       ``START_SEG``. An arm that takes effect while ``SEG_COUNT`` equals
       ``START_SEG`` may start the dwell with that segment or wait until
       ``SEG_COUNT`` wraps, and ``CH_STATUS`` shows which once the segment
       has completed.
     - test=workload, test=align
   * - 4
     - Four mutants of the BIST collars and controller survive every run
       (the port-B compare of a collar, two collar registers without reset,
       and the phase that clears the fail bits). Each changes only how a
       faulty memory is detected, and the kit's SRAM models never fail, so
       no run of the bench can show them.
     - minor
     - A fault bench beside the design's own plants one fault per run in
       the kit's SRAM models, leaving the models in place, and expects
       ``BIST_FAIL`` with only the failing macro's bit in ``BIST_MAP``,
       then a clean second BIST run (see SRAM fault bench below). It
       kills the port-B compare mutant (``access_b_q`` of the data collar
       of channel 3) and the clear-phase mutant of ``bus_clear``. In the
       present draw one collar register without reset is left,
       ``compare_data`` of code memory 2, and it stays a survivor. It is
       loaded on every edge that loads ``compare_read``, which has a
       reset, so its start value never reaches the compare. The fault
       bench does not count at a release. Release 1.1's draw scored 26 of
       30 and 16 of 20 there, above the bars; for the draw of the present
       RTL see row 5.
     - test=bist_stuck, test=bist_coupling, test=bist_decoder,
       test=bist_port_b; ``compare_data`` listed as a surviving mutant
   * - 5
     - Three more mutants change nothing at the pins. The first flop of
       the sample toggle synchronizer without its reset: ``rst_n`` also
       clears the hand-off toggle, and the first ``clk_core`` edge after
       the release loads that flop while the core's reset synchronizer
       still holds the second one in reset. Its stale value would pass
       only with ``test_mode`` high, where every internal reset follows
       ``rst_n``, and func and bist tie that pin low. ``cap_first`` in the
       combiner loaded in every cycle rather than at ``sweep_start``:
       ``seg_first`` changes only at the segment end that raises
       ``sweep_start`` one cycle later. Bit 3 of channel 3's segment
       counter stuck at 1 after the increment: only the counter's return
       to 0 is used, which comes at a dwell start, or on an idle channel
       after 131,072 segments without one, and the next start clears the
       flags that it touches again.
     - minor
     - None possible at the pins; listed as surviving mutants. The
       general survivors of the present RTL's draw are the phase-2 test
       of row 1, ``compare_data`` of row 4 and this synchronizer flop,
       which leave the design's own bench at 25 of 30, one under the bar;
       in control logic it catches 16 of 20. test=rst_pulse puts 5 and
       6 ns ``rst_n`` pulses over a hand-off toggle at 1 and passes with
       the synchronizer's mutant.
     - test=rst_pulse; surviving mutants
   * - 6
     - Only the top six bits of a bin's phase reach the cosine and sine
       table, so a phase one LSB (2^-16 cycle) too high shows at the pins
       only in a segment where the correct phase has its low ten bits all
       ones. No earlier case planned such a phase, and one LSB added in
       the rotator's first stage to the phase of bins 0 and 1, or to that
       of bins 2 and 3, passed every other bench run.
     - minor
     - test=phase_edge runs two dwells of six segments on each channel,
       the first with its peak in bin 0 or 1 and the second in bin 2 or
       3. The satellites' Doppler values of 1365, -1229, -1025 and -683
       put the peak bin's phase at 0x0FFF, 0xE7FF, 0xFBFF and 0xF7FF in
       segment t = 3, 5, 1 and 3 of the dwell. The model requires each
       report to change when the peak bin's phase is one LSB higher. With
       either fault in the RTL the run fails, and the four reports of the
       affected bins carry the energies that the model gives for the
       higher phase.
     - test=phase_edge, in the run of test=rounding
   * - 7
     - Nets across an SRAM's or a pad's edge can break the antenna rule
       in the GDS while the flow's check and sign-off pass them. The
       SRAM's abstract gives its input's own wire only as partial metal
       (a ratio of up to 82 against 200), which ``check_antennas`` leaves
       out, the pads' abstracts carry no antenna values, and the kit's
       deck counts a driver as protection even where only a higher metal
       joins it. Release 1.4's GDS, measured by a stricter copy of that
       deck, has 14 SRAM address nets over the ratio, up to 242.
     - serious
     - The flow puts a diode beside every input of an SRAM or pad and
       every gate that one drives (flow/diodes.tcl; in the ECO and the
       trim after they legalize their new cells, flow/eco_diodes.tcl),
       ``check-final`` holds the final database to that rule, and
       ``check-antenna-final`` runs the stricter deck on the GDS. Both
       fail on a bad case.
     - ``make check-final``, ``make check-antenna-final``; bad cases in
       ``make test``

SRAM fault bench
----------------

The kit's SRAM models never fail, so the design's own bench cannot show
how BIST handles a bad memory. A second bench, ``tb_dalhart_acq_faults``,
runs the same command files around the same bench and binds a fault
module into every instance of the kit's single-port and two-port models.
The fault module of the chosen macro writes the model's memory array, or
its port B read register, by upward reference while ``BIST_EN`` is high
for the first time. From the second BIST run on, the memory is good.

We keep these runs out of the design's own bench for three reasons:

- the design's bench may not reach inside the design, by path or by bind,
- it already holds the twelve runs that sign-off allows,
- gate simulation runs it on the netlists, where the kit models sit under
  other instance names.

Sign-off runs the fault bench in its coverage and mutant checks, which
need every run to pass with no mutant on. Gate simulation and the bench
check do not run it.

Each run starts March C- with ``BIST_START``, polls ``STATUS`` until
``BIST_DONE`` and ``BIST_FAIL`` are set, and reads ``BIST_MAP``, which
must hold the failing macro's bit and no other. A second ``BIST_START``
must then end with ``BIST_FAIL`` clear and ``BIST_MAP`` at 0, which shows
that the open phase clears the collars' fail bits.

.. list-table::
   :header-rows: 1
   :widths: 18 26 40 16

   * - run
     - macro
     - fault
     - ``BIST_MAP``
   * - test=bist_stuck
     - code memory of channel 2
     - bit 37 of word 0x0A5 reads 1
     - bit 2
   * - test=bist_coupling
     - energy memory of pair 23
     - a write to word 0x13C sets bit 9 of word 0x13D
     - bit 13
   * - test=bist_decoder
     - data sum memory of channel 0
     - words 0x044 and 0x144 share one row
     - bit 5
   * - test=bist_port_b
     - data sum memory of channel 3
     - bit 5 of port B's read data reads 1, while port A and the cells are good
     - bit 11
