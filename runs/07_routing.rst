Routing
=======

Global routing of the first pass never converged. The trials below were run on the tree database
of the east-crossing floorplan (commit ``fa4c37c``, ``make cts``), with global routing alone and a
bounded number of rip-up rounds, so that each took under four minutes on four threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Layer adjustments (Metal2 to Metal5)
     - Rounds
     - Overflow
     - Where
   * - a
     - 0.5, 0.35, 0.15, 0.15 (the pass's route stage)
     - 10
     - 84
     - Metal2 and Metal4 columns over PROFILE A
   * - b
     - 0.3 on every layer
     - 10
     - 16
     - the west end of the strip, between CAP A and PROFILE A
   * - c
     - 0.65, 0.5, 0.15, 0.15 (the placement estimate's)
     - 10
     - 382
     - over both profile macros
   * - d
     - 0.3 on every layer
     - 50
     - 0
     - --
   * - e
     - 0.3 on every layer, Metal4 blocked over the profile strip
     - 50
     - 0
     - --

The overflow of trial a lay in single columns of routing tiles that run across PROFILE A from its
south edge to its north edge (x = 460 to 605 um, y = 432 to 497 um). The router had found Metal4
capacity over the macro. The macro's Metal4 is 201 obstruction rectangles with gaps of 3.33 um
every 11.24 um, and its supply pins (2.81 um wide) stand in those gaps, so no free Metal4 track
crosses the macro. Nets that the architecture sends through the channels were strung over the
strip instead, and rip-up could not clear them. With one adjustment of 0.3 the apparent capacity
rounds away (trial d), and a Metal4 obstruction over both profile macros removes it outright
(trial e). Both converge; the flow takes e, since it states the layout's real limit rather than
relying on rounding. The adjustment of 0.3 on tracks laid on the cells' grid (0.48 um in x,
0.42 um in y) also routes in about a third of the time of the layered set.

Repair at global route was dropped. On the first attempt of the new route stage the hold repair
read 427 endpoints at -0.162 ns on global-route parasitics (its log ends after the first row), and the incremental
route that followed stopped with GRT-0232. Setup reads pessimistic before extraction anyway, so
both repairs now run in the ECO stage on the extracted SPEF of the routed database.

Routed pass
-----------

The pass continued from the tree database of the east-crossing trial, whose inputs have the
content of this commit's synthesis, floorplan, grid, placement and tree stages, with ``make route``
on ``1c122d6`` and then ``724fecb`` (global routing as a stage of its own, after the detailed
router refused its layer options with DRT-0509).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - global route, 50 rip-up rounds at most
     - no overflow on any layer (11 min 24 s); 25.6% of the derated resources used
   * - antenna repair at global route
     - 154 violations, then 55 and 4 in later rounds; 233 jumpers and 177 diodes
   * - detailed route, 8 threads
     - 19,343 violations after the first iteration, 0 after the last (34 min 33 s);
       2,500,668 um of wire and 330,491 vias
   * - antenna check on the routed wires
     - 33, then 2 after one repair and reroute, then 0 (72 diodes)
   * - route stage in all
     - 3,770 s

The routed timing report of that run is not valid: it was taken in the session that ran the
extractor, and the timer there did not use the extracted parasitics (setup +0.612 ns, hold
-0.793 ns at the SRAM inputs). Read back from ``routed.spef`` in a fresh session at both corners,
with the 5% derates, the routed design gives a setup WNS of -3.762 ns and a hold WNS of
-0.149 ns, with 343 drivers left unannotated (the dangling port nets). The route and final
stages now read their SPEF back before reporting.

The worst setup path runs from the BIST state register to ``u_memories.u_prof_a.bist_read_first``
through three hold buffers that the tree's repair had placed (0.64 to 0.74 ns each) and a
``sg13g2_nor2b_1`` (``u_memories.g989``) that drives 0.288 pF at a slew of 3.66 ns::

     3    0.288    3.659    2.843    9.637 ^ u_memories.g989/Y (sg13g2_nor2b_1)
     1    0.184    0.297    0.838   10.475 ^ load_slew1133/X (sg13g2_buf_8)
     2    0.191    1.209    1.098   11.573 ^ fanout1127/X (sg13g2_buf_1)
                                   -3.762   slack (VIOLATED)

The next worst are the scan enable into the TAP's clock gate (-1.732 ns against its 8 ns
``set_max_delay``) and the core reset's recovery paths into the lanes.

ECO
---

``make eco`` on the routed database (``d1ee3c3``) read ``routed.spef`` and repaired, with the
cells in place locked::

    [INFO RSZ-0038] Inserted 39 buffers in 112 nets.       (65 slew, 22 fanout, 27 capacitance)
    WNS -2.792 ns, 921 violating endpoints  ->  WNS -0.618 ns, 245 endpoints (506 cells resized)
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 320 hold buffers.             (hold -0.149 -> +0.050 ns)
    eco: 1255 nets rerouted

The repair's own timing starts from -2.792 ns where the fresh session reads -3.762 ns: the nets
that it changes fall back to wire estimates. The incremental detailed route brought 4,955
violations down to 32 in its first ten iterations and then stayed at 32 through the stubborn-tile
iterations, about ten minutes each. It was stopped after 70 minutes so that the sign-off run had
the machine, and no ECO database was written. The final database of this pass is therefore the
routed one (``make signoff FINAL_SOURCE=routed``), and the ECO stage is open: its detailed route
needs an iteration limit. The repair's 1,001 failed rebuffering attempts (RSZ-0075) come from a
few drivers, among them ``u_memories.g989`` of the worst path and ``u_fir.u_mac.g2250``, whose
nets need buffering before the ECO rather than in it.

