Full pass on the halo floorplan
===============================

The floorplan of ``2f08b12`` stands every macro a 2.5 um halo apart, for the ``M1.b`` and
``NW.b1`` markers that the kit's decks found at abutted macros on the clean rebuild
(runs/11_clean_rebuild.rst). On that floorplan global route no longer converged. This record
gives the cause and fix, four smaller flow changes, and the ``make signoff`` run of ``0ba9a67`` on
a fresh clone with ``build/`` linked to an empty folder.

Global route on the halo floorplan
----------------------------------

With the rebuilt tree and the repair at global route (runs/12_groute_repair.rst), global route on
``2f08b12`` ended its 50 congestion rounds with 41 overflowing tiles (7 min 47 s). The incremental
route around the repair then stopped with ``GRT-0232`` after an hour, most of it in
``repair_design``::

    Metal2   294333  109378  37.16%   0 /  1 / 21
    Metal3   377566  167915  44.47%   1 /  1 / 10
    Metal4   296010   19634   6.63%   1 /  2 /  7
    Total   1317788  329984  25.04%   3 /  5 / 41

The tiles lie at the west end of the profile strip, in the 40 um channel between CAP A's pins and
PROFILE A (vertical, capacity 10 to 20, one to three over) and along the die's west edge beside CAP
A, where nets that found the channel full went round the column. A few more sit at the strip's
middle and east channels. The old floorplan had the same channel and converged with no overflow,
so the channel had been at its limit and the halo's 2.5 um shifts and the new placement tipped it.

Two fixes were tried on tree databases, with global route alone, four threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - Route time
   * - ``2f08b12`` as built
     - 41
     - 7 min 47 s
   * - strip raised clear of CAP A, so that its west end faces the column's gap
     - 70
     - 6 min 49 s
   * - ``2f08b12``, vertical layers derated 0.2 instead of 0.3
     - 0
     - 1 min 36 s
   * - strip raised, vertical layers derated 0.2
     - 0
     - 1 min 26 s

Raising the strip only moved the overflow to CAP A's north edge and was dropped. The derating of
the vertical layers (Metal2 and Metal4) went to 0.2 (``f7987bb``), and the strip stays at the
height where the densities above and below it match.

Other changes in ``0ba9a67``
----------------------------

- ``test_mode`` is held constant by ``set_case_analysis``, and both ``buffer_ports`` and
  ``repair_design`` left its net alone, so the port drove 66 pins and 33 diodes across the die at
  a 4.18 ns slew. Its case is lifted while the electrical repair runs (``9541d9c``); it now drives
  three buffers.
- The electrical repair at global route keeps a 20% slew and capacitance margin (``b89d88c``).
- The balancing of the ``clk_core`` tree trims the delay chains' overshoot once more after its last
  rounds (``2d2842c``). On a trial placement the sinks went from 2.339 to 3.223 ns to 2.245 to
  2.900 ns (placement estimate).
- ``sg13g2_buf_1`` is kept out of the resizer's buffers (``f34658d``). A trial of the same commit
  without this change ended global route at -0.118 ns, TNS -7.5 ns and hold -0.079 ns, against
  -0.175 ns, -9.8 ns and -0.130 ns with it, so the change showed no gain at global route. It stayed
  in, because the clean run below had started on it.
- Sign-off leaves out the kit's extra rules (``[decks] extra_rules = false``, ``0ba9a67``), as a
  release does for a block of over 10,000 cells. On the clean rebuild five of the six extra decks
  had ended with no marker, and the latch-up deck (``LU.c``, ``LU.c1``) had not ended after close to
  three hours, single-threaded.

make signoff on ``0ba9a67``
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, grid
     - 52, 71, 15
     -
   * - placement
     - 399
     - WNS -0.053 ns (placement estimate, ideal clocks)
   * - clock tree and its repair
     - 439, 118
     - ``clk_core`` sinks 2.093 to 2.753 ns after placement (estimate)
   * - global route and repair
     - 717
     - no overflow after 1 min 22 s; after repair -0.175 ns, TNS -9.831 ns, hold -0.130 ns at the
       fast corner (global-route estimate)
   * - detailed route
     - 3,474
     - 18,497 violations after the first iteration, 0 at the end; 2,461,306 um of wire and
       330,252 vias; antenna 41, then 8, then 3, each repaired and routed to 0 violations
   * - extraction
     -
     - -0.314 ns, TNS -18.577 ns, hold -0.162 ns (flow report, slow corner for setup)
   * - final, GDS, views
     - 106, 14, 37 and 31
     -

