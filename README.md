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

![Release 1.6 revision A layout, standard cells coloured by unit](runs/layout_units.png)

The picture is release 1.6 revision A's final layout (`make image-units`
on the build of commit e138e8e): the four SRAM rows with the island
channels between them, the energy SRAMs at the east end of the spine,
the standard cells coloured by unit, the Metal5 straps across the SRAMs
and the logic rows and the TopMetal1 and TopMetal2 grid, with fill and
decap hidden. The routed picture of the same layout is runs/final.png
(`make image-final`).

Status: **release 1.6: both revisions at SIGNOFF PASS (29 and 30
passed) with every own check passing.** Release
1.6 is release 1.5's layout up to detailed routing, with the ECO and
every later stage run again by the flow of commit e138e8e
(runs/release1_6.rst). A diode stands beside every input of an SRAM or
pad and every gate that one drives (`macro-diodes`, 5,785 of 5,785
pins), the stricter antenna deck passes the GDS (2 gates at 200.1,
none over 220), and utilization is 53.932% of the core. Revision A:
setup +0.159 ns (slow), hold +0.050 ns (fast), DRC 3 of 3, LVS 23 of
23, IR 0.503%, 83.67 mW. Revision B, the same metal-only ECO on this
layout: SIGNOFF PASS, 30 passed, frozen 11 of 11, setup +0.156 ns, hold
+0.050 ns. Releases 1.0 to 1.5 keep their layouts and verdicts below:
release 1.4's GDS breaks the antenna ratio on 14 SRAM address nets, and
release 1.5 misses two own checks.

## Releases

| release | commit | layout | whole run | release run |
|---|---|---|---|---|
| 1.6, revisions A and B | (this section) | release 1.5's layout with the ECO and later stages of e138e8e: diodes placed after legalization, slow drivers sized within their kind | revision A: SIGNOFF PASS, 29 passed, every own check passing (utilization 53.932%, `macro-diodes` 5,785 of 5,785, stricter antenna deck 2 gates at 200.1); revision B: SIGNOFF PASS, 30 passed (frozen 11 of 11), every own check passing | not run |
| 1.5, revisions A and B | 00b4267 (layout f7446a0) | new layout from an empty `build/`, a diode beside every SRAM and pad input and every gate they drive | revision A: SIGNOFF PASS, 29 passed; revision B: SIGNOFF PASS, 30 passed; both miss two own checks: utilization 54.030% and `macro-diodes` (8 of 5,785 pins) | not run |
| 1.4, revisions A and B | feb6c9d (flow 7828e64) | release 1.3's layout with the ECO and later stages of 7828e64: smaller ECO buffers | revision A: SIGNOFF PASS, 29 passed; revision B: SIGNOFF PASS, 30 passed; every own check passing on both (utilization 53.872%); the GDS breaks the antenna ratio on 14 SRAM address nets (up to 242), which sign-off passes | not run |
| 1.3, revisions A and B | c053873 | new layout of the mended RTL; revision B as release 1.2's ECO on it | revision A: SIGNOFF PASS, 29 passed (632f94d, fill of 28acc59); three earlier runs failed DRC on the fill; revision B: SIGNOFF PASS, 30 passed (0472d68); utilization check failing on both (54.035%) | not run |
| 1.2, revision B | cf9a8ed (ECO flow 09edb5d) | release 1.1 with 10 spare gates rewired: `ID` 0xDA1D, `SMP_THRESH` reset 3; Metal1 to Metal5 and Via1 to Via4 change | SIGNOFF PASS, 30 passed, every own check passing | SIGNOFF PASS, 31 passed (at 93a8031, documents only after cf9a8ed) |
| 1.1, revision A | 6961c50 (layout 5fe4871) | Metal5 straps across the logic; sign-off on the kit's Liberty 0.1.4 | SIGNOFF PASS, 29 passed, every own check passing | SIGNOFF PASS, 30 passed |
| 1.0 | d32acc0 (layout b53a159) | Metal5 straps over the SRAMs only, not across the logic; sign-off on the reference flow's Liberty 0.1.3 | SIGNOFF PASS, 29 passed, every own check passing | SIGNOFF PASS, 30 passed |

Release 1.0 lacks the specification's Metal5 straps across the logic and
stays as that layout (runs/release1.rst). Full passes 4 and 5
(runs/pass4.rst, runs/pass5.rst) led from it to release 1.1.

## Release 1.6

Release 1.5's RTL and layout up to detailed routing; the ECO and every
stage after it ran again with the flow of commit e138e8e (`make gds
views NUM_CORES=13` on release 1.5's build, whose stamps of synthesis
through detailed routing held; runs/release1_6.rst). Two changes:

- The ECO and the trim add the diodes of SRAM and pad pins after they
  legalize their new cells (`flow/eco_diodes.tcl`), in up to three
  rounds with every other cell held, so a new buffer counts as a pin's
  driver only where it was placed.
