Run 32: split leaves without a level, and a setup stage
=======================================================

Run 32 is ``make signoff SIGNOFF_ARGS=--record`` in a clone whose build folder began with run
31's synthesis, floorplan, grid and placement (their inputs' content is unchanged, so each stage's
signature matched), begun at ``86026a6`` and brought to ``f971557`` before its hold stage ran
again. Every stage from the tree on ran in the clone.

Where the later tree came from
------------------------------

The partial-load miss grew from 50.1% (runs 26a and 28) to 50.5% (run 30) with power that runs
alike at every load, and run 29's record put it on a tree balanced about 0.07 ns later. To find
where that delay came from, a copy of the tree stage printed the ``clk_core`` sinks by the nearest
clock gate above them, and the paths to the latest sinks, before the trunk sizing, after it and
after the balancing (``runs/32_trials/probe_tree.tcl``), once on the placement of ``4bbcce2``
(run 26a's commit, rebuilt from an empty build folder) and once on that of ``d2b6130`` (run 30's
layout, rebuilt by run 31). The held-data mend's 170 BIST result flops stand where they stood on
run 26a (their mean distance from their centre is 734 against 737 um); the BIST engine's branch
ends at 2.461 ns on 26a's tree after the trunk sizing and is not the latest on either tree. The
latest sinks on both are the FIR's sum registers, below ``u_fir.u_mac.u_gate_sum``::

                                   latest sink, global routes    balanced
                                   before sizing   after         earliest  latest
    4bbcce2 (run 26a)              2.747 ns        2.675 ns      2.499     2.661 ns
    d2b6130 (runs 30 and 31)       2.806 ns        2.746 ns      2.571     2.731 ns

On ``d2b6130`` the path to ``u_fir.u_mac.sum_q[20]`` ends in ``clkbuf_4_6__f_..._local1``, an
``sg13g2_buf_4`` below the leaf driver: the leaf's eight sinks spanned more than 120 um, and the
tree stage splits such a leaf into parts, each with a driver that the leaf drives, one level
deeper than the rest. On run 26a's placement the same registers fell into a leaf that was not
split. The balancing then delays every other branch to that level, 0.07 ns later.

What changed
------------

- The tree stage hangs each part of a split leaf from the leaf's own input net where that net's
  fanout stays within 8: the leaf driver keeps the first part and each other part gets a driver
  of the leaf's size beside it (``86026a6``). On run 32's placement 48 of the 59 split leaves
  are split so, and 11 by a level below the leaf as before.
- The hold stage's route gets diodes where the antenna check finds a violation
  (``flow/eco_reroute.tcl``, ``46a4c9a``). Its first start on run 32 stopped on one antenna
  violation after routing its delay cells' nets (cumulative area ratio 650 against 200); with
  the repair, round 1 of the check reads 0.
- A setup stage follows the hold stage (``flow/eco_setup.tcl``, ``4ceeb5e`` to ``f971557``), and
  the final database is now its result.

Tree stage and global route
---------------------------

::

    cts: 59 leaf nets split into clusters, 11 of them by a level of buffers below the leaf
    cts: 155 trunk buffers of early branches to sg13g2_buf_4, latest sink 2.714 ns before, 2.665 ns after, on global routes
    cts: clk_core sinks 2.489399 2.664011 ns on global routes        (run 31: 2.57086 2.730997)

