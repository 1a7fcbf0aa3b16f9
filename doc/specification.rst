Specification
=============

Isabelline-DPI is a stateful content-inspection cluster in ASAP7 at 1.1 GHz. It takes in-order TCP payload for 512 flows as a
128-bit stream that interleaves up to four packets, inspects each packet in one of four engines at 4 bytes per cycle, and reports
every rule hit as flow, rule and byte offset. Each engine keeps 64 flows in its context store, and the cluster swaps the other
flows with a spill store. Class tables, matcher patterns and tracker limits are loaded over a register ring on its own clock.

The ports, the ring registers, the context word and the swap commands are specified in the Interface document and are not
repeated here.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (planned, synthesized)
     - Macros
   * - cluster (top)
     - ``dpi_cluster``
     - 1
     - 16,000 of its own, 9,135 (run R6)
     - three ``fakeram7_256x32`` (flow table, slot map) and two ``fakeram7_256x256`` (spill store)
   * - inspection engine
     - ``dpi_engine``
     - ``u_engine0`` to ``u_engine3``, one hardened block placed four times in the same orientation
     - 25,000, 45,002 (run R5)
     - four ``fakeram7_256x32`` (class tables) and two ``fakeram7_64x256`` (context store)

The ECO revision of each level is signed off by its own configuration, ``dpi_engine_eco`` and ``dpi_cluster_eco``, with the same
limits, a frozen table and the change's own targets.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 909 ps
     - core, every unit but the ring nodes
   * - ``ring_clk``
     - 4.0 ns, asynchronous to ``clk``
     - the ring nodes of the cluster and of each engine
   * - shift
     - 10 ns on both clock ports
     - scan shift, each chain on its own domain's port

The ``func`` mode holds ``scan_en`` at 0, and capture runs at speed under its constraints. The ``shift`` mode holds ``scan_en``
at 1 with both clocks at 10 ns. Every mode is timed with 27 ps of setup and 8 ps of hold uncertainty, 5% OCV, and a further 10%
derate on the SRAM macros, whose timing view is typical only. Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF.

Both resets are asynchronous at the cluster pins. Each level takes each of them through a two-flop ``synchronizer`` of its own
domain, at assertion as well as release, because a reset that reached ``pl_ready`` or ``hit_valid`` between clock edges could change them inside a
neighbour's setup window, on a path that no timing check covers, and ``ring_out_valid`` likewise on ``ring_clk``. In the cluster the synchronizer's output resets the flops that
drive ``pl_ready`` and ``hit_valid`` and the core side of ring node 0, which is the ring's way into the core. One more flop passes
it on a cycle later to the logic behind them. The port flops are also held low while that later reset is asserted, so they close
one edge before the logic is reset and open only after it has left reset, even after a reset of a single cycle. Each engine resets
all of its core flops from its own synchronizer, so it enters and leaves reset no later than the cluster's logic and at most two
cycles earlier. The beats and credits that cross in those cycles are cleared on both sides. ``rst_n`` must stay low for at least
two rising edges of ``clk``, and ``ring_rst_n`` for two of ``ring_clk``, so that every synchronizer sees them. Both clocks must run
while their resets are asserted. Every other flop resets synchronously or, in the datapath, not at
all, because the ASAP7 scan flops have no asynchronous reset. The behaviour at the ports of each reset alone is given in the
Interface, section Clocks and resets.

After a core reset the cluster writes the flow table and slot map in 256 cycles, one address of both flow table banks and of the
slot map in each cycle. Flow F from 0 to 255 is then spilled to entry F with the empty context, and flow F from 256 to 511 is
resident in engine (F-256)/64, slot (F-256)%64. The spill store is not written, because a flow in the empty-context state never
reads its entry. Every engine slot reads as the empty context after a core reset, because each slot carries an empty mark, so the
context macros need no write. The ring crosses into the core only through a request and acknowledge handshake, with the data held
in ring flops that no reset clears.

