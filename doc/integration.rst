Dalhart-ACQ integration notes
=============================

Dalhart-ACQ sits in a 72-pad ring with a 1.2 V core and 3.3 V I/O. The RF
front end connects on the west side, the host's SPI together with the core
clock and reset on the south side, the report receiver on the east side and
the scan tester on the north side. These notes give what a board or system
team needs to connect the chip. The behaviour behind the pins is specified
in the interface note.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - relation
   * - ``clk_core``
     - 117.5 MHz (8.51 ns)
     - board, south pad
     - reference for the core, BIST and scan
   * - ``clk_smp``
     - 16.368 MHz (61.09 ns)
     - RF front end, west pad
     - asynchronous to ``clk_core``
   * - ``clk_spi``
     - up to 20 MHz (50 ns)
     - host, south pad, SPI mode 0
     - asynchronous, runs only inside a frame
   * - ``clk_rpt``
     - 58.75 MHz (17.02 ns)
     - chip output, east pad
     - ``clk_core`` / 2, forwarded with the report data

The three input clocks are asynchronous to each other and need no phase
relation. ``clk_core`` must run whenever the chip is used, including for
code loads, register writes and SPI reads, because every SPI word is handed
to the core domain and the read data is fetched from it.

``clk_rpt`` starts when ``rst_n`` is released and runs without pause. It
rises on a rising ``clk_core`` edge, and ``rpt_valid`` and ``rpt_data``
change on the falling ``clk_core`` edge that follows, about half a core
period (4.3 ns) later. The receiver captures ``rpt_valid`` and
``rpt_data[15:0]`` on the rising edge of ``clk_rpt``. The data settles
about 4.3 ns after one rising edge and holds until the same point after
the next, so a plain register clocked by ``clk_rpt`` captures it.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - driven by
     - effect
   * - ``rst_n``
     - board, low active
     - clears every domain and the report port, keeps SRAM contents
   * - ``smp_rst_n``
     - front end, low active
     - clears the sample domain, aborts running dwells with a report
   * - ``spi_csn`` high
     - host
     - ends a frame, keeps a word already complete
   * - ``SOFT_RESET``
     - host, ``CONTROL`` bit 0
     - clears the core datapath for four core cycles, keeps registers, code
       memories, SPI and ``clk_rpt``

Sequencing:

* ``rst_n`` asserts asynchronously. ``clk_core`` should run when
  ``rst_n`` rises, because the core leaves reset through a synchronizer.
* ``spi_csn`` must be high while ``rst_n`` rises. The first SPI frame may
  start 100 ns after ``rst_n`` rises.
* ``rst_n`` and ``smp_rst_n`` must each rise at least 10 ns away from a
  rising edge of ``clk_smp``. Raw sample 0 is taken at the third rising
  edge of ``clk_smp`` after both are high.
* ``spi_csn`` must stay high for at least 50 ns between frames.
* SRAM contents are undefined after power-up. Codes are loaded before the
  first arm, and BIST, when it is used, runs before the code load because
  it clears every SRAM.
* After ``smp_rst_n`` or a stopped ``clk_smp`` every channel that was
  running needs a new arm with fresh assistance.

Board loads and pads
--------------------

Every output is specified into 10 pF. ``spi_miso``, ``rpt_valid``,
``rpt_data[15:0]`` and ``scan_out[7:0]`` use 16 mA output pads
(``sg13g2_IOPadOut16mA``), and ``clk_rpt`` uses a 30 mA pad
(``sg13g2_IOPadOut30mA``) for a short edge on the forwarded clock. Every
input uses ``sg13g2_IOPadIn``.

The Liberty capacitance limits of these pads are below 10 pF (2.10 pF for
the 16 mA pad and 2.63 pF for the 30 mA pad at the slow corner). The pads'
outside pins are therefore listed as macro pins, with this reason, in the
sign-off configuration, and the electrical check holds them to the range
of the pads' timing tables instead.

Port budgets
------------

An input budget is the time after the launching clock edge at the chip's
pins within which the external device's clock-to-output and board delay
must settle. An output budget is the time before the capturing edge that
is left to board skew and the receiver's setup. Every minimum is 0 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - clock edge
     - direction
     - budget
     - period
   * - ``smp_i[1:0]``, ``smp_q[1:0]``
     - ``clk_smp`` rising
     - input
     - 27 ns
     - 61.1 ns
   * - ``rpt_valid``, ``rpt_data[15:0]``
     - ``clk_rpt`` rising
     - output
     - 7.7 ns
     - 17.0 ns
   * - ``spi_csn``, ``spi_mosi``
     - ``clk_spi`` rising
     - input
     - 25 ns
     - 50 ns
   * - ``spi_miso``
     - ``clk_spi`` rising
     - output
     - 25 ns
     - 50 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_core`` rising, shift
     - input, output
     - 25 ns
     - 50 ns

Power pads
----------

The core runs from six ``VDD`` and six ``VSS`` pads at 1.2 V, and the pad
ring from six ``IOVDD`` and six ``IOVSS`` pads at 3.3 V. The east and
north sides, which carry most of the output pads, have two I/O supply pairs
each.

