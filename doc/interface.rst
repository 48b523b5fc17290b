Dalhart-ACQ interface
=====================

Dalhart-ACQ takes 2-bit complex samples from the RF front end on the west
edge, searches an assisted window of 128 quarter-chip code phases by four
Doppler bins on each of four channels, and sends one report per channel and
dwell on the east edge. The host configures it over SPI on the south edge.
This note gives everything that is seen at the pins: ports, timing, the SPI
frame, the register map, the code memory, the report words, the exact
arithmetic of a dwell, and the behaviour under resets and colliding requests.
The tap count is ``TAPS`` = 88 throughout; every figure that depends on it
is written for that value.

Pads and ports
--------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - side
     - pad cell
     - timing
   * - ``clk_core``
     - in
     - south
     - IOPadIn
     - 117.5 MHz (8.51 ns); scan clock at 20 MHz when ``test_mode`` is 1
   * - ``rst_n``
     - in
     - south
     - IOPadIn
     - asynchronous, low active, resets every domain
   * - ``clk_spi``
     - in
     - south
     - IOPadIn
     - SPI SCK, mode 0, up to 20 MHz, runs only inside a frame
   * - ``spi_csn``, ``spi_mosi``
     - in
     - south
     - IOPadIn
     - sampled on ``clk_spi`` rising, 25 ns input delay
   * - ``spi_miso``
     - out
     - south
     - IOPadOut16mA
     - launched on ``clk_spi`` rising, host samples on the next rising edge,
       25 ns output delay
   * - ``clk_smp``
     - in
     - west
     - IOPadIn
     - front-end clock, 16.368 MHz (61.09 ns)
   * - ``smp_rst_n``
     - in
     - west
     - IOPadIn
     - asynchronous, low active, sample domain only
   * - ``smp_i[1:0]``, ``smp_q[1:0]``
     - in
     - west
     - IOPadIn
     - sampled on ``clk_smp`` rising, 27 ns input delay
   * - ``clk_rpt``
     - out
     - east
     - IOPadOut30mA
     - forwarded clock, ``clk_core`` / 2, rises on a rising ``clk_core`` edge
   * - ``rpt_valid``, ``rpt_data[15:0]``
     - out
     - east
     - IOPadOut16mA
     - launched on the falling ``clk_core`` edge after ``clk_rpt`` rises,
       captured on the next ``clk_rpt`` rising edge, 7.7 ns output delay
       into 10 pF
   * - ``test_mode``, ``scan_en``
     - in
     - north
     - IOPadIn
     - static in ``func`` and ``bist``; 1 and 1 in ``shift``
   * - ``scan_in[7:0]``
     - in
     - north
     - IOPadIn
     - ``clk_core`` in shift, 25 ns input delay of 50 ns
   * - ``scan_out[7:0]``
     - out
     - north
     - IOPadOut16mA
     - ``clk_core`` in shift, 25 ns output delay of 50 ns

Every output is specified into 10 pF. Supplies are six core VDD and six core
VSS pads (1.2 V) and six IOVDD and six IOVSS pads (3.3 V).

.. list-table:: Pads per side
   :header-rows: 1

   * - side
     - signals
     - VDD
     - VSS
     - IOVDD
     - IOVSS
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

Sample port
-----------

Each of ``smp_i`` and ``smp_q`` carries one sign-magnitude sample per
``clk_smp`` rising edge: bit 1 is the sign (1 is negative) and bit 0 the
magnitude (1 is 3, 0 is 1), so a raw sample is one of -3, -1, +1, +3.

Raw sample 0 is the value on the pins at the third rising edge of ``clk_smp``
after both ``rst_n`` and ``smp_rst_n`` are high. Either reset must rise at
least 10 ns away from a ``clk_smp`` rising edge. Samples before raw sample 0
are ignored. Raw samples 4k to 4k+3 form decimated sample k:

* the sum ``s`` of the four raw values lies in -12 to +12;
* the decimated sign is 1 when ``s`` < 0;
* the decimated magnitude is 1 when ``|s|`` >= ``SMP_THRESH``;
* the decimated value is again one of -3, -1, +1, +3.

