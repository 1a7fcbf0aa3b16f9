Engine layout and whole sign-off runs
=====================================

The last section, *Rebuild with the spare-bit fix*, holds the current figures: the engine's layout
of run R11 and its whole sign-off runs R14 and R17, of which R17 ended in SIGNOFF PASS. The
sections before it record the first layout (R8) and its first whole run (R9).

Run R8 (commit 914a606, ``make engine-route``, 8 threads) took the engine from synthesis of the RTL
with synchronized resets through placement, clock tree, global and detailed route, a routed repair
step and the GDS merge in 5 minutes 45 seconds. The clock tree onwards takes 2 minutes, and a
repeat gave the same ``6_final.def`` byte for byte. Run R9 is the first whole ``signoff run`` of
that layout, at 3 jobs, which took 80 minutes.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 164.16 x 164.16 um (26,949 um2), core 162.0 um square
   * - Cells
     - 45,176 synthesized, 48,946 placed, 51,221 routed (SLVT 7.1%)
   * - Utilization (cells, taps and macros over the core)
     - 44.0% placed, 44.9% routed
   * - Hold buffers
     - 2,395 (1,803 after the tree, 515 at global route, 77 in the routed repair)
   * - Clock tree
     - leaves of at most 24 sinks, LVT BUFx8 to BUFx16f, wire estimates on M5, skew bound 30 ps
   * - Global route
     - no overflow
   * - Router violations
     - 0
   * - Wire length
     - 486 mm, M2 to M6

The SRAM clock pins stay on the tree as ordinary sinks. Taking them off before the tree and
hanging them on the register tree afterwards was tried: the ungated tree has no leaf near the
SRAMs, so they were clocked about 110 ps after the registers and hold took 2,302 buffers against
1,891. Left on the tree, their routed clock pins arrive at 227 to 240 ps against a register mean
of 233 ps at SS.

The tracker state flops sit on ten gated leaves of 21 to 24 sinks each. With all 16 of the ECO's
flops put on the one leaf nearest the reserved area, that leaf's clock slew rises from 21 to 52 ps
at TT (limit 60) and its latency by about 19 ps at SS; spread over the neighbouring leaves they
cost far less (``make engine-eco-headroom``).

Fixes in this run
-----------------

* The 64x256 SRAMs sat at y = 58.59 um, which puts their M4 pins off the M4 tracks, and global
  routing stopped with DRT-0073. Macro positions are now snapped to 2.16 um in y.
* Sign-off's port buffer check failed on ``scan_out[7]`` and ``scan_out[8]``. Scan stitching now
  puts a buffer on each scan output.
* Hold cells that drive SRAM inputs over long wires broke the slew limit once routed. A routed
  repair step times the routed database on extracted wires, repairs slew and hold, reroutes what
  it touched and refills.

Sign-off, run R9
----------------

26 checks passed, three failed, five were not applicable (frozen, antenna, rebuilt, levels,
faults). Lines from the report::

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  crossings    9 of 9 items passed
  FAIL  gatesim      0 of 24 items passed
  FAIL  mutants      1 of 2 items passed
  ERROR record       0 of 1 items passed

