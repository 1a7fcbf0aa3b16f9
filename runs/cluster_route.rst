Cluster layout and whole sign-off runs
======================================

The sections from *Rebuild, GDS merge and grid* on hold the current figures: the layouts of runs
R12 and R13 and the sign-off runs R15, R16, R18 and R24 (SIGNOFF PASS). The sections before them record the first
routed cluster and its first whole run, R10.

Run R10 is the first whole ``signoff run`` of the routed cluster, at 4 jobs. Its layout was
written at 07:16 by the cluster's layout flow while its scripts were still being changed, so it
comes from an earlier state of the scripts than commit 4cc0c0d, which holds them as they stood at
the end of this work; ``make cluster-route`` rebuilds from them. The run read a copy of that layout,
of the synthesized netlist, and of the engine's views and GDS (the engine of run R8), so that the
flow could go on while it ran. The test benches were those of commit f93f238.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 691.632 x 345.870 um (239,214.8 um2), four engines along the north edge, channels 11.664 um
   * - Cluster's own cells
     - 17,789 routed; SLVT 12.3%, LVT 13.1%, RVT 74.6%
   * - Utilization of the south half's rows
     - 7.8% (cells, taps and macros)
   * - M7 reservation
     - 3,612 of 10,807 tracks (33.4%) in 12 bands, band centres 57.6 um apart, no cluster metal, via
       or blockage inside a band
   * - Channels and pin sides
     - as planned: every engine pin on the engine's south edge, ``pl_`` west, ``hit_`` east, ring
       and scan south

The SLVT share, M7 bands, channels, pin sides and utilization above come from the project's own
checks, run by hand on the copy of the layout that R10 read. An earlier detailed route had 34.3%
SLVT, most of it in SLVT repeaters that timing repair had placed, and the flow now limits the Vt
swaps of repair.

Sign-off, run R10
-----------------

Lines from the report::

  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  design       14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  placement    4 of 4 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  lvs          1 of 3 items passed
  PASS  grid         7 of 7 items passed
  PASS  crossings    6 of 6 items passed
  PASS  power        4 of 4 items passed
  PASS  macros       15 of 15 items passed
  PASS  clocks       16 of 16 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          21 of 21 items passed
  PASS  power        4 of 4 items passed
  PASS  parasitics   3 of 3 items passed
  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 5 ports meet logic with no buffer or pad between: hit_ready,
          pl_flow[3], pl_flow[4], pl_flow[7], pl_valid
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed

When this record was written the run had not yet reported clocks, ir, drc, routing and the
constraint checks; their results are not in it.

.. list-table:: Slack by mode and corner (ps), the engines timed by their views
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +11.0
     - +39.9
   * - func, TT
     - +151.4
     - +22.0
   * - func, FF
     - +214.6
     - +7.0
   * - shift, SS
     - +285.4
     - +39.9
   * - shift, FF
     - +571.2
     - +7.0

Five inputs reach logic with no buffer between the port and it, which sign-off's port buffer check
fails. The engine's flow buffers its scan outputs for the same check; the cluster's inputs need
the same.

Coverage is 99.7% of lines and 99.3% of branches. Mutants: 27 of 30 caught overall and 17 of 20 in
control logic. The survivors are a clock gate on the inverted clock, the recent-dispatch refusal
that the swap model shows to be redundant, one bit of the engine's pin table, the end-of-packet flag
stuck at 1 in two places, and the engine's hit fields while it sends no hit. Gate-level simulation
passes from every start, all ones included, so the power-up judging of the testbench is right.

LVS failed on its first item: the engine cell in the cluster's GDS is not drawn as the engine's
own GDS. The cell holds about twice the shapes of the engine's GDS on every layer that the
standard cells use, and the same shapes on the engine's own routing layers. The GDS merge reads
the platform's standard cells and then the engine's GDS, which carries its own copies of the same
cells, and shapes of cells with the same name are added to each other. The connections were not
traced after that.

Later lines of the same run::

  PASS  exceptions   3 of 3 items passed
  PASS  sdc          21 of 21 items passed
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.3609 % (at most 1.8), 23.5 mV at u_engine1 (257.904, 261.987)
          fail drop/VSS: 3.2283 % (at most 1.8), 22.6 mV at u_engine2 (433.728, 261.603)

The cluster's layout flow has since buffered its input ports, and a ``--only slack,electrical`` run
on that newer layout passed both checks (setup +31.7 ps at SS, hold +7.2 ps at FF); no whole run
has been made of it.

Rebuild, GDS merge and grid (R12, R13, R15, R16)
------------------------------------------------

Run R12 rebuilt the cluster from a clean build folder (commit ef9e5a2) on the engine of run R11,
in about ten minutes at 4 threads. Two faults of the committed flow showed on the way. The
engine's views called a procedure for the mean clock arrival that no committed file defined, so a
clean build stopped there; the views script now computes it. And the GDS merge took the engine's
own GDS, whose copies of the standard cells the merge added to the platform's, so that every cell
inside the engine held its shapes twice and LVS stopped at the engine cell in R10. The merge now
reads a copy of the engine's GDS with those cells emptied, and the GDS check compares every
library cell in the merged layout with its library: 290 cells equal in R12, and 246 cells doubled
in a merge of the engine's own GDS, which fails the check. R15, a sign-off run of power, IR drop
and LVS on R12, passed LVS; its only miss was the pending row for the old fault.

