Partial-load power closed, and sign-off on the kit's Liberty
============================================================

Release 1.0 (runs/20_clock_eco_and_gate_delay.rst) met every target but partial-load power, 50.2%
of full load against 50%. Trial t7 had reached 49.8% with smaller trunk buffers in the clock trees
that run in every cycle, and failed sign-off setup by 0.060 ns at ACC's ``B_MEN``. This record
takes t7's tree into the flow, closes that path in the ECO, and finds why the flow, the hand-off
views and sign-off read that path differently.

Where the fixed power is
------------------------

An instance power report of release 1.0's partial-load run (the power script's inputs: its layout
netlist, ``final.spef`` and the run's activity window) gives the clock cells that the report
counts with the root gate (``u_gate_root``, 1.840 mW at every load):

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - ``sg13g2_buf_16``
     - 19
     - 0.345
     - 0.482
     - 0.827
   * - ``sg13g2_buf_8``
     - 21
     - 0.191
     - 0.232
     - 0.423
   * - ``sg13g2_buf_4``
     - 38
     - 0.168
     - 0.129
     - 0.296
   * - ``sg13g2_buf_1`` (delay)
     - 53
     - 0.074
     - 0.055
     - 0.129
   * - ``sg13g2_dlygate4sd1_1`` and ``sd3_1`` (delay)
     - 34
     - 0.126
     - 0.030
     - 0.156

An ``sg13g2_buf_16`` draws 18 uW of internal power there and an ``sg13g2_buf_8`` 9 uW. The
``clk_reg`` tree (20 ``sg13g2_buf_16``, 0.154 mW) and the ``tck`` tree (16, 0.061 mW) run in every
cycle of their clocks at every load. These are the cells that t7 resized.

The setup miss of t7
--------------------

The path is ``u_control.own_mag_search[0]`` through six ``sg13g2_buf_2`` of the fanout tree that
placement's repair built for the bank-owner flag (1.75 ns, the first driving 134 fF), the search
unit's compare and ACC's port-B enable logic, to ``B_MEN``. On t7 the ECO's setup repair found it
at -0.548 ns and ended at -0.164 ns after 82 iterations, having resized 23 cells. A second call of
the same repair on t7's final database, in a session with the ECO's settings and parasitics,
reached +0.019 ns for the whole design by its 84th iteration (the session then stopped on a
global-route error, RSZ-0074, so its cells were not read). In another session on the same
database, three cells on this path upsized by hand (``fanout4507`` to ``sg13g2_buf_8``,
``fanout4503`` to ``sg13g2_buf_4``, the read-data multiplexer gate ``u_memories.g152`` to
``sg13g2_nand2_4``) took the worst path through ``B_MEN`` from -0.224 ns to -0.043 ns, with
another start point.

The ECO now repeats its setup repair while a pass gains 5 ps or more on the worst slack, up to four
passes (``flow/eco.tcl``).

Two Liberty revisions
---------------------

In the ECO's session t7's final database read -0.224 ns on this path, where sign-off read
-0.060 ns on the same layout. Sign-off's SPEF, read into the flow's session, gave -0.224 ns too.
Sign-off's timing scripts read the standard cells from the flow platform's copy of the Liberty
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3, June 2025), where the flow and the
views read the kit's (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, revision 0.1.4,
November 2025). The kit's gives input pins a capacitance range where the copy gives one value,
and the late analysis takes the upper end. With the platform's copy in its place, the flow's
session read the path at -0.0603 ns, as sign-off did::

    kit's Liberty:       4    0.135    0.433    0.404    3.403 ^ fanout4507/X (sg13g2_buf_2)
                                                 -0.224   slack (VIOLATED)
    platform's Liberty:  4   0.1337   0.4303   0.4011   3.3716 ^ fanout4507/X (sg13g2_buf_2)
                                                -0.0603   slack (VIOLATED)

This is the difference that release 1.0's integration notes left untraced (-0.156 ns in the views'
read-back against +0.016 ns in sign-off). Release 1.0 was signed off on the platform's copy; on
the kit's Liberty its worst setup path misses by about 0.16 ns.

