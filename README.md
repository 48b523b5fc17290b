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

![Trial placement, commit ef03056](runs/place.png)

The picture is the trial placement of commit ef03056: the four SRAM rows
with the island channels between them, the energy SRAMs at the east end of
the spine, and the 72-pad ring.

## Status

RTL, reference model and bench are complete at full size. The flow takes
the chip through placement with stitched scan chains, clock trees, and
global and detailed routing with no router violation. A saved routed
database, the final stage, GDS, hand-off views and the full sign-off run
are not done yet, so the chip is **not signed off**.

| target | limit | measured | run |
|---|---|---|---|
| sweep of 2,048 hypotheses | at most 2,048 cycles | 2,048 | bench test=workload, commit 5c81728 |
| report latency, last sample to last word | at most 2,200 cycles | 2,093 | bench test=workload, commit 5c81728 |
| bench on the RTL | every run passes | 12 of 12 | `signoff --only bench`, commit 5c81728 |
| line and branch coverage | 90% | 99.2% and 98.5% | `signoff --only coverage`, commit 5c81728 |
| mutants caught | 85% general, 70% control | 86.7% (26 of 30), 80% (16 of 20) | `signoff --only mutants`, commit 5c81728 |
| crossings listed with a scheme | all | 15 of 15 items | `signoff --only crossings` on an early trial placement, before the chains |
| constraints against the limits | early sign-off | constrained, exceptions and sdc pass | `signoff --early` on the trial 2 placement with the SDC of commit 15e9a2a |
| placed setup, slow corner, func | WNS no worse than -0.43 ns | -0.207 ns (TNS -2.96 ns) | trial 2, commit ef03056 |
| global route overflow | 0 | 0 | trial 2, commit ef03056 |
| scan chains | 8, shift through each | 8 of 892 to 893 flops, all shift | `make check-scan`, trial 2 |
| core utilization | 53% | 52.0% placed (planned 53.3%) | `make check-floorplan`, trial 2 |
| cells at first synthesis | about 32,000 | 50,984 at 88 taps | runs/cells_by_unit.rst |
| die | square, 72 pads | 3,160.08 um, core 2,419.2 um | `make check-floorplan` |
| setup and hold after the tree and repair | met at both corners | slow setup +0.014 ns, hold +0.129 ns slow and +0.050 ns fast, estimated parasitics | `make cts`, commit f427e9a |
| detailed routing | no violation | 0 violations, 4.35 m of wire on Metal2 to Metal5; 0 again after the post-route antenna round, with 39 nets still over the antenna ratio | `make route`, commit 5f5c815 (database not saved, see runs/trial2_route.rst) |
| extracted setup and hold, IR drop, antennas, DRC, LVS | sign-off | not run | open |

The run table is in runs/runs.rst, with a record of each run that decided
something. Timing before the clock tree is with ideal clocks.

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
Verilog, KLayout, Python 3, GNU make, the IHP SG13G2 kit under `$PDK_ROOT`,
and the sign-off command `signoff`, which judges every check of the chip.

    make test          # the landing checks; ends with "N passed, N failed"
    make place         # synthesis, floorplan, scan flops, power grid, placement, chains
    make groute        # trial global route
    make cts route final gds views    # back end; final, gds and views not yet run
    signoff run signoff/dalhart_acq.toml --only lock,design,bench

`make test` runs the bench, coverage and mutants through `signoff`, the
four-state reset check and the bad cases of the own checks, the flow through
placement with its placement and floorplan checks, and `signoff --early` on
the placed database. `build/` holds every result and is rebuilt from the
committed files.

## Open

- A routed database: the route run reached 0 router violations twice but
  failed in its report code before saving (fixed since), and 39 nets stay
  over the antenna ratio after one post-route round. Fill, GDS with seal
  ring and fill, the hand-off views, and the full sign-off run in every
  mode are still to run. The stages are written (flow/backend.mk).
- No timing repair runs after global routing yet: setup at global route
  after the tree is -1.72 ns on the code generator's fetch path into the
  island channels, and hold -0.25 ns at the slow corner.
- Metal5 straps across the logic are not built (PDN-0179 with the Metal1
  follow-pins); the logic is fed from TopMetal1 through the follow-pins.
- Hold and shift-mode timing have not been run on a placed design.
- Four BIST mutants survive because no fault-free SRAM model can show them
  (design review, found during design).