Sign-off of the routed pass
---------------------------

``make signoff FINAL_SOURCE=routed`` ran in a separate checkout of ``d1ee3c3`` whose build folder
held this pass's databases from synthesis to routing. The final stage took 107 s, the GDS 25 s
(``gds.py``, the kit's layouts merged) and the two Liberty views 46 and 47 s, each corner in a
session of its own. ``signoff run signoff/rtt_engine.toml -j 8`` then judged the final database
in the four modes at the slow, typical and fast corners. That checkout lies outside the project
folder, so the lock check had nothing to compare (N/A); CI compares the lock.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - design, size, structure, equiv, rtl, placement, crossings (21 of 21), grid, macros, antenna,
       routing, LVS, parasitics, corners, IR drop, power, bench (17 of 17), coverage, sdc,
       constrained, exceptions
   * - fail
     - slack, electrical, clocks, gatesim
   * - open
     - mutants (24 of 30 in the all draw, 14 of 20 in the control draw)

The failures, as sign-off gives them::

    slack   setup/func/slow_1p08V_125C: -4.3663 ns, u_mbist.state[3]$_DFFE_PN0P_/Q to
            u_memories.u_prof_a.bist_read_first$_DFF_PN0_/D; 425 of 9862 endpoints miss
            output_setup/func/slow_1p08V_125C: -2.383 ns, u_mbist.state[3] to desc_ready
            hold/func/fast_1p32V_m40C: -0.10755 ns, u_capture.odd_coefficient[0] to
            u_mbist.signature_hold[47]/SCD; 83 of 9688 endpoints miss
    electrical  slew/func/slow_1p08V_125C: 247 pins over; worst fanout1683/A 4.151 ns (at most 2.507)
            capacitance/func/slow_1p08V_125C: 54 pins over; worst fanout1720/X 658.2 fF (at most 300)
    clocks  slew/func/typ_1p20V_25C: 388.51 ps (at most 150), u_control.corr_start_q$_DFF_PN0_/CLK;
            17 of 4513 pins over
    gatesim synth/test=reset_reg and test=regs, final/test=reset_reg and test=regs: calibration word
            474 (477) reads 59b4619da5ebd39c, expected 0000000000000000

The setup, hold and electrical failures are those of the routed database without the ECO, whose
repair brought its own estimate from -2.792 to -0.618 ns. The gate-level failures are a bench
fault: both runs read back spare calibration words that they had never written, which the RTL
simulation starts at zero and the gate-level runs at random. The bench now writes them
(``b56ea6d``, bench 17 of 17 on the RTL); gatesim has not been run again.

The project's own checks ran on the same final netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``make scan-check``)
     - pass, 8 chains, 5,530 bits compared
   * - four-state start (``make fourstate-check``)
     - pass, no unknown control output in 2,000 cycles after reset
   * - clock tree (``make clock-check``)
     - fail: clk_core 2.773 to 3.381 ns at the slow corner, skew 0.609 ns (late skew 0.499 ns), the
       same in all four modes; 1.232 to 1.621 ns at the fast corner
   * - memory-enable duty (``make memduty``)
     - pass, no enable without an access in any of the three workloads
   * - outline and floorplan (``make floorplan-check``)
     - pass, 1905.60 x 1270.08 um, 52% at the floorplan, 57.6% after repair

The power and gating figures follow below. These checks ran as their own make targets with the
final database's variables, ahead of the sign-off command's end, because the deck check (drc)
was still running; it had not finished when this record was committed, so DRC is not judged and
the run has no verdict yet.

The latest sinks are again the free-running synchronizers, which hang on the balancing chains of
the root net. The layout picture and the global-route congestion map:

.. image:: img/pass2_final.png
   :width: 600

.. image:: img/pass2_groute_congestion.png
   :width: 600

The congestion map is that of the global route of this pass (no overflow).

Power and clock gating on the final netlist, with the extracted SPEF at the typical corner
(estimates; ``make power gating``):

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells (mW)
     - Macros (mW)
   * - full load
     - 49.787
     - 4.797
   * - partial load
     - 27.520
     - 2.196
   * - idle
     - 7.102
     - 0.002

Idle is 14.3% of full load (limit 15%), partial load 55.3% (limit 50%) and the fixed per-step
stages 27.3% (limit 20%), so both of the last fail. 98.40% of the flops are behind clock gates
(limit 95%).

Clean rebuild
-------------

``make signoff`` was started on a clean clone of ``1c122d6`` with ``build/`` linked to an empty
folder, and moved to ``724fecb``, ``d1ee3c3`` and ``31bf0b0`` as the fixes above landed; the stages
before each fix kept their inputs and results. Synthesis, floorplan, grid, placement and the tree
ran from nothing. Its tree database differs from that of the pass above (which came from the
trial on ``fa4c37c``), and its global route ended with one overflowing Metal4 tile after 22
minutes of rip-up, where the pass had none. The detailed router then refused the guides::

    [ERROR DRT-0352] Input route guides are congested.

so the clean ``make signoff`` stopped in the route stage. The tile (x 1,065.6 to 1,072.8 um,
y 424.8 to 432.0 um) is the south mouth of the middle channel beside PROFILE B, with 21 nets on
20 tracks: ``rst_core_n``, ``scan_in[3]``, clock-tree nets of the root, the TAP and the BIST, and
the root net's balancing chains (``delaynet_*_clk_core``), which all enter from the south edge
and cross the strip there. Global routing's margin is too thin to count on; the next step is to
keep cells out of the channel's mouths (a soft blockage) and to shorten the balancing chains, not
to rerun it.
