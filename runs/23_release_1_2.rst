Release 1.2: load-independent clock power
=========================================

Trial e9, main's ECO with its second round on rel-1.2a's routed database, passed sign-off's timing
group and the clock check, and its power check read partial load at 50.18% of full load, over the
statement's 50%::

    partial_over_full_pct 50.2 (at most 50)
    goal partial_over_full_pct 50.183 (missed, goal 49.0)
    goal std_cell_power_full_mw 38.552 (missed, goal 37.2)
    POWER FAIL: partial over full load

Only power that does not follow the load lowers that figure. On e9 the clock cells whose power is
the same at both loads (partial at 0.97 of full or more) drew 3.74 mW, 3.18 mW of it in 1,124
buffers (899 ``sg13g2_buf_4`` leaf and balancing drivers, 181 ``sg13g2_buf_8``, 44
``sg13g2_buf_16``). They sit in the root gate's tree, which runs in every cycle, and in the trees
of the FIR, magnitude, search, queue and memory gates, which run at the step rate at both loads.
The correlator's and capture unit's trees run with the load. A ``recover_power`` pass of the
resizer restricted to the load-independent data cells resized 86 cells, which is not worth an
ECO.

Buffers one size down
---------------------

The ECO's clock step now starts by taking each ``sg13g2_buf_4``, ``sg13g2_buf_8`` and
``sg13g2_buf_16`` outside the correlator's and capture unit's trees one size down where its loads
stay under 0.20 ns of slew at the slow corner with the sign-off capacitance and the latest sink
below it at 2.76 ns or earlier, leaves first (``a1a4e2f``, doc/plan.rst). At 40 fF an
``sg13g2_buf_2`` gives 0.142 ns of slew and 0.258 ns of delay at the slow corner, against 0.092 and
0.246 ns for an ``sg13g2_buf_4``, at about half its internal power. Trial p1 ran the whole ECO with
the step from rel-1.2a's routed database::

    eco clock: clk_core sinks 2.388702 2.997654 ns before
    eco clock: 967 of 1103 buffers of the trees that run alike at every load one size down (sg13g2_buf_8 74 sg13g2_buf_4 879 sg13g2_buf_16 14), sinks 2.388702 2.980156 ns
    eco clock: 174 delay cells added above early branches, 0 early sinks left on nets with later ones
    eco: 1839 nets rerouted, 2726 more that crossed the changed cells
    eco electrical: 0 pins over a limit, worst setup -0.029 ns, worst hold -0.151 ns
    eco clock: 59 of 224 buffers of the trees that run alike at every load one size down (sg13g2_buf_4 46 sg13g2_buf_8 11 sg13g2_buf_16 2), sinks 2.525115 2.82508 ns
    eco clock: 51 delay cells added above early branches, 0 early sinks left on nets with later ones
    eco electrical: 0 pins over a limit, worst setup -0.011 ns, worst hold 0.038 ns

The first round's clock step added 174 delay cells where e9's added 218. The second round ran the
step again and took 43 buffers a second size down (review P27). The flow's own check after it
reads -0.011 ns on ``scan_en`` to ``u_regs.cal_rdata_low[28]/SCE``, because the port budget's
reference sink moved 0.12 ns later (P29), and sign-off, which holds ``scan_en`` constant, reads
+0.108 ns. The ECO's detailed route and fix rounds left no router or antenna violation.

On p1's final database::

    PASS  slack        78 of 78 items passed
    PASS  electrical   37 of 37 items passed
    figures: period_ns=8.333 setup_slack_ns=0.10849 hold_slack_ns=0.038237
    clock_insertion_ns 2.921
    clock_skew_ns 0.584
    clock_slew_ns 0.207
    CLOCK PASS
    partial_over_full_pct 49.5 (at most 50)
    goal partial_over_full_pct 49.480 (missed, goal 49.0)
    goal std_cell_power_full_mw 37.995 (missed, goal 37.2)
    POWER PASS

