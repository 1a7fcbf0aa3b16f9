Tracker loop
============

The tracker loop is the one-cycle update of the 16 rule trackers at E3 (``rule_tracker``). It runs
from the registered A and B match bits and the 15-bit tracker state back to the 240 state flops
(``u_rule_tracker.state``), resolving the four byte lanes in order against each tracker's limit. At
a flow change the state enters from the half 1 staging flops through a mux that
``u_context_store.e3_change`` selects. The same lane logic drives the 64 report flops
(``u_rule_tracker.e4_fire``), and in the ECO revision the report gates sit at its end. The
tracker's RTL has not changed since the first full-size engine (commit 3a76f0d).

Slack below is setup slack at the slow corner in ``func`` mode. Where a run's reports do not show
the loop, the run's stored database was timed again on the router's timer with ``scan_en`` held at
0 and the stage's own constraints: placement estimates for the placed and clock tree databases,
global route estimates at global route, and the slow SPEF of the final database. These figures
can differ from the flow's own by a few picoseconds (+13.5 ps here at global route, +14.2 ps in
the flow's metrics over both corners). Synthesis figures are synthesis's own estimate of the
layout. Depth counts the cells between the two registers, and the figure in parentheses leaves
out buffers and inverters.

Base revision
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Loop slack (ps)
     - Start
     - End
     - Depth
     - Design WNS (ps)
     - Source
   * - synthesis
     - +1.9
     - ``u_context_store.e3_change``
     - ``u_rule_tracker.state[4]``
     - 25 (21)
     - +1.9
     - estimate of R11's synthesis
   * - detailed placement
     - +68.6
     - ``u_context_store.staging[165]``
     - ``u_rule_tracker.state[179]``
     - 20 (18)
     - -10.0
     - R11 placed database, timed again (the flow's placed report gives the same path)
   * - clock tree
     - +47.1
     - ``u_context_store.staging[16]``
     - ``u_rule_tracker.state[18]``
     - 23 (18)
     - +28.1
     - R11 clock tree database, timed again
   * - global route
     - +13.5
     - ``u_context_store.e3_change``
     - ``u_rule_tracker.state[191]``
     - 24 (20)
     - +13.5
     - R11 global route database, timed again
   * - detailed route
     - +23.5
     - ``u_context_store.e3_change``
     - ``u_rule_tracker.state[184]``
     - 24 (20)
     - +16.4
     - R11 final database with its slow SPEF, timed again
   * - sign-off, SS
     - +33.9
     - ``u_context_store.e3_change``
     - ``u_rule_tracker.state[184]``
     - 24 (20)
     - +32.1
     - setup report of R17

The report flops had more margin (+112.1, +86.9, +25.7, +43.2 and +51.8 ps from
placement to sign-off). The first layout's whole sign-off run (R9) also had the loop as its worst
path at SS, +31.8 ps from ``e3_change`` to ``state[106]``.

Restructuring in the base design
--------------------------------

The plan first restored the trackers straight from the half 1 context macro at E3, so the macro's
read lay inside the loop. The design review found that case (DR13, a read of 240 ps in a cycle of
909 ps), and the plan was fixed before the RTL was written. Half 1 is read a cycle earlier into
staging flops, and the loop takes the restored state from them through the restore mux
(Specification, section Engine pipeline). No netlist of the first form was built, so no run
measured it. In the placed database of R11 the staging flop's output arrives at 82.6 ps and the
half 1 macro's read data at 239.8 ps, so the worst restore path (+68.6 ps) would have stood near
-89 ps with the macro in the flop's place, before any wire from the macro. That figure is an
estimate, and it rests on the macro's typical view. The first placement (R2) then gave the loop
+87.5 ps and the restore path +65.1 ps (engine placement record).

No other restructuring of the loop was needed in the base design. The table shows positive loop
slack at every stage of R11 and at sign-off in R9 and R17. The margin is small at two stages. At
synthesis the loop is the design's latest path (+1.9 ps by the estimate), and at global route it is
the design's worst (+13.5 ps). At sign-off it is 1.8 ps behind the worst path, which lies in
``slot_lru``.

ECO revision as built
---------------------

The ECO leaves the state update as it was and gates the reports at the end of the loop. A lane
reports only when neither the flow's fired bit nor an earlier lane of its group has fired
(Specification, section ECO revision), and the fired flops take the registered reports a cycle
later, off the loop. The ECO is a script on the routed base database, so it has no placement or
clock tree run of its own, and the rows for its placed cells and repair come from the script's
log.

.. list-table::
   :header-rows: 1

   * - Stage
     - Loop slack (ps)
     - Start
     - End
     - Depth
     - Design WNS (ps)
     - Source
   * - synthesis
     - +4.2
     - ``u_context_store.e3_change``
     - ``u_rule_tracker.state[72]``
     - 22 (16)
     - +2.7
     - estimate of the patched RTL's synthesis, the equivalence reference of R20 (R32 gave the
       same)
   * - ECO cells placed, global route estimates
     - -14.8
     - ``u_context_store.e3_change``
     - ``u_rule_tracker.e4_fire[53]``
     - 23 (16)
     - -14.8
     - logs of R19 and R27
   * - after repair
     - not reported
     -
     -
     -
     - +11.7
     - logs of R19 and R27
   * - detailed route
     - +21.7
     - ``u_rule_tracker.state[0]``
     - ``u_rule_tracker.e4_fire[48]``
     - 22 (20)
     - +16.4
     - R27 final database with its slow SPEF, timed again
   * - sign-off, SS
     - +28.3
     - ``u_context_store.e3_change``
     - ``u_rule_tracker.state[16]``
     - 23 (19)
     - +28.3
     - setup report of R28 (R20 gave the same)

