Release sign-off
================

Release 1.0 is commit df65f32. Its ``make signoff`` ran in two empty build folders, in new
checkouts of that commit, on two machines:

* In the first, it built every layout of both revisions (R35), signed off ``dpi_engine`` (R36),
  ``dpi_engine_eco`` (R37) and ``dpi_cluster`` (R38), and the project's checks of both revisions
  passed (C5). It was stopped before the ECO cluster's run R39, which could not end within the
  working session.
* The machine was then replaced, and the first build folder went with it. In the next session a
  second empty build folder built every layout again (R42), each routed DEF and netlist the same,
  byte for byte, as R35's. There the rules of ``make signoff``, called for the ECO cluster's
  verdict, ran the ECO engine again (R43), since a cluster's run reads its own engine's report,
  and then the ECO cluster (R45). The project's checks of both revisions passed again (C6),
  beside R45.

Every level of both revisions is thus signed off at df65f32 by a whole run of the sign-off command
on the same layouts. The two parts did not run in one build folder, and ``make handoff`` writes its
manifest only from the four passed reports of one folder, so the manifest of release 1.0 was not
written (Hand-off below).

.. list-table::
   :header-rows: 1

   * - Run
     - Part
     - Started (UTC, 2026-12-21)
     - Wall time
     - Peak memory
     - Verdict
   * - R35
     - layouts of both revisions to GDS
     - 04:23
     - 19.9 min
     - 3.5 GiB
     - built
   * - R36
     - ``dpi_engine``, whole, 7 cores
     - 04:43
     - 48.7 min
     - 17.3 GiB
     - SIGNOFF PASS, 28 checks
   * - R37
     - ``dpi_engine_eco``, whole, 7 cores, beside R36
     - 04:43
     - 48.8 min
     - 22.5 GiB
     - SIGNOFF PASS, 29 checks
   * - R38
     - ``dpi_cluster``, whole, 14 cores
     - 05:32
     - 207.2 min
     - 28.8 GiB
     - SIGNOFF PASS, 29 checks
   * - R39
     - ``dpi_cluster_eco``, whole, 14 cores
     - 08:59
     - stopped after 1 min
     - -
     - not run
   * - C5
     - the project's checks of both revisions
     - 09:01
     - 13.8 and 14.0 min
     - 2.8 GiB
     - all pass, the failing twins fail
   * - R42
     - layouts of both revisions to GDS, second build folder
     - 10:38
     - 17.1 min
     - 3.4 GiB
     - built, DEFs and netlists equal to R35's
   * - R43
     - ``dpi_engine_eco``, whole, 7 cores
     - 11:03
     - 36.8 min
     - 24.4 GiB
     - SIGNOFF PASS, 29 checks
   * - R45
     - ``dpi_cluster_eco``, whole, 14 cores
     - 11:40
     - 167.5 min
     - 30.6 GiB
     - SIGNOFF PASS, 30 checks
   * - R50
     - ``dpi_engine``, whole, 7 cores, second build folder
     - 15:37
     - 32.3 min
     - 16.6 GiB
     - SIGNOFF PASS, 28 checks
   * - C6
     - the project's checks of both revisions, beside R45
     - 11:46
     - 9.8 and 9.5 min
     - 2.8 GiB
     - all pass, the failing twins fail

Peak memory is the largest sum of the proportional set sizes of a run's processes
(``scripts/measure.py``).

Layouts (R35)
-------------

Synthesis, scan, floorplan, placement, clock tree, routing and the GDS merge of both levels, the
ECO on the routed engine and the cluster's ECO revision ran one flow step at a time on 8 threads
in 19.9 minutes. Every routed DEF and netlist is the same, byte for byte, as those that the earlier
runs were signed off on (R29 and R27), so the generated names in the ECO's frozen table hold on a
rebuild from committed files:

