Clock network with OCV, transition limits and clock power
========================================================

Release 1.1 met its clock targets as the clock check then measured them, without derates. The
statement's targets hold with OCV, and with the func constraints' 5% derates kept, release 1.1's
final database reads an insertion delay of 2.943 ns and a skew of 0.635 ns over the worst pair of
``clk_core`` sinks with the common-path pessimism removed (``u_mbist.signature_hold[63]`` late at
2.943 ns against ``u_memories.u_cap_b.u_misr.signature[5]`` early at 2.287 ns, sharing only the
pin's buffer, 0.021 ns of pessimism). The skew limit of 0.6 ns was missed by release 1.1. This
record covers the clock check with OCV, the transition limits, the tree and ECO changes made for
them, and the clock power work. The first candidate of release 1.2 built with them meets the
transition limits and fails setup and hold in sign-off, the skew with OCV and the partial-load
power target, and release 1.2 is not signed off.

The clock check with OCV
------------------------

``scripts/clock/clock_tree.tcl`` keeps the mode's derates, takes every sink's late and early
arrival and every tree pin's, and finds the worst pair in one pass over the tree: at each branching
pin it pairs the latest late arrival below one child with the earliest early arrival below
another, less that pin's late less early arrival. It then unsets the derates and measures again,
and those figures are reported beside the judged ones. Inverting cells (the builder's dummy loads,
the TAP's falling-edge inverter) flip the edge, and for two sinks on opposite edges the smaller
pessimism is removed, as the timer does. On release 1.1's final database the pessimism at three
common pins equalled the timer's own ``clock reconvergence pessimism`` lines (0.0208, 0.3033 and
0.1600 ns).

Release 1.1, clock check with OCV (every mode reads the same):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Insertion with OCV (ns)
     - Skew with OCV (ns)
     - Without derates: earliest, latest, skew (ns)
     - Verdict
   * - slow
     - ``clk_core``
     - 2.943
     - 0.635
     - 2.367, 2.803, 0.409
     - FAIL, skew
   * - fast
     - ``clk_core``
     - 1.235
     - 0.311
     - 0.963, 1.176, 0.211
     - pass
   * - slow
     - ``clk_reg``
     - 1.067
     - 0.252
     - 0.859, 1.017, 0.158
     - reported
   * - slow
     - ``tck``
     - 2.142
     - 0.645
     - 1.575, 2.039, 0.465
     - reported

The same check reads the clock slew at every tree pin against the constraints' new clock limit of
0.25 ns. Release 1.1 has seven pins over it at the slow corner: ``u_gate_search``'s clock pin
(0.255 ns), ACC's ``B_BIST_CLK`` (0.308 ns), MAG B's ``A_BIST_CLK`` (0.307 ns),
``clkbuf_5_15_0_u_mbist.engine_clock_local1/A`` (0.303 ns), and on ``tck`` the port (0.443 ns),
``delaybuf_0_tck/A`` (0.444 ns) and ``clkbuf_0_tck/A`` (0.519 ns).

Both parts were seen to fail on purpose. With ``CLOCK_MAX_SKEW=0.30`` on the same database::

    CLOCK FAIL: ... slow clk_core skew (func, shift, capture, mbist), ... fast clk_core skew (func, shift, capture, mbist)

and with a copy of the constraints that set ``-clock_path 0.10``::

    CLOCK FAIL: slow clk_core clock slew over its limit at 583 pins (func, shift, capture, mbist), ...

Transition limits
-----------------

The constraints set 1.6 ns on every pin and 0.25 ns on every clock pin (doc/plan.rst gives the
reasons). Release 1.1's layout has 139 data pins over 1.6 ns, the worst ``macro_in_340/A`` at
2.46 ns. Placement's repair met the new limit with 41 more buffers than before (3,621 in 854 nets against
3,580 in 828), and on rel-1.2a the ECO gave 17 long nets a strong driver and left no pin over.

Clock power
-----------

