Testbench, coverage and mutants
===============================

The testbench (``tb/dpi_cluster_tb.sv``) drives the cluster's ports from the cases that the
reference model writes into ``tests/cases/`` and checks every hit of every flow against the
model's list. Sign-off runs it twelve times, once per case, at both levels. The engine level
runs the same bench with the engine inside the cluster.

Checks
------

These checks apply in every run:

* Each flow's hits leave in the model's order with the model's rule and offset. A hit that the
  model marks as timed is valid exactly 9 + byte/4 cycles after its beat was taken, and hits of
  a flow whose engine is known leave in lane group order with that engine's other hits.
* The hit fields hold while ``hit_valid`` is high and ``hit_ready`` low.
* ``pl_ready`` and ``hit_valid`` change only with a rising edge of ``clk``. A transfer may still
  complete on the first four rising edges after ``rst_n`` falls, and a hit taken then is matched
  against the traffic before the reset. From the fifth edge until ``rst_n`` rises both are low,
  and after it rises ``pl_ready`` stays low for 259 cycles and rises within four more.
* Ring responses come back in order, each within the deadline that the Interface, section
  Configuration ring, gives for commands at the stated spacing, with the expected header and
  data.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it adds
   * - ``workload``
     - four open packets, one per engine, 64-byte payloads interleaved beat by beat. Gives
       ``engine_duty_pct`` and the activity for power
   * - ``latency``
     - a hit in every byte position and in every lane group of a beat, on start, middle and short
       end beats, each on an idle engine. Gives ``max_latency_cycles``
   * - ``interleave``
     - flow changes in one engine after runs of four, two and one lane groups and after closes,
       with their cycles bounded by the cost of a flow change that the Interface, section Hit
       port, gives, and repeated starts of one flow. Then 48 sequences of a long run, a two-group run of 5 to 8 bytes, a run of one to three groups
       or none, and the first flow again, at full rate, with an a b before and a c d after every
       change
   * - ``hit_burst``
     - every rule firing on every byte, with ``hit_ready`` toggling, random and held low
   * - ``swaps``
     - misses into every engine, the victim flow's start of packet on every cycle of a swap, a
       closed slot reused at once, one-beat packets of one spilled flow, all-miss traffic, victim
       choices checked against the model from a core reset, refusals of every slot, the two
       victim races and the hit order after a move in every engine (see below)
   * - ``ring``
     - register map and read-back, unused bits, errors, commands closer than the stated spacing,
       headers without data, drop counts, and a class table write during traffic
   * - ``resets``
     - a core reset alone in mid-traffic, a beat offered from the first cycle after it, a ring
       reset alone with a command held, core resets falling 250, 30 and 700 ps before an edge
       while both ports are busy, and a matcher write met by a short core reset at 24 offsets
   * - ``protocol``
     - every packet rule and the drop count
   * - ``trackers``
     - limits 32765 and 32766 at distances 32765 to 32767, a limit of 0, matchers above
       ``MATCHERS``, closes, and flows of two lane groups
   * - ``matchers``
     - every position of every matcher, near misses, patterns split over two packets, and each
       bit of the tracker limit
   * - ``random``, seeds 1 and 2
     - random packets, lengths, closes, rule breaks and pattern changes, ``hit_ready`` random

Four cases raised against the plan in the second design review (DR18 to DR21) are tested as
follows. Each was run on the RTL of commit 8fad705, before the reset change, and of commit
a293fd8, after it.

.. list-table::
   :header-rows: 1
   :widths: 18 11 41 30

   * - Case
     - Run
     - Test
     - Result
   * - DR18, a one-beat packet of the victim flow on its way to the engine while a swap asks for
       a victim
     - ``swaps``
     - The victim, which has an a b pending, sends a one-beat c d 0 to 12 cycles before a miss
       steered into its engine, in each engine in turn. Then four more with every engine full,
       so that its beat waits in the dispatch register. It must stay resident, and both flows'
       next hits must come exactly on time.
     - passes on both. The engine never named the victim's slot. It also passes with the
       cluster's refusal of recently dispatched beats removed, because a miss starts only once
       the beat ahead of it has left the dispatch register, and the engine then sees that beat
       before it answers.
   * - DR19, half 1 read and write in one cycle after a two-group run
     - ``interleave``
     - the sequences above, checked hit for hit, with their cycles bounded by the cost of each
       flow change plus 2
     - passes on both, 712 lane groups in 725 cycles
   * - DR20, ``pl_ready`` and ``hit_valid`` falling between clock edges at a core reset
     - ``resets``, ``swaps``
     - the edge check above, with ``rst_n`` falling 250, 30 and 700 ps before an edge while
       ``pl_valid``, ``pl_ready``, ``hit_valid`` and ``hit_ready`` are high, and 100 ps before
       one in mid-traffic
     - fails on 8fad705: ``pl_ready`` and ``hit_valid`` fall 0.809 ns after an edge, 100 ps
       before the next, at the first core reset of each run (``resets`` cycle 2639, ``swaps``
       cycle 12303). Passes on a293fd8, where the beat offered as ``rst_n`` falls is taken on
       the first edge after it.
   * - DR21, hits of one flow overtaken after it moves to another engine
     - ``swaps``
     - A flow closes in engine 0 with its last hit, at offset 9000, held behind two hits of
       another flow in the cluster while ``hit_ready`` is low, and is evicted. Its next packet,
       a new connection, goes to engine 1 and makes a hit at offset 7. Before that, the same in
       every engine, four rounds each, with the old hit behind three others so that it takes
       every place of its engine's buffer in turn, and the new connection steered to the next
       engine.
     - passes on both. With the cluster's comparison of the incoming flow against its buffered
       hits removed, or stuck for one place of one engine's buffer, the new hit leaves first.