- A slow driver goes up to the smallest size of its kind that meets its
  bound on the routed wire, and only a driver that no size serves gets a
  buffer. Buffers and inverters also try size 2.

| figure | release 1.5 | release 1.6 |
|---|---|---|
| slow drivers after routing | 959: 308 sized, 651 buffered | 959: 614 sized, 345 buffered |
| ECO buffers (slow drivers and SRAM inputs) | 678, 9,841 um2 | 372, 5,400 um2 |
| diodes beside macro and pad pins | 2,293 | 2,295 (grt 2,274, ECO 20, trim 1) |
| `macro-diodes` | 8 of 5,785 pins fail | 5,785 of 5,785 pass |
| utilization (`check-floorplan-final` rule) | 54.030% | 53.932% |
| antenna nets after the ECO's reroute, after its rounds | 179, 1 | 134, 0 |
| flow's extracted setup slow, hold fast | +0.156 ns, +0.049 ns | +0.159 ns, +0.050 ns |
| ECO, trim at 13 threads | 3,722 s, 1,914 s | 5,119 s, 1,329 s |

Revision A, by the commands of `make signoff-reva` run by hand so that
they could run side by side (`signoff run signoff/dalhart_acq.toml
--record` with `NUM_CORES=10`, 7,873 s; our own checks by their make
targets; the stricter deck by the command of `check-antenna-final`):

    SIGNOFF PASS dalhart_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

| own check | result |
|---|---|
| `check-final` | spares, ties, reach and decap pass; `macro-diodes` passes, 5,785 pins each with a diode within 70 um or a driver within 20 um |
| `check-floorplan-final` | pass; utilization 53.932% against 53 +- 1 (53% would give a core of 2,440.4 um), die, pads, macros, keep-outs, layers, scan, spares |
| `check-antenna-final` | pass; 2 gates of one scan flop (`u_code_gen.g_mem[2].u_collar.data_q_reg`) at 200.1 against 200, none over 220 (6,893 s at 4 threads) |
| `check-layers-final`, `check-scan-final`, `check-xcheck`, `check-xcheck-synth` | pass; 8 chains of 892 to 893 flops shift |
| `check-grid-current` | pass; worst 46.5% of the limit (a VSS Metal1 rail) |

Revision B's ECO (`make revb-gds revb-views NUM_CORES=4`, in a second
checkout holding a copy of revision A's build) routed its changed nets
clean in its second round (3,015 s); the flow reads setup +0.156 ns and
hold +0.050 ns. Its own checks pass as revision A's: 990 free spares and
10 in use, `macro-diodes` 5,785 of 5,785, utilization 53.932%, layers,
scan shift on all 8 chains, four-state reset on revision B's RTL and
netlist, grid current. The stricter deck passes its GDS with the same 2
gates at 200.1 (7,736 s at 4 threads). Its sign-off run (`signoff run
signoff/dalhart_acq_revb.toml --record`, `NUM_CORES=10`, 8,168 s):

    SIGNOFF PASS dalhart_acq-revb: 30 passed; not applicable: rebuilt, levels, faults, record

with frozen 11 of 11 (0 cells added, removed, resized or moved;
TopVia1 to TopMetal2 unchanged), setup +0.156 ns, hold +0.050 ns, DRC 3
of 3, LVS 23 of 23, IR 0.503%, 83.67 mW.

## Release 1.5

A new layout of release 1.4's RTL from an empty `build/` at commit
f7446a0, with a diode beside every input of an SRAM or pad and every
gate that one drives (runs/release1_5.rst). Both revisions passed
sign-off (29 and 30 passed) and the stricter antenna deck (2 gates at
200.1, none over 220), and both missed two own checks: utilization
54.030%, and `macro-diodes` with 8 SRAM BIST data pins whose buffer the
trim had counted before legalization moved it 58 to 76 um away.

## Release 1.4

Release 1.3's RTL, bench and layout up to detailed routing; the ECO and
every stage after it ran again with the flow of commit 7828e64
(runs/release1_4.rst). The ECO gave release 1.3's 743 buffers of slow
drivers and SRAM inputs a `sg13g2_buf_8` each and took 313 slow buffers
and inverters to size 8; on release 1.3's own routes every one of those
buffers met its bound as a `sg13g2_buf_4` (worst edge 0.867 ns against
0.9 ns, setup -6 ps). The ECO now buffers with `sg13g2_buf_4` and sizes a
slow buffer or inverter through 4, 8 and 16 up to the first size that
meets its bound; 310 of the 313 stopped at size 4.

| figure | release 1.3 | release 1.4 |
|---|---|---|
| buffers, inverters and delay cells after the ECO | 200,261 um2 | 190,879 um2 |
| utilization after the ECO, after the trim | 54.031%, 54.035% | 53.869%, 53.872% |
| setup, slow (sign-off) | +0.168 ns | +0.146 ns |
| hold, fast (sign-off) | +0.054 ns | +0.056 ns |
| clock slew, typical | 56.6 ps | 52.6 ps |
| power at the workload | 84.24 mW | 83.89 mW |
| ECO, trim | 3,210 s at 12 threads, 1,987 s at 12 | 9,824 s at 4 threads beside a sign-off run, 2,496 s at 12 |

