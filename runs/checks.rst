Project checks
==============

The sign-off command leaves some targets of the specification to the project. The project's own
checks cover them: a scan shift through every chain, a four-state simulation after reset, the
utilization and SLVT share of each level, the cluster's M7 bands, channels and pin sides, the
clock arrival at the registers on both sides of the engine ports, and flat timing of the cluster
with its four engines. ``make checks`` runs them on the layouts as built, and ``make signoff``
runs them after a whole sign-off run of each level. Each check writes its result under
``build/checks``, and a check that misses its bar or lacks an input fails.

The figures below come from ``make checks`` (run C2) on the final layouts of both levels: the
engine of run R11 (commit 88daa07, the RTL with the spare-bit fix) and the cluster of run R13 (its
16-band grid). An earlier ``make checks`` run (C1) on the same engine and the cluster of 12 bands
also passed every check; its flat setup slack was +1.0 ps. The first final layouts of commit
8fad705 gave the figures in the history section below, and earlier runs on the placed layouts and
on the cluster's first detailed route are mentioned where they found something.

Checks and figures
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Measures
     - Bar
     - Final layouts
   * - scan shift, engine
     - a marker and a random stream through each chain of the layout's netlist, ``scan_en`` high
     - every chain returns its input inverted once a flop, the chains hold every scan flop, at
       most 984 flops a chain
     - 10 chains, eight of 705, one of 697, one of 198 on ``ring_clk``, 6,535 flops
   * - scan shift, cluster
     - the same through the cluster's netlist with the engine's netlist in all four copies
     - as above, and at most 1,000 flops in the cluster's own chains
     - 46 chains, the cluster's own of 415, 415, 415, 415, 414 and 232, 28,446 flops
   * - four-state simulation
     - each level's RTL after reset, in idle, through ring writes, two packets and a swap
     - no control output unknown, and no data output unknown while its valid is high
     - both levels pass, with 16 hits and 8 ring replies each
   * - utilization
     - cells, taps and macros over the rows, fill and decap left out
     - engine at most 48%, die square (engine) or 2:1 (cluster) within 1.08 um
     - engine 45.4%, cluster 7.9% of its south half
   * - SLVT share
     - SLVT cells among each level's own cells, taps, fill and decap left out
     - at most 28%
     - engine 4.0%, cluster 8.0%
   * - M7 bands
     - tracks inside the floorplan's bands with no cluster M7 metal within a half width and a
       spacing of the track
     - a third of the tracks, every band free, band centres evenly spaced
     - 3,616 of 10,807 tracks (33.5%) in 16 bands 43.2 um apart, every band free
   * - channels and pin sides
     - gaps between engines and beside them, engine pins, cluster pins by side
     - channels at most 12 um, engine pins on its south edge, ``pl_`` west, ``hit_`` east, ring and
       scan south
     - channels 11.664 um, all 824 signal pins of each engine on its south edge, every group on its
       side
   * - port register skew
     - clock arrival at the cluster and engine registers of every engine port, flat, per clock
     - each within 5% of the period or 30 ps of the mean, whichever is larger
     - ``clk`` 20.6 ps from the mean (bar 45.5 ps), ``ring_clk`` 9.6 ps (bar 200 ps), slow corner;
       ``clk`` 12.9 ps at the fast corner
   * - flat timing
     - the cluster's netlist with each engine inside, both modes and corners, worst path per group
     - no negative slack
     - every group passes, worst setup +14.7 ps, worst hold +11.3 ps (below)
   * - engine floorplan
     - the engine's own floorplan and scan check on the same layout
     - as that check sets
     - passes on the routed DEF

The cluster's SLVT share rose with the routing flow's repairs in the first final layout: its first
detailed route read 42.0%, of which 6,229 cells were SLVT inverters named ``rebuffer``, and that
layout read 34.3% (6,174 of 18,021 cells). The flow has since limited the Vt swaps of repair, and
the layout of R13 reads 8.0% (1,474 cells).

The final DEF of the cluster holds no routing blockages, so the M7 bands are taken from the
floorplan's ``cluster_m7_bands`` and checked for metal in the DEF. The placed layout and the first
detailed route still carried the 12 blockages.

Four-state simulation
---------------------

The bench (``tb/four_state_tb.sv``) drives every input of one level to a known value, asserts both
resets with the clocks running, and checks the outputs from the third ring cycle of the reset on.
After the tables and patterns are written over the ring, it sends a packet of a resident flow and
one of a spilled flow, so the cluster swaps, and stalls the hit port for five cycles. At the engine
level it answers a victim command and fills the named slot itself.

