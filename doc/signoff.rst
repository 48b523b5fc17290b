Dalhart-ACQ sign-off
====================

Dalhart-ACQ is a Galileo E1 and GPS L1C acquisition chip in IHP SG13G2, one
flat level ``dalhart_acq`` with the core ``acq_core``, 14 SRAMs and a
72-pad ring, clocked at 117.5 MHz. These notes are the checklist of
release 1.0, the layout of commit b53a159. Every figure comes from the
whole sign-off run of that layout (run record, Release 1.0 build) unless
its row says otherwise. A figure we could not get is written as not
measured, with the reason.

Release run
-----------

The release layout was built from an empty ``build/`` and signed off by
one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone, with nothing
else running during its sign-off part. The target brings the GDS and the
views up to date, runs ``signoff run signoff/dalhart_acq.toml`` and then
our own checks on the final database, the netlists and the IR run. Every
check runs, and the target fails if any did. It ended in ``SIGNOFF PASS
dalhart_acq: 29 passed`` with every own check passing. ``signoff run
signoff/dalhart_acq.toml --release`` then ran on the same build at the
release commit, which adds only the recorded figures and the layout
pictures (run record, Release 1.0 build). It ended in ``SIGNOFF PASS
dalhart_acq: 30 passed``, its record check comparing 18 figures with the
whole run's. At a release of over 10,000 cells its DRC leaves out the
kit's extra rules, which the whole run had run and passed (863 rules).
``make decap-estimate`` was run on the same results.

Specification targets
---------------------

The targets are those of the plan and of the README's targets table, with
the bars of the locked limits and of the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 30 24 30 16

   * - target
     - limit
     - measured
     - run
   * - sweep of 2,048 hypotheses
     - at most 2,048 core cycles
     - 2,048
     - release 1.0, b53a159
   * - report latency, last sample to last word
     - at most 2,200 core cycles
     - 2,093
     - release 1.0, b53a159
   * - setup, slow corner, func and bist, ``clk_core`` 8.51 ns
     - worst slack 0 or more
     - +0.207 ns (``shadow_p[63]`` from ``fetch_ch[1]``)
     - release 1.0, b53a159
   * - recovery, slow corner
     - worst slack 0 or more
     - +0.395 ns (``square_in[56]``)
     - release 1.0, b53a159
   * - hold, every mode and corner, shift included
     - worst slack 0 or more
     - +0.067 ns (fast, the pilot SRAM of channel 0)
     - release 1.0, b53a159
   * - port budgets of the interface note
     - every budget constrained
     - 31 of 31 items
     - release 1.0, b53a159
   * - clock slew, typical corner
     - 150 ps
     - 138.8 ps, 0 of 7,143 register pins over; the ten clock gates'
       clock pins, which the check does not judge, read up to 222.4 ps
       on our own extraction (6 over 150 ps)
     - release 1.0, b53a159
   * - slew, capacitance, fanout
     - Liberty's limits at every corner
     - pass, no SRAM input over its limit
     - release 1.0, b53a159
   * - static IR drop per rail
     - 2% at 1.25 times the workload's power
     - VDD 0.67%, VSS 0.54% at 1.25 times (table below)
     - release 1.0, b53a159
   * - power at the workload
     - figure only
     - 79.46 mW, 69.28 mW of it without the pads
     - release 1.0, b53a159
   * - die and core
     - 3,160.08 um and 2,419.2 um square
     - 3,160.08 um, 2,419.2 um; 9,986,105.6 um2
     - release 1.0, b53a159
   * - core utilization
     - 53%, within one point
     - 54.0%
     - release 1.0, b53a159
   * - standard cells, buffers and ties aside
     - about 32,000 planned, 64,000 in the limits, 96,000 at most
     - 50,871
     - release 1.0, b53a159
   * - line and branch coverage
     - 90%
     - 99.7% and 99.0% with the SRAM fault bench; 99.2% and 98.5% by
       the design's own bench, which binds at a release
     - release 1.0, b53a159
   * - mutants caught
     - 85% general, 70% control
     - 93.3% (28 of 30) and 80% with the SRAM fault bench; 86.7% and
       80% by the design's own bench, which binds at a release
     - release 1.0, b53a159
   * - scan chains
     - 8, each shifting
     - 8 chains of 892 to 893 flops
     - release 1.0, b53a159
   * - memory BIST, March C- on the 14 SRAMs
     - passes on the final netlist
     - test=bist passes from four start states
     - release 1.0, b53a159
   * - spare cells
     - about 1.5%, inputs tied, 200 um reach
     - 1,000 gates, 1.50% of 66,514, all tied, 168.05 um
     - release 1.0, b53a159
   * - decap
     - every row gap of 4 sites or more
     - 166,936 cells, no gap left
     - release 1.0, b53a159
   * - signal routing
     - Metal1 to Metal5
     - every wire of 66,429 nets
     - release 1.0, b53a159
   * - antennas
     - none
     - 0 nets
     - release 1.0, b53a159
   * - DRC, the kit's deck with density
     - no marker
     - pass, 3 of 3 items
     - release 1.0, b53a159
   * - LVS
     - no open, short or port error
     - pass, 23 of 23 items
     - release 1.0, b53a159

