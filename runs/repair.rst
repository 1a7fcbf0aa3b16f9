RTL repairs after release 1.0
=============================

Commit 19238f9 repairs five faults in units that both revisions share, in the ring node,
``engine_registers``, ``slot_lru``, ``context_store`` and ``swap_control``. Each has a test that
failed on the RTL of release 1.0 and passes now. Every layout of both revisions was then built
again from the new RTL, and each level signed off again.

Faults and tests
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 30 22 22

   * - Fault
     - Test
     - Before (release 1.0 RTL)
     - After (19238f9)
   * - An error reply for a command that meets a core reset carried the data word of the node's
       last command. Through node 7 the later engines wrote that word as their own.
     - engine ``ring_resets`` (48 placements of a core reset against a class table write) and a
       data-word check in engine ``resets``; cluster ``resets``, tracker writes through node 7
       with the reset swept over 168 placements
     - engine: 11 of 48 fail (``answered with error and data word 11110003, expected the word
       sent, 22220003``); cluster: 61 of 168 fail, engines 1 to 3 read the older word
     - pass
   * - A core reset dropped the acknowledge and rewrote ``core_reply_error`` while the ring side
       could still act on the acknowledge.
     - engine ``reply_hold`` (a core reset 2 to 6.2 ns after the acknowledge), and its assertion
       on the node's reply flops, built with ``ENGINE_PROBES`` by ``make checks``
     - the reply check fails at 4.8 ns; the assertion fires (``ring node reply not held``), also
       through the ``reply_hold`` check's file list with the old ring node
     - pass (``checks/reply_hold``)
   * - A tracker write between E2 and E3 gave one lane group the old A and B with the new limit.
     - engine ``tracker_writes``: 24 writes of a limit with matchers that never match, against
       back-to-back traffic
     - rule 5 fires in 14 of 24 writes
     - no hit
   * - Command 0 was answered at edge X+3, and at X+5 with a beat for the named slot on X+1.
     - engine ``victim_answer``: the answer's edge and slot with no beat, a beat on X-1, X and X+1,
       and a command 1 on X-1
     - X+3, X+3, X+4, X+5, X+3
     - X+2, X+2, X+3, X+4, X+2, never naming the held slot
   * - A miss held the payload stream 22 cycles and each refusal added 6.
     - cluster ``latency``: the hit of byte 1 of a missing one-beat packet, with 0, 1 and 2
       refusals, and 80 one-beat packets that all miss
     - hits at edges 30, 36 and 42; 22.0 cycles a packet
     - edges 26, 30 and 34; 18.0 cycles a packet (71 packets in 1,278 cycles)

The runs were made in the simulator through ``signoff run --only design,bench`` on both revisions
of both levels (all runs pass at 19238f9), and on the old RTL in a separate checkout.

The victim answer needed one departure from the port rule of the Interface. An answer registered
on edge X+1 can't see a beat that the input flop takes on the same edge, so ``in_valid`` and
``in_slot`` also feed the answer's check and the ``pinned`` register. The engine met timing with
it (R51), and the Interface names the two ports as exceptions. A beat for the named slot on X or
X+1 delays the answer by one or two cycles, which the Specification's Decisions now state.

Layouts
-------

R51, R54 and R55 were built by make from the content of commit 19238f9, R52 and R53 from earlier
forms of ``swap_control``, all on 8 threads. The engine's repair after the tree started from
paths in ``slot_lru``, from the group registers through the last tree step to
``ctx_victim_valid`` (-96.7 ps), and the cluster's worst paths ran from the engines'
``ctx_victim_slot`` outputs through ``swap_control``'s victim check.

.. list-table:: Slack on the router's timer after routed repair, worst over both corners
   :header-rows: 1

   * - Run
     - Layout
     - Setup (ps)
     - Hold (ps)
     - Note
   * - R51
     - engine, 19238f9 RTL
     - +25.9
     - +12.5
     - -96.7 before repair after the tree, on ``u_slot_lru.ctx_victim_valid``
   * - R52
     - cluster, first form of the check (uncommitted)
     - +0.6
     - +13.3
     - -11.1 before routed repair, from ``u_engine3/ctx_victim_slot`` through the 4:1 engine
       select, the conflict compare and ``take`` to the slot map's ``ce_in``
   * - R53
     - cluster, slot map read on every answer (uncommitted)
     - -22.5
     - +13.9
     - the same path now ends at ``ctx_cmd_slot``, whose load depended on the refusal
   * - R54
     - cluster, 19238f9 RTL
     - +24.5
     - +11.5
     - conflicts compared per engine before the select, command 1 set up on every answer
   * - R55
     - ECO engine and ECO cluster, 19238f9
     - +25.9
     - +12.5
     - the ECO script added 196 cells and removed 32, resized 18 in place; -20.7 before repair

   * - R58
     - all four, 6bae0e9
     - engine +17.0, cluster +22.0, ECO engine +17.6
     - +14.6, +11.1, +13.0
     - engine held to its frozen outline; the ECO took back 23 of its 41 resizes