R15's IR step ran before any engine run had reported, so it took the engines at 0 mW, and it was
stopped. Its script, run by hand with each engine at 36 mW, read 3.36% on VDD (23.5 mV), as R10
had. The node that the solver reports for an engine lies at its middle, and the currents of that
run show why the drop is there: each engine's current enters the grid at the middle of each of its
30 M6 supply pins of each rail, and with 12 bands every engine's middle lay under a band, so the
nearest M7 straps were 11.7 and 13.6 um away along pins of 0.288 um (1.3 ohm a micron at the
0.38 ohm a square that sign-off takes for M6). A resistor model of one engine's feed (its M6 pins,
the M7 straps over it at 0.737 ohm a micron, the V6 cuts at 8.2 ohm each, the sources as the
configuration lists them, and the engine as one node on all its pins) gave 23.4 mV for that grid,
against the 23.5 mV of the solver.

Run R13 (commit 145bfcd) has 16 bands 43.2 um apart, which leave each engine's middle 17 to
20 um from the nearest band centre, and M7 strap pairs every 5.376 um with one pair centred on each
engine's middle. The same model gave 7.4 to 7.7 mV. The bands still hold a third of the tracks
(3,616 of 10,807, 33.5%), and the sign-off sources, one where each of the chip's M8 straps crosses
an M7 strap of its rail, number 648 a rail. R16, a sign-off run of power, IR drop, slack and
electrical on R13, read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Static IR drop
     - 1.13% on VDD (7.94 mV, at ``u_engine3``), 1.11% on VSS (7.80 mV, at ``u_engine0``), limit 1.8%
   * - Power, TT, workload
     - 179.8 mW, of which 174.8 mW in macros (each engine at the 36.21 mW of its own run R14)
   * - Setup, func
     - +27.3 ps at SS (``pl_flow[8]`` to ``u_payload_ingress.beat_match[0]``), +143.6 at TT, +202.8 at FF
   * - Hold, func
     - +37.1 ps at SS, +19.1 at TT, +9.0 at FF (``ring_in_data[30]`` to ``u_ring_top.u_node.arrival_data[30]``)
   * - Shift mode
     - setup +297.9 ps at SS, hold +9.0 ps at FF
   * - Electrical
     - every item passed, the five input ports that R10 found unbuffered among them

The layout figures of R13 from the project's checks (run C2, ``runs/checks.rst``): utilization
7.9% of the south half, SLVT 8.0% of the cluster's own cells, channels 11.664 um, M7 bands free,
flat setup +14.7 ps and hold +11.3 ps across the hierarchy. The picture ``pictures/dpi_cluster_route.png``
is of R13.

Whole sign-off run R18
----------------------

Run R18 is a whole ``signoff run --record`` of the layout of R13 at 4 jobs, started at commit
d66b94d with ``signoff/pending`` empty. When this record landed, two and a half hours in, it had
reported these lines, and none had failed::

  PASS  lock         2 of 2 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  design       14 of 14 items passed
  PASS  rtl          6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  grid         7 of 7 items passed
  PASS  crossings    6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  macros       15 of 15 items passed
  PASS  clocks       16 of 16 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          21 of 21 items passed
  PASS  power        4 of 4 items passed

LVS traced the merged GDS to the cells' pins, the engines included, with the engine cells traced
to their pins and not inside; the engine's own run R17 checks its inside. The mutants caught 26 of
30 (bar 26) and 17 of 20 in control logic (bar 14). The survivors are a bit of the spare-bit
restore in an engine's context store, which no port of the cluster shows in the base design
because the spare bits reach no output (the engine-level testbench catches such faults), a clock
gate's clock pin inverted, a bit of ``u_dispatch.recent_slot`` stuck at 1, and a bit of an
engine's pin comparison in ``slot_lru``, the one that the engine's own runs leave too.

Power counted each engine at the 36.21 mW of its own run R14. The IR drop step had solved VDD, whose
solver log reads 1.13% (7.94 mV), and was solving VSS; the ir check itself had not reported.
DRC draws the cluster in 490 windows and runs them three or four at a time beside the other
checks, so it had done 290 of them at this point, and DRC, routing and the record had not
reported. At that pace DRC alone needs about another hour and a half. The figures of R16 on the
same layout stand for IR drop until then.
So the cluster has no row in ``runs/signoff.csv`` yet, and ``signoff/pending`` lists that.

The session's stop ended R18 before it reported.

Whole sign-off run R24
----------------------

Run R24 repeated R18 from the start, on the same layout (R13) at 4 jobs, started at commit
04f2d9e with ``signoff/pending`` empty, and with ``--record``. It took 4 h 17 min, most of it in DRC,
and ended in SIGNOFF PASS. The checks that R18 had not reported::

  PASS  ir           2 of 2 items passed, 13654 s
  PASS  routing      6 of 6 items passed, 14487 s
  PASS  drc          3 of 3 items passed, 15420 s
          note: the deck ran on 490 of the die's 2450 windows; --seed draws others
          note: 272063 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dpi_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed with the figures of R18: setup +27.3 ps at SS and hold +9.0 ps at FF,
mutants 26 of 30 and 17 of 20 with the same four survivors, coverage 99.7% of lines and 99.3% of
branches. Static IR drop is 1.13% (7.94 mV) on the worse rail against the cluster's 1.8%, with each
engine at the 36.21 mW of its own run and the sources where the assumed chip M8 straps cross the M7
straps. Routing has 714.8 mm of wire, 30.2 mm of it on M7 outside the bands, and no router
violation. DRC judged 490 of the 2,450 windows and found no marker outside the 13 rules that stock
blocks break too. The 17 figures are the cluster's rows of ``runs/signoff.csv``.
