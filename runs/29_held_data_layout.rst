Run 29: the layout of the held-data mend
========================================

Run 29 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone with an empty build, begun at
``a618b53``, whose RTL gives the held data that crosses from the core to ``clk_reg`` and ``tck``
no reset (design review D4), and which carries the mends of D1 to D3 and the hold stage of run 28.

Tree stage
----------

The first attempt stopped after global route. Its tree came out about 0.26 ns later than run
26a's at every sink::

    cts: 244 trunk buffers of early branches to sg13g2_buf_4, latest sink 2.806 ns before, 2.945 ns after, on global routes
    cts: clk_core sinks 2.769396 2.939332 ns on global routes          (run 26a: 2.49943 2.660613)

The step that takes the trunk buffers of early branches down to ``sg13g2_buf_4`` made one of
them, the BIST engine's branch with its 170 result flops spread over the die, the latest, and
the balancing then delayed every other branch to it. A buffer whose branch ends within 0.1 ns of
the tree's latest sink now goes back to its size (``11eed61``). From the same placement::

    cts: 8 trunk buffers restored on branches that ended late
    cts: 236 trunk buffers of early branches to sg13g2_buf_4, latest sink 2.806 ns before, 2.746 ns after, on global routes
    cts: clk_core sinks 2.57086 2.730997 ns on global routes

                        setup WNS    TNS        hold
    tree stage          -0.039 ns    -0.062 ns  +0.044 ns
    global route        -0.187 ns    (real paths; scan_en paths read -0.250 ns)
    (run 26a)           -0.133 ns               +0.021 ns

Global route ended with no overflow and detailed route with no violation (2,917 s).

ECO and the setup miss
----------------------

The ECO's setup repair ended at -0.398 ns and its second round at -0.387 ns, both on paths from
``scan_en``, and the hold stage's sessions, which time each sign-off corner and mode alone,
read the functional worst path::

    eco hold: slow func worst setup -0.0662 ns, worst hold 0.1617 ns, 0 endpoints under 0.03 ns
    eco hold: fast func worst setup 2.5370 ns, worst hold 0.0316 ns, 0 endpoints under 0.03 ns
    timing func slow max: worst slack -0.066 ns at u_fir.u_mac.product_qq[11]$_DFF_PN0_/D

The implementation constraints leave ``scan_en`` free, so that repair buffers its net and the
shift paths get hold repair. Its paths to the scan multiplexers then read about -0.4 ns against
the port budget, while sign-off holds ``scan_en`` by case analysis in every mode and times none
of them. The first reading was that the repair spent its passes there and stopped with the FIR's
multiply-accumulate path at -0.066 ns, where on run 26a it had left that path at +0.005 ns. The
ECO now holds ``scan_en`` at 0 for its setup repair and for the round's setup figure, and frees
it again for hold repair (``83ba85c``). Trial 29e below shows that this was not the cause.

Trial 29e
---------

Trial 29e is that ECO, the hold stage and nothing else, run from run 29's routed database in a
clone at ``83ba85c``. The repair reached its margin in one pass in the first round and in two in
the second, yet the routed and extracted result reads no better::

    eco: setup repair pass 1, worst slack 0.123 ns                      (first round)
    eco electrical: 4 pins over a limit, worst setup -0.076 ns, worst hold -0.244 ns
    eco: setup repair pass 2, worst slack 0.121 ns                      (second round)
    eco electrical: 2 pins over a limit, worst setup -0.076 ns, worst hold 0.019 ns
    eco hold: slow func worst setup -0.0755 ns, worst hold 0.1537 ns, 0 endpoints under 0.03 ns

So ``scan_en`` was not what left the miss. The worst path, timed on trial 29e's hold database
with its slow extraction and the func constraints, ends in a chain of 19 ``sg13g2_buf_2``
repair buffers in series, each with one load, 2.1 ns of the path's delay::

    2  0.008  0.157  0.233  8.067 v u_fir.u_mac.g1458/Y (sg13g2_nand3_1)
    1  0.004  0.035  0.172  8.240 v rebuffer6586/X (sg13g2_buf_2)
    1  0.005  0.034  0.114  8.353 v rebuffer5779/X (sg13g2_buf_2)
       ... rebuffer5778 to rebuffer5762, 0.106 to 0.121 ns each ...
    1  0.003  0.029  0.106 10.377 v rebuffer5761/X (sg13g2_buf_2)
    1  0.007  0.059  0.121 10.497 v u_fir.u_mac.g4123/Y (sg13g2_nor2b_1)
                                  -0.076   slack (VIOLATED)      launch 2.869 ns, capture 2.444 ns

