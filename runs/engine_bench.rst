Engine testbench
================

The engine testbench (``tb/dpi_engine_tb.sv``) drives one ``dpi_engine`` through its own ports,
as the cluster would, and checks what the Interface specifies there: the victim choice, the
pinning of slots, the evicted context, the inspection function for patterns written over the
ring, and the ring node. It was added because the cluster's protocol never drives several engine
behaviours, so the engine-level mutant check caught only 20 of 30 mutants with the cluster
bench alone. It is an extra bench of ``signoff/dpi_engine.toml`` and counts for the coverage and
mutant checks.

The bench keeps its own reference of the inspection function (class vectors, matchers, trackers
and each slot's context) and of the victim choice (six-bit ages, empty marks, refusals, the open
run). Every hit is checked in order against it, every command 0 is answered within 4 cycles and
names the slot that the reference names, and every evicted context equals the reference's. The
core clock runs at the period that sign-off appends, the ring clock at 4.0 ns, and the ring
commands keep the stated spacing except where a test breaks it on purpose.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - Run
     - What it checks
     - Time (s), -O0
   * - ``victims``
     - Each of the 64 slots in turn is made the oldest and then pinned: by a beat taken from one
       cycle after to 14 cycles before command 0, by beats queued ahead of it, as the idle
       engine's open run, by a hit held in the engine while the hit credits are withheld, and by
       a pending fill. The victim must be the runner-up while the slot is pinned and the slot
       itself afterwards. For slots 32 to 63 the slot 32 below is held as the open run and by a
       queued hit, which must not block the answer.
     - 5.4
   * - ``lru``
     - Empty slots after reset named oldest first, refusals by command 1, the preference that a
       beat gives back to a refused empty slot, closed slots named first until refused, and 80
       rounds of least recently used order under start-of-packet beats, command 1 and command 2.
     - 0.1
   * - ``patterns``
     - Matcher words read back at every length and after each word is written alone. Every byte
       value in every lane against 24 classes, so that each class table copy is read at every
       address. For every matcher, its pattern whole and with each position broken, at each lane
       alignment, with full and mixed lengths and with the low word rewritten alone. Matcher
       numbers at or above ``MATCHERS``, and a class table rewrite.
     - 10.9
   * - ``limits``
     - Limits 1 to 4 in every tracker with A and B inside one lane group, limits 1 to 16, limits
       with every pattern of their two low bits at distances limit - 1 to limit + 1 in each lane,
       A and B on one byte, and limits of 32752 to 32766 and 0 over a 64 KB stream.
     - 8.6
   * - ``ring_node``
     - Register map, unused bits and error cases, writes to node 7, commands for other nodes passed
       unchanged in two cycles, data words after gaps of 0 to 3 cycles, busy drops with and
       without a data gap, headers without data, commands 2 to 16 cycles apart (each answered or
       counted), the drop count, ring resets with commands in the first two cycles after them,
       and commands during a core reset.
     - 0.8
   * - ``drop_count``
     - 65,538 headers without data, with the drop count read after 1,000, 65,535 and 65,538.
     - 14.7

The times are for the sign-off mutant build of the engine compiled without C++ optimisation, 40.6 s
for the six runs together. Sign-off compiles with ``-O1``, which ran the earlier version of the
longest run (``drop_count``) in 4.1 s against 18 s here, so the six runs should take about 10 s.
Every run ends with ``BENCH PASS`` on the RTL, built standalone in the simulator and in the
sign-off build.

Mutants
-------

The first sign-off run used an earlier version of the bench (runs named ``victims``, ``lru``,
``patterns``, ``trackers``, ``ring`` and ``saturation``) with the configuration's bench and this
one as an extra bench::

    signoff run <configuration with the extra bench> --only bench,mutants -j 3

.. code-block:: text

    PASS  bench        16 of 16 items passed, 242 s
    FAIL  mutants      1 of 2 items passed, 855 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The survivors of that run were then run one by one against the present bench, built the way the
