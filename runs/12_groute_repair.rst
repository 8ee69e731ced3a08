Repair at global route
======================

The clean rebuild (runs/11_clean_rebuild.rst) read a setup WNS of -3.332 ns on its extracted
SPEF where its placement and tree stages had seen -0.002 ns, and the repair that the ECO then
made on the extracted SPEF could not be routed. Two causes were found. The wire estimates before
extraction carry about half the capacitance that the extractor gives (runs/10_wire_rc.rst), and
nets to the profile and calibration macros are routed around the macro strips at up to three
times their estimated length. Global routing sees the detours, so the repair moved to the global
route stage, on global-route parasitics with the fitted wire values.

Trials on the tree database of ``ef5fb06``
------------------------------------------

Each trial was one OpenROAD session of three threads on the tree database of the clean rebuild,
which routed it globally, repaired with ``repair_design``, ``repair_timing -setup`` and
``repair_timing -hold`` inside ``global_route -start_incremental`` and ``-end_incremental``, and
reported on the new routes. The figures are the global-route estimate at the slow corner with the
5% derates (hold at the fast corner), so they are estimates.

.. list-table::
   :header-rows: 1

   * - Wire values
     - Before repair: WNS, TNS, hold (ns)
     - After repair: WNS, TNS, hold (ns)
     - Repair
   * - the LEF's
     - -0.777, -45.9, -0.125
     - -0.256, -6.0, +0.001
     - 11 buffers, 162 cells resized, 303 hold buffers
   * - fitted
     - -3.187, -735.0, -0.152
     - -0.847, -174.9, -0.096
     - 69 buffers for slew and capacitance, 170 for timing, 651 cells resized, 300 hold buffers

With the fitted values the global-route estimate before repair (-3.187 ns, TNS -735.0 ns) is
close to the extracted -3.332 ns and -636.1 ns of the routed database, where the LEF's values
read -0.777 ns. Both incremental routes ended without overflow, where the repair at global route
of the routed pass had stopped with ``GRT-0232``.

The flow on the fitted values
-----------------------------

``60fa345`` uses the fitted values in every stage before extraction and repairs at global
route. From the grid of ``ef5fb06`` (``make groute``, four threads) placement ended at WNS 0.000
ns, and the tree of ``ef5fb06`` measured 2.514 to 3.478 ns (skew 0.964 ns) at the slow corner on
the fitted values, against 2.484 to 2.991 ns on the LEF's. Global routing had no overflow. The
repair took the estimate from -2.795 ns (TNS -193.7 ns, hold -0.182 ns) to -1.106 ns (TNS -28.1
ns, hold -0.063 ns), and the stage took 2,952 s against 300 s without it. Its worst path starts at
``u_control.corr_start_q``, whose clock arrives 0.54 ns after that of the capturing lane register,
and crosses a ``sg13g2_nor2_1`` that drives 0.179 pF at a slew of 2.3 ns::

                            3.696    3.696   clock network delay (propagated)
     8    0.201    1.035    1.114    6.047 v fanout4923/X (sg13g2_buf_1)
     4    0.179    2.296    2.243    8.290 ^ u_correlator.g102/Y (sg13g2_nor2_1)
     6    0.238    1.283    1.447   10.811 v u_correlator.g103/Y (sg13g2_inv_1)
                            3.156   11.489   clock network delay (propagated)
                                    -1.106   slack (VIOLATED)

A second ``repair_timing -setup`` on that database, with its last-gasp moves, brought its own
estimate to -0.046 ns with 58 cells resized and 19 buffers; the legalization after it failed on
the fill cells of that database, so the figure is the repair's own. The second pass went into the
stage (``6636ff4``).

The rebuilt tree
----------------

The tree of runs/09_tree_latency.rst, built on the placement of the fitted values, measured 2.319
to 2.833 ns (skew 0.515 ns) at the slow corner without derates, against 2.514 to 3.478 ns for the
tree of ``ef5fb06`` on the same values. Its repair session ended at WNS -0.168 ns (TNS -6.975 ns)
and hold +0.037 ns. Global routing of it had no overflow, and without repair it estimated -1.920
ns (TNS -228.6 ns, hold -0.311 ns).

With the repair the stage stopped in the first move of ``repair_timing``::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (213, 113) usage=65535 limit=3400

An edge usage of 65535 is a route taken off an edge that held none. The same stage with
``-skip_buffer_removal`` on both setup passes ran through, so the removal of a buffer is the
trigger, and the stage leaves buffers in place (``e961f45``). That run repaired from -1.447 ns to
-0.430 ns in the repair's own estimate, with 433 cells resized, 204 buffers and 238 hold buffers,
and read -0.932 ns (TNS -76.1 ns, hold -0.118 ns) on the routes after repair. Its worst path runs
from ``u_correlator.tap_count[0]`` to ``u_correlator.refmem_raddr[2]`` through a
``sg13g2_nor3_1`` that drives 0.160 pF at a slew of 3.08 ns, above the 2.5 ns limit, with 0.66 ns
of skew between the two registers. The next group is ``scan_en`` into the register domain's scan
enables against its 8 ns maximum delay (-0.406 ns).

An electrical repair after the timing passes (``5b3aa97``) repaired nothing, with four nets left
over their limits, and the stage ended at exactly the same figures, so it was taken out again.
The largest slews after repair, 4.18 ns at the slow corner, are on ``test_mode``: the input port
drives 66 pins and 33 antenna diodes across the die, from the reset synchronizers to every memory
wrapper, with no buffer. The ports that the constraints hold constant need buffer trees of their
own before the repair can meet the slew limit on them.

Floorplan for the deck markers
------------------------------

``2f08b12`` stands the macros a 2.5 um halo apart (runs/11_clean_rebuild.rst, deck check). The
floorplan check passes on its floorplan and placement (no macro pair closer than the halo, no cell
in a halo, 53.7% after placement repair) and fails on the floorplan of the clean rebuild with
three abutted pairs. Its placement ended at WNS -0.020 ns, its tree measured 2.210 to 2.933 ns
(skew 0.723 ns) at the slow corner without derates, and global routing before repair estimated
-1.899 ns (TNS -268.5 ns, hold -0.192 ns). The electrical repair at global route had not ended its
first iteration after 45 minutes (47,630 nets left) when the run was stopped, so that layout has
no repaired figure.

Not run
-------

None of these databases was routed in detail, so there is no extracted figure for the flow on the
fitted values, and the ECO has not run on it. The power ratios, the clock check and the sign-off
run were not repeated on it.