.. list-table::
   :header-rows: 1

   * - Level
     - Control outputs, checked every cycle
     - Data outputs, checked while their valid is high
   * - cluster
     - ``pl_ready``, ``hit_valid``, ``ring_out_valid``, ``ring_out_first``
     - ``hit_flow``, ``hit_rule``, ``hit_offset``, ``ring_out_data``
   * - engine
     - ``in_credit``, ``hit_valid``, ``ctx_victim_valid``, ``ctx_out_valid``, ``ring_out_valid``,
       ``ring_out_first``
     - ``hit_*``, ``ctx_victim_slot``, ``ctx_out_data``, ``ring_out_data``

``scan_out`` is left out, because it carries chain data and is only read in shift.

Flat timing
-----------

Flat timing reads both final netlists, links the four copies, reads each level's SPEF (the engine's
under each copy's path), applies the cluster's constraints of the mode, and then the engine's own
exceptions inside each copy with its boundary commands left out. Without them the request,
acknowledge and held-data crossings inside each engine were timed as ordinary ``clk`` to
``ring_clk`` paths. It refuses a netlist whose clock ports drive registers with no tree between.

.. list-table:: Worst slack per group on the final layouts of R11 and R13 (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup ``clk``
     - Setup ``ring_clk``
     - Path delay
     - Hold ``clk``
     - Hold ``ring_clk``
   * - func, slow
     - +14.7
     - +2,056.9
     - +59.4
     - +35.9
     - +37.4
   * - func, fast
     - +198.4
     - +2,221.3
     - +428.1
     - +12.5
     - +11.3
   * - shift, slow
     - +5,424.2
     - +5,428.6
     - +59.4
     - +35.9
     - +37.4
   * - shift, fast
     - +5,663.9
     - +5,694.3
     - +428.1
     - +12.5
     - +11.3

The worst setup path ends at ``u_payload_ingress.skid_data[124]``. The path delay group holds the
ring's held command words into the engines' pattern registers. On the first final layouts
(commit 8fad705) the worst setup was +2.7 ps, at ``u_flow_table.u_bank1.u_macro/addr_in[0]``, and
the worst hold +9.0 ps.

Earlier layouts failed here. The placed netlists, with ideal clocks and no parasitics, gave -92.2 ps
of setup from ``u_engine2/u_hit_queue.hit_valid`` to ``u_hit_merge.hit_offset[1]``, through seven
hold buffers of 40 ps that the cluster's placement repair had put on the engine's ``hit_valid``
pin. The cluster's first detailed route, with propagated clocks and no parasitics, missed hold by
40.5 ps at ``u_ring_top.u_node.arrival_data`` and missed the shift mode's reset bound by 3,268 ps.
The shift constraints bound ``rst_n`` to 909 ps with ``set_max_delay``, and that bound then also
covered the reset gating into ``pl_ready``, whose output delay in shift is 4,000 ps::

  909.00    909.00   max_delay
  -4000.00  -3091.00  output external delay
  -176.75   data arrival time (rst_n to pl_ready)
  -3267.75  slack (VIOLATED)

The final netlist has no timed path from ``rst_n`` to ``pl_ready``, so that miss is gone.

Seen failing
------------

Each check was run once on a bad input, and ``make checks`` keeps these runs as results that must
fail.

.. list-table::
   :header-rows: 1

   * - Result
     - Bad input
     - Failure
   * - ``scan_cut``
     - the engine's netlist with the scan input of one scan flop left open (``scan_shift.py cut``)
     - chain 0 is broken, and 5,830 of the 6,535 scan flops are in working chains
   * - ``four_state_no_reset``
     - the cluster's RTL with ``rst_n`` and ``ring_rst_n`` never asserted
     - ``pl_ready``, ``ring_out_valid`` and ``ring_out_first`` unknown from the first check on
   * - ``utilization_tight``
     - the engine's layout against a 40% bar
     - 45.4% over the bar
   * - ``cell_mix_tight``
     - the engine's layout against a 1% bar
     - SLVT 4.0% over the bar
   * - ``m7_intrusion``
     - the cluster's DEF with one 0.544 um M7 strap added at x = 25 um
     - band 0 has metal on 10 tracks, and the bands hold 3,606, under a third of 10,807
   * - ``cluster_floorplan_moved``
     - the cluster's DEF with ``u_engine3`` moved 2 um east
     - the channel between ``u_engine2`` and ``u_engine3`` is 13.664 um
   * - hand-off LEF bands (``make handoff``)
     - the cluster's LEF written with the M7 band blockages in it
     - 700 M7 shapes in a band; the LEF without the blockages has none in a band

The skew check failed on the placed netlists with propagated clocks, where the clock ports drive
every register with no tree between (``clk`` 1,820 ps from the mean). Its first version also
failed on the first detailed route by counting a clock gate's enable as a port register
(90.5 ps), and clock gates are now left out. Flat timing failed on the real misses above.

Both revisions again (C4)
-------------------------

``make checks`` and ``make checks CHECK_REVISION=eco`` ran again at commit 0b26cb2, after the
cluster's constraints took each scan port's clock from the chain lists and the cluster was rebuilt
to the same DEF. Every check passed and every check that must fail failed, in both revisions
(``checks on the final layouts: 0 not as expected``). The figures equal those of C2 and C3:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - flat setup on ``clk``, SS
     - +14.7 ps
     - +15.1 ps
   * - flat hold on ``ring_clk`` and ``clk``, FF
     - +11.3 ps, +12.5 ps
     - +11.3 ps, +10.3 ps (a fired flop's scan input)
   * - worst port register from the mean, ``clk`` at SS
     - 20.6 ps (bar 45.5 ps)
     - 20.8 ps
   * - engine utilization, scan flops shifted
     - 45.4%, 6,535 of 6,535
     - 45.4%, 6,535 of 6,535

Repaired RTL (C7, C8)
---------------------

On the layouts of the repaired RTL, ``make signoff`` ran the checks of the base revision beside
the base cluster's run at commit 6bae0e9 (C7, R58 layouts), and ``make checks
CHECK_REVISION=eco`` ran again at commit d314120 on the ECO layouts rebuilt by the mended ECO
script (C8). Both ended with ``checks on the final layouts: 0 not as expected``, every check that
must fail failing. The new check ``reply_hold`` runs the engine testbench's ``reply_hold`` run
around the RTL with the ring node's probes, and passes in both revisions. Its file list with the
ring node of release 1.0 fails, with the reply check and the assertion
(``ring node reply not held``) both firing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (C7)
     - ECO (C8)
   * - flat setup on ``clk``, SS
     - +7.7 ps (``u_engine0/u_hit_queue.hit_rule[1]``)
     - +10.2 ps
   * - flat hold on ``ring_clk`` and ``clk``, FF
     - +12.0 ps, +14.6 ps
     - +12.0 ps, +12.9 ps (a fired flop's scan input)
   * - worst port register from the mean, ``clk`` at SS and FF
     - 16.9 ps, 19.0 ps (bar 45.5 ps)
     - 17.4 ps, 19.3 ps
   * - SLVT share, engine and cluster
     - 5.5%, 13.7% (bar 28%)
     - 5.4%, 13.7%
   * - engine utilization, scan flops shifted in the engine and the cluster
     - 45.6%, 6,545 and 28,485, all of them
     - 45.6%, 6,545 and 28,485
   * - M7 reservation
     - 3,616 of 10,807 tracks (33.5%) in 16 bands, none taken
     - as the base

Not checked
-----------

* ``make signoff`` as one command has not been run from an empty build folder. Its parts (the
  layouts, the whole sign-off runs of the four levels and ``make checks`` of both revisions) were
  run through its own rules, level by level.
* The skew bar is the sign-off command's bar for ASAP7 port registers, applied across the
  boundary. The specification asks for the balance but gives no figure of its own.
* The cluster's figures rest on the fakeram macros' typical timing view and abstract, so the flat
  timing through them is an estimate.

Release-bar layouts (C9)
------------------------

``make checks`` of both revisions ran at commit 7d8ace6 on the R64 layouts, beside the engine's
run R65 (18.1 min, peak 2.78 GiB). Both ended with ``checks on the final layouts: 0 not as
expected``, every check that must fail failing, and every figure equals C7's and C8's (flat setup
+7.7 and +10.2 ps, flat hold at FF +12.0 ps on ``ring_clk`` and +14.6 and +12.9 ps on ``clk``,
port registers 19.0 and 19.3 ps from the mean, SLVT 5.5% or 5.4% and 13.7%).

Second release run (C10)
------------------------

``make checks`` of both revisions ran at commit b30b544 on the R67 layouts, beside the base
cluster's run R70 (11.8 min for both, peak 2.8 GiB). Both ended with ``checks on the final
layouts: 0 not as expected``, every check that must fail failing, and every figure equals C9's
(flat setup +7.7 and +10.2 ps, flat hold at FF +12.0 ps on ``ring_clk`` and +14.6 and +12.9 ps on
``clk``, port registers 19.0 and 19.3 ps from the mean, SLVT 5.5% or 5.4% and 13.7%, engine
utilization 45.6%, cluster 7.9%, 3,616 of 10,807 M7 tracks free).
