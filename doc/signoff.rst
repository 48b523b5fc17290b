Dalhart-ACQ sign-off
====================

Dalhart-ACQ is a Galileo E1 and GPS L1C acquisition chip in IHP SG13G2, one
flat level ``dalhart_acq`` with the core ``acq_core``, 14 SRAMs and a
72-pad ring, clocked at 117.5 MHz. These notes are the checklist of the
release run. The figures in the tables are those of full pass 3, the trim
of commit 965b0fe, and the release run's figures replace them. A figure we
could not get is written as not measured, with the reason.

Release run
-----------

The release run is one whole ``make signoff SIGNOFF_FLAGS=--release`` on a
machine of its own. The target brings the GDS and the views up to date,
runs ``signoff run signoff/dalhart_acq.toml`` and then our own checks on
the final database, the netlist and the IR run. Every check runs, and the
target fails if any did. ``make decap-estimate`` follows on the same
results.

On pass 3 a whole run beside a DRC run was stopped by the out-of-memory
killer, so the figures below come from four partial runs of the same
layout: the timing group, every other check, LVS and DRC (run record of
full pass 3, section Trim, second version).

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
     - pass 3, commit 965b0fe
   * - report latency, last sample to last word
     - at most 2,200 core cycles
     - 2,093
     - pass 3, commit 965b0fe
   * - setup, slow corner, func and bist, ``clk_core`` 8.51 ns
     - worst slack 0 or more
     - +0.071 ns (``shadow_p[63]`` from ``fetch_ch[1]``)
     - pass 3, commit 965b0fe
   * - recovery, slow corner
     - worst slack 0 or more
     - +0.390 ns
     - pass 3, commit 965b0fe
   * - hold, every mode and corner, shift included
     - worst slack 0 or more
     - +0.071 ns (fast, SRAM ``B_BIST_ADDR[2]``)
     - pass 3, commit 965b0fe
   * - port budgets of the interface note
     - every budget constrained
     - 31 of 31 items
     - pass 3, commit 965b0fe
   * - clock slew, typical corner
     - 150 ps
     - 138.7 ps, 0 of 7,143 register pins over
     - pass 3, commit 965b0fe
   * - slew, capacitance, fanout
     - Liberty's limits at every corner
     - pass, no SRAM input over its limit
     - pass 3, commit 965b0fe
   * - static IR drop per rail
     - 2% at 1.25 times the workload's power
     - VDD 0.67%, VSS 0.54% at 1.25 times (table below)
     - pass 3, commit 965b0fe
   * - power at the workload
     - figure only
     - 79.41 mW, 69.23 mW of it without the pads
     - pass 3, commit 965b0fe
   * - die and core
     - 3,160.08 um and 2,419.2 um square
     - 3,160.08 um, 2,419.2 um; 9,986,105.6 um2
     - pass 3, commit 965b0fe
   * - core utilization
     - 53%, within one point
     - 54.0%
     - pass 3, commit 965b0fe
   * - standard cells, buffers and ties aside
     - about 32,000 planned, 64,000 in the limits, 96,000 at most
     - 50,871
     - pass 3, commit 965b0fe
   * - line and branch coverage
     - 90%
     - 99.2% and 98.5%
     - pass 3, commit 965b0fe
   * - mutants caught
     - 85% general, 70% control
     - 86.7% and 80%
     - pass 3, commit 965b0fe
   * - scan chains
     - 8, each shifting
     - 8 chains of 892 to 893 flops
     - pass 3, commit 965b0fe
   * - memory BIST, March C- on the 14 SRAMs
     - passes on the final netlist
     - test=bist passes from four start states
     - pass 3, commit 965b0fe
   * - spare cells
     - about 1.5%, inputs tied, 200 um reach
     - 1,000 gates, 1.50%, all tied, 168.05 um
     - pass 3, commit 965b0fe
   * - decap
     - every row gap of 4 sites or more
     - 166,933 cells, no gap left
     - pass 3, commit 965b0fe
   * - signal routing
     - Metal1 to Metal5
     - every wire of 66,428 nets
     - pass 3, commit 965b0fe
   * - antennas
     - none
     - 0 nets
     - pass 3, commit 965b0fe
   * - DRC, the kit's deck with density
     - no marker
     - pass, 3 of 3 items
     - pass 3, commit 965b0fe
   * - LVS
     - no open, short or port error
     - pass, 23 of 23 items
     - pass 3, commit 965b0fe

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
     - pass 3, commit 965b0fe
   * - design
     - pass
     - 14 items
     - pass 3, commit 965b0fe
   * - size
     - pass
     - 50,871 cells, every cell type mapped
     - pass 3, commit 965b0fe
   * - bench
     - pass
     - 12 runs and 5 items on the RTL
     - pass 3, commit 965b0fe
   * - coverage
     - pass
     - 3 items, 99.2% lines, 98.5% branches
     - pass 3, commit 965b0fe
   * - mutants
     - pass
     - 26 of 30 caught, 16 of 20 control
     - pass 3, commit 965b0fe
   * - gatesim
     - pass
     - 24 items, 12 runs each on the synthesized and final netlists
     - pass 3, commit 965b0fe
   * - equiv
     - pass
     - 6 items, final netlist against the synthesized one
     - pass 3, commit 965b0fe
   * - rtl, structure
     - pass
     - 6 and 6 items
     - pass 3, commit 965b0fe
   * - crossings
     - pass
     - 16 items
     - pass 3, commit 965b0fe
   * - placement, macros, grid
     - pass
     - 3, 11 and 11 items
     - pass 3, commit 965b0fe
   * - routing
     - open
     - 5 of 6 items; top_layer counts the 48 bond-pad ports on TopMetal2
     - pass 3, commit 965b0fe
   * - antenna, parasitics
     - pass
     - 0 nets over the ratio; 66,428 nets whole at each corner
     - pass 3, commit 965b0fe
   * - slack, corners, clocks, electrical
     - pass
     - figures in the table above
     - pass 3, commit 965b0fe
   * - sdc, constrained, exceptions
     - pass
     - 31, 26 and 3 items
     - pass 3, commit 965b0fe
   * - power, ir
     - pass
     - 5 and 2 items
     - pass 3, commit 965b0fe
   * - drc, lvs
     - pass
     - 3 and 23 items
     - pass 3, commit 965b0fe
   * - goals, record
     - pass
     - 10 and 9 items
     - pass 3, commit 965b0fe
   * - frozen, rebuilt, levels, faults
     - n/a
     - nothing listed for them
     - pass 3, commit 965b0fe

