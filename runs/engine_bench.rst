Engine testbench
================

The engine testbench (``tb/dpi_engine_tb.sv``) drives one ``dpi_engine`` through its own ports,
as the cluster would, and checks what the Interface specifies there: the victim choice, the
pinning of slots, the evicted context, the inspection function for patterns written over the
ring, and the ring node. It was added because the cluster's protocol never drives several engine
behaviours, so the engine-level mutant check caught only 20 of 30 mutants with the cluster
bench alone. It was first an extra bench of ``signoff/dpi_engine.toml``, and is now the bench of
the engine's design file in both revisions (section Release bars).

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
     - Time (s)
   * - ``workload``
     - Back-to-back 64-byte payloads of 128 resident flows, offered as fast as the beat credits allow,
       with the matchers and trackers of the cluster's workload. The engine duty is counted as in the
       cluster testbench, lane groups after eight warm-up beats over the cycles between the warm-up
       beat and the last, and printed as ``engine_duty_pct``. The run fails when the window exceeds
       the lane groups by more than two cycles. It gives the activity for power.
     - 0.1
   * - ``victims``
     - Each of the 64 slots in turn is made the oldest and then pinned: by a beat taken from one
       cycle after to 14 cycles before command 0, by beats queued ahead of it, as the idle
       engine's open run and then by that run's save, by a hit held in the engine while the hit
       credits are withheld, and by a pending fill. The victim must be the runner-up while
       the slot is pinned and the slot itself afterwards. Command 0 is taken 1 to 8 cycles after
       the beat that saves the slot, with one beat for the runner-up two edges later, and must
       still be answered within 4 cycles. The held hit is queued in six trials in a row, so that
       it waits in each entry of the hit queue. For slots 32 to 63 the slot 32 below is held as
       the open run and by a queued hit, which must not block the answer.
     - 1.5
   * - ``lru``
     - With the class table loaded after the reset: empty slots named oldest first, refusals by
       command 1, the preference that a beat gives back to a refused empty slot, a closed slot in
       each of the 64 places named before every older used slot, closed slots named first until
       refused, and 80 rounds of least recently used order under start-of-packet
       beats, command 1 and command 2.
     - 0.4
   * - ``patterns``
     - Matcher words read back at every length and after each word is written alone. Every byte
       value in every lane against 24 classes, so that each class table copy is read at every
       address. For every matcher, its pattern whole and with each position broken, at each lane
       alignment, with full and mixed lengths and with the low word rewritten alone. Matcher
       numbers at or above ``MATCHERS``, and a class table rewrite.
     - 2.8
   * - ``limits``
     - Limits 1 to 4 in every tracker with A and B inside one lane group, limits 1 to 16, limits
       with every pattern of their two low bits at distances limit - 1 to limit + 1 in each lane,
       A and B on one byte, and limits of 32752 to 32766 and 0 over a 64 KB stream.
     - 2.6
   * - ``ring_node``
     - Register map, unused bits and error cases, writes to node 7, commands for other nodes passed
       unchanged in two cycles, data words after gaps of 0 to 3 cycles, busy drops with and
       without a data gap, headers without data, commands 2 to 16 cycles apart (each answered or
       counted), the drop count, ring resets with commands in the first two cycles after them,
       and commands during a core reset.
     - 0.1
   * - ``drop_count``
     - 65,538 headers without data, with the drop count read after 1,000, 65,535 and 65,538.
     - 3.4
   * - ``resets``
     - 48 core resets alone, each in the middle of a packet and while a tracker write crosses the
       ring, with ``rst_n`` falling 0 to 23 core cycles after the write's data word and held low for
       3 or 10 cycles. The write must be answered with done or error, and the register must then
       read as the new value or as its reset value, never as the older one. After each reset the
       trackers and matchers read as cleared, the interrupted slot starts from the empty context,
       another slot is evicted as the empty context, and no hit or credit of the traffic before the
       reset comes out.
     - 0.9

The times are the simulator's wall times in the sign-off bench build (``-O1``) of the base
revision, 11.5 s for the eight runs together. The ``lru`` run took 0.03 s before it loaded the
class table, and 0.38 s after (``--only function,gatesim`` run of the Gate-level simulation
section). Every run ends with ``BENCH PASS`` on the RTL of both
revisions in the sign-off build.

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

