Functional ECO: each rule reports once per flow
================================================

The ECO revision adds a fired bit to each of the 16 rule trackers of an engine (Specification,
section ECO revision). Its RTL is the frozen RTL with ``eco/rtl.patch`` applied, and its layout is
the routed base engine (R11) changed by ``flow/dpi_engine/eco_rule_once.tcl``. The cluster keeps
its own layout (R13) and takes the ECO engine's views and GDS.

Engine layout (R19)
-------------------

The script reads the base database and the base SPEF of each corner, adds the cells by the
registers' names, places them among each tracker's four report flops, legalizes them with every
other cell locked, repairs, and routes again the nets that changed. The first trial tapped the
``QN`` of ``e3_valid`` directly with an inverter placed among the trackers. That net already ends
tracker loop paths, and the extra wire took its slew to 579 ps and setup to -195.4 ps at global
route. Each select now feeds one inverter beside its own flop, and the trackers take the copies.
The router's setup repair then resized 14,534 cells of the frozen layout for slack and area. It
now repairs only failing paths, a few cells at a time, and moves no cell (``tools/hooks``).

.. list-table:: Slack on the router's timer, worst over both corners (no sign-off derates)
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
   * - base layout, base SPEF
     - +16.4
     - +10.9
   * - ECO cells placed, global route estimates
     - -14.8
     - +13.1
   * - after repair (18 buffers, 36 resizes of 30 base cells)
     - +11.7
     - +13.1
   * - routed and extracted
     - +16.4
     - +10.3

The worst path after the change runs from ``u_context_store.e3_change`` through the tracker loop
to ``u_rule_tracker.e4_fire[53]``, with the lane 3 report gate (``AND3x1``, 37.5 ps) last. The
router wired the 563 changed nets with no violation left (75 at its first pass).

Resized cells' wires (R27)
--------------------------

The script chose the nets to route again by a signature of each pin's cell, place and orientation,
which leaves out the cell's master. A cell that repair resizes in place keeps that signature, so
its old wires and access vias could stay while its pins change shape. The signature now holds the
master, the log names every net that goes to the router without wires, and the script stops if a
pin of a resized cell still has a wire. On the base layout with ``_81044_`` resized in place by
hand, that stop fires::

  Error: bad.tcl, 30 eco: 3 pins of resized cells keep their old wires: _81044_/A _81044_/B _81044_/Y

Run again on the same base (R27, commit aa5e34a), the script found that the incremental global
route had already removed the wires of every net whose pins it saw change, the 94 nets of the 30
resized cells among them (GRT-1278), so its own pass removed none. The router then wired 495
nets, 169 of them continuing from pieces of their removed wires (DRT-9862), with no violation
left::

  eco: 30 cells resized in place
  eco: 0 more nets lose their wires here
  eco: 495 nets to route again
  eco: every net of the 30 resized cells is routed again
  [INFO DRT-0199]   Number of violations = 0.

The rebuilt DEF is byte for byte that of R19 (sha256 ebe681454e47...). The whole sign-off run (R28)
judges its routing, DRC and LVS.

Engine sign-off, partial (R20)
------------------------------

``signoff run signoff/dpi_engine_eco.toml --only frozen,equiv,slack,electrical`` on commit 59bc294,
then ``--only frozen,goals``::

  PASS  equiv        6 of 6 items passed, 556 s
  PASS  electrical   13 of 13 items passed, 1345 s
  PASS  slack        36 of 36 items passed, 1346 s
  figures: period_ns=0.909 setup_slack_ns=0.028269 hold_slack_ns=0.009421
  PASS  frozen       7 of 7 items passed, 358 s

The first frozen run failed on the clock tree (the 16 removed ``active_spare`` flops and the 16
added fired flops) and on placement (the 32 removed cells and seven cells that the legalizer
shifted by up to 0.81 um around five resized ones). These are now listed under ``except``.
The goals lines of R20 were not kept. The goals now bound resized cells as well, with added,
moved and resized within the 300 of the specification, and ``--only frozen,goals`` on the rebuilt
layout (R27) gives::

  pass cells_added: 214 (at most 240)
  pass cells_moved: 7 (at most 20)
  pass cells_resized: 30 (at most 40)
  figures: cells_added=214 cells_removed=32 cells_resized=30 cells_moved=7 nets_rerouted=563

The seven moved cells are five of the resized ones and two beside them (``_53859_``,
``hold8060``), each shifted by 0.16 to 0.81 um along one axis. ``nets_rerouted`` counts the nets
whose wiring differs from the base layout's.

.. list-table:: Engine, base (R17) against ECO (R20)
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - setup slack, SS
     - +32.1 ps
     - +28.3 ps
   * - hold slack, FF
     - +9.9 ps
     - +9.4 ps
   * - cells added, moved, resized, removed
     - -
     - 214, 7, 30, 32
   * - nets routed again
     - -
     - 563