Revision A (`make signoff-reva NUM_CORES=10 SIGNOFF_FLAGS=--record`, the
flow of 7828e64 on release 1.3's routed database):

    SIGNOFF PASS dalhart_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every own check passed: utilization 53.872% (53% would give a core of
2,439.0 um), 1,000 spares, 1.52%, decap in every gap, scan shift on all
8 chains, four-state reset on the RTL and netlist, grid current 44.4% at
most. Revision B's ECO on it routed clean in four rounds (30, 5, 2 and 0
violations; 37 changed nets joined, 7 with part of their old wire), and
`make signoff-revb NUM_CORES=10 SIGNOFF_FLAGS=--record` (90 min):

    SIGNOFF PASS dalhart_acq-revb: 30 passed; not applicable: rebuilt, levels, faults, record

with frozen 11 of 11 (0 cells added, removed, resized or moved, 37 nets
rerouted, TopVia1 to TopMetal2 unchanged), setup +0.144 ns, hold
+0.056 ns, DRC 3 of 3 items, LVS 23 of 23, and every own check passing
(990 free spares and 10 in use, utilization 53.872%).

## Release 1.3

Three RTL mends, each with a bench case that fails before it and passes
after it (runs/release1_3.rst, The faults and Tests):

- a write of code parts 0 to 2 to a channel that is armed or running,
  during BIST or in a soft reset's window, is dropped and sets
  `CODE_REFUSED`, as part 3 and reads already were;
- `smp_rst_n` clears a reset synchronizer on `clk_core` at once, so a
  pulse of any length that resets the sample domain gives the core a
  front-end stop;
- the report registers clear on `rst_n` only and load only at their
  launch edge, a soft reset's clear included, so the report multicycle's
  reason holds for every path it covers.

The flow changed with the new layout (runs/release1_3.rst, Flow
changes): placement keeps only the second timing-driven pass's resizer
changes and runs at 7 threads, since keeping both aborted OpenSTA on the
mended RTL; the report registers shift as one block and drive their
loads through a buffer, so their scan hop out leaves the flop; and the
tree stage takes the report launch mux's test input from the func
inverter's leaf, which removed the shift hold cells that had cost that
hop its half period. The hop that failed the second clean rebuild
(-0.114 ns) reads +0.70 ns at the tree stage.

| stage, revision A | figure |
|---|---|
| place | WNS -0.382 ns, TNS -5.61 ns (7 threads) |
| tree | -0.034 ns |
| global route, after repair | -1.296 ns; 5 extra iterations, overflow 0 |
| routed, before the ECO | -2.095 ns (997 slow drivers) |
| after the ECO and trim, extracted | setup +0.168 ns slow, hold +0.054 ns fast |
| stage times at 12 threads | cts 94 s, grt 1,902, route 1,382, eco 3,210, trim 1,987, final 47 |

The `ID` values stay those of the specification's register map, 0xDA1C
and 0xDA1D, so a host cannot tell release 1.3 from releases 1.1 and 1.2
by `ID`.

Sign-off of revision A (runs/release1_3.rst, Sign-off of revision A):

| run (`make signoff-reva`) | fill | verdict |
|---|---|---|
| 3429bf0 | lattice only | SIGNOFF FAIL, 28 passed; drc: M2Fil.h, one 800 um window at 24.874% of Metal2 |
| 3808aed | free strips whole | SIGNOFF FAIL, 28 passed; drc: M2Fil.a2, 21,072 fill shapes over 5 um |
| 46314f6 | strips cut by raw polygon | SIGNOFF FAIL, 28 passed; drc: M2Fil.a2, 303 shapes |
| 632f94d (fill of 28acc59) | strips cut by merged shape | SIGNOFF PASS, 29 passed; DRC 3 of 3 items, 0 markers |

Revision B on release 1.3 (runs/revb.rst, On release 1.3): the ECO's five
routing rounds read 29, 4, 2, 0 and 0 violations and routed clean (2,723 s
at 8 threads). `make signoff-revb NUM_CORES=10 SIGNOFF_FLAGS=--record` at
commit 0472d68, alone on the machine but for a trial ECO at 4 threads
(90 min):

    SIGNOFF PASS dalhart_acq-revb: 30 passed; not applicable: rebuilt, levels, faults, record

frozen 11 of 11 against revision A's final database (0 cells added,
removed, resized or moved, 36 nets rerouted, TopVia1 to TopMetal2
unchanged), setup +0.168 ns, hold +0.054 ns, recovery +1.806 ns, DRC 3
of 3 items, LVS 23 of 23, 84.25 mW. Every own check passed but
utilization (54.035%, as revision A).

