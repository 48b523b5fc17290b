# Dalhart-ACQ

Dalhart-ACQ is a Galileo E1 and GPS L1C acquisition chip in IHP SG13G2 at
117.5 MHz. It takes 2-bit complex samples from the RF front end on the west
pads, correlates 88-sample segments against pilot and data replicas in a
time-domain matched filter, rotates each segment sum into four Doppler bins,
accumulates the pilot coherently and the data non-coherently in 14 SRAMs,
and sends one report per channel and dwell on the east pads. Four channels
search 128 quarter-chip phases by four bins each. The host configures it
over SPI on the south pads. One flat level, `dalhart_acq`, holds the 72-pad
ring and the core `acq_core`.

![Full pass 5 layout, standard cells coloured by unit](runs/layout_units.png)

The picture is the final layout of full pass 5 (`make image-units`): the
four SRAM rows with the island channels between them, the energy SRAMs at
the east end of the spine, the standard cells coloured by unit, the
Metal5 straps across the SRAMs and the logic rows and the TopMetal1 and
TopMetal2 grid, with fill and decap hidden. The routed and filled picture of the same layout
is runs/final.png.

Status: full pass 5 (commit 5e9c955) is signed off (SIGNOFF PASS, 29
passed, every own check passing), with the specification's Metal5 core
grid across the logic, the refined clock tree and the fanout split in the
tree stage. The release run on the same build at commit 9d52cd6 also
passed (SIGNOFF PASS, 30 passed, record 18 of 18). Release 1.0 (tag v1.0)
was the first signed-off layout.

## Full pass 5: signed off

One `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record` from an empty
`build/` on a clean clone of commit 5e9c955 (240 min 29 s, runs/pass5.rst):

    SIGNOFF PASS dalhart_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and `signoff run signoff/dalhart_acq.toml --release` on that build at
