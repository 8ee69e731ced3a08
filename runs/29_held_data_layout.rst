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
of them. The repair spent its passes there and stopped with the FIR's multiply-accumulate path
at -0.066 ns. On run 26a the same repair happened to leave that path at +0.005 ns. The ECO now
holds ``scan_en`` at 0 for its setup repair and for the round's setup figure, and frees it again
for hold repair (``83ba85c``).

RESULTS29
