Release sign-off
================

``make signoff`` ran once from an empty build folder, in a new checkout of commit df65f32, and
signed off both revisions at both levels. Its parts are runs R35 to R39 and the checks C5.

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
     - not run; resumes next
   * - C5
     - the project's checks of both revisions
     - 09:01
     - 13.8 and 14.0 min
     -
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
at 09:00, because a run of about 3.5 hours could not end before the session did. R39 runs when the
same ``make signoff`` is started again in that checkout: R35 to R38 are then reused, since their
inputs are unchanged.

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