Decimated samples arrive at 4.092 Msps, four per chip. The core collects
them into segments of ``TAPS`` samples. Segment 0 after ``rst_n`` or a soft
reset is made of decimated samples 0 to ``TAPS`` - 1, and every later segment
of the next ``TAPS`` samples. The core numbers completed segments in
``SEG_COUNT``, which wraps at 65,536.

A front-end stop is seen by the core as ``smp_rst_n`` low (after its
synchronizer) or as 64 core cycles without a decimated sample. At a stop the
partial segment is discarded and every running dwell is aborted (see
`Resets`_). When samples resume, the first decimated sample that reaches the
core after the stop starts a new segment, which takes the next number in
``SEG_COUNT``. A decimated sample is handed to the core on the ``clk_smp``
rising edge after its last raw sample, so a clock stopped right after that
sample holds it until the clock resumes, and it then starts the new segment.
After ``smp_rst_n`` the raw-sample count restarts as above;
after a clock stop without ``smp_rst_n`` the grouping of raw samples into
decimated samples carries on where it stopped.

SPI
---

SPI is mode 0: ``clk_spi`` idles low, ``spi_mosi`` is sampled on rising
edges. ``spi_miso`` changes just after a rising edge and the host samples it
on the next rising edge. Edges below are counted from 1 at the first rising
``clk_spi`` edge after ``spi_csn`` falls. Bits go MSB first.

.. list-table::
   :header-rows: 1

   * - edges
     - write frame
     - read frame
   * - 1
     - ``spi_mosi`` = 1 (write)
     - ``spi_mosi`` = 0 (read)
   * - 2 to 16
     - address A[14:0]
     - address A[14:0]
   * - 17 to 24
     - data word 0, bits 15 to 8
     - dummy cycles, ``spi_miso`` is 0
   * - 25 to 32
     - data word 0, bits 7 to 0
     - host samples D[15:8] on edges 25 to 32
   * - 33 to 40
     - data word 1 to address A+1, and so on
     - host samples D[7:0] on edges 33 to 40

A write frame may carry any number of 16-bit words, to consecutive
addresses. The address of a burst wraps from 0x7FFF to 0x0000. A word
takes effect in the core within 40 core cycles after its last bit, and
exactly once, whatever ``spi_csn`` does after that bit. A word cut short by
``spi_csn`` rising is dropped. A read frame returns one word;
``spi_miso`` is 0 after edge 40 and while ``spi_csn`` is high. The eight
dummy cycles give the core time to fetch the word, so reads need ``clk_spi``
at most 20 MHz and ``clk_core`` running. ``spi_csn`` must stay high for at
least 50 ns between frames.

Register map
------------

Registers are 16 bits wide at word addresses. Unused bits read 0 and are
ignored on writes. Reads of unmapped addresses return 0. Revision B, a
metal-only change of revision A, differs in two reset values only: ``ID``
reads 0xDA1D and ``SMP_THRESH`` resets to 3. The table gives both where
they differ.

.. list-table:: Global registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``ID``
     - RO
     - 0xDA1C (A), 0xDA1D (B)
     - chip identifier and revision
   * - 0x0001
     - ``CONTROL``
     - WO
     - 0
     - bit 0 ``SOFT_RESET``, bit 1 ``BIST_START``, bit 2 ``CLEAR_STICKY``;
       each acts once per write of 1 and reads 0
   * - 0x0002
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``BIST_BUSY``, bit 1 ``BIST_DONE``, bit 2 ``BIST_FAIL``,
       bit 3 ``BIST_REFUSED``, bit 4 ``CODE_REFUSED``, bit 5 ``ARM_REFUSED``,
       bit 6 ``SMP_ACTIVE``, bit 7 ``CFG_REFUSED``, bits 11:8 channel
       running, bits 15:12 channel armed
   * - 0x0003
     - ``SEG_COUNT``
     - RO
     - 0
     - number of the next segment to complete
   * - 0x0004
     - ``SWEEP_LEN``
     - RO
     - 0
     - core cycles of the last sweep, from its first hypothesis leaving
       the matched filter to its last, both included (2,048 without a
       bubble)
   * - 0x0005
     - ``BIST_MAP``
     - RO
     - 0
     - one fail bit per SRAM: bits 3:0 code memories of channels 0 to 3,
       bits 11:4 pilot and data sums (bit 4 + 2c pilot of channel c, bit
       5 + 2c data of channel c), bits 13:12 energy memories of pairs 01
       and 23
   * - 0x0006
     - ``SMP_THRESH``
     - RW
     - 4 (A), 3 (B)
     - bits 3:0, magnitude threshold of the decimator
   * - 0x0008
     - ``DET_LO``
     - RW
     - 0
     - detection threshold, bits 15:0
   * - 0x0009
     - ``DET_HI``
     - RW
     - 0x0010
     - detection threshold, bits 31:16