Equivalence compares the ECO netlist with the patched RTL's own synthesis (45,080 cells against
the base's 45,013), register by register, with ``scan_en`` at 0.

The testbench and coverage ran on the ECO revision with ``--only lock,design,bench,coverage``
(run R23, commit 6c5e17a, with the testbench patch of b046097)::

  PASS  bench        16 of 16 items passed, 817 s
  PASS  coverage     3 of 3 items passed, 832 s
  figures: bench_workload_start_ns=2987 bench_workload_end_ns=4848.6 bench_engine_duty_pct=100 bench_max_latency_cycles=12

Coverage is 99.8% of lines and 99.3% of branches. The ECO's testbench was first run against the
base RTL, where every run that gives hits fails (``workload``: "extra hit: flow 385 rule 1 offset
88"; the engine bench's ``victims``: "slot 1 evicted half 1 000...0, expected 0001...0").

Gate-level simulation and mutants ran with ``--only mutants,gatesim`` (run R25, commit 6c5e17a)::

  PASS  gatesim      24 of 24 items passed, 1414 s
  PASS  mutants      2 of 2 items passed, 2097 s

The mutants caught 27 of 30 (bar 26) and 19 of 20 in control logic (bar 14). The survivors are the
base revision's own: numbers 1, 20 and 21 in ``slot_lru``'s pin comparison and 94, the ring
node's ``armed`` held at 1 (``runs/engine_bench.rst``, Survivors). No mutant in the ECO's own
logic survived.

Engine sign-off, whole (R28)
----------------------------

``signoff run signoff/dpi_engine_eco.toml -j 8 --record`` on the rebuilt layout (R27), at commit
aa5e34a, ended in SIGNOFF PASS in 37.9 minutes, with a peak of 23.9 GiB summed over its
processes' resident memory::

  PASS  frozen       7 of 7 items passed, 342 s
  PASS  slack        36 of 36 items passed, 390 s
  PASS  lvs          7 of 7 items passed, 540 s
  PASS  routing      6 of 6 items passed, 1776 s
  PASS  ir           2 of 2 items passed, 1929 s
  PASS  drc          3 of 3 items passed, 2097 s
  PASS  mutants      2 of 2 items passed, 2256 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS dpi_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Routing, DRC (58 of the 289 windows, no marker outside the rules that stock blocks break) and LVS
are clean on the ECO layout, which covers DR22. The goals give 214 cells added, 7 moved and 30
resized against 240, 20 and 40. Its figures went to ``runs/signoff.csv``.

.. list-table:: Engine, base (R17) against ECO (R28)
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - setup slack, SS
     - +32.1 ps
     - +28.3 ps
   * - hold slack, FF
     - +9.9 ps
     - +9.4 ps
   * - IR drop, VDD and VSS
     - 0.49%, 0.51%
     - 0.49%, 0.51%
   * - power on the workload, TT
     - 36.21 mW
     - 36.21 mW
   * - wire length
     - 489,966 um
     - 495,106 um
   * - synthesized cells
     - 45,055
     - 45,074
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.8%, 99.3%
     - 99.8%, 99.3%

Rebuilt from a new checkout (R29)
---------------------------------

The ECO's frozen table names generated cells of the base layout (``_63579_`` to ``_63594_``,
``_53859_``, ``hold8012`` and others), which hold only if a rebuild gives the same names. The
engine was rebuilt from empty in a new checkout of commit d9d61b6 (``make engine-route``, then
``make eco-engine-route``, 8 threads). The base DEF came out byte for byte the same as the one
that R17 judged (sha256 691a813a5fff...), and the ECO DEF the same as R28's (ebe681454e47...).
The base layout took 6.0 minutes from empty and the ECO 1.1 minutes, each under 1.8 GiB. The GDS
files differ only in their date fields.

Cluster revision (R21)
----------------------

The engine's LEF written from the ECO database equals the base one, so the cluster's placement and
routing stand. The ECO engine's Liberty was written for the slow, typical and fast corners, each in
a session of its own, and the cluster's GDS was merged again with the ECO engine's layout. The GDS
check passes (four engines, no cluster metal in the M7 bands).

Cluster sign-off, partial (R22)
-------------------------------

``signoff run signoff/dpi_cluster_eco.toml --only frozen,goals`` on commit 1b0e710::

  PASS  frozen       4 of 4 items passed, 230 s

The command refuses a frozen start that equals the final layout, and the cluster's ECO layout is a
copy of the base one, so the start is the base layout's netlist, which keeps ports, netlist, clock
tree and logic. No cluster cell was added, removed or resized. A run with slack and electrical on
the ECO engine's views was stopped after 15 minutes, because with the base cluster's whole run
beside it the machine had no memory left.