## Release 1.2 (revision B)

Revision B changes two reset values of release 1.1 and nothing else
(interface note, Register map). Release 1.1's RTL, bench, model and flow
stay as they are, so make still rebuilds release 1.1. The RTL, model and
bench changes are patches in `eco/revb` that make applies to a copy, and
the copy's synthesis is the reference for equivalence. `flow/revb_eco.tcl`
rewires spare gates in release 1.1's final database by hand-written
patch: two inverters for each `SMP_THRESH` bit whose reset value flips
(the flops reset to 0 only, so a bit that resets to 1 is stored inverted)
and two NOR2, an AOI21 and an inverter that OR the offset-0 decode into
bit 0 of the read value. The 26 changed nets are then routed alone, in a
session where every other net is held as special wires, and joined into
the database (`flow/revb_route.tcl`, `flow/revb_wires.py`); no other wire
moves. Records: runs/revb.rst.

`make signoff-revb NUM_CORES=4 SIGNOFF_FLAGS=--record` on release 1.1's
kept build (its stamps held, so make built only revision B's stages;
84 min of sign-off):

    SIGNOFF PASS dalhart_acq-revb: 30 passed; not applicable: rebuilt, levels, faults, record

`signoff run signoff/dalhart_acq_revb.toml --release --out build/signoff/release_revb`
on the same build, alone on the machine, at commit 93a8031 (which changes
only documents after cf9a8ed; 43 min 46 s):

    SIGNOFF PASS dalhart_acq-revb: 31 passed; not applicable: rebuilt, levels, faults

with record 18 of 18 against runs/signoff.csv and drc 3 of 3. Two earlier
tries at cf9a8ed were killed by the machine's out-of-memory handler in
the routing check (a 14 GB process) beside a second sign-off run.

| class | release 1.1 | revision B |
|---|---|---|
| cells added, removed, resized, moved | (start) | 0, 0, 0, 0 (frozen 11 of 11 against release 1.1's database) |
| spare gates used | none of 1,000 | 10: two INV, four NAND2 and one NOR2 with joined inputs as inverters, two NOR2, one AOI21; 990 free |
| nets rerouted | (start) | 26, on Metal2 and Metal3; 6.49 mm of wire |
| masks that change | (start) | Metal1 to Metal5, Via1 to Via4 and their fill; base layers and TopMetal1, TopMetal2 not |
| equivalence, RTL match | 6 and 6 items | 6 and 6 items, against revision B's netlist and RTL |
| setup, slow | +0.112233 ns | +0.112227 ns |
| recovery, slow | +0.475 ns | +0.480 ns |
| hold, every mode and corner | +0.053668 ns | +0.053668 ns |
| DRC, LVS, antenna, routing | pass | pass |
| IR, VDD / VSS | 0.497% / 0.420% | 0.497% / 0.420% |
| power | 80.883 mW | 80.885 mW |

## Release 1.1

`make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record` on a clean clone with
an empty `build/`, nothing else running (runs/release1_1.rst). The first
part, at commit 69d11e5, built synth through views and failed sign-off
on one SRAM input's slew (0.625 ns against the macro's 0.595 ns at the
slow corner), which an ECO diode round had rerouted after the ECO's slew
rule. Commit 5fe4871 lets the trim buffer such inputs beside the macro,
and `make signoff` ran again on the kept build: the stamps of synth
through the ECO held, and make rebuilt trim, final, gds and views and ran
sign-off and our own checks (112 min):

    SIGNOFF PASS dalhart_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

`signoff run signoff/dalhart_acq.toml --release --out build/signoff/release`
on the same build at commit 6961c50 (5fe4871 with runs/signoff.csv and
records, 49 min; at over 10,000 cells its DRC leaves out the kit's extra
rules, which the whole run passed):

    SIGNOFF PASS dalhart_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Against full pass 5 (commit 5e9c955) release 1.1 changes the following:

- sign-off names the kit's Liberty as each corner's `lib`; on it pass 5
  read -0.045 ns of setup and -0.003 ns of shift hold (runs/correlation.rst);
- the trim sizes without pin swaps, which left the swapped pins on the
  other net's extraction and made repair read +0.155 ns where the reroute
  gave -0.045 ns;
- shift hold is repaired at global route to a 0.1 ns margin;
- the global routes after timing repair and shift hold repair are full
  routes, and a route that stops congested writes its report and database
  (runs/congestion.rst);
- the ECO runs up to three diode rounds, and leaves no antenna net;
- the trim buffers SRAM inputs over the ECO's slew bound.