``scripts/power/clock_power.tcl`` walks each clock tree from its port and gives every clock cell's
power to the tree of the gate or port above it, by cell class, on the power check's netlist,
extracted SPEF and activity windows. Before is release 1.1's final database, after is the final
database of rel-1.2a, the first candidate of release 1.2 (below), in mW at the typical corner
(estimates):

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
     - 0.405
     - 0.405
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
     - 234
     - 1.974
     - 1.966
   * - unit, lane and bank gates
     - 2,430
     - 8.944
     - 4.070
     - 2,426
     - 7.980
     - 3.585
   * - all clock cells
     - 
     - 11.224
     - 6.344
     - 
     - 10.501
     - 6.098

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
     - 0.205
     - 0.161
   * - balancing delay
     - 732
     - 0.945
     - 0.637
     - 712
     - 0.841
     - 0.641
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
     - 4,541
     - 1.035
     - 0.484
   * - trunk and leaf buffers
     - 1,501
     - 8.783
     - 4.845
     - 1,506
     - 7.878
     - 4.509
   * - balancing drivers
     - 261
     - 1.225
     - 0.671
     - 340
     - 1.297
     - 0.646
   * - balancing delay of the ECO
     - 0
     - 0.000
     - 0.000
     - 218
     - 0.280
     - 0.140
   * - all clock cells
     - 
     - 11.224
     - 6.344
     - 
     - 10.501
     - 6.098

The registers' and macros' clock pins are given as the switching of their pin capacitance, which is
counted in their drivers' switching and not again in the total. The flops' own clock power is in
their internal power and not in these tables. In the unit, lane and bank trees, 1,305 trunk and
leaf buffers draw 7.2 mW at full load, the largest share. A fanout count on the tree showed leaves
of four or five sinks (the 60 um cluster limit), 136 trunk buffers of fanout two, and 219 leaf
drivers at ``sg13g2_buf_8`` that the sizing had taken for trunk buffers because a dummy load hung
beside their sinks.

Attempts
--------