Run R26 then ran ``--only slack,electrical`` on the cluster's ECO revision alone (commit 0b8d831),
with the engines timed by the ECO engine's views::

  PASS  electrical   13 of 13 items passed, 2398 s
  PASS  slack        36 of 36 items passed, 2398 s
  figures: period_ns=0.909 setup_slack_ns=0.027274 hold_slack_ns=0.00903

These are the base cluster's figures of R24 to the picosecond, because the worst paths lie in the
cluster's own logic and the engines' port timing did not change.

Cluster testbench and mutants
-----------------------------

The first start of the cluster's whole ECO run, on 7 cores beside the engine's run R30 and CI, was
stopped after 18.5 minutes by the machine's memory limit, which killed the sign-off command's own
process (12.5 GB). Used memory had reached 46.5 of 47 GiB, and the cluster run's processes alone
20.0 GiB. The cluster runs of ``make signoff`` therefore take turns, and CI waits for them.

Started again alone on 12 cores (R31, commit ad35b2f), the run passed lock, size, structure,
frozen, design, equivalence, RTL, testbench, coverage, gate-level simulation, placement, crossings
and grid in its first hour, but missed the bar of the mutant check::

  FAIL  mutants      1 of 2 items passed, 995 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Control logic passed with 16 of 20. A rule reports once per connection, so the runs that kept the
base stimulus saw far fewer hits in the ECO revision (``matchers`` 128 against 5,736), and three
survivors were mutants that the base bench catches. The ECO cases of ``matchers`` and ``latency``
now have a stimulus of their own, and ``swaps`` has more.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Survivor
     - Why no run saw it
     - Case that catches it
   * - 5, ``matcher_array.sv:53``, position 3 of matcher 11 in lane 2 of engine 1 taken as
       matched
     - one connection per engine, so rule 11 reported at the first whole pattern and every near
       miss after it went unseen
     - In ``matchers`` every unit and every distance closes its flow. The unit whose first
       pattern byte is missing and that ends in lane 2 gives an extra hit of rule 11
   * - 6, ``rule_tracker.sv:95``, tracker 11 of engine 2 never fires in one lane
     - rule 11 of engine 2 reported only in lanes 0 and 1
     - In ``matchers`` every rule fires in every lane of every engine in new connections. The hit
       of rule 11 at offset 10 (lane 2) is missing
   * - 101, ``hit_queue.sv:98``, a group whose only hit is sent at once is also stored
     - hits in consecutive lane groups came only from rule 0, which reports once
     - ``latency`` has new flows with rules 0 to 3 in the four lane groups of a beat and in three
       beats of a packet. The next group's hit leaves a cycle late
   * - 28, ``slot_lru.sv:81``, bit 4 of the E2 save's slot inverted where it pins slot 44 of
       engine 1
     - no run named a victim just as slot 60, which differs from 44 in bit 4 only, was saved. It
       survives the base bench too
     - In ``swaps`` slot 44 is the only empty slot of engine 1, and a flow change saves slot 60
       while a miss asks for a victim, one cycle later in each of ten rounds. The engine then names
       the least recently used slot, whose timed hit comes 21 cycles late

The mutated netlist of the check shows the slot of survivor 28, which its description leaves out.

Two faults of the ECO stimulus itself came to light when the engine and slot of every beat at the
engine ports were compared with the model's places:

* In the race with the victim's beat held in the dispatch register (DR18), engines 1 to 3 are held
  on the hit port by one-group beats of twelve hits each. In the ECO revision each gave four, so
  all four misses went to engine 1 instead of engine 0, and the model's places of four flows were
  wrong from then on. Those beats now carry a byte in the classes of ``z`` and of every mark, which
  fires rules 3 to 14 at once.
* 139 of the 562 timed checks of ``swaps`` gave no hit in the ECO revision, because their flow had
  fired the rules of the check's bytes before. Such a check now takes a ``z`` and a mark whose rule
  the flow has not fired, and all 572 checks carry a hit.

R31 was stopped after 1 hour 42 minutes, with 349 of its 490 DRC windows run, once the cases
below were ready. With these cases, ``signoff run signoff/dpi_cluster_eco.toml --only mutants -j 4``
on the sources of commit ad35b2f gives::

  PASS  mutants      2 of 2 items passed, 903 s