Memories
--------

Every macro is single-port with a one-cycle read. Its output is valid only in the cycle after the access, so it is registered or
used in that cycle. The macros sit behind the wrappers ``sram_256x32``, ``sram_64x256`` and ``sram_256x256``. The platform ships
only an empty simulation stub for ``fakeram7_64x256``, so the project supplies its simulation model.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Level
     - Contents
   * - flow table
     - ``fakeram7_256x32``
     - 2
     - cluster
     - one entry per flow, banked on ``pl_flow[0]`` and addressed from ``pl_flow``: state (resident, spilled, empty context), busy,
       engine, slot, spill entry
   * - slot map
     - ``fakeram7_256x32``
     - 1
     - cluster
     - flow handle of each of the 256 engine slots
   * - spill store
     - ``fakeram7_256x256``
     - 2
     - cluster
     - 256 contexts, half 0 in one macro and half 1 in the other
   * - class table
     - ``fakeram7_256x32``
     - 4 per engine
     - engine
     - class vector of each byte value, one copy per byte lane
   * - context store
     - ``fakeram7_64x256``
     - 2 per engine
     - engine
     - half 0 and half 1 of the context of each of the 64 slots

Units
-----

.. list-table:: Cluster
   :header-rows: 1

   * - Unit
     - Work
   * - ``payload_ingress``
     - input register with the flow table read, skid register, packet rules and drop count, table of the four open packets
       (flow, engine, slot), table pass after reset
   * - ``dispatch``
     - one register that drives every engine's ``in_`` pins, beat credits of each engine
   * - ``swap_control``
     - one miss at a time: victim request and check, slot map read, busy marks, staging register, spill writes, fill, table
       writes
   * - ``hit_merge``
     - skid buffer of four hits per engine, round-robin onto the hit port
   * - ``ring_top``
     - ring node 0 and the ring path through engines 0 to 3

.. list-table:: Engine
   :header-rows: 1

   * - Unit
     - Work
   * - ``engine_ingress``
     - input flop, beat queue of four beats, lane group select, class table addresses
   * - ``class_lookup``, ``class_window``
     - four class vectors a cycle, window of 11 vectors
   * - ``matcher_array``
     - ``MATCHERS`` matchers of up to 8 positions on 4 lanes
   * - ``rule_tracker``
     - the one-cycle loop of the 16 trackers
   * - ``hit_queue``
     - fire bits of each lane group, sent one hit a cycle in lane order, then rule order
   * - ``context_store``
     - restore and write-back on the two context macros, evict and fill
   * - ``slot_lru``
     - 64 six-bit age counters, empty marks, victim choice
   * - ``ring_node``
     - the engine's ring node and its registers

``MATCHERS`` was planned at 32 and accepted from 24 to 48. The trial synthesis set it to 24 (see Floorplan). It changes no context
bit and no throughput.

Engine pipeline
---------------

A beat of *n* valid bytes gives ceil(*n*/4) lane groups, and E0 issues at most one group a cycle. The stages are counted from the
cycle in which E0 issues the group.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
     - On a flow change
   * - E0
     - 0
     - lane group select, class table addresses
     - half 0 of the incoming slot is read
   * - E1
     - 1
     - class vectors and window
     - the restored half 0 enters the window, and the outgoing run's half 0 is written
   * - E2
     - 2
     - matchers, each tracker's A and B bits registered (4 + 4)
     - half 1 of the incoming slot is read into staging flops
   * - E3
     - 3
     - tracker loop
     - the trackers load from the staging flops, which then take the outgoing run's half 1
   * - E4
     - 4
     - fire bits queued with flow and base offset
     -

A run is a sequence of groups of one slot. The live context of a run stays in the window and tracker flops and is written back
only when the run ends. A group starts a new run, which is a flow change, when its slot differs from the run's or the run ended
with a close. A close ends the run with the empty context, so a flow that follows its own close restarts from it. E0 issues a group
under these rules:

* ``hit_queue`` has a free entry for every group in flight. Four groups can be in E1 to E4, so the queue holds at least five
  entries to issue every cycle while hits are sparse.
* A flow change waits while the group in E1 is itself a flow change, because that group's half 0 write would meet this group's
  read. A change after a run of two or more groups therefore costs no cycle, and one after a one-group run costs one.
* No flow change issues from the cycle a command 2 is taken until both fill halves are written. Groups of the run in progress go
  on.

The outgoing run's trackers exist only once its last group has left E3, so they can't be written in the cycle after the incoming
half 1 is read. They wait in the staging flops and are written in the first cycle after E3 without a half 1 read. Flow changes
issue at least two cycles apart, so that cycle is the next one or the one after, and never later than the cycle at whose end the
staging flops take the next incoming half 1. A change back to the flow that the change before it saved takes that flow's trackers
from the staging flops instead of the macro, because their write may still be pending. The 16 spare bits of half 1 follow the
trackers: they are restored into the staging flops with them, held in 16 flops of their own while their flow runs, and staged
again with its trackers when it is saved, so that every slot keeps its own. Each context macro takes at most one access
a cycle, and no flow change costs more than stated above. A run with no group to issue stays in the window and tracker flops until
the next flow change.

A slot is pinned while it has a beat in the input flop or queue, a group or write-back in E1 to E4, a context half in the flops
that is not yet written, or a hit in ``hit_queue``. ``slot_lru`` never names a pinned slot. It names an unpinned empty slot (never
used since reset, or closed) before the least recently used unpinned one, and equal ranks go to the lower slot number. A
start-of-packet beat for the slot and a command 1 or 2 make it the most recently used. The empty mark clears at the slot's first
save or fill. A command 1 also takes away an empty slot's preference until the
engine next holds a beat for it. A slot that is pinned when command 1 arrives keeps its preference.

Swap protocol
-------------

The swap protocol moves the context of a flow between an engine slot and a spill entry, and it is the part of the design in which
a context can be lost or duplicated. It was model-checked before its RTL was written, and this section describes it as the models
check it. The 512 flows always occupy exactly 256 slots and 256 spill entries.

Normal operation
~~~~~~~~~~~~~~~~

A start of packet reads the flow table in the cycle it is taken. A resident flow that is not busy opens its packet and goes to the
dispatch register. A spilled flow, or one in the empty-context state, is a miss. The start of packet then stays in the input
register, and at most one more beat is taken into the skid register behind it before ``pl_ready`` falls. The payload stream
therefore waits for every miss. In the pipeline model's timing the swap runs as follows, counted in edges after the start of
packet was taken and with the first victim accepted.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - the start of packet of flow N is taken and reads the flow table
   * - 1
     - the miss starts the swap. The incoming spill entry is read into the 512-bit staging register, or the staging register takes
       the empty context
   * - 2 to 4
     - command 0 to the engine, which names a victim slot S from the pins of the cycle after it takes the command
   * - 5
     - the victim is checked and accepted, and the slot map read of S is issued
   * - 6
     - the victim flow V is known
   * - 7
     - N and V are marked busy
   * - 8 to 10
     - command 2 evicts S. The engine reads the two halves once no flow change is in flight
   * - 11 to 13
     - the two halves arrive on ``ctx_out`` and are written over N's spill entry
   * - 14 to 16
     - the staging register fills S over ``ctx_in``, half 0 then half 1, and V's flow table entry (spilled to N's old entry) is
       written in the first fill cycle
   * - 16
     - N's flow table entry (resident in S) and the slot map are written, while N's start of packet holds the input register
   * - 17
     - the start of packet of N repeats its flow table read
   * - 18
     - N's start of packet enters the dispatch register

A miss therefore holds the payload stream for 18 cycles when the first victim is accepted. Each refusal adds a command 1 and a new
command 0, which is 4 cycles.