.. list-table::
   :header-rows: 1

   * - side
     - signals
     - ``VDD``
     - ``VSS``
     - ``IOVDD``
     - ``IOVSS``
     - total
   * - west
     - 6
     - 2
     - 2
     - 1
     - 1
     - 12
   * - south
     - 6
     - 2
     - 2
     - 1
     - 1
     - 12
   * - east
     - 18
     - 1
     - 1
     - 2
     - 2
     - 24
   * - north
     - 18
     - 1
     - 1
     - 2
     - 2
     - 24

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - use
   * - func
     - 0
     - 0
     - ``clk_core``, ``clk_smp``, ``clk_spi``
     - acquisition
   * - bist
     - 0
     - 0
     - as in func
     - March C- on the 14 SRAMs, started with ``BIST_START`` over SPI
       while every channel is stopped
   * - shift
     - 1
     - 1
     - ``clk_core`` at 20 MHz only
     - loading and unloading the scan chains

The chip has eight scan chains, from ``scan_in[7:0]`` to ``scan_out[7:0]``.
With ``test_mode`` high the sample and SPI registers are clocked from
``clk_core``, so every chain shifts on one clock at 20 MHz, and every
internal reset follows ``rst_n`` directly. ``rst_n`` is held high while
shifting. Capture cycles are taken with ``test_mode`` still high and
``scan_en`` low. In func and bist both pins must be tied low.

Host programming
----------------

A search on one channel runs as follows.

#. Reset the chip as above and read ``ID`` (0xDA1C).
#. Optionally run BIST. Write ``BIST_START``, poll ``STATUS`` until
   ``BIST_DONE`` is set, and read ``BIST_FAIL`` and ``BIST_MAP``.
#. Load the codes of the idle channel: pilot primary from word 0, data
   primary from word 192 and pilot secondary from word 384. Each primary
   code is followed by its first 128 chips again. Every 64-bit word is
   written as parts 0 to 3 in one burst.
#. Set ``SMP_THRESH``, ``DET_HI`` and ``DET_LO``.
#. Write the channel's ``PERIOD_SEGS``, ``DWELL_PERIODS``, ``DOPPLER``,
   ``BIN_STEP``, ``SEC_PHASE`` and ``SEC_LEN`` from the assistance data.
#. Read ``SEG_COUNT``. Pick as ``START_SEG`` a segment at which a code
   period of the satellite begins, at least two segments ahead of the
   value read, and write it with the matching ``CODE_PHASE``.
#. Write ``CONFIG`` with ``ARM`` = 1 and the chosen ``SHIFT``. Check that
   ``ARM_REFUSED`` and ``CFG_REFUSED`` are clear in ``STATUS``.
#. Collect the report of four words on the east port. A set saturated bit
   calls for a larger ``SHIFT`` on the next dwell, and a set aborted bit
   for a new arm with fresh assistance.

The next dwell can be armed while the current one runs, with a
``START_SEG`` as early as the segment after its last one. Registers other
than ``CONFIG`` must be written before ``ARM``, because writes to an armed
channel are refused. Code memories cannot be reloaded while the channel is
armed or running.

Hand-off
--------

The hand-off views describe the whole chip, pads and seal-ring offset
included, as one block. ``make views`` builds them from the final database
in seven OpenROAD sessions, one for each corner and mode in use, because a
session with two corners loaded mixes their clock latencies and
``write_sdc`` writes every constraint that is loaded. The typical session
runs first and extracts the routed wires once with the kit's extraction
rules. The rules are nominal, so the typical SPEF is that extraction, and
the slow and fast SPEF carry it with the capacitance scaled by 1.12 and
0.88 (``RC_SLOW_CAP_FACTOR`` and ``RC_FAST_CAP_FACTOR``), which is how the
final stage and sign-off time those corners. The views of release 1.6
revision A took 216 s at 13 threads.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner or mode
     - how it is made
   * - abstract
     - ``dalhart_acq.lef``
     - all
     - ``write_abstract_lef -bloat_occupied_layers`` in the slow session:
       a 3,160.08 um square block with 52 pins, the 48 signals on their
       bond pads' TopMetal2 and ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``
   * - netlist
     - ``dalhart_acq.v``
     - all
     - ``write_verilog``, flat, without the cells that have no Liberty view
       (bond pads, pad fillers, corners); decap and fill cells stay
   * - timing model
     - ``dalhart_acq_slow.lib``
     - slow, 1.08 V, 125 C, func
     - ``write_timing_model`` on the slow SPEF
   * - timing model
     - ``dalhart_acq_typ.lib``
     - typical, 1.2 V, 25 C, func
     - ``write_timing_model`` on the typical SPEF
   * - timing model
     - ``dalhart_acq_fast.lib``
     - fast, 1.32 V, -40 C, func
     - ``write_timing_model`` on the fast SPEF
   * - parasitics
     - ``dalhart_acq_typ.spef``
     - typical
     - ``extract_parasitics`` with the kit's OpenRCX rules, ``*C_UNIT 1 PF``
   * - parasitics
     - ``dalhart_acq_slow.spef``
     - slow
     - the typical extraction with ``*C_UNIT 1.12 PF``
   * - parasitics
     - ``dalhart_acq_fast.spef``
     - fast
     - the typical extraction with ``*C_UNIT 0.88 PF``
   * - constraints
     - ``dalhart_acq_func.sdc``
     - func
     - ``write_sdc`` after reading ``constraints/func.sdc`` alone, clocks
       propagated
   * - constraints
     - ``dalhart_acq_bist.sdc``
     - bist
     - the same from ``constraints/bist.sdc``
   * - constraints
     - ``dalhart_acq_shift.sdc``
     - shift
     - the same from ``constraints/shift.sdc``

