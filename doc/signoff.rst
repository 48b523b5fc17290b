Dalhart-ACQ sign-off
====================

Dalhart-ACQ is a Galileo E1 and GPS L1C acquisition chip in IHP SG13G2, one
flat level ``dalhart_acq`` with the core ``acq_core``, 14 SRAMs and a
72-pad ring, clocked at 117.5 MHz. These notes are the checklist of
release 1.4: revision A, release 1.3's layout up to detailed routing with
the ECO stage of commit 7828e64 and every stage after it, and revision B,
its metal-only change. Every figure of revision A comes from its sign-off
run (run record, Release 1.4 build) unless its row says otherwise, and
the run column names it "1.4 A". Sign-off times with the kit's own
cell Liberty, revision 0.1.4, the one the flow repairs to. A figure we
could not get is written as not measured, with the reason.

Release 1.4's GDS breaks the antenna ratio on 14 SRAM address nets, up
to 242 against 200, measured with a stricter copy of the kit's antenna
deck that sign-off does not run (pending row ``antenna-gds``). Release
1.5, a new layout with a diode beside every SRAM and pad input, passes
that deck (``make check-antenna-final``) and sign-off on revision A, and
misses two own checks; its figures are in the README and its run record
(Release 1.5 build). The checklist below stays release 1.4's.

Release runs
------------

