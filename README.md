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
sealed, filled GDS with hand-off views. The chip is **not signed off**;
every miss stands in signoff/pending.

Full pass 2 (runs/pass2.rst) is the current layout: flow of commit
6f963ca to detailed route, then the ECO stage (commit ba72a9e) and final,
GDS and views at commit a7a1254. Sign-off on the routed database before
the ECO, every check but drc: setup -1.851 ns on 57 endpoints, recovery
-0.443 ns, 135 slew and 5 capacitance misses, 9 clock pins over the clock
slew limit at typical, 19 antenna nets; hold, port budgets, parasitics,
IR, LVS, the function and logic checks pass, and so do the own checks
(spares, decap, layers, outline, utilization 53.5%, eight chains). After
the ECO (sizing and pin swaps on the extracted routes, hold buffers,
reroute, one diode round), sign-off's timing checks read setup -1.703 ns
on 30 endpoints, recovery -0.403 ns, 116 slew misses, 1 antenna net, and
LVS passes on its GDS; routing, IR and the function checks have not been
run again on the ECO's layout. Full pass 1
read -5.116 ns and 1,175 slew misses.

The worst remaining paths are long nets of the combiner's squaring input
driven by sg13g2_o21ai_1, the kit's only size, and the code generator's
fetch select, which detours round an SRAM. Buffering in the ECO stops on
RSZ-0074, so the long nets keep their single drivers.

DRC: on full pass 1's layout with the own metal fill, sign-off's drc
check passes density, front end and wells; its back end shows off-grid
fill on Metal2 and Metal3 and fill too close to the corner cells' metal,
both corrected in the fill script and not yet through the deck.

