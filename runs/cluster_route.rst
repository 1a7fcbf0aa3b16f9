Cluster layout and first whole sign-off run
===========================================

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