The cluster refuses a victim whose slot holds an open packet, is named by a lookup in flight, or has a beat in the dispatch
register or sent in the two cycles before. It then sends command 1 for the slot and command 0 again. A start of
packet whose flow matches a lookup in flight or either flow of the swap waits and repeats its flow table read once the swap's
table write has landed. The flow table has one port. The swap's writes never meet a new lookup, because the missing start of
packet holds the input register, and ``pl_ready`` falls only when the skid register is full. A repeated read yields to both a
write and a newly taken start of packet. The slot map and both halves of the spill store are read
and written only by ``swap_control``.

Changes found by the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models found three faults in the protocol as first planned. Each fix is in the models, and each can be turned off by a
constant to replay its counterexample (``make model-counterexamples``).

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing case
     - Fix
   * - stale lookup behind a miss
     - Flow N misses. The engine names V's slot S, and V's start of packet is taken into the skid register at edge 6, after the
       victim check and before V is known, so its lookup reads "V resident in S" and is not compared with V. After the swap it is
       dispatched to S and runs on N's context.
     - A start of packet uses only a lookup read after the swap's table write has landed. The ingress reads the flow table for the
       beat that enters the input register, never for one that enters the skid register, and reads again in every cycle that a
       start of packet waits. The models drop every held lookup when the table write lands (``REREAD_AFTER_SWAP``).
   * - refusal loop on an empty slot
     - After reset, slots 0 and 1 hold flows 1 and 2 and have never been used. Flow 1 sends a one-beat packet, flow 0 misses, and
       flow 2's start of packet is taken into the skid register, naming slot 1. The engine names slot 1 because it is still
       empty, the cluster refuses it, and command 1 leaves it empty, so the engine names it again in every round while slot 0 is
       free. The payload stream waits forever.
     - Command 1 takes away the slot's preference as empty until the engine next holds a beat for it. The models clear the empty
       mark, which names the same victims (``TOUCH_CLEARS_EMPTY``).
   * - hits of one flow out of order
     - Flow A in engine 0 makes a hit that waits in the cluster's skid buffer for engine 0 while ``hit_ready`` is low. A's slot is
       then unpinned and evicted for another miss. A's next start of packet misses, engine 1 is chosen, and A's next hit reaches
       the port through engine 1's buffer before the older one.
     - ``swap_control`` starts a miss only when no hit of the incoming flow waits in any engine's skid buffer
       (``HIT_ORDER_WAIT``).

Runs with one mechanism removed at a time show which ones the protocol rests on. The pipeline model fails without the refusal of
a slot with an open packet, without the spacing between two flow changes, without the bypass after a close, and when the fill
starts before both evicted halves have arrived. The message model fails without the engine pins. With the first fix in place, the
busy marks, the comparison of a new start of packet with the lookups in flight and the refusal of a slot named by a lookup are no
longer needed for correctness. The refusal of recently sent beats, the engine's hold on flow changes during command 2 and the
evict's wait for free macros are not needed either, because a miss stops every later beat for longer than those paths take. They
can stay as margins that cost little, but none of them is required, and that result holds only for the modeled timing.

Decisions
~~~~~~~~~

The architecture left these points open, and the models fix them as follows. The RTL follows them or the models are changed
first.

* A miss holds the payload stream. The missing start of packet stays in the input register, and one more beat can be taken into
  the skid register, because ``pl_ready`` is a flop.
* A lookup result is used only in the cycle after its read, by the beat in the input register. A start of packet that waits reads
  again.
* The staging read is issued once the victim is accepted, together with the incoming flow's busy mark, so it always precedes the
  victim's spill write.
* Command 2 is sent once the busy marks have landed. The fill starts after both evicted halves have arrived, and N's flow table
  entry and the slot map are written after the second fill half.
* ``swap_control`` asks the engine with the most free beat credits, and ties go to the lowest engine number. The message model
  lets it ask any engine, which covers every choice.