| class | release 1.0 | pass 5 | release 1.1 |
|---|---|---|---|
| cell Liberty at sign-off | 0.1.3 | 0.1.3 | 0.1.4, the kit's |
| setup, slow | +0.207 ns | +0.165 ns (-0.045 ns on 0.1.4) | +0.112 ns |
| recovery, slow | +0.395 ns | +0.548 ns (+0.472 ns on 0.1.4) | +0.475 ns |
| hold, every mode and corner | +0.067 ns | +0.023 ns (-0.003 ns on 0.1.4) | +0.054 ns |
| slew, capacitance, fanout | pass | pass | pass (2 SRAM inputs buffered by the trim) |
| clock slew, typical | 138.8 ps, 5 pins moved | 46.7 ps | 47.2 ps, no pin moved |
| antenna nets left by the ECO | 2 | 2 | 0 |
| tie nets extracted open | 0 | 1 | 1, an extraction effect (runs/tie_open.rst) |
| DRC, LVS | pass, 23 of 23 | pass, 23 of 23 | pass, 23 of 23 |
| IR, VDD / VSS | 0.533% / 0.434% | 0.491% / 0.415% | 0.497% / 0.420% |
| grid current, worst share | 57.0% | 38.1% | 37.7% |
| utilization | 54.0% | 53.8% | 53.9% |

## Targets

The table below is release 1.6's (runs/release1_6.rst). The measured
column is revision A's; the last column gives revision B's figure from
its own runs, where "same" means the same figure to the digit given. The
sign-off checklist (doc/signoff.rst) lists every target, check and own
script with its figure, the IR drop per rail, the grid current, the
power by group, the decap estimate and what was not run.