The same 30 and 20 mutants were drawn. 28 of 30 are caught (bar 26) and 17 of 20 in control logic
(bar 14). The survivors cannot be seen at the cluster's ports in a simulation without delays:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Reading
   * - 11, ``clock_gate.sv:8``, entry 3 of engine 2's hit queue on the inverted clock
     - The entry takes, half a cycle early, the value that it would take at the next edge. It is
       never read or held as a pin in the cycle in which it is written (79 writes in the twelve
       runs), because the queue keeps the entry being written apart from its head.
   * - 12, ``dispatch.sv:103``, a bit of the recent-dispatch refusal stuck at 1
     - None of the 1,245 victim checks in the twelve runs had a beat dispatched in the three cycles
       before, because a miss holds every later beat (Specification, section Swap protocol).
   * - 91 and 106, ``engine_ingress.sv:110`` and ``:66``, the end-of-packet flag stuck at 1
     - The flag matters only for a close without end of packet, which the cluster never sends to an
       engine.
   * - 92, ``hit_queue.sv:165``, the engine's hit fields loaded while it sends no hit
     - The cluster takes the fields only with ``hit_valid``.

``--only bench,coverage -j 4`` on the same sources passes with 99.70% of lines (1,004 of 1,007) and
99.33% of branches (447 of 450), with the same three points uncovered as in the whole run, and the
workload's figures unchanged (``engine_duty_pct`` 100, ``max_latency_cycles`` 12). Each of the
twelve ECO runs still fails on the base RTL, ``latency`` at its first part ("extra hit: flow 296
rule 0 offset 6") and ``matchers`` at its last, which sends the distances again in one connection
("extra hit: flow 268 rule 1 offset 5").

Not run: gate-level simulation with the new cases, the whole sign-off run, and the engine level,
whose own bench did not change. ``hit_burst`` was left as it is, with 128 hits in the ECO revision
against 3,200 in the base one.

Project checks on the ECO revision (C3)
---------------------------------------

``make checks CHECK_STAGE=final CHECK_REVISION=eco``, run check by check on commit 59bc294:

.. list-table::
   :header-rows: 1

   * - Check
     - Base (C2)
     - ECO (C3)
   * - flat setup, SS
     - +14.7 ps
     - +15.1 ps
   * - flat hold, FF
     - +11.3 ps
     - +10.3 ps (``u_engine3/u_rule_tracker.fired[14]`` scan input)
   * - skew at the port registers (bar 45.5 ps)
     - 20.6 ps
     - 20.8 ps
   * - scan shift, engine and cluster
     - pass
     - pass (chains keep their lengths, 6,535 engine flops)
   * - four-state, engine and cluster
     - pass
     - pass, with one hit per flow expected
   * - utilization, SLVT share
     - 45.4%, 4.0% and 8.0%
     - 45.4%, 4.0% and 8.0%

The four-state bench failed on the ECO RTL before its patch (2 hits where the base gives 16), as
the rule requires, and passes with ``eco/four_state.patch``.

Cluster sign-off, whole (R34)
-----------------------------

``make`` ran ``signoff run signoff/dpi_cluster_eco.toml -j 14 --record`` alone, on the sources of
commit 0b26cb2 with the new cases, and it ended in SIGNOFF PASS in 188.4 minutes, with a
peak of 29.7 GiB over its processes and 35.1 GiB used on the machine::

  PASS  frozen       4 of 4 items passed, 142 s
  PASS  mutants      2 of 2 items passed, 802 s
  PASS  lvs          7 of 7 items passed, 2615 s
  PASS  drc          3 of 3 items passed, 4068 s
  PASS  slack        36 of 36 items passed, 4333 s
  PASS  ir           2 of 2 items passed, 10331 s
  PASS  routing      6 of 6 items passed, 11261 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS dpi_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The cluster's own layout is unchanged (frozen: no cell added, removed or resized, and no change to
ports, netlist, clock tree or logic), and its figures equal the base cluster's of R24: setup
+27.3 ps at SS, hold +9.0 ps at FF, IR drop 1.13% on VDD and 1.11% on VSS (limit 1.8%), 179.8 mW
on the workload, no DRC marker outside the rules that stock blocks break in 490 of the 2,450
windows, and routing and LVS clean. The levels check found the ECO engine's report of R28 PASS.
The mutants caught 28 of 30 and 17 of 20 (survivors 11 and 12, and 91, 92 and 106, section
Cluster testbench and mutants), and coverage is 99.7% of lines and 99.3% of branches. Its figures
went to ``runs/signoff.csv``.

Most of the run's time went into steps that run one at a time: timing, the two IR drop solutions
(15 minutes each) and the routing check's tiles. DRC, on 14 cores, ended after 68 minutes.

Status
------

Both ECO levels are signed off by whole runs: the engine by R28 and the cluster by R34. The engine's
run R28 used the ECO cases from before the cluster's testbench was extended (commit f739def). Its
bench reads the same cases, so the next ``make signoff`` runs it again on them.
