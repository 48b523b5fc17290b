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

![Final layout of full pass 3 after the ECO and trim, commit 965b0fe](runs/final.png)

The picture is the routed and filled core of full pass 3 (flow of commit
47d260c to detailed route, ECO of commit cb1c7e8, trim, final, GDS and
views of commit 965b0fe, `make image-final`): the four SRAM rows with the
island channels between them, the energy SRAMs at the east end of the
spine, decap in every row gap, and the 72-pad ring.

## Status

RTL, reference model and bench are complete at full size, and the RTL is
frozen at commit 5c81728 (outline below). The flow takes the chip to a
sealed, filled GDS with hand-off views. The chip is **not signed off**;
every miss stands in signoff/pending.

The current layout is full pass 3 (runs/pass3.rst), rebuilt from
synthesis: placement repair 40% below the kit's slew limit and 30% below
its capacitance limits, the ECO stage timed on sign-off's RC corners
(extraction times 1.12 and 0.88), and a trim stage on the ECO's routes
(commit 965b0fe). Every check of `signoff run` passes on it except one
item, run in four parts (timing group; every other check; lvs; drc; a
whole run beside the drc run ran out of memory, runs/pass3.rst):

- setup met, +0.071 ns at the slow corner (the code generator's fetch
  select), recovery met, +0.390 ns; hold met in every mode and corner,
  +0.071 ns
- slew, capacitance and fanout pass at every corner; clock slew passes,
  worst 138.7 ps at typical against 150 ps
- antenna: 0 nets; parasitics: every loaded net extracted whole at every
  corner
- design, size, bench (17 items), coverage, mutants, gatesim (24), equiv,
  rtl, structure, crossings (16), macros, grid, power (79.4 mW at the
  workload), ir (VDD 0.53%, VSS 0.43%), goals (10) and record pass
- LVS passes, 23 of 23 items; DRC passes, 3 of 3 items, density
  included, no marker outside the kit's pad cells
- open: routing's top-layer item, which counts the 48 bond-pad ports on
  TopMetal2 as nets above Metal5; a tool row in signoff/pending, with
  `make check-layers-final` standing in

The chip is therefore **not signed off**: with the tool row open, a
whole run can reach SIGNOFF OPEN at best, not PASS.