The base engine's mutant check on the present RTL left four survivors, numbered as in its present
draw, which differs from the draw of the table above. Each of the first three now fails a trial
that was simulated on a copy of the RTL with that mutation alone, made by hand, and on the mutant
check's own mutated netlist with the mutant selected. Every trial passes on the unchanged RTL of
both revisions.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Run that fails, first error
   * - 2
     - ``slot_lru`` line 83, one slot comparison of the registered pinned mask stuck at 0: slot 43
       loses the second stage of its context save
     - ``victims``: "slot 43 saved 4 cycles before command 0: answered at edge X+5, later than X+4"
   * - 24
     - ``slot_lru`` line 83, the same for slot 60 and the hit queue's entry 0
     - ``victims``: "command 0 not answered within 4 cycles", then "slot 60 with a hit queued: victim
       -1, expected 61"
   * - 30
     - ``slot_lru`` line 118, group 0's last rank comparison loses the empty bit of slots 0 to 3
     - ``lru``: "closed slot 0: victim 4, expected 0"
   * - 96
     - the ring node's ``armed`` stuck at 1
     - none

Mutant 2 drops a hold of one cycle. While the idle engine's open run is saved, the save's second
stage is for one cycle the slot's only hold. The search then names the slot, the check against the
present holds refuses it, and the answer comes a cycle late. That alone stays inside the 4 cycles
that the Interface allows (section Swap commands), but a beat for the runner-up taken two edges
after the command adds two more, and the answer at edge X+5 is late. On the unchanged RTL the
answer names the runner-up a cycle before its beat. In mutant 24 a hit held in entry 0 keeps slot
60 out of the mask for as long as it waits, so the answer never comes. The old bench held each
slot's hit in one entry only, and slot 60's in entry 4. In mutant 30 a closed slot among slots 0
to 3 that is younger than the oldest of slots 4 to 7 loses group 0 to it, and the old ``lru`` run
closed only slot 40.

Mutant 96 lets the ring node carry out, after a short core reset, a request that it raised before
the reset. The Interface says that commands complete with an error while the core is in reset,
but not which outcome a command has when its handshake meets a core reset shorter than the ring
synchronizer (section Clocks and resets). A sweep of 3-cycle core resets across a tracker write
showed the write applied after the reset on the unchanged RTL, which is correct when the request
crosses after the reset ends, so the two outcomes can't be told apart at the ports.

The runs in the Release bars section below used an earlier draw. Its survivors were mutants 1 and
21, which drop one hold entry from the registered pinned mask, mutant 20, which drops bit 5 of the
named slot in one entry of the check before the answer, and mutant 94, the fault of mutant 96
above. They were read as holds of a cycle or two that no input can show at the ports, which
mutant 2 disproves for one such hold. Those mutants were not simulated against the new trials.

The new trials lengthen the ``victims`` run from 75,059 to 119,443 core cycles and the ``lru``
run from 33,355 to 35,096. The times in the table of runs are those of the bench before them.
The whole sign-off runs of commit b30b544, the first with these trials, catch every mutant of
the all draw in both revisions and 19 of 20 in the control draw, mutant 96 the one survivor
(R68 base, R69 ECO)::

  PASS  mutants      2 of 2 items passed, 1261 s
          note: survivor 96 (control): rtl/common/ring_node.sv:304: u_ring.armed stuck at 1 in 'if (armed) begin', in the logic of u_ring.armed

The base report's two items read "100 % (at least 85), 30 of 30 caught (0 others proved
equivalent, 1 set aside)" and "95 % (at least 70), 19 of 20 caught", and the ECO report's the
same. The other mutant figures in this record are those of the bench before the trials.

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

Release bars
------------

At a release only the bench of the design file counts for the coverage and mutant checks, and the
engine's design file named the cluster testbench, run through ``dut.u_engine0``. The whole sign-off
runs of both engine revisions in the release run, R36 and R37 (``runs/release.rst``), passed with
this bench as an extra bench. The base run reported the lines below, and the ECO run the same notes::

    PASS  mutants      2 of 2 items passed, 2905 s
            note: all: 66.7% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

