Integration
===========

Isabelline-DPI is one content-inspection cluster, ``dpi_cluster``, placed four times on the chip. Each cluster contains four copies
of the hardened engine ``dpi_engine`` and 29 SRAM macros in ASAP7, in a 2:1 outline of 691.632 by 345.870 um that uses M1 to M7.
The ports and their cycle behaviour are in the Interface document, and the derivation of the sizes below is in the Specification.
Figures name the run that made them, as recorded in the run records.

Hand-off set
------------

``make handoff`` writes the hand-off set of both revisions under ``build/handoff``, one folder for each level of each revision.
Every file is written from the routed database and the constraints that the level's sign-off run judged.

.. list-table::
   :header-rows: 1

   * - Revision
     - Engine
     - Cluster
   * - base
     - ``dpi_engine``
     - ``dpi_cluster``
   * - ECO
     - ``dpi_engine_eco``
     - ``dpi_cluster_eco``

Each folder holds the files below, where ``LEVEL`` is the folder's name.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.odb``
     - routed database
   * - ``LEVEL.def``
     - routed DEF
   * - ``LEVEL.gds``
     - layout, merged with the standard cell layouts (the cluster's with the engine's layout in all four places)
   * - ``LEVEL.lef``
     - abstract with pins and obstructions, the cluster's with the M7 bands left open
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS, TT and FF, written from the routed block with its extracted parasitics
   * - ``LEVEL.v``
     - routed netlist, with the scan chains stitched
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - parasitics of each extraction corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode, as sign-off judged them, which source the sign-off command's SDC helpers
   * - ``LEVEL.func.resolved.sdc``, ``LEVEL.shift.resolved.sdc``
     - the same constraints written out by the router's timer on the routed netlist, with every helper and variable resolved,
       for tools without those helpers
   * - ``lef_bands.txt`` (cluster folders only)
     - the check that no M7 shape of the cluster's LEF enters a band

The kit has one set of extraction rules, so the slow and fast SPEF of a level have the same content and are handed off under both
corner names. The cluster's netlist instantiates ``dpi_engine`` four times, so a chip that times or simulates the cluster flat also
reads the engine's netlist and SPEF of the same revision. The engine's LEF and Liberty are the views on which the cluster's own
flow was built.

``MANIFEST.json`` in ``build/handoff`` lists every file with its size and sha256, and records the commit of the checkout that
wrote it and whether that checkout had uncommitted changes. For each level it names the sign-off report that judged it, with the
verdict, the version of the sign-off command and the sha256 that the report recorded for the def, the gds and the SDC of each mode.
``make handoff`` writes the manifest only when each level's report (``build/signoff/LEVEL/report.json``) comes from a whole run that
ended in PASS and recorded exactly the handed-off def, gds and SDC, and otherwise stops with the level and the reason.
``MANIFEST.sha256`` holds the same hashes and that of the manifest, for ``sha256sum -c`` in the folder.

Revisions
---------

Release 1.0 is commit df65f32. The release runs of ``make signoff`` at that commit signed off
the base engine (R36), the ECO engine (R37, and again R43), the base cluster (R38) and the ECO
cluster (R45) by whole sign-off runs, in two build folders with the same layouts
(``runs/release.rst``). ``make handoff`` writes the manifest only from reports that passed on
exactly the handed-off files, in the folder that holds them, and neither folder holds all four, so
the manifest of release 1.0 was not written.

The chip should be integrated with the base revision while the customer decides on the ECO. The ECO changes only the inside of the
engines. The engine's LEF written from the ECO database equals the base one (run R21), and the cluster's layout, ports, netlist and
clock tree are those of the base revision (run R22, frozen). The cluster's slack on the ECO engine's views is the base figure to the
picosecond, +27.3 ps of setup at SS and +9.0 ps of hold at FF (run R26). A chip floorplan, grid and routing made with the base
cluster therefore serve both revisions. Taking the ECO means using the ECO folders in place of the base ones, whose LEF files are the
same, and running the chip's timing, DRC and LVS again. The rule that the ECO changes is seen at the hit port, so the
software behind the hits must know which revision the chip carries.

ECO rule, for the customer's approval
-------------------------------------

In the ECO revision each rule reports at most once per flow between two closes. The request states that a rule that has fired
stops re-arming until its flow closes, and that the fired bits travel in the spare bits of the context word. The revision ships
beside the base revision until the customer approves it.