| target | limit | measured | run |
|---|---|---|---|
| sweep of 2,048 hypotheses | at most 2,048 cycles | 2,048 | bench test=workload, commit 5c81728 |
| report latency, last sample to last word | at most 2,200 cycles | 2,093 | bench test=workload, commit 5c81728 |
| bench on the RTL | every run passes | 17 of 17 items | sign-off of full pass 2, flow of commit 6f963ca (runs/pass2.rst) |
| bench on the synthesized and final netlists (gatesim, BIST run included) | every run passes | 24 of 24 items | sign-off of full pass 2, flow of commit 6f963ca (runs/pass2.rst) |
| line and branch coverage | 90% | 99.2% and 98.5% | `signoff --only coverage`, commit 5c81728; passes again in full passes 1 and 2 |
| mutants caught | 85% general, 70% control | 86.7% (26 of 30), 80% (16 of 20) | `signoff --only mutants`, commit 5c81728; passes again in full passes 1 and 2 |
| equivalence, RTL match, structure, crossings | pass | pass (6, 6, 6 and 16 items) | sign-off of full pass 2, flow of commit 6f963ca (runs/pass2.rst) |
| crossings listed with a scheme | all | 16 of 16 items | sign-off of full pass 2, flow of commit 6f963ca (runs/pass2.rst) |
| constraints: constrained, exceptions | pass | 26 of 26, 3 of 3 | sign-off of full pass 2, flow of commit 6f963ca (runs/pass2.rst) |
| port budgets (sdc) | pin timing at the pads | 31 of 31 items | sign-off of full pass 2, flow of commit 6f963ca (runs/pass2.rst); full pass 1 had 25 of 31 |
| extracted setup, slow corner, func and bist | WNS 0 | -1.851 ns (57 of 16,456 endpoints, 28.25 ns in all) | sign-off of full pass 2, flow of commit 6f963ca (runs/pass2.rst); full pass 1 -5.116 ns |
| extracted recovery, slow corner | 0 | -0.443 ns (10 of 5,292 endpoints) | sign-off of full pass 2, flow of commit 6f963ca (runs/pass2.rst); full pass 1 -3.424 ns |
| extracted hold, every mode and corner, shift included | 0 | met, worst +0.015 ns | sign-off of full pass 2, flow of commit 6f963ca (runs/pass2.rst) |
| slew, capacitance | Liberty's limits | 135 slew and 5 capacitance misses (slow corner), worst 3.759 ns; SRAM A_DIN[11] of two code memories 0.514 ns typical, 0.430 ns fast | sign-off of full pass 2, flow of commit 6f963ca (runs/pass2.rst); full pass 1 1,175 and 90 |
| clock slew | 150 ps at typical | 210.27 ps on 9 of 7,143 pins | sign-off of full pass 2, flow of commit 6f963ca (runs/pass2.rst) |
| placed setup, slow corner, func | WNS no worse than -0.43 ns | -0.207 ns (TNS -2.96 ns) | trial 2, commit ef03056; same in full pass 1 |
| setup after global-route repair (estimated wires) | met | -0.006 ns slow, hold +0.050 ns fast, shift hold +0.050 ns | full pass 1, commit ba722bc |
| setup after the ECO | met | sign-off: -1.703 ns (30 endpoints, 10.14 ns in all), recovery -0.403 ns, hold met (+0.043 ns), 116 slew misses; flow's extraction -1.132 ns (estimate) | ECO stage of commit ba72a9e, final of commit a7a1254, `signoff --only` timing checks (runs/pass2.rst) |
| setup at global route, correlated wires | met | before repair -3.083 ns (tree -0.730 ns); after sizing and bounded repair -1.330 ns (TNS -7.04), hold -0.347 ns fast, shift hold -0.171 ns fast | full pass 2, commits fe00e14 and 6f963ca |
| global route overflow | 0 | 0 | full passes 1 and 2 |
| detailed route | no violation | 0 router violations, 4.42 m of wire on Metal2 to Metal5, after two diode rounds | full pass 2, route stage of commit 6f963ca |
| routing (sign-off's own checker, opens, shorts) | no marker | no open or short; 48 port nets fail the top-layer item on their bond-pad pins (TopMetal2), a tool row tried again with signoff 1.6d; every signal wire on Metal1 to Metal5 (`make check-layers-final`) | sign-off of full pass 1 (6,748 s with 1.6d); full pass 2: same 48 nets, 5 of 6 items |
| antennas | none | 1 net after the ECO (ratio 226.62); 19 in the database signed before it (one diode round), 2 after the route stage's second | sign-off after the ECO, commit a7a1254; sign-off of full pass 2 |
| power at the workload | figure | 78.8 mW, 68.5 mW of it without the pads | sign-off of full pass 2, flow of commit 6f963ca (runs/pass2.rst) |
| static IR drop | 1.6% at the measured power (2% at 1.25 times) | VDD 0.53% (6.35 mV), VSS 0.43% (5.19 mV), at 68.5 mW without the pads | sign-off of full pass 2, flow of commit 6f963ca (runs/pass2.rst) |
| DRC (kit's deck, density included) | no marker | own fill, full pass 1's layout: density, front end and wells 0; back end 60,752 off-grid fill shapes on Metal2 and Metal3, 1,555 MnFil.c in the corner cells (fill corrected since), the kit's Pad.fR at the bond pads; extra part unfinished. Kit's fill (full pass 1): density misses on Metal2 to Metal5 | `signoff --only drc` from a copy, gds stage of commit 756f5bb (runs/pass2.rst) |
| metal density, own fill | 25% in every 800 um window, 35 to 60% of the die | sign-off's density part: 0 markers on full pass 1's layout (Metal1 to Metal5 at 44.1 to 55.0% of the die) | gds stage of commit 756f5bb, runs/pass2.rst |
| LVS | no open, short or port error | pass, 23 of 23 items (SRAMs and pads as the kit's black boxes) | `signoff --only lvs` on the GDS of commit a7a1254 after the ECO (2,677 s); also on full pass 2 before it |
| scan chains | 8, shift through each | 8 chains of 892 to 893 flops, all shift on the final netlist | `make check-scan-final`, full pass 2 |
| four-state reset check | no control output unknown after reset | pass | `make test`, commit 2361e02 |
| core utilization | 53% | 53.5% after routing and the ECO (planned 53.3%) | `make check-floorplan-final`, full pass 2, commit a7a1254 |
| spare cells | about 1.5%, inputs tied, 200 um reach | 1,000 gates in 100 groups, 1.53%, all tied, 168 um | `make check-final`, full pass 2 |
| decap in every row gap of 4 sites or more | all | all: 168,656 decap cells, no gap left | `make check-final`, full pass 2 |
| die | square, 72 pads on the plan's sides | 3,160.08 um, core 2,419.2 um | `make check-floorplan-final`, full pass 2 |
| cells at first synthesis | about 32,000 | 50,984 at 88 taps | runs/cells_by_unit.rst |


The run table is in runs/runs.rst, with a record of each run that decided
something. Timing before the clock tree is with ideal clocks.

### RTL freeze and outline

RTL freeze is at commit 5c81728. After routing, macros and standard cells
other than fill and decap take 53.0% of the core (`make check-floorplan-final`,
full pass 1), and 53% gives a core of 2,419.5 um, so the outline stays:
core 2,419.2 um square, die 3,160.08 um square, 72 pads (west 12, south
12, east 24, north 24). The sign-off configuration holds the sides as goals.
Full pass 2 after its ECO counts 53.5% (53% would give 2,431.4 um), inside
the check's one point, so the outline stays.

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

- Not signed off. Misses of full pass 2 after the ECO stand in
  signoff/pending: setup -1.703 ns and recovery -0.403 ns at the slow
  corner, 116 slew and 5 capacitance misses, 9 clock pins at 209 ps of
  slew at typical, 1 antenna net. The long nets of the combiner's squaring input are driven by
  sg13g2_o21ai_1, which no sizing mends, and sign-off's extraction reads
  them heavier than the flow's (-1.851 against -1.194 ns). Next: buffer
  long nets at placement and global route with a slew margin, so that
  no net leaves repair near the 2.5 ns limit, and keep the code
  generator's fetch select on one side of each SRAM.
- The ECO stage sizes only: setup buffering on the extracted routes stops
  with RSZ-0074 (runs/pass2.rst).
- Antennas: 2 nets after the route stage's two diode rounds; the ECO's
  reroute brings 7, and its own diode round leaves 1 (226.62 against 200
  at sign-off).
- Routing, IR and the function checks passed on the database before the
  ECO and have not run again on the ECO's layout (LVS has, and passes).
- The top-layer item of sign-off's routing check counts the 48 signal
  ports, which are the bond pads' TopMetal2 openings; it stays open as a
  tool row, with `make check-layers-final` standing in.
- DRC: sign-off's drc check on full pass 1's layout with the own fill
  (commit 756f5bb) passes density, front end and wells, and shows 60,752
  off-grid fill shapes on Metal2 and Metal3 and 1,555 MnFil.c markers in
  the pad ring's corner cells; the fill script is corrected for both and
  has not been through the deck since. No drc verdict on full pass 2.
- Metal5 straps across the logic are not built (PDN-0179 with the Metal1
  follow-pins); static drop is 0.53% without them.
- Four BIST mutants survive because no fault-free SRAM model can show them
  (design review, found during design).