In the routed database the state flops had +22.9 ps (``e3_change`` to ``state[16]``), and at
sign-off the report flops had +35.6 ps (``state[0]`` to ``e4_fire[48]``). The ECO's loop ends 5.6
ps below the base's at sign-off although the state logic did not change. The restore select's flop
now drives the ECO's inverter as a third load, and the repair resized one cell of this path
(``_75266_``). Lines from the setup report of R28::

  Startpoint: u_context_store.e3_change$_SDFF_PP0_
  Endpoint: u_rule_tracker.state[16]$_DFF_P_
       3    7.3488    0.0314    0.0557    0.3344 ^ u_context_store.e3_change$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)
       5   10.4486    0.0296    0.0173    0.3517 v rebuffer6360/Y (INVx4_ASAP7_75t_SL)
      45   22.0977    0.0395    0.0428    0.3945 v rebuffer6361/Y (BUFx6f_ASAP7_75t_L)
                                          0.0283   slack (MET)

Trial of the fired bit inside the state update
----------------------------------------------

The statement of work words the rule as a fired rule that stops re-arming. The direct form of that
holds the tracker disarmed inside the state update. The fired bit enters the lane logic beside the
restore mux and holds back every firing and every A of its tracker, and a firing sets it. One trial of
this form was synthesized and placed against the built form, both from commit a8c3a7e with the
patches of ``eco/`` applied. The engine RTL, the patches and the flow through placement of that
commit are those of 1aa43cf. Run R32 is the built form and R33 the alternative. Each ran ``make
engine-place THREADS=4`` from an empty build folder in a scratch checkout, the two side by side,
in 4.2 minutes and 1.1 GB each. The context store and the engine top are as in the ECO patch, and
the alternative's ``rule_tracker`` differs from the built one as follows (the report gates and
their ``earlier`` terms are removed, and ``e4_fire`` takes the lane firings as in the base)::

    assign fired_start[tracker] = restore_select ? restore_fired[tracker] : fired[tracker];

      held   = fired_start[tracker];
      for (int lane = 0; lane < 4; lane++) begin
        allowed = seen_a ? near[2'(lane) - a_lane] : reach[lane];
        lane_fire[lane] = e3_match_b[tracker][lane] && allowed && !held;
        if (lane_fire[lane]) begin
          held = 1'b1;
        end
        if (e3_match_a[tracker][lane] && !held) begin
          seen_a = 1'b1;
          a_lane = 2'(lane);
        end
      end

      held_end = held;
      if (held) begin
        result = DISARMED;
      end else if (seen_a) begin

  always_ff @(posedge state_clock) begin
    state <= next_state;
    fired <= next_fired;
  end

  assign flow_fired = fired;

.. list-table::
   :header-rows: 1

   * - Figure
     - Built form (R32)
     - Alternative (R33)
   * - synthesized cells
     - 45,080
     - 45,105
   * - loop at synthesis, estimate
     - +4.2 ps, ``e3_change`` to ``state[72]``, depth 22 (16)
     - +4.7 ps, ``e3_change`` to ``state[105]``, depth 23 (18)
   * - design WNS at synthesis, estimate
     - +2.7 ps, in ``slot_lru``
     - +3.9 ps, ``hit_offset[13]`` output
   * - loop at placement
     - +44.9 ps, ``e3_change`` to ``state[211]``, depth 25 (18)
     - +54.2 ps, ``staging[106]`` to ``state[113]``, depth 19 (17)
   * - report flops at placement
     - +79.4 ps
     - +80.4 ps
   * - fired flops at placement
     - +260.7 ps
     - +105.7 ps
   * - design WNS and TNS at placement
     - -40.7 ps, -900.3 ps
     - -48.5 ps, -1,529.2 ps
   * - worst path at placement
     - ``window[368]`` to ``e3_match_b[44]``
     - ``window[304]`` to ``e3_match_b[3]``
   * - die, placed utilization
     - 164.16 um square, 44.0%
     - 164.16 um square, 44.0%

.. list-table:: Loop slack at placement by start point (ps)
   :header-rows: 1

   * - Start
     - Base (R11)
     - Built form (R32)
     - Alternative (R33)
   * - restore select (``e3_change``)
     - +78.5
     - +44.9
     - +65.9
   * - staging flops
     - +68.6
     - +50.7
     - +54.2
   * - state flops
     - +78.7
     - +63.5
     - +65.0
   * - fired flops
     - -
     - -
     - +188.9
   * - limit registers
     - +110.8
     - +80.3
     - +95.5
   * - lane mask (``e3_lanes``)
     - +111.5
     - +68.4
     - +131.8
   * - match bits
     - +340.8
     - +338.7
     - +284.1

The alternative lost no loop slack at either stage. Its fired bit enters each lane's firing as one
more term, so the paths from the fired flops had +188.9 ps, and the comparisons behind the restore
mux stay the critical part in both forms. The 9.3 ps between the two placements says little,
because single placements of these netlists spread widely. The window fan-out, which neither form
touches, ended at -10.0 ps in R11, -40.7 ps in R32 and -48.5 ps in R33, and both trials missed
there and not in the loop. Through placement the trial gives no timing reason against the
alternative.

The trial did not measure what the alternative costs as an ECO. It changes the next-state function
of every state flop, so on the frozen routed layout the fan-in cones of the 240 state flops would
have to be replaced, where the built form adds gates at the report flops. That count was not made.
It also changes the tracker fields that a save writes, which the Interface (section ECO revision)
keeps as in the base revision. At the reports the two forms agree. The two forms of
``rule_tracker`` were driven side by side with the same random lane groups, restores and limits for
400,000 cycles, and gave the same reports (173,475 report bits) and the same fired sets in every
cycle. Neither trial went past placement. No clock tree, routing, equivalence or testbench run was
made on them, and each is a single placement.

First ECO trial: the ``e3_valid`` tap
-------------------------------------

The first trial of the ECO script tapped the ``QN`` of ``e3_valid`` directly with an inverter
placed among the trackers. That net already ends tracker loop paths, and the extra wire took its
slew to 579 ps and setup to -195.4 ps at global route (functional ECO record, section Engine
layout (R19)). The script now feeds each select (``e3_change`` as restore select, and ``e3_valid``)
into one inverter beside its own flop, and a second inverter behind it gives the other polarity.
The 16 trackers take these copies (``both_polarities`` in ``flow/dpi_engine/eco_rule_once.tcl``),
so the flop's own net gains only one load, beside the flop. With that, the change placed at -14.8
ps before repair and +11.7 ps after it (R19, R27), and the loop passed sign-off at +28.3 ps (R28).
The first trial's log was not kept, so its path and depth are not given here.

Not measured
------------

* The loop's own slack after the ECO's repair. The script's log gives only the design's +11.7 ps,
  and the database of that step is not kept.
* The first form of the restore, from the macro inside the loop. It was never built, and the -89 ps
  above is an estimate.
* The macro's read time in that estimate comes from the SRAM's typical view, with the 10% derate
  of the constraints.
