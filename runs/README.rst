Runs
====

Each row is a run that decided something. Timing is the func mode at the slow corner (1.08 V,
125 C) with 5% OCV and 250 ps setup uncertainty, from the flow's own reports; hold is the worst
min-delay slack there. Placement-stage figures use estimated parasitics and ideal clocks unless a
tree is named. Records give the tool lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-1
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 32,121 cells
     - 01_first_synthesis.rst
   * - synth-2
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 41,442 cells
     - 01_first_synthesis.rst
   * - place-1
     - detailed placement
     - -3.839
     - -350.4
     - --
     - not read
     - not run
     - 604,388 um2 cells
     - 02_placement_long_paths.rst
   * - place-2
     - detailed placement
     - -0.052
     - -0.052
     - -0.721
     - see record
     - not run
     - 54% of core
     - 02_placement_long_paths.rst, 04_placement.rst
   * - power-1
     - gate-level power, synthesized netlist
     - --
     - --
     - --
     - --
     - --
     - 41,442 cells
     - 03_power_first_netlist.rst
   * - cts-1
     - trial clock tree
     - -2.870
     - -161.2
     - --
     - --
     - not run
     - --
     - 05_trial_tree.rst
   * - place-3
     - detailed placement
     - -0.035
     - -0.039
     - -0.72
     - 61 tiles (estimate)
     - not run
     - 38,188 cells, 54% of core
     - 04_placement.rst
   * - cts-2
     - trial clock tree
     - -2.524
     - -142.9
     - --
     - --
     - not run
     - --
     - 05_trial_tree.rst
   * - pass-1
     - global route (not converged)
     - +0.006 after the tree
     - 0.000
     - +0.043 (both corners)
     - 125 tiles at placement (estimate)
     - not run
     - 38,143 cells, 58% of core after repair
     - 06_full_pass.rst
   * - place-4
     - detailed placement, east crossing of the profile strip
     - 0.000
     - 0.000
     - --
     - 3 tiles (estimate)
     - not run
     - 54% of core
     - 06_full_pass.rst
   * - route-1
     - global route trials on the tree of place-4
     - --
     - --
     - --
     - 84, 16, 382, then 0 (see record)
     - not run
     - --
     - 07_routing.rst
   * - pass-2
     - GDS and full sign-off run, final from the routed database
     - -4.366 (sign-off)
     - -406.4 (sign-off)
     - -0.108 (fast corner)
     - 0
     - 0 router violations; deck see record
     - 1,355,033 um2 with macros, 58%
     - 07_routing.rst
   * - clean-2
     - make signoff on a clean clone, stopped in detailed route
     - --
     - --
     - --
     - 1 tile
     - not run
     - --
     - 07_routing.rst
   * - cts-3
     - clock-tree buffer trials on the placement of place-4
     - --
     - --
     - --
     - --
     - not run
     - --
     - 08_tree_buffers.rst
   * - cts-4
     - clock tree and its repair, rebuilt top and balance of clk_core
     - 0.004
     - 0.000
     - 0.044
     - --
     - not run
     - 1,330,231 um2 with macros, 57%
     - 09_tree_latency.rst
   * - rc-1
     - wire parasitics fitted to the extraction of the routed pass
     - -2.237 fitted estimate, -3.762 extracted
     - -296.5, -619.3
     - -0.028, -0.149
     - --
     - --
     - --
     - 10_wire_rc.rst
   * - clean-3
     - make signoff on a clean clone of ef5fb06; the ECO's routing left shorts, so the final
       database is the routed one
     - -3.902 (sign-off)
     - -314.4 (sign-off)
     - -0.134 (fast corner)
     - 0
     - 0 router violations; 505 M1.b and 648 NW.b1 deck markers at the macros
     - 57.6% after repair
     - 11_clean_rebuild.rst
   * - grt-1
     - repair at global route on fitted wire values, trials to global route with both trees
     - -0.932 (global-route estimate, rebuilt tree)
     - -76.1
     - -0.118
     - 0
     - not run
     - --
     - 12_groute_repair.rst
   * - grt-2
     - global route on the halo floorplan of ``2f08b12``, trials of the strip height and the
       vertical derating
     - --
     - --
     - --
     - 41, 70, then 0 (see record)
     - not run
     - --
     - 13_halo_floorplan_pass.rst
   * - clean-4
     - make signoff on a clean clone of ``0ba9a67``, final from the routed database, full
       sign-off verdict
     - -0.385 (sign-off)
     - -0.958 (sign-off, func)
     - -0.104 (fast corner)
     - 0
     - 0 router violations, 0 deck markers (extra rules left out)
     - 1,347,280 um2 with macros, 57% at global route
     - 13_halo_floorplan_pass.rst
   * - eco-1
     - ECO on the routed database of clean-4, to a clean route and extraction
     - -0.391 (sign-off, partial run)
     - -1.241 (sign-off, func)
     - met
     - --
     - 0 router violations; DRC and LVS not finished
     - --
     - 13_halo_floorplan_pass.rst
   * - clean-5
     - make signoff on a clean clone of ``1175b28`` (the flow and RTL of clean-4), full sign-off
       verdict; every figure equal to clean-4's
     - -0.385 (sign-off)
     - -0.958 (sign-off, func)
     - -0.104 (fast corner)
     - 0
     - 0 router violations, 0 deck markers (extra rules left out)
     - 1,348,346 um2 with macros, 57% (final)
     - 14_signoff_corners_eco.rst
   * - eco-2
     - ECO at the sign-off corners on the routed database of clean-5, with the diode rounds
     - -0.086 (sign-off, partial run)
     - -0.086 (sign-off, func)
     - +0.051
     - --
     - 0 router violations, 0 antenna nets, one open pin (found and fixed since ``e0a0517``); DRC
       and LVS not run
     - --
     - 14_signoff_corners_eco.rst
   * - clean-6
     - make signoff on a clean clone of ``52ab131``: register-group gates, tree balanced on global
       routes, ECO at the sign-off corners as the final database
     - +0.040 (sign-off)
     - 0 (sign-off)
     - +0.063
     - 0
     - 0 router violations; 13 overlaps of resized cells, 21 shorts, device markers in the decks
     - 1,356,880 um2 with macros, 58% (final)
     - 14_signoff_corners_eco.rst
   * - clean-7
     - make signoff of ``1d150a3``: the ECO with resized cells legalized, stages to the route from
       clean-6; ``SIGNOFF OPEN`` (electrical only)
     - +0.019 (sign-off)
     - 0 (sign-off)
     - +0.065
     - 0
     - 0 router violations, 0 deck markers (extra rules left out), LVS clean
     - 1,356,918 um2 with macros, 58% (final)
     - 14_signoff_corners_eco.rst
   * - trial-8
     - ``939ce40`` and ``7d61fa6`` to global route in a scratch build: read-data registers at their
       pins, macro input drivers, root gate at the clock pin
     - -0.119 (global routes)
     - -0.540
     - +0.033
     - 0
     - --
     - --
     - 15_electrical_limits.rst, 16_clock_insertion.rst
   * - clean-9
     - make signoff of ``476abef`` on a clean clone with an empty build: the changes of trial-8, the
       ECO's extraction check and single-corner extraction, hand-off views; ``SIGNOFF FAIL`` on the
       stale electrical row alone (every electrical item passes); clock check and partial power fail
     - +0.094 (sign-off)
     - 0 (sign-off)
     - +0.075
     - 0
     - 0 router violations, 0 deck markers (extra rules left out), LVS clean
     - 1,364,702 um2 with macros, 58% (final)
     - 15_electrical_limits.rst, 16_clock_insertion.rst
   * - trial-9
     - every gated tree re-driven by the side of its sinks, to the tree stage; unbalanced latest sink
       4.88 ns (new buffers driven by a gate), then 2.97 and 2.98 ns; taken out
     - --
     - --
     - --
     - --
     - --
     - --
     - 16_clock_insertion.rst
   * - clean-10
     - make signoff of ``28b3e31``: trunk buffers at ``sg13g2_buf_8``, tree cells held in place,
       balancing band 0.18 ns, enable drivers ``sg13g2_buf_4``; stopped in the third ECO round
       (``RSZ-0074``) after two rounds left four slew and two capacitance pins
     - -0.350 (global routes)
     - -0.774
     - -0.128 (global routes)
     - 0
     - --
     - --
     - 16_clock_insertion.rst, 17_partial_power.rst
   * - xdrc-1
     - the kit's extra DRC rules (maximal deck, latch-up included) on the final GDS of clean-7,
       through the sign-off command with a scratch configuration
     - --
     - --
     - --
     - --
     - 0 markers in 292 rules of the maximal deck (10,441 s)
     - --
     - 18_extra_drc.rst
   * - clean-11
     - make signoff on a clean clone with an empty build: every stage built at ``b550c92`` (the
       changes of clean-10 and a fanout guard in the trim), which stopped in its second ECO round
       on a duplicate name; the clone was brought to ``860165d`` (ECO strong drivers, one further
       round, unique names, pending list) and the same make signoff ran again from the ECO on.
       ``SIGNOFF PASS``, 29 checks; own checks on a copy of its build: clock insertion 3.031 ns,
       skew 0.604 ns and partial power 50.3% fail, the other six pass
     - +0.105 (sign-off)
     - 0 (sign-off)
     - +0.072
     - 0
     - 0 router violations, 0 deck markers (extra rules left out), LVS clean
     - 1,347,878 um2 with macros, 57% (final)
     - 15_electrical_limits.rst, 16_clock_insertion.rst, 17_partial_power.rst
   * - mut-1
     - bench ``test=mbist_fault`` with a stuck bit in every wrapper type and a core reset in a BIST
       run, in a scratch build; bench 17 of 17, mutants 26 of 30 and 15 of 20, unchanged
     - --
     - --
     - --
     - --
     - --
     - --
     - 19_mutant_survivors.rst
   * - t4
     - clean-11's routed database through the ECO with its new clock step (``d56426e``'s ECO) and
       the final stage; clock check 2.393 to 2.908 ns, skew 0.514 ns; sign-off slack check alone
       -0.0047 ns on one setup path
     - -0.0047 (sign-off)
     - --
     - +0.072
     - --
     - --
     - --
     - 20_clock_eco_and_gate_delay.rst
   * - cts-5
     - tree-stage trials on clean-11's placement, judged by the power script on placement
       estimates: clean-11's tree 49.88%, delay below the clock gates 49.81%, and with the root
       gate's registers on its gate tree 49.90%; removing the builder's dummy loads (latest sink
       3.39 ns) and connecting far registers straight to the gate tree (3.47 ns) not kept
     - --
     - --
     - --
     - --
     - --
     - --
     - 20_clock_eco_and_gate_delay.rst
   * - rel1
     - make signoff of ``d56426e`` from an empty build; global route -0.955 ns setup after repair,
       with slew misses on a path from a register that the change had given its own buffer;
       stopped in detailed route, and the register change taken out
     - -0.955 (global routes)
     - -2.356
     - +0.046 (global routes)
     - 0
     - --
     - --
     - 20_clock_eco_and_gate_delay.rst
   * - t5
     - ``78a964c``'s flow (delay below the gates, the ECO's clock step) from clean-11's placement
       to the final database; clock 2.466 to 2.861 ns, skew 0.395 ns; partial power 50.2%;
       sign-off's parasitics, electrical, slack and corners checks pass
     - +0.016 (sign-off)
     - 0 (sign-off)
     - +0.069
     - 0
     - --
     - --
     - 20_clock_eco_and_gate_delay.rst
   * - t7
     - t5's flow with the always-running trunk back to ``sg13g2_buf_16`` only over 200 ps of slew
       and the ``clk_reg`` and ``tck`` trees sized as ``clk_core``'s, from clean-11's placement;
       partial power 49.8%, clock 2.802 ns and 0.435 ns; sign-off slack check fails one setup path
       (ACC ``B_MEN``); not in the flow
     - -0.060 (sign-off)
     - -0.060 (sign-off)
     - +0.072
     - 0
     - --
     - --
     - 20_clock_eco_and_gate_delay.rst
   * - release-1.0
     - release 1.0: make signoff with an empty build on a clean clone of main begun at ``78a964c``
       and brought to ``9fd776e`` (a change to the ECO's extraction check only) while detailed route
       ran, so the ECO and all after it ran with ``9fd776e``; its tree stage and figures repeat
       t5's. ``SIGNOFF PASS``, 29 checks; own checks on a copy of its build: partial power 50.2%
       fails, the other seven pass (clock 2.861 ns, skew 0.395 ns)
     - +0.016 (sign-off)
     - 0 (sign-off)
     - +0.069
     - 0
     - 0 router violations, 0 deck markers (extra rules left out), LVS clean
     - 1,347,702 um2 with macros, 57% (final)
     - 20_clock_eco_and_gate_delay.rst
   * - xdrc-2
     - the kit's extra DRC rules on the final GDS of release 1.0, through the sign-off command with
       a scratch configuration, as xdrc-1; started during the release run's sign-off, not ended at
       the commit that records release 1.0, and stopped with its session (the extra deck's log was
       empty)
     - --
     - --
     - --
     - --
     - no result
     - --
     - 18_extra_drc.rst
   * - t8
     - t7's routed database (repeated exactly from the committed placement) with the ECO's setup
       repair run again while a pass gains, 0.03 ns over zero; partial power 49.8%, clock 2.803 ns
       and 0.436 ns; sign-off passes on the platform's Liberty and fails setup by 0.022 ns on the
       kit's
     - +0.114 (sign-off, platform's Liberty); -0.022 (sign-off, kit's Liberty)
     - -0.029 (sign-off, kit's Liberty)
     - +0.073; +0.045
     - 0
     - --
     - --
     - 21_power_closure_and_kit_liberty.rst
   * - t9
     - t8 with the ECO's repair 0.12 ns over zero; sign-off's timing group, power and IR drop pass
       on the kit's Liberty; partial power 49.8%, clock 2.803 ns and 0.436 ns
     - +0.068 (sign-off, kit's Liberty)
     - 0 (sign-off)
     - +0.045
     - 0
     - --
     - --
     - 21_power_closure_and_kit_liberty.rst
   * - release-1.1
     - release 1.1: make signoff with an empty build on a clean clone of main begun at ``d63329c``
       and brought to ``0343ae2`` (a comment in ``flow/eco.tcl``) while detailed route ran; its
       tree, route and ECO repeat t7's and t9's byte for byte. ``SIGNOFF PASS``, 29 checks, on the
       kit's Liberty; every own check passes, on a copy of its build and in ``make signoff``
       itself (partial power 49.8%, clock 2.803 ns and 0.436 ns)
     - +0.068 (sign-off)
     - 0 (sign-off)
     - +0.045
     - 0
     - 0 router violations, 0 deck markers (extra rules left out), LVS clean
     - 1,342,736 um2 with macros, 57% (final)
     - 21_power_closure_and_kit_liberty.rst
   * - xdrc-3
     - the kit's extra DRC rules on the final GDS of release 1.0, as xdrc-1, run again from the start
       because xdrc-2 was stopped with its session
     - --
     - --
     - --
     - --
     - 0 markers (292 rules, 9,404 s)
     - --
     - 18_extra_drc.rst
   * - xdrc-4
     - the kit's extra DRC rules on the final GDS of release 1.1, as xdrc-1, started after that
       run's sign-off; not ended at the last commit of the session that recorded release 1.1
     - --
     - --
     - --
     - --
     - not ended; its log did not survive the session's end, so there is no result
     - --
     - 18_extra_drc.rst
   * - t1 to t5
     - tree-stage attempts on release 1.1's placement for the clock power of release 1.2: clock
       slew sizing on global routes, dummy loads out, leaf clusters of 100 um, former dummy-load
       drivers as leaves and early trunk buffers at ``sg13g2_buf_4`` (t4 is the release's tree);
       power estimated on release 1.1's activity windows
     - --
     - --
     - --
     - --
     - --
     - t4: 36.853 mW full load, 49.42% (estimate, against 38.385 mW and 49.45%)
     - 22_clock_ocv_and_transition_limits.rst
   * - e2 to e6
     - the ECO's clock step on release 1.1's routed database and on the release's, as scripted
       stages without routing (e4 to e6) or through the ECO (e2, e3): early branches padded, late
       branches sped up, a twin and then a repeater for drivers at the largest size
     - --
     - --
     - --
     - --
     - --
     - --
     - 22_clock_ocv_and_transition_limits.rst
   * - pre-1.2
     - main at ``8966e4d`` and ``aaf0a8a`` in a worktree, the release's placement, tree and route
       byte for byte; its ECO ran ``aaf0a8a``'s clock step, whose twin on a delay cell's net read
       1.8 ns of slew, and was stopped in its second round
     - --
     - --
     - --
     - --
     - --
     - --
     - 22_clock_ocv_and_transition_limits.rst
   * - rel-1.2a
     - first candidate of release 1.2: make signoff with an empty build on a clean clone of main
       begun at ``aaf0a8a`` and brought to ``983b96a`` before its ECO, which ran three times (ECO
       inputs only); fails sign-off slack, the clock skew with OCV (0.654 ns) and partial-load
       power (50.1%); no pin over a transition limit
     - -0.003 (sign-off)
     - -0.003 (sign-off)
     - -0.138 (sign-off)
     - 0
     - ``SIGNOFF FAIL``, 28 of 29 checks pass (slack fails); 0 router violations, 0 deck markers
       (extra rules left out), LVS clean
     - 713,710 um2 of cells (sign-off)
     - 22_clock_ocv_and_transition_limits.rst
   * - e7, e8, e9
     - the ECO with a second round on setup and hold misses and the clock step in every round, from
       rel-1.2a's routed database: e7 stopped in the second round's clock step (two cells of one
       name), e8 ran that step alone with the names continued, e9 is the whole ECO with them
       (``6c96943``); on e9 sign-off's timing group and the clock check pass (skew 0.585 ns and
       insertion 2.938 ns with OCV)
     - +0.104 (e9, sign-off)
     - 0 (e9, sign-off)
     - +0.033 (e9, sign-off)
     - --
     - --
     - --
     - 22_clock_ocv_and_transition_limits.rst
   * - p1
     - the ECO of ``a1a4e2f`` from rel-1.2a's routed database: buffers of the trees that run alike
       at every load one size down (967 of 1,103 in the first round, 59 more in the second), then
       the clock step; sign-off's timing group, the clock check (2.921 ns, 0.584 ns with OCV) and
       the power check (49.5%, 37.995 mW) pass; its final database is byte for byte release 1.2's
     - +0.108 (sign-off)
     - 0 (sign-off)
     - +0.038 (sign-off)
     - --
     - 0 router violations after the ECO's fix rounds
     - --
     - 23_release_1_2.rst
   * - release-1.2
     - release 1.2: make signoff with an empty build on a clean clone of main begun at ``daab1c2``
       and brought to ``a1a4e2f`` during detailed route (ECO inputs only); every own check passes
       (clock 2.921 ns and 0.584 ns with OCV, partial load 49.5%, full load 37.995 mW); the goals
       of 49.0% and 37.2 mW are missed
     - +0.108 (sign-off)
     - 0 (sign-off)
     - +0.038 (sign-off)
     - 0
     - ``SIGNOFF PASS``, 29 checks; 0 router violations, 0 deck markers (extra rules left out),
       LVS clean
     - 708,527 um2 of cells (sign-off)
     - 23_release_1_2.rst
   * - q1
     - the ECO with the sizing of ``30cd08f`` from release 1.2's routed database: the size-down
       step in the first round only (0 buffers down in the second, p1: 59); sign-off's timing
       group, the clock check (2.917 ns, 0.584 ns with OCV) and the power check (49.58%,
       38.069 mW) pass; then ``make signoff`` on its final database: ``SIGNOFF PASS`` (30 checks)
       and 0 own checks failed
     - +0.105 (sign-off)
     - 0 (sign-off)
     - +0.038 (sign-off)
     - --
     - 0 router violations, 0 deck markers (extra rules left out), LVS clean
     - 708,726 um2 of cells (sign-off)
     - 24_eco_first_round_sizing.rst
   * - xdrc-5
     - the kit's extra DRC rules on the final GDS of release 1.2, as xdrc-1; started during that
       run's sign-off, stopped with its session, and run again on the same GDS with ``-j 8``
     - --
     - --
     - --
     - --
     - ``PASS drc``, 0 markers under the 292 extra rules, 8,326 s
     - --
     - 18_extra_drc.rst
   * - xdrc-6
     - the kit's extra DRC rules on the final GDS of release 1.1 (its checksum equal to the one in
       that run's sign-off report), as xdrc-5, from a scratch copy of ``0343ae2``
     - --
     - --
     - --
     - --
     - ``PASS drc``, 0 markers under the 292 extra rules, 8,553 s
     - --
     - 18_extra_drc.rst

   * - s1
     - the base with 75 spare groups from placement on, stages to the grid copied from release
       1.2's build; all 3,000 spare supply pins were found open and joined by script on its ECO
       database before its final stage ran again; ``SIGNOFF PASS`` (29 checks)
     - +0.041 (sign-off)
     - 0 (sign-off)
     - +0.033 (sign-off)
     - --
     - 0 router violations, 0 deck markers, LVS clean
     - 725,687 um2 of cells (sign-off)
     - 25_spare_cells_and_eco1.rst
   * - s1-eco1
     - ECO 1 on s1's final database: 31 spares, 75 nets; routing freed 11 neighbours (86 nets);
       sign-off passed frozen, equivalence, LVS, timing and bench, and failed routing and DRC
       with five Metal2 spacing markers beside router patches of held nets; stopped before its
       mutants
     - --
     - --
     - --
     - --
     - 5 router violations, 5 M2.b markers
     - --
     - 25_spare_cells_and_eco1.rst
   * - s2
     - the base with spares from the committed flow of ``7ec371c`` (spares joined to the supplies),
       judged at ``74d45e2``; same layout as s1; ``SIGNOFF PASS`` (29 checks) and all eight own
       checks pass
     - +0.041 (sign-off)
     - 0 (sign-off)
     - +0.033 (sign-off)
     - --
     - 0 router violations, 0 deck markers, LVS clean
     - 725,687 um2 of cells (sign-off)
     - 25_spare_cells_and_eco1.rst
   * - s2-eco1
     - ECO 1 on s2's final database with the router's patches held: 31 spares, 85 nets rerouted
       (10 freed neighbours, no clock net); ``SIGNOFF PASS`` (30 checks, frozen among them: 0 cells added, removed, resized or moved, 84 nets rerouted) and all eight own checks pass
     - +0.041 (sign-off)
     - 0 (sign-off)
     - +0.033 (sign-off)
     - --
     - 0 router violations, 0 deck markers, LVS clean
     - 725,687 um2 of cells (sign-off)
     - 25_spare_cells_and_eco1.rst
   * - 26a
     - version 2 with the mends of D1 to D3, ``make signoff`` on a clean clone (``4bbcce2`` to
       ``40105e9``); partial load at one step rate 50.1% (power check FAIL), clock check 2.962 and
       0.553 ns with OCV; sign-off slack FAIL on one hold endpoint (runs/27)
     - -0.371 (flow, ``scan_en`` budget paths)
     - --
     - -0.018 (flow and sign-off, fast corner)
     - 0
     - 0 router violations after the ECO
     - 590,348 um2 of cells at the floorplan
     - 26_defects_and_one_step_rate.rst
   * - 26b
     - 26a with gates for the root gate's registers and the macro clocks; stopped in its ECO
       stage; latest sink 3.243 ns on global routes against 3.0 ns, control mutants 11 of 20
     - -0.289 (global route, ``scan_en`` budget paths)
     - --
     - --
     - 0
     - --
     - --
     - 26_defects_and_one_step_rate.rst
   * - 27-2
     - run 26a's final database, power recovery in the FIR, magnitude, search, control and
       configuration units (61 cells one size down, not routed); partial load 50.11% as
       estimated on 26a's activity and parasitics
     - -0.368 (func, slow, sign-off SPEF, FIR multiply-accumulate)
     - --
     - +0.130 (func, slow)
     - --
     - --
     - --
     - 27_partial_load_attempts.rst
   * - 27-3a
     - run 26a's final database, 302 leaf buffers of the trees that run alike at every load from
       ``sg13g2_buf_2`` to ``sg13g2_buf_1`` (not routed); partial load 50.05% as estimated
     - +0.004 (func, slow, sign-off SPEF)
     - --
     - -0.023 (func, fast)
     - --
     - --
     - --
     - 27_partial_load_attempts.rst
   * - 27-3b
     - as 27-3a at every height and a slew bound of 0.23 ns (430 buffers); partial load 50.02% as
       estimated
     - +0.004 (func, slow, sign-off SPEF)
     - --
     - -0.023 (func, fast)
     - --
     - --
     - --
     - 27_partial_load_attempts.rst
   * - 28
     - run 26a's ECO database with the hold stage, final database and ``make signoff`` at
       ``364cbdc``: ``SIGNOFF FAIL`` on control mutants (13 of 20, two proofs out of CPU time);
       own checks 7 of 8, partial load 50.1%
     - +0.005 (sign-off, every mode)
     - 0
     - +0.035 (sign-off, fast)
     - 0
     - 0
     - 723,314 um2 cells
     - 28_hold_stage.rst
   * - 29
     - ``make signoff`` at ``a618b53`` to ``99522bc``: the D4 mend laid out, tree stage with late
       branches restored; ``SIGNOFF FAIL`` on slack and electrical (27 pass), partial load 50.7%
     - -0.066 (sign-off sessions, slow)
     - --
     - +0.032 (sign-off sessions, fast)
     - 0
     - 0
     - --
     - 29_held_data_layout.rst
   * - 29e
     - run 29's routed database, the ECO with ``scan_en`` held for setup repair (``83ba85c``)
       and the hold stage
     - -0.076 (sign-off sessions, slow)
     - --
     - +0.032 (sign-off sessions, fast)
     - --
     - 0
     - --
     - 29_held_data_layout.rst
   * - 30
     - ``make signoff`` at ``4243c8e`` from run 29's placement: every repair chain taken out
       after the tree, no buffering in global route's setup repair, ECO strong drivers at nine
       tenths of the slew limit; ``SIGNOFF FAIL`` on record alone (28 pass), partial load 50.5%
     - +0.019 (sign-off, slow)
     - 0
     - +0.044 (sign-off, fast)
     - 0
     - 0
     - 726,250 um2 cells
     - 30_repair_chains.rst
   * - 31
     - ``make signoff SIGNOFF_ARGS=--record`` of ``d2b6130`` from an empty build on a clean
       clone; final database equal to run 30's; ``SIGNOFF PASS`` (29 checks), own checks 7 of 8,
       partial load 50.5% (power check FAIL)
     - +0.019 (hold stage's sessions, slow)
     - --
     - +0.044 (hold stage's sessions, fast)
     - 0
     - 0
     - 726,250 um2 cells (run 30's)
     - 31_empty_build_of_d2b6130.rst
   * - 32
     - ``make signoff SIGNOFF_ARGS=--record`` from run 31's placement, ``86026a6`` to
       ``f971557``: split leaves beside their leaf, antenna repair in the hold stage, setup stage;
       partial load 50.3% (power check FAIL), clock 2.925 and 0.508 ns with OCV
     - +0.0345 (setup stage's sessions, slow)
     - --
     - +0.0317 (setup stage's sessions, fast)
     - 0
     - 0
     - --
     - 32_leaf_parts_and_setup_stage.rst