mutant check builds it and selected with its mutant plusarg. Mutants 7, 27 and 97 now fail the
bench. The other mutants were not run again, and the bench only gained checks since, so the
figures below assume that they are still caught. A whole mutant run on the present bench has not
been made.

.. list-table::
   :header-rows: 1

   * - Draw
     - Cluster bench alone
     - With the earlier engine bench
     - With the present engine bench (survivors rerun)
     - Bar
   * - all
     - 20 of 30
     - 25 of 30
     - 27 of 30
     - 26 of 30
   * - control
     - 17 of 20
     - 18 of 20
     - 19 of 20
     - 14 of 20

.. list-table:: Mutants caught by the engine bench
   :header-rows: 1

   * - Mutant
     - Change
     - Run that fails
   * - 11
     - class table copy of lane 2, address bit 5 stuck at 1
     - ``victims`` (evicted window), ``patterns``
   * - 16, 24
     - slot pinning lost for every hold
     - ``victims`` (command 0 not answered)
   * - 19
     - matcher 10, lane 0, position 6 always satisfied
     - ``patterns``
   * - 28
     - command 1 touches every slot but the named one
     - ``lru``
   * - 108
     - drop count wraps instead of saturating
     - ``drop_count``
   * - 7
     - matcher word merge, bit 2 of the position index lost
     - ``patterns`` (high word written alone, read back)
   * - 27
     - tracker 4, distance 3 inside one lane group judged against the wrong limit bits
     - ``limits``
   * - 97
     - ring node stops discarding a dropped command's data word after an idle cycle
     - ``ring_node`` (busy drop with a data gap)

Survivors
---------

Mutants 1 and 21 (``slot_lru``, line 81) drop one hold entry from the registered pinned mask,
and mutant 20 drops bit 5 of the named slot in one entry of the check that runs just before the
answer. The answer to command 0 is checked again against the slots held in that cycle, so a slot
that the mask misses is never named. The answer then waits while that hold lasts. The runs hold
every slot for longer than 4 cycles as the open run, behind a queued hit, behind queued beats and
with its fill pending, which would make the answer late, and they hold slot N - 32 the same ways
while slot N is the victim. Neither fault shows, so the affected entries are holds that last only
a cycle or two, and the answer stays within the 4 cycles that the Interface allows. No input can
tell these mutants apart at the ports.

Mutant 94 lets the engine's ring node carry out, after a short core reset, a request that it
raised before the reset. The Interface says that commands complete with an error while the core
is in reset, but not which outcome a command has when its handshake meets a core reset shorter
than the ring synchronizer. A sweep of 3-cycle core resets across a tracker write showed the write
applied after the reset on the unchanged RTL, which is correct when the request crosses after the
reset ends, so the two outcomes can't be told apart at the ports. The sweep was removed.

Findings
--------

A context filled over ``ctx_in_`` with non-zero spare bits (half 1, bits 255 to 240) passes
those bits on to other slots. Slot 7 was filled with spare bits 0x1ab7 and then ran, and slots 15,
23, 31 and later were evicted with 0x1ab7 in their spare bits although the reference gives zero.
The Interface says that the spare bits are carried through unchanged. The base design only fills
zero spare bits, so nothing shows at the cluster, but the fired bits of the functional ECO will
travel in these bits. The cause: the spare bits were staged with the incoming flow's trackers, and
a save at E3 wrote the incoming flow's spare bits, still in staging, with the outgoing flow's
trackers.

The ``victims`` run fills non-zero spare bits into every pinned slot, and the ``lru`` run fills
random spare bits on each refill. ``victims`` failed on the RTL of 38c611d (slot 11 evicted with
spare bits 0x1c6f, expected zero, and five more slots after it) and passes since the context store
holds the running flow's spare bits in a register of their own (16 flops) and stages them with its
trackers on a save. All six runs of this bench and the twelve of the cluster's passed on the fixed
RTL in the simulator.