.. list-table:: Slack by mode and corner (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +31.8
     - +33.7
   * - func, TT
     - +149.0
     - +23.2
   * - func, FF
     - +190.8
     - +13.0
   * - shift, SS
     - +71.6
     - +33.7
   * - shift, FF
     - +431.5
     - +13.0

The worst setup path at SS is the tracker loop, from ``u_context_store.e3_change`` to
``u_rule_tracker.state[106]``. The worst hold path at FF is a scan path inside the ingress queue.
Clock insertion is 216 ps at SS, 163 at TT and 133 at FF, skew 31.5 ps, skew at the port
registers 12.1 ps (limit 45.5), clock slew 34 ps at TT (limit 60). Static IR drop is 0.63% on VDD
and 0.60% on VSS (limit 1.2%), power 36 mW on the workload at TT, of which the SRAMs' stated
figures give 30.6 mW. Paths and power through the SRAMs are estimates, because their views are
typical only. DRC ran on 58 of the 289 windows that the command draws, with no marker in a rule
that stock blocks pass and 30,329 in 12 rules that they break too.

Misses
------

* gatesim: every run failed from the all-ones start, with an extra hit in cycle 1. Since the
  core reset is taken through a synchronizer, ``hit_valid`` is not low until the third edge of the
  first reset, and the testbench judged it from the first. The interface now says that the ports
  are undefined at power-up until then, and the testbench judges hits during a reset only after a
  first release. Three runs from all ones on the synthesized netlist then passed in the simulator
  that sign-off uses; the sign-off command has not been run again.
* mutants: 20 of 30 caught at the engine level (bar 26), 17 of 20 in control logic (bar 14). The
  survivors are in the victim choice of ``slot_lru`` (a pinned slot), the ring node's spacing and
  drop counter, a class table address bit, a matcher position and the pattern registers. The
  cluster's testbench never drives those cases through the engine's pins, so an engine-level
  testbench is needed.
* record: this was the first whole run, so ``runs/signoff.csv`` has no row yet.

Rebuild with the spare-bit fix (R11, R14, R17)
----------------------------------------------

Run R11 rebuilt the engine from a clean build folder with the RTL of commit 88daa07, in which the
context store keeps each flow's spare bits, and the flow scripts of commit 044566c, in which the
router's own settings stand in ``tools/``; ``make engine-route`` at 8 threads took about six
minutes. Run R14 is a whole ``signoff run --record`` of that layout at 4 jobs (77 minutes), which
wrote the engine's rows of ``runs/signoff.csv``. It passed every check, and failed only the three
rows of ``signoff/pending`` that it no longer needed, which were taken out. Run R17 repeated the
whole run on the same layout with those rows gone and ended in ``SIGNOFF PASS dpi_engine: 29
passed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 45,055 synthesized (45,013 logic cells, 6,535 registers), 52,958 placed and routed
   * - Utilization
     - 45.4% of the core (project check), SLVT 4.0% of the cells
   * - Setup, SS
     - +32.1 ps, ``u_ingress.arrival_sop`` to ``u_slot_lru.group_rank[25]``
   * - Hold, FF
     - +9.9 ps, ``ring_in_data[9]`` to ``u_ring.arrival_data[9]``
   * - Shift mode
     - setup +74.4 ps at SS, hold +9.9 ps at FF
   * - Clock
     - latency 256 ps at SS, skew 36.3 ps, port register skew 9.0 ps, clock slew 39.9 ps
   * - Power, TT, workload
     - 36.2 mW, of which 30.6 mW in the SRAMs by their stated figures
   * - Static IR drop
     - 0.49% on VDD, 0.51% on VSS (limit 1.2%)
   * - Routing
     - 490 mm of wire on M2 to M6, no router violation
   * - DRC, LVS
     - no marker in a rule that stock blocks pass, LVS clean (traced to the cells' pins)
   * - Testbench
     - 16 bench items (the cluster's 12 runs through ``u_engine0`` and the engine bench's 6),
       gatesim 24 runs, lines 99.8%, branches 99.3%
   * - Mutants
     - 27 of 30 (bar 26), 19 of 20 in control logic (bar 14)

Lines from the report of R17::

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS dpi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutants that survive are numbers 1, 20 and 21, in the victim choice of ``slot_lru`` (a pin
source's slot compared with the slot under test, and the victim's top bit in the clash test), and
94, the ring node's ``armed`` held at 1. Section *Survivors* of ``runs/engine_bench.rst`` gives
the reasoning for each; none of it is a proof, and the sign-off command proved none of them
equivalent.

Sign-off with the outline goal (R30)
------------------------------------

The specification's limits gained the frozen outline as a goal on the die area, and the cluster's
constraints changed in form, so the engine was signed off again on the same layout (R11, DEF
sha256 691a813a5fff... as in R17). ``make`` ran ``signoff run signoff/dpi_engine.toml -j 7
--record`` at commit d9d61b6, beside the first start of the ECO cluster's run, and it ended in
SIGNOFF PASS in 43.2 minutes with a peak of 18.2 GiB (proportional resident memory over its
processes)::

  PASS  goals        2 of 2 items passed, 0 s
          pass die_area_um2: 26949 (at most 26949)
          pass bench_engine_duty_pct: 100 (at least 88.8)
  SIGNOFF PASS dpi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal R17's: setup +32.1 ps at SS, hold +9.9 ps at FF, IR drop 0.49% and 0.51%,
36.21 mW. The record check counts as a pass in R17 and as not applicable here, since R30 wrote
the figures (``--record``) rather than comparing them.