commit 9d52cd6 (47 min, the kit's extra DRC rules left out at this size):

    SIGNOFF PASS dalhart_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Against pass 4 it moves the clock fanout split into the tree stage (one
driver split there, none left to the trim) and lets tie cells serve up to
8 neighbouring loads (spare gates within 20 um, logic constants in a
20 um square), which brings utilization from 54.1% to 53.8%. The targets
table below gives its figures; runs/signoff.csv holds its record.

| class | release 1.0 | pass 4 | pass 5 |
|---|---|---|---|
| setup, slow | +0.207 ns | +0.261 ns | +0.165 ns |
| hold, every mode and corner | +0.067 ns | +0.039 ns | +0.023 ns (shift, fast) |
| slew, capacitance, fanout | pass | 1 pin, fanout 16 of 8 | pass |
| clock slew, typical | 138.8 ps, 5 pins moved | 54.1 ps | 46.7 ps, no pin moved |
| antenna nets left to the trim | 2 | 6 | 3 (0 after it) |
| tie nets open after the ECO | 0 | 0 | 1 (mended by the trim) |
| DRC, LVS | pass, 23 of 23 | pass, 23 of 23 | pass, 23 of 23 |
| IR, VDD / VSS | 0.533% / 0.434% | 0.49% / 0.413% | 0.491% / 0.415% |
| grid current, worst share | 57.0% | 38.2% | 38.1% |
| utilization | 54.0% | 54.1% | 53.8% |

## Release 1.0

Release 1.0 is the layout of commit b53a159. It was built from an empty
`build/` and signed off by one `make signoff SIGNOFF_FLAGS=--record` on a
clean clone, with nothing else running during its sign-off part
(runs/release1.rst, 9,482 s after a restart at the ECO):

    SIGNOFF PASS dalhart_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check that `make signoff` runs after the command passed: spares,
ties, reach and decap, signal layers, outline, utilization, pads and
chains, scan shift through all eight chains of the final netlist, the
four-state reset check on the RTL and the synthesized netlist, and the
grid current of every strap and via. The release run,
`signoff run signoff/dalhart_acq.toml --release` on the same build at
commit d32acc0 (b53a159 with the recorded figures and pictures), gave

    SIGNOFF PASS dalhart_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record check comparing 18 figures against runs/signoff.csv. At a
release of over 10,000 cells its DRC leaves out the kit's extra rules,
which the whole run had passed. The tag `v1.0` adds only records and
documents to commit d32acc0.

## Targets

The chip is **signed off** by the sign-off command at the targets below,
on the layout of full pass 5. Release 1.0 lacked the Metal5 straps of the
core grid across the logic; pass 5 has them. The sign-off checklist
(doc/signoff.rst) lists every target, check and own script of release 1.0 with
its figure, the IR drop per rail, the grid current, the decap estimate and
what was not run.

| target | limit | measured | run |
|---|---|---|---|
| sweep of 2,048 hypotheses | at most 2,048 cycles | 2,048 | bench test=workload, full pass 5, commit 5e9c955 |
| report latency, last sample to last word | at most 2,200 cycles | 2,093 | bench test=workload, full pass 5, commit 5e9c955 |
| bench on the RTL | every run passes | 17 of 17 items | full pass 5, commit 5e9c955 |
| bench on the synthesized and final netlists (gatesim, BIST on all 14 SRAMs included) | every run passes | 24 of 24 items | full pass 5, commit 5e9c955 |
| line and branch coverage | 90% | 99.2% and 98.5% by the design's own bench (99.7% and 99.0% with the SRAM fault bench, release 1.0) | full pass 5, commit 5e9c955 |
| mutants caught | 85% general, 70% control | 86.7% and 80% by the design's own bench (93.3% and 80% with the SRAM fault bench, release 1.0) | full pass 5, commit 5e9c955 |
| equivalence, RTL match, structure, crossings | pass | 6, 6, 6 and 16 items | full pass 5, commit 5e9c955 |
| constraints: constrained, exceptions, port budgets | pass | 26, 3 and 31 items | full pass 5, commit 5e9c955 |
| extracted setup, slow corner, func and bist | WNS 0 | met, +0.165 ns (combiner, pilot_pin[0] to sticky[2]) | full pass 5, commit 5e9c955; release 1.0 +0.207 ns |
| extracted recovery, slow corner | 0 | met, +0.548 ns | full pass 5, commit 5e9c955 |
| extracted hold, every mode and corner, shift included | 0 | met, worst +0.023 ns (shift, fast); func fast +0.064 ns | full pass 5, commit 5e9c955 |
| slew, capacitance, fanout | Liberty's limits | pass at every corner and mode (28 items) | full pass 5, commit 5e9c955 |
| clock slew | 150 ps at typical | 46.7 ps, 0 of 7,143 register pins over, no pin moved after routing | full pass 5, commit 5e9c955 |
| parasitics on every loaded net | all | all, at each corner (3 of 3 items) | full pass 5, commit 5e9c955 |
| routing: opens, shorts, rules | none | 5 of 5 items; 4.41 m of wire | full pass 5, commit 5e9c955 |
| signal layers | Metal1 to Metal5 | every wire of 64,561 nets | `make check-layers-final`, full pass 5, commit 5e9c955 |
| antennas | none | 0 nets | full pass 5, commit 5e9c955 |
| power at the workload | figure | 79.84 mW, 10.36 mW of it in the pads | full pass 5, commit 5e9c955 |
| static IR drop | 2% at 1.25 times the workload's power | VDD 0.491% (5.90 mV), VSS 0.415% (4.98 mV) at the power; about 0.61% and 0.52% at 1.25 times (scaled, not run) | full pass 5, commit 5e9c955 |
| grid current | the kit's DC limits | worst 38.1% (a VSS Metal1 rail), Metal5 straps 16.9%, vias 19.3% at most | `make check-grid-current`, full pass 5, commit 5e9c955 |
| DRC, the kit's deck with density | no marker | pass, 3 of 3 items; 0 markers outside the kit's pad cells (960 Pad.fR inside them, which the check does not count) | full pass 5, commit 5e9c955 |
| LVS | no open, short or port error | 23 of 23 items (SRAMs and pads as the kit's black boxes) | full pass 5, commit 5e9c955 |
| scan chains | 8, shift through each | 8 chains of 892 to 893 flops, all shift on the final netlist | `make check-scan-final`, full pass 5, commit 5e9c955 |
| four-state reset check | no control output unknown after reset | pass on the RTL and the synthesized netlist | full pass 5, commit 5e9c955 |
| core utilization | 53% | 53.8% (planned 53.3%) | `make check-floorplan-final`, full pass 5, commit 5e9c955; release 1.0 54.0% |
| spare cells | about 1.5%, inputs tied, 200 um reach | 1,000 gates in 100 groups, 1.55% of 64,646, all tied, 170.47 um | `make check-final`, full pass 5, commit 5e9c955 |
| decap in every row gap of 4 sites or more | all | 167,922 cells, no gap left | `make check-final`, full pass 5, commit 5e9c955; 6.29 nF (estimate, `make decap-estimate`, release 1.0) |
| die | 3,160.08 um square, 72 pads on the plan's sides | 3,160.08 um, core 2,419.2 um, pads west 12, south 12, east 24, north 24 | goals 12 of 12 and `make check-floorplan-final`, full pass 5, commit 5e9c955 |
| placed setup, slow corner, func | WNS no worse than -0.43 ns | -0.416 ns (TNS -7.87 ns) | place stage, full pass 5, commit 5e9c955 |
| global route overflow | 0 | 0 | grt stage, full pass 5, commit 5e9c955 |
| cells at first synthesis | about 32,000 | 50,984 at 88 taps | runs/cells_by_unit.rst |

The flow times with the kit's cell Liberty (revision 0.1.4) and reads
-0.045 ns of setup at the slow corner on pass 5's final extraction;
sign-off times with the reference flow's copy of the same library
(revision 0.1.3), whose cells are 1 to 3% faster, and reads +0.165 ns
(runs/correlation.rst explains the difference on release 1.0's fetch
select, +0.026 against +0.207 ns).

The run table is in runs/runs.rst, with a record of each run that decided
something. Timing before the clock tree is with ideal clocks.

### RTL freeze and outline

RTL freeze is at commit 5c81728. After routing, macros and standard cells
other than fill and decap take 53.0% of the core (`make check-floorplan-final`,
full pass 1), and 53% gives a core of 2,419.5 um, so the outline stays:
core 2,419.2 um square, die 3,160.08 um square, 72 pads (west 12, south
12, east 24, north 24). The sign-off configuration holds the sides as goals.
Full pass 3 after the ECO and trim, and release 1.0, count 54.0% (53%
would give 2,440.9 um), and full pass 5 53.8% (2,436.8 um), inside the
check's one point, so the outline stays. The locked limits hold the die area too.

## Repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; SRAMs, clock gates, clock muxes and synchronizers behind wrappers |
| `tb/` | self-checking top-level bench, twelve runs, and the SRAM fault bench around it, four runs |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated bench cases, bad inputs of the own checks |
| `constraints/` | SDC for the modes `func`, `bist` and `shift` |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage; settings in `config.mk` and `backend.mk` |
| `scripts/` | own checks (floorplan, four-state reset, scan shift, grid current), the decap and droop estimate, and the test driver |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface, integration notes with the hand-off views, design review, sign-off checklist |
| `runs/` | run table, run records, layout picture |

## Use

The project needs Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout and a Python 3 with its module (`PYTHON`, for the metal
fill), GNU make, the IHP SG13G2 kit under `$PDK_ROOT`,
the reference flow's IHP platform under `$FLOW_HOME` (bond pad views and
correlated wire values, read in place), and the sign-off command
`signoff`, which judges every check of the chip.

    make test          # the landing checks; ends with "N passed, N failed"
    make place         # synthesis, floorplan, scan flops, power grid, placement, chains
    make groute        # trial global route before the tree
    make cts grt route eco trim final   # tree, global route with repair and antennas, detailed route,
                                        # ECO on the extracted routes, last fixes, fill
    make gds views     # sealed, filled GDS; LEF, netlist, Liberty and SPEF per corner, SDC per mode
    make signoff       # the whole sign-off run, then the own checks on the final database
    make decap-estimate   # decap between the rails, current step and first droop, estimates
    make image-units   # final layout with the cells coloured by unit
    make clock-leaves  # leaf distances and clock pin slews of a database
    make grid-compare PDN_SCRIPT=flow/pdn_m5.tcl   # a grid rebuilt on the placement, global route and IR

`make test` runs the bench, coverage and mutants through `signoff`, the
four-state reset check and the bad cases of the own checks, the flow through
placement with its placement and floorplan checks, and `signoff --early` on
the placed database. `make signoff` runs `signoff run` on the final
database and GDS, then `check-final` (spares, ties, reach, decap),
`check-layers-final`, `check-floorplan-final` (outline, utilization,
pads, chains), `check-scan-final` (shift through every chain of the final
netlist), the four-state reset check on the RTL and the synthesized
netlist, and `check-grid-current` (every strap and via of sign-off's IR
run against the kit's DC current limits); the target fails if any of them
does. IR drop per rail is `signoff`'s own figure. The sign-off checklist
gives the release run's targets and results. `build/` holds every result
and is rebuilt from the committed files.

## Full pass 4: Metal5 grid and refined clock tree (not signed off)

One `make signoff` from an empty `build/` on a clean clone of commit
eab393c built the layout with the Metal5 straps across the logic
(`flow/pdn_m5.tcl`), the refined clock leaves and paired clock gates,
spare ties of four and the shift-mode delay cells, which are now the
flow's defaults (runs/pass4.rst). It is **not signed off**:

    SIGNOFF FAIL dalhart_acq (not signed off): 28 passed; failed: electrical

The one failing item is the fanout of `clkbuf_0_u_core.clk_spi_tree`,
16 against Liberty's 8, in every mode and corner: the tree builder put no
buffer on the three upper levels of the small `clk_spi` tree. Our
utilization check also misses, 54.1% against 53 +- 1. Every other check
passes, DRC and LVS included, with:

| class | release 1.0 | pass 4 |
|---|---|---|
| setup, slow | +0.207 ns | +0.261 ns |
| hold, every mode and corner | +0.067 ns | +0.039 ns (shift, fast) |
| clock slew, typical | 138.8 ps, 5 pins moved after routing | 54.1 ps, no pin moved after routing |
| antenna nets left to the trim | 2 | 6 (0 after it) |
| tie cells moved after routing | 0 | 0 |
| IR, VDD / VSS | 0.533% / 0.434% | 0.49% / 0.413% |
| grid current, worst share | 57.0% | 38.2% |
| fanout | pass | 1 pin, 16 of 8 |
| utilization | 54.0% | 54.1% |

The trim stage now splits a clock buffer over the fanout limit into a
level of buffers of at most 8 loads each. Rerun from the ECO database at
commit a8be0e6, it added two buffers, and `signoff run --only
electrical,slack,clocks` then passed 28, 57 and 21 items (setup +0.261
ns, hold +0.061 ns, clock slew 54.1 ps). DRC, LVS and the rest were not
run again on that layout, so it is not signed off. The
pass 4 layout, with the Metal5 straps across the rows, is
runs/pass4_units.png.

## Closed

- One whole sign-off run from an empty build at SIGNOFF PASS, with every
  own check, and the release run at SIGNOFF PASS (release 1.0).
- The same for the specification's grid: full pass 5 (commit 5e9c955),
  with the Metal5 straps across the logic, SIGNOFF PASS and every own
  check passing, utilization 53.8%.
- Clock tree: 46.7 ps of clock slew at typical with no clock pin moved
  after routing; the fanout split is in the tree stage (one driver split
  there, none by the trim in pass 5).
- Routing: 5 of 5 items; the top-layer item is gone from the locked
  limits, and the signal layers are our own check's.
- Flow against sign-off timing: the whole difference on the fetch select
  is the cell Liberty revision (runs/correlation.rst).
- BIST: the port-B compare and clear-phase mutants are killed by the SRAM
  fault bench, which names the failing macro in `BIST_MAP`.
- Hand-off views per corner and mode, the sign-off checklist with IR per
  rail, grid current, decap and droop estimates.

## Open

- doc/signoff.rst and doc/integration.rst still give release 1.0's
  figures; the hand-off views of pass 5 were written by its views stage
  but not tried in a parent design.
- Tie nets: one spare tie net of 7 inputs on three gates (21 um) extracted
  open after the ECO in pass 5, as one did in pass 3; the trim moved its
  tie cell. The cause is read from the SPEF, not proven (runs/pass5.rst),
  so the trim still mends a class that should not reach it.
- Setup and hold margins of pass 5 are smaller than release 1.0's: setup
  +0.165 ns (+0.207), hold +0.023 ns in shift at the fast corner
  (+0.067).
- Antennas: the route stage leaves 119 nets to the ECO, the ECO's two
  diode rounds at a 20% margin leave 2 (3 after its reroute), and the trim
  still clears them (pass 5). The ECO's own clock rule (nearest buffer on
  the net, without comparing with the present distance) is not mended;
  it moved no pin in passes 4 and 5.
- The flow, which times with the kit's newer cell Liberty (revision
  0.1.4), reads -0.045 ns of setup on pass 5's final extraction where
  sign-off reads +0.165 ns. The fetch select's margin (release 1.0) would
  need a register on the picked chip, an RTL change after freeze not made.
- One BIST mutant survives, a collar's `compare_data` without reset, whose
  start value never reaches the compare. The SRAM fault bench kills the
  port-B compare and clear-phase mutants, but sign-off counts it only
  outside a release (design review, weaknesses and SRAM fault bench).
- The trim's open-net finder reads only the SPEF, so an input pin that the
  extraction drops is still not found; sign-off's parasitics check finds
  it. No net extracted open on release 1.0; one tie net on pass 5.
- Not run: dynamic IR, the package droop (no package inductance is
  given), stuck-at coverage of scan patterns, and the hand-off views in a
  parent design (sign-off checklist, Not measured).
