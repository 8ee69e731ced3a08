Run 28: a hold stage after the ECO, and the sign-off of the repaired layout
===========================================================================

Run 26a's sign-off command failed on one hold endpoint at the fast corner, PROFILE A's
``A_DIN[12]`` at -0.018 ns in the func and mbist modes (runs/27_partial_load_attempts.rst).
Run 28 is run 26a's layout with a scripted hold stage after the ECO, and it is the one
``make signoff`` of the layout that carries the mends of D1 to D3.

Cause
-----

The ECO's hold repair loads both corners in one session and reads the implementation
constraints before the parasitics. The port budgets of ``flow/constraints/interfaces.sdc`` take
their reference latencies when the constraints are read, so with no parasitics loaded yet they
come out about 0.06 ns earlier than sign-off's. In such a session the capture unit's sample
inputs read -0.011 ns of hold at the fast corner where sign-off reads +0.049 ns, while
``A_DIN[12]`` sits behind ``macro_in_406``, a macro input buffer whose output net is kept, so
``repair_timing`` cannot put a buffer on that net. The ECO loop then ends after two rounds
whatever they leave.

Fix
---

``flow/eco_hold.tcl`` (``make hold``, between ``eco`` and ``final``) extracts the ECO's database
at the slow and fast corners with the sign-off capacitance factors and times each corner and
mode in a session of its own (``flow/eco_hold_check.tcl``), with the parasitics read ahead of
the constraints as sign-off reads them. Every endpoint under 0.03 ns gets
``sg13g2_dlygate4sd1_1`` cells ahead of it, or ahead of its input buffer where the net is kept,
with the setup slack left at the endpoint checked first. The stage legalizes the cells with
everything else locked, routes the touched nets again, and stops on a router violation, an
antenna violation, an open pin, a hold miss or a setup loss found by timing every session again.

On run 26a's ECO database the sessions read, before and after::

    eco hold: fast func worst setup 2.6115 ns, worst hold -0.0179 ns, 1 endpoints under 0.03 ns
    eco hold: u_memories.u_prof_a.u_macro/A_DIN[12], hold -0.0179 ns, setup 6.5952 ns, 1 cells ahead of macro_in_406
    eco hold: fast func worst setup 2.6115 ns, worst hold 0.0348 ns, 0 endpoints under 0.03 ns
    eco hold: 1 delay cells, worst setup 0.0049 ns, 0 endpoints under 0.03 ns left

The cell moved 26.9 um in legalization, the router ended with no violation after four passes,
and the stage took 708 s.

A second fault showed in the first attempt at this ``make signoff``. ``scripts/signoff.sh`` held
the layout files as old (``make -o``) while the own checks ran, so that no stage would restart
under the sign-off command. That also kept every product of the checks that derives from those
files: the power and memory-duty checks read run 26a's simulations and tables from the same
build and reported run 26a's figures. The script now holds the stages' signatures and the GDS
instead, so the checks' products are made again from a newer layout and no stage restarts
(``364cbdc``). That attempt was stopped and its results are not used.

Run 28
------

Run 28 is ``make signoff SIGNOFF_ARGS=--record`` at ``364cbdc`` in the clone and build of
run 26a. Every stage up to the ECO has the same inputs as run 26a's (the flow and RTL files equal
``40105e9``'s), so ``make`` ran the hold stage, the final stage, the GDS and the views, then the
sign-off command and the own checks.

The sign-off command ends ``SIGNOFF FAIL``: 28 checks pass and ``mutants`` fails on control
mutants, 13 of 20 caught against 14 (all mutants 26 of 30, 86.7%). Slack passes all 78 items::

    setup/func/slow_1p08V_125C   0.004881 ns  u_fir.u_mac.operand_sample_q[5] to u_fir.u_mac.product_qq[25]
    hold/func/fast_1p32V_m40C    0.03475 ns   tdi to u_tap.data_shift[31]
    hold/func/slow_1p08V_125C    0.187056 ns

The two control mutants that run 26a's sign-off proved equivalent and replaced (97 and 98, the
BIST clock enables of two 512x16 wrappers, stuck at 1) gave no result in the proof's 20 s of
CPU at patience 8, on a machine that was running eight sign-off jobs and the own checks beside
them, so both counted as survivors. Run 26a had the same five other survivors and caught the
two mutants drawn in place of 97 and 98 (75%). The bench (17 of 17), the gate-level bench
(24 of 24), coverage (98.96% of lines, 96.95% of branches), electrical (37 of 37), corners,
power (32.752 mW) and IR pass.

Seven of the eight own checks pass. The power check fails on partial load, as on run 26a::

    run         standard cells   internal  switching    leakage     macros
    workload            37.138     21.814     15.314     0.0099      4.797
    partial             18.614     10.914      7.689     0.0099      2.271
    idle                 2.461      1.386      1.065     0.0098      0.002
    partial over full load                  50.1%      50%  FAIL

The clock check reads 2.962 ns insertion and 0.553 ns skew with OCV at the slow corner (2.821 and
0.319 ns without derates), worst clock slew 0.229 ns. The IR check reads 0.605% on VDD and
0.880% on VSS at 1.25 times full load. The layout is run 26a's with one delay cell
(runs/img/run28_final.png).

The run ended at ``SIGNOFF FAIL`` and is not signed off. Its record of figures
(``runs/signoff.csv``, written by ``--record``) is not kept.

Partial load: the RTL route as far as the clock tree
----------------------------------------------------

Branch ``pw4`` (not merged) carries trial 26b's sequencing gate for the control's 27 registers and
a gate for the core configuration loop's 9 registers, without 26b's macro clock gates. On its
synthesized netlist (37,340 cells, 98.61% of flops behind gates) ``make power`` reads partial over
full load at 45.95% against main's 46.48% on its own synthesized netlist, both at 3,145 cycles a
step (estimates without a clock tree or parasitics). Its flow was run to the tree stage and
stopped there::

                      clk_core latency (rise)   skew    setup WNS   TNS
    run 26a, cts      2.255 to 2.552 ns         0.297   -0.047 ns   -0.169 ns
    pw4, cts          2.752 to 3.227 ns         0.475   -0.277 ns   -13.894 ns

The new gates add a level below the root gate, the tree builder balances every sink to the
latest, and the insertion passes the 3.0 ns target before routing. The RTL route needs those
gates' branches built with less delay (the gates at the root, or the gated sinks on short
branches of their own) before it can be laid out; it was not taken further in this run.