Each tree-stage attempt ran on release 1.1's placement, and its power was estimated on release
1.1's activity windows with the tree's own netlist and placement parasitics: a clock pin that the
windows do not name takes the activity of the tree pin above it. On release 1.1's own tree the
estimate gives 38.385, 18.983 and 2.524 mW (49.45% partial over full), against 38.349 mW from the
power check at the same stage, and 39.188 mW on its final database.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Latest sink on global routes (ns)
     - Full, partial (mW, estimate)
     - Partial over full
   * - release 1.1
     - none
     - 2.709
     - 38.385, 18.983
     - 49.45%
   * - T1
     - clock slew sizing on global routes, dummy loads out after sizing, early sinks grouped within
       100 um
     - 2.726
     - 38.341, 18.976
     - 49.49%
   * - T2
     - T1 with leaf clusters of 100 um and leaves sized at 180 ps
     - 2.739
     - 38.080, 18.898
     - 49.63%
   * - T3
     - T1, former dummy-load drivers sized as leaves, trunk buffers of early branches at
       ``sg13g2_buf_4`` judged on placement estimates
     - 3.031
     - 36.884, 18.329
     - 49.69%
   * - T4
     - T3 with the early branches judged on global routes (the release's tree)
     - 2.666
     - 36.853, 18.212
     - 49.42%
   * - T5
     - T4 with leaf clusters of 100 um and leaves sized at 180 ps
     - 2.677
     - 36.739, 18.136
     - 49.36%

T3 took 276 trunk buffers down on placement estimates and put the latest sink at 3.03 ns on global
routes, so the choice moved to global routes (T4: 207 buffers, latest sink 2.666 ns). T4 saves
1.5 mW at full load at the tree stage and 0.77 mW at partial load. Nearly all of it is in the
gated trees, which run less at partial load, so the partial ratio barely moves. A power recovery
pass (``repair_timing -recover_power 100``) on release 1.1's tree resized 275 cells and cut 0.2% of
area, and was not pursued.

ECO trials
----------

The ECO's clock step was tried on release 1.1's routed database with the new scripts. Routed, that
tree read 2.437 to 2.834 ns without derates before the ECO. With the band taken on late arrivals
(E2), 13 delay cells went in and no chain could be trimmed, because the latest sinks sat on
branches without delay cells. E3 took the buffers above sinks later than 2.79 ns a size up (seven
buffers, latest sink 2.771 ns). The review's case P21 then moved the early bound to each sink's own
early arrival, read in a session at the slow corner alone. With that bound the step added 162
``sg13g2_buf_1`` cells on release 1.1's routed tree and left 7 early sinks on nets shared with later
ones. A trial that took clock buffers of early branches a size down in the ECO put the latest sink
at 2.97 ns and was dropped.

The first candidate
-------------------

Run rel-1.2a is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of main with an empty build
folder, begun at ``aaf0a8a``. Its placement, tree and routed databases are byte for byte those of
run pre-1.2, which began at ``e4b9a7c`` with the same stage inputs. The clone was brought forward
three times before its ECO, and its ECO was stopped and run again twice:

* at ``b6c803f`` (during the tree stage, after the tree script had read ``flow/clock_tree.tcl``) and
  ``4a87732`` (during detailed route), ECO inputs only;
* at ``b5355c3``, after its first ECO had twinned ``clkbuf_3_2_0_gclk_root_regs`` and left that
  driver at 0.47 ns with the latest sink at 3.02 ns. The changed ``flow/clock_tree.tcl`` is an
  input of the tree stage too, so the tree stage started again and was stopped within seconds. The
  tree script with ``983b96a``'s ``flow/clock_tree.tcl``, run in the worktree, gave the tree and
  clock-tree databases byte for byte (``35d8e6d6``, ``698fc8ec``), so the stage's output was kept
  with its time stamp renewed;
* at ``983b96a``, after the second ECO had left that driver's one load at 0.42 ns, which the
  repeater did not then cover.

The candidate's routed layout and its global-route congestion:

.. image:: img/release12a_final.png

.. image:: img/release12a_groute_congestion.png

The third ECO, with ``983b96a``'s scripts, ran once::

    eco: 6 clock drivers upsized or given a repeater for slew
    eco clock: clk_core sinks 2.388702 2.997654 ns before
    eco clock: 10 buffers above late sinks one size up, sinks 2.205672 2.766838 ns
    eco clock: 218 delay cells added above early branches, 0 early sinks left on nets with later ones
    eco clock: 0 delay cells taken out, 0 clock nets routed again
    eco: setup repair pass 1, worst slack 0.121 ns
    eco electrical: 0 pins over a limit

The run's sign-off command gives ``SIGNOFF FAIL``: 28 of its 29 checks pass, DRC on the main
decks, LVS, the mutants, coverage, the gate-level runs, equivalence, crossings, IR drop, sign-off's
clock checks and power (34.03 mW) among them, and slack fails::

    SIGNOFF FAIL rtt_engine (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Its timing group, run on a copy while the command went on (``signoff run --only
corners,parasitics,slack,electrical``)::

    FAIL  slack        70 of 78 items passed
      fail setup/func/slow_1p08V_125C: -0.002508 ns, u_control.own_acc_search$_DFF_PN0_/Q to u_memories.u_mag_a.u_macro/A_MEN
      fail hold/func/slow_1p08V_125C: -0.13801 ns, u_correlator.refmem_raddr[2]$_DFFE_PN0P_/Q to u_memories.u_ref_a.u_macro/A_ADDR[2]; 4 of 9705 endpoints miss
      fail hold/func/fast_1p32V_m40C: -0.12767 ns, ...; 7 of 9705 endpoints miss
    PASS  electrical   37 of 37 items passed
      slew: worst wire1649/A 1.505 ns (at most 1.6)

The clock check, on the same database::

    func     slow   clk_core  ocv       4101     2.217     2.952      0.654  FAIL, skew
    func     slow   clk_core  none      4101     2.333     2.812      0.437  reported
    func     fast   clk_core  ocv       4101     0.924     1.252      0.302  pass
    clock_slew_ns 0.203

The earliest sinks, ``u_control.own_cap_corr[0]`` and ``[1]`` at 2.333 ns, sit below
``clkbuf_3_2_0_gclk_root_regs``, whose repeater the ECO added before its clock step. The new nets
had no extracted wires, so the step still read these sinks late and left them. They read 3.07 ns
on the routed database and 2.40 ns (late) on the final one. The hold misses at REF A's address
pins were not traced. The clock step added delay cells on the REF A clock branch, and the ECO's
hold repair timed them without wires, which would explain them. No clock pin is over 0.25 ns, and
no data pin over 1.6 ns.

The candidate's power check, on its final netlist with its extracted SPEF::

    partial_over_full_pct 50.1 (at most 50)
    goal partial_over_full_pct 50.126 (missed, goal 49.0)
    goal std_cell_power_full_mw 38.481 (missed, goal 37.2)
    POWER FAIL: partial over full load

Full load fell from 39.188 to 38.481 mW and partial load only from 19.516 to 19.289 mW, so the
partial-load target that release 1.1 met by 0.2 of a point is now missed by 0.1. The clock cells
saved 0.72 mW at full load and 0.25 mW at partial load, most of it in the gated trees' trunk and
leaf buffers, which run less at partial load. The root gate's tree, which runs in every enabled
cycle, rose from 1.740 to 1.966 mW at partial load: its trunk and leaf buffers from 1.163 to
1.319 mW (the ECO's slew sizing, its repeater and the late branches' buffers a size up), and its
balancing delay from 0.261 to 0.353 mW (104 cells against 82), with 10 of the ECO's delay cells
(0.031 mW) on top. Over the whole design the balancing drivers went from 261 to 340, since early
sinks now group within 100 um. Idle is 7.6% and the fixed stages 18.4% of full load.

The scan shift, four-state, gated-flop, memory-enable and floorplan checks pass on the
candidate's final database.

A further ECO round
-------------------

Trial e7 ran the ECO from the candidate's routed database with a second round whenever the first
leaves a setup or hold miss at the sign-off corners, and with the clock step in every round
(``7ce65fa``). The first round ended as the candidate's, and its check read what sign-off read::

    eco electrical: 0 pins over a limit, worst setup -0.003 ns, worst hold -0.138 ns

The second round stopped in the clock step with ``invalid command name "NULL"``, which main took
out again (``50c8848``). Trial e8 ran that step alone on the candidate's ECO database and traced the
error to the step's delay cells, whose names started again at ``eco_clkdly_1`` and so clashed with
the first round's. With the names continued (``6c96943``), trial e9 ran the whole ECO from the
candidate's routed database. Its second round added 26 delay cells and took five buffers above
late sinks a size up::

    eco clock: clk_core sinks 2.399862 2.81179 ns before
    eco clock: 5 buffers above late sinks one size up, sinks 2.30415 2.788769 ns
    eco clock: 26 delay cells added above early branches, 0 early sinks left on nets with later ones
    eco: setup repair pass 1, worst slack 0.091 ns
    eco electrical: 0 pins over a limit, worst setup 0.104 ns, worst hold 0.033 ns

On e9's final database sign-off's timing group and the clock check pass::

    PASS  slack        78 of 78 items passed
    PASS  electrical   37 of 37 items passed
    figures: setup_slack_ns=0.10446 hold_slack_ns=0.033056
    clock_insertion_ns 2.938
    clock_skew_ns 0.585
    clock_insertion_nominal_ns 2.798
    clock_skew_nominal_ns 0.363
    clock_slew_ns 0.204
    CLOCK PASS

Main's flow is e9's from ``6c96943``. Its placement, tree and route are the candidate's, so a
``make signoff`` of that commit should give e9's final database. That run, with the rest of
sign-off, the power check and the other own checks on e9's layout, has not been made.

The power check on e9's final database had not ended at the commit of this record, so e9's
power ratios are not known. Its second round added 26 delay cells to rel-1.2a's tree.

What failed and what is open
----------------------------

* Release 1.2 is not signed off. The candidate fails sign-off's setup (-0.003 ns) and hold
  (-0.138 ns) checks, the clock check (skew 0.654 ns with OCV) and the power check (partial load
  50.1%). The ECO's second round (trial e9, main from ``6c96943``) passes the first three on the
  same routed database; the partial-load target is not met by anything made so far.
* Release 1.1 misses the skew target with OCV (0.635 ns).
* No attempt met the release goals of 49.0% and 37.2 mW. The best tree-stage estimates are t4 and
  t5 (36.85 and 36.74 mW, 49.4%), and the candidate reads 38.481 mW and 50.1% at its final stage.
  The grouping of early sinks within 100 um costs drivers, and the fixed power of the root gate's
  tree (1.97 mW) is where the ratio must be won.
* The ECO's clock step counts new wires as free: the repeater's branch and the delay cells were
  timed without wires, which left the two earliest sinks and, probably, REF A's hold misses.
* OpenSTA's ``report_check_types`` in the ECO's sessions listed clock pins against the data limit
  of 1.6 ns, not the clock limit of 0.25 ns, so only the clock check judges clock slews.
* The kit's extra DRC rules were not run on the candidate's layout, which is not a release.