* The engine answers command 0 in the cycle after it takes the command, which is two cycles after ``swap_control`` registers it,
  and counts a command 1 of the cycle before as already made for the refused slot. The age step that the same command 1 gives the
  other slots is counted only after that answer, so with saturated ages the next victim can differ from a strict least recently
  used order. After reset slot k has age k, so an idle engine names slot 63 first,
  which lets a test aim at a known victim. Each beat for the slot that the search would name, taken from the edge of the command until
  the answer, delays the answer by one or two cycles, until the search has seen its pin, and the answer then names another slot.
* An engine with no group to issue keeps its open run in the window and tracker flops, and that slot stays pinned until the
  next flow change in the engine. The models write the open run back at once instead, which pins a slot for less time than the
  RTL does, so the RTL names a subset of the victims that the models allow.
* The two busy marks are written in two cycles, N's first. V's final entry is written in the first fill cycle, once both evicted
  halves are in the spill store, and N's with the slot map after the fill. The models write each pair in one cycle. The payload
  stream is held throughout, so no lookup can fall between the two writes.
* The engine takes command 2 when it arrives if no flow change is in flight, and its hold on flow changes starts in that cycle.

Model results
~~~~~~~~~~~~~

``make model`` generates each verifier with Rumur, compiles it with ``-O2 -mcx16`` and runs it on two threads. Idle fields are
undefined, so states differ only in what matters. A model that errs or runs past five minutes fails the target.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - Checks
     - States
     - Time
     - Result
   * - message model
     - 3 flows, 1 engine of 2 slots, 1 spill entry, 2 packets active, 2 lookups in flight
     - unexpected messages, one live copy of each context, tables agree, traffic can always drain
     - 747,557
     - 39 s
     - pass
   * - message model, two engines
     - 3 flows, 2 engines of 1 slot, 1 spill entry, 1 packet active, 1 lookup
     - as above, and hits of one flow in order
     - 1,378,921
     - 94 s
     - pass
   * - pipeline model
     - 3 flows, 1 engine of 2 slots, 1 spill entry, 2 packets active, 2 beat credits
     - cycle by cycle: one live copy of each context half, each lane group on its own flow's context, one access per context macro
       and cycle, tables agree, no state that stops, at most three refusals per swap
     - 2,276,628
     - 95 s
     - pass

A packet counts as active from its start of packet in the ingress until its end of packet is taken. With at most two active, at
most one slot is refused during a swap and one is always left, as in the full design, where at most four open packets and one
lookup can refuse slots out of 64. The size in each model is the smallest at which a lookup, an open packet and a swap meet on
one slot.

The models leave out the ring, resets, packets that break the packet rules, beats between the first and the last of a packet, and
lane groups (one group a beat). The message model also leaves out closes, and the two-engine case has no victim choice. The
pipeline model has one engine and no hits, so a pin ends when the group leaves E4, and it checks the drain property only on
request (``make model-drain``), because that check raises its run from about 100 s to about 400 s. It passed at the same
state count. Every counterexample above is replayed by
the ``swaps`` testbench run: the victim flow's start of packet on each cycle of a swap, a one-beat packet followed by a miss into an
engine whose only free slot is a never-used one named by the next lookup, and a flow moved between engines while ``hit_ready`` is
low.

Latency and throughput
----------------------

Latency is counted from the edge that takes a beat on ``pl_`` to the edge from which its hit is valid on ``hit_``, for a resident
flow on an idle engine with ``hit_ready`` high and no swap or ring write in progress.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - input register with the flow table read, then the dispatch register that drives the engine ``in_`` pins
     - 2
   * - engine: input flop, class table, window, matchers, trackers, hit register
     - 6
   * - ``hit_merge`` register, taken straight from the engine ``hit_`` pins
     - 1
   * - lane groups 1 to 3 of a 16-byte beat, behind group 0
     - 3
   * - worst byte
     - 12