| target | limit | measured | run | revision B |
|---|---|---|---|---|
| sweep of 2,048 hypotheses | at most 2,048 cycles | 2,048 | bench test=workload, release 1.6 A, e138e8e | same |
| report latency, last sample to last word | at most 2,200 cycles | 2,093 | bench test=workload, release 1.6 A, e138e8e | same |
| bench on the RTL | every run passes | 17 of 17 items | release 1.6 A, e138e8e | same |
| bench on the synthesized and final netlists (gatesim, BIST on all 14 SRAMs included) | every run passes | 24 of 24 items | release 1.6 A, e138e8e | same |
| line and branch coverage | 90% | 99.3% and 98.5% by the design's own bench (99.8% and 99.0% with the SRAM fault bench) | release 1.6 A, e138e8e | same |
| mutants caught | 85% general, 70% control | 83.3% and 80% by the design's own bench, under the release bar (90% and 80% with the SRAM fault bench) | release 1.6 A, e138e8e | same |
| equivalence, RTL match, structure, crossings | pass | 6, 6, 6 and 15 items | release 1.6 A, e138e8e | 6, 6, 6 and 15 items, against revision B's netlist and RTL |
| constraints: constrained, exceptions, port budgets | pass | 26, 3 and 31 items | release 1.6 A, e138e8e | same |
| extracted setup, slow corner, func and bist | WNS 0 | met, +0.159 ns (code generator, `fetch_ch[1]` to `shadow_p[63]`), kit Liberty 0.1.4 | release 1.6 A, e138e8e | +0.156 ns, the same path |
| extracted recovery, slow corner | 0 | met, +1.798 ns | release 1.6 A, e138e8e | met, +1.792 ns |
| extracted hold, every mode and corner, shift included | 0 | met, +0.050 ns (fast, every mode) | release 1.6 A, e138e8e | same |
| slew, capacitance, fanout | Liberty's limits | pass at every corner and mode (28 items) | release 1.6 A, e138e8e | same |
| clock slew | 150 ps at typical | 52.5 ps, 0 of 7,143 register pins over, no pin moved after routing | release 1.6 A, e138e8e | same |
| parasitics on every loaded net | all | all 65,177, at each corner (3 of 3 items) | release 1.6 A, e138e8e | all 65,187, at each corner |
| routing: opens, shorts, rules | none | 5 of 5 items; 4.69 m of wire, 0 of 65,225 nets open | release 1.6 A, e138e8e | 5 of 5 items; 4.70 m, 0 of 65,235 nets open |
| signal layers | Metal1 to Metal5 | every wire of 65,177 nets | `make check-layers-final`, release 1.6 A, e138e8e | every wire of 65,187 nets |
| antennas | none | 0 nets by sign-off's check; by the stricter deck on the GDS, 2 gates at 200.1 against 200, none over 220 (`make check-antenna-final`) | release 1.6 A, e138e8e | same (stricter deck: the same 2 gates, 7,736 s) |
| diode beside every SRAM and pad input and every gate they drive | all | 5,785 of 5,785 pins (`macro-diodes`) | `make check-final`, release 1.6 A, e138e8e | same |
| power at the workload | figure | 83.67 mW, 12.98 mW of it in the pads | release 1.6 A, e138e8e | 83.67 mW |
| static IR drop | 2% at 1.25 times the workload's power | VDD 0.503% (6.04 mV), VSS 0.425% (5.10 mV) at the power; 0.629% and 0.531% at 1.25 times (scaled) | release 1.6 A, e138e8e | same |
| grid current | the kit's DC limits | worst 46.5% (a VSS Metal1 rail), Metal5 straps 16.7%, vias 18.7% at most | `make check-grid-current`, release 1.6 A, e138e8e | same |
| DRC, the kit's deck with density | no marker | pass, 3 of 3 items, 863 rules | release 1.6 A, e138e8e | same |
| LVS | no open, short or port error | 23 of 23 items (SRAMs and pads as the kit's black boxes) | release 1.6 A, e138e8e | same |
| scan chains | 8, shift through each | 8 chains of 892 to 893 flops, all shift on the final netlist | `make check-scan-final`, release 1.6 A, e138e8e | same |
| four-state reset check | no control output unknown after reset | pass on the RTL and the synthesized netlist | release 1.6 A, e138e8e | same, on revision B's RTL and netlist |
| core utilization | 53%, within one point | 53.932% (planned 53.3%) | `make check-floorplan-final`, release 1.6 A, e138e8e | same |
| spare cells | about 1.5%, inputs tied, 200 um reach | 1,000 gates in 100 groups, 1.53% of 65,260, all tied, 170.51 um | `make check-final`, release 1.6 A, e138e8e | 990 free gates (10 in use), 1.52%, all free inputs tied, 170.51 um |
| decap in every row gap of 4 sites or more | all | 167,473 cells, no gap left; 6.32 nF (estimate) | `make check-final`, `make decap-estimate`, release 1.6 A, e138e8e | same |
| die | 3,160.08 um square, 72 pads on the plan's sides | 3,160.08 um, core 2,419.2 um, pads west 12, south 12, east 24, north 24 | goals 12 of 12 and `make check-floorplan-final`, release 1.6 A, e138e8e | same |
| placed setup, slow corner, func | WNS no worse than -0.43 ns | -0.382 ns (TNS -5.59 ns) | place stage, release 1.5 A, f7446a0 (kept in 1.6) | not run (revision B starts from the final database) |
| global route overflow | 0 | 0, after 5 extra iterations in each full route | grt stage, release 1.5 A, f7446a0 (kept in 1.6) | not run (the changed nets alone: 0) |
| cells at first synthesis | about 32,000 | 54,435 synthesized, 51,031 without buffers and ties | size check, release 1.6 A, e138e8e | 54,817 synthesized cells of revision B's RTL |

The run table is in runs/runs.rst, with a record of each run that decided
something. Timing before the clock tree is with ideal clocks.

### RTL freeze and outline

RTL freeze is at commit 5c81728. After routing, macros and standard cells
other than fill and decap take 53.0% of the core (`make check-floorplan-final`,
full pass 1), and 53% gives a core of 2,419.5 um, so the outline stays:
core 2,419.2 um square, die 3,160.08 um square, 72 pads (west 12, south
12, east 24, north 24). The sign-off configuration holds the sides as goals.
Full pass 3 after the ECO and trim, and release 1.0, count 54.0% (53%
would give 2,440.9 um), full pass 5 53.8% (2,436.8 um) and release 1.1
53.9% (2,440.1 um), inside the check's one point, so the outline stays.
Release 1.3 counted 54.035% (2,442.7 um), outside it, release 1.4
53.872% (2,439.0 um), inside it, release 1.5 54.030% (2,442.6 um),
outside it, and release 1.6 53.932% (2,440.4 um), inside it. The locked
limits hold the die area too.

## Repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; SRAMs, clock gates, clock muxes and synchronizers behind wrappers |
| `tb/` | self-checking top-level bench, twelve runs of eighteen cases (a run may name several, played one after another), and the SRAM fault bench around it, four runs |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated bench cases, bad inputs of the own checks |
| `constraints/` | SDC for the modes `func`, `bist` and `shift` |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage; settings in `config.mk` and `backend.mk` |
| `scripts/` | own checks (floorplan, four-state reset, scan shift, grid current, antennas on the GDS), the decap and droop estimate, and the test driver |
| `eco/` | revision B's patches to the RTL, model and bench, applied by make to a copy |
| `signoff/` | sign-off configurations of revisions A and B, the part they share, and the locked limits |
| `doc/` | plan, interface, integration notes with the hand-off views, design review, sign-off checklist |
| `runs/` | run table, run records, layout picture |

## Use

The project needs Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout and a Python 3 with its module (`PYTHON`, for the metal
fill), GNU make, the IHP SG13G2 kit under `$PDK_ROOT`,
the reference flow's IHP platform under `$FLOW_HOME` (bond pad views and
correlated wire values, read in place), and the sign-off command
`signoff`, which judges every check of the chip. Sign-off and the flow
both time with the kit's cell Liberty.

    make test          # the landing checks; ends with "N passed, N failed"
    make place         # synthesis, floorplan, scan flops, power grid, placement, chains
    make groute        # trial global route before the tree
    make cts grt route eco trim final   # tree, global route with repair and antennas, detailed route,
                                        # ECO on the extracted routes, last fixes, fill
    make gds views     # sealed, filled GDS; LEF, netlist, Liberty and SPEF per corner, SDC per mode
    make signoff       # both revisions: sign-off run and own checks of revision A, then of revision B
    make revb-src revb-synth revb-eco revb-final revb-gds revb-views   # revision B from revision A's final database
    make signoff-revb  # revision B's sign-off run and own checks alone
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
run against the kit's DC current limits), and `check-antenna-final` (the
stricter antenna deck on the GDS, an hour or more); the target fails if
any of them does. `make signoff-revb` runs the same on revision B, with its own
configuration (`signoff/dalhart_acq_revb.toml`: revision B's sources and
resynthesized netlist, and a frozen table against revision A's final
database), and `make signoff` runs both. IR drop per rail is `signoff`'s own figure. The sign-off checklist
gives the release's targets and results. `build/` holds every result
and is rebuilt from the committed files.