.. list-table::
   :header-rows: 1

   * - File
     - sha256, first 12 digits
   * - engine, base, ``6_final.def``
     - 691a813a5fff
   * - engine, ECO, ``6_final.def``
     - ebe681454e47
   * - cluster, both revisions, ``6_final.def``
     - 2234b0558bf1
   * - engine, base, ``6_final.v``
     - ec4910a08c2a
   * - cluster, base, ``6_final.v``
     - 590f4423d4fe

Engines (R36, R37)
------------------

The two engine runs went side by side on 7 cores each and ended within seconds of each other.
The cluster runs were held back by hand until both had ended (the run lock was taken from a shell
at 04:55 and released at 05:32), because the make rules of df65f32 let a cluster run start beside
the other engine's run, which the machine's memory does not hold. The rules now take the lock
shared for an engine run and alone for a cluster run (commit dc63f7f).

::

  PASS  slack        36 of 36 items passed, 1192 s
  PASS  lvs          7 of 7 items passed, 564 s
  PASS  drc          3 of 3 items passed, 2706 s
  PASS  mutants      2 of 2 items passed, 2905 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS dpi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  PASS  frozen       7 of 7 items passed, 430 s
  PASS  slack        36 of 36 items passed, 498 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS dpi_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (R36)
     - ECO (R37)
   * - setup at SS, ``func``
     - +32.1 ps
     - +28.3 ps
   * - hold at FF, TT and SS
     - +9.9, +16.5 and +28.6 ps
     - +9.4, +16.5 and +28.6 ps
   * - ``shift`` setup at SS, hold at FF
     - +74.4 ps, +9.9 ps
     - +74.4 ps, +9.4 ps
   * - clock latency, skew, skew at the port registers, slew
     - 256.2 ps, 36.3 ps, 9.0 ps, 39.9 ps
     - 256.5 ps, 36.2 ps, 8.9 ps, 40.2 ps
   * - IR drop, VDD and VSS
     - 0.49% and 0.51%
     - 0.49% and 0.51%
   * - power, TT, workload
     - 36.21 mW
     - 36.21 mW
   * - die, utilization, cells placed
     - 26,948.5 um2, 45.4%, 52,958
     - 26,948.5 um2, 45.4%, 53,140
   * - synthesized cells, registers
     - 45,055 (45,013 logic), 6,535
     - 45,074 (45,011 logic), 6,535
   * - wire length, router violations
     - 489,966 um, 0
     - 495,106 um, 0
   * - DRC
     - no marker outside the 11 rules that stock blocks break, in 58 of the die's 289 windows
     - the same
   * - coverage, lines and branches
     - 99.8% and 99.3%
     - 99.8% and 99.3%
   * - mutants, all and control
     - 27 of 30 and 19 of 20
     - 27 of 30 and 19 of 20
   * - ECO cells (goals)
     -
     - 214 added (at most 240), 7 moved (20), 30 resized (40), 32 removed; 563 nets routed again

The figures equal those of R30 and R28. The ECO engine's bench now runs the extended ECO cases.
The mutant survivors are those of the earlier runs: 1, 20 and 21 in the victim choice's pin
comparison and 94 in the ring node (``runs/engine_bench.rst``, Survivors).

Release bars
~~~~~~~~~~~~

The sign-off command also has release bars (``signoff run --release``), which ``make signoff``
does not apply. At those bars an extra bench no longer counts, and the report of each engine run
says what its own bench gives alone: "all: 66.7% by the design's own bench alone, which is what
binds at a release" and "control: 85.0% by the design's own bench alone". The engine's own bench
at df65f32 is the cluster's testbench, and alone it catches 20 of 30 (bar 26) and 17 of 20 (bar
14). Mutants 7, 11, 16, 19, 24, 27 and 28 are caught only by the engine-level testbench. A release
run of either engine at df65f32 would therefore fail its mutant check. It was not run. Coverage by
the own bench alone is 99.8% of lines and 99.3% of branches.

Since commit 8c90cc5 the engine-level testbench is the bench of both engine design files, with a
workload run and a core reset run added. Alone it catches 27 of 30 and 19 of 20 in both revisions
(``runs/engine_bench.rst``, Release bars). Those commits come after the release commit, and the
engines have not yet been signed off on them.