The sum equals the limit of 12, so no cycle is spare. Each engine issues one group a cycle. A 64-byte payload is 16 groups, and a change
between two such payloads costs nothing, so the duty of 16 in 18 cycles (88.9%) that back-to-back 64-byte payloads of different
flows must sustain leaves two cycles a packet for queue bubbles. The testbench reports the lowest engine's duty as
``engine_duty_pct`` (at least 88.8) and the worst latency as ``max_latency_cycles`` (at most 12). A miss stops the payload stream
for 18 cycles, so traffic in which every packet misses runs at one packet per 18 cycles plus its beats.

Floorplan
---------

The engine is near-square at 48% utilization, counting standard cells, taps and macros over the core. Its six macros take
4,517 um2 (four of 8.36 by 42.0 um and two of 33.25 by 46.8 um). The plan's side of 137 um assumed 25,000 cells. The trial
synthesis (run R1 in the run records) gave 43,700 cells at ``MATCHERS`` = 24, the smallest count in the accepted range of 24 to
48 and the nearest to the plan. A third copy of the window for the matchers' fan-out then brought the engine to 45,002 cells (run
R5), and the floorplan script derives the side from that area:

.. list-table::
   :header-rows: 1

   * - Engine core
     - Area (um2)
   * - synthesized cells
     - 6,124
   * - scan flops over plain flops
     - 475
   * - hold buffers, five on each of the 696 SRAM inputs
     - 254
   * - growth to routing, 15%
     - 1,028
   * - taps
     - 148
   * - six macros
     - 4,517
   * - total at routing
     - 12,546
   * - core at 47.8%
     - 26,244, a side of 162.00 um

The die adds a margin of 1.08 um on each side, for a side of 164.16 um. Placement measures 43.9% utilization before the clock
tree and routing growth, and the routed engine 45.4% (check C2), because routing grew the cells by less than the 15% allowed
above.

The outlines are frozen with the RTL. The engine is 164.16 by 164.16 um (26,948.5 um2) and the cluster 691.632 by 345.870 um
(239,214.8 um2), and both join the specification's limits as goals. ``flow/dpi_engine/floorplan.py`` holds every later netlist
to the frozen core side and reports the side that the estimate above would give. The netlist of the repaired RTL (45,992 cells)
would take 163.08 um at 48%, and fills the frozen core to an estimated 48.3% at routing.

The cluster is a 2:1 rectangle of four engine sides and three channels by half of that. The channels are 11.664 um, the largest
width under 12 um that keeps the engines' pins on the cluster's track grid, so the die is 4 x 164.16 + 3 x 11.664 = 691.632 um by
345.870 um. The engines sit in a row along the north edge, 11.664 um apart, with every engine port on the engine's south edge. The 181.71 um below
the engine row hold the top's own logic along the data flow from west to east: payload pins, ``payload_ingress`` and the flow table at the west
end, ``swap_control`` with the spill store and slot map in the middle, ``hit_merge`` and the hit pins at the east end. The ring and
scan pins are on the south edge. The top's five macros take 6,639 um2 (three of 8.36 by 42.0 um and two of 33.25 by 84.0 um).

Inside the engine the macros are placed R0 or MY with their pin edges facing the core. The context macros sit at mid-height on the
west (half 0, beside the window and matchers) and east (half 1, beside the trackers) edges. The four class tables sit along the
north edge in two facing pairs above the window. The ring enters at the west end of the south edge and leaves at the east end. Gaps
between neighbouring engines, and between an engine and a macro beside it, are at most 12 um.

.. list-table::
   :header-rows: 1

   * - Layer use
     - Engine
     - Cluster
   * - signal and supply
     - M1 to M6
     - M1 to M7
   * - grid
     - M1 and M2 rails, M5 and M6 straps, pins on M6
     - M7 straps over the engines' M6 pins, and the macro grids of the top's SRAMs
   * - reserved
     - none
     - one third of the M7 tracks, in vertical bands free of any cluster metal