The timing models cover the functional mode only. The bist mode sets the
same case values and budgets as func, so its SDC is the same file in
content. The shift SDC has one clock, ``clk_core`` at 50 ns, with the
tester budgets of 25 ns on every port.

What we ran on the views of release 1.6 revision A (flow of commit
e138e8e):

.. list-table::
   :header-rows: 1

   * - view
     - run
     - result
   * - timing models
     - the session's own timing at its corner, func, report port included
     - slow setup +0.159 ns, hold +0.058 ns; typical +1.874 and
       +0.071 ns; fast +2.675 and +0.050 ns
   * - SDC
     - timing of bist and shift at the slow and fast corners in their own
       sessions; on pass 3's views also each written file read back into a
       fresh session at the slow corner
     - bist as func; shift setup +15.238 ns slow, +20.845 ns fast, hold
       +0.058 and +0.050 ns; on pass 3 the files read back with no
       warning and the same worst slacks (not repeated since)
   * - SPEF
     - read back by the timing of each session, compared by checksum with
       the final stage's files
     - typical, slow and fast equal to the final stage's extraction and
       corner files but for the date line
   * - netlist
     - compared with the final stage's netlist
     - identical; sign-off's gate-level bench, equivalence and our scan
       shift check ran on that netlist

The models are timed with the kit's cell Liberty (revision 0.1.4), as
sign-off is since release 1.1, and the slow model's worst setup slack,
+0.159 ns, is sign-off's to the digit. Release 1.0's sign-off timed with
the reference flow's copy of the library (revision 0.1.3), whose cells are
1 to 3% faster (run record, flow and sign-off timing).

What we did not run:

* No parent design has read the abstract or the timing models, so pin
  access and the models' arcs in context are untried.
* The models were not compared arc by arc with the flat timing. The arcs
  of ``clk_rpt`` differ between revisions A and B (Revision B below).
* Sign-off extracts its own parasitics and reads the mode SDC from
  ``constraints/``, so it has not judged the SPEF or SDC views.
* A reader that accepts only 1, 10 or 100 as the ``*C_UNIT`` multiplier
  needs the slow and fast SPEF rescaled first. IEEE 1481 allows any
  positive number there.

Revision B
----------

Revision B is a metal-only change of revision A. Two reset values change
and nothing else: ``ID`` reads 0xDA1D in place of 0xDA1C, so that a host
can tell the revisions apart, and ``SMP_THRESH`` resets to 3 in place of
4. The pins, pads, timing budgets and test modes are those of revision
A. Ten of the 1,000 spare gates carry the change (run record, Revision B
ECO), and 990 stay free for the next one.

The masks that change are Metal1 to Metal5 and Via1 to Via4, with the
metal fill around the changed wires. Activ, GatPoly, Cont and every
layer below, TopVia1, TopMetal1, TopVia2 and TopMetal2 are those of
revision A, and no cell moved.

``make revb-views`` writes revision B's views into
``build/dalhart_acq_revb/views`` in the same seven sessions as revision
A's (239 s at 4 threads on release 1.6). Against revision A's:

.. list-table::
   :header-rows: 1

   * - view
     - revision B against revision A, release 1.6
   * - abstract, SDC per mode
     - identical
   * - netlist
     - ten spare gates connected, 10 nets added
   * - parasitics
     - 10 nets added; 1,041 of the 65,177 others have another total
       capacitance
   * - timing models
     - within 1.4 ps (slow), 0.8 ps (typical) and 0.5 ps (fast) on every
       arc but one: the fall of ``clk_rpt`` after its rising edge reads
       0.217 ns in revision A's slow model and 4.594 ns in revision B's
       at 2 pF (0.142 and 2.803 ns typical, 0.102 and 1.831 ns fast)
   * - the views' own timing
     - slow setup +0.156 ns (revision A +0.159 ns); fast hold +0.050 ns
       and shift setup +15.238 ns slow, as revision A

The ``clk_rpt`` arc differs in the same way between the two revisions of
releases 1.3 and 1.4 (0.217 against 4.407 and 4.428 ns at slow), and we
have not found why. Sign-off and the views' own
timing read the netlist, not the models, so their figures stand. A
parent that times the report port should use the budgets under Port
budgets, not the models' ``clk_rpt`` arcs.