``BIST_DONE``, ``BIST_FAIL``, ``BIST_REFUSED``, ``CODE_REFUSED``,
``ARM_REFUSED`` and ``CFG_REFUSED`` are sticky and cleared by ``CLEAR_STICKY``; ``BIST_DONE``
and ``BIST_FAIL`` also by the next accepted ``BIST_START``. ``SMP_ACTIVE``
is 1 while decimated samples arrive without a stop.

Bits set in one write of ``CONTROL`` all act, except that ``SOFT_RESET``
cancels ``BIST_START``. A ``BIST_REFUSED`` set by a write stays set after
that write's ``CLEAR_STICKY``.

Channel ``c`` (0 to 3) has 16 addresses at 0x0010 + 0x10 * c.

.. list-table:: Channel registers (offset from the channel's base)
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x0
     - ``CONFIG``
     - RW
     - 0
     - bit 0 ``ARM``, bit 1 ``STOP`` (acts once, reads 0), bits 7:4
       ``SHIFT``
   * - 0x1
     - ``START_SEG``
     - RW
     - 0
     - segment number at which the dwell starts
   * - 0x2
     - ``CODE_PHASE``
     - RW
     - 0
     - code phase of window phase 0 in the dwell's first segment, in
       samples, below ``PERIOD_SEGS`` * ``TAPS``
   * - 0x3
     - ``PERIOD_SEGS``
     - RW
     - 2
     - bits 8:0, code period in segments, 2 to 511
   * - 0x4
     - ``DWELL_PERIODS``
     - RW
     - 1
     - bits 7:0, dwell length in code periods, 1 to 255
   * - 0x5
     - ``DOPPLER``
     - RW
     - 0
     - carrier phase step per segment of bin 0, in 2^-16 cycles
   * - 0x6
     - ``BIN_STEP``
     - RW
     - 0
     - phase step per segment between neighbouring bins, in 2^-16 cycles
   * - 0x7
     - ``SEC_PHASE``
     - RW
     - 0
     - bits 10:0, secondary-code chip of the dwell's first code period
   * - 0x8
     - ``SEC_LEN``
     - RW
     - 1
     - bits 10:0, secondary code length in chips, 1 to 2,047
   * - 0x9
     - ``CH_STATUS``
     - RO
     - 0
     - bit 0 armed, bit 1 running, bit 2 ``ABORTED``, bit 3 ``DONE``

``ABORTED`` and ``DONE`` are sticky and cleared by the next write of
``ARM`` = 1 to the channel, or by ``CLEAR_STICKY``. A write of ``CONFIG``
with ``ARM`` = 0 changes only ``SHIFT`` and does not disarm the channel,
which ``STOP`` alone does. With ``STOP`` and ``ARM`` both 1 the channel
ends idle, and ``ABORTED`` and ``DONE`` clear as for any ``ARM`` = 1.

Code memory
-----------

Each channel's code memory holds 512 words of 64 bits, reached over SPI as
four 16-bit parts at address 0x4000 + 0x800 * c + 4 * word + part. Part 0 is
bits 15:0 and part 3 bits 63:48. A write of part 3 writes the whole word, with
the last written parts 0 to 2 of any channel; the host writes parts 0 to 3 in
one burst. A read returns one part of the word as it stands in the SRAM.

Chip k of a code is bit (k mod 64) of word (base + k / 64), bit value 0
standing for +1 and 1 for -1.

.. list-table::
   :header-rows: 1

   * - code
     - base word
     - contents
   * - pilot primary
     - 0
     - chips 0 to L/4 - 1, then chips 0 to 127 again
   * - data primary
     - 192
     - chips 0 to L/4 - 1, then chips 0 to 127 again
   * - pilot secondary
     - 384
     - chips 0 to ``SEC_LEN`` - 1

The repeated first 128 chips let a window run past the end of the code
without a wrap in the memory. L is ``PERIOD_SEGS`` * ``TAPS`` samples, so a
code of 10,230 chips (L1C) or 4,092 chips (E1) needs 465 or 186 segments at
88 taps.

A code memory access is refused while its channel is armed or running, or
while BIST runs: a refused write is dropped, a refused read returns 0, and
``CODE_REFUSED`` is set. Code loads and reads need ``clk_core`` only, so
they work with the front end stopped. Nothing else in the chip writes the
code memories, except BIST, which leaves them cleared to 0.

Dwells
------

A channel is armed by writing ``CONFIG`` with ``ARM`` = 1. When segment
``START_SEG`` completes and the channel is armed and not running, the dwell
starts with that segment: ``ARM`` clears, the channel's registers are copied
into working registers, and the channel runs for ``PERIOD_SEGS`` *
``DWELL_PERIODS`` segments. The running bit clears and ``DONE`` sets
together, 2,304 core cycles after the dwell's last segment completes.

While a channel is armed, writes to its RW registers other than ``CONFIG``
are refused and set ``CFG_REFUSED``, because the replica for its first
segment is fetched from them before the dwell starts. Writes to a channel's
registers during a dwell, while it is not armed, take effect at its next
dwell. A channel may be armed again while it runs; the next dwell then
starts at its ``START_SEG``, which can be the segment right after the last
one of the running dwell.

The first replica of a dwell is fetched while segment ``START_SEG`` is
being assembled, so ``ARM`` must be written while ``SEG_COUNT`` is still
below ``START_SEG``. An arm that takes effect while ``SEG_COUNT`` equals
``START_SEG`` may start the dwell with that segment or wait until
``SEG_COUNT`` wraps, and ``CH_STATUS`` shows which once the segment has
completed. A ``START_SEG`` that has already passed is met again only after
``SEG_COUNT`` wraps.

``STOP`` ends a running dwell at once, and clears ``ARM``; no report is sent
for it. A ``STOP`` that takes effect 19 or more core cycles after the last
hypothesis of the channel's window, in the sweep of the dwell's last segment,
still lets that report out. ``STOP`` while the
channel shows running, also after its report is out, clears running without
setting ``DONE``.

Within a dwell, segment t (t = 0 at the first) lies in code period q = t /
``PERIOD_SEGS`` at segment k = t mod ``PERIOD_SEGS`` of that period. The host
chooses ``START_SEG`` at the satellite's code-period boundary, so that
``CODE_PHASE`` is below ``TAPS``; the secondary chip and the data symbol
boundaries then follow the signal in every segment of the dwell.

Correlation. Let x[n] = xi[n] + j xq[n], n = 0 to ``TAPS`` - 1, be the
segment's decimated samples in time order. The window base is
B = (``CODE_PHASE`` + k * ``TAPS``) mod L. For window sample j = 0 to
``TAPS`` + 126, let u = B + j and chip index m = (u / 4) mod (L / 4). The
replicas are

* data: rd[j] = cd[m] * sc(u),
* pilot: rp[j] = cp[m] * sc(u) * cs[(``SEC_PHASE`` + q + w) mod ``SEC_LEN``],

where sc(u) is +1 when (u mod 4) < 2 and -1 otherwise (BOC(1,1)), cp, cd
and cs are the pilot, data and secondary chips as +1 or -1, and w is 1 when
u >= L and 0 otherwise, so the secondary chip changes where the window
crosses into the next code period. For each hypothesis of bin b (0 to 3)
and phase p (0 to 127):

* PI = sum over n of xi[n] * rp[p + n], PQ the same with xq,
* DI = sum over n of xi[n] * rd[p + n], DQ the same with xq.

Rotation. The bin's phase is f = (t * (``DOPPLER`` + b * ``BIN_STEP``)) mod
2^16, taken from its top six bits e = f / 1024 as C = round(64 cos(2 pi e /
64)) and S = round(64 sin(2 pi e / 64)), both rounded half away from zero.
A sum (I, Q) becomes (I * C + Q * S, Q * C - I * S).

Scaling. Each rotated component X becomes v = R(X / 2^(6 + ``SHIFT``)), where
R rounds to the nearest integer with ties away from zero. Rounding is
symmetric, so weak pilots over long dwells gain no bias.

Accumulation. Each hypothesis keeps a pilot sum (SPI, SPQ) and a data sum
(SDI, SDQ), 16-bit signed. At t = 0 the pilot sum is set to v, and at k = 0
the data sum is set to v; otherwise v is added. Every result is clamped to
-32,768 to 32,767, and a clamp marks the dwell saturated.

Fold. At the last segment of a code period (k = ``PERIOD_SEGS`` - 1) that is
not the dwell's last segment, the data energy ED = SDI^2 + SDQ^2 (after this
segment's sum) is added to the hypothesis's stored energy, 32-bit unsigned
and clamped at 2^32 - 1, a clamp marking the dwell saturated. The first
fold of a dwell sets the stored energy to ED.

Dwell end. At the dwell's last segment each hypothesis gets the energy
E = SPI^2 + SPQ^2 + G + SDI^2 + SDQ^2, clamped at 2^32 - 1 with the same
mark, where G is the stored energy if the dwell had a fold and 0 if not.

Peak. A hypothesis is a candidate when E is at least the energy of the
hypotheses two phases (half a chip) away on both sides in the same bin,
a missing neighbour below phase 0 or above 127 counting as 0. This rejects
the side peaks of BOC(1,1), which lie half a chip from the main peak. The
report names the candidate with the largest E, the first in the order of
the sweep (bin 0 to 3, phase 0 to 127) on a tie. The dwell is detected when
that E is at least ``DET_HI``:``DET_LO``.

Reports
-------

Every dwell that ends or is aborted gives one report of four words, sent in
order on four consecutive ``clk_rpt`` cycles with ``rpt_valid`` high.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - contents
   * - 0
     - 15
     - detected
   * - 0
     - 14
     - saturated
   * - 0
     - 13
     - aborted
   * - 0
     - 12:11
     - channel
   * - 0
     - 10:9
     - bin
   * - 0
     - 8:7
     - 0
   * - 0
     - 6:0
     - phase
   * - 1
     - 15:0
     - ``START_SEG`` of the dwell
   * - 2
     - 15:0
     - E, bits 31:16
   * - 3
     - 15:0
     - E, bits 15:0

An aborted dwell reports word 0 with only the aborted bit and the channel
set, its ``START_SEG`` in word 1, and 0 in words 2 and 3. ``clk_rpt`` runs
from the release of ``rst_n``. ``rpt_valid`` and ``rpt_data`` are 0 in every
``clk_rpt`` cycle that carries no report word. Reports can follow one
another with no idle ``clk_rpt`` cycle, so the receiver frames them by
counting four words.

A soft reset ends a report on the wire after the word being sent, which
keeps its whole ``clk_rpt`` cycle. The receiver drops a report of fewer
than four words.

Timing of a dwell. When a segment completes, the sweep of its 2,048
hypotheses starts at once: channel 0 to 3, in each bin 0 to 3, in each
phase 0 to 127, one hypothesis per core cycle. A channel's report follows
its window within the datapath pipeline. The last word of a report leaves
the east pads at most 2,200 core cycles after the last raw sample of its
dwell's last segment is captured at the west pads. An abort report leaves
the east pads within 2,200 core cycles of the stop. Reports from one segment
leave in channel order.

Memory BIST
-----------

A write of ``BIST_START`` while no channel is armed or running starts March
C- on all 14 SRAMs, every port, on ``clk_core``; ``BIST_BUSY`` is 1 while it
runs. At the end ``BIST_DONE`` is set, ``BIST_MAP`` holds a bit for each
failing SRAM, ``BIST_FAIL`` is their OR, and every SRAM holds 0. A start
while a channel is armed or running, or while BIST runs, is refused: it sets
``BIST_REFUSED`` and changes nothing else. While BIST runs, writes of
``ARM`` = 1 are refused (``ARM_REFUSED`` is set), code memory accesses are
refused, and ``STATUS`` and ``BIST_MAP`` may be read at any time. A refused
write of ``ARM`` = 1 is dropped whole, ``SHIFT`` and ``STOP`` included. BIST
takes under 25,000 core cycles.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_n`` low
     - every register of every domain, the report port (``clk_rpt``,
       ``rpt_valid`` and ``rpt_data`` low), ``SEG_COUNT``
     - SRAM contents
   * - ``smp_rst_n`` low
     - the sample domain; the core sees a front-end stop and aborts running
       dwells, each with an abort report
     - the core and SPI domains, ``SEG_COUNT``
   * - ``spi_csn`` high
     - the SPI bit counter and shift register, which ends a frame
     - a word already complete, which still takes effect once
   * - ``SOFT_RESET``
     - the core datapath: channel states with ``ABORTED`` and ``DONE`` (no
       report), the sweep, the sums' control, the peak unit, the report
       queue and a report on the wire (see `Reports`_), segment assembly,
       ``SEG_COUNT``, ``SWEEP_LEN``, BIST control, ``BIST_BUSY``,
       ``BIST_DONE``, ``BIST_FAIL`` and ``BIST_MAP``
     - registers, thresholds, code memory contents, SPI, ``clk_rpt``,
       ``BIST_REFUSED``, ``CODE_REFUSED``, ``ARM_REFUSED`` and
       ``CFG_REFUSED``

A low pulse on ``rst_n`` or ``smp_rst_n`` must last at least 5 ns, and it
need not contain a clock edge.

``SOFT_RESET`` lasts four core cycles from the write taking effect.
The host should hold ``spi_csn`` high while ``rst_n`` rises. If ``rst_n``
pulses inside a frame, the SPI logic stays in reset until ``spi_csn`` has
been high at least once after ``rst_n`` rises, so the rest of that frame is
ignored however long ``clk_spi`` keeps running. The first frame may start 100 ns after
``rst_n`` rises. A frame may start at any time after a ``SOFT_RESET``, and its
writes take effect in full. A code memory access that meets the four cycles of
a soft reset is refused. No port accepts a transfer while the logic behind
it is in reset: samples before raw sample 0 are ignored, SPI words before the
release are dropped, and no report word is sent from reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - SPI code write or read against a replica fetch of the same channel
     - cannot meet: fetches run only for a running channel, and a code
       access to an armed or running channel is refused
   * - SPI register write to a channel during its dwell
     - stored, and used from the channel's next dwell
   * - SPI write to an RW register of an armed channel other than
       ``CONFIG``
     - refused, ``CFG_REFUSED`` set
   * - ``ARM`` written while the channel runs
     - accepted; the next dwell starts at ``START_SEG`` once the running
       dwell has ended
   * - ``STOP`` while armed or running
     - the channel goes idle at once, without a report unless it takes
       effect 19 or more core cycles after the last hypothesis of its window
       in the sweep of the dwell's last segment
   * - ``BIST_START`` during a search or during BIST
     - refused, ``BIST_REFUSED`` set
   * - ``ARM`` during BIST
     - refused, ``ARM_REFUSED`` set
   * - read of ``STATUS`` or ``BIST_MAP`` during BIST
     - returns the current value; the run goes on
   * - front-end stop during a dwell
     - each running channel stops, sets ``ABORTED`` and sends an abort
       report; armed channels stay armed. A stop after the dwell's last
       segment has completed does not abort it, and the dwell reports
       normally.
   * - ``SOFT_RESET`` during a dwell or BIST
     - both end at once, without a report or BIST result
   * - two channels' reports due at once
     - queued in channel order; none is lost
