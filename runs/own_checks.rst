Own checks on bad inputs
========================

Each of the project's own checks was run once on a bad input and failed
there, as it must. The bad inputs of the floorplan, reset and scan checks
are committed under tests/cases/ and run in ``make test``.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - placement check (``make ci-place``)
     - the func SDC without the sample port's input delays, on the trial
       placement of commit 5c81728
     - four ``MISS unconstrained endpoint u_core.u_smp_capture.pad_*_reg/D``
       lines and ``4 placement checks failed``; the forwarded clock's port
       and the bounded smp_rst_n synchronizer were accepted by name
   * - floorplan check (``make check-floorplan-bad``)
     - tests/cases/floorplan_bad: a small DEF and settings with a
       rectangular die, three pads, two SRAMs in R180 and overlapping
     - fails on die, utilization, pads, macros, keep-outs, layers and scan
   * - four-state reset check (``make check-xcheck-bad``)
     - tests/cases/xcheck_bad: a top whose rpt_valid comes from a register
       without reset
     - ``FAIL rpt_valid: X or Z in 20000 samples``
   * - scan shift simulation (``make check-scan-bad``)
     - tests/cases/scan_bad: two chains, one with an inverter between its
       flops and one with a scan input tied low
     - both chains fail, and the flop left off every chain is named
   * - report launch assertion in the bench
     - report registers clocked on the rising edge in a scratch copy
     - ``BENCH FAIL report word not launched half a core period after
       clk_rpt rises`` in ten runs
   * - open-net finder of the trim stage (``make check-spef-opens-bad``)
     - tests/cases/spef_opens: a SPEF with one net whose resistors leave a
       pin apart and one net with no driver in its pins (as RCX-0114
       leaves it), and a copy with one resistor line cut short
     - lists ``split`` and ``headless`` and no other net; the cut line
       stops it with ``unparsed resistor line``; with the driver test
       taken out of a scratch copy, the check fails on ``headless``