Release 1.3's revision A was built from an empty ``build/`` by ``make
final`` at commit 7e15ace. For release 1.4 the ECO, trim, final, GDS and
views ran again on its routed database with the flow of commit 7828e64
(the stamps of synthesis through detailed routing held), and ``make
signoff-reva NUM_CORES=10 SIGNOFF_FLAGS=--record`` ran on that build. The
target brings the GDS and the views up to date, runs ``signoff run
signoff/dalhart_acq.toml`` and then our own checks on the final database,
the netlists and the IR run. Every check runs, and the target fails if
any did. Sign-off ended in ``SIGNOFF PASS dalhart_acq: 29 passed`` and
every own check passed. ``make decap-estimate`` was run on the same
results. The release runs of release 1.4 (``signoff run`` with
``--release``) were not run.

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
     - release 1.4 A
   * - report latency, last sample to last word
     - at most 2,200 core cycles
     - 2,093
     - release 1.4 A
   * - setup, slow corner, func and bist, ``clk_core`` 8.51 ns
     - worst slack 0 or more
     - +0.146 ns (``shadow_p[63]`` of the code generator from
       ``fetch_ch[1]``)
     - release 1.4 A
   * - setup, slow corner, shift
     - worst slack 0 or more
     - +15.027 ns
     - release 1.4 A
   * - recovery, slow corner
     - worst slack 0 or more
     - +1.852 ns (``doppler[7]`` of channel 0 from the core
       reset synchronizer)
     - release 1.4 A
   * - hold, every mode and corner, shift included
     - worst slack 0 or more
     - +0.056 ns (fast, every mode; the worst in shift, the
       ``pin[54]`` scan input of code memory 2 from its collar)
     - release 1.4 A
   * - port budgets of the interface note
     - every budget constrained
     - 31 of 31 items
     - release 1.4 A
   * - clock slew, typical corner
     - 150 ps
     - 52.6 ps, 0 of 7,143 register pins over, no clock pin
       moved after routing
     - release 1.4 A
   * - slew, capacitance, fanout
     - Liberty's limits at every corner
     - pass, 28 of 28 items
     - release 1.4 A
   * - static IR drop per rail
     - 2% at 1.25 times the workload's power
     - VDD 0.63%, VSS 0.53% at 1.25 times (table below)
     - release 1.4 A
   * - power at the workload
     - figure only
     - 83.89 mW, 70.91 mW of it without the pads
     - release 1.4 A
   * - die and core
     - 3,160.08 um and 2,419.2 um square
     - 3,160.08 um, 2,419.2 um; 9,986,105.6 um2
     - release 1.4 A
   * - core utilization
     - 53%, within one point
     - 53.872%
     - release 1.4 A
   * - standard cells, buffers and ties aside
     - about 32,000 planned, 64,000 in the limits, 96,000 at most
     - 51,031
     - release 1.4 A
   * - line and branch coverage
     - 90%
     - 99.8% and 99.0% with the SRAM fault bench; 99.3% and
       98.5% by the design's own bench, which binds at a release
     - release 1.4 A
   * - mutants caught
     - 85% general, 70% control
     - 90% (27 of 30) and 80% with the SRAM fault bench;
       83.3% (25 of 30) and 80% by the design's own bench,
       which binds at a release and is under its bar
     - release 1.4 A
   * - scan chains
     - 8, each shifting
     - 8 chains of 892 to 893 flops, all shift on the final
       netlist
     - release 1.4 A
   * - memory BIST, March C- on the 14 SRAMs
     - passes on the final netlist
     - test=bist passes on the synthesized and final netlists
       from four start states
     - release 1.4 A
   * - spare cells
     - about 1.5%, inputs tied, 200 um reach
     - 1,000 gates, 1.52% of 65,714, all tied, 170.51 um
     - release 1.4 A
   * - decap
     - every row gap of 4 sites or more
     - 167,592 cells, no gap left
     - release 1.4 A
   * - signal routing
     - Metal1 to Metal5
     - every wire of 65,631 nets
     - release 1.4 A
   * - antennas
     - none
     - 0 nets
     - release 1.4 A
   * - DRC, the kit's deck with density
     - no marker
     - pass, 3 of 3 items, 863 rules
     - release 1.4 A
   * - LVS
     - no open, short or port error
     - pass, 23 of 23 items
     - release 1.4 A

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
     - release 1.4 A
   * - design
     - pass
     - 14 items
     - release 1.4 A
   * - size
     - pass
     - 51,031 cells, every cell type mapped
     - release 1.4 A
   * - bench
     - pass
     - 12 runs and 5 items on the RTL
     - release 1.4 A
   * - coverage
     - pass
     - 3 items, 99.8% lines, 99.0% branches (99.3% and 98.5% by
       the design's own bench)
     - release 1.4 A
   * - mutants
     - pass
     - 27 of 30 caught, 16 of 20 control (25 of 30 by the
       design's own bench)
     - release 1.4 A
   * - gatesim
     - pass
     - 24 items, 12 runs each on the synthesized and final
       netlists
     - release 1.4 A
   * - equiv
     - pass
     - 6 items, final netlist against the synthesized one
     - release 1.4 A
   * - rtl, structure
     - pass
     - 6 and 6 items
     - release 1.4 A
   * - crossings
     - pass
     - 15 items
     - release 1.4 A
   * - placement, macros, grid
     - pass
     - 3, 11 and 11 items
     - release 1.4 A
   * - routing
     - pass
     - 5 items; 0 opens of 65,679 signal nets, 0 shorts, 0
       violations, 4.70 m of wire
     - release 1.4 A
   * - antenna, parasitics
     - pass
     - 0 nets over the ratio; 65,631 loaded nets whole at each
       corner
     - release 1.4 A
   * - slack, corners, clocks, electrical
     - pass
     - 57, 15, 21 and 28 items on the kit's Liberty; figures in
       the table above
     - release 1.4 A
   * - sdc, constrained, exceptions
     - pass
     - 31, 26 and 3 items
     - release 1.4 A
   * - power, ir
     - pass
     - 5 and 2 items
     - release 1.4 A
   * - drc, lvs
     - pass
     - 3 and 23 items
     - release 1.4 A
   * - goals
     - pass
     - 12 items (sweep, latency, die area, die and core sides)
     - release 1.4 A
   * - record
     - not applicable
     - the whole run wrote 16 figures to runs/signoff.csv with
       ``--record``; a release run compares them
     - release 1.4 A
   * - frozen, rebuilt, levels, faults
     - n/a
     - nothing listed for them
     - release 1.4 A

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
     - release 1.4 A
   * - ``check-final``, ``macro-diodes``
     - a diode within 70 um or a driver within 20 um on the net of every
       SRAM and pad input and every gate they drive
     - not in release 1.4; release 1.5 A fails, 8 of 5,785 pins
     - release 1.5 A
   * - ``check-antenna-final``
     - antenna ratios on the GDS by the stricter deck, SRAM and pad
       internals included; up to 1.1 times the ratio may stand
     - not run on release 1.4; release 1.5 A passes, 2 gates at 200.1
     - release 1.5 A
   * - ``check-layers-final``
     - every signal wire on Metal1 to Metal5
     - pass
     - release 1.4 A
   * - ``check-floorplan-final``
     - die, utilization, pads, macros
     - pass, utilization 53.872%
     - release 1.4 A
   * - ``check-scan-final``
     - every chain shifts on the final netlist
     - pass
     - release 1.4 A
   * - ``check-xcheck``, ``check-xcheck-synth``
     - no control output unknown after reset, RTL and
       synthesized netlist
     - pass
     - release 1.4 A
   * - ``check-grid-current``
     - strap and via currents of the IR run against the kit's
       DC limits
     - pass, worst 44.4%
     - release 1.4 A
   * - ``decap-estimate``
     - decap capacitance, current step, first droop
     - estimates below
     - release 1.4 A
   * - ``views``
     - LEF, netlist, Liberty and SPEF per corner, SDC per mode
     - built in 152 s at 10 threads
     - release 1.4 A

Utilization is counted as macros and standard cells other than fill and
decap over the core. Release 1.3's ECO gave 54.031%, over the limit, with
a ``sg13g2_buf_8`` beside every slow driver and slow buffers taken to size
8. Release 1.4's ECO buffers with ``sg13g2_buf_4`` and sizes to the first
size that meets the bound, which gives 53.872% after the trim (run record,
Release 1.4 build).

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
     - 0.506%, 6.08 mV
     - ``clkbuf_leaf_233_core_clk_core_regs``, (1473.08, 1584.27)
     - 0.633%, 7.60 mV
     - 2%
     - release 1.4 A
   * - ``VSS``
     - 0.424%, 5.08 mV
     - ``clkbuf_8_199__f_core_clk_core_regs``, (1273.88, 1716.42)
     - 0.530%, 6.35 mV
     - 2%
     - release 1.4 A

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
     - Metal1 rail, 0.114 of 0.44 mA (25.8%)
     - Via4, one cut, 0.076 of 0.4 mA (19.0%)
     - 32.3%
     - release 1.4 A
   * - ``VSS``
     - Metal1 rail, 0.196 of 0.44 mA (44.4%)
     - TopVia1, one cut, 0.159 of 1.4 mA (11.4%)
     - 55.5%
     - release 1.4 A

The worst VDD strap is a Metal1 rail at the west edge of the core and the
worst VSS strap one at the east edge, where the rails meet the core ring.
The Metal5 straps across the logic carry at most 16.9% of their limit.

Decap and first droop
---------------------

Every figure here rests on typical-corner models and is an estimate.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - placed decap
     - 155,471 ``sg13g2_decap_8`` at 39.13 fF, 12,121
       ``sg13g2_decap_4`` at 19.57 fF, 6.32 nF
     - release 1.4 A
   * - idle core, clocks running
     - 54.58 mW
     - release 1.4 A
   * - core during a sweep
     - 75.98 mW
     - release 1.4 A
   * - current step, idle to sweep
     - 17.83 mA
     - release 1.4 A
   * - first droop, I t / C over one core period
     - 24.0 mV, 2.00%
     - release 1.4 A
   * - first droop, I sqrt(L / C)
     - not measured: the documents give no package inductance;
       7.09 mV times the square root of L in nH
     - release 1.4 A

Each cell's capacitance is its gate area in the kit's SPICE netlist times
the thin-oxide capacitance, 3.9 e0 over the oxide thickness of the process
specification (2.65 nm under NMOS, 13.03 fF/um2; 2.45 nm under PMOS,
14.09 fF/um2).

Sign-off's power check has one window, the whole workload of 350.8 us, so
it gives no idle and sweep figures of its own. We split its figures: the
idle core keeps the clock tree and the registers' clock-pin share (the
commonest register power, 5.07 uW), and the logic, the SRAMs and the
registers' data power (1.83 mW) all go into the sweep windows, which fill
76.3% of the workload (``hyp_valid`` high). That overstates the step.

.. list-table::
   :header-rows: 1

   * - group
     - power at the workload
     - run
   * - SRAMs
     - 1.71 mW
     - release 1.4 A
   * - clock
     - 23.61 mW
     - release 1.4 A
   * - registers
     - 32.79 mW
     - release 1.4 A
   * - logic
     - 12.79 mW
     - release 1.4 A
   * - pads
     - 12.98 mW
     - release 1.4 A
   * - total, leakage 0.147 mW of it
     - 83.89 mW
     - release 1.4 A

Revision B
----------

Revision B is the metal-only change of release 1.2 made again on revision
A's layout, ten spare gates rewired (run record, Revision B ECO, On
release 1.4). ``make revb-final revb-gds revb-views`` built it on
revision A's final database, and ``make signoff-revb NUM_CORES=10
SIGNOFF_FLAGS=--record`` ran ``signoff run signoff/dalhart_acq_revb.toml``
and our own checks on it. It ended in ``SIGNOFF PASS dalhart_acq-revb: 30
passed`` with every own check passing.