Clusters (R38, R39)
-------------------

The base cluster's run R38 took the lock at 05:32 and ended in SIGNOFF PASS after 207.2 minutes,
with a peak of 28.8 GiB and at most 33.1 GiB in use on the machine::

  PASS  mutants      2 of 2 items passed, 1028 s
  PASS  lvs          7 of 7 items passed, 3538 s
  PASS  drc          3 of 3 items passed, 5038 s
  PASS  slack        36 of 36 items passed, 7721 s
  PASS  ir           2 of 2 items passed, 10506 s
  PASS  routing      6 of 6 items passed, 12398 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS dpi_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (R38)
   * - setup at SS, ``func``
     - +27.3 ps (+143.6 ps at TT)
   * - hold at FF, TT and SS
     - +9.0, +19.1 and +37.1 ps
   * - ``shift`` setup at SS, hold at FF
     - +297.9 ps, +9.0 ps
   * - clock latency, skew, skew at the port registers, slew
     - 486.4 ps, 21.8 ps, 11.8 ps, 27.4 ps
   * - IR drop, worse rail
     - 1.13% (7.94 mV), at the 648 landings of the chip's M8 straps on each rail
   * - power, TT, workload
     - 179.8 mW, each engine counted with the 36.21 mW of R36
   * - die, cells placed, synthesized cells
     - 239,214.8 um2, 18,423, 9,055 (2,306 registers)
   * - wire length, router violations
     - 714,752 um, 0
   * - DRC
     - no marker outside the 13 rules that stock blocks break, in 490 of the die's 2,450 windows
   * - coverage, lines and branches
     - 99.7% and 99.3%
   * - mutants, all and control
     - 26 of 30 and 17 of 20
   * - levels
     - R36's report of ``dpi_engine`` PASS

