Dalhart-ACQ sign-off
====================

Dalhart-ACQ is a Galileo E1 and GPS L1C acquisition chip in IHP SG13G2, one
flat level ``dalhart_acq`` with the core ``acq_core``, 14 SRAMs and a
72-pad ring, clocked at 117.5 MHz. These notes are the checklist of
release 1.6: revision A, release 1.5's layout up to detailed routing with
the ECO stage of commit e138e8e and every stage after it, and revision B,
its metal-only change. Every figure of revision A comes from its sign-off
run or our own checks on its build (run record, Release 1.6 build) unless
its row says otherwise, and the run column names it "1.6 A". Sign-off
times with the kit's own cell Liberty, revision 0.1.4, the one the flow
repairs to. A figure we could not get is written as not measured, with
the reason.

Sign-off's antenna check leaves out the SRAMs' own input wire and counts
a driver that only a higher metal joins (pending row ``antenna-gds``), so
``make check-antenna-final`` runs a stricter copy of the kit's antenna
deck on the GDS as well.

Release runs
------------

Release 1.5's revision A was built from an empty ``build/`` by ``make gds
views NUM_CORES=13`` at commit f7446a0. For release 1.6 the ECO, trim,
final, GDS and views ran again on its routed database with the flow of
commit e138e8e (the stamps of synthesis through detailed routing held).
On that build we ran the commands of ``make signoff-reva``, each by hand
so that they could run side by side: ``signoff run
signoff/dalhart_acq.toml --record`` with ``NUM_CORES=10``, then our own
checks by their make targets, and the stricter antenna deck by the
command of ``check-antenna-final`` beside sign-off. Sign-off ended in
``SIGNOFF PASS dalhart_acq: 29 passed`` and every own check passed.
``make decap-estimate`` was run on the same results. The release runs of
release 1.6 (``signoff run`` with ``--release``) were not run.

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
     - release 1.6 A
   * - report latency, last sample to last word
     - at most 2,200 core cycles
     - 2,093
     - release 1.6 A
   * - setup, slow corner, func and bist, ``clk_core`` 8.51 ns
     - worst slack 0 or more
     - +0.159 ns (``shadow_p[63]`` of the code generator from
       ``fetch_ch[1]``)
     - release 1.6 A
   * - setup, slow corner, shift
     - worst slack 0 or more
     - +15.238 ns
     - release 1.6 A
   * - recovery, slow corner
     - worst slack 0 or more
     - +1.798 ns (``doppler[13]`` of channel 1 from the core
       reset synchronizer)
     - release 1.6 A
   * - hold, every mode and corner, shift included
     - worst slack 0 or more
     - +0.050 ns (fast, every mode; the ``pin[36]`` scan input of
       code memory 3 from its collar)
     - release 1.6 A
   * - port budgets of the interface note
     - every budget constrained
     - 31 of 31 items
     - release 1.6 A
   * - clock slew, typical corner
     - 150 ps
     - 52.5 ps, 0 of 7,143 register pins over, no clock pin
       moved after routing
     - release 1.6 A
   * - slew, capacitance, fanout
     - Liberty's limits at every corner
     - pass, 28 of 28 items
     - release 1.6 A
   * - static IR drop per rail
     - 2% at 1.25 times the workload's power
     - VDD 0.63%, VSS 0.53% at 1.25 times (table below)
     - release 1.6 A
   * - power at the workload
     - figure only
     - 83.67 mW, 70.69 mW of it without the pads
     - release 1.6 A
   * - die and core
     - 3,160.08 um and 2,419.2 um square
     - 3,160.08 um, 2,419.2 um; 9,986,105.6 um2
     - release 1.6 A
   * - core utilization
     - 53%, within one point
     - 53.932%
     - release 1.6 A
   * - standard cells, buffers and ties aside
     - about 32,000 planned, 64,000 in the limits, 96,000 at most
     - 51,031
     - release 1.6 A
   * - line and branch coverage
     - 90%
     - 99.8% and 99.0% with the SRAM fault bench; 99.3% and
       98.5% by the design's own bench, which binds at a release
     - release 1.6 A
   * - mutants caught
     - 85% general, 70% control
     - 90% (27 of 30) and 80% with the SRAM fault bench;
       83.3% (25 of 30) and 80% by the design's own bench,
       which binds at a release and is under its bar
     - release 1.6 A
   * - scan chains
     - 8, each shifting
     - 8 chains of 892 to 893 flops, all shift on the final
       netlist
     - release 1.6 A
   * - memory BIST, March C- on the 14 SRAMs
     - passes on the final netlist
     - test=bist passes on the synthesized and final netlists
       from four start states
     - release 1.6 A
   * - spare cells
     - about 1.5%, inputs tied, 200 um reach
     - 1,000 gates, 1.53% of 65,260, all tied, 170.51 um
     - release 1.6 A
   * - decap
     - every row gap of 4 sites or more
     - 167,473 cells, no gap left
     - release 1.6 A
   * - signal routing
     - Metal1 to Metal5
     - every wire of 65,177 nets
     - release 1.6 A
   * - antennas
     - none
     - 0 nets by sign-off's check; by the stricter deck on the GDS,
       2 gates at 200.1 against 200, none over 220
     - release 1.6 A
   * - DRC, the kit's deck with density
     - no marker
     - pass, 3 of 3 items, 863 rules
     - release 1.6 A
   * - LVS
     - no open, short or port error
     - pass, 23 of 23 items
     - release 1.6 A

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
     - release 1.6 A
   * - design
     - pass
     - 14 items
     - release 1.6 A
   * - size
     - pass
     - 51,031 cells, every cell type mapped
     - release 1.6 A
   * - bench
     - pass
     - 12 runs and 5 items on the RTL
     - release 1.6 A
   * - coverage
     - pass
     - 3 items, 99.8% lines, 99.0% branches (99.3% and 98.5% by
       the design's own bench)
     - release 1.6 A
   * - mutants
     - pass
     - 27 of 30 caught, 16 of 20 control (25 of 30 by the
       design's own bench)
     - release 1.6 A
   * - gatesim
     - pass
     - 24 items, 12 runs each on the synthesized and final
       netlists
     - release 1.6 A
   * - equiv
     - pass
     - 6 items, final netlist against the synthesized one
     - release 1.6 A
   * - rtl, structure
     - pass
     - 6 and 6 items
     - release 1.6 A
   * - crossings
     - pass
     - 15 items
     - release 1.6 A
   * - placement, macros, grid
     - pass
     - 3, 11 and 11 items
     - release 1.6 A
   * - routing
     - pass
     - 5 items; 0 opens of 65,225 signal nets, 0 shorts, 0
       violations, 4.69 m of wire
     - release 1.6 A
   * - antenna, parasitics
     - pass
     - 0 nets over the ratio; 65,177 loaded nets whole at each
       corner
     - release 1.6 A
   * - slack, corners, clocks, electrical
     - pass
     - 57, 15, 21 and 28 items on the kit's Liberty; figures in
       the table above
     - release 1.6 A
   * - sdc, constrained, exceptions
     - pass
     - 31, 26 and 3 items
     - release 1.6 A
   * - power, ir
     - pass
     - 5 and 2 items
     - release 1.6 A
   * - drc, lvs
     - pass
     - 3 and 23 items
     - release 1.6 A
   * - goals
     - pass
     - 12 items (sweep, latency, die area, die and core sides)
     - release 1.6 A
   * - record
     - not applicable
     - the whole run wrote 16 figures to runs/signoff.csv with
       ``--record``; a release run compares them
     - release 1.6 A
   * - frozen, rebuilt, levels, faults
     - n/a
     - nothing listed for them
     - release 1.6 A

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
     - release 1.6 A
   * - ``check-final``, ``macro-diodes``
     - a diode within 70 um or a driver within 20 um on the net of every
       SRAM and pad input and every gate they drive
     - pass, 5,785 of 5,785 pins
     - release 1.6 A
   * - ``check-antenna-final``
     - antenna ratios on the GDS by the stricter deck, SRAM and pad
       internals included; up to 1.1 times the ratio may stand
     - pass, 2 gates of one scan flop at 200.1, none over 220
       (6,893 s at 4 threads)
     - release 1.6 A
   * - ``check-layers-final``
     - every signal wire on Metal1 to Metal5
     - pass
     - release 1.6 A
   * - ``check-floorplan-final``
     - die, utilization, pads, macros
     - pass, utilization 53.932%
     - release 1.6 A
   * - ``check-scan-final``
     - every chain shifts on the final netlist
     - pass
     - release 1.6 A
   * - ``check-xcheck``, ``check-xcheck-synth``
     - no control output unknown after reset, RTL and
       synthesized netlist
     - pass
     - release 1.6 A
   * - ``check-grid-current``
     - strap and via currents of the IR run against the kit's
       DC limits
     - pass, worst 46.5%
     - release 1.6 A
   * - ``decap-estimate``
     - decap capacitance, current step, first droop
     - estimates below
     - release 1.6 A
   * - ``views``
     - LEF, netlist, Liberty and SPEF per corner, SDC per mode
     - built in 216 s at 13 threads
     - release 1.6 A

Utilization is counted as macros and standard cells other than fill and
decap over the core. The diodes take 0.274 point of it (2,950 cells,
2,295 of them beside SRAM and pad pins). The ECO sizes a slow driver up
within its kind and buffers only the 345 of 959 that no size serves, which
gives 53.931% after the ECO and 53.932% after the trim (run record,
Release 1.6 build).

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
     - 0.503%, 6.04 mV
     - ``clkbuf_leaf_233_core_clk_core_regs``, (1473.08, 1584.27)
     - 0.629%, 7.55 mV
     - 2%
     - release 1.6 A
   * - ``VSS``
     - 0.425%, 5.10 mV
     - ``max_length23487``, (1371.6, 1632.57)
     - 0.531%, 6.38 mV
     - 2%
     - release 1.6 A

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
     - Metal1 rail, 0.116 of 0.44 mA (26.3%)
     - Via4, one cut, 0.075 of 0.4 mA (18.7%)
     - 32.9%
     - release 1.6 A
   * - ``VSS``
     - Metal1 rail, 0.205 of 0.44 mA (46.5%)
     - TopVia1, one cut, 0.159 of 1.4 mA (11.4%)
     - 58.1%
     - release 1.6 A

The worst VDD strap is a Metal1 rail at the west edge of the core and the
worst VSS strap one at the east edge, where the rails meet the core ring.
The Metal5 straps across the logic carry at most 16.7% of their limit.

Decap and first droop
---------------------

Every figure here rests on typical-corner models and is an estimate.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - placed decap
     - 155,359 ``sg13g2_decap_8`` at 39.13 fF, 12,114
       ``sg13g2_decap_4`` at 19.57 fF, 6.32 nF
     - release 1.6 A
   * - idle core, clocks running
     - 54.84 mW
     - release 1.6 A
   * - core during a sweep
     - 75.61 mW
     - release 1.6 A
   * - current step, idle to sweep
     - 17.31 mA
     - release 1.6 A
   * - first droop, I t / C over one core period
     - 23.3 mV, 1.94%
     - release 1.6 A
   * - first droop, I sqrt(L / C)
     - not measured: the documents give no package inductance;
       6.89 mV times the square root of L in nH
     - release 1.6 A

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
     - release 1.6 A
   * - clock
     - 23.60 mW
     - release 1.6 A
   * - registers
     - 33.07 mW
     - release 1.6 A
   * - logic
     - 12.30 mW
     - release 1.6 A
   * - pads
     - 12.98 mW
     - release 1.6 A
   * - total, leakage 0.147 mW of it
     - 83.67 mW
     - release 1.6 A

Revision B
----------

Revision B is the metal-only change of release 1.2 made again on revision
A's layout, ten spare gates rewired (run record, Release 1.6 build).
``make revb-gds revb-views NUM_CORES=4`` built it on revision A's final
database, and the commands of ``make signoff-revb`` ran on it by hand:
``signoff run signoff/dalhart_acq_revb.toml --record`` with
``NUM_CORES=10``, our own checks by their make targets and the command of
``check-antenna-final-revb``. Sign-off ended in ``SIGNOFF PASS
dalhart_acq-revb: 30 passed`` and every own check passed.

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
       28 changed nets routed; TopVia1 to TopMetal2 unchanged
   * - equiv and rtl
     - 6 and 6 items
     - 6 and 6 items against revision B's resynthesized netlist and RTL
   * - size
     - 51,031 cells
     - 51,413 cells of revision B's resynthesized netlist
   * - setup, slow
     - +0.158514 ns
     - +0.156021 ns
   * - recovery, slow
     - +1.798 ns
     - +1.792 ns
   * - routing, parasitics
     - 65,225 nets, 65,177 loaded
     - 65,235 nets, 65,187 loaded, none open
   * - wire length
     - 4.6942 m
     - 4.6980 m
   * - power at the workload
     - 83.668 mW
     - 83.671 mW
   * - ``check-final``: spares
     - 1,000 gates, 1.53%
     - 990 free gates and 10 in use, 1.52%, every free input tied
   * - ``check-layers-final``
     - 65,177 nets
     - 65,187 nets, every wire on Metal1 to Metal5

Hold, slew, capacitance, fanout, clock slew, antennas (the stricter deck
too), DRC, LVS, IR drop, grid current, decap, ``macro-diodes``,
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
* Release runs of release 1.6 (``--release``): not run. Their mutant bar
  would fail, since the design's own bench catches 25 of 30 general
  mutants.