Every check of the list above ran on revision B as on revision A. Where
the figures differ:

.. list-table::
   :header-rows: 1

   * - check or script
     - revision A
     - revision B
   * - frozen, against revision A's final database
     - not applicable
     - 11 of 11 items; cells added, removed, resized and moved 0;
       37 nets rerouted; TopVia1 to TopMetal2 unchanged
   * - equiv and rtl
     - 6 and 6 items
     - 6 and 6 items against revision B's resynthesized netlist and RTL
   * - size
     - 51,031 cells
     - 51,413 cells of revision B's resynthesized netlist
   * - setup, slow
     - +0.145516 ns
     - +0.144387 ns
   * - recovery, slow
     - +1.852 ns
     - +1.833 ns
   * - routing, parasitics
     - 65,679 nets, 65,631 loaded
     - 65,689 nets, 65,641 loaded, none open
   * - wire length
     - 4.7028 m
     - 4.7068 m
   * - power at the workload
     - 83.889 mW
     - 83.892 mW
   * - ``check-final``: spares
     - 1,000 gates, 1.52%
     - 990 free gates and 10 in use, 1.51%, every free input tied
   * - ``check-layers-final``
     - 65,631 nets
     - 65,641 nets, every wire on Metal1 to Metal5

Hold, slew, capacitance, fanout, clock slew, antennas, DRC (the same 960
Pad.fR markers inside the pad cells), LVS, IR drop, grid current, decap,
utilization, scan shift on all 8 chains and the four-state reset check
(on revision B's RTL and synthesized netlist) give revision A's figures.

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
* Release runs of release 1.4 (``--release``): not run. Their mutant bar
  would fail, since the design's own bench catches 25 of 30 general
  mutants.