.. list-table:: Power check, mW (estimates, typical corner)
   :header-rows: 1

   * - Figure
     - release 1.1
     - rel-1.2a
     - e9
     - p1
   * - full load
     - 39.188
     - 38.481
     - 38.552
     - 37.995
   * - partial load
     - 19.516
     - 19.289
     - 19.347
     - 18.800
   * - idle
     - 2.689
     - 2.924
     - 2.974
     - 2.747
   * - partial over full load
     - 49.8%
     - 50.1%
     - 50.2%
     - 49.5%
   * - FIR and its gate's tree, partial load
     - 4.232
     - 4.050
     - 4.049
     - 3.816
   * - root gate's group, every load
     - 1.674
     - 1.899
     - 1.950
     - 1.769

p1's final database is byte for byte the release's (below), so its clock power is the release's.

Clock power by tree and cell class
----------------------------------

``scripts/power/clock_power.tcl`` on the power check's netlist, extracted SPEF and activity
windows, before (release 1.1's final database) and after (release 1.2's), in mW at the typical
corner (estimates). The registers' and macros' clock pins are counted in their drivers' switching
and left out of the tree totals.

.. list-table::
   :header-rows: 1

   * - Tree
     - Cells before
     - Full before
     - Partial before
     - Cells after
     - Full after
     - Partial after
   * - ``clk_core`` above the root gate
     - 39
     - 0.404
     - 0.404
     - 43
     - 0.358
     - 0.358
   * - ``clk_reg``
     - 98
     - 0.095
     - 0.095
     - 98
     - 0.095
     - 0.095
   * - ``tck``
     - 87
     - 0.035
     - 0.035
     - 90
     - 0.048
     - 0.048
   * - root gate
     - 198
     - 1.747
     - 1.740
     - 248
     - 1.844
     - 1.836
   * - unit, lane and bank gates
     - 2,430
     - 8.944
     - 4.070
     - 2,419
     - 7.667
     - 3.269
   * - all clock cells
     -
     - 11.224
     - 6.344
     -
     - 10.012
     - 5.606

.. list-table::
   :header-rows: 1

   * - Class
     - Cells before
     - Full before
     - Partial before
     - Cells after
     - Full after
     - Partial after
   * - gates
     - 86
     - 0.205
     - 0.160
     - 86
     - 0.200
     - 0.156
   * - balancing delay
     - 732
     - 0.945
     - 0.637
     - 712
     - 0.828
     - 0.628
   * - dummy loads
     - 272
     - 0.067
     - 0.030
     - 29
     - 0.001
     - 0.001
   * - register and macro clock pins
     - 4,538
     - 1.034
     - 0.484
     - 4,549
     - 1.036
     - 0.485
   * - trunk and leaf buffers
     - 1,501
     - 8.783
     - 4.845
     - 1,506
     - 7.467
     - 4.122
   * - balancing drivers
     - 261
     - 1.225
     - 0.671
     - 340
     - 1.200
     - 0.552
   * - balancing delay of the ECO
     - 0
     - 0.000
     - 0.000
     - 225
     - 0.317
     - 0.148

Against rel-1.2a, the step took the unit, lane and bank trees from 3.585 to 3.269 mW at partial
load and the root gate's from 1.966 to 1.836 mW. The root gate's tree is still 0.10 mW over
release 1.1's: most of its trunk buffers sit above sinks later than 2.73 ns and were not tried,
and its 24 ECO delay cells (0.051 mW) and the slew sizing for the 0.25 ns clock limit stay.

The release run
---------------

Run release-1.2 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of main with an empty
build folder. It began at ``daab1c2`` and was brought to ``a1a4e2f`` during its detailed route.
That commit changes only ``flow/eco_clock.tcl``, an input of the ECO, so every stage ran once with
the release's inputs. Its placement, tree and routed databases are byte for byte rel-1.2a's, and
its final database is p1's. The ECO's two rounds gave the lines of p1 above. The sign-off
command::

    PASS  slack        78 of 78 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          14 of 14 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_step_cycles=3145 synth_cells=37313 die_area_um2=2.4203e+06 core_area_um2=2.3519e+06 cell_area_um2=7.0853e+05 wire_length_um=2.4751e+06 power_mw=33.61 period_ns=8.333 setup_slack_ns=0.10849 hold_slack_ns=0.038237 timed_endpoints=56024 exceptions=19 excepted_endpoints=21768 max_delays_ns=8 die_aspect=1.5004
    SIGNOFF PASS rtt_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.108 ns and hold +0.038 ns, against release 1.1's +0.068 and +0.045 ns. The worst data
