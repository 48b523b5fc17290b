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

![Final layout of full pass 2, commit 6f963ca](runs/final.png)

The picture is the routed and filled core of full pass 2 (flow of commit
6f963ca, database of the first post-route diode round, `make image-final`):
the four SRAM rows with the island channels between them, the energy SRAMs
at the east end of the spine, decap in every row gap, and the 72-pad ring.

## Status

RTL, reference model and bench are complete at full size, and the RTL is
frozen at commit 5c81728 (outline below). The flow takes the chip to a
sealed, filled GDS with hand-off views, and the whole sign-off ran on it
once (full pass 1). The chip is **not signed off**: setup, slew and
capacitance miss after extraction because the flow estimated wires at half
their extracted capacitance and 36 nets break the antenna ratio; every miss
stands in signoff/pending. LVS passes; the density rules miss on Metal2 to
Metal5 over the logic, the other deck reports show no marker that sign-off
counts.

A second pass (runs/pass2.rst, flow of commit fe00e14) rebuilt placement,
the trees and global route with correlated wire values. Moving each SRAM's
own clock buffers beside its pins took global-route hold from -1.435 ns to
-0.498 ns; setup reads -3.083 ns at global route against -0.730 ns after the
tree, because nets of the code generator with sinks on both sides of an
SRAM are routed round the macro. Repair with buffers on global-route
parasitics is too slow at this size; sizing first (commit 6f963ca) brings
global route to -1.330 ns. The pass has not reached detailed routing's
end; its figures are estimates, not sign-off figures. With the own metal fill of commit 756f5bb, full pass 1's
layout passes the kit's density deck (run alone, not yet through
sign-off's drc check).