The figures equal those of R24, which judged the same layout. The mutant survivors are 0 (one
spare bit of the context store's staging), 11 (a hit queue entry's clock gate on the inverted
clock), 12 (a bit of the recent-dispatch refusal), 29 (one bit of an engine's pin table) and, in
control logic, 91, 92 and 106 (``runs/testbench.rst``, Mutants; ``runs/eco.rst``).

The ECO cluster's run R39 took the lock as R38 ended. ``make signoff`` was stopped a minute later,
at 09:00, because a run of about 3.5 hours could not end before the session did. It was meant to
resume in the same checkout with R35 to R38 reused, but the machine was replaced before the next
session and the build folder was lost; the ECO cluster ran in a second build folder instead (R45,
below).

Project checks (C5)
-------------------

``make signoff`` was stopped before its checks, so the two ``make checks`` calls that it makes
were run by hand in the same checkout, as it would have run them, at 09:01 (13.8 minutes for the
base revision, 14.0 for the ECO revision, 2.8 GiB each). In both, every check passes and every
failing twin fails as it must ("checks on the final layouts: 0 not as expected"). A resumed
``make signoff`` runs them again, since ``make checks`` removes its results first and always runs
every check.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO
   * - flat setup, SS, ``clk``
     - +14.7 ps
     - +15.1 ps
   * - flat hold, FF, ``clk`` and ``ring_clk``
     - +12.5 ps and +11.3 ps
     - +10.3 ps (``u_engine3/u_rule_tracker.fired[14]`` scan input) and +11.3 ps
   * - flat setup, SS, ``ring_clk``
     - +2,056.9 ps
     - +2,056.9 ps
   * - skew at the port registers, SS (bar 45.5 ps)
     - 20.6 ps
     - 20.8 ps
   * - scan shift, four-state, utilization, SLVT share, M7 bands, floorplans
     - pass (45.4%, 4.0% and 8.0%)
     - pass (45.4%, 4.0% and 8.0%)

The figures equal those of C4, on the same layouts.

Second build folder (R42, R43, R45, C6)
---------------------------------------

The machine that held the first build folder was replaced before the next session. In that
session a new checkout of df65f32 got an empty build folder, and ``make signoff-layouts``, the
first step of ``make signoff``, built every layout of both revisions again in 17.1 minutes (R42,
peak 3.4 GiB). Each routed DEF and netlist has the sha256 of the table under Layouts (R35).

``make build/signoff/dpi_cluster_eco/verdict.txt``, which is the rule that ``make signoff`` runs
for the ECO cluster, then ran the ECO engine (R43, 36.8 minutes on 7 cores, peak 24.4 GiB), since
the cluster's power and levels checks read its engine's report, and the ECO cluster (R45)::

  PASS  frozen       4 of 4 items passed, 138 s
  PASS  mutants      2 of 2 items passed, 765 s
  PASS  power        4 of 4 items passed, 2487 s
  PASS  lvs          7 of 7 items passed, 3734 s
  PASS  drc          3 of 3 items passed, 3760 s
  PASS  slack        36 of 36 items passed, 4329 s
  PASS  ir           2 of 2 items passed, 8410 s
  PASS  routing      6 of 6 items passed, 10017 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS dpi_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  measure: dpi_cluster_eco took 167.5 min, peak 30.57 GiB

R43 ended in SIGNOFF PASS with 29 checks and the figures of R37, to the digit: setup +28.3 ps,
hold +9.4 ps, 36.21 mW, 27 of 30 and 19 of 20 mutants, 99.8% of lines and 99.3% of branches.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO cluster (R45)
   * - frozen: ports, netlist, clock tree, logic
     - 0 changes each; 0 cells added, removed or resized
   * - setup at SS, ``func``
     - +27.3 ps (+143.6 ps at TT)
   * - hold at FF, TT and SS
     - +9.0, +19.1 and +37.1 ps
   * - ``shift`` setup at SS, hold at FF
     - +297.9 ps, +9.0 ps
   * - skew at the port registers, SS, ``clk`` and ``ring_clk``; clock slew at TT
     - 11.8 ps (bar 45.5 ps) and 9.4 ps; 27.4 ps
   * - IR drop, VDD and VSS
     - 1.13% (7.94 mV) and 1.11% (bar 1.8%)
   * - power, TT, workload
     - 179.8 mW, each engine counted with the 36.21 mW of R43
   * - routing, LVS
     - 0 of 20,695 signal nets open, 0 shorts, 0 violations; 0 of 20,697 nets open in the GDS
   * - DRC
     - no marker outside the 13 rules that stock blocks break, in 490 of the die's 2,450 windows
   * - coverage, lines and branches
     - 99.7% and 99.3%
   * - mutants, all and control
     - 28 of 30 and 17 of 20
   * - levels
     - R43's report of ``dpi_engine_eco`` PASS

The figures equal those of R34, which judged the same DEF. The survivors are 11 and 12 and, in
control logic, 91, 92 and 106 (``runs/eco.rst``). The run took 40 minutes less than R38 (167.5
against 207.2 minutes): its IR drop and routing checks, which use one core, ended 35 and 40
minutes earlier. It ran on the replacement machine; the cause of the difference was not looked
into.

``make signoff`` runs the checks of both revisions after its sign-off runs. Here they ran as the
same two ``make checks`` calls, by hand, beside R45 (C6, from 11:46: 9.8 minutes for the base
revision and 9.5 for the ECO revision, 2.8 GiB each). Both ended with "checks on the final
layouts: 0 not as expected", and every figure equals C5's: flat setup +14.7 and +15.1 ps, flat
hold +12.5 and +10.3 ps on ``clk`` and +11.3 ps on ``ring_clk``, skew at the port registers 20.6
and 20.8 ps at SS, engine utilization 45.4%, SLVT 4.0% in the engine and 8.0% in the cluster. Since
commit 7d872fd, ``make signoff`` itself runs the checks beside the cluster runs.

Time and memory from empty
~~~~~~~~~~~~~~~~~~~~~~~~~~

From the parts measured in both folders, ``make signoff`` from an empty build folder takes 6.5 to
8 hours on this machine: 17 to 20 minutes of layouts, 37 to 49 minutes for the two engine runs
side by side, 168 to 207 minutes for each cluster run in turn, and the checks (about 20 minutes)
beside a cluster run. With the times of the second folder it is 6.5 hours, over one working
session's six. The six hours aimed at would need the two cluster runs side by side. A
cluster run keeps two to five cores busy for most of its time, but the sign-off command's own
process held 14 to 27 GiB from the run's first half hour to its end, and with its timing, IR drop
and routing processes 15 to 34 GiB were in use on the machine (sampled every 30 seconds during
R45, with C6 and two engine runs of ``--only function,gatesim`` at 2 cores beside it for its
first 80 minutes), against 47 GiB; two do not fit.

Hand-off
~~~~~~~~

``make handoff`` writes the hand-off set and then its manifest, which ties each level's files to
a report that passed on exactly those files. The GDS carries the date at which it was written, so
a report holds only for the GDS of its own build folder. The first folder held the passed reports
of ``dpi_engine``, ``dpi_engine_eco`` and ``dpi_cluster``, and wrote the files of the set, but not
the manifest; the second holds those of ``dpi_engine_eco`` and ``dpi_cluster_eco``. The manifest of
release 1.0 was therefore not written, and ``make handoff`` was not run in the second folder. It
takes one ``make signoff`` whose four runs end in the same build folder.

At the end of the session the base engine was run again in the second folder by make's rule for
its verdict (R50, 15:37, 32.3 minutes on 7 cores, peak 16.6 GiB): SIGNOFF PASS with 28 checks and
the figures of R36 (setup +32.1 ps, hold +9.9 ps, 36.21 mW, 27 of 30 and 19 of 20 mutants). That
folder now holds three of the four passed reports. If it is kept, the base cluster's run (about
three hours) and ``make handoff`` complete the manifest of release 1.0 there.