Only the first change away from an edge counts as an error, and later ones are counted in the
run's last lines, so the rest of a run is still checked while that fault stands.

The bench was run with ``signoff run signoff/dpi_cluster.toml --only design,bench`` and
``signoff run signoff/dpi_engine.toml --only bench``. On commit a293fd8 design passed and all
twelve runs passed at both levels, with ``engine_duty_pct`` 100 and ``max_latency_cycles`` 12.
The twelve runs took 9.7 to 13.2 s of simulation in Verilator, as the machine's load varied
(``swaps`` 4.1 to 6.3 s), and about 3 minutes to build. All twelve also pass in the team's
four-state simulator, with the same cycle and hit counts.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, run R7
     - Lines now
     - Branches, run R7
     - Branches now
   * - cluster
     - 98.50% (986 of 1001)
     - 99.70% (999 of 1002)
     - 98.20% (436 of 444)
     - 99.33% (443 of 446)
   * - engine
     - 97.88% (599 of 612)
     - 99.83% (604 of 605)
     - 97.68% (295 of 302)
     - 99.33% (298 of 300)

Run R7 was on commit 8fad705, and the figures now on commit a293fd8 with the cases above, both
from ``signoff run signoff/dpi_cluster.toml --only coverage`` and
``signoff run signoff/dpi_engine.toml --only coverage``. The reset change between them removed
``reset_sync`` and its lines. The new cases reach the ring node's paths for a command that a core
reset meets in flight and the evict that waits for a flow change to finish. What is left cannot
be reached from the cluster's ports:

* the ``default`` arm of ``swap_control``'s state machine and of ``context_store``'s swap step,
  whose registers hold only the listed states from reset on,
* the wait for the second fill half in ``context_store``, because the cluster always sends the
  two halves on consecutive cycles, as the Interface, section Engine partition ports, requires.

Mutants
-------

The mutant check (``signoff run signoff/dpi_cluster.toml --only mutants``, 1278 s at three
threads) caught 27 of 30 mutants overall, where 26 are needed, and 17 of 20 in control logic,
where 14 are needed, on commit a293fd8 with the cases above. A first run, before the hit order
case had a place of every engine's buffer, caught 27 and 16. Its new survivor was one place of
engine 2's buffer stuck unequal in the cluster's comparison with the incoming flow, which the
sweep of every engine now catches. The reset change removed the earlier survivor in
``reset_sync``. Six survive:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reading
   * - ``clock_gate.sv:8``, a hit queue entry's gate on the inverted clock
     - not visible in zero-delay simulation
   * - ``dispatch.sv:103``, a bit of the recent-dispatch refusal stuck at 1
     - redundant, as both victim races in ``swaps`` show
   * - ``slot_lru.sv:81``, one bit of the engine's pin table
     - a slot number that no run pins at the moment the engine names a victim
   * - ``engine_ingress.sv:66`` and ``:110``, the end-of-packet flag stuck at 1
     - not visible at the cluster's ports
   * - ``hit_queue.sv:165``, the engine's hit fields while it sends no hit
     - not visible at the cluster's ports, because the cluster takes the fields only with
       ``hit_valid``

Earlier results
~~~~~~~~~~~~~~~

Run R4 ran the bench on commit e3c6913 and the mutant check caught 25 of 30 overall and 14 of 20
in control logic. After the engine's victim changes (commit 130de6a) a CI run caught 24 of 30 and
13 of 20, with survivors in the victim refusal and ranking that no run drove. The ``swaps`` run
then gained every slot of every engine closed and named at once, a flow kept while its hits wait
in the engine, and a refusal for every slot, and on commit 15ba9f7 the check caught 26 of 30 and
17 of 20 in 638 s. The survivors then were the clock gate on the inverted clock, the redundant
recent-dispatch refusal, the reset released a cycle early, one bit of the engine's pin table
(``slot_lru.sv:81``), the end-of-packet flag stuck at 1 in two places, and the engine's hit
fields while it sends no hit.

Not run: gate-level simulation and mutants at the engine level.