As built, the tracker keeps arming and disarming exactly as in the base revision, and the report is held back instead. Each
tracker *t* has a fired bit, kept in bit 240 + *t* of context half 1, and a lane reports only when neither that bit nor an
earlier lane of the same lane group has fired. The tracker's next-state logic is therefore the base revision's, and the tracker
loop gains one gate per report at its end. The Interface, section Inspection function, gives the rule, and the Specification,
section ECO revision, gives its logic.

In the customer's wording the tracker of a fired rule is held at 32767 (disarmed) until its flow closes. As built it goes on
counting and arming, but every later firing of the rule is suppressed. Before a rule's first firing the two forms are the same,
and after it neither reports the rule again, so they give the same hits. They differ only in the tracker field of a fired rule in
the context word (half 1, bits 15\ *t* + 14 to 15\ *t*), which can hold any state as built and always holds 32767 in the
customer's form. The context word is kept in the engine's context macros and in the spill store and is carried only over the
engine's ``ctx_`` ports, so it never reaches a port of the cluster. The fired bits, the history and the byte counter are the same
in both forms. At the hit port both forms give the same hits, with the same flow, rule and offset, in the same order.

The reference model holds both forms (``eco="gate_reports"`` as built, which ``eco=True`` also selects, and
``eco="stop_rearming"`` for the customer's wording). The test ``tests/test_eco_forms.py`` runs the same stimulus through both and
fails on any difference in the hits or in their order. It also checks that the contexts differ only in the tracker fields of fired
rules. Its stimulus is listed below, with the figures of one run. Each form's expected hits for the ECO testbench's twelve runs
are written again and compared with the committed files, and both forms reproduce them exactly.

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Beats
     - Hits in each form
     - Tracker fields differing at the end
   * - the twelve runs of the ECO testbench
     - 34,269
     - 3,926
     - 662
   * - seeded random traffic of 5,000 packets on 320 flows, with 1,888 misses, 625 closes, 20 core resets and 985 ring writes
     - 11,321 (144,405 bytes)
     - 17,604 (214,589 in the base revision)
     - 208
   * - 300 contexts filled with random contents, fired bits beside armed trackers included, each followed by 64 bytes
     - 19,200 bytes
     - 1,370
     -

The hits of both forms agreed in every part. A second form that re-arms after a fired rule, as the base revision does, was run in
place of the customer's form in a scratch copy, and all 14 comparisons of the test failed on it. The comparison covers the
reference model only, since the customer's form is not built. The RTL of the built form is checked against the same expected hits
by the ECO revision's testbench.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Domain
   * - ``clk``
     - 909 ps (1.1 GHz), 10 ns in shift
     - payload and hit ports, the core and its scan chains
   * - ``ring_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``, 10 ns in shift
     - ring ports, the ring nodes and their scan chains

The port budgets below count from the mean clock arrival at the cluster's port registers, not from the clock pin. The insertion
delay from each clock pin to those registers is:

.. list-table:: Insertion delay at the port registers, base revision (run R38)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
     - Spread of the port registers about the mean, SS
   * - ``clk`` (386 port registers)
     - 486.4 ps
     - 377.5 ps
     - 315.6 ps
     - 11.8 ps
   * - ``ring_clk`` (68 port registers)
     - 426.0 ps
     - 331.4 ps
     - 276.4 ps
     - 9.4 ps

The chip's registers that drive and take the cluster's ports must therefore be clocked at the cluster's clock pin time plus this
insertion delay. The handed-off Liberty models carry it in their clock tree path arcs, so the chip's clock tree can be balanced to
it. Sign-off holds every port register to within 5% of the period from the mean (45.5 ps on ``clk``, 200 ps on
``ring_clk``), and the chip must hold its own registers on these ports to the same bar. Any skew left between them comes out of the
budget of the ports concerned. The cluster's tree has 21.8 ps of skew and 27.4 ps of clock slew at TT (run R38). The ECO revision
keeps this tree (run R22), and its whole run R34 gave the same clock figures.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Polarity
     - Integration
   * - ``rst_n``
     - active low
     - asynchronous at the pin, taken inside on ``clk`` at assertion and release, low for at least two edges of ``clk``
   * - ``ring_rst_n``
     - active low
     - asynchronous at the pin, taken inside on ``ring_clk`` at assertion and release, low for at least two edges of ``ring_clk``

Each clock must run while its reset is asserted and released, because each level takes a reset through a two-flop synchronizer
of its domain. After power-up the ports are undefined until the third rising edge of ``clk`` in the first reset. The cluster is
brought up in this order:

#. Start both clocks and assert both resets.
#. Release ``ring_rst_n``. Ring words sent before the third rising edge of ``ring_clk`` after it rises are ignored.
#. Release ``rst_n``. The payload port stays not ready for 3 + 256 cycles while the flow table and slot map are written.
#. Load the class tables, matchers and trackers over the ring (section Ring programming).
#. Start the traffic.

The two releases may come in either order, but while the core is in reset every ring command returns at once with the error bit
set, except a read of status register 0, which the node answers from its own count.
A later core reset alone makes ``pl_ready`` and ``hit_valid`` fall on the third rising edge of ``clk`` after ``rst_n`` falls (the
fourth if it falls inside the synchronizer's setup window), and transfers on the edges before complete normally. It clears the
matchers and trackers, so they must be loaded again, while the class tables keep their contents. A ring reset alone loses only a
command held in a node. The Interface, section Clocks and resets, gives what each reset alone does.

Port budgets
------------

The chip must meet these budgets at the cluster pins. They are the constraints that the cluster was closed against.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Budget outside the cluster
   * - ``pl_valid``, ``pl_data``, ``pl_flow``, ``pl_sop``, ``pl_eop``, ``pl_bytes``, ``pl_close``, ``hit_ready``
     - west (``hit_ready`` east)
     - 410 ps input delay on ``clk``
   * - ``pl_ready``, ``hit_valid``, ``hit_flow``, ``hit_rule``, ``hit_offset``
     - west (``pl_ready``), east
     - 365 ps output delay on ``clk``
   * - ``ring_in_*``, ``ring_out_*``
     - south
     - 1.6 ns input and output delay on ``ring_clk``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - shift at 10 ns on the chain's own clock

Inputs are taken with a ``BUFx2_ASAP7_75t_R`` as the driver, and outputs drive 10 fF. A stronger load or a weaker driver takes from
the budget inside.

Ring programming
----------------

The ring is loaded by the host after both resets have been released. The class tables are undefined after power-up and keep their
contents over a core reset, and the matchers and trackers read 0 after every core reset, which leaves every matcher and tracker
off. A full load writes, through node 7 so that every engine takes the same contents:

#. the class tables (space 0), one word for each of the 256 byte values,
#. the matchers (space 1), two words for each of the ``MATCHERS`` matchers, whose count each engine returns in space 3 at
   address 1 (24 in this design),
#. the trackers (space 2), one word for each of the 16 rules.

Before traffic starts the order within the load is free. While traffic runs, each write takes effect on its own between two lane
groups. A rule is changed by writing its tracker's limit to 0, then the matchers, then the tracker again. The limit of 0 stops
reports during the change, but a tracker that an A armed before or during the change can still pair it with a B of the new pattern
within the new limit. A flow is free of the old pattern after its next close. A class table write can be made during traffic.

The host must keep to the spacing in the Interface, section Configuration ring, under Command spacing: the data word within
4 ring cycles of its header, and each command at least 16 ring cycles after the header of the one before, or 40 after a write to
node 7. A node drops and counts a command that arrives closer than that. At this spacing a full load is 320 writes to node 7 and
takes 12,800 ring cycles, 51.2 us at 4.0 ns. Every command returns within 30 ring cycles, or 60 for node 7, with done or error set.

Routing over the cluster
------------------------

Chip buses may cross the cluster on M7 in 16 vertical bands, in which the cluster has no metal, and on every layer above M7. Each
band is 14.432 um wide (226 tracks at the 64 nm pitch, with a quarter pitch of margin on each side) and centred in one sixteenth of
the width, so that band centres are 43.2 um apart. The edges below are measured from the cluster's west edge and come from the
floorplan script (``flow/dpi_cluster/floorplan.py``) for the frozen outline.

.. list-table::
   :header-rows: 1

   * - Band
     - From (um)
     - To (um)
   * - 0
     - 14.336
     - 28.768
   * - 1
     - 57.600
     - 72.032
   * - 2
     - 100.800
     - 115.232
   * - 3
     - 144.064
     - 158.496
   * - 4
     - 187.264
     - 201.696
   * - 5
     - 230.528
     - 244.960
   * - 6
     - 273.728
     - 288.160
   * - 7
     - 316.928
     - 331.360
   * - 8
     - 360.192
     - 374.624
   * - 9
     - 403.392
     - 417.824
   * - 10
     - 446.656
     - 461.088
   * - 11
     - 489.856
     - 504.288
   * - 12
     - 533.120
     - 547.552
   * - 13
     - 576.320
     - 590.752
   * - 14
     - 619.520
     - 633.952
   * - 15
     - 662.784
     - 677.216

The bands hold 3,616 of the 10,807 M7 tracks (33.5%). No cluster metal lies in them (run C2), the routed cluster has 30.2 mm of
M7 wire, all of it between the bands (run R38), and the cluster's hand-off LEF has no M7 shape in a band.

Power
-----

The cluster takes VDD and VSS on its M7 straps, pairs of 0.544 um straps every 5.376 um between the bands, one pair centred on
each engine's middle, which run over the engines' M6 pins. Each rail has 81 straps. The cluster was analysed with the chip's M8
straps of each rail 43.2 um apart, VDD at 10.8 + 43.2 *k* um and VSS at 32.4 + 43.2 *k* um from the cluster's south edge
(*k* = 0 to 7), and one source wherever an M8 strap crosses an M7 strap of its rail, 648 for each rail. The chip grid must land on
every M7 strap at those crossings, because the analysis takes the landings as the sources and not the whole strap as a pin. A
sparser chip grid or a missing landing raises the drop above the figures below, and the cluster's analysis must then be run again
with the chip's own landings.

.. list-table:: Static IR drop with those landings
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Share of the 3% per rail
     - Run
   * - cluster grid, landings to the engine pins
     - 1.13% (7.94 mV, at ``u_engine3``)
     - 1.11% (7.80 mV, at ``u_engine0``)
     - 1.8%
     - R38
   * - engine, its M6 pins to the cells
     - 0.49% (3.44 mV)
     - 0.51% (3.55 mV)
     - 1.2%
     - R36

The drops of the two levels add, so the drop from the landings to the engines' cells is at most 1.62% on either rail. The chip's own grid down
to the M7 straps is outside these figures. The cluster draws 179.8 mW at TT on the testbench's workload, of which 174.8 mW is in
the macros and the engines, with each engine at the 36.21 mW of its own run (run R38). The SRAMs are counted at the
specification's figures, 62.5 mW a cluster (12 mW in each engine and 14.5 mW in the top's own macros), so power and IR drop are
estimates.

Scan
----

``scan_en`` selects shift on every chain. ``scan_in[45:0]`` and ``scan_out[45:0]`` serve 46 chains, each of one clock domain. The
Interface, section Scan, lists which chain belongs to which engine and clock.

.. list-table:: Chains of the routed netlists (run C2)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 10 *e* to 10 *e* + 8, engine *e*
     - ``clk``
     - eight of 705 and one of 697
   * - 10 *e* + 9, engine *e*
     - ``ring_clk``
     - 198
   * - 40 to 45, the cluster's own
     - ``clk`` (40 to 44), ``ring_clk`` (45)
     - 415, 415, 415, 415, 414 and 232

A cluster holds 28,446 scan flops, and its longest chain of 705 flops shifts in 7.05 us. ASAP7 scan flops invert, so a chain of *n*
flops returns its input inverted *n* times. The ECO revision keeps every chain's length (run C3).

The ``shift`` constraints run both clocks at 10 ns with ``scan_en`` held at 1, and each chain shifts on its own domain's clock port,
so the tester drives both clocks. Every input and output, scan ports included, has 4,000 ps outside the cluster, counted from the
mean clock arrival of its domain (40% of the shift period). Shift mode has +297.9 ps of setup at SS and +9.0 ps of hold at FF
(run R38). The ``func`` constraints hold ``scan_en`` at 0 and leave the scan ports 91 ps outside, because nothing on them is sampled
in functional mode, and capture runs at speed under them. Capture runs the logic on shifted data and can write the macros, so after a
scan test the cluster is brought up again as from power-up, class tables included.

SRAM estimates
--------------

The platform's ``fakeram7`` macros have a typical timing view only and no layout. Every figure that rests on them is an estimate:
the slack of paths through the macros, which sign-off times with a further 10% derate, the arcs of the handed-off Liberty at every
corner that pass through them (among them the payload inputs, since ``pl_flow`` addresses the flow table directly), power and IR
drop. The macros are empty cells in the handed-off GDS, so the chip's layout merge must supply their layouts.

Known limitations
-----------------

* Every miss holds the payload stream for 18 cycles while its swap runs, and a refused victim adds 4 cycles. Traffic in which
  every packet misses runs at one packet per 18 cycles plus its beats, well below the payload port's rate.
* Hits of different engines leave in a free order. Hits of one flow stay in order, because a miss waits until no hit of its flow
  is left in the cluster's hit buffers, so a long low ``hit_ready`` also delays misses.
* Beats that break the packet rules in the Interface are acknowledged, dropped and counted, and are not reported otherwise.
* The swap protocol was model-checked at a small size (3 flows, 2 slots). The ring and the resets were not model-checked and are
  covered by the testbench only.