Global route ended with no overflow. Its worst ``clk_core`` path reads -0.334 ns at
``u_fir.u_mac.product_ii[25]`` (run 31: -0.241 ns, on ``scan_en`` paths that sign-off does not
time, and -0.159 ns at ``product_ii[25]`` on run 30), between an operand register at the late end
of the balanced tree and a product register at its early end. Detailed route ended with 0
violations (3,977 s, with run 31's route beside it on the same cores).

``runs/32_trials/tree_power.tcl`` sums the power of the tree's cells at the typical corner with
the clock activity that the timer propagates (every cell at the clock rate), by the part of the
tree above the unit gates, which runs in every cycle, and the part below them. On the global-route
databases the part that runs in every cycle reads 2.398 mW on run 32 (253 cells) against 2.401 mW
on run 31 (266 cells), and the gated part 8.269 against 8.267 mW at that activity. So the earlier
tree saves no power by itself at this stage; what it gives is room under the ECO's late bound of
2.79 ns, in which the ECO's clock step takes buffers of the trees that run alike at every load one
size down::

    eco clock: clk_core sinks 2.424029 2.85466 ns before                          (run 31: 2.521105 2.85372)
    eco clock: 977 of 1092 buffers of the trees that run alike at every load one size down   (run 31: 763 of 1066)
    eco clock: 15 buffers above late sinks one size up                          (run 31: 69)
    eco clock: 180 delay cells added above early branches                       (run 31: 64)

ECO, hold and setup
-------------------

::

    eco electrical: 8 pins over a limit, worst setup 0.003 ns, worst hold -0.244 ns    (round 1)
    eco: setup repair pass 2, worst slack 0.132 ns                                    (round 2, its own estimate)
    eco electrical: 0 pins over a limit, worst setup -0.032 ns, worst hold -0.156 ns   (round 2)
    eco hold: slow func worst setup -0.0315 ns, worst hold 0.1347 ns, 0 endpoints under 0.03 ns
    eco hold: 10 delay cells, worst setup -0.0315 ns, 0 endpoints under 0.03 ns left

The ECO's repair passes on its estimate of the routed wires, and its extraction then reads
-0.032 ns at ``u_fir.u_mac.product_ii[25]`` and -0.022 ns at ``product_ii[23]``, the path that
global route had read at -0.334 ns. The hold stage's ten delay cells went ahead of three macro data
inputs of the profile memories, which had read -0.156 ns of hold at the slow corner.

The setup stage times the hold stage's database in every sign-off corner and mode, each in a
session of its own with the corner's sign-off capacitance, and sizes cells on the worst path of
each endpoint under 0.02 ns at the slow corner::

    eco setup: u_fir.u_mac.g1159 sg13g2_inv_1 to sg13g2_inv_2, u_fir.u_mac.product_ii[25]$_DFF_PN0_/D -0.0315 to 0.0357 ns
    eco setup: 1 cells one size up, worst slack 0.0357 ns in this session
    eco setup: 2 nets routed again

    eco setup: after slow func worst setup 0.0345 ns, worst hold 0.1346 ns, 0 hold misses
    eco setup: after fast func worst setup 2.5423 ns, worst hold 0.0317 ns, 0 hold misses
    eco setup: 1 cells one size up, worst setup 0.0345 ns (-0.0315 before), worst hold 0.0317 ns, 0 endpoints under 0.02 ns left

One inverter one size up (``u_fir.u_mac.g1159``, on the path from the operand registers) took
both endpoints over the margin; its two nets were routed again with no router or antenna
violation, and the result, timed again in all eight sessions, reads +0.0345 ns of setup at the
slow corner (func, mbist and capture) and +0.0317 ns of hold at the fast corner. The stage's
first start stopped with a segmentation fault where it read a path end after the timer had
searched again (``04db51f``), and its log line of the worst slack read the slack scaled as
seconds (``f971557``); the sizing and its result are those of the second start. The stage's
failure branches (a hold miss or a lower worst setup after the route) were not reached on this
layout, so they have not been seen to fail.

Stage times: tree 556 s, tree repair 144 s, global route 400 s, detailed route 3,977 s, ECO 955 s
and its fix 527 s, then a second round, hold 1,348 s (its second start), setup 777 s.

On the final databases with the nominal extraction, ``runs/32_trials/tree_power.tcl`` reads the
part of the ``clk_core`` tree that runs in every cycle at 2.249 mW on run 32 against 2.337 mW on
run 31, and the gated part at 7.114 against 7.629 mW at the clock rate, which the gated trees run
at only while their gates are open. These are estimates on propagated clock activity, not the
power check's figures.

The layout is in runs/img/run32_final.png, and global route's congestion map in
runs/img/run32_groute_congestion.png.

Own checks
----------

The own checks ran beside the sign-off command on run 32's final database. When this record was
written scan shift, four-state, clock and gating (96.80%) passed and power failed::

    clk_core, func, slow, ocv    insertion 2.925 ns   skew 0.508 ns   (2.785 / 0.265 ns without derates)
    worst clock slew             0.226 ns                                   (run 31: 2.937 / 0.528, 0.239)

    run         standard cells   internal  switching    leakage     macros
    workload            37.488     21.997     15.481     0.0099      4.797
    partial             18.846     11.015      7.821     0.0099      2.271
    idle                 2.657      1.482      1.165     0.0098      0.002
    partial over full load                  50.3%      50%  FAIL      (50.272%; run 31: 50.522%)
    idle over full load                      7.1%      15%  pass
    fixed per-step stages in full load      17.6%      20%  pass

                          run 26a     run 31     run 32      (mW at every load)
    u_gate_root           1.482       1.688      1.621
    clock_tree_clk_core   0.335       0.416      0.396

The split leaves take 0.087 mW of power that runs alike at every load out of the root gate's
tree and the trunk, and partial load from 50.522% to 50.272%, short of the 50.1% listed before.
The two trees still draw 0.200 mW more than on run 26a, so the later branch was not the whole of
the difference; where the rest comes from was not traced in this session. The power figures are
estimates at the typical corner with the nominal extraction. Memory duty, floorplan and IR, and
the sign-off command, had not ended when this record was written.
