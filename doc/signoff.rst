Dalhart-ACQ sign-off
====================

Dalhart-ACQ is a Galileo E1 and GPS L1C acquisition chip in IHP SG13G2, one
flat level ``dalhart_acq`` with the core ``acq_core``, 14 SRAMs and a
72-pad ring, clocked at 117.5 MHz. These notes are the checklist of
release 1.1, the layout of commit 5fe4871 with the Metal5 straps of the
core grid across the logic. Every figure comes from the sign-off run of
that layout (run record, Release 1.1 build) unless its row says
otherwise. Sign-off times with the kit's own cell Liberty, revision
0.1.4, the one the flow repairs to. A figure we could not get is written
as not measured, with the reason.

Release run
-----------

The release layout was built from an empty ``build/`` by ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone, with nothing else running. The
target brings the GDS and the views up to date, runs ``signoff run
signoff/dalhart_acq.toml`` and then our own checks on the final database,
the netlists and the IR run. Every check runs, and the target fails if any
did. The build was made in two parts: the first, at commit 69d11e5, failed
sign-off on one SRAM input's slew; the trim was mended (commit 5fe4871)
and ``make signoff`` ran again on the kept build, which rebuilt the trim
and every stage after it. A clean rebuild of 5fe4871 from an empty
``build/`` was not run. The second part ended in ``SIGNOFF PASS
dalhart_acq: 29 passed`` with every own check passing. ``signoff run
signoff/dalhart_acq.toml --release`` then ran on the same build at the
release commit 6961c50, which adds only the recorded figures and
records. It ended in ``SIGNOFF PASS dalhart_acq: 30 passed``, its record
check comparing 18 figures with the whole run's. At a release of over
10,000 cells its DRC leaves out the kit's extra rules, which the whole
run had run and passed (863 rules). ``make decap-estimate`` was run on
the same results.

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
     - release 1.1, 5fe4871
   * - report latency, last sample to last word
     - at most 2,200 core cycles
     - 2,093
     - release 1.1, 5fe4871
   * - setup, slow corner, func and bist, ``clk_core`` 8.51 ns
     - worst slack 0 or more
     - +0.112 ns (``square_in[23]`` from
       ``g_channel[1].pilot_pin[6]``)
     - release 1.1, 5fe4871
   * - setup, slow corner, shift
     - worst slack 0 or more
     - +14.751 ns
     - release 1.1, 5fe4871
   * - recovery, slow corner
     - worst slack 0 or more
     - +0.475 ns (``g_mem[2]`` collar, ``addr_q[5]``)
     - release 1.1, 5fe4871
   * - hold, every mode and corner, shift included
     - worst slack 0 or more
     - +0.054 ns (fast, every mode, ``B_BIST_ADDR[2]`` of the
       pilot SRAM of channel 0)
     - release 1.1, 5fe4871
   * - port budgets of the interface note
     - every budget constrained
     - 31 of 31 items
     - release 1.1, 5fe4871
   * - clock slew, typical corner
     - 150 ps
     - 47.2 ps, 0 of 7,143 register pins over, no clock pin
       moved after routing
     - release 1.1, 5fe4871
   * - slew, capacitance, fanout
     - Liberty's limits at every corner
     - pass, 28 of 28 items; two SRAM inputs buffered by the
       trim (run record)
     - release 1.1, 5fe4871
   * - static IR drop per rail
     - 2% at 1.25 times the workload's power
     - VDD 0.62%, VSS 0.52% at 1.25 times (table below)
     - release 1.1, 5fe4871
   * - power at the workload
     - figure only
     - 80.88 mW, 70.52 mW of it without the pads
     - release 1.1, 5fe4871
   * - die and core
     - 3,160.08 um and 2,419.2 um square
     - 3,160.08 um, 2,419.2 um; 9,986,105.6 um2
     - release 1.1, 5fe4871
   * - core utilization
     - 53%, within one point
     - 53.9%
     - release 1.1, 5fe4871
   * - standard cells, buffers and ties aside
     - about 32,000 planned, 64,000 in the limits, 96,000 at most
     - 50,871
     - release 1.1, 5fe4871
   * - line and branch coverage
     - 90%
     - 99.7% and 99.0% with the SRAM fault bench; 99.2% and
       98.5% by the design's own bench, which binds at a release
     - release 1.1, 5fe4871
   * - mutants caught
     - 85% general, 70% control
     - 93.3% (28 of 30) and 80% with the SRAM fault bench;
       86.7% and 80% by the design's own bench, which binds
       at a release
     - release 1.1, 5fe4871
   * - scan chains
     - 8, each shifting
     - 8 chains of 892 to 893 flops, all shift on the final
       netlist
     - release 1.1, 5fe4871
   * - memory BIST, March C- on the 14 SRAMs
     - passes on the final netlist
     - test=bist passes on the synthesized and final netlists
       from four start states
     - release 1.1, 5fe4871
   * - spare cells
     - about 1.5%, inputs tied, 200 um reach
     - 1,000 gates, 1.53% of 65,179, all tied, 170.47 um
     - release 1.1, 5fe4871
   * - decap
     - every row gap of 4 sites or more
     - 167,366 cells, no gap left
     - release 1.1, 5fe4871
   * - signal routing
     - Metal1 to Metal5
     - every wire of 65,094 nets
     - release 1.1, 5fe4871
   * - antennas
     - none
     - 0 nets
     - release 1.1, 5fe4871
   * - DRC, the kit's deck with density
     - no marker
     - pass, 3 of 3 items, 863 rules
     - release 1.1, 5fe4871
   * - LVS
     - no open, short or port error
     - pass, 23 of 23 items
     - release 1.1, 5fe4871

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
     - release 1.1, 5fe4871
   * - design
     - pass
     - 14 items
     - release 1.1, 5fe4871
   * - size
     - pass
     - 50,871 cells, every cell type mapped
     - release 1.1, 5fe4871
   * - bench
     - pass
     - 12 runs and 5 items on the RTL
     - release 1.1, 5fe4871
   * - coverage
     - pass
     - 3 items, 99.7% lines, 99.0% branches (99.2% and 98.5% by
       the design's own bench)
     - release 1.1, 5fe4871
   * - mutants
     - pass
     - 28 of 30 caught, 16 of 20 control (26 of 30 by the
       design's own bench)
     - release 1.1, 5fe4871
   * - gatesim
     - pass
     - 24 items, 12 runs each on the synthesized and final
       netlists
     - release 1.1, 5fe4871
   * - equiv
     - pass
     - 6 items, final netlist against the synthesized one
     - release 1.1, 5fe4871
   * - rtl, structure
     - pass
     - 6 and 6 items
     - release 1.1, 5fe4871
   * - crossings
     - pass
     - 16 items
     - release 1.1, 5fe4871
   * - placement, macros, grid
     - pass
     - 3, 11 and 11 items
     - release 1.1, 5fe4871
   * - routing
     - pass
     - 5 items; 0 opens of 65,144 signal nets, 0 shorts, 0
       violations, 4.45 m of wire
     - release 1.1, 5fe4871
   * - antenna, parasitics
     - pass
     - 0 nets over the ratio; 65,094 loaded nets whole at each
       corner
     - release 1.1, 5fe4871
   * - slack, corners, clocks, electrical
     - pass
     - 57, 15, 21 and 28 items on the kit's Liberty; figures in
       the table above
     - release 1.1, 5fe4871
   * - sdc, constrained, exceptions
     - pass
     - 31, 26 and 3 items
     - release 1.1, 5fe4871
   * - power, ir
     - pass
     - 5 and 2 items
     - release 1.1, 5fe4871
   * - drc, lvs
     - pass
     - 3 and 23 items
     - release 1.1, 5fe4871
   * - goals
     - pass
     - 12 items (sweep, latency, die area, die and core sides)
     - release 1.1, 5fe4871
   * - record
     - pass in the release run
     - figures within 2% of runs/signoff.csv, which the whole
       run wrote with ``--record``
     - release run, 6961c50
   * - frozen, rebuilt, levels, faults
     - n/a
     - nothing listed for them
     - release 1.1, 5fe4871

The locked limits name no top routing layer, since every signal port of
the chip is a TopMetal2 bond pad. The specification's signal layers,
Metal1 to Metal5, are measured by ``check-layers-final`` below.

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
     - release 1.1, 5fe4871
   * - ``check-layers-final``
     - every signal wire on Metal1 to Metal5
     - pass
     - release 1.1, 5fe4871
   * - ``check-floorplan-final``
     - die, utilization, pads, macros
     - pass
     - release 1.1, 5fe4871
   * - ``check-scan-final``
     - every chain shifts on the final netlist
     - pass
     - release 1.1, 5fe4871
   * - ``check-xcheck``, ``check-xcheck-synth``
     - no control output unknown after reset, RTL and
       synthesized netlist
     - pass
     - release 1.1, 5fe4871
   * - ``check-grid-current``
     - strap and via currents of the IR run against the kit's
       DC limits
     - pass, worst 37.7%
     - release 1.1, 5fe4871
   * - ``decap-estimate``
     - decap capacitance, current step, first droop
     - estimates below
     - release 1.1, 5fe4871
   * - ``views``
     - LEF, netlist, Liberty and SPEF per corner, SDC per mode
     - built in 155 s
     - release 1.1, 5fe4871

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
     - 0.497%, 5.96 mV
     - ``eco_buffer_634``, (1631.96, 1674.99)
     - 0.621%, 7.45 mV
     - 2%
     - release 1.1, 5fe4871
   * - ``VSS``
     - 0.420%, 5.04 mV
     - ``eco_buffer_631``, (1644.44, 1678.02)
     - 0.524%, 6.30 mV
     - 2%
     - release 1.1, 5fe4871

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
     - Metal1 rail, 0.150 of 0.44 mA (34.1%)
     - Via4, one cut, 0.078 of 0.4 mA (19.6%)
     - 42.6%
     - release 1.1, 5fe4871
   * - ``VSS``
     - Metal1 rail, 0.166 of 0.44 mA (37.7%)
     - TopVia1, one cut, 0.162 of 1.4 mA (11.6%)
     - 47.1%
     - release 1.1, 5fe4871

The worst VDD strap is a Metal1 rail at the west edge of the core and the
worst VSS strap one at the east edge, where the rails meet the core ring.
The Metal5 straps across the logic carry at most 17.1% of their limit.

Decap and first droop
---------------------

Every figure here rests on typical-corner models and is an estimate.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - placed decap
     - 154,354 ``sg13g2_decap_8`` at 39.13 fF, 13,012
       ``sg13g2_decap_4`` at 19.57 fF, 6.30 nF
     - release 1.1, 5fe4871
   * - idle core, clocks running
     - 54.27 mW
     - release 1.1, 5fe4871
   * - core during a sweep
     - 75.57 mW
     - release 1.1, 5fe4871
   * - current step, idle to sweep
     - 17.75 mA
     - release 1.1, 5fe4871
   * - first droop, I t / C over one core period
     - 24.0 mV, 2.0%
     - release 1.1, 5fe4871
   * - first droop, I sqrt(L / C)
     - not measured: the documents give no package inductance;
       7.07 mV times the square root of L in nH
     - release 1.1, 5fe4871

Each cell's capacitance is its gate area in the kit's SPICE netlist times
the thin-oxide capacitance, 3.9 e0 over the oxide thickness of the process
specification (2.65 nm under NMOS, 13.03 fF/um2; 2.45 nm under PMOS,
14.09 fF/um2).

Sign-off's power check has one window, the whole workload of 350.8 us, so
it gives no idle and sweep figures of its own. We split its figures: the
idle core keeps the clock tree and the registers' clock-pin share (the
commonest register power, 5.07 uW), and the logic, the SRAMs and the
registers' data power (1.84 mW) all go into the sweep windows, which fill
76.3% of the workload (``hyp_valid`` high). That overstates the step.

.. list-table::
   :header-rows: 1

   * - group
     - power at the workload
     - run
   * - SRAMs
     - 1.71 mW
     - release 1.1, 5fe4871
   * - clock
     - 23.30 mW
     - release 1.1, 5fe4871
   * - registers
     - 32.81 mW
     - release 1.1, 5fe4871
   * - logic
     - 12.70 mW
     - release 1.1, 5fe4871
   * - pads
     - 10.36 mW
     - release 1.1, 5fe4871
   * - total, leakage 0.147 mW of it
     - 80.88 mW
     - release 1.1, 5fe4871

Revision B
----------

Release 1.2 is revision B, a metal-only change of release 1.1 by ten
spare gates (run record, Revision B ECO). ``make signoff-revb`` ran on
release 1.1's kept build, where the stamps of every revision A stage held,
so make built revision B's sources, synthesis, ECO, final, GDS and views
and then ran ``signoff run signoff/dalhart_acq_revb.toml`` and our own
checks on revision B. It ended in ``SIGNOFF PASS dalhart_acq-revb: 30
passed`` with every own check passing. The release run on the same build,
alone on the machine at commit 93a8031 (documents only after cf9a8ed),
ended in ``SIGNOFF PASS dalhart_acq-revb: 31 passed`` with record 18 of
18; two earlier tries were killed when the machine ran out of memory
beside another sign-off run.

Every check of the list above ran on revision B as on release 1.1. Where
the figures differ:

.. list-table::
   :header-rows: 1

   * - check or script
     - release 1.1
     - revision B
   * - frozen, against release 1.1's final database
     - not applicable
     - 11 of 11 items; cells added, removed, resized and moved 0;
       26 nets rerouted; TopVia1 to TopMetal2 unchanged
   * - equiv and rtl
     - 6 and 6 items
     - 6 and 6 items against revision B's resynthesized netlist and RTL
   * - setup, slow
     - +0.112233 ns
     - +0.112227 ns
   * - recovery, slow
     - +0.475 ns
     - +0.480 ns
   * - routing, parasitics
     - 65,144 nets, 65,094 loaded
     - 65,154 nets, 65,104 loaded, none open
   * - wire length
     - 4.4480 m
     - 4.4509 m
   * - power at the workload
     - 80.883 mW
     - 80.885 mW
   * - ``check-final``: spares
     - 1,000 gates, 1.53%
     - 990 free gates and 10 in use, 1.52%, every free input tied
   * - ``check-layers-final``
     - 65,094 nets
     - 65,104 nets, every wire on Metal1 to Metal5

Hold, slew, capacitance, fanout, clock slew, antennas, DRC (the same 960
Pad.fR markers inside the pad cells), LVS, IR drop per rail, grid
current, decap, utilization, scan shift on all 8 chains and the
four-state reset check (on revision B's RTL and synthesized netlist) give
release 1.1's figures.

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
* A clean rebuild of commit 5fe4871 itself: the release build reused the
  first part's stages up to the ECO. The same flow at commit ee7f939 was
  rebuilt from an empty ``build/`` to SIGNOFF PASS (run record, Release
  1.1 build, Clean rebuild), with a close, not identical, layout.