## Closed

- Antennas across macro edges: the flow puts a diode beside every input
  of an SRAM or pad and every gate that one drives, the ECO and the trim
  after they legalize their new cells, and `check-antenna-final` runs the
  stricter deck on the GDS. On release 1.6 `macro-diodes` passes all
  5,785 pins and the deck passes (2 gates at 200.1, none over 220). Both
  own checks fail on their bad cases, the antenna one in `make test`.
- Utilization with the diodes in place: 53.932% on release 1.6, where
  release 1.5 counted 54.030%. The ECO sizes a slow driver within its kind
  and buffers only where no size meets the bound.
- A one-LSB error in the phase of bins 0 and 1 (or 2 and 3) fails
  `test=phase_edge`; before it no bench run showed one.
- Release 1.4: both revisions at SIGNOFF PASS in whole runs with every
  own check passing, utilization 53.872%.
- Utilization: release 1.4 counts 53.872% of the core (53 +- 1), where
  release 1.3's ECO buffers took 54.035%; smaller ECO buffers and sizing
  only as far as the slew bound needs (runs/release1_4.rst).
- Release 1.3: both revisions at SIGNOFF PASS in whole runs, revision A
  as a new layout of the mended RTL (29 passed) and revision B as its
  metal-only change (30 passed, frozen 11 of 11), with the mends in
  both.
- The three RTL faults of releases 1.1 and 1.2 are mended in the RTL,
  each with a bench case that fails without the mend; the bench's pin
  monitor checks in every run that the report pins change only at their
  launch edge.
- The report registers' scan hops out (the second clean rebuild's
  misses) are taken from the flop with a balanced shift clock (release
  1.3).
- Release 1.2, revision B: a metal-only ECO on release 1.1's database
  with 10 spare gates, at SIGNOFF PASS with every own check, no cell
  added, removed, resized or moved, equivalence proved against the
  resynthesized netlist and the RTL, and revision B's bench on its RTL
  and netlists. `make signoff` builds and signs off both revisions.
- Release 1.1: the layout with the specification's Metal5 core grid
  across the logic at SIGNOFF PASS in `make signoff` with every own
  check, and in the release run.
- Sign-off on the kit's own cell Liberty (0.1.4), which the flow repairs
  to: setup +0.112 ns, recovery +0.475 ns, hold +0.054 ns in every mode
  and corner. The comparison of both revisions on pass 5, every mode and
  corner, is in runs/correlation.rst.
- The trim's repair reads what the reroute gives: without pin swaps its
  sizing estimate holds on the extracted wires.
- Global routes after repair are full routes, and every route that stops
  congested leaves its report and database (runs/congestion.rst).
- Antennas: the ECO ends with none; the trim mends only what its own
  reroute makes (one net in release 1.1).
- Clock tree: 47.2 ps of clock slew at typical with no clock pin moved
  after routing; the fanout split is in the tree stage.
- Open tie net: the routed database shows the pin's own via and wire; the
  split comes from the extraction's wire ordering (runs/tie_open.rst).
- Hand-off views per corner and mode of release 1.1, the sign-off
  checklist with IR per rail, grid current, power by group, decap and
  droop estimates.
- BIST: the port-B compare and clear-phase mutants are killed by the SRAM
  fault bench, which names the failing macro in `BIST_MAP`.

## Open

- The grt stage still adds the diodes after repair before legalizing
  repair's buffers, so a buffer counted as a pin's driver there could be
  placed out of reach. No pin that the grt stage covered fails
  `macro-diodes` on release 1.5 or 1.6; the change reruns every stage from
  global routing and is not made.
- Release 1.6 was built from release 1.5's routed database with the ECO
  and later stages run again, not from an empty `build/` in one `make
  signoff` at e138e8e; the stages before the ECO are the same flow.
- Sign-off's antenna check does not see faults across macro edges
  (pending row `antenna-gds`, a 'tool:' row): it leaves out the SRAMs'
  own input wire and counts a driver that only a higher metal joins, and
  it reads no antenna value for the pads. `make check-antenna-final`
  stands in. That check has not run on release 1.4's GDS; its 14 nets
  are the measurement of runs/release1_5.rst.
