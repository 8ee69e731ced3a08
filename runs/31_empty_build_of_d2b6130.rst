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