| target | limit | measured | run |
|---|---|---|---|
| sweep of 2,048 hypotheses | at most 2,048 cycles | 2,048 | bench test=workload, commit 5c81728 |
| report latency, last sample to last word | at most 2,200 cycles | 2,093 | bench test=workload, commit 5c81728 |
| bench on the RTL | every run passes | 17 of 17 items | sign-off of full pass 1, commit ba722bc |
| bench on the synthesized and final netlists (gatesim, BIST run included) | every run passes | 24 of 24 items | sign-off of full pass 1 |
| line and branch coverage | 90% | 99.2% and 98.5% | `signoff --only coverage`, commit 5c81728; passes again in full pass 1 |
| mutants caught | 85% general, 70% control | 86.7% (26 of 30), 80% (16 of 20) | `signoff --only mutants`, commit 5c81728; passes again in full pass 1 |
| equivalence, RTL match, structure, crossings | pass | pass (6, 6, 6 and 16 items) | sign-off of full pass 1 |
| crossings listed with a scheme | all | 16 of 16 items | sign-off of full pass 1 |
| constraints: constrained, exceptions | pass | 26 of 26, 3 of 3 | sign-off of full pass 1 |
| port budgets (sdc) | pin timing at the pads | 25 of 31 items: six budgets counted from the mean arrival | sign-off of full pass 1; pin timing since commit 4a5d4ec: 31 of 31 items in `signoff --early` on the placement of full pass 1 with the constraints of commit feb5bdb, not yet through a routed layout |
| extracted setup, slow corner, func and bist | WNS 0 | -5.116 ns (356 of 16,460 endpoints) | sign-off of full pass 1 |
| extracted recovery, slow corner | 0 | -3.424 ns (141 endpoints) | sign-off of full pass 1 |
| extracted hold, every mode and corner, shift included | 0 | met, worst +0.039 ns (shift, fast) | sign-off of full pass 1 |
| slew, capacitance | Liberty's limits | 1,175 slew and 90 capacitance misses (slow corner) | sign-off of full pass 1 |
| clock slew | 150 ps at typical | 175.94 ps on 8 of 7,143 pins | sign-off of full pass 1 |
| placed setup, slow corner, func | WNS no worse than -0.43 ns | -0.207 ns (TNS -2.96 ns) | trial 2, commit ef03056; same in full pass 1 |
| setup after global-route repair (estimated wires) | met | -0.006 ns slow, hold +0.050 ns fast, shift hold +0.050 ns | full pass 1, commit ba722bc |
| setup at global route, correlated wires | met | before repair -3.083 ns (tree -0.730 ns); after sizing and bounded repair -1.330 ns (TNS -7.04), hold -0.347 ns fast, shift hold -0.171 ns fast | full pass 2, commits fe00e14 and 6f963ca |
| global route overflow | 0 | 0 | full pass 1 |
| detailed route | no violation | 0 router violations, 4.36 m of wire on Metal2 to Metal5 | full pass 1 |
| routing (sign-off's own checker, opens, shorts) | no marker | router 0 markers, no open or short; 48 port nets fail the top-layer item on their bond-pad pins (TopMetal2), listed as a tool row; every signal wire on Metal1 to Metal5 (`make check-layers-final`) | sign-off of full pass 1 |
| antennas | none | 36 nets after one post-route round | sign-off of full pass 1 |
| power at the workload | figure | 78.3 mW, 10.2 mW of it in the pads | sign-off of full pass 1 |
| static IR drop | 1.6% at the measured power (2% at 1.25 times) | VDD 0.53% (6.3 mV), VSS 0.43% (5.1 mV), at 68.0 mW without the pads | sign-off of full pass 1 |
| DRC (kit's deck, density included) | no marker | density: Metal2 34.10% of the die (35% minimum) and 44 windows of 800 um under 25% on Metal2 to Metal5 over the logic; Activ 41.07%, GatPoly 19.08%. Deck reports before the check's verdict: front end and wells 0 markers, back end only the kit's bond-pad Pad.fR markers (which sign-off does not count), extra parts 1 to 5 0; part 0 still running | sign-off of full pass 1 |
| metal density, own fill | 25% in every 800 um window, 35 to 60% of the die | kit's density deck alone: no violation on full pass 1's layout (Metal1 to Metal5 at 44.1 to 55.0% of the die; worst windows by our own script Metal2 25.3%, Metal3 29.3%) | gds stage of commit 756f5bb, runs/pass2.rst |
| LVS | no open, short or port error | pass, 23 of 23 items (SRAMs and pads as the kit's black boxes) | sign-off of full pass 1 |
| scan chains | 8, shift through each | 8 chains of 892 to 893 flops, all shift | `make check-scan`, trial 2; `make check-scan-final`, full pass 1: all 8 shift |
| four-state reset check | no control output unknown after reset | pass | `make test`, commit 2361e02 |
| core utilization | 53% | 53.0% after routing (planned 53.3%) | `make check-floorplan-final`, full pass 1 |
| spare cells | about 1.5%, inputs tied, 200 um reach | 1,000 gates in 100 groups, 1.57%, all tied, 168 um | `make check-final`, full pass 1 |
| decap in every row gap of 4 sites or more | all | 84 gaps left after the post-route diodes | `make check-final`, full pass 1; fixed in commit bc0d541 |
| die | square, 72 pads on the plan's sides | 3,160.08 um, core 2,419.2 um | `make check-floorplan-final`, full pass 1 |
| cells at first synthesis | about 32,000 | 50,984 at 88 taps | runs/cells_by_unit.rst |


The run table is in runs/runs.rst, with a record of each run that decided
something. Timing before the clock tree is with ideal clocks.

### RTL freeze and outline

RTL freeze is at commit 5c81728. After routing, macros and standard cells
other than fill and decap take 53.0% of the core (`make check-floorplan-final`,
full pass 1), and 53% gives a core of 2,419.5 um, so the outline stays:
core 2,419.2 um square, die 3,160.08 um square, 72 pads (west 12, south
12, east 24, north 24). The sign-off configuration holds the sides as goals.

## Repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; SRAMs, clock gates, clock muxes and synchronizers behind wrappers |
| `tb/` | self-checking top-level bench, twelve runs |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated bench cases, bad inputs of the own checks |
| `constraints/` | SDC for the modes `func`, `bist` and `shift` |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage; settings in `config.mk` and `backend.mk` |
| `scripts/` | own checks (floorplan, four-state reset, scan shift) and the test driver |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface, integration notes, design review |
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
    make cts grt route eco final    # tree, global route with repair and antennas, detailed route,
                                    # ECO on the extracted routes, fill
    make gds views     # sealed, filled GDS; LEF, Liberty per corner, netlist, SPEF, SDC
    make signoff       # the whole sign-off run, then the own checks on the final database

`make test` runs the bench, coverage and mutants through `signoff`, the
four-state reset check and the bad cases of the own checks, the flow through
placement with its placement and floorplan checks, and `signoff --early` on
the placed database. `make signoff` runs `signoff run` on the final
database and GDS, then `check-final` (spares, ties, reach, decap),
`check-layers-final`, `check-floorplan-final` (outline, utilization,
pads, chains), `check-scan-final` (shift through every chain of the final
netlist) and the four-state reset check on the RTL and the synthesized
netlist; the target fails if any of them does. IR drop per rail is
`signoff`'s own figure. `build/` holds every result and is rebuilt from
the committed files.

## Open

- Not signed off. Misses of full pass 1 stand in signoff/pending: setup
  (-5.116 ns), recovery, slew, capacitance and clock slew from wire
  estimates at half the extracted capacitance; 36 antenna nets; one spare
  tie net without parasitics; port budgets against the mean arrival; 84
  row gaps without decap. Full pass 2 (runs/pass2.rst) reads -3.083 ns
  at global route from nets of the code generator that detour round the
  SRAMs; repair with buffers on global-route parasitics is too slow to
  finish, and sizing first (commit 6f963ca) takes it to -1.330 ns (TNS
  -7.04 ns) after the stage's repair, with hold -0.347 ns fast and -0.171
  ns in shift still open. Its detailed route had not finished when this
  was written, so pass 2 has no routed figure. Next: keep the code
  generator's fetch-select logic on one side of each SRAM, and repair
  after the tree on estimates that see the detours.
- Antennas: the margin on global routes is 50% and decap is taken out
  before each post-route diode round since commit fe00e14, not yet through
  a routed layout.
- The top-layer item of sign-off's routing check counts the 48 signal
  ports, which are the bond pads' TopMetal2 openings; it stays open as a
  tool row, with `make check-layers-final` standing in.
- Metal density: with the own fill (commit 756f5bb) full pass 1's layout
  passes the kit's density deck run alone; sign-off's drc check (the whole
  deck, filler spacing included) has not run on it. The fill's 7.5
  million shapes make a GDS of 478 MB, which will lengthen the deck runs.
- Metal5 straps across the logic are not built (PDN-0179 with the Metal1
  follow-pins); static drop is 0.53% without them.
- Four BIST mutants survive because no fault-free SRAM model can show them
  (design review, found during design).