The locked limits no longer name a top routing layer, so the routing
check's verdict on the release run is still to be seen.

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
     - pass 3, commit 965b0fe
   * - ``check-layers-final``
     - every signal wire on Metal1 to Metal5
     - pass
     - pass 3, commit 965b0fe
   * - ``check-floorplan-final``
     - die, utilization, pads, macros
     - pass
     - pass 3, commit 965b0fe
   * - ``check-scan-final``
     - every chain shifts on the final netlist
     - pass
     - pass 3, commit 965b0fe
   * - ``check-xcheck``, ``check-xcheck-synth``
     - no control output unknown after reset, RTL and synthesized netlist
     - pass
     - pass 3, commit 965b0fe
   * - ``check-grid-current``
     - strap and via currents of the IR run against the kit's DC limits
     - pass, worst 60.7%
     - pass 3, commit 965b0fe
   * - ``decap-estimate``
     - decap capacitance, current step, first droop
     - estimates below
     - pass 3, commit 965b0fe
   * - ``views``
     - LEF, netlist, Liberty and SPEF per corner, SDC per mode
     - built in 149 to 176 s
     - pass 3, commit 965b0fe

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
     - 0.532%, 6.38 mV
     - ``clkbuf_leaf_730_core_clk_core_regs``, (1751, 1599.39)
     - 0.665%, 7.98 mV
     - 2%
     - pass 3, commit 965b0fe
   * - ``VSS``
     - 0.434%, 5.21 mV
     - ``place15446``, (1660.5, 1671.07)
     - 0.543%, 6.51 mV
     - 2%
     - pass 3, commit 965b0fe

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
     - Metal1 rail, 0.158 of 0.44 mA (35.8%)
     - Via4, one cut, 0.070 of 0.4 mA (17.4%)
     - 44.8%
     - pass 3, commit 965b0fe
   * - ``VSS``
     - Metal1 rail, 0.267 of 0.44 mA (60.7%)
     - Via1, one cut, 0.045 of 0.4 mA (11.3%)
     - 75.9%
     - pass 3, commit 965b0fe

The run takes about 23 s. Both worst straps are Metal1 rails at the east
edge of the core, where the rails meet the via stacks of the core ring.

Decap and first droop
---------------------

Every figure here rests on typical-corner models and is an estimate.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - placed decap
     - 154,322 ``sg13g2_decap_8`` at 39.13 fF, 12,611 ``sg13g2_decap_4``
       at 19.57 fF, 6.29 nF
     - pass 3, commit 965b0fe
   * - idle core, clocks running
     - 53.71 mW
     - pass 3, commit 965b0fe
   * - core during a sweep
     - 74.05 mW
     - pass 3, commit 965b0fe
   * - current step, idle to sweep
     - 16.95 mA
     - pass 3, commit 965b0fe
   * - first droop, I t / C over one core period
     - 22.9 mV, 1.9%
     - pass 3, commit 965b0fe
   * - first droop, I sqrt(L / C)
     - not measured: the documents give no package inductance; 6.8 mV
       times the square root of L in nH
     - pass 3, commit 965b0fe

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
     - pass 3, commit 965b0fe
   * - clock
     - 22.85 mW
     - pass 3, commit 965b0fe
   * - registers
     - 32.72 mW
     - pass 3, commit 965b0fe
   * - logic
     - 11.95 mW
     - pass 3, commit 965b0fe
   * - pads
     - 10.18 mW
     - pass 3, commit 965b0fe
   * - total, leakage 0.146 mW of it
     - 79.41 mW
     - pass 3, commit 965b0fe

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
