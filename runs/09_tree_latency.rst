Clock-tree latency
==================

The ``clk_core`` tree of ``ef5fb06`` was read pin by pin on its tree database, at the slow corner
with placement estimates and without derates. The deepest branch is the one below all three
gating levels, from the pin to a correlator lane register, and it ended near 2.77 ns:

.. list-table::
   :header-rows: 1

   * - Segment
     - Cells on the path
     - Delay (ns)
   * - pin to the root buffer
     - wire only, about 1,000 um from the south pin to the centre of the root net's sinks
     - 0.175
   * - root net to ``u_gate_root``
     - two ``sg13g2_buf_16`` levels, north-east and back west
     - 0.32
   * - three clock gates
     - ``sg13g2_slgcp_1``, each driving ``sg13g2_buf_16`` inputs up to 140 um away
     - 0.87
   * - ``gclk_root`` tree to ``u_gate_corr``
     - three levels
     - 0.49
   * - ``gclk_corr`` tree to the lane gates
     - two levels
     - 0.34
   * - lane tree
     - four levels, one of them added to split fanout
     - 0.55

The builder padded every other branch towards that one with 278 ``sg13g2_buf_16`` delay buffers
(260 on ``clk_core``) and overshot it by up to 0.22 ns. The free-running registers of the
configuration copy (``u_core_config.u_reg_alive_sync`` and the rest of ``clk_core_regs``) sit
behind a chain of 24 such buffers (2.37 ns), which made them the latest sinks at 2.99 ns. The
builder also left 328 dummy loads. The slow clock pins of the sign-off run hang on leaves of the
sparse register trees, whose H-tree leaves cover sub-regions up to 400 um wide and cross the
profile strip. On the routed database of the routed pass, read at the typical corner with its
SPEF, ``clkbuf_3_1_0_gclk_root_regs`` at (1,088, 272) drives ``u_control.corr_start_q`` north of
the strip at 389.7 ps, where the placement estimate had given 61 ps at the slow corner.

Fix
---

``flow/cts.tcl`` keeps the builder's tree of every gated net and rebuilds the top and the
balance of ``clk_core``:

- A ``sg13g2_buf_16`` at the ``clk_core`` pin drives the root net, and ``u_gate_root`` hangs on it
  directly, which brings the root gate's clock pin from 0.50 to 0.18 ns.
- The first buffers behind ``u_gate_root`` and ``u_gate_corr`` are placed at their gate.
- ``u_gate_corr`` is clocked from the top buffer of the root gate's tree, two levels higher.
- The builder's delay buffers and buffer dummy loads of ``clk_core`` are removed. The tree without them
  reaches its sinks from 0.74 to 2.39 ns, and every branch is then delayed to 2.39 ns where it
  splits off, with ``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1`` and ``sg13g2_buf_1`` in front
  of a tree pin and an ``sg13g2_buf_4`` in front of early sinks. Chains that overshoot are
  shortened from the top.
- Leaves that span more than 120 um or cross the profile strip are split into clusters, each with
  its own ``sg13g2_buf_4``, and every leaf driver of ``clk_core`` is an ``sg13g2_buf_4``, since none
  reaches 120 ps of slew at the slow corner with it.

The trees of ``clk_reg`` and ``tck`` keep the builder's balance. The tree step now takes about
6.5 minutes instead of 75 s, most of it in the balancing rounds.

Results
-------

Both trees were built by ``make cts`` from the same placed database and judged on ``cts.odb``,
after the repair session, at the slow corner without derates. The latency and skew are those of
``make clock-check`` (the baseline's from ``report_clock_latency``, which gives the same figures),
with placement estimates, since no SPEF exists at this stage. They are estimates, and routing
added about 0.4 ns to the baseline tree. The clock power is OpenSTA's clock group at the typical
corner with its default activity, so it ranks the trees and is not the workload figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ef5fb06``
     - This tree
   * - clk_core insertion, slow (ns)
     - 2.484 to 2.991
     - 2.032 to 2.507
   * - clk_core skew, slow (ns)
     - 0.506
     - 0.475 (late skew 0.383)
   * - latest sink
     - ``u_core_config.u_reg_alive_sync``
     - ``u_correlator.g_lane[2]`` registers
   * - clock power, typical (mW)
     - 21.9 (14.8% of 148)
     - 13.2 (9.5% of 139)
   * - ``sg13g2_buf_16`` in the clock trees
     - 1,521 in all trees, 272 of them delay buffers
     - 724 in all trees, 18 of them delay buffers (clk_reg and tck)
   * - setup WNS, tree stage (ns)
     - -0.002
     - 0.004
   * - hold WNS, tree stage (ns)
     - 0.046
     - 0.044
   * - design area
     - 1,353,677 um2, 58%
     - 1,330,231 um2, 57%

The new tree holds 663 ``sg13g2_buf_4`` leaf and cluster drivers, 682 ``sg13g2_buf_1``, 38
``sg13g2_dlygate4sd1_1`` and 7 ``sg13g2_dlygate4sd3_1`` delay cells and 17 ``sg13g2_buf_4`` drivers
behind delay cells. The repair session started from a setup WNS of -0.807 ns (-1.240 ns before)
and added 880 hold buffers (902 before). The tree step reports::

    cts: 260 delay buffers removed
    cts: 47 leaf nets split into clusters
    cts: 0 leaf drivers to sg13g2_buf_8
    cts: unbalanced sinks 0.744484 2.391094 ns
    cts: 194 delay cells added, sinks 1.860097 2.609071 ns
    cts: 14 delay cells removed, sinks 1.882351 2.408501 ns
    cts: 33 delay cells added, sinks 2.117439 2.498887 ns
    cts: clk_core sinks 2.143991 2.533475 ns after placement

and the clock check on ``cts.odb``::

    func     slow   clk_core    4099     2.032     2.507      0.475           0.383  pass
    func     fast   clk_core    4099     0.880     1.097      0.217           0.162  reported
    clock_insertion_ns 2.507
    clock_skew_ns 0.475

The other three modes give the same ``clk_core`` figures. ``clk_reg`` (0.816 to 0.959 ns) and
``tck`` (1.235 to 1.433 ns) are as the builder left them. The hold WNS is 2 ps lower than before
and stays within the repair's 50 ps margin.

Unchecked
---------

Routing was not run, so the insertion and skew after routing, the typical-corner slew at the
clock pins that sign-off judges and the global-route congestion at the middle channel's south
mouth are not known for this tree. The workload power ratios were not measured again. No
clock-path slew limit is set in the SDC, so the clock check did not judge slew. At the slow corner
no leaf driver of ``clk_core`` exceeds 120 ps with placement estimates, but whether the 17 pins
over 150 ps at the typical corner are cleared can only be shown after routing. The builder's 264
inverter dummy loads (``clkload*``) are still in the tree, since only buffer dummy loads are
removed. The skew
misses the 0.45 ns aimed at for the tree stage, which leaves about 0.1 ns against the 0.6 ns
limit if routing spreads the sinks as it did before. The early sinks are in the magnitude, FIR and
correlator trees, whose leaves the balancing rounds leave up to 0.27 ns early.