The path of R52, with the engine's clock-to-output and the wire across the cluster::

  u_engine3/ctx_victim_slot[0] (dpi_engine)       710.1
  rebuffer12982/Y (INVx11_ASAP7_75t_SL)           818.1
  _12207_/Y (AO221x2_ASAP7_75t_SL)                932.7   engine select
  _12295_/Y (OR5x1_ASAP7_75t_SL)                 1124.8   conflict
  u_swap_control.u_slot_map.u_macro/ce_in        1288.8   required 1289.4, slack +0.6

Outline
-------

The first whole run of the base engine on these layouts (R56) failed one goal::

  FAIL  goals        1 of 2 items passed, 0 s
          fail die_area_um2: 27304 (at most 26949)

``flow/dpi_engine/floorplan.py`` derived the outline from the synthesized netlist, and the repaired
RTL's 45,992 cells (45,013 before) took the core side one grid step up, from 162.00 to 163.08 um, so
R51 was 165.24 um square and R54 695.952 um wide. The outline was frozen with the RTL, so the script
now holds every netlist to the frozen side and reports the side that its estimate would give::

  core side at 48%             163.080 um
  core side, frozen             162.000 um
  die side                      164.160 um
  utilization at routing           48.3 %

The estimate adds 15% of growth to routing. The engine of R58 fills 45.6% of its core once routed
(check ``utilization_engine``), within the 48% of the specification, and the cluster is back at
691.632 by 345.870 um. R56 passed every other check, with setup +21.2 ps, hold +13.1 ps, 36.69 mW,
gate-level simulation 24 of 24 and the mutants' bars.

ECO resizes
-----------

The ECO engine's run R57 failed the frozen check, whose exceptions named the 16 removed hold muxes
and 7 shifted cells of the release-1.0 layout. ``scripts/eco_changes.py`` now lists the removed and
moved cells from the base and ECO DEFs, and the configuration takes its list. On the R58 base the
ECO's repair mended -15.3 ps on the tracker loop (``u_context_store.staging[15]`` to
``u_rule_tracker.e4_fire[49]``, through the lane-fire gate ``_83539_`` at 108.9 ps of slew) by
resizing 41 cells, one over the ECO's goal of 40::

  Iter | Removed | Resized | Inserted | ... | WNS     | TNS   | Viol
     0 |       0 |       0 |        0 | ... | -15.336 | -16.1 |    2
    1c |       0 |      39 |        0 | ... |   0.445 | -19.0 |    8
 final |       0 |      41 |        0 | ... |  10.568 |   0.0 |    0

Fourteen of them were down-sizes and sixteen changes of threshold voltage, many on side loads that
the worst path did not need. The script now takes back each resize whose cell keeps its place and
whose old master is no wider, where setup stays met and hold keeps repair's 5 ps margin: 23 were
taken back, leaving 18, with setup +6.0 ps on global-route parasitics and +17.6 ps once routed. The
ECO adds 207 cells, removes 32, resizes 18 and shifts 7.

Sign-off
--------

The runs of ``make signoff`` on the R58 layouts follow, one whole sign-off at a time
(``SIGNOFF_AT_ONCE=1``), with the checks of both revisions beside the cluster run.

The base engine, R59 at commit 6bae0e9 (19.1 min on 7 cores, peak 16.96 GiB)::

  PASS  slack        36 of 36 items passed, 320 s
  PASS  coverage     3 of 3 items passed, 500 s
  PASS  ir           2 of 2 items passed, 995 s
  PASS  gatesim      24 of 24 items passed, 1012 s
  PASS  drc          3 of 3 items passed, 1024 s
  PASS  mutants      2 of 2 items passed, 1140 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS dpi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R36)
     - Repaired (R59)
   * - setup, SS
     - +32.1 ps
     - +18.7 ps
   * - hold, FF / TT / SS
     - +9.9 / +16.5 / +28.6 ps
     - +13.4 / +22.8 / +34.9 ps
   * - scan shift setup, SS
     - +74.4 ps
     - +68.2 ps
   * - synthesized cells, registers
     - 45,013, 6,535
     - 45,939 logic cells of 45,992, 6,545 registers
   * - placed and routed cells
     - 52,958
     - 53,278
   * - utilization of the core
     - 45.4%
     - 45.6%
   * - power, TT, workload
     - 36.2 mW
     - 36.57 mW
   * - IR drop VDD, VSS
     - 0.49%, 0.51%
     - 0.43%, 0.48%
   * - port register skew
     - 9.0 ps
     - 15.7 ps
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.8%, 99.3%
     - 99.7%, 98.1%