Checks of ``signoff``
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 50 20

   * - check
     - verdict
     - items and figures
     - run
   * - lock
     - pass
     - limits and configuration as locked
     - release 1.0, b53a159
   * - design
     - pass
     - 14 items
     - release 1.0, b53a159
   * - size
     - pass
     - 50,871 cells, every cell type mapped
     - release 1.0, b53a159
   * - bench
     - pass
     - 12 runs and 5 items on the RTL
     - release 1.0, b53a159
   * - coverage
     - pass
     - 3 items, 99.7% lines, 99.0% branches (99.2% and 98.5% by the
       design's own bench)
     - release 1.0, b53a159
   * - mutants
     - pass
     - 28 of 30 caught, 16 of 20 control (26 of 30 by the design's own
       bench)
     - release 1.0, b53a159
   * - gatesim
     - pass
     - 24 items, 12 runs each on the synthesized and final netlists
     - release 1.0, b53a159
   * - equiv
     - pass
     - 6 items, final netlist against the synthesized one
     - release 1.0, b53a159
   * - rtl, structure
     - pass
     - 6 and 6 items
     - release 1.0, b53a159
   * - crossings
     - pass
     - 16 items
     - release 1.0, b53a159
   * - placement, macros, grid
     - pass
     - 3, 11 and 11 items
     - release 1.0, b53a159
   * - routing
     - pass
     - 5 items; 0 opens of 66,479 signal nets, 0 shorts, 0 violations
     - release 1.0, b53a159
   * - antenna, parasitics
     - pass
     - 0 nets over the ratio; 66,429 loaded nets whole at each corner
     - release 1.0, b53a159
   * - slack, corners, clocks, electrical
     - pass
     - figures in the table above
     - release 1.0, b53a159
   * - sdc, constrained, exceptions
     - pass
     - 31, 26 and 3 items
     - release 1.0, b53a159
   * - power, ir
     - pass
     - 5 and 2 items
     - release 1.0, b53a159
   * - drc, lvs
     - pass
     - 3 and 23 items
     - release 1.0, b53a159
   * - goals
     - pass
     - 12 items (sweep, latency, die area, die and core sides)
     - release 1.0, b53a159
   * - record
     - pass in the release run
     - 18 figures within 2% of runs/signoff.csv, which the whole run wrote
       with ``--record``
     - release run, d32acc0
     - release 1.0, b53a159
   * - frozen, rebuilt, levels, faults
     - n/a
     - nothing listed for them
     - release 1.0, b53a159

The locked limits no longer name a top routing layer, since every signal
port of the chip is a TopMetal2 bond pad. The specification's signal
layers, Metal1 to Metal5, are measured by ``check-layers-final`` below.

Own checks and scripts
----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - target
     - what it shows
     - result
     - run
   * - ``check-final``
     - spare groups, their ties and reach; decap in every gap
     - pass
     - release 1.0, b53a159
   * - ``check-layers-final``
     - every signal wire on Metal1 to Metal5
     - pass
     - release 1.0, b53a159
   * - ``check-floorplan-final``
     - die, utilization, pads, macros
     - pass
     - release 1.0, b53a159
   * - ``check-scan-final``
     - every chain shifts on the final netlist
     - pass
     - release 1.0, b53a159
   * - ``check-xcheck``, ``check-xcheck-synth``
     - no control output unknown after reset, RTL and synthesized netlist
     - pass
     - release 1.0, b53a159
   * - ``check-grid-current``
     - strap and via currents of the IR run against the kit's DC limits
     - pass, worst 57.0%
     - release 1.0, b53a159
   * - ``decap-estimate``
     - decap capacitance, current step, first droop
     - estimates below
     - release 1.0, b53a159
   * - ``views``
     - LEF, netlist, Liberty and SPEF per corner, SDC per mode
     - built in 118 s
     - release 1.0, b53a159

IR drop per rail
----------------

Static drop scales with the current, so the drop at 1.25 times the
workload's power is 1.25 times the measured one. The specification allows
2% there, which is 1.6% at the measured power.

.. list-table::
   :header-rows: 1

   * - rail
     - worst static drop
     - place (um)
     - at 1.25 times
     - limit
     - run
   * - ``VDD``
     - 0.533%, 6.39 mV
     - ``clkbuf_leaf_730_core_clk_core_regs``, (1751, 1599.39)
     - 0.666%, 7.99 mV
     - 2%
     - release 1.0, b53a159
   * - ``VSS``
     - 0.434%, 5.21 mV
     - ``place15446``, (1660.5, 1671.07)
     - 0.543%, 6.51 mV
     - 2%
     - release 1.0, b53a159

Grid current
------------

The IR run writes the current of every grid segment. ``make
check-grid-current`` judges each strap at the technology LEF's density
times the width of the rail's shape that holds it, and each via array at
the per-cut current of the process specification times its cuts. Vias
inside pad and SRAM pins, which the DEF does not list, count as one cut.
Metal1 inside standard cells is the library's part and is not judged.

.. list-table::
   :header-rows: 1

   * - rail
     - worst strap
     - worst via
     - largest share at 1.25 times
     - run
   * - ``VDD``
     - Metal1 rail, 0.161 of 0.44 mA (36.6%)
     - Via4, one cut, 0.070 of 0.4 mA (17.5%)
     - 45.8%
     - release 1.0, b53a159
   * - ``VSS``
     - Metal1 rail, 0.251 of 0.44 mA (57.0%)
     - Via1, one cut, 0.045 of 0.4 mA (11.2%)
     - 71.3%
     - release 1.0, b53a159

The run takes about 23 s. The worst VDD strap is a Metal1 rail at the
west edge of the core and the worst VSS strap one at the east edge, where
the rails meet the core ring.

Decap and first droop
---------------------

Every figure here rests on typical-corner models and is an estimate.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - placed decap
     - 154,351 ``sg13g2_decap_8`` at 39.13 fF, 12,585 ``sg13g2_decap_4``
       at 19.57 fF, 6.29 nF
     - release 1.0, b53a159
   * - idle core, clocks running
     - 53.83 mW
     - release 1.0, b53a159
   * - core during a sweep
     - 74.07 mW
     - release 1.0, b53a159
   * - current step, idle to sweep
     - 16.87 mA
     - release 1.0, b53a159
   * - first droop, I t / C over one core period
     - 22.8 mV, 1.9%
     - release 1.0, b53a159
   * - first droop, I sqrt(L / C)
     - not measured: the documents give no package inductance; 6.7 mV
       times the square root of L in nH
     - release 1.0, b53a159

Each cell's capacitance is its gate area in the kit's SPICE netlist times
the thin-oxide capacitance, 3.9 e0 over the oxide thickness of the process
specification (2.65 nm under NMOS, 13.03 fF/um2; 2.45 nm under PMOS,
14.09 fF/um2).

Sign-off's power check has one window, the whole workload of 350.8 us, so
it gives no idle and sweep figures of its own. We split its figures: the
idle core keeps the clock tree and the registers' clock-pin share (the
commonest register power, 5.07 uW), and the logic, the SRAMs and the
registers' data power (1.86 mW) all go into the sweep windows, which fill
76.3% of the workload (``hyp_valid`` high). That overstates the step.

.. list-table::
   :header-rows: 1

   * - group
     - power at the workload
     - run
   * - SRAMs
     - 1.71 mW
     - release 1.0, b53a159
   * - clock
     - 22.95 mW
     - release 1.0, b53a159
   * - registers
     - 32.74 mW
     - release 1.0, b53a159
   * - logic
     - 11.88 mW
     - release 1.0, b53a159
   * - pads
     - 10.18 mW
     - release 1.0, b53a159
   * - total, leakage 0.146 mW of it
     - 79.46 mW
     - release 1.0, b53a159

Not measured
------------

* Dynamic IR drop and AC current density: sign-off's IR check is static,
  at the workload's average power.
* First droop against the package: no package or bond-wire inductance is
  given in the documents.
* Power in separate idle and sweep windows: the power check simulates the
  workload as one window.
* Stuck-at coverage of the scan patterns: the flow has no pattern
  generator, so only shifting through the chains is checked.
* The hand-off views in a parent design: no parent has read them yet.
