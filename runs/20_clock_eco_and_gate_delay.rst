Clock ECO and delay below the gates
===================================

On clean-11 the ``clk_core`` tree ended at 2.427 to 3.031 ns at the slow corner with the sign-off
capacitance, skew 0.604 ns, against 3.0 and 0.6 ns, and partial load drew 50.3% of full load.
This record covers the third attempt at each.

Insertion delay and skew
------------------------

The tree is balanced on global routes, where clean-11's rounds ended at 2.57 to 2.79 ns. The
detailed route moved the latest sinks most. Read on clean-11's final database, the 33 sinks over
2.9 ns sat behind two branches::

    clkbuf_3_3_0_u_mbist.engine_clock   sg13g2_buf_8   0.351 pF  0.179 ns
    clkdly_145                          sg13g2_buf_1             0.449 ns   (wire included)
    clkbuf_3_2_0_gclk_root_regs         sg13g2_buf_16  0.380 pF  0.149 ns
    clkbuf_3_2_0_gclk_root_regs_local3  sg13g2_buf_4             0.455 ns   (wire included)

Both are long, resistive trunk wires whose delay the global-route estimate understates, with
balancing cells above them (``clkdly_74``, ``clkdly_75`` and ``clkdly_145`` on the MBIST engine
branch, and the chain from ``clkdly_87`` above the root gate's register tree).

The ECO now has a clock step (``flow/eco_clock.tcl``). It reads the routed tree at the slow corner
with the sign-off capacitance and without derates, as the clock check does, and takes delay cells
out of the chains above sinks later than 2.85 ns, as far as each chain's earliest sink stays at
2.40 ns or later. The merged nets are routed again with the ECO's own changes. On clean-11's
routed database (trial t4) it removed three cells::

    eco clock: clk_core sinks 2.507407 3.036269 ns before
    eco clock: clkdly_87 sinks 2.555 3.036 ns, 1 of 5 delay cells out, 0.145 ns
    eco clock: clkdly_74 sinks 2.642 3.010 ns, 1 of 2 delay cells out, 0.125 ns
    eco clock: clkdly_145 sinks 2.862 2.882 ns, 1 of 1 delay cells out, 0.258 ns

and the clock check of t4's final database read 2.393 to 2.908 ns, skew 0.514 ns. Sign-off's
slack check on t4 found one setup path at -0.0047 ns (``u_mbist.state[3]`` to
``u_memories.u_prof_a.bist_read_first``). The design review (P11) traced it to a repair choice,
``u_mbist.g326`` left at ``sg13g2_nor2_1`` where clean-11's ECO had sized it up, not to the clock
step. A further ECO round triggered by the ECO's own setup and hold was added in ``d56426e`` and
taken out in ``9fd776e``, because those constraints read clean-11's final database at -0.009 ns
where sign-off read +0.105 ns.

The ECO's repair still times the merged clock nets on their parasitics from before the merge
(design review P10). On t4 that read the MBIST signature registers 0.23 ns later than the final
extraction. Sign-off timing is the check that covers it.

Partial-load power
------------------

Two changes to the trees that run in every enabled cycle were tried on the tree stage of
clean-11's placement, and judged by the power script on placement estimates with the three
workloads:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Full load (mW)
     - Partial (mW)
     - Idle (mW)
     - Partial over full
   * - clean-11's tree
     - 38.881
     - 19.394
     - 2.895
     - 49.88%
   * - delay cells below the clock gates
     - 38.728
     - 19.292
     - 2.790
     - 49.81%
   * - the same, and the root gate's 37 registers on its gate tree (``d56426e``)
     - 38.910
     - 19.415
     - 2.916
     - 49.90%

Delay below the gates: in the port's tree and the root gate's tree, a branch that reaches a
clock gate gets its balancing delay below that gate, where it runs only while the gate is open.
It took the always-running trees from 154 delay cells to 101, and on these estimates the root
gate's tree from 1.691 to 1.670 mW and the tree above it from 0.472 to 0.386 mW.

Registers on the gate tree: the 37 registers on the root gate's own clock had a tree of their own
(46 cells, 0.67 mW at every load on clean-11's final netlist). Moved to the nearest net of the
root gate's tree that drives a gate or a macro clock pin, each needed about 1.5 ns of delay in
front of it, since the gate pins now arrive early, and the cells that served those registers went
from 52 to 117. The change saved nothing, and the ``make signoff`` of ``d56426e`` (rel1) ended its
global route at -0.955 ns setup against -0.350 ns on clean-11, on a path from one of those
registers. Rel1 was stopped in detailed route and the change was taken back out (``78a964c``).
Two variants failed at the tree stage and were not kept: connecting far registers straight to the
nearest net of the tree put the latest sink at 3.47 ns on global routes, and removing the
builder's dummy loads made 219 nets leaves with ``sg13g2_buf_4`` drivers and put it at 3.39 ns.

Results
-------

Trial t5 is ``78a964c``'s flow (delay below the gates and the ECO's clock step) from clean-11's
placement, and the release run repeats its tree stage line for line.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion (ns)
     - Skew (ns)
     - Setup (ns)
     - Hold (ns)
     - Partial over full
   * - clean-11 (``860165d``)
     - 3.031
     - 0.604
     - +0.105
     - +0.072
     - 50.3%
   * - t4, clean-11's routed database with the ECO's clock step
     - 2.908
     - 0.514
     - -0.0047
     - +0.072
     - not run
   * - t5, delay below the gates and the ECO's clock step
     - 2.861
     - 0.395
     - +0.016
     - +0.069
     - 50.2%

The clock targets are met with 0.14 and 0.2 ns of margin. Partial load is still over its limit,
by 0.15 mW of fixed power at t5's figures (19.874 of 39.600 mW). This is the third attempt at the
partial-load ratio, after the register-group gates of ``54204dc`` (50.1%) and the trunk sizes of
``1433bab`` (50.3%). Release 1.0 repeats t5's figures (runs/README.rst).

A fourth attempt, trial t7, ran from clean-11's placement while the release run went on, and is
not in the flow. It let the trunk buffers of the trees that run in every cycle go back to
``sg13g2_buf_16`` only where a load sees more than 200 ps of slew, instead of 120 ps, and sized the
``clk_reg`` and ``tck`` trees, which the builder had left at ``sg13g2_buf_16`` throughout, as the
``clk_core`` tree is sized::

    cts: 591 trunk buffers to sg13g2_buf_8, 30 kept at sg13g2_buf_16
    cts: clk_reg tree, 50 leaf drivers to sg13g2_buf_4, 30 trunk buffers to sg13g2_buf_8, 0 back to sg13g2_buf_16
    cts: tck tree, 14 leaf drivers to sg13g2_buf_4, 49 trunk buffers to sg13g2_buf_8, 5 back to sg13g2_buf_16

.. list-table::
   :header-rows: 1

   * - Run
     - Full load (mW)
     - Partial (mW)
     - Idle (mW)
     - Partial over full
     - Insertion, skew (ns)
     - Setup (ns)
   * - t5
     - 39.600
     - 19.874
     - 2.980
     - 50.2%
     - 2.861, 0.395
     - +0.016
   * - t7
     - 39.180
     - 19.511
     - 2.686
     - 49.8%
     - 2.802, 0.435
     - -0.060

The root gate's tree fell from 1.840 to 1.672 mW, the ``clk_reg`` tree from 0.155 to 0.084 mW and
the ``tck`` tree from 0.062 to 0.034 mW. The ratio passes, but sign-off's slack check failed one
setup path by 0.060 ns, ``u_control.own_mag_search[0]`` to ``u_memories.u_acc.u_macro/B_MEN``,
the path that design review P2 names and that passes by 0.016 ns on t5. The trial's own checks
other than clock and power, and the rest of sign-off, were not run on it.

Excerpts from release 1.0
-------------------------

Worst setup path, func mode at the slow corner, from sign-off's slack check::

    Startpoint: u_control.own_mag_search[0]$_DFF_PN0_ (clk_core, clock at 2.719 ns)
    Endpoint: u_memories.u_acc.u_macro (B_MEN, clock at 10.839 ns through clkdrv_182)
      ... u_search.g1771/Y, rebuffer4711, rebuffer4710, u_memories.g959, macro_in_68 ...
                                           10.3068   data arrival time
                                            0.0159   slack (MET)

Global route (the routed layout is the picture at the head of the README)::

    Metal2          348084        113949           32.74%             0 /  0 /  0
    Metal3          377566        160097           42.40%             0 /  0 /  0
    Metal4          350553         17654            5.04%             0 /  0 /  0
    Metal5          349879         37460           10.71%             0 /  0 /  0
    Total          1426082        329160           23.08%             0 /  0 /  0

Clock check on the final database::

    mode     corner clock      sinks  min (ns)  max (ns)  skew (ns)  late skew (ns)  verdict
    func     slow   clk_core    4101     2.466     2.861      0.395           0.326  pass

Power script on the final netlist with its extracted SPEF::

    run         standard cells   internal  switching    leakage     macros
    workload            39.600     23.644     15.946     0.0102      4.797
    partial             19.874     11.907      7.957     0.0102      2.196
    idle                 2.980      1.766      1.204     0.0101      0.002
    partial over full load                  50.2%      50%  FAIL

Read-back of the hand-off views (``make views``, logs in ``build/rtt_engine/views/check``)::

    pins VSS TopMetal1 south: 5
    obstructed whole: Metal1, Metal2, Metal3, Metal4, Metal5
    signal pins: 262
    VIEW PASS lef
    TopMetal2 134/0: 0 shapes
    VIEW PASS gds
    timed paths through the model: 481
    VIEW PASS liberty slow func            (and the fast corner, and the shift, capture and mbist modes)
    timing func slow max: worst slack -0.156 ns at u_memories.u_acc.u_macro/B_MEN
    VIEW PASS netlist rtt_engine_physical.v slow func   (on rtt_engine_slow.spef and rtt_engine_func.sdc)
    VIEW PASS netlist rtt_engine.v slow func, not timed without parasitics

Not checked here: the cause of the -0.156 ns that the views' read-back session gives at the same
ACC ``B_MEN`` pin (doc/integration.rst), and the flow's own reports of the trees of ``clk_reg``
and ``tck``, which have no limit.