``signoff/rtt_engine.toml`` now lists the three corners with the kit's Liberty (``lib`` under
``[[corner]]``, which the sign-off command provides for this), so that sign-off, the flow and the
views time the same cells. The two revisions also differ in internal power and leakage, in flop
setup, hold, recovery and removal by up to 3 ps, and in delay and transition tables by under
0.7%. Sign-off's power figure moved from 34.24 mW (release 1.0) to 34.56 mW (release 1.1), and
the share of that due to the Liberty was not separated from the layout's.

Trials
------

Each trial starts from t7's routed database, which repeats exactly from the committed placement
(the clock-tree database of the closure run below is byte for byte t7's). Sign-off figures are
from ``signoff run --only corners,parasitics,slack,electrical`` on the trial's final database.

.. list-table::
   :header-rows: 1

   * - Trial
     - ECO setup repair
     - Repair's last worst slack (ns)
     - Sign-off setup, hold (ns), platform's Liberty
     - Sign-off setup, hold (ns), kit's Liberty
     - Insertion, skew (ns)
     - Partial over full
   * - t7
     - one pass, 0.03 ns over zero
     - -0.164
     - -0.060, +0.072
     - not run
     - 2.802, 0.435
     - 49.8%
   * - t8
     - passes while they gain, 0.03 ns over zero
     - +0.032 (second pass)
     - +0.114, +0.073
     - -0.022, +0.045
     - 2.803, 0.436
     - 49.8% (19.512 of 39.183 mW)
   * - t9
     - passes while they gain, 0.12 ns over zero
     - +0.123 (second pass)
     - not run
     - +0.068, +0.045
     - 2.803, 0.436
     - 49.8% (19.516 of 39.188 mW)

On t8 the kit's Liberty failed two endpoints, ``u_magnitude.power_total[35]`` at -0.022 ns the
worst, 0.054 ns under the repair's last figure. The repair times the nets that it adds or changes
without wires, and the ECO's hold buffers and route follow it; which of these took the 0.054 ns
was not traced. t9 aims the
repair 0.12 ns over zero, and the second pass ends at +0.123 ns. On t9 sign-off's timing group
(corners, parasitics, slack, electrical, clocks, SDC, constraints, exceptions), power and IR-drop
checks all pass with the kit's Liberty (``signoff run --only timing,power,ir``).

The closure run
---------------

Run release-1.1 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of main with an empty
build folder, begun at ``d63329c`` and brought to ``0343ae2`` during detailed route. That commit
changes only a comment in ``flow/eco.tcl``, an input of the ECO alone, so the ECO and all that
follows ran with its scripts. The placement, the clock-tree database and the routed database are
byte for byte those of t7, and the final database that of t9.

The sign-off command, on the kit's Liberty::

    PASS  slack        78 of 78 items passed, 3395 s
    PASS  electrical   37 of 37 items passed, 3394 s
    PASS  mutants      2 of 2 items passed, 3644 s
    PASS  drc          3 of 3 items passed, 3657 s
    figures: bench_step_cycles=3145 synth_cells=37313 die_area_um2=2.4203e+06 core_area_um2=2.3519e+06
      cell_area_um2=7.1517e+05 wire_length_um=2.4694e+06 power_mw=34.563 period_ns=8.333
      setup_slack_ns=0.068436 hold_slack_ns=0.045349 timed_endpoints=56034 exceptions=19
      excepted_endpoints=21788 max_delays_ns=8 die_aspect=1.5004
    SIGNOFF PASS rtt_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.068 ns in the func, capture and mbist modes at the slow corner and +1.919 ns in shift;
hold is +0.045 ns at the fast corner (func and mbist). No pin is over a limit: the worst slew is
2.463 of 2.507 ns (``macro_in_340/A``), capacitance 279.5 of 300 fF, fanout 8 of 8. Mutants 26 of
30 and 15 of 20, coverage 98.8% of lines and 97.2% of branches, gate-level runs 24 of 24, IR drop
0.400% on ``VDD`` and 0.681% on ``VSS`` on sign-off's workload.

Worst setup path, func mode at the slow corner::

    Startpoint: u_correlator.drain_lane[0]$_DFFE_PN0P_ (clk_core)
    Endpoint: u_correlator.word_i[8]$_DFFE_PN0P_ (clk_core, clock at 10.7876 ns through clkdrv_705)
      ... u_correlator.g531 (sg13g2_o21ai_1, 56.7 fF, 0.866 ns), u_correlator.g534 ...
                                           10.2927   data arrival time
                                            0.0684   slack (MET)

ACC's ``B_MEN`` now passes by 0.120 ns, from ``u_control.own_acc_search``.

The project's own checks ran on a copy of the build with the commands of ``make signoff`` and the
same final database, while the sign-off command ran, and all eight pass::

    -- scan-check: pass          (8 chains, 5,528 bits)
    -- fourstate-check: pass
    -- clock-check: pass         (clk_core 2.367 to 2.803 ns, skew 0.436 ns, late skew 0.381 ns)
    -- power: pass
    -- gating: pass              (98.41%)
    -- memduty: pass
    -- floorplan-check: pass     (read-data registers within 24.1 um of their pins)
    -- ir: pass                  (1.25x: VDD 0.617%, VSS 1.008%)
    own checks: 0 failed

``make signoff``'s own run of the same checks, after the sign-off command, ended with the same
figures and ``make signoff: 0 failed``.

Power script on the final netlist with its extracted SPEF::

    run         standard cells   internal  switching    leakage     macros
    workload            39.188     23.305     15.873     0.0100      4.797
    partial             19.516     11.622      7.884     0.0100      2.196
    idle                 2.689      1.537      1.142     0.0099      0.002
    idle over full load                      6.9%      15%  pass
    partial over full load                  49.8%      50%  pass
    fixed per-step stages in full load      18.0%      20%  pass

The root gate's tree draws 1.674 mW at every load (1.840 mW on release 1.0), the ``clk_reg`` tree
0.084 mW (0.155) and the ``tck`` tree 0.034 mW (0.062). The ratio is 49.80%, 0.2 of a point under
its limit; the power figures are estimates on the typical corner and zero-delay activity.

Global route (the routed layout is runs/img/release11_final.png, the congestion map
runs/img/release11_groute_congestion.png)::

    Metal2          348084        113810           32.70%             0 /  0 /  0
    Metal3          377566        159918           42.35%             0 /  0 /  0
    Metal4          350553         17719            5.05%             0 /  0 /  0
    Metal5          349879         36967           10.57%             0 /  0 /  0
    Total          1426082        328414           23.03%             0 /  0 /  0

The ECO's setup repair, as logged::

    eco: setup repair pass 1, worst slack 0.036 ns
    eco: setup repair pass 2, worst slack 0.123 ns

Review
------

A review of the change in ``d63329c`` on release 1.1's data, by a reviewer who had no part in it,
found no failure of timing or of the clock targets, and five weaknesses, rows P16 to P20 of
doc/design_review.rst. The slew bounds of the trunk sizes hold only on the placement estimates
that the tree stage sizes on, and eleven loads of the always-running part of ``clk_core`` read over
200 ps on the routed tree (P16). Sign-off's clock-slew check does not reach gate and macro clock
pins (P17). The ``tck`` tree's skew rose from 0.384 to 0.465 ns, because its delay buffers were
downsized and not balanced again (P18). The repeated repair can end below zero and the ECO goes on
(P19), so the ECO now prints a warning there. The worst data-pin slew is 98% of its limit (P20).
The comments and the plan text were corrected where the review found them wrong.

What is left
------------

* The partial-load ratio meets its limit by 0.2 of a point, not the one point of margin asked of
  the power targets. The next cuts in fixed power are the balancing cells of the trees that run in
  every cycle (87 cells, 0.285 mW on release 1.0, many of them ``sg13g2_buf_1`` steps, where an
  ``sg13g2_dlygate4sd3_1`` gives more delay per microwatt) and the delay chain above
  the registers on ``clk_core`` directly. Neither was tried.
* The views' read-back and sign-off now agree on setup and hold. Release 1.0 (``9fd776e``) keeps
  its sign-off on the platform's Liberty, and on the kit's it misses setup by about 0.16 ns.

Extra DRC
---------

The kit's extra rules ran with no marker on release 1.0's GDS (xdrc-3), and were started on
release 1.1's (xdrc-4) after its sign-off (runs/18_extra_drc.rst).