The survivors are those of release 1.0 in kind: two stuck-at faults in the pin comparison that
loads ``u_slot_lru.pinned``, one in a rank comparison of the victim search, and ``u_ring.armed``
stuck at 1. The uncovered lines and branches are the evict's wait step and the swap sequence's
default state in ``context_store`` (lines 112, 113 and 118), which the engine's bench does not
reach now that the evict starts at once when no flow change is in flight.

The base cluster, R61 at commit 6bae0e9, on the engine's report of R59 (107.5 min on 14 cores,
peak 28.49 GiB, with C7 beside it)::

  PASS  gatesim      24 of 24 items passed, 269 s
  PASS  mutants      2 of 2 items passed, 658 s
  PASS  slack        36 of 36 items passed, 2684 s
  PASS  ir           2 of 2 items passed, 5795 s
  PASS  routing      6 of 6 items passed, 6434 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS dpi_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R38)
     - Repaired (R61)
   * - setup, SS, engines timed by their views
     - +27.3 ps
     - +21.2 ps
   * - hold, FF / TT / SS
     - +9.0 / +19.1 / +37.1 ps
     - +9.0 / +21.1 / +40.5 ps
   * - scan shift setup, SS
     - +297.9 ps
     - +278.8 ps
   * - cells of its own, routed
     - 18,423
     - 19,115 (9,121 logic cells synthesized, 2,305 registers)
   * - power, TT, workload, with the four engines
     - 179.8 mW
     - 181.35 mW
   * - IR drop VDD, VSS
     - 1.13%, 1.11%
     - 1.15%, 1.13%
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - coverage, lines and branches
     - 99.7%, 99.3%
     - 99.7%, 99.3%
   * - latency, engine duty
     - 12 cycles, 100%
     - 12 cycles, 100%

Its survivors are a spare bit's restore mux in an engine's context store, bit 3 of a recent-beat
slot in ``dispatch`` stuck at 1, an inverted clock at one hit-queue clock gate, an end-of-packet
flag stuck at 1 in two engines' ingress, and a hit queue's send stuck at 1, none proved
equivalent.

The ECO engine, R62 at commit 13bb408 on the layout of the mended ECO script (d314120; 23.4 min on
7 cores, peak 21.45 GiB)::

  PASS  electrical   13 of 13 items passed
  PASS  frozen       7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed, 1388 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS dpi_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its setup slack is +22.5 ps at SS and its hold +12.2 ps at FF, 36.58 mW, IR drop 0.43% and 0.48%,
45.6% of the core, 28 of 30 and 19 of 20 mutants (the survivors of R59 but the rank comparison),
99.7% of lines and 98.1% of branches.

The ECO cluster, R63 at commit 5c0dd86 on the ECO engine's report of R62 (109.0 min on 14 cores,
peak 33.21 GiB)::

  PASS  ir           2 of 2 items passed, 5685 s
  PASS  routing      6 of 6 items passed, 6526 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS dpi_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +21.2 ps, hold +9.0 ps, 181.37 mW, IR drop 1.15% and 1.13%, 28 of 30 and 17 of 20 mutants,
99.7% of lines and 99.3% of branches. All four levels of the repaired design have now passed in
one build folder, and ``make handoff`` wrote the hand-off set's manifest there (58 files of 4
levels). No release was declared in this session: the release bars (``signoff run --release``)
were not applied.


Release bars
------------

At commit 7d8ace6, which holds the same RTL, constraints and scripts as the runs above, the
layouts were built again in an empty build folder (R64), every worst slack of the router's timer
equal to R58's (engine +17.0 ps, cluster +22.0 ps, ECO engine +17.6 ps). ``make signoff
SIGNOFF_RELEASE=1`` then ran the base engine (R65) and the base cluster (R66) whole at the sign-off
command's release bars (``signoff run --release``), which compare every main figure with
``runs/signoff.csv`` instead of writing it. Both reports record ``release: true``::

  PASS  mutants      2 of 2 items passed, 1660 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dpi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dpi_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The engine took 27.8 min on 7 cores (peak 17.24 GiB), with the clean-clone CI run of 7d8ace6
beside it (8 passed). The cluster took 102.9 min on 14 cores (peak 28.44 GiB). Their figures
equal R59's and R61's: engine setup +18.7 ps, hold +13.4 ps at FF, 36.57 mW, IR drop 0.48%,
27 of 30 and 19 of 20 mutants, 99.7% of lines and 98.1% of branches; cluster setup +21.2 ps, hold
+9.0 ps at FF, 181.35 mW, IR drop 1.15%, 27 of 30 and 17 of 20 mutants. The project's checks of
both revisions ran beside the engine's run (C9) and give the figures of C7 and C8.

