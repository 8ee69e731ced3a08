Spare cells in the base, and ECO 1 on them
==========================================

The base layout gets 75 groups of spare cells (doc/plan.rst, Spare cells), and ECO 1, which makes
the reserved channel indices illegal and changes ``ID`` to 0x52545402, is made on them as a
metal-only change (doc/plan.rst, Metal-only ECOs). Two trials ran the flow with spares from the
placement stage on. Their synthesis, floorplan and grid databases were copied from release 1.2's
build, whose inputs they share, since the spares go in after global placement. Neither trial is a
release, and no clean ``make signoff`` has built either configuration yet.

Trial S1 ran the flow with ``flow/spares.tcl`` before ``7ec371c``. Trial S2 ran it with the
committed flow of ``7ec371c``, and ran ECO 1 and judged both configurations with the files of
``7a7b3dd``. S2's ECO stage printed S1's figures
line for line, and both final databases have the same setup and hold figures, so the two layouts
are the same but for the spares' supply connections.

Spares
------

The placement stage printed::

    spares: 75 groups, 46 on the lattice, every row point within 159.4 um of one
    spares: 1500 cells, 32 inputs a group on 5 tie cells

On S1 every spare's supply pins were left without a net, because ``global_connect`` skips a
``dont_touch`` cell::

    [WARNING ODB-0383] spare_0_tie_0 is marked do not touch and will be skipped in global connections.

All 3,000 supply pins of the 1,500 spares were open in S1's placed, tree, routed and final
databases, and CI's flow check fails on them (design review S8). ``flow/spares.tcl`` now joins
the supplies before it holds the spares (``7ec371c``), and S2's final database has all 3,000 on
their nets. S1's ECO database had its spares joined by a script of the same commands before its
final stage ran again, so its sign-off judged connected spares.

The tied spare flops made three of the project's checks fail: the constraint check's
``check_setup -no_clock``, the scan check (75 scan flops on no chain) and the clock check (75
clock pins without a clock). Each now sets aside exactly the spare flops whose clock and scan
enable come from a tie cell, prints their number, and still fails on any other (S9). The
floorplan check holds the groups (S11)::

    kind    count  largest distance (um), limit 200
    inv       150  192.8
    nand2     225  187.3
    nor2      225  182.8
    flop       75  191.0

Sign-off accepted the spares on S1: equivalence, structure and crossings pass with the unused
gates and flops, and so do the timing groups with the spare flops' clocks tied. S1's whole run
gave ``SIGNOFF PASS rtt_engine: 29 passed``.

ECO 1
-----

``eco/eco1/patch.tcl`` takes 31 spares: 15 for the legality rule near the descriptor buffer and
16 for the ID near the register port. It changes 75 nets, the spares' tie nets among them. Its
first routing session held every other net and ended with 14 Metal2 markers, nine of them
shorts at open output pins of taken spares that held wires of other nets cover::

    violation type: Short
        srcs: net:cfg_nf_start\[3\] net:eco1_legal_w
        bbox = (1709.6600, 696.6350) - (1709.8600, 696.9250) on Layer Metal2

The session now frees the signal nets that the markers name and routes again (S7). On S1, 10 and
then 1 neighbours were freed and the 86 nets routed with no marker and no antenna violation, none
of them a clock net. Sign-off then found five Metal2 spacing markers that the router had not
seen::

    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/Metal2: 5 ... _27886_ and net61 at 1790.400 919.985 um ...
    FAIL  drc          3 of 4 items passed
            fail rule/M2.b: 5 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' ...

Each lay beside a router's patch of a held net, a ``RECT`` in the DEF (``_27886_`` has one from
919.99 to 920.64 um at x = 1790.4 um). A wire's path shapes leave the patches out, so the held
nets had lost them in the routing session. The session now reads them from the DEF and holds
them too (``7a7b3dd``). The same run showed that the merged database had no sequential master,
since DEF carries no such flag, and the floorplan check found no flop on it. The merge now sets
them again from the base's list.

On S2 with both fixes, 9 and then 1 neighbours were freed and 85 nets were rerouted::

    eco1 route: 48241 nets held with 667518 shapes and 74492 patches, 85 to route, 10 of them freed
    eco1 route: 0 routing markers
    eco1 route: antenna round 0: 0 nets over the ratio
    eco1 route: 85 nets rerouted, 10 of them neighbours

The changed nets' worst paths at the slow corner for setup and the fast corner for hold, from
``eco/eco1/report.tcl`` on ECO 1's final database (net length as its pins' half perimeter)::

    spare                  cell                 setup      hold    slew  HPWL um
    spare_37_aoi21_0       sg13g2_a21oi_1       3.521     0.377   0.441    126.3
    spare_37_mux2_0        sg13g2_mux2_1        3.521     0.538   0.170    168.9
    spare_38_aoi21_0       sg13g2_a21oi_1       8.772     0.273   0.144     16.3
    spare_41_nor2_2        sg13g2_nor2_1       10.974     0.412   0.525    238.5
    eco1 report: 85 nets rerouted, 0 of them clock nets