| target | limit | measured | run |
|---|---|---|---|
| sweep of 2,048 hypotheses | at most 2,048 cycles | 2,048 | bench test=workload, commit 5c81728 |
| report latency, last sample to last word | at most 2,200 cycles | 2,093 | bench test=workload, commit 5c81728 |
| bench on the RTL | every run passes | 17 of 17 items | sign-off on full pass 3 after the trim, commit 965b0fe (runs/pass3.rst) |
| bench on the synthesized and final netlists (gatesim, BIST run included) | every run passes | 24 of 24 items | sign-off on full pass 3 after the trim, commit 965b0fe (runs/pass3.rst) |
| line and branch coverage | 90% | 99.2% and 98.5% | `signoff --only coverage`, commit 5c81728; passes again in full passes 1, 2 and 3 |
| mutants caught | 85% general, 70% control | 86.7% (26 of 30), 80% (16 of 20) | `signoff --only mutants`, commit 5c81728; the same on full pass 3 after the trim, commit 965b0fe |
| coverage with the SRAM fault bench | 90% | 99.7% and 99.0% (the design's own bench alone 99.2% and 98.5%) | `signoff --only bench,coverage,mutants`, RTL of commit 5c81728 |
| mutants caught with the SRAM fault bench | 85% general, 70% control | 93.3% (28 of 30), 80% (16 of 20); the design's own bench alone, which binds at a release, 86.7% and 80% | `signoff --only bench,coverage,mutants`, RTL of commit 5c81728 |
| equivalence, RTL match, structure, crossings | pass | pass (6, 6, 6 and 16 items) | sign-off on full pass 3 after the trim, commit 965b0fe (runs/pass3.rst) |
| crossings listed with a scheme | all | 16 of 16 items | sign-off on full pass 3 after the trim, commit 965b0fe (runs/pass3.rst) |
| constraints: constrained, exceptions | pass | 26 of 26, 3 of 3 | sign-off on full pass 3 after the trim, commit 965b0fe (runs/pass3.rst) |
| port budgets (sdc) | pin timing at the pads | 31 of 31 items | sign-off on full pass 3 after the trim, commit 965b0fe (runs/pass3.rst); full pass 1 had 25 of 31 |
| extracted setup, slow corner, func and bist | WNS 0 | met, +0.071 ns (the code generator's fetch select, shadow_p[63]) | sign-off on full pass 3 after the trim, commit 965b0fe (runs/pass3.rst); +0.062 ns after the first trim (commit 6184469), +0.107 ns after the ECO before the trim; full pass 2 -0.357 ns on 4 endpoints, full pass 1 -5.116 ns |
| extracted recovery, slow corner | 0 | met, +0.390 ns (dp_release) | sign-off on full pass 3 after the trim, commit 965b0fe (runs/pass3.rst); full pass 2 -0.214 ns |
| extracted hold, every mode and corner, shift included | 0 | met, worst +0.071 ns (fast, an SRAM BIST address) | sign-off on full pass 3 after the trim, commit 965b0fe (runs/pass3.rst) |
| parasitics on every loaded net | all | all, 66,428 nets at each corner | sign-off on full pass 3 after the trim, commit 965b0fe (runs/pass3.rst); the first trim (commit 6184469) left spare_55_tie4_net in two pieces |
| slew, capacitance | Liberty's limits | pass at every corner (28 items); no SRAM input over its limit | sign-off on full pass 3 after the trim, commit 965b0fe (runs/pass3.rst); full pass 2 after its ECO 19 slew misses at SRAM inputs, full pass 1 1,175 and 90 |
| clock slew | 150 ps at typical | pass, worst 138.7 ps, 0 of 7,143 register pins over | sign-off on full pass 3 after the trim, commit 965b0fe (runs/pass3.rst); 151.99 ps on 1 pin after the first trim (commit 6184469), 183.41 ps on 2 pins after the ECO; full pass 2 185.19 ps on 9 |
| placed setup, slow corner, func | WNS no worse than -0.43 ns | -0.207 ns (TNS -2.96 ns) | trial 2, commit ef03056; same in full pass 1 |
| setup after global-route repair (estimated wires) | met | -0.006 ns slow, hold +0.050 ns fast, shift hold +0.050 ns | full pass 1, commit ba722bc |
| setup after the ECO and trim, flow's extraction | met | ECO -0.059 ns, trim -0.113 ns (TNS -0.25 ns), hold +0.053 ns fast (estimate: the kit's nominal rules times 1.12 and 0.88; sign-off reads the same endpoint +0.107 and +0.071 ns) | final stage, commits cb1c7e8 and 965b0fe |
| setup at global route, correlated wires | met | full pass 3 rebuilt: before repair -2.596 ns, after repair -0.960 ns (TNS -21.32), hold -0.279 ns fast, shift hold -0.210 ns fast; first pass 3 -0.905 ns, full pass 2 -1.330 ns | full pass 3, commit 47d260c (runs/pass3.rst) |
| global route overflow | 0 | 0 | full passes 1, 2 and 3 |
| detailed route | no violation | 0 router violations, 4.44 m of wire on Metal2 to Metal5, 453,951 vias | route stage of commit 47d260c (no diode round), ECO of commit cb1c7e8 (reroute of 2,837 nets, two diode rounds), trim of commit 965b0fe (105 nets, two antenna rounds) |
| routing (sign-off's own checker, opens, shorts) | no marker | no open or short; 48 port nets fail the top-layer item on their bond-pad pins (TopMetal2), a tool row; every signal wire on Metal1 to Metal5 (`make check-layers-final`) | sign-off on full pass 3 after the trim, commit 965b0fe (runs/pass3.rst), 5 of 6 items, 1,271 s; the same on the first trim (commit 6184469) and on full passes 1 and 2 with 1.6d |
| antennas | none | 0 nets (the ECO's reroute broke the rule on 189 nets and its two diode rounds left 2; the trim's reroute left 3, cleared by two larger buffers and one diode) | sign-off on full pass 3 after the trim, commit 965b0fe (runs/pass3.rst) |
| power at the workload | figure | 79.4 mW, 69.2 mW of it without the pads | sign-off on full pass 3 after the trim, commit 965b0fe (runs/pass3.rst) |
| static IR drop | 1.6% at the measured power (2% at 1.25 times) | VDD 0.53% (6.38 mV), VSS 0.43% (5.21 mV) | sign-off on full pass 3 after the trim, commit 965b0fe (runs/pass3.rst) |
| DRC (kit's deck, density included) | no marker | pass: 0 markers outside the kit's pad cells (960 Pad.fR inside them, which the check does not count) | `signoff --only drc` on the GDS of full pass 3 after the trim, commit 965b0fe, 4,302 s (runs/pass3.rst); also on the first trim's GDS (commit 6184469), the ECO's GDS of commit cb1c7e8 and pass 2's GDS of commit a7a1254 |
| metal density, own fill | 25% in every 800 um window, 35 to 60% of the die | sign-off's density part: 0 markers on pass 3's GDS of commits 965b0fe, 6184469 and cb1c7e8, and on full passes 1 and 2 | `signoff --only drc`, commit 965b0fe (runs/pass3.rst) |
| LVS | no open, short or port error | pass, 23 of 23 items (SRAMs and pads as the kit's black boxes) | `signoff --only lvs` on the GDS of full pass 3 after the trim, commit 965b0fe (1,477 s); also on the first trim's GDS (commit 6184469) and on pass 2's GDS |
| scan chains | 8, shift through each | 8 chains of 892 to 893 flops, all shift on the final netlist | `make check-scan-final`, commit 965b0fe |
| four-state reset check | no control output unknown after reset | pass | `make test`, commit 2361e02 |
| core utilization | 53% | 54.0% after routing, ECO and trim (planned 53.3%) | `make check-floorplan-final`, commit 965b0fe |
| spare cells | about 1.5%, inputs tied, 200 um reach | 1,000 gates in 100 groups, 1.50% of 66,513, all tied, 168.05 um | `make check-final`, commit 965b0fe |
| decap in every row gap of 4 sites or more | all | all: 166,933 decap cells, no gap left | `make check-final`, commit 965b0fe |
| die | square, 72 pads on the plan's sides | 3,160.08 um, core 2,419.2 um | `make check-floorplan-final`, commit 965b0fe; sign-off's goals, 10 of 10 |
| cells at first synthesis | about 32,000 | 50,984 at 88 taps | runs/cells_by_unit.rst |


The run table is in runs/runs.rst, with a record of each run that decided
something. Timing before the clock tree is with ideal clocks.

### RTL freeze and outline

RTL freeze is at commit 5c81728. After routing, macros and standard cells
other than fill and decap take 53.0% of the core (`make check-floorplan-final`,
full pass 1), and 53% gives a core of 2,419.5 um, so the outline stays:
core 2,419.2 um square, die 3,160.08 um square, 72 pads (west 12, south
12, east 24, north 24). The sign-off configuration holds the sides as goals.
Full pass 3 after the ECO and trim counts 54.0% (53% would give
2,441.1 um), inside the check's one point, so the outline stays.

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

## Open

- Not signed off: the top-layer item of sign-off's routing check counts
  the 48 signal ports, which are the bond pads' TopMetal2 openings, as
  nets above Metal5. It stays open as a tool row in signoff/pending, with
  `make check-layers-final` standing in; every other check passes on full
  pass 3 after the trim of commit 965b0fe.
- The spare tie net that the first trim left in two pieces extracts whole
  once its tie cell sits among its loads; why the extraction kept two
  Metal2 paths of the old wire apart, which LVS finds joined, is not
  known.
- The trim's own open-net finder reads only the SPEF. It now lists a net
  whose driver the extraction drops (RCX-0114, seen on a resized buffer
  in a trim start of commit ef9fadc, which sign-off's parasitics check
  found), but an input pin dropped the same way leaves the SPEF
  consistent and is still not found. The layout of commit 965b0fe was
  made before this change; on its SPEFs the finder lists the same nets
  as before (the ECO's tie net, and none after the trim).
- The ECO's clock rule moves a register to the nearest buffer on its net
  without comparing that distance with the present one; on pass 3 it put
  five registers on one leaf far from them. The trim moves them to the
  leaf whose net stays shortest and removes the emptied leaf; the ECO's
  rule is not mended, since that would change the layout these figures
  come from.
- The fetch select (fetch_ch through the chip pick to shadow_p) meets
  setup by 0.071 ns at sign-off, while the flow's extraction reads it at
  -0.113 ns; a register on the picked chip would give it margin, at one
  cycle more per fetch, an RTL change after freeze not made.
- Metal5 straps across the logic are not built (PDN-0179 with the Metal1
  follow-pins).
- One BIST mutant survives, a collar's `compare_data` without reset, whose
  start value never reaches the compare. The SRAM fault bench kills the
  port-B compare and clear-phase mutants, but sign-off counts it only
  outside a release (design review, found during design, and SRAM fault
  bench).