M7 runs vertically at a 64 nm pitch, so the cluster's 691.632 um carry 10,807 tracks. The chip buses get 16 bands of 226 tracks
(14.43 um), one centred in each sixteenth of the width, 3,616 tracks or 33.5%. The cluster's M7 straps and wires stay between the
bands, which are routing blockages on M7 in the cluster's layout. The count of bands follows from the engines: with 16 bands 43.2 um
apart each engine's middle lies in a free region, 17 to 20 um from the nearest band centre, where with 12 every engine's middle lay
under a band.

The cluster's M7 straps are pairs of 0.544 um straps, VDD then VSS 0.544 um apart, the widest that M7 takes. The pairs repeat
every 5.376 um across the free regions, and one pair is centred on each engine's middle. Each engine's current enters the cluster's
grid over its 30 M6 supply pins of each rail, which run the engine's whole width, so a strap over the middle of those pins keeps
the path along them short. The first routed cluster, with 12 bands and pairs every 10.752 um, had the straps nearest an engine's
middle 12 to 14 um away and dropped 3.4%.

The static IR drop of 3% per rail (18.9 mV at 0.63 V) is shared as 1.2% (7.6 mV) inside the engine and 1.8% (11.3 mV) in the
cluster grid up to the engine pins, because the drops of the two levels add. The cluster is analysed with source points where the
chip grid lands on its M7 straps. SRAM power is taken as 1.5 mW per 256x32, 3 mW per 64x256 and 5 mW per 256x256, which is 12 mW
in each engine and 14.5 mW in the top's own macros. The logic power comes from the workload run's activity.

Clocking and port budgets
-------------------------

Each level has its own tree on ``clk`` and on ``ring_clk``. The engine's clock pins are on its south edge. The engine budgets are
taken from the mean clock arrival, so the cluster's tree balances the four engine clock pins with the cluster flops that drive and
take the engine ports. Clock gates (ICG cells behind ``clock_gate``, with the test enable on ``scan_en``) serve register banks that load rarely:
matcher patterns, tracker limits and the context staging flops.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Budget outside
     - Left inside at 909 ps, after 27 ps uncertainty
   * - cluster core inputs (``pl_``, ``hit_ready``)
     - 410 ps input delay
     - 472 ps to the first flop or macro pin
   * - cluster core outputs (``hit_``, ``pl_ready``)
     - 365 ps output delay
     - 517 ps from the last flop
   * - cluster ring ports
     - 1.6 ns on ``ring_clk``
     - 2,373 ps at 4.0 ns
   * - engine core ports, both directions
     - 60% of the period, 545 ps
     - 337 ps, with only buffers between the port and its flop
   * - engine ring ports, both directions
     - 60% of the ring period, 2,400 ps
     - 1,573 ps

The engine budgets leave the cluster 545 ps for its own flop, the dispatch and hit buses across up to 300 um of M6 and M7, and the
engine's pin. The flow table is addressed straight from ``pl_flow``, so the input budget covers the path into the macro's address
setup.

Test
----

Every chain holds flops of one clock domain and at most 1,000 of them. Engine chains are stitched to at most 984 flops. The ECO's
16 fired flops take the chain places of the 16 flops that it removes, so no chain grows. The Interface, section Scan, gives the 46 chains and their ports.
ASAP7 scan flops invert and have no reset, so the chains are stitched by location after a first global placement and checked by
the project's own shift simulation. A chain of 984 flops shifts in 9.84 us at 100 MHz.

ECO revision
------------

The functional ECO makes each rule report once per flow (Interface, section ECO revision). The base layout left room beside
the trackers and clock leaves sized for 16 more sinks, and the spare context bits already run through the context macros, the
``ctx_`` ports and the spill store, so the swap protocol carries the fired bits without change. The SRAMs, pins, clock tree and
grid stay frozen, and at most 300 cells are added, moved or resized per engine.

