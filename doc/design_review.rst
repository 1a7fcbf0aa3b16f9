Design review
=============

The architecture plan was reviewed against the statement of work before any design work started. Each finding below was shown
with a failing case, and the plan was fixed before the specification was written. Serious findings
would have lost data, broken a stated figure or a target. Minor ones would have failed in a corner case or left no margin.
A second review of the plan, made after the RTL was written, gave DR18 to DR21. The design already had the fixes for three of
them, and the fourth changed how the core reset is taken.
A review of the functional ECO as built, against the statement of work, gave DR22 to DR24. It found the ECO's RTL right in
every case worked through, and three faults in its layout script, configuration and documents.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Flows X and Y of one engine arrive interleaved beat by beat. A save before every restore gives 32 issue cycles in 48
       (66.7%) against the required 16 in 18.
     - serious
     - On each context macro the incoming context is read first and the outgoing one written a cycle later. A change after a run
       of two or more groups costs nothing, and one after a one-group run at most two cycles.
     - ``interleave`` run with the duty measured, and the reference model's cycles
   * - DR2
     - Flow N misses and the engine names the slot of flow F. F's start of packet, looked up just before or during the eviction,
       still finds F resident and runs on a context that is being evicted or refilled.
     - serious
     - Both flows of a swap are marked busy once the victim is named. The victim slot is checked against the open packets and the
       lookups in flight, and refused on a match.
     - the swap models in ``models/``, and the ``swaps`` run with the victim flow's start of packet on every cycle of a swap
   * - DR3
     - A slot with an open packet waiting for a credit, a paused packet, or a closed flow whose last groups are still in E0 to E4
       has no queued beat, so it can be named victim. Its context is evicted before its save, or its late save overwrites the fill,
       and the flow's hit order breaks.
     - serious
     - A slot is pinned from the start-of-packet lookup that names it until its last context write and last hit have left the
       engine. A closed slot counts as empty only once the empty context is written.
     - the pipeline model in ``models/``, the ``swaps`` run with full queues under all-miss traffic, with a close followed by a
       swap into the same engine, and with a flow kept resident while its groups or hits are still inside the engine
   * - DR4
     - A one-beat packet of spilled flow 7 and flow 7's next start of packet one cycle later both read "spilled, entry j" before
       the busy mark lands. Two swaps start, a victim's context is lost and flow 7 owns two slots.
     - serious
     - Each start of packet is compared with the lookups in flight and both flows of the swap in flight, and waits until the flow
       table write lands.
     - the swap models, and the ``swaps`` run with one-beat packets of one spilled flow back to back
   * - DR5
     - The victim's context is written into the incoming flow's spill entry, and the slot is then filled from that entry, so the
       incoming flow gets the victim's context.
     - serious
     - The incoming entry is read into a 512-bit staging register first, then the victim is written over it, then the slot is
       filled from the register.
     - the data and ownership checks of the swap models, and a ``swaps`` case with a match that spans a spill and a restore
   * - DR6
     - Counting every register, byte 15 of a start-of-packet beat reached the hit port in 13 to 14 cycles against a limit of 12.
     - serious
     - The flow table is addressed straight from ``pl_flow`` beside the payload pins, one dispatch register drives the engines, and
       ``hit_merge`` registers straight from the engine pins, so 2 + 6 + 1 + 3 = 12.
     - the ``latency`` run's ``max_latency_cycles``, and the placed timing of the ``pl_flow`` to flow table path and of the
       dispatch and hit buses in ``runs/``
   * - DR7
     - With 16 rules firing on every byte a group makes 64 hits, while the hit port takes one a cycle and E1 to E4 never stall, so
       hits were overwritten.
     - serious
     - ``hit_queue`` holds one entry of 64 fire bits per group, and E0 issues a group only when an entry is free for every group
       in flight.
     - the ``hit_burst`` run with every rule firing on every byte and ``hit_ready`` toggling, checked hit for hit
   * - DR8
     - A command written while the core is in reset waited forever. After a ring reset, or a reset between a command's words, a
       data word was taken as a header and every later command was out of frame. A ring reset could change held data under a core
       write.
     - serious
     - Headers are marked with ``first``, a node drops and counts a command while its handshake is busy, core-targeted commands
       complete at once with an error while the core is in reset, and held data is not reset.
     - the ``resets`` run, a command in the first ring cycle after ``ring_rst_n`` rises, and the ``ring``
       run with commands closer than the stated spacing
   * - DR9
     - The disarmed state is 32767, so a limit of 32767 fires every B with no A.
     - serious
     - The limit takes 1 to 32766, a state of 32767 never fires, and the empty context sets every tracker to 32767.
     - ``trackers`` cases at limit 32766 with distances 32765, 32766 and 32767, and the reference model's unit tests
   * - DR10
     - Six macros take 4,517 um2. At 25,000 cells with scan flops, hold buffers and growth, 48% needs about 137 um a side, not
       130, and four engines need 584 um, not 560.
     - serious
     - The engine side is derived from the trial synthesis area at the chosen ``MATCHERS`` with hold buffers and about 15%
       growth, and the cluster is four sides and three channels by half of that.
     - the first synthesis record and the utilization at placement, in ``runs/``
   * - DR11
     - A beat offered on the edge that starts a reset was acknowledged and lost, and a start of packet before the table pass read
       unwritten entries.
     - minor
     - ``pl_ready`` and ``hit_valid`` are forced low by the asynchronously asserted reset, and ``pl_ready`` stays low for
       2 + 256 cycles after it.
     - the ``resets`` run with an access in the first cycle after each reset
   * - DR12
     - A close followed at once by the same flow kept the old window and trackers.
     - minor
     - A close is a flow change to the empty context.
     - the ``trackers``, ``swaps`` and ``interleave`` runs
   * - DR13
     - The tracker restore came from the SRAM output inside the one-cycle tracker loop (240 ps).
     - minor
     - Half 1 is read a cycle earlier into staging flops.
     - the placed timing of the tracker loop in the engine placement record (run R2, +87.5 ps)
   * - DR14
     - With a ready signal across the partition boundary, a hit was taken twice.
     - minor
     - ``hit_`` runs on credits into a skid buffer of at least two entries.
     - the ``hit_burst`` run with ``hit_ready`` toggling every cycle
   * - DR15
     - The four class table copies disagreed while they were written by separate commands, so a match depended on the lane.
     - minor
     - One write updates all four copies in one core cycle.
     - the ``ring`` run with a class table write during traffic
   * - DR16
     - The duty figure counted stalls that are not flow changes and had 0.09 points to spare.
     - minor
     - Duty is measured with ``hit_ready`` high, sparse hits and no ring writes.
     - the ``workload`` run
   * - DR17
     - The ECO's 16 flops would push a full chain past 1,000 flops and load frozen clock leaves.
     - minor
     - Engine chains are stitched to at most 984 flops, and the leaves beside the trackers are sized for 16 more sinks.
     - the floorplan and scan check (chains of 655 to 657 flops in run R2), and the ECO run, which is not run yet
   * - DR18
     - Flow V, the least recently used flow of engine 0, sends a one-beat packet while a miss asks engine 0 for a victim. Its
       lookup is over and its packet closed, so neither check of the plan holds V, and its beat reaches the engine only after the
       engine has named V's slot. V's bytes then run on the incoming flow's context.
     - serious
     - Already in the design. A miss holds the payload stream, so no beat leaves the ingress between the missing start of packet
       and the swap's table write. The engine also judges its answer against the slots that it holds in the cycle it answers, and
       the cluster refuses a slot that had a beat in the dispatch register in that cycle or the two before.
     - the ``swaps`` run, with a one-beat packet of the least recently used flow sent just before a miss into its engine, at
       every spacing up to the victim request
   * - DR19
     - Flow B follows flow A's run for two groups, and flow C's change issues two cycles after B's. B's half 1 must be read in E1,
       but A's final trackers exist only from E3, so A's write can't follow that read by one cycle. Written at E3 it meets C's
       half 1 read on the single-port macro, and written later it leaves C an old value when C is A.
     - serious
     - Already in the design. The outgoing trackers wait in the staging flops and are written in the first cycle after E3
       without a half 1 read, one or two cycles after it. A change back to the flow saved at the change before takes its
       trackers from the staging flops. No flow change costs more than two cycles.
     - the ``interleave`` run, with 48 sequences at full rate of runs of one, two and three groups between flow changes and the
       next flow new or the first one again, each held to the flow-change cost
   * - DR20
     - ``rst_n`` falls 250 ps before an edge of ``clk`` while a beat is offered. ``pl_ready``, gated by the asynchronously
       asserted reset, falls about 200 ps before the edge, but the neighbour may take 365 ps from it to its flops, which can then
       disagree on whether the beat was taken, or go metastable. ``hit_valid`` does the same to the policy engine, and no timing
       check covers a path from an asynchronous pin.
     - minor
     - The core reset is synchronized on ``clk`` at assertion as well as release, in the cluster and in each engine.
       ``pl_ready`` and ``hit_valid`` are driven straight by flops that take it one edge before the logic behind them, so they
       change only on clock edges and no transfer reaches logic in reset. This replaces the gating of DR11, and ``rst_n`` must
       now stay low for at least two rising edges. The ring reset is taken the same way on ``ring_clk``, since a reset that
       is asserted between edges also reaches the flop of ``ring_out_valid`` inside its setup window.
     - the ``resets`` run, with the ports checked after each edge from the fall of ``rst_n``, and a beat and a hit offered on the
       edges before they close
   * - DR21
     - ``hit_ready`` is low, and flow F's last hit, at offset 9,000, waits in the cluster's buffer for engine 0. F's slot is no
       longer pinned, so a miss evicts F, and a new connection on F's handle misses into engine 1. Its hit at offset 40 leaves
       first when engine 1 is next in the round-robin, and the policy engine takes the old connection's hit for the new one's.
     - serious
     - Already in the design. A miss is served only once no hit of its flow waits in the cluster's buffers or on an engine's hit
       pins, and a hit still inside an engine pins its slot, so its flow can't miss. The Interface states the order of a flow's
       hits across closes and moves.
     - the ``swaps`` run, with a flow closed while its hits wait behind a low ``hit_ready``, its slot taken by a miss, and its
       handle reused by a miss steered to another engine
   * - DR22
     - Repair resizes a tracker-loop cell in place (30 cells in the ECO). Its place and orientation don't change, so the ECO
       script's net signature, which leaves out the master, keeps its nets' old wires and access vias, which may miss the new
       master's pins or touch other shapes. No check run on the ECO layout judged routing, DRC or LVS.
     - serious
     - The signature holds the master. The script lists every net that it sends to the router and stops if a pin of a resized
       cell keeps a wire. On the rebuilt layout the incremental global route had already removed the wires of all 94 nets of
       the resized cells.
     - the script's stop, seen to fire on the base layout with one cell resized by hand (R27), and the routing, DRC and LVS
       checks of the ECO engine's whole sign-off run (R28)
   * - DR23
     - A repair that resizes thousands of frozen cells, as the ECO's first trial did (14,534), passes the configuration's
       goals, which bound only cells added (250) and moved (50).
     - minor
     - The goals bound cells added (240), moved (20) and resized (40), so that together they stay within the 300 cells per
       engine of the specification.
     - the goals check of the ECO engine, with its output in the ECO's run record (R27, R28)
   * - DR24
     - The specification says that the ECO's flops fit into one chain, while they take the chain places of the removed
       ``active_spare`` flops. The resized count is 36, 30 and 5 in three places.
     - minor
     - One account, counted by the sign-off's frozen check from the final database: 214 cells added, 32 removed, 30 resized,
       7 moved. The specification, the ECO's run record and the configuration's comment give it.
     - the frozen and goals checks of the ECO engine (R27, R28)

One finding was not taken. It read that the platform ships a simulation model of ``fakeram7_64x256``. Its LEF and Liberty are
complete, but its Verilog is an empty stub, so the project writes the model, and the plan says so.
