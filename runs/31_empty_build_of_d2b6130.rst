Run 31: run 30's layout from an empty build
===========================================

Run 31 is ``make signoff SIGNOFF_ARGS=--record`` of ``d2b6130`` on a clean clone with an empty
build folder: the release procedure, on the layout of version 2 with the mends of design review
D1 to D4. A first start of it, in an earlier session, was stopped with that session; this record
is of the second, which began at 22:49 of the session's clock.

The flow repeats exactly at its pinned thread counts: the final database's sha256 begins
``da86fb555cd8``, as run 30's does, and every flow figure below equals run 30's
(runs/30_repair_chains.rst)::

    cts: clk_core sinks 2.57086 2.730997 ns on global routes
    global route: clk_core worst -0.241 ns (scan_en paths, which sign-off does not time)
    eco electrical: 0 pins over a limit, worst setup -0.091 ns, worst hold -0.184 ns   (round 1)
    eco electrical: 0 pins over a limit, worst setup 0.019 ns, worst hold -0.001 ns    (round 2)
    eco hold: 1 delay cells, worst setup 0.0192 ns, 0 endpoints under 0.03 ns left

Stage times, with run 32 and its trials on the same cores: synthesis 51 s, floorplan 96 s, grid
23 s, placement 556 s, tree 481 s, tree repair 127 s, global route 588 s, detailed route 3,358 s,
ECO 1,134 s and its fix 1,157 s, then a second round, hold 730 s, final 133 s, GDS 14 s.

Sign-off and own checks
-----------------------

The sign-off command ran on the final database beside the own checks (about 207 minutes, with
run 32 on the same cores) and ends::

    PASS  slack        78 of 78 items passed
    PASS  electrical   37 of 37 items passed
    PASS  mutants      2 of 2 items passed      (26 of 30 caught, control 15 of 20)
    figures: ... power_mw=33.212 period_ns=8.333 setup_slack_ns=0.019228 hold_slack_ns=0.043943
             timed_endpoints=55070 exceptions=19 excepted_endpoints=20772 ...
    SIGNOFF PASS rtt_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lock, design, size, structure, equivalence, crossings (22 of 22), antenna, placement, bench
(17 of 17), grid, power, routing, LVS, coverage, IR, parasitics, corners, macros, gate-level
bench (24 of 24), constrained, clocks, exceptions, sdc, DRC, RTL and goals pass as well. Its
``--record`` renewed runs/signoff.csv from this run's figures (cell area, hold and setup slack,
power, synthesized cells, timed endpoints and wire length changed against the file's earlier
layout; excepted endpoints stay at 20,772).

Seven of the eight own checks pass and power fails, with run 30's figures: partial load 50.522%
(19.028 of 37.662 mW) against 50%, clock 2.937 and 0.528 ns with OCV, IR at 1.25 times full load
0.601% (VDD) and 0.778% (VSS). So the sign-off command passes on this layout, and the block is
not signed off, because the power own check fails.
