Runs
====

Each row is one flow run that decided something. Slack is setup slack at the slow corner in
``func`` mode with 5% OCV and 27 ps uncertainty, with ideal clocks and placement parasitics
until the clock tree exists, and from the sign-off command's extraction once routed. Hold, overflow and DRC are not measured before routing. The record
of each run gives its paths, diagnosis and the fix that followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - R1
     - engine
     - 3a76f0d
     - synthesis
     - estimate only
     -
     -
     -
     -
     - 43,700 cells at MATCHERS = 24 (49,264 at 32, 63,070 at 48)
     - `trial synthesis <trial_synthesis.rst>`_
   * - R2
     - engine
     - 5eae941
     - detailed placement
     - -18.7
     - -233.6
     - not run
     - 0.8% of the die over capacity at a trial global route
     - not run
     - 163.08 um square, 43.7% utilization, 47,702 cells
     - `engine placement <engine_placement.rst>`_
   * - R3
     - cluster
     - 5eae941
     - placement with timing repair
     - -22.6
     - -217.9
     - not run
     - not run
     - not run
     - 687.96 x 343.98 um, 16,836 cells
     - `cluster placement <cluster_placement.rst>`_
   * - R4
     - cluster
     - e3c6913
     - testbench and mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - `testbench and mutants <testbench.rst>`_
   * - R5
     - engine
     - 130de6a
     - detailed placement
     - +14.5
     - 0
     - not run
     - not run
     - not run
     - 164.16 um square, 43.9% utilization, 48,992 cells
     - `engine placement <engine_placement.rst>`_
   * - R6
     - cluster
     - 130de6a
     - placement with timing repair
     - +6.7
     - 0
     - not run
     - not run
     - not run
     - 691.632 x 345.870 um, 15,995 cells
     - `cluster placement <cluster_placement.rst>`_
   * - R7
     - both
     - f7361a9
     - line and branch coverage of the testbench
     - -
     - -
     - -
     - -
     - -
     - -
     - `testbench and mutants <testbench.rst>`_
   * - R8
     - engine
     - 914a606
     - GDS
     - +31.8
     - 0
     - +13.0 ps at FF, 2,395 hold buffers
     - none
     - 0 from the router
     - 164.16 um square, 44.9% utilization, 51,221 cells
     - `engine layout <engine_route.rst>`_
   * - R9
     - engine
     - 914a606
     - whole sign-off run, 26 checks passed, 3 failed
     - +31.8
     - 0
     - +13.0 ps at FF
     - none
     - none judged, LVS clean
     - as R8
     - `engine layout <engine_route.rst>`_
   * - R10
     - cluster
     - 4cc0c0d (scripts), f93f238 (benches)
     - whole sign-off run of the first routed cluster
     - see record
     - see record
     - see record
     - none
     - LVS stopped at the engine cell
     - 691.632 x 345.870 um, 17,789 own cells
     - `cluster layout <cluster_route.rst>`_
   * - R11
     - engine
     - 044566c (RTL 88daa07)
     - GDS, from a clean build folder
     - +32.1
     - 0
     - +9.9 ps at FF
     - none
     - 0 from the router
     - 164.16 um square, 45.4% utilization, 52,958 cells
     - `engine layout <engine_route.rst>`_
   * - R12
     - cluster
     - ef9e5a2
     - GDS, 12 M7 bands, engine GDS merged with its cells left to the libraries
     - see R15
     - see R15
     - see R15
     - none
     - not run
     - 691.632 x 345.870 um
     - `cluster layout <cluster_route.rst>`_
   * - R13
     - cluster
     - 145bfcd
     - GDS, 16 M7 bands, strap pairs every 5.376 um
     - see R16
     - see R16
     - see R16
     - none
     - see R18
     - 691.632 x 345.870 um, 7.9% of the south half, SLVT 8.0%
     - `cluster layout <cluster_route.rst>`_
   * - R14
     - engine
     - 1eb79d4 (layout R11)
     - whole sign-off run with --record, every check passed but three stale pending rows
     - +32.1
     - 0
     - +9.9 ps at FF
     - none
     - none judged, LVS clean
     - as R11
     - `engine layout <engine_route.rst>`_
   * - R15
     - cluster
     - ef9e5a2 (layout R12)
     - sign-off power, IR drop and LVS only
     - -
     - -
     - -
     - -
     - LVS clean
     - as R12
     - `cluster layout <cluster_route.rst>`_
   * - R16
     - cluster
     - 145bfcd (layout R13)
     - sign-off power, IR drop, slack and electrical only
     - see record
     - 0
     - see record
     - -
     - -
     - as R13
     - `cluster layout <cluster_route.rst>`_
   * - R17
     - engine
     - 145bfcd (layout R11)
     - whole sign-off run, SIGNOFF PASS
     - +32.1
     - 0
     - +9.9 ps at FF
     - none
     - none judged, LVS clean
     - as R11
     - `engine layout <engine_route.rst>`_
   * - R18
     - cluster
     - d66b94d (layout R13)
     - whole sign-off run with --record; 24 checks passed and none failed when this landed, IR drop, routing, DRC and the record still running
     - +27.3
     - 0
     - +9.0 ps at FF
     - none
     - LVS clean; DRC not reported
     - as R13
     - `cluster layout <cluster_route.rst>`_
   * - R19
     - engine ECO
     - 59bc294
     - ECO on the routed engine, GDS
     - +16.4 (router's timer)
     - 0
     - +10.3 ps (router's timer)
     - none
     - 0 from the router
     - 214 cells added, 32 removed, 45.4% utilization
     - `functional ECO <eco.rst>`_
   * - R20
     - engine ECO
     - 59bc294
     - sign-off: frozen, equivalence, slack, electrical
     - +28.3
     - 0
     - +9.4 ps at FF
     - -
     - not run
     - as R19
     - `functional ECO <eco.rst>`_
   * - R21
     - cluster ECO
     - 59bc294
     - ECO engine's views and GDS merged into the base cluster layout
     - -
     - -
     - -
     - -
     - -
     - as R13
     - `functional ECO <eco.rst>`_
   * - R22
     - cluster ECO
     - 1b0e710
     - sign-off: frozen and targets
     - -
     - -
     - -
     - -
     - -
     - no cluster cell changed
     - `functional ECO <eco.rst>`_
   * - R23
     - engine ECO
     - 6c5e17a
     - sign-off: testbench and coverage of the ECO revision
     - -
     - -
     - -
     - -
     - -
     - lines 99.8%, branches 99.3%
     - `functional ECO <eco.rst>`_
   * - R25
     - engine ECO
     - 6c5e17a
     - sign-off: gate-level simulation and mutants of the ECO revision
     - -
     - -
     - -
     - -
     - -
     - mutants 27 of 30, 19 of 20
     - `functional ECO <eco.rst>`_
   * - R24
     - cluster
     - 04f2d9e (layout R13)
     - whole sign-off run with --record, SIGNOFF PASS (29 checks)
     - +27.3
     - 0
     - +9.0 ps at FF
     - none
     - 0 judged in 490 of 2,450 windows, LVS clean
     - as R13
     - `cluster layout <cluster_route.rst>`_
   * - R26
     - cluster ECO
     - 0b8d831
     - sign-off: slack and electrical on the ECO engine's views
     - +27.3
     - 0
     - +9.0 ps at FF
     - -
     - -
     - as R13
     - `functional ECO <eco.rst>`_
   * - R27
     - engine ECO
     - aa5e34a
     - ECO script run again with the master in its net signature, routed and extracted
     - +16.4 (router's timer)
     - 0
     - +10.3 ps (router's timer)
     - none
     - 0 from the router
     - as R19: same cells and places, 495 nets routed again
     - `functional ECO <eco.rst>`_
   * - R28
     - engine ECO
     - aa5e34a (layout R27)
     - whole sign-off run with --record, SIGNOFF PASS (29 checks)
     - +28.3
     - 0
     - +9.4 ps at FF
     - none
     - 0 judged in 58 of 289 windows, LVS clean
     - 214 added, 7 moved, 30 resized, 32 removed
     - `functional ECO <eco.rst>`_
   * - R29
     - engine, engine ECO
     - d9d61b6
     - rebuilt from empty in a new checkout, to GDS
     - -
     - -
     - -
     - -
     - -
     - DEFs identical to those of R17 and R28
     - `functional ECO <eco.rst>`_
   * - R30
     - engine
     - d9d61b6 (layout R11)
     - whole sign-off run with --record under the outline goal, SIGNOFF PASS (28 checks)
     - +32.1
     - 0
     - +9.9 ps at FF
     - none
     - 0 judged, LVS clean
     - 26,949 um2 die (goal at most 26,949)
     - `engine layout <engine_route.rst>`_
   * - R31
     - cluster ECO
     - ad35b2f
     - whole sign-off run on 12 cores, mutants 25 of 30 under the bar of 26; stopped at 1 h 42 min
       once new cases were ready
     - -
     - -
     - -
     - -
     - 349 of 490 windows run
     - as R13
     - `functional ECO <eco.rst>`_
   * - R32
     - engine ECO (trial)
     - a8c3a7e with the patches of eco/
     - detailed placement of the ECO RTL from synthesis, 4 threads
     - -40.7
     - -900.3
     - not run
     - not run
     - not run
     - 164.16 um square, 44.0% utilization, 45,080 synthesized cells
     - `tracker loop <tracker_loop.rst>`_
   * - R33
     - engine ECO (trial)
     - a8c3a7e with the patches of eco/ and the fired bit inside the state update
     - detailed placement from synthesis, 4 threads
     - -48.5
     - -1,529.2
     - not run
     - not run
     - not run
     - 164.16 um square, 44.0% utilization, 45,105 synthesized cells
     - `tracker loop <tracker_loop.rst>`_
   * - R34
     - cluster ECO
     - 0b26cb2 (layout R13)
     - whole sign-off run with --record on 14 cores, SIGNOFF PASS (30 checks), 188 min
     - +27.3
     - 0
     - +9.0 ps at FF
     - none
     - 0 judged in 490 of 2,450 windows, LVS clean
     - as R13, no cell changed
     - `functional ECO <eco.rst>`_
   * - R35
     - both levels, both revisions
     - df65f32, empty build folder in a new checkout
     - ``make signoff``: every layout to GDS, 8 threads, 19.9 min
     - -
     - -
     - -
     - none
     - -
     - DEFs and netlists equal to those of R29 and R27
     - `release sign-off <release.rst>`_
   * - R36
     - engine
     - df65f32 (layout R35)
     - ``make signoff``: whole sign-off run with --record on 7 cores, SIGNOFF PASS (28 checks), 48.7 min
     - +32.1
     - 0
     - +9.9 ps at FF
     - none
     - 0 judged in 58 of 289 windows, LVS clean
     - 164.16 um square, 45.4% utilization, 52,958 cells
     - `release sign-off <release.rst>`_
   * - R37
     - engine ECO
     - df65f32 (layout R35)
     - ``make signoff``: whole sign-off run with --record on 7 cores beside R36, SIGNOFF PASS (29 checks), 48.8 min
     - +28.3
     - 0
     - +9.4 ps at FF
     - none
     - 0 judged in 58 of 289 windows, LVS clean
     - 214 added, 7 moved, 30 resized
     - `release sign-off <release.rst>`_
   * - R38
     - cluster
     - df65f32 (layout R35)
     - ``make signoff``: whole sign-off run with --record on 14 cores, SIGNOFF PASS (29 checks), 207.2 min
     - +27.3
     - 0
     - +9.0 ps at FF
     - none
     - 0 judged in 490 of 2,450 windows, LVS clean
     - 691.632 x 345.870 um, 18,423 cells
     - `release sign-off <release.rst>`_
   * - R39
     - cluster ECO
     - df65f32 (layout R35)
     - ``make signoff``: stopped a minute after its start; the machine was then replaced, and the
       ECO cluster ran as R45 in a second build folder
     - not run
     - not run
     - not run
     - not run
     - not run
     - as R38
     - `release sign-off <release.rst>`_
   * - R40
     - engine
     - 8f40e6e
     - whole sign-off run with --record on 7 cores, on the engine testbench as the design's bench;
       ended as the machine was replaced, report lost, verdict unknown; its figures equal R44's
     - unknown
     - unknown
     - unknown
     - unknown
     - unknown
     - unknown
     - `engine testbench <engine_bench.rst>`_
   * - R41
     - engine ECO
     - 8f40e6e
     - as R40, for the ECO revision; report lost, verdict unknown
     - unknown
     - unknown
     - unknown
     - unknown
     - unknown
     - unknown
     - `engine testbench <engine_bench.rst>`_
   * - R42
     - both levels, both revisions
     - df65f32, empty build folder in a new checkout on the replacement machine
     - ``make signoff-layouts``: every layout to GDS, 8 threads, 17.1 min
     - -
     - -
     - -
     - none
     - -
     - DEFs and netlists equal to those of R35
     - `release sign-off <release.rst>`_
   * - R43
     - engine ECO
     - df65f32 (layout R42)
     - make's rule for the ECO engine's verdict: whole sign-off run with --record on 7 cores, SIGNOFF
       PASS (29 checks), 36.8 min
     - +28.3
     - 0
     - +9.4 ps at FF
     - none
     - 0 judged in 58 of 289 windows, LVS clean
     - as R37
     - `release sign-off <release.rst>`_
   * - R44
     - engine
     - 8f40e6e (layout built in the same session, DEFs equal to R42's)
     - whole sign-off run with --record on 7 cores beside R43, SIGNOFF FAIL: gate-level simulation
       of the bench's ``lru`` run, which used the class table without loading it; 32.4 min
     - +32.1
     - 0
     - +9.9 ps at FF
     - none
     - 0 judged in 58 of 289 windows, LVS clean
     - as R36
     - `engine testbench <engine_bench.rst>`_
   * - R45
     - cluster ECO
     - df65f32 (layout R42)
     - make's rule for the ECO cluster's verdict: whole sign-off run with --record on 14 cores,
       SIGNOFF PASS (30 checks), 167.5 min
     - +27.3
     - 0
     - +9.0 ps at FF
     - none
     - 0 judged in 490 of 2,450 windows, LVS clean
     - as R38, frozen with no cell changed
     - `release sign-off <release.rst>`_
   * - R46
     - engine
     - 4a7fcde's testbench on the layout of R44
     - ``--only function,gatesim`` at -j 2 (with coverage and mutants): gate-level simulation 16 of
       16, mutants 27 of 30 and 19 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - `engine testbench <engine_bench.rst>`_
   * - R47
     - engine ECO
     - as R46
     - as R46, on ECO sources built again from the new bench (a first try read the old copy and
       failed as R44): gate-level simulation 16 of 16, mutants 27 of 30 and 19 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - `engine testbench <engine_bench.rst>`_
   * - R48
     - engine
     - 7d872fd (layout as R44)
     - make's rule for the engine's verdict: whole sign-off run with --record on 7 cores, SIGNOFF
       PASS (28 checks), 38.0 min; the engine testbench as the design's bench, gate-level 16 of 16
     - +32.1
     - 0
     - +9.9 ps at FF
     - none
     - 0 judged in 58 of 289 windows, LVS clean
     - as R36
     - `release sign-off <release.rst>`_
   * - R49
     - engine ECO
     - 7d872fd (layout as R44)
     - as R48, beside it, for the ECO revision: SIGNOFF PASS (29 checks), 39.1 min
     - +28.3
     - 0
     - +9.4 ps at FF
     - none
     - 0 judged in 58 of 289 windows, LVS clean
     - as R37
     - `release sign-off <release.rst>`_
   * - R50
     - engine
     - df65f32 (layout R42)
     - make's rule for the engine's verdict in the second release folder: whole sign-off run with
       --record on 7 cores, SIGNOFF PASS (28 checks), 32.3 min
     - +32.1
     - 0
     - +9.9 ps at FF
     - none
     - 0 judged in 58 of 289 windows, LVS clean
     - as R36
     - `release sign-off <release.rst>`_
   * - R51
     - engine
     - 19238f9
     - make engine-route to GDS on 8 threads, from the repaired RTL
     - +25.9 (router's timer)
     - 0
     - +12.5 ps (router's timer)
     - none
     - 0 at detailed route
     - die 165.24 um square, one grid step over the frozen outline (found by R56)
     - `RTL repairs <repair.rst>`_
   * - R52
     - cluster
     - uncommitted form of 19238f9
     - routed; victim checked in the cycle the answer arrives, engine selected before the compare
     - +0.6 after routed repair (-11.1 before)
     - 0
     - +13.3 ps
     - none
     - 0
     - -
     - `RTL repairs <repair.rst>`_
   * - R53
     - cluster
     - uncommitted form of 19238f9
     - routed; slot map read on every answer
     - -22.5 at ``ctx_cmd_slot``
     - -262.4 before routed repair
     - +13.9 ps
     - none
     - 0
     - -
     - `RTL repairs <repair.rst>`_
   * - R54
     - cluster
     - 19238f9
     - make cluster-route to GDS on 8 threads; conflicts compared per engine, command 1 set up on
       every answer
     - +24.5 (router's timer)
     - 0
     - +11.5 ps
     - none
     - 0
     - on the engine of R51, so 695.952 um wide
     - `RTL repairs <repair.rst>`_
   * - R55
     - engine ECO, cluster ECO
     - 19238f9
     - make eco: the ECO script on R51 (196 cells added, 32 removed, 18 resized), and the ECO
       cluster on R54 with its views
     - +25.9 (router's timer; -20.7 before repair)
     - 0
     - +12.5 ps
     - none
     - 0
     - as R51 and R54
     - `RTL repairs <repair.rst>`_
   * - R56
     - engine
     - 19238f9 (layout R51)
     - make's rule for the engine's verdict, whole sign-off run on 7 cores: SIGNOFF FAIL on one goal,
       die_area_um2 27,304 against 26,949; every other check passed (20.3 min, 16.99 GiB)
     - +21.2
     - 0
     - +13.1 ps at FF
     - none
     - 0 judged in 58 of 289 windows, LVS clean
     - 27,304 um2 die
     - `RTL repairs <repair.rst>`_
   * - R57
     - engine ECO
     - 19238f9 (layout R55)
     - as R56, beside it: the frozen check failed on exceptions that named cells of the release
       1.0 layout; stopped after 12 minutes. A second run with the exceptions of a523e29 passed
       frozen, slack and LVS and was stopped when R56 showed the outline fault
     - slack check passed
     - 0
     - -
     - -
     - LVS clean
     - -
     - `RTL repairs <repair.rst>`_
   * - R58
     - engine, cluster, both revisions
     - 6bae0e9
     - make signoff-layouts on 8 threads: engine held to the frozen 164.16 um outline, cluster
       691.632 um; the ECO took back 23 of its 41 resizes
     - engine +17.0, cluster +22.0, ECO engine +17.6 (router's timer)
     - 0
     - +14.6, +11.1, +13.0 ps (router's timer)
     - none
     - 0 at detailed route
     - engine 45.6% of its core routed
     - `RTL repairs <repair.rst>`_
   * - R59
     - engine
     - 6bae0e9 (layout R58)
     - make signoff, one whole run at a time: SIGNOFF PASS (28 checks), 19.1 min on 7 cores, peak
       16.96 GiB; gate-level 24 of 24, mutants 27 of 30 and 19 of 20
     - +18.7
     - 0
     - +13.4 ps at FF
     - none
     - 0 judged in 58 of 289 windows, LVS clean
     - 53,278 cells placed, 45.6% of the core
     - `RTL repairs <repair.rst>`_
   * - R60
     - engine ECO
     - 6bae0e9 (layout R58)
     - as R59, after it: SIGNOFF FAIL on electrical alone, slew 0.3348 ns at
       ``u_rule_tracker.fired[0]/SI`` from ``hold7640`` (bar 0.32 ns at SS), a slew repair that the
       ECO script's take-back had undone; 19.6 min, peak 21.37 GiB
     - +22.5
     - 0
     - +12.3 ps at FF
     - none
     - 0, LVS clean
     - 207 added, 18 resized, 7 moved (goals passed)
     - `RTL repairs <repair.rst>`_
   * - R61
     - cluster
     - 6bae0e9 (layout R58, engine R59)
     - make signoff, alone, on 14 cores: SIGNOFF PASS (29 checks), 107.5 min, peak 28.49 GiB;
       gate-level 24 of 24, mutants 27 of 30 and 17 of 20, latency 12 cycles
     - +21.2
     - 0
     - +9.0 ps at FF
     - none
     - 0 judged in 490 of 2,450 windows, LVS clean
     - 19,115 cells of its own routed, 181.35 mW with its engines
     - `RTL repairs <repair.rst>`_
   * - R62
     - engine ECO
     - 13bb408 (ECO layout from the script of d314120, on R58)
     - make's rule for its verdict, alone, on 7 cores: SIGNOFF PASS (29 checks), 23.4 min, peak
       21.45 GiB; gate-level 24 of 24, mutants 28 of 30 and 19 of 20
     - +22.5
     - 0
     - +12.2 ps at FF
     - none
     - 0 judged in 58 of 289 windows, LVS clean
     - 207 added, 20 resized, 7 moved, 32 removed
     - `RTL repairs <repair.rst>`_
   * - R63
     - cluster ECO
     - 5c0dd86 (layouts of R58 and the ECO of d314120, engine R62)
     - make's rule for its verdict, alone, on 14 cores: SIGNOFF PASS (30 checks), 109.0 min, peak
       33.21 GiB; mutants 28 of 30 and 17 of 20
     - +21.2
     - 0
     - +9.0 ps at FF
     - none
     - 0 judged in 490 of 2,450 windows, LVS clean
     - 181.37 mW with its engines
     - `RTL repairs <repair.rst>`_
   * - R64
     - engine, cluster, both revisions
     - 7d8ace6
     - make signoff-layouts on 8 threads in an empty build folder
     - engine +17.0, cluster +22.0, ECO engine +17.6 (router's timer)
     - 0
     - as R58
     - none
     - 0 at detailed route
     - as R58
     - `RTL repairs <repair.rst>`_
   * - R65
     - engine
     - 7d8ace6 (layout R64)
     - make SIGNOFF_RELEASE=1, release bars: SIGNOFF PASS (29 checks, record 18 of 18), 27.8 min on
       7 cores, peak 17.24 GiB; mutants 27 of 30 and 19 of 20
     - +18.7
     - 0
     - +13.4 ps at FF
     - none
     - 0 judged in 58 of 289 windows, LVS clean
     - 53,278 cells placed, 36.57 mW
     - `RTL repairs <repair.rst>`_
   * - R66
     - cluster
     - 7d8ace6 (layout R64, engine R65)
     - make SIGNOFF_RELEASE=1, release bars: SIGNOFF PASS (30 checks, record 19 of 19), 102.9 min
       on 14 cores, peak 28.44 GiB; mutants 27 of 30 and 17 of 20
     - +21.2
     - 0
     - +9.0 ps at FF
     - none
     - 0, LVS clean
     - 19,115 cells of its own, 181.35 mW with its engines
     - `RTL repairs <repair.rst>`_
   * - R67
     - engine, cluster, both revisions
     - 0ccc5eb
     - make signoff SIGNOFF_RELEASE=1, layouts on 8 threads in an empty build folder, 9.0 min, peak
       3.36 GiB
     - engine +17.0, cluster +22.0, ECO engine +17.6 (router's timer)
     - 0
     - as R58
     - none
     - 0 at detailed route
     - as R58
     - `RTL repairs <repair.rst>`_
   * - R68
     - engine
     - b30b544 (layout R67)
     - make SIGNOFF_RELEASE=1, release bars: SIGNOFF PASS (29 checks, record 18 of 18), 21.2 min on
       7 cores, peak 16.21 GiB, CI beside it; mutants 30 of 30 and 19 of 20
     - +18.7
     - 0
     - +13.4 ps at FF
     - none
     - 0 judged in 58 of 289 windows, LVS clean
     - 53,278 cells placed, 36.57 mW
     - `RTL repairs <repair.rst>`_
   * - R69
     - engine ECO
     - b30b544 (layout R67)
     - make SIGNOFF_RELEASE=1, release bars: SIGNOFF PASS (30 checks, record 18 of 18), 19.0 min on
       7 cores, peak 24.45 GiB; 207 added, 32 removed, 20 resized, 7 moved; mutants 30 of 30 and
       19 of 20
     - +22.5
     - 0
     - +12.2 ps at FF
     - none
     - 0 judged in 58 of 289 windows, LVS clean
     - 53,453 cells placed, 36.58 mW
     - `RTL repairs <repair.rst>`_

   * - R70
     - cluster
     - b30b544 (layout R67, engine R68)
     - make SIGNOFF_RELEASE=1, release bars: SIGNOFF PASS (30 checks, record 19 of 19), 100.1 min
       on 14 cores, peak 28.49 GiB; mutants 27 of 30 and 17 of 20
     - +21.2
     - 0
     - +9.0 ps at FF
     - none
     - 0 judged in 490 of 2,450 windows, LVS clean
     - 19,115 cells of its own, 181.35 mW with its engines
     - `RTL repairs <repair.rst>`_
   * - R71
     - cluster ECO
     - b30b544 (layout R67, engine R69)
     - make SIGNOFF_RELEASE=1, release bars: SIGNOFF PASS (31 checks, record 19 of 19), 99.0 min
       on 14 cores, peak 28.14 GiB; mutants 28 of 30 and 17 of 20
     - +21.2
     - 0
     - +9.0 ps at FF
     - none
     - 0 judged in 490 of 2,450 windows, LVS clean
     - 19,115 cells of its own, 181.37 mW with its engines
     - `RTL repairs <repair.rst>`_