- Release 1.4's GDS keeps its antenna fault; release 1.4 is not rebuilt.

- Revision B's routes change Metal1 to Metal5 and Via1 to Via4. Release
  1.2's ECO rerouted every changed net whole, so four nets that ran on
  Metal4 and Metal5 lost those segments. The ECO since 53b6c49 keeps the
  old wire of a changed net where it can (7 of 29 nets on the second
  rebuild, one with 12 Metal4 and Metal5 segments), but five nets there
  were still routed whole and lost theirs: new routes that meet a kept
  part off a node, a kept part that misses a pin, and two released
  neighbours (runs/revb.rst, Routing rounds). Release 1.2 itself was
  built with the ECO of cf9a8ed.
- Revision B was built on release 1.1's kept build, not from an empty
  `build/` in one `make signoff`. The thresholds 3 and 4 decimate the
  bench's samples alike, so only the register reads tell the two resets
  apart; the model checks that thresholds 2 and 5 change the results.
- Release 1.1's build was made in two parts (runs/release1_1.rst). The
  same flow rebuilt from an empty `build/` in one run passed sign-off
  (commit ee7f939, setup +0.047 ns, hold +0.056 ns), but its layout is
  close to release 1.1's, not the same: placement does not repeat to the
  digit at 12 threads (TNS -7.815, -7.827 and -7.867 ns in three builds).
- A second clean rebuild of release 1.1's flow missed sign-off on two scan
  hops out of the report registers (-0.114 ns setup, -0.009 ns shift
  hold). Release 1.3's flow changes the chain order, the buffering and the
  launch clock behind those hops (above); one build of it has been made,
  so its repeatability is not shown.
- Timing since release 1.3 comes from the ECO stage: routed setup read
  -1.869 ns before it on release 1.5's routes (959 slow drivers), against
  -0.882 ns at global route on release 1.1. On release 1.6 the ECO took
  85 min at 13 threads.
- Release 1.4 was built from release 1.3's routed database with the ECO
  and later stages run again, not from an empty `build/` in one `make
  signoff` at 7828e64; the stages before the ECO are the same flow.
- Release runs (`--release`) of release 1.6 were not run. Their mutant bar
  would fail: the design's own bench catches 25 of 30 general mutants on
  the mended RTL, one under 85% (below).
- The trim still touches four classes in release 1.1: one open tie net
  (the extraction effect above; it moves the tie cell), two SRAM inputs
  over the ECO's slew bound after the ECO's diode rounds, 16 cells sized
  for setup (-0.098 to +0.112 ns), and one antenna net of its own
  reroute. The aim is none; the ECO has no timing after its reroutes.
  On the second rebuild it moved no tie cell but still buffered 3 SRAM
  inputs, sized 3 cells and mended 4 antenna nets of its reroute.
- Global route: the first route of every pass needs five extra
  iterations (the second rebuild too), since no vertical signal layer crosses an SRAM row; a
  floorplan that needs none is not made. The cause of a rebuild's larger
  hold repair (759 against 505 endpoints) was not reproduced.
- The ECO's own clock rule (nearest buffer on the net, without comparing
  with the present distance) is not mended; it moved no pin.
- The trim's SRAM input buffering repeats the ECO's code for it
  (`flow/trim.tcl` and `flow/eco.tcl`); one shared procedure changes the
  ECO stage's inputs, so it waits for the next whole pass.
- One BIST mutant survives, a collar's `compare_data` without reset, whose
  start value never reaches the compare. The SRAM fault bench kills the
  port-B compare and clear-phase mutants, but sign-off counts it only
  outside a release (design review, weaknesses and SRAM fault bench).
- Mutants on the present RTL: the design's own bench catches 25 of 30
  general mutants, one under the release bar, and 16 of 20 in control
  logic. The three general survivors, the side-peak rule's phase-2 test,
  `compare_data` and the first flop of the sample toggle synchronizer
  without reset, change nothing at the pins in func and bist (design
  review, weaknesses 1, 4 and 5), so no test can take the score to 26.
- The timing models' `clk_rpt` arcs differ between the revisions: the
  fall after the rising edge reads 0.217 ns in revision A's slow model
  and 4.594 ns in revision B's (release 1.6; 4.428 ns in release 1.4,
  4.407 ns in release 1.3), where every other arc agrees within 1.4 ps
  (integration notes, Revision B). The cause is not found; a parent must
  time the report port from the port budgets.
- The trim's open-net finder reads only the SPEF, so an input pin that the
  extraction drops is still not found; sign-off's parasitics check finds
  it.
- Not run: dynamic IR, the package droop (no package inductance is
  given), stuck-at coverage of scan patterns, and the hand-off views in a
  parent design (sign-off checklist, Not measured).