The chain is in the tree stage's database already (``rebuffer5761`` is in ``cts.odb``), so the
timing repair after the tree built it. Counting repair buffers that are fed alone by another
one, run 29 has 56 after the tree stage and 72 after global route, against 10 and 21 on run 26a.
Taking all 91 chained repair buffers out in a timing session on trial 29e's database, with the
old parasitics on the joined nets, read +0.149 ns of setup and unchanged hold. Done in the hold
stage and routed (branch ``chains``, 18 nets routed again with no violation), it read -0.255 ns
at the slow corner: the chains carry long wires in short steps (0.003 to 0.008 pF a stage, a
few hundred micrometres in all), so the drivers left alone are slow. Its worst endpoint is then
``u_fir.u_mac.product_qq[25]`` (six endpoints under zero). The chains need replacing by fewer and
stronger buffers, timed on extracted wires. A ``repair_timing -setup`` in a timing session on
that database with its slow extraction ended in a segmentation fault inside the setup repair, so
the replacement was not tried in this session.

Sign-off and own checks
-----------------------

The sign-off command and the own checks were started again on run 29's final database at
``99522bc`` (the bench with the tests of D4; RTL and flow files as at ``11eed61``), after a first
start at ``11eed61`` had been stopped so that the bench would be read at one commit. The command's
``slack`` and ``electrical`` checks fail::

    fail setup/func/slow_1p08V_125C: -0.066237 ns (at least 0), u_fir.u_mac.operand_sample_q[7]$_DFF_PN0_/Q to u_fir.u_mac.product_qq[11]$_DFF_PN0_/D; 1 of 9882 endpoints miss
    fail slew/func/slow_1p08V_125C: 2 pins over; worst macro_in_408/A 1.619 ns (at most 1.6), u_memories.g689/Y 1.619 ns (at most 1.6)

The slew miss is the one that the ECO's second round read and left (``eco electrical: 2 pins
over a limit``). The run ends ``SIGNOFF FAIL rtt_engine (not signed off): 27 passed; failed:
slack, electrical``. Bench (17 of 17), gate-level bench (24 of 24), coverage, equivalence, DRC,
LVS, crossings (22 of 22), clocks, power (33.335 mW) and IR pass. Mutants pass at 26 of 30 and
15 of 20 control mutants: at patience 16 the proofs of 97 and 98 ended, four control mutants were
proved equivalent and replaced, and the draws in their place were caught. The sign-off took
187 minutes. Its ``--record`` figures (``runs/signoff.csv``) are not kept, since the run failed. Seven of the eight own checks pass (memory duty,
floorplan and IR as well as those below; IR at 1.25 times full load reads VDD 0.600% and VSS
0.739%), and power fails::

    -- scan-check: pass
    -- fourstate-check: pass
    -- clock-check: pass
    -- power: FAIL
    -- gating: pass          (96.80% of flops behind gates)

    clk_core, func, slow, ocv    insertion 2.928 ns   skew 0.540 ns   (2.789 / 0.292 ns without derates)
    worst clock slew             0.220 ns

    run         standard cells   internal  switching    leakage     macros
    workload            37.804     22.227     15.567     0.0100      4.797
    partial             19.163     11.240      7.913     0.0101      2.271
    idle                 2.828      1.605      1.213     0.0099      0.002
    partial over full load                  50.7%      50%  FAIL

Against run 26a the root gate's tree grew from 181 to 198 cells and from 1.482 to 1.784 mW, and
the ``clk_core`` trunk from 0.335 to 0.405 mW, at every load: the tree is balanced about 0.07 ns
later, and the eight trunk buffers put back to size on the BIST engine's branch add to it. That
takes partial load from 50.1% to 50.7%.

The layout is in runs/img/run29_final.png.