The ECO engine and the ECO cluster have not run at the release bars, so no release is declared.

The engine's survivors, traced in the mutated netlist of a separate mutant run at -j 2, are not
the holds that ``runs/engine_bench.rst`` (Survivors) names: mutant 2 takes the context save's
second stage out of slot 43's pin, mutant 24 takes a hit waiting in the hit queue's physical
entry 0 out of slot 60's pin, and mutant 30 drops the empty-slot preference from the last rank
comparison of group 0 (slots 0 to 7). A trial in the ``lru`` run that requires a closed slot in
each group of eight to be named before older used slots caught mutant 30 in a simulation of that
mutant alone ("closed slot 0: victim 5, expected 0"). Trials aimed at mutants 2 and 24 were
written but not simulated. None of these is in the bench yet, since a change to the engine's
bench makes every level's report stale.

Second release run
------------------

The build folder of R64 to R66 was gone at the start of the next session. At commit 0ccc5eb
``make signoff SIGNOFF_RELEASE=1`` built every layout again in an empty folder (R67, 9.0 min on 8
threads), every worst slack of the router's timer again equal to R58's. The engine's bench then
gained the trials for survivors 2, 24 and 30 (commit b30b544, ``runs/engine_bench.rst``,
Survivors), which changes no layout, and the run was started again at that commit on the layouts
of R67. Both engines passed at the release bars::

  PASS  mutants      2 of 2 items passed, 1261 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dpi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  frozen       7 of 7 items passed, 208 s
  PASS  mutants      2 of 2 items passed, 1129 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dpi_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base engine (R68) took 21.2 min on 7 cores (peak 16.21 GiB), with the clean-clone CI run of
b30b544 beside it (8 passed, 9 min), and the ECO engine (R69) 19.0 min (peak 24.45 GiB). Their
figures equal R59's and R62's but for the mutants: both catch 30 of 30 in the all draw and 19 of
20 in the control draw, where the ring node's ``armed`` stuck at 1 survives. The ECO engine adds
207 cells, removes 32, resizes 20 and moves 7, as in R62.

The base cluster (R70) then passed at the release bars in 100.1 min on 14 cores (peak
28.49 GiB), with its figures equal to R66's: setup +21.2 ps, hold +9.0 ps at FF, 181.35 mW, IR
drop 1.15% and 1.13%, 27 of 30 and 17 of 20 mutants, 99.7% of lines and 99.3% of branches::

  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dpi_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks of both revisions ran beside it (C10, ``runs/checks.rst``) and give C9's
figures.

The ECO cluster (R71) passed last, in 99.0 min on 14 cores (peak 28.14 GiB), with R63's figures:
setup +21.2 ps, hold +9.0 ps at FF, 181.37 mW, IR drop 1.15% and 1.13%, 28 of 30 and 17 of 20
mutants (survivors 11 and 12, and 91, 92 and 107)::

  PASS  frozen       4 of 4 items passed, 104 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dpi_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make signoff`` ended with ``signoff: every level signed off and every check passed``. Its own
table of times and memory, for the second start at b30b544 (the layouts were only checked there,
having been built in the first start)::

  level                  wall      peak  run
  layouts               0.5 m    0.9 GiB  started 2026-12-22 21:52:17, exit 0
  checks               11.8 m    2.8 GiB  started 2026-12-22 22:33:00, exit 0
  dpi_engine           21.2 m   16.2 GiB  started 2026-12-22 21:52:47, exit 0
  dpi_cluster         100.1 m   28.5 GiB  started 2026-12-22 22:33:02, exit 0
  dpi_engine_eco       19.0 m   24.4 GiB  started 2026-12-22 22:13:58, exit 0
  dpi_cluster_eco      99.0 m   28.1 GiB  started 2026-12-23 00:13:08, exit 0

With the 9.0 min of the layouts in the first start, the whole release run took about 4 hours 17
minutes. Release 1.1 is declared at b30b544. ``make handoff`` then wrote the hand-off set and its
manifest in the same build folder::

  handoff_manifest: 58 files of 4 levels, commit c442eeb, written to build/handoff/MANIFEST.json

Commit c442eeb adds only run records to b30b544, so every file that the four reports judged is
the same, and the manifest names each level's report with ``release: true``. Both hand-off LEFs of
the cluster leave the 16 M7 bands open (``dpi_cluster: 2222 shapes on M7, 16 bands, 0 shapes in
a band``).
