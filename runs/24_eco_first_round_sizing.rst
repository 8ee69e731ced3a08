The ECO's size-down step in its first round only
===============================================

The ECO's clock step takes the buffers of the ``clk_core`` trees that run alike at every load one
size down where they have room (doc/plan.rst). In release 1.2 it ran in every ECO round, so on
trial p1, whose final database is the release's, a second round took 59 buffers down again, 43 of
them a second size, and undid five of the first round's late-branch upsizings (design review P27).
The step also found the correlator's and capture unit's gates, where it stops, by instance name
only, with nothing to show that its walk reached them (P31).

Since release 1.2 the step runs when the ECO's input is the routed database, which is its first
round, and a later round prints that the buffers keep their sizes. Before the walk each stop must
be an instance of the design, and after it the walk must have reached both, or the ECO stops with
an error, as it does for an ECO input other than ``routed`` or ``eco`` (``flow/eco_clock.tcl``). A
scratch harness loaded release 1.2's routed database and sourced copies of the step with a stop
misspelt, with a stop that is a ``clk_reg`` register, and with the input set to ``final``. Each
stopped with its error, and the step as committed walked on::

    stopchk: error: eco clock: stop u_gate_capturex.u_cell is not in the design
    stopchk: error: eco clock: the walk of the clk_core tree did not reach u_regs.u_cfg_req_sync.q$_DFF_PN0_
    stopchk: error: eco clock: ECO input final is neither routed nor eco
    eco clock: walk of the clk_core tree reached u_gate_corr.u_cell, u_gate_capture.u_cell

The harness timed the tree on placement estimates and caught each error in Tcl. In the flow an
error ends the ``openroad`` session with a non-zero status, and make stops at that round.

Trial q1
--------

Trial q1 ran the whole ECO with the change from release 1.2's routed database, as p1 did with the
release's step. It ran before the input guard, the check that each stop is in the design and the
two log lines were added, which change no size or cell. The first round is p1's line for line.
The second round, which ran because the first left -0.029 ns of setup and -0.151 ns of hold, no
longer takes buffers down::

    eco clock: 0 of 0 buffers of the trees that run alike at every load one size down (), sinks 2.507859 2.830106 ns
    eco clock: 3 buffers above late sinks one size up, sinks 2.409132 2.784168 ns
    eco clock: 46 delay cells added above early branches, 0 early sinks left on nets with later ones
    eco: setup repair pass 2, worst slack 0.079 ns
    eco electrical: 0 pins over a limit, worst setup 0.105 ns, worst hold 0.025 ns

The detailed route and fix rounds left no router or antenna violation. On q1's final database
(sign-off's timing groups with ``--only corners,parasitics,slack,electrical``, the clock check and
the power check)::

    PASS  electrical   37 of 37 items passed
    PASS  slack        78 of 78 items passed
    figures: period_ns=8.333 setup_slack_ns=0.10535 hold_slack_ns=0.038429
    clock_insertion_ns 2.917
    clock_skew_ns 0.584
    clock_slew_ns 0.208
    CLOCK PASS
    goal partial_over_full_pct 49.578 (missed, goal 49.0)
    goal std_cell_power_full_mw 38.069 (missed, goal 37.2)
    POWER PASS

.. list-table:: Trial p1 (release 1.2's ECO) and trial q1, from the same routed database
   :header-rows: 1

   * - Figure
     - p1
     - q1
   * - buffers taken down in the second round
     - 59 (43 a second size)
     - 0
   * - delay cells and hold buffers of the second round
     - 51, 53
     - 46, 45
   * - flow's own check after the last round, setup and hold (ns)
     - -0.011, +0.038
     - +0.105, +0.025
   * - sign-off setup and hold (ns)
     - +0.108, +0.038
     - +0.105, +0.038
   * - ``clk_core`` insertion and skew with OCV, slow corner (ns)
     - 2.921, 0.584
     - 2.917, 0.584
   * - same without derates (ns)
     - 2.782, 0.338
     - 2.779, 0.338
   * - worst clock pin slew (ns)
     - 0.207
     - 0.208
   * - full, partial and idle load (mW, estimates)
     - 37.995, 18.800, 2.747
     - 38.069, 18.874, 2.799
   * - partial over full load
     - 49.48%
     - 49.58%

The step in one round costs 0.07 mW at each load and 0.1 point of the partial-load ratio, the
price of the buffers that p1's second round took down further. The flow's own check after the
last round no longer reads the -0.011 ns on ``scan_en`` of P29. Which sink now sets the port
budget's reference was not read.

The skew with OCV does not move. Its worst pair is the same on both trials, from
``u_core_config.cal_mem_wdata[26]`` (late) to ``u_control.own_cap_corr[0]`` (early), with the
port's buffer as the last shared pin, so the 16 ps left under the limit come from the first
round's tree and not from the second round, as P27 had taken them to.

After those checks ``make signoff`` ran in q1's clone on its final database (GDS, views, the
sign-off command with ``-j 8`` and the eight own checks)::

    PASS  drc          3 of 3 items passed, 4781 s
    PASS  lvs          14 of 14 items passed, 4776 s
    PASS  mutants      2 of 2 items passed, 4956 s
    figures: ... cell_area_um2=7.0873e+05 ... power_mw=33.676 period_ns=8.333 setup_slack_ns=0.10535 hold_slack_ns=0.038429 ...
    SIGNOFF PASS rtt_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: 0 failed

Mutants read 26 of 30 and 14 of 20, as on release 1.2, gated flops 98.41%, and the IR check at
1.25 times the power 0.606% on VDD and 0.938% on VSS. It is not a release: the stages up to
the routed database were copied from release 1.2's build, not rebuilt from an empty folder, and
the clone's step lacks the input guard, the check that each stop is in the design and the two
log lines of ``30cd08f``. The kit's extra DRC rules were not run on q1's GDS. Main now differs
from release 1.2 in this step, and the release figures in the README remain release 1.2's. The
layout picture of q1 is ``runs/img/trial_q1_final.png``.
