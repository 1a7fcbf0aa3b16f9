Integration
===========

Isabelline-DPI is one content-inspection cluster, ``dpi_cluster``, placed four times on the chip. Each cluster contains four copies
of the hardened engine ``dpi_engine`` and 29 SRAM macros in ASAP7, in a 2:1 outline of 691.632 by 345.870 um that uses M1 to M7. This
page gives what the chip team needs to place, clock, power, route over and test it. The ports and their cycle behaviour are in the
Interface document, and the derivation of the sizes below is in the Specification.

Views
-----

The hand-off set below is written from each level's routed database by ``make handoff``. The engine's abstract and timing
views are the ones that the cluster's own flow reads. The ECO revision has its own set, because both revisions ship until the
customer decides on the change. The engine's abstract is the same in both, so one cluster floorplan and routing serve both.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``build/handoff/LEVEL/LEVEL.gds``
     - merged with the cell and macro layouts
   * - abstract
     - ``build/handoff/LEVEL/LEVEL.lef``
     - pins, obstructions up to M7, and the M7 bands left open
   * - timing
     - ``build/handoff/LEVEL/LEVEL_CORNER.lib``
     - SS and FF, from the routed block with extracted parasitics
   * - netlist
     - ``build/handoff/LEVEL/LEVEL.v``
     - routed, with scan stitched
   * - parasitics
     - ``build/handoff/LEVEL/LEVEL.spef``
     -
   * - constraints
     - ``build/handoff/LEVEL/LEVEL.MODE.sdc``
     - ``func`` and ``shift``

``LEVEL`` is ``dpi_cluster``, ``dpi_engine``, ``dpi_cluster_eco`` or ``dpi_engine_eco``. The SRAM views come from the platform's
``fakeram7`` macros and have a typical timing view only, so every timing figure that passes through them is an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Integration
   * - ``clk``
     - 909 ps (1.1 GHz), 100 MHz in shift
     - core clock of the payload, hit and scan ports
   * - ``ring_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``, 100 MHz in shift
     - clock of the ring ports
   * - ``rst_n``
     - active low
     - asynchronous at the pin, taken inside on ``clk`` at assertion and release, low for at least two edges of ``clk``
   * - ``ring_rst_n``
     - active low
     - asynchronous at the pin, taken inside on ``ring_clk`` at assertion and release, low for at least two edges of ``ring_clk``

Each clock must run while its reset is asserted and released, because each level takes a reset through a two-flop synchronizer
of its domain. ``pl_ready`` and ``hit_valid`` fall on the third rising edge of ``clk`` after ``rst_n`` falls (the fourth if it
falls inside the synchronizer's setup window), and transfers on the edges before complete normally. After ``rst_n`` rises the
payload port stays not ready for 3 + 256 cycles, and the class tables must be loaded over the ring before traffic uses them,
because they keep their contents over a core reset and are undefined after power-up. Ring words sent before the third rising edge
of ``ring_clk`` after ``ring_rst_n`` rises are ignored. The Interface, section Clocks and resets, gives what each reset alone does.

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

Ring command spacing
--------------------

The host must keep to the spacing in the Interface, section Configuration ring, under Command spacing: the data word within
4 ring cycles of its header, and each command at least 16 ring cycles after the header of the one before, or 40 after a write to
every engine. A node drops and counts a command that arrives closer than that. Commands sent while the core is in reset return at
once with the error bit set.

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

The bands hold 3,616 of the 10,807 M7 tracks (33.5%). No cluster metal lies in them.

Power
-----

The cluster takes VDD and VSS on its M7 straps, pairs of 0.544 um straps every 5.376 um between the bands, one pair centred on
each engine's middle, which run over the engines' M6 pins. The chip grid must land
on every M7 strap, because the cluster was analysed with source points at those landings and not with the whole strap as a pin. The
static IR drop inside the cluster is held to 1.8% of 0.63 V up to the engine pins and to 1.2% inside each engine, so the chip's own
grid down to the M7 straps is outside both figures. The SRAMs are taken as 62.5 mW per cluster (12 mW in each engine and 14.5 mW
in the top's own macros). The logic power follows from the workload run.

Scan
----

``scan_en`` selects shift on every chain. ``scan_in[45:0]`` and ``scan_out[45:0]`` serve 46 chains, each of one clock domain and at
most 1,000 flops (984 in the engines). The Interface, section Scan, lists which chain belongs to which engine and clock. ASAP7 scan
flops invert, so a chain of *n* flops returns its input inverted *n* times. Capture runs at speed under the ``func`` constraints.

Known limitations
-----------------

* Every miss holds the payload stream for about 18 cycles while its swap runs, and a refused victim adds 4 cycles. Traffic in
  which every packet misses runs well below the payload port's rate.
* Hits of different engines leave in a free order. Hits of one flow stay in order, because a miss waits until no hit of its flow
  is left in the cluster's hit buffers, so a long low ``hit_ready`` also delays misses.
* The SRAM macros have a typical timing view only, with a 10% derate, so timing through them is an estimate.
* Beats that break the packet rules in the Interface are acknowledged, dropped and counted, and are not reported otherwise.
* The swap protocol was model-checked at a small size (3 flows, 2 slots). The ring and the resets were not model-checked and are
  covered by the testbench only.
* Until the block is signed off at both levels, its open items stand in ``signoff/pending`` with their figures.
