Partial load at one step rate: attempts 2 and 3 on run 26a's final database
==========================================================================

Run 26a's power check reads partial load at 50.1% of full load, both at 3,145 cycles a step
(runs/26_defects_and_one_step_rate.rst), against the statement's 50%. Attempt 1 (trial 26b,
gates for the root gate's registers and the macro clocks) is in that record. The two attempts
here change only cell sizes on run 26a's final database, so that its activity stays valid: the
gate-level simulation has zero delay, and a cell of another drive strength gives the same
values on the same nets. Both are therefore estimated without a new simulation, with the power
check's own windows (``measure_final/power_layout/*.window.saif``), the final SPEF at the
typical corner, and the swapped cells' Liberty data. Neither attempt was routed: pin shapes and
the wires to them stay as in run 26a, so their figures are estimates on 26a's parasitics and no
layout stands behind them.

The trial scripts are in ``runs/27_trials/`` (run from the checkout's top, outside make and CI).
``cell_power.tcl`` with no swaps gives 18.613 mW at partial load and 37.136 mW at full load
(standard cells, macros taken off), which is 50.120%, against 18.613 and 37.138 mW in the power
check's report; the comparisons below are against the trial script's own figures.

Where the 0.09 mW has to come from
----------------------------------

Lowering a cell's power by a share s lowers partial over full load only where the cell's partial
power exceeds half its full-load power: the gain, as power at partial load against 50% of full
load, is s times (partial minus half full). ``value.py`` sums that amount by unit and cell class
over the per-cell tables of both windows. Run 26a needs 0.044 mW of it. The largest terms::

    unit class cells partial_mW full_mW value_mW
    u_fir                        comb     5631    1.714    1.693    0.867
    top                          clock    1272    2.938    4.167    0.855
    u_fir                        seq       348    1.473    1.473    0.736
    u_memories                   seq       606    0.619    0.830    0.204
    u_magnitude                  seq       366    0.229    0.228    0.116
    u_core_config                seq       211    0.141    0.143    0.069
    u_control                    seq       296    0.136    0.139    0.066

The correlator's cells have a negative value (4.137 against 11.240 mW in its registers): a
smaller cell there lowers full load more than partial load and raises the figure. The FIR's
registers are 332 ``sg13g2_sdfrbpq_1`` and 16 ``sg13g2_sdfrbpq_2``, at the smallest scan flop
already. Of the clock tree's buffers, those whose partial power is over 90% of their full-load
power (the trees that run alike at every load) are 645 ``sg13g2_buf_2`` (0.663 mW), 399
``sg13g2_buf_1``, 242 ``sg13g2_buf_4`` (0.675 mW), 143 ``sg13g2_buf_8`` (0.831 mW) and 25
``sg13g2_buf_16`` (0.450 mW). The ECO's clock step had already taken 893 of 995 of those trees'
larger buffers one size down on run 26a, and it never takes ``sg13g2_buf_2`` lower. The clock
tree also holds 84 ``sg13g2_dlygate4sd1_1`` and 30 ``sg13g2_dlygate4sd3_1`` cells that balance
early branches (0.231 mW at partial load).

Attempt 2: power recovery in the units that do the same work on every step
---------------------------------------------------------------------------

``fixed_unit_recovery.tcl`` loads the final database as the ECO does (both corners, the final
slow and fast SPEFs, 5% derates, the implementation constraints), marks every cell outside
``u_fir``, ``u_magnitude``, ``u_search``, ``u_control`` and ``u_core_config`` don't-touch, and runs
``repair_timing -recover_power 100 -setup_margin 0.05 -hold_margin 0.03``. It resized 61 cells
(27 ``sg13g2_nand2_2``, 12 ``sg13g2_sdfrbpq_2``, 7 ``sg13g2_nor2_2``, 6 ``sg13g2_a21oi_2`` and
others, each one size down)::

    before     partial 18.613 mW  full 37.136 mW  50.120%
    attempt 2  partial 18.605 mW  full 37.128 mW  50.110%

Under the sign-off functional constraints at the slow corner (``swap_timing.tcl``, one corner a
session, 5% derates) the downsized cells take setup from +0.005 ns to -0.368 ns on the FIR's
multiply-accumulate (``u_fir.u_mac.operand_sample_q[3]`` to ``product_iq[26]``), so the attempt
is not usable as run, and a version that kept that path would save less. The cause is that these
units are built from the smallest cells: 10,516 of their 10,800 combinational cells are at drive
1, and all their cells above drive 1 carry 0.11 mW of value together, so even a halving of their
power would not reach 0.044 mW.

Attempt 3: the smallest buffer at the leaves of the trees that run alike at every load
---------------------------------------------------------------------------------------

``fixed_tree_leaves.tcl`` walks the ``clk_core`` tree from the root gate as the ECO's clock step
does, with the correlator's and capture unit's gates as stops, and takes each ``sg13g2_buf_2``
below a given height to ``sg13g2_buf_1`` in one batch a height. A buffer goes back when its loads'
slew at the slow corner with the sign-off capacitance passes a bound or its latest sink passes a
bound (arrivals without derates, as in the ECO's clock step, whose latest-sink bound is 2.79 ns).
Two settings were run:

* 3a: leaves and the level above them, tried where the latest sink is at most 2.73 ns, kept at
  0.20 ns of slew (the ECO's bound for these trees) and a latest sink of 2.76 ns: 302 of 660.
* 3b: every height, tried at 2.76 ns, kept at 0.23 ns of slew (the constraints' clock limit is
  0.25 ns) and 2.79 ns: 430 of 716.

::

    attempt 3a   partial 18.555 mW  full 37.074 mW  50.049%
    attempt 2+3a partial 18.547 mW  full 37.066 mW  50.038%
    attempt 3b   partial 18.532 mW  full 37.050 mW  50.019%

The latest and earliest sinks stay at 2.821 and 2.539 ns without derates, since no buffer above
a late sink changed. Functional timing at the sign-off corners with the final SPEFs, one corner
a session (``swap_timing.tcl``), against the same script on the unchanged database::

    unchanged  slow setup +0.005  slow hold +0.130  fast hold -0.018 ns
    3a         slow setup +0.004  slow hold +0.105  fast hold -0.023 ns
    3b         slow setup +0.004  slow hold +0.105  fast hold -0.023 ns

(The fast hold miss of -0.018 ns is the flow's own reading on run 26a too; sign-off extracts and
times on its own.) Each buffer of ``sg13g2_buf_1`` saves about 0.2 uW at partial load, so the
0.058 to 0.080 mW that 3a and 3b take off both loads lowers the figure by only 0.07 to 0.10
points. Attempt 3b, which already uses nearly all of the clock limit's slew at the slow corner,
still reads 50.02% before any routing, and rerouting the 430 pins and the hold repair that a
0.025 ns lower hold slack brings would take some of it back.

Result
------

Three attempts miss 50% at one step rate: 26b (not measured on a layout; its tree missed the
insertion target and its control mutants fell to 11 of 20), attempt 2 (50.11% as estimated,
with a setup miss) and attempt 3 (50.02% at best, as estimated). Sizing on the final database did
not reach the limit, and its best estimate (50.02%) has no margin for routing: the cells that do the same work on every step are at or near the
smallest size, and what is left of their power is the registers' clock pins, the FIR's data
and the trees' wires. The remaining route is the RTL's: fewer registers on clocks that run in
every cycle, as attempt 1 began, with the gated branches' insertion delay recovered in the tree.
Partial load stands in ``signoff/pending`` as a miss of 50%, with run 26a's 50.1% as its figure
(the estimates here are not a layout's).

Run 26a's sign-off
------------------

The sign-off command of run 26a was run again in the same clone and build at this record's
parent commit, whose flow and RTL files equal ``40105e9``'s, so ``make signoff`` ran only the
checks. It fails on hold at the fast corner, at one endpoint in the func and mbist modes::

    FAIL  slack        76 of 78 items passed, 7331 s
      fail hold/func/fast_1p32V_m40C: -0.017937 ns (at least 0), u_correlator.word_q[12]$_DFFE_PN0P_/Q
      to u_memories.u_prof_a.u_macro/A_DIN[12]; 1 of 9712 endpoints miss, by 0.01794 ns in all

This is the -0.018 ns that the flow's own check printed after the ECO's second round. That round
gave PROFILE A's write data net a strong driver (``eco_drive_1001``, ``sg13g2_buf_8`` on a long
net over its slew limit), found 172 hold endpoints and inserted 169 hold buffers at 0.05 ns of
margin; on its routed result this one endpoint still misses. Why the repair left it was not
traced. The ECO loop stops after two rounds, so the miss was left to sign-off. The loop
also takes every round as a miss while the flow's constraints leave ``scan_en`` free (-0.37 ns on
its budget paths, which sign-off holds at 0), so its round count, not its result, ends it.

A timing session at the fast corner with the flow's final fast SPEF and 5% derates
(``runs/27_trials/hold_trial.tcl``, the new net without a wire) reads sign-off's -0.018 ns before
the change. One
``sg13g2_dlygate4sd1_1`` ahead of ``macro_in_406`` (the macro input buffer, whose output net is
don't-touch) gives +0.038 ns of hold at the fast corner, +0.287 ns at the slow corner, and leaves
6.53 ns of setup on that path. A scripted hold round on the ECO's database, with its own route and
extraction, is the fix. It has not been written or run. The sign-off command's verdict on run 26a::

    SIGNOFF FAIL rtt_engine (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=32.752 period_ns=8.333 setup_slack_ns=0.004881 hold_slack_ns=-0.017937 ...

Bench (17 of 17), gate-level bench (24 of 24), mutants, coverage, LVS, DRC, electrical and
crossings are among the 28 that pass.
