Interface
=========

Isabelline-DPI is seen from outside through the payload port, the hit port, the configuration ring and the scan ports.
Inside, the cluster talks to each inspection engine over the ``in_``, ``hit_``, ``ctx_`` and ``ring_`` port groups.
This page gives what is visible at those ports and in the ring's registers, cycle by cycle where it matters.
Cycle numbers count rising edges of ``clk``; a transfer happens on the edge at which valid and ready are both high.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``clk``
     - core clock, 909 ps. Every unit but the ring nodes.
   * - ``ring_clk``
     - ring clock, 4.0 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - core reset, active low, asynchronous at the pin. Taken on ``clk`` inside each level by a two-flop synchronizer, at assertion and
       release alike, so it must stay low for at least two rising edges of ``clk``.
   * - ``ring_rst_n``
     - ring reset, active low, asynchronous at the pin. Taken the same way on ``ring_clk``, so it must stay low for at least two
       rising edges of ``ring_clk``.

Scan shift runs both clocks at 10 ns with ``scan_en`` high. ``ring_clk`` may stop outside its reset while no command is in flight.

Core reset alone
   Clears the flow table, slot map, open-packet table, beat and hit queues, engine contexts (every slot reads as the empty context),
   matcher patterns and tracker limits. The class tables keep their contents. Beats and hits in flight are lost. Counting the rising
   edges of ``clk`` from the first one after ``rst_n`` falls, ``pl_ready`` and ``hit_valid`` are low after edge 3 (edge 4 when ``rst_n``
   falls within the synchronizer's setup window), whether or not ``rst_n`` has risen by then. A transfer on edge 3 or earlier completes
   as usual, and the logic behind the ports is reset from the next edge, so no transfer reaches it while it is in reset. A beat taken on
   those edges is lost, and a hit taken on them is a hit of the traffic before the reset. ``pl_ready`` rises again after the 259th
   rising edge after ``rst_n`` rises: three cycles for the synchronizer and the port stage, and 256 while the flow table and slot map
   are written. Ring commands addressed to any node complete at once with the error bit set and write nothing while the core is in
   reset, except a read of status register 0, which the node answers from its own count. The ring keeps running. A write whose
   handshake with the core meets a core reset is answered with done or error, and
   the register then reads as the written value or as its reset value, never as an older one. After power-up the ports are undefined until edge 3 of the first reset, and what they show on
   those edges is no transfer.

Ring reset alone
   Clears the ring nodes' framing and handshake state. A command held in a node when the reset falls is lost and never applied in part.
   On the first three rising edges of ``ring_clk`` after ``ring_rst_n`` falls, a reply can leave as a header without its data word.
   Held command data is not reset. Patterns, limits, class tables and traffic are not affected. Ring words that arrive before the
   third rising edge of ``ring_clk`` after ``ring_rst_n`` rises are ignored.

Payload port
------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``pl_valid``
     - in
     - 1
     - a beat is offered
   * - ``pl_ready``
     - out
     - 1
     - the beat is taken on this edge; driven straight by a flop
   * - ``pl_data``
     - in
     - 128
     - 16 bytes, byte 0 in bits 7:0, first in stream order
   * - ``pl_flow``
     - in
     - 9
     - flow handle
   * - ``pl_sop``, ``pl_eop``
     - in
     - 1
     - first and last beat of a packet (both on a one-beat packet)
   * - ``pl_bytes``
     - in
     - 4
     - valid bytes minus one. Bytes ``pl_bytes+1`` to 15 are ignored
   * - ``pl_close``
     - in
     - 1
     - read only with ``pl_eop``: the flow ends after this packet

An offered beat holds, with ``pl_valid``, until it is taken. A packet is opened by its start-of-packet beat and closed by its
end-of-packet beat. A taken beat is dropped, and counted in the cluster's status register 1, when it breaks one of these rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - Dropped beat
   * - a start of packet names a flow that already has an open packet
     - the start-of-packet beat (the open packet stays open)
   * - a start of packet arrives while four packets are open
     - the start-of-packet beat
   * - a beat without ``pl_sop`` names a flow with no open packet
     - that beat
   * - ``pl_bytes`` is below 15 on a beat without ``pl_eop``
     - that beat (its packet stays open)

A dropped start of packet opens no packet. Every dropped beat is still acknowledged by ``pl_ready``. A close on a flow makes its
next byte start from the empty context, so its byte offsets restart at 0 and no match spans the close.

Hit port
--------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``hit_valid``
     - out
     - 1
     - a hit is offered; driven straight by a flop
   * - ``hit_ready``
     - in
     - 1
     - the hit is taken on this edge
   * - ``hit_flow``
     - out
     - 9
     - flow handle
   * - ``hit_rule``
     - out
     - 4
     - rule tracker number
   * - ``hit_offset``
     - out
     - 32
     - flow byte offset of the byte that completed the second match, modulo 2^32

While ``hit_valid`` is high and ``hit_ready`` low, the hit fields hold. Hits of one flow leave in the order of its bytes on ``pl_``,
and within one byte in rule order. This holds across a close and across a move of the flow to another engine, so every hit of a
connection leaves before the first hit of the next connection on the same flow handle. Hits of different flows in one engine leave
in the order of their lane groups. Hits of different engines are merged round-robin, and their relative order is free.

Latency
   For a resident flow on an idle engine, with ``hit_ready`` high and no swap or ring write in progress, a hit caused by byte *b*
   (0 to 15) of a beat taken on edge *c* is valid from edge *c* + 9 + *b*/4 (integer division), so at most *c* + 12.
   The testbench measures this figure as ``max_latency_cycles``.

Throughput
   Each engine issues one lane group of four bytes a cycle. A change of flow in an engine costs no cycle after a run of two or more
   lane groups of one flow and at most two cycles after a one-group run. Back-to-back 64-byte payloads of different flows therefore
   keep each engine issuing at least 16 of every 18 cycles (``engine_duty_pct`` at least 88.8) with ``hit_ready`` high and sparse hits.

Inspection function
-------------------

Each byte of a flow is looked up in the engine's class table, which gives a 32-bit class vector (bit *k* set: the byte is in class *k*).
All four copies of the table in an engine hold the same contents.

Matcher *m* holds a length *L* (1 to 8), an enable and one class index *c[p]* (0 to 31) for each position *p* below *L*.
It matches at byte *i* of a flow when it is enabled and, for every *p* below *L*, byte *i* - (*L* - 1) + *p* is in class *c[p]*.
Bytes before the start of the flow, or before its last close, are in no class, so no match reaches back past them.

Tracker *t* holds matcher numbers *A* and *B*, a limit (1 to 32766, 0 turns it off) and a state *d* of 15 bits, where 32767 means
disarmed. For each byte of the flow, in order:

#. *d* rises by one unless it is 32767 (32766 becomes 32767, which disarms).
#. If matcher *B* matches at this byte and 1 <= *d* <= limit and *d* is not 32767, the rule fires with this byte's offset and *d*
   becomes 32767.
#. If matcher *A* matches at this byte, *d* becomes 0.

So *B* is judged before *A* arms within one byte, and *d* is the distance in bytes from the most recent unpaired *A*.
A matcher number at or above ``MATCHERS`` never matches. Each firing gives one hit (flow, rule *t*, offset of the byte).

ECO revision
~~~~~~~~~~~~

In the ECO revision a rule reports at most once per flow between two closes. Each tracker *t* of a flow has a fired bit *f*, held
in bit 240 + *t* of context half 1. In step 2 above the tracker is disarmed exactly as in the base design, but the rule fires only
if *f* is 0, and firing sets *f*. Steps 1 and 3 are unchanged, so every field of the context but the spare bits has the same value
in both revisions, and a fired rule's tracker still arms and disarms. A close clears every fired bit of its flow, because the flow
restarts from the empty context. The fired bits travel with the context through saves, swaps and the spill store, so a flow keeps
its fired rules when it moves to another engine, and a context filled over ``ctx_in_`` with spare bit *t* set has rule *t* fired.
Several firings of one rule in one lane group give one hit, at the first of them. The bytes of a closing packet still see
the fired bits, which are cleared for the bytes after the close. A core reset empties every slot, so it clears them too. Writing
a tracker over the ring leaves the fired bits of every flow as they are.

Context word
------------

A flow's context is 512 bits in two halves, held in an engine slot or in a spill entry, and carried over ``ctx_`` in two beats,
half 0 first.

.. list-table::
   :header-rows: 1

   * - Half
     - Bits
     - Field
   * - 0
     - 32*k+31 : 32*k, k = 0 to 6
     - class vector of the byte k+1 places before the next byte (k = 0 is the most recent)
   * - 0
     - 255 : 224
     - byte counter: offset of the next byte of the flow
   * - 1
     - 15*t+14 : 15*t, t = 0 to 15
     - state *d* of tracker t
   * - 1
     - 255 : 240
     - spare, carried through unchanged and zero in the base design (the fired bits in the ECO revision)

The empty context has half 0 all zero, every tracker at 32767 and the spare bits zero.

Configuration ring
------------------

The ring runs on ``ring_clk``. Words enter at ``ring_in_`` and leave at ``ring_out_``, passing node 0 (the cluster) and then
nodes 1 to 4 (engines 0 to 3). ``ring_*_valid`` marks a word, and ``ring_*_first`` marks the header word of a command.
A command is a header followed by one data word, the next valid word after the header.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1 for a write, 0 for a read
   * - 30:28
     - node: 0 cluster, 1 to 4 engines 0 to 3, 7 every engine (writes only)
   * - 27
     - error, set by a node that could not carry out the command. Sent as 0
   * - 26
     - done, set by a node that carried it out. Sent as 0
   * - 25:24
     - space: 0 class table, 1 matcher registers, 2 tracker registers, 3 status registers
   * - 23:16
     - zero
   * - 15:0
     - address within the space

A node passes words that are not for it to its output two ``ring_clk`` cycles later, unchanged. A word for no node leaves
``ring_out_`` 11 ``ring_clk`` cycles after it enters ``ring_in_``. A node takes a command for itself off the ring, carries it out
through a request/acknowledge handshake with the core, and then sends the header, with done or error set, and the data word, which
on a read carries the value read and on a write the word that was sent. The error bit is set, and nothing written, for an address
outside the space, a write to a read-only register, a read sent to node 7, or any command while the core is in reset, except a read
of status register 0, which the node answers from its own count. The data word of a reply with the error bit set is the word that
was sent. Done and error are ORed into the header, so a write to node 7 returns done from the engines that took it.

A node that is still busy with its last command when another command for it arrives drops the new command, returns nothing for it,
and counts it in its status register 0. A header that is not followed by its data word before the next header is dropped the same way.

Command spacing
   The host sends the data word within 4 ``ring_clk`` cycles of its header, and starts each command at least 16 ``ring_clk`` cycles after
   the header of the one before, or 40 cycles after a write to node 7. A node then never drops a command, commands leave ``ring_out_``
   in the order they entered, and every command returns within 30 cycles (60 for node 7).

.. list-table:: Engine registers (nodes 1 to 4, and 7 for writes)
   :header-rows: 1

   * - Space
     - Address
     - Bits
     - Contents
     - Reset
   * - 0
     - byte value 0 to 255
     - 31:0
     - class vector. A write updates the four copies in one core cycle in which no lane group issues. A read returns copy 0
     - kept, undefined after power-up
   * - 1
     - 2*m
     - 29:0
     - class indices of positions 0 to 5 of matcher m, 5 bits each, position 0 in bits 4:0
     - 0
   * - 1
     - 2*m + 1
     - 13:0
     - bits 9:0 class indices of positions 6 and 7, bits 12:10 length minus one, bit 13 enable
     - 0
   * - 2
     - tracker t, 0 to 15
     - 26:0
     - bits 14:0 limit, bits 20:15 matcher A, bits 26:21 matcher B
     - 0
   * - 3
     - 0
     - 15:0
     - commands dropped by this node (read only, saturating)
     - 0 at ring reset
   * - 3
     - 1
     - 7:0
     - ``MATCHERS`` (read only)
     - constant

.. list-table:: Cluster registers (node 0)
   :header-rows: 1

   * - Space
     - Address
     - Bits
     - Contents
     - Reset
   * - 3
     - 0
     - 15:0
     - commands dropped by this node (read only, saturating)
     - 0 at ring reset
   * - 3
     - 1
     - 15:0
     - payload beats dropped by the packet rules (read only, saturating)
     - 0 at core reset

Unused register bits read as zero. A write to space 1 or 2 takes effect between two lane groups, for every field of the register
at once. Earlier groups use the old value of the whole register and later groups the new value. The class tables are loaded by
the host after ``rst_n`` rises, before traffic uses the byte values concerned.

Scan
----

``scan_en``, ``scan_in[45:0]`` and ``scan_out[45:0]`` serve 46 chains. Chain 10*e + i is chain i of engine e (i = 0 to 8 on ``clk``,
9 on ``ring_clk``), and chains 40 to 44 are the cluster's own on ``clk``, 45 on ``ring_clk``. ``scan_out`` is tied low until the chains
are stitched. Scan flops invert, so a chain of *n* flops returns its input inverted *n* times.

Engine partition ports
----------------------

Every engine port is driven by a flop or drives a flop, with only buffers between. The exceptions are ``in_valid`` and
``in_slot``, which also reach the check of command 0's answer, so that the answer never names the slot of a beat taken on its
own edge. The cluster ties ``engine_id`` to the engine's number.

.. list-table::
   :header-rows: 1

   * - Group
     - Signal
     - Dir
     - Width
     - Meaning
   * - in
     - ``in_valid``
     - in
     - 1
     - a beat for this engine, one cycle
   * - in
     - ``in_data``, ``in_bytes``, ``in_sop``, ``in_eop``, ``in_close``, ``in_flow``
     - in
     - 128, 4, 1, 1, 1, 9
     - the beat as taken on ``pl_``, broadcast to all engines
   * - in
     - ``in_slot``
     - in
     - 6
     - the slot that holds the flow's context
   * - in
     - ``in_credit``
     - out
     - 1
     - one cycle for each beat whose last lane group has issued
   * - hit
     - ``hit_valid``, ``hit_flow``, ``hit_rule``, ``hit_offset``
     - out
     - 1, 9, 4, 32
     - one hit, one cycle
   * - hit
     - ``hit_credit``
     - in
     - 1
     - one cycle for each hit that leaves the cluster's buffer for this engine
   * - ctx
     - ``ctx_cmd_valid``, ``ctx_cmd_op``, ``ctx_cmd_slot``
     - in
     - 1, 2, 6
     - swap command: 0 name a victim, 1 mark the slot most recently used, 2 evict and fill the slot
   * - ctx
     - ``ctx_victim_valid``, ``ctx_victim_slot``
     - out
     - 1, 6
     - the victim named for command 0
   * - ctx
     - ``ctx_out_valid``, ``ctx_out_data``
     - out
     - 1, 256
     - the evicted context of command 2, half 0 then half 1 on consecutive cycles
   * - ctx
     - ``ctx_in_valid``, ``ctx_in_data``
     - in
     - 1, 256
     - the filling context of command 2, half 0 then half 1 on consecutive cycles
   * - ring
     - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_first``, ``ring_out_data``
     - in, out
     - 1, 1, 32
     - the ring through this engine's node, on ``ring_clk``
   * - other
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``engine_id``, ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     -
     -

Beat credits
   The cluster holds 4 credits for each engine after reset and spends one for each ``in_valid``. The engine returns one on ``in_credit``
   for each beat once its last lane group has issued, so it never holds more than 4 beats.

Hit credits
   The engine holds 4 credits after reset, spends one for each ``hit_valid`` and gets one back on ``hit_credit``. The cluster keeps a
   buffer of 4 hits for each engine, so the hit port's backpressure reaches the engine only through these credits and its beat credits.

Swap commands
   Command 0 is answered on ``ctx_victim_valid`` within 4 cycles when the engine takes at most one beat from the command's edge
   until the answer. Each beat for the slot that the search would name delays the answer by one or two cycles. The engine never
   names a slot that has a beat in its input flop, queue or pipeline, a context write pending, or a hit queued, and prefers an empty
   slot (one whose flow was closed, or never used since reset) to the least recently used one. The cluster refuses a victim whose
   slot holds an open packet, a start-of-packet lookup in flight, or a beat in the dispatch register or sent in the last two cycles:
   it sends command 1 for that slot and then command 0 again. Command 1 also takes away an empty slot's preference until the engine
   next holds a beat for it, so a refused empty slot is not named again at once. Command 1 for a slot that has a beat, a context
   write or a hit in the engine at that moment leaves its preference as it is. Command 2 evicts the slot: once its context macros
   are free the engine sends the slot's context on ``ctx_out_``. The cluster answers, at any later cycle, with the new context on
   ``ctx_in_``. Until both halves are written the engine issues no lane group that changes flow, and groups of the flow in progress
   go on. One command 2 is outstanding at a time in each engine. The cluster starts serving a miss only when none of the missing
   flow's hits waits in its hit buffers, because the flow may be filled into another engine whose hits would then overtake the older
   ones.

Context macro access
   On each context macro the incoming flow's half is read first and the outgoing flow's half written later. Half 0 is read in E0 and
   written in E1, and a flow change waits while the one before it is in E1, so that the two never meet. Half 1 is read in E1. The
   outgoing trackers are taken into staging flops in E3 and written in the first later cycle without a half 1 read, which is one or two
   cycles after E3. A change back to the flow that the change before it saved takes that flow's trackers from the staging flops,
   because their write may still be pending. Evict reads and fill writes of command 2 take the macros while no flow change is in
   flight.