pin's slew is 1.479 ns (``wire1649/A``) against the limit of 1.6 ns, and the worst clock pin's
0.207 ns against 0.25 ns. The mutants check passes at 26 of 30 and at 14 of 20 control mutants,
the second exactly at its 70% (15 of 20 on release 1.1). The own checks on the same database::

    scan shift: PASS, 8 chains, 5528 bits compared
    clock_insertion_ns 2.921
    clock_skew_ns 0.584
    clock_slew_ns 0.207
    CLOCK PASS
    partial_over_full_pct 49.5 (at most 50)
    POWER PASS
    gated_flop_share_pct 98.41 (at least 95) PASS
    idle_enables 0 (must be 0)
    VDD drop at 1.25x full load            0.606%    2.00%  pass
    VSS drop at 1.25x full load            0.938%    2.00%  pass
    make signoff: 0 failed

The four-state start and the floorplan check pass too (read-data registers at most 28.8 um from
their macro's pins). The power figures are p1's: full load 37.995 mW, partial load 18.800 mW,
idle 2.747 mW (7.2%), fixed per-step stages 17.4% of full load.

The routed layout, and rel-1.2a's global-route congestion, which is the release's:

.. image:: img/release12_final.png

.. image:: img/release12a_groute_congestion.png

Attempts at the release goals
-----------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Full load (mW)
     - Partial over full
   * - t1 to t5
     - tree-stage sizing, dummy loads and early trunk buffers (runs/22_clock_ocv_and_transition_limits.rst)
     - 36.739 to 38.341 (tree-stage estimates)
     - 49.36% to 49.69% (estimates)
   * - rel-1.2a
     - t4's tree with the ECO's clock band, first candidate
     - 38.481
     - 50.1%
   * - e9
     - rel-1.2a with the ECO's second round
     - 38.552
     - 50.2%
   * - p1 and release 1.2
     - e9 with the load-independent trees' buffers one size down
     - 37.995
     - 49.5%

The goals need about 0.9 mW more of load-independent power cut for 49.0%, and 0.8 mW more at full
load for 37.2 mW. The two pull apart: the correlator's leaf buffers hold about 2.3 mW of internal
power at full load and 0.75 mW at partial load, and taking them a size down would bring full load
near 36.9 mW and partial load to about 49.9% of it, at the statement's limit. Both goals stay open
in signoff/pending with these figures.

Extra DRC rules
---------------

The kit's extra rules (latch-up included) were started on release 1.2's GDS in a copy of the
release checkout with ``extra_rules = true`` and a patience of 40 (``signoff run --only drc -j 2``,
run xdrc-5), during the release's sign-off. The run had not ended at the commit of this record
and stopped with its session. Run again on the same GDS with ``-j 8``, it passed after 8,326 s
with no marker under any of the 292 extra rules (runs/18_extra_drc.rst).

What failed and what is open
----------------------------

* The release goals of 49.0% partial over full load and 37.2 mW at full load are missed (49.5%,
  37.995 mW) and stand in ``signoff/pending``.
* The ECO's size-down step runs in both rounds, so a buffer can go two sizes down and a second
  round can take back a size that the first round's late-branch step added (review P27). The
  skew with OCV ends 16 ps under its limit. Taking buffers down in the first round only is the
  fix, and it is not in the release.
* The step's two stops are found by instance name without a check that the walk reached them
  (P31).
* The flow's own check after the ECO reads -0.011 ns on a ``scan_en`` path that sign-off, which
  holds ``scan_en`` constant, does not time (P29).
* The comment of the step gives the correlator gate's activity as the capture unit's too (P30).
  It stays as it is, so that main's ECO inputs remain the release's.