After the release: engines on their own bench (R44, R48, R49)
-------------------------------------------------------------

Since commit 8c90cc5 the engine-level testbench is the bench of both engine design files
(``runs/engine_bench.rst``, Release bars). The first whole run of the base engine on it, R44 at
8f40e6e, failed gate-level simulation on the ``lru`` run, which used the class table without
loading it (``runs/engine_bench.rst``, Gate-level simulation). Commit 4a7fcde loads it. At commit
7d872fd, on layouts built from empty in that session with the DEFs of R42, make's rules for the two
engine verdicts ran both engines whole and side by side on 7 cores each::

  PASS  gatesim      16 of 16 items passed, 1780 s
  PASS  mutants      2 of 2 items passed, 2262 s
  SIGNOFF PASS dpi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  measure: dpi_engine took 38.0 min, peak 20.05 GiB

  PASS  gatesim      16 of 16 items passed, 2114 s
  PASS  mutants      2 of 2 items passed, 2330 s
  SIGNOFF PASS dpi_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  measure: dpi_engine_eco took 39.1 min, peak 22.48 GiB

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (R48)
     - ECO (R49)
   * - bench runs, gate-level runs (each from three random starts and all ones)
     - 8 of 8; 16 of 16
     - 8 of 8; 16 of 16
   * - mutants, all and control, by the design file's bench alone
     - 27 of 30 and 19 of 20
     - 27 of 30 and 19 of 20
   * - coverage, lines and branches
     - 99.5% and 98.3%
     - 99.8% and 99.0%
   * - power, TT, ``workload`` run
     - 36.63 mW
     - 36.64 mW
   * - IR drop, VDD and VSS
     - 0.49% and 0.51%
     - 0.49% and 0.51%
   * - engine duty
     - 100%
     - 100%

Timing, layout and the other checks give the figures of R36 and R37, since the layouts are the
same. No extra bench is left, so the release bars' rule that only the design file's bench counts
no longer lowers the mutant figures. Power comes from the new ``workload`` run's activity and is
0.42 mW above the 36.21 mW that the cluster testbench's activity gave. The clusters' power and
levels checks read these reports, so both clusters have to be signed off again at this commit
before it can be a release; that was not done in this session, as two cluster runs take about 5.6
hours in turn.
