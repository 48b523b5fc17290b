Runs
====

One row per flow run that decided something. Timing is at the slow corner
in func, from the stage's own report: with ideal clocks before the clock
tree, propagated after it, on estimated parasitics until routing. Hold is
the worst of the slow and fast corners, and is not timed before the tree.
Area is the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - core (mm2)
   * - trial 1, placement
     - 6d7f821
     - place
     - -0.357
     - -2.76
     - not timed
     - not routed
     - not routed
     - 5.85
   * - trial 1, global route
     - 6d7f821
     - groute
     - -1.683
     - -100.76
     - not timed
     - 572
     - not routed
     - 5.85
   * - trial 2, placement
     - ef03056
     - place
     - -0.207
     - -2.96
     - not timed
     - not routed
     - not routed
     - 5.85
   * - trial 2, global route
     - ef03056
     - groute
     - -1.616
     - -30.31
     - not timed
     - 0
     - not routed
     - 5.85
   * - trial 2, clock tree and repair
     - f427e9a
     - cts
     - +0.014 (worst slack)
     - 0
     - +0.050 (fast)
     - not routed
     - not routed
     - 5.85
   * - trial 2, global route after the tree
     - 5f5c815
     - route (global)
     - -1.720
     - -31.50
     - -0.252 (slow)
     - 0
     - not routed
     - 5.85
   * - trial 2, detailed route
     - 5f5c815
     - route (detailed, before post-route antenna repair)
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 0 router violations
     - 5.85
   * - full pass 1, global route after the tree and repair
     - 94dbcf8
     - grt
     - -0.006
     - -0.01
     - +0.050 (fast)
     - 0
     - not routed
     - 5.85
   * - full pass 1, detailed route and extraction
     - 94dbcf8
     - final (one post-route antenna round)
     - -4.218
     - -434.17
     - -0.006 (fast)
     - 0
     - 0 router violations; decks in runs/full1.rst
     - 5.85
   * - full pass 2, clock tree with correlated wire values
     - 2361e02
     - cts
     - -0.690
     - -2.37
     - +0.047 (fast)
     - not routed
     - not routed
     - 5.85
   * - full pass 2, first attempt, global route before repair
     - 2361e02
     - grt (hold repair stopped)
     - -3.124
     - -246.53
     - -1.435 (slow)
     - 0
     - not routed
     - 5.85
   * - full pass 2, placement with correlated wire values in repair
     - fe00e14
     - place
     - -0.310
     - -5.20
     - not timed
     - not routed
     - not routed
     - 5.85
   * - full pass 2, clock tree, SRAM clock buffers beside their pins
     - fe00e14
     - cts
     - -0.730
     - -2.59
     - +0.047 (fast)
     - not routed
     - not routed
     - 5.85
   * - full pass 2, global route before repair (runs/pass2.rst)
     - fe00e14
     - grt (setup repair stopped)
     - -3.083
     - -211.04
     - -0.558 (fast)
     - 0
     - not routed
     - 5.85
   * - full pass 2, global route, sizing then five passes with buffers
     - 6f963ca
     - grt
     - -1.330
     - -7.04
     - -0.347 (fast); shift -0.171 (fast)
     - 0
     - not routed
     - 5.85
   * - full pass 2, detailed route and extraction (runs/pass2.rst)
     - 6f963ca
     - final on the first diode round's database
     - -1.194
     - -12.78
     - +0.024 (fast)
     - 0
     - 0 router violations
     - 5.85
   * - full pass 2, sign-off before the ECO
     - 6f963ca
     - signoff, every check but drc
     - -1.851
     - -28.25
     - met
     - 0
     - LVS pass; drc not run
     - 5.85
   * - full pass 2, ECO on the extracted routes
     - ba72a9e
     - eco, then final
     - -1.132
     - -3.67
     - +0.051 (fast)
     - 0
     - 0 router violations
     - 5.85
   * - full pass 2, sign-off after the ECO (timing checks)
     - a7a1254
     - signoff --only timing, electrical, clocks, antenna
     - -1.703
     - -10.14
     - met (+0.043)
     - 0
     - drc not run
     - 5.85
   * - full pass 3, placement repair 40% and 30% below the kit's limits (runs/pass3.rst)
     - daed63b
     - place
     - -0.310
     - -4.47
     - not timed
     - not routed
     - not routed
     - 5.85
   * - full pass 3, clock tree and repair
     - daed63b
     - cts
     - -0.718
     - -4.28
     - +0.047 (fast)
     - not routed
     - not routed
     - 5.85
   * - full pass 3, global route after repair
     - daed63b
     - grt
     - -0.905
     - -4.91
     - -0.279 (fast)
     - 0
     - not routed
     - 5.85
   * - full pass 3, detailed route (first route; diode round stopped)
     - daed63b
     - route
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router violations, 103 antenna nets
     - 5.85
   * - full pass 2, ECO with buffers beside slow edges (runs/eco_slow_edges.rst)
     - 77f7f8e
     - eco, then final
     - -0.133
     - -0.33
     - +0.051 (fast)
     - 0
     - 0 router violations
     - 5.85
   * - full pass 2, sign-off after the slow-edge ECO (timing checks)
     - 77f7f8e
     - signoff --only timing, electrical, clocks, antenna
     - -0.357
     - -1.20
     - met (+0.039)
     - 0
     - drc not run on this GDS
     - 5.85
   * - full pass 3 rebuilt, global route after repair
     - 47d260c
     - grt
     - -0.960
     - -21.32
     - -0.279 (fast)
     - 0
     - not routed
     - 5.85
   * - full pass 3 rebuilt, detailed route (no diode round)
     - 47d260c
     - route
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router violations, 104 antenna nets
     - 5.85
   * - full pass 3, ECO with sign-off's RC corners
     - cb1c7e8
     - eco, then final
     - -0.059
     - -0.11
     - +0.043 (fast)
     - 0
     - 0 router violations, 2 antenna nets
     - 5.85
   * - full pass 3, sign-off after the ECO (timing checks)
     - cb1c7e8
     - signoff --only timing, electrical, clocks, antenna
     - +0.107 (setup), +0.060 (recovery)
     - 0
     - met (+0.057)
     - 0
     - drc pass on this GDS
     - 5.85
   * - full pass 3, trim on the ECO's routes
     - 6184469
     - trim, then final
     - -0.122
     - -0.28
     - +0.016 (fast)
     - 0
     - 0 router violations, 1 antenna net
     - 5.85
   * - full pass 3, sign-off after the trim (timing checks)
     - 6184469
     - signoff --only timing, electrical, clocks, antenna
     - +0.062 (setup), +0.410 (recovery)
     - 0
     - met (+0.035)
     - 0
     - drc pass on this GDS
     - 5.85
   * - full pass 3, second trim on the ECO's routes
     - 965b0fe
     - trim, then final
     - -0.113
     - -0.25
     - +0.053 (fast)
     - 0
     - 0 router violations, 0 antenna nets
     - 5.85
   * - full pass 3, sign-off after the second trim (timing checks)
     - 965b0fe
     - signoff --only timing, electrical, clocks, antenna, parasitics
     - +0.071 (setup), +0.390 (recovery)
     - 0
     - met (+0.071)
     - 0
     - drc pass on this GDS, lvs pass
     - 5.85
   * - release 1.0, global route after the tree (Release 1.0 build)
     - b53a159
     - grt
     - -0.907
     - -12.65
     - -0.279 (fast), shift -0.162 (fast)
     - 0
     - not routed
     - 5.85
   * - release 1.0, ECO and trim, flow's extraction
     - b53a159
     - eco, trim, final
     - +0.026
     - 0
     - +0.052 (fast)
     - 0
     - 0 router violations, 0 antenna nets
     - 5.85
   * - release 1.0, one whole sign-off run
     - b53a159
     - make signoff: SIGNOFF PASS, 29 checks, every own check
     - +0.207 (setup), +0.395 (recovery)
     - 0
     - met (+0.067)
     - 0
     - drc pass, lvs pass
     - 5.85
   * - clock tree study, trial 4: leaves split and placed on their registers, gates clustered in pairs (Clock tree study)
     - 8b3280f
     - cts, then a global route without repair
     - -0.837
     - -1.93
     - +0.050 (fast)
     - 0
     - not routed
     - 5.85
   * - Metal5 straps across the logic, 22.68 um pitch, on pass 3's placement (Metal5 straps across the logic)
     - 99bbc49
     - pdn rebuilt on the placed database, then a global route without repair
     - not timed
     - not timed
     - not timed
     - 0
     - not routed
     - 5.85
   * - next-pass settings together: Metal5 straps, refined leaves, gate pairs, spare ties of 4 (Next-pass settings at global route)
     - e1df93a
     - grt (global route with repair)
     - -0.870
     - -7.77
     - -0.274 (fast), shift -0.693 (fast)
     - 0
     - not routed
     - 5.85
   * - next-pass settings together, detailed route (Next-pass settings at global route)
     - e1df93a
     - route
     - not extracted
     - not extracted
     - not timed
     - 0
     - 0 router violations, 126 antenna nets left to the ECO
     - 5.85
   * - next-pass trial, shift session again with delay cells after the repair (Next-pass settings at global route, shift hold)
     - d085924
     - grt shift session alone
     - not timed
     - not timed
     - shift +0.051 (fast), +0.203 (slow)
     - 0
     - not routed
     - 5.85
   * - full pass 4, Metal5 grid and refined clock tree, one make signoff (Full pass 4)
     - eab393c
     - place
     - -0.416
     - -7.83
     - not timed
     - not routed
     - not routed
     - 5.85
   * - full pass 4, after the ECO and trim, sign-off extraction
     - eab393c
     - signoff
     - +0.261
     - 0
     - +0.039 (shift, fast)
     - 0
     - pass; SIGNOFF FAIL on electrical (clk_spi root fanout 16 of 8)
     - 5.85
   * - full pass 5, fanout split in the tree stage and shared tie cells, one make signoff (Full pass 5)
     - 5e9c955
     - place
     - -0.416
     - -7.87
     - not timed
     - not routed
     - not routed
     - 5.85
   * - full pass 5, global route
     - 5e9c955
     - grt
     - -1.120
     - -10.30
     - -0.282 (fast, before the ECO)
     - 0
     - not routed
     - 5.85
   * - full pass 5, after the ECO and trim, sign-off extraction
     - 5e9c955
     - signoff
     - +0.165
     - 0
     - +0.023 (shift, fast)
     - 0
     - pass; SIGNOFF PASS, 29 passed
     - 5.85
   * - full pass 5's final database timed on the kit's Liberty 0.1.4 (Flow and sign-off timing)
     - 5e9c955
     - signoff, timing and corners
     - -0.045
     - -0.045
     - -0.003 (shift, fast)
     - 0
     - not run
     - 5.85
   * - release 1.1, first part, one make signoff from an empty build (Release 1.1 build)
     - 69d11e5
     - grt
     - -0.882
     - -23.5
     - -0.399 (fast, before the ECO)
     - 0
     - not routed
     - 5.85
   * - release 1.1, first part, after the ECO and trim, sign-off extraction
     - 69d11e5
     - signoff
     - +0.099 (flow)
     - 0
     - +0.054 (fast)
     - 0
     - SIGNOFF FAIL on electrical (1 SRAM input slew), stopped during DRC
     - 5.85
   * - release 1.1, second part, trim onward on the kept build, sign-off on 0.1.4
     - 5fe4871
     - signoff
     - +0.112
     - 0
     - +0.054 (fast, every mode)
     - 0
     - pass; SIGNOFF PASS, 29 passed
     - 5.85
   * - revision B, ECO on release 1.1's final database, changed nets routed alone (Revision B ECO)
     - cf9a8ed
     - signoff
     - +0.112
     - 0
     - +0.054 (fast, every mode)
     - 0
     - pass; SIGNOFF PASS, 30 passed (frozen 11 of 11)
     - 5.85
   * - revision B, release run on the same build (Revision B ECO, Release run)
     - 93a8031
     - signoff --release
     - +0.112
     - 0
     - +0.054 (fast, every mode)
     - 0
     - pass; SIGNOFF PASS, 31 passed (record 18 of 18)
     - 5.85
   * - release 1.1's flow, clean rebuild in one make signoff from an empty build (Release 1.1 build, Clean rebuild)
     - ee7f939
     - signoff
     - +0.047
     - 0
     - +0.056 (fast)
     - 0
     - pass; SIGNOFF PASS, 29 passed
     - 5.85
   * - revision B's ECO on the clean rebuild's database (Revision B ECO, On a rebuilt database)
     - cf9a8ed
     - eco
     - not timed
     - not timed
     - not timed
     - 0
     - 2 Metal2 spacing violations against held wires; stopped
     - 5.85
   * - release 1.1's flow, second clean rebuild to the final stage (Release 1.1 build, Second clean rebuild)
     - 1da69a7
     - final
     - -0.114
     - -0.114
     - +0.073 (fast)
     - 0
     - not run for revision A
     - 5.85
   * - revision B's ECO with routing rounds on the second rebuild, make signoff-revb (Revision B ECO, Routing rounds)
     - 1da69a7, ECO of 53b6c49
     - signoff
     - -0.114 (revision A's path)
     - -0.114
     - -0.009 (shift, fast)
     - 0
     - pass; SIGNOFF FAIL, 28 passed, failed slack and record; route clean after 4 rounds
     - 5.85
   * - release 1.3, revision A, make final from an empty build (Release 1.3 build)
     - 7e15ace
     - final
     - +0.168 (extracted, flow's final stage)
     - 0
     - +0.054 (fast)
     - 0, 5 extra iterations in the first route
     - sign-off at 3429bf0: M2Fil.h, one window at 24.874%; every other check passed
     - 5.85
   * - release 1.3, revision A, GDS with Metal2 strip fill, make signoff-reva (Release 1.3 build, Sign-off of revision A)
     - 3808aed; 46314f6
     - signoff
     - +0.168
     - 0
     - +0.054 (fast)
     - 0
     - M2Fil.a2: 21,072; then 303; every other check passed
     - 5.85
   * - revision B's ECO on release 1.3, five rounds, make revb-final revb-gds revb-views (Revision B ECO, On release 1.3)
     - 3429bf0 (ECO), GDS of 28acc59
     - final
     - +0.168
     - 0
     - +0.054 (fast)
     - 0 (changed nets alone)
     - route clean in round 5; sign-off not run
     - 5.85
   * - release 1.3, revision A, fill of 28acc59, make signoff-reva (Release 1.3 build, Sign-off of revision A)
     - 632f94d
     - signoff
     - +0.168
     - 0
     - +0.054 (fast)
     - 0
     - 0; SIGNOFF PASS, 29 passed
     - 5.85
   * - release 1.3, revision B, make signoff-revb (Revision B ECO, On release 1.3)
     - 0472d68
     - signoff
     - +0.168
     - 0
     - +0.054 (fast)
     - 0
     - 0; SIGNOFF PASS, 30 passed; frozen 11 of 11
     - 5.85
   * - release 1.4, revision A, ECO with buf_4 and stepwise sizing on release 1.3's routes, make final (Release 1.4 build)
     - 7828e64
     - final
     - +0.146
     - 0
     - +0.056 (fast)
     - 0
     - ECO route clean; utilization 53.872%
     - 5.85
   * - release 1.4, revision A, make signoff-reva (Release 1.4 build)
     - 7828e64
     - signoff
     - +0.146
     - 0
     - +0.056 (fast)
     - 0
     - 0; SIGNOFF PASS, 29 passed; every own check passed
     - 5.85
   * - release 1.4, revision B, ECO in four rounds and make signoff-revb (Revision B ECO, On release 1.4)
     - 7828e64
     - signoff
     - +0.144
     - 0
     - +0.056 (fast)
     - 0 (changed nets alone)
     - 0; SIGNOFF PASS, 30 passed; frozen 11 of 11; every own check passed
     - 5.85
   * - release 1.5, revision A, from an empty build/ with macro diodes, make signoff-reva (Release 1.5 build)
     - f7446a0
     - signoff
     - +0.156
     - 0
     - +0.049 (fast)
     - 0
     - 0; SIGNOFF PASS, 29 passed; own checks: utilization 54.030% and macro-diodes (8 pins) fail; stricter antenna deck passes
     - 5.85
   * - release 1.5, revision B, ECO in two rounds and signoff run --record (Release 1.5 build)
     - f7446a0
     - signoff
     - +0.154
     - 0
     - +0.049 (fast)
     - 0 (changed nets alone)
     - 0; SIGNOFF PASS, 30 passed; frozen 11 of 11; own checks: utilization and macro-diodes fail
     - 5.85
   * - release 1.6, revision A, ECO and later stages of e138e8e on release 1.5's routes, make gds views (Release 1.6 build)
     - e138e8e
     - final
     - +0.159
     - 0
     - +0.050 (fast)
     - 0
     - ECO route clean, 0 antenna nets after its rounds; utilization 53.932%
     - 5.85
   * - release 1.6, revision A, signoff run --record and own checks (Release 1.6 build)
     - e138e8e
     - signoff
     - +0.159
     - 0
     - +0.050 (fast)
     - 0
     - 0; SIGNOFF PASS, 29 passed; every own check passed; stricter antenna deck 2 gates at 200.1
     - 5.85
   * - release 1.6, revision B, ECO in two rounds and signoff run --record (Release 1.6 build)
     - e138e8e
     - signoff
     - +0.156
     - 0
     - +0.050 (fast)
     - 0 (changed nets alone)
     - 0; SIGNOFF PASS, 30 passed; frozen 11 of 11; every own check passed
     - 5.85