20 of 30 is under the bar of 26. Mutants 7, 11, 16, 19, 24, 27 and 28 were caught only by this
bench. Two changes were open: stimulus through the cluster's ports that reaches these mutants, or
this bench as the engine's own. The first changes the cluster testbench, an input of both cluster
configurations, so both cluster revisions would have to be signed off again. The second changes
only inputs of the two engine configurations, and the cluster testbench still runs over the
engine's RTL in the cluster's own sign-off. It was measured first, on dc63f7f with both design files
naming this bench and its six runs (``--only coverage,mutants``): 27 of 30 and 19 of 20 mutants,
97.5% of lines and 97.0% of branches. That meets the bars, so stimulus at the cluster's ports was
not tried.

A design file's bench must also give the engine duty that the engine's goal reads and the activity
for power, and the cluster testbench had been the engine's only source of core resets in
mid-traffic. Commit e9aead7 adds the ``workload`` and ``resets`` runs, and 6e268e0 makes this bench
the bench of both engine design files and removes the extra bench, and with it the spill store's
macro entry, from both engine configurations. ``eco/tb.patch`` applies to the new bench without
offset or fuzz, and ``make eco-sources`` builds the ECO copy from it. The ECO cluster's testbench
and every other patched file are unchanged, byte for byte, from the ones that the release run's ECO
sources hold.