Each tracker has a fired flop in ``rule_tracker``. At a flow change it takes the restored spare bit from the half 1 staging flops,
through a mux like the one in front of the tracker state. The fired bits of a lane group are read from its registered reports
(``e4_fire``) a cycle later, so ``flow_fired``, the running flow's set, is the fired flops ORed with the reports still at E4. A
save stages ``flow_fired`` with the trackers, which keeps it exact when a save follows the flow's last lane group directly and
when lane groups are missing in between. In the loop itself only one gate per report is added: a lane reports only when neither
the flow's fired bit nor an earlier lane of the same group has fired. The fired flops run on the ungated clock, because the
tracker state's clock gate opens only with a lane group, and the last reports of a flow arrive at E4 when the gate may be closed.

The base design's ``active_spare`` register held the running flow's spare bits for the same save, so the ECO removes it with its
16 hold muxes. The fired flops take its places in the scan chains, so every chain keeps its length.

.. list-table:: ECO logic of one engine
   :header-rows: 1

   * - Cells
     - Count
     - Function
   * - ``SDFHx1`` fired flops
     - 16
     - one per tracker, on the clock leaf of the tracker's lane 3 report flop
   * - AND5, AO22, INV, AOI22
     - 64
     - ``flow_fired``, the restore mux and the flop's next state
   * - NOR2, NOR3, AND2, AND3 (LVT)
     - 112
     - report gating at the end of the tracker loop
   * - INV
     - 4
     - restore select and lane group valid in both polarities, each beside its flop
   * - removed: ``active_spare`` and its hold muxes
     - 32
     -

The sign-off's frozen check counts the changes in the final database against the base one. Repair added 11 buffers to the 196
cells above, so 207 cells are added and 32 removed. Repair resized 41 cells in place. The script keeps the slew repair's resizes
and takes back each of the timing repair's whose cell keeps its place and whose old master is no wider, where setup and hold
stay met and no electrical limit is newly broken without it, which left 20. The legalizer shifted seven cells. The wiring of 526
nets changed.

The ECO is a script on the routed base database (``flow/dpi_engine/eco_rule_once.tcl``). It adds the cells and wires them by
the registers' names, places them among the tracker's report flops and legalizes them with every other cell locked, repairs only
failing paths, and routes again the nets whose pins changed. The RTL change is the patch ``eco/rtl.patch``, which ``make``
applies to a copy of the sources for the ECO's synthesis, testbench and sign-off. The cluster's layout does not change: the
engine's abstract written from the ECO database is compared with the base one and must be equal, and the cluster takes the
ECO engine's timing views and layout.

Verification
------------

The reference model in Python (``model/dpi_model.py``) follows this specification and the Interface document. It gives the hits
of every flow in order, and the cycle of each hit for uncontended traffic. Swaps, queueing behind credits and the merge between
engines are modelled at the level of transactions, and the victim choice only where a test announces which engine a miss goes to.
The self-checking testbench of the cluster is written from the specification by someone other than the RTL's author, and checks
every hit against the model's list. Its twelve runs are ``workload``, ``latency``, ``interleave``, ``hit_burst``, ``swaps``,
``ring``, ``resets``, ``protocol``, ``trackers``, ``matchers`` and ``random`` with two seeds. The engine partition is signed off
with the engine-level testbench, which drives one engine through its ports and checks every hit, victim and evicted context against
a reference inside the testbench. Its twelve runs are ``workload``, ``victims``, ``lru``, ``patterns``, ``limits``, ``ring_node``,
``drop_count``, ``resets``, ``victim_answer``, ``tracker_writes``, ``ring_resets`` and ``reply_hold``, and its ``workload`` run
measures ``engine_duty_pct`` on back-to-back 64-byte payloads. The sign-off command's bench may not reach inside the design, so
``make checks`` also runs ``reply_hold`` around the RTL with ``ENGINE_PROBES`` defined, which checks that the ring node holds its
reply from the rise of the acknowledge until the request is seen to fall. The swap
protocol models are in ``models/`` and run with ``make model``, outside CI.