The legality spares lie on ``clk_core`` paths with 3.5 ns to spare, the ID's on ``clk_reg`` paths
with 8.8 ns. The clock check on ECO 1 reads the base's figures exactly (2.926 ns and 0.524 ns with
OCV, slew 0.231 ns). The picture shows the metal that ECO 1 added against the base's GDS, and on
datatype 99 the metal that it removed (``make eco1-picture``)::

    eco picture: Metal1 +28 -3, Via1 +64 -36, Metal2 +348 -292, Via2 +281 -168, Metal3 +180 -81,
      Via3 +74 -6, Metal4 +42 -1, Via4 +8 -0, Metal5 +4 -0
    eco picture: changed region (1570.895,504.275;1887.505,1061.485) um

.. image:: img/trial_s2_eco1_changed.png

Sign-off of ECO 1 on S2 (``signoff run signoff/rtt_engine_eco1.toml --record``, its first run)::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS rtt_engine_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check finds no change to the base layers, pins, pin order, outline, clock tree,
TopMetal1 or TopVia1, and counts 0 cells added, removed, resized and moved and 84 nets rerouted.
The ECO's own list has 85: one of them kept its wiring. All eight own checks pass on ECO 1's
final database, its power and memory duty on the patched workloads.


Figures
-------

.. list-table:: Release 1.2, trial q1 (main's ECO step on release 1.2's routed database), the base
   with spares and ECO 1 (trial S2)
   :header-rows: 1

   * - Figure
     - release 1.2
     - q1
     - S2 base
     - S2 ECO 1
   * - sign-off verdict
     - PASS, 29 checks
     - PASS, 30 checks
     - PASS, 29 checks
     - PASS, 30 checks (frozen among them)
   * - setup slack, sign-off (ns)
     - +0.108
     - +0.105
     - +0.041
     - +0.041
   * - hold slack, sign-off (ns)
     - +0.038
     - +0.038
     - +0.033
     - +0.033
   * - sign-off power (mW)
     - 33.61
     - 33.68
     - 33.48
     - 33.48
   * - cell area, sign-off (um2)
     - 708,527
     - 708,726
     - 725,687
     - 725,687
   * - ``clk_core`` insertion, skew with OCV (ns)
     - 2.921, 0.584
     - 2.917, 0.584
     - 2.926, 0.524
     - 2.926, 0.524
   * - clock slew (ns)
     - 0.207
     - 0.208
     - 0.231
     - 0.231
   * - full load, standard cells (mW, estimate)
     - 37.995
     - 38.069
     - 37.823
     - 37.823
   * - partial over full load
     - 49.5%
     - 49.58%
     - 49.7%
     - 49.7%
   * - gated flops
     - 98.41%
     - --
     - 96.80%
     - 96.80%
   * - IR drop at 1.25 times full load, VDD and VSS
     - 0.606%, 0.938%
     - --
     - 0.601%, 0.750%
     - 0.611%, 0.754%
   * - mutants, control mutants
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20
   * - cells added, removed, resized, moved (frozen)
     - --
     - --
     - --
     - 0, 0, 0, 0
   * - nets rerouted
     - --
     - --
     - --
     - 84 (frozen check), none a clock net

The base's setup slack fell from +0.108 to +0.041 ns: placement, tree and repair all ran again
with the spares in the rows, and the worst path is a different one. Its skew with OCV fell from
0.584 to 0.524 ns. The base on ECO 1's patched workloads reads 37.823 mW and 49.7%, as on its own.


Not checked or open
-------------------

* Neither configuration has been built by a clean ``make signoff`` from an empty build folder,
  so release 1.3 is not made. Both trials copied the stages up to the grid from release 1.2's
  build.
* The own checks' make targets name the final database as a prerequisite, so in a checkout whose
  flow files differ from the build's, ``make power`` started the flow again. On S1 it rebuilt the
  stages up to global route and was stopped in detailed routing, and on S2 it rewrote the
  synthesis, floorplan and grid databases and was stopped in placement. Neither final database
  was touched (their dates are the final stage's), but S1's own base checks after the clock
  check did not run, and S2's base power ran from a checkout with ``-o`` on the base's files.
* ``make signoff`` as a whole (``scripts/signoff.sh``) has not completed a run. On S2's checkout
  its ECO 1 step started the base flow again for the reason above and was stopped, and its parts
  were then run one by one with the same commands. The driver now holds the base's built files
  (``make -o``) in the makes that it runs side by side, which also keeps them from racing on the
  stage signatures' temporary files. That change has not run.
* ECO 1 reroutes 10 signal nets that it does not change, where a held wire blocks a spare's
  output pin. Keeping Metal2 off the spares' output pins in the base's own routing would avoid
  it, and is not done.
* The changed-region picture is built from the two GDS files and takes about 12 minutes, so it is
  not part of ``make signoff`` (``make eco1-picture``).