Each revision was run with ``--only design,bench`` and then ``--only coverage,mutants`` at ``-j 2``,
since the sign-off command refuses ``--release`` with ``--only`` ("a release runs every check:
drop --only"). No extra bench is left, so the figures below are those of the design file's bench.
The base run of coverage and mutants was made on e9aead7's testbench before one comment was
reworded, with the spill store's macro entry still in the configuration. Base on 6e268e0, design
and bench::

    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        12 of 12 items passed, 203 s
    figures: bench_workload_start_ns=2038 bench_workload_end_ns=3887.8 bench_engine_duty_pct=100

Base, coverage and mutants::

    PASS  coverage     3 of 3 items passed, 201 s
    lines pass 99.508 % (at least 90), 607 of 610 covered
    branches pass 98.344 % (at least 90), 297 of 302 covered
    PASS  mutants      2 of 2 items passed, 698 s
    all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

ECO on 6e268e0's configuration and e9aead7's testbench, bench, coverage and mutants::

    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        12 of 12 items passed, 195 s
    figures: bench_workload_start_ns=2038 bench_workload_end_ns=3887.8 bench_engine_duty_pct=100
    lines pass 99.836 % (at least 90), 609 of 610 covered
    branches pass 99.013 % (at least 90), 301 of 304 covered
    all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table:: Figures of the design file's bench alone
   :header-rows: 1

   * - Revision
     - Bench
     - Runs passed
     - Mutants, all (bar 26 of 30)
     - Mutants, control (bar 14 of 20)
     - Lines (bar 90%)
     - Branches (bar 90%)
   * - base, before
     - cluster testbench
     - 12 of 12
     - 20 of 30
     - 17 of 20
     - 99.8%
     - 99.3%
   * - base, after
     - engine testbench
     - 8 of 8
     - 27 of 30
     - 19 of 20
     - 99.5%
     - 98.3%
   * - ECO, before
     - cluster testbench
     - 12 of 12
     - 20 of 30
     - 17 of 20
     - 99.8%
     - 99.3%
   * - ECO, after
     - engine testbench
     - 8 of 8
     - 27 of 30
     - 19 of 20
     - 99.8%
     - 99.0%

The survivors are those of the Survivors section (1, 20 and 21 in the pin table, 94 in the ring
node), and mutant 14 is set aside as before. The ``workload`` run gives an engine duty of 100% (2012
lane groups in 2012 cycles) in both revisions. A copy of the bench that waits 24 cycles after each
payload gave 57.4% and ``BENCH FAIL``, and a copy whose ``resets`` run never lowers ``rst_n`` failed
on the tracker and matcher reads and on the hits after the reset. In the base revision this bench
reaches no lane group of one byte that ends a beat (``class_window.sv`` line 41, ``rule_tracker.sv``
line 35) and no command 2 that waits while a flow change is in flight (``context_store.sv`` line
110), both of which the cluster testbench reaches. Neither bench reaches a fill whose second half
comes late or the swap sequence's default state (lines 114 and 115), because the Interface sends
the two halves on consecutive cycles. In the ECO revision the lane group of one byte is reached
and the other three are left (lines 112, 116 and 117 of its context store).

Gate-level simulation, power, IR drop, the goals and the record were not run, because they need
the layouts. Both engine configurations have to be signed off again: gate-level simulation now runs
this bench on both netlists, power and IR drop take their activity from its ``workload`` run
(4324 core cycles, where the cluster's run of 4.9 us gave 36.2 mW), and the bench figures
``bench_workload_start_ns`` and ``bench_workload_end_ns`` move from 2987 and 4848.6 ns to 2038 and
3887.8 ns, while ``bench_max_latency_cycles`` is no longer printed at this level. The cluster
configurations read none of the changed files, but their power and levels checks read the engine's
report, so both clusters are signed off again after their engines.

Gate-level simulation
---------------------

The first whole sign-off run of the base engine on this bench, R44 at commit 8f40e6e (32.4 min on
7 cores, peak 16.6 GiB), failed in gate-level simulation alone, on the ``lru`` run of both
netlists::

    FAIL  gatesim      14 of 16 items passed, 1633 s
            fail synth/test=lru: fails from seed1, seed2, seed3: BENCH FAIL, after: ERROR cycle 698 ring 158: slot 6 evicted half 0 000000084ebb8977d21f068a5fce913f98b261dc4ebb8977d21f068a5fce913f, expected 00000008fc13d9fbfc13d9fbfc13d9fbfc13d9fbfc13d9fbfc13d9fbfc13d9fb
            fail final/test=lru: fails from seed1, seed2, seed3: ...
    SIGNOFF FAIL dpi_engine (not signed off): 27 passed; failed: gatesim; ...

The gate-level runs start every register, every SRAM word and the bench's own variables from
random values (``+verilator+rand+reset+2`` with seeds 1 to 3), and from all ones. The ``lru`` run
never loaded the class table. A saved context holds the class vectors of the bytes seen last, one
from each lane's copy of the class table, so the evicted half 0 held four different power-up words
of address 0 (``98b261dc``, ``5fce913f``, ``d21f068a`` and ``4ebb8977``, lanes 0 to 3), while the
model took the power-up value of its own table (``fc13d9fb``). The RTL runs of the bench,
coverage and mutant checks start every variable at zero (no ``+verilator+rand+reset``), and the
gate-level runs from all ones start the copies and the model at one value too, so these passed. The
fault was the bench's, not the design's: the Interface has the class tables loaded before traffic,
and the ``patterns``, ``limits``, ``workload`` and ``resets`` runs load them. The ``lru`` run now
loads the class table after its reset (``tb/dpi_engine_tb.sv``, ``run_lru``), and ``eco/tb.patch``
was written again with its hunks four lines lower, with no other change. With that bench, on the
same layouts (``--only function,gatesim`` at ``-j 2``, with coverage and mutants run with them;
runs R46 and R47)::

    base:  PASS  gatesim      16 of 16 items passed, 1047 s
           PASS  mutants      2 of 2 items passed, 1318 s
    ECO:   PASS  gatesim      16 of 16 items passed, 1006 s
           PASS  mutants      2 of 2 items passed, 1303 s

The first ECO run of these checks read the ECO sources built before the change and failed as R44
did; ``make eco-sources`` then copied and patched the new bench, and the run above followed. The
mutant survivors are those of the Survivors section in both revisions. Whole sign-off runs of both
engines on this bench follow in ``runs/release.rst``.

The two runs of the same commit made in the earlier session, R40 (base) and R41 (ECO), ended on a
machine that was then replaced, and their reports were lost with its build folder. The figures
that they wrote to ``runs/signoff.csv`` equal R44's, so R40 most likely failed in the same way;
neither result is known, and neither is used.