The global route congestion map (``runs/img/pass4_groute_congestion.png``) and the final layout
(``runs/img/pass4_final.png``) are committed. The worst setup paths of the flow's report after
extraction are those that exist only in the implementation constraints, where ``scan_en`` is left
free so that repair buffers its net. From the port to the scan enables of the clk_reg flops and of
the TAP's data gate, the path takes the core clock's mean arrival (about 3 ns) on top of its 3.0 ns
budget and misses the 8 ns bound by up to 0.314 ns. The same port reaches the SCE pins of the root
clock gate and PROFILE B's BIST gate 0.271 and 0.120 ns late. Sign-off's modes hold ``scan_en``
constant, so none of these paths is timed there. The worst register path of ``clk_core`` reads
-0.009 ns (``u_control.own_mag_search[0]`` to ``u_memories.u_mag_a.read_last``). Six pins are over the slew limit (worst 2.84 ns at ``wire1963/A``,
0.68 ns at REF A's ``A_DIN[2]``) and three REF macro outputs over the capacitance limit, where the
clean rebuild had 267 and 49.

Sign-off of the routed final database
-------------------------------------

``make signoff`` ran ``signoff run`` with eight jobs (1 h 41 min) and then the project's own
checks on the final netlist and SPEF. The verdict line::

    SIGNOFF FAIL rtt_engine (not signed off): 23 passed; failed: antenna, drc, clocks, record;
    open: mutants, slack, electrical; not applicable: frozen, rebuilt, levels, faults

``drc`` and ``clocks`` failed only on their pending rows, under which nothing failed any more: the
kit's main decks found no marker on the halo floorplan, and no clock pin was over the slew limit.
Both rows are removed. ``record`` fails because ``runs/signoff.csv`` has no row, since this run had
no ``--record``. The rest:

.. list-table::
   :header-rows: 1

   * - Check
     - Clean rebuild of ``ef5fb06``
     - ``0ba9a67``
   * - func setup, slow corner
     - -3.902 ns, 353 endpoints
     - -0.385 ns, 7 endpoints
   * - capture setup, slow corner
     - -2.932 ns
     - -0.166 ns, 2 endpoints
   * - outputs (``res_data``)
     - -1.762 ns
     - -0.253 ns, 3 endpoints
   * - hold, fast corner
     - -0.134 ns, 85 endpoints
     - -0.104 ns, 39 endpoints (ACCUMULATED's ``A_DIN``)
   * - slew and capacitance pins over the limit, slow corner
     - 267 and 49
     - 15 and 10
   * - clock pins over 150 ps
     - 10
     - 0
   * - DRC markers
     - 505 ``M1.b``, 648 ``NW.b1``, extra deck 4 without an end
     - 0 (extra rules left out)
   * - antenna nets
     - 0
     - 1 (``u_memories.u_ref_a.macro_dout[15]``, ratio 213.56 of 200)
   * - mutants, all and control draws
     - 24 of 30, 12 of 20
     - 25 of 30, 14 of 20

The antenna net comes from the route stage's third repair, which is routed but not checked again.
Lock, design, size, structure, equivalence, placement, LVS, the bench (17 of 17), grid, coverage,
crossings, power, parasitics, corners, routing, IR drop, macros, exceptions, constraints, SDC, RTL,
goals and the gate-level runs (24 of 24) pass.

Own checks on the final netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass, 8 chains, 5,530 bits
   * - four-state start
     - pass, no unknown control output in 2,000 cycles
   * - clock tree, ``clk_core`` at the slow corner
     - 2.127 to 2.917 ns, skew 0.791 ns (late skew 0.721 ns), fails on skew in every mode;
       insertion meets 3.0 ns
   * - power, typical corner, extracted SPEF (estimates)
     - full load 42.254 mW, partial 21.865 mW, idle 3.231 mW; idle 7.6% (pass), partial 51.7%
       (fails 50%), fixed per-step stages 21.1% (fails 20%); the clean rebuild read 14.3%, 55.3%
       and 27.4%
   * - flops behind clock gates
     - 98.40%, pass
   * - SRAM enables without an access
     - 0 in all three workloads on the final netlist, pass
   * - floorplan
     - pass, 1905.60 x 1270.08 um, 52.0% starting utilization

``make signoff`` ended with ``make signoff: 3 failed`` (the sign-off command, the clock check and
the power check).

ECO on the routed database
--------------------------

The ECO ran on a copy of the build folder. It read ``routed.spef``, repaired electrical limits
(20 buffers), setup (48 cells sized up) and hold (319 buffers), and routed again the 716 nets of
changed cells. Since ``04b0f37`` it also takes up the 1,051 nets whose Metal1 or Metal2 wires
crossed a changed cell, and its router went from 4,210 violations to 7 in twelve iterations (the
clean rebuild's ECO had ended at 25). The 7 were Metal1 shorts and spacing at the pins of eleven
fanout buffers packed close together. The second stage (``flow/eco_fix.tcl``, ``fa4437e``) moves the
cells at the markers four sites east, routes their nets again, and extracts a clean route in a
session of its own::

    eco fix: round 0, 7 router violations      224, 38, 23, 2, 2, 0
    eco fix: round 1, 0 router violations
    eco fix: round 1, extraction stopped at (1624800 969780)
    eco fix: round 2, 0 router violations      38, 6, 2, 0

The point in round 1 was a wire of ``net5847`` that touched the input pin of its own driver
``fanout5848``. The router reported nothing there, and extraction stopped with ``ODB-0390``, as on
the clean rebuild. The first round ran as a scratch script equal to the committed stage, and the
committed stage then ran on the same database and repeated it before its second round.

A sign-off run on the ECO's final database with ``--only slack,electrical,clocks,antenna,routing,
parasitics,drc,lvs`` was stopped after its timing checks, so its DRC and LVS did not finish. Hold
passes there, but func setup reads -0.391 ns on the same path as without the ECO, 9 nets break an
antenna rule, and one net (``net5809``) has only part of its parasitics, which points to a net
that the ECO's routing left open. The final database stays the routed one, and the ECO remains
open.
