Defects D1 to D3, version 2 in the base, and partial load at one step rate
==========================================================================

Three defects were found at the ports of the delivered design (ECO 1 on the base with spare
cells, ``89a098f``), and the power check was found to start partial-load steps every 3,200 cycles
while the workload run measures 3,145. All RTL changes go into one new layout of the base, so
the base now carries version 2 (ECO 1's channel rule and ``ID``) in its RTL, model, testbench and
cases, and ECO 1's metal-only scripts stay in ``eco/eco1/`` outside the build.

Mends and tests
---------------

* D1, ``BIST_CLEARED``: the flag is set by every BIST memory write and cleared by a performed
  calibration write, and its clear is asserted only while both resets are asserted.
* D2, register reset into a calibration command: the core takes the command as before but
  performs the access only after its synchronized register-alive level has stayed high for four
  ``clk_core`` cycles, and drops the command otherwise. An access now starts five cycles after the
  accept (before: at the accept edge). A simulation assertion at the end of
  ``rtt_core_config`` fires on an access from a command whose held inputs moved while its
  request was open and before the core took it. Synthesis reads the RTL with
  ``--ignore-assertions`` and leaves no cell of it.
* D3, ``MBIST_STATUS``: the TAP captures ``BUSY`` only while its synchronized ``DONE`` is low.

The tests sit in existing runs, so the bench keeps twelve: ``bist_cleared`` in
``reset_all,bist_cleared``, ``cal_reset`` in ``reset_reg,cal_reset`` and ``bist_capture`` in
``idle,bist_capture``. ``mbist_fault`` now expects ``BIST_CLEARED`` after its core reset in mid
run. On the RTL before the mends (version 2 at ``3361b4c`` with the assertion added, run pre)
four runs fail::

    fail run/test=idle,bist_capture: MBIST_STATUS captured 64231.25 ns after the request (point 33) reads DONE 1 and BUSY 1
    fail run/test=reset_reg,cal_reset: Assertion failed in rtt_engine_tb.dut.u_core_config: calibration access from a command whose held inputs changed before it was taken
    fail run/test=reset_all,bist_cleared: 5 errors ... STATUS 00000001 after a core reset after the run, expected BIST_CLEARED without CORE_RESET or BIST_ACTIVE
    fail run/test=mbist_fault,...: STATUS 00000001 after a core reset in mid run, expected BIST_CLEARED without CORE_RESET or BIST_ACTIVE

``cal_reset`` alone stops at the assertion with the reset 6 ``clk_core`` cycles into a
calibration write, the cycle between the synchronized request and the accept; in the run above
the existing ``reset_reg`` sweep trips it first. With the mends (``d2761d2``, run main2) the bench
passes 17 of 17. The bench's twelve runs took 25.9 s of simulation against 18.7 s before, most of
the rise in ``bist_capture``'s 49 BIST runs.

Partial load at one step rate
-----------------------------

``make power`` now runs the workload a second time to its end without SAIF, reads its
``step_cycles`` figure, and starts the partial run's steps at that interval (``+step_interval``).
The report fails when the partial run states another interval, when either figure is missing or
unparsed, or when the partial window is not a whole number of steps. On the synthesized netlist
it fails on a partial run at 3,200 cycles::

    POWER FAIL: the partial run starts its steps every 3200 core cycles (...), the workload run measures 3145 (...), so the two loads are not at one step rate

and gives 46.48% at 3,145 cycles against 45.73% at 3,200 (estimates, no clock tree, no
parasitics).

Run 26a
-------

Run 26a is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone with an empty build, begun at
``4bbcce2`` and brought to ``40105e9`` during its ECO stage (the commits between change only the
testbench, the power check and documents). Stage times, with trial 26b beside it on the same
cores: synthesis 38 s, floorplan 80 s, grid 14 s, placement 436 s, tree 439 s, tree repair 118 s,
global route 589 s, detailed route 3,695 s, ECO 1,369 s and 534 s, then a second round. The
synthesized netlist holds 37,393 cells. The flow's own checks read -0.37 ns of setup on
``scan_en`` to the register port's scan-enable pins, which sign-off holds at 0 in the functional
mode, and its second ECO round left no pin over a limit::

    eco electrical: 0 pins over a limit, worst setup -0.371 ns, worst hold -0.018 ns

.. image:: img/run26a_final.png

The clock check passes with OCV, insertion 2.962 ns and skew 0.553 ns at the slow corner (2.821
and 0.319 ns without derates), and the worst clock slew is 0.229 ns. The power check, at one step
rate, fails::

    run         standard cells   internal  switching    leakage     macros
    workload            37.138     21.814     15.314     0.0099      4.797
    partial             18.613     10.914      7.689     0.0099      2.271
    idle                 2.461      1.386      1.065     0.0098      0.002
    partial over full load                  50.1%      50%  FAIL
    goal std_cell_power_full_mw 37.138 (met, goal 37.2)

Both windows hold four steps, 12,576 cycles at full load and 12,580 at partial load (3,144.0 and
3,145.0 cycles a step). The miss is 0.12 points, about 0.09 mW of power that does not follow the
load. The root gate's tree draws 1.482 mW at every load, the FIR 3.7 mW at both loads, and the
correlator 23.814 against 8.363 mW.

Global routing ended with no overflow (23.1% of the resources used) and detailed routing and the
ECO with no router violation.

.. image:: img/run26a_groute_congestion.png

Seven of the eight own checks pass: scan shift, four-state, clock, gating (96.80% of flops behind
gates), memory duty, floorplan (farthest row point to a spare flop 191.0 um against 200 um) and
static IR drop (VDD 0.605%, VSS 0.880% at 1.25 times full load). Power fails. When
this record was written the sign-off command had passed lock, design, size, structure, equiv,
crossings (22 items, the entry for the ``BIST_CLEARED`` clear and the changed reasons among
them), antenna and placement, and ten of the twelve RTL bench runs had printed ``BENCH PASS``.
Its timing, electrical, gate-level, mutants, coverage, DRC and LVS checks had not ended, so run
26a has no sign-off verdict here.

Attempt: gates for the root gate's registers and the macro clocks
-----------------------------------------------------------------

Trial 26b takes run 26a's RTL with ``runs/26_attempt_b.patch`` applied (the ``git diff`` of its
RTL against ``4bbcce2``), three kinds of clock gate that runs/17 named as candidate A, through
the same flow on a clean clone, side by side with 26a. Its gates stop 46 registers and the 22
macro clock pins that sat on the root gate's always-running clock or on ``clk_core`` ungated: a
sequencing gate for the control's 27 pointers, stage flags, start pulses and bank owners, a gate
for each macro's clock pins and read flag, opened by an access and in the cycle after a read,
and a gate for the configuration loop's 9 registers. On the synthesized netlist (estimates
without tree or parasitics) partial over full load fell from 46.48% to 45.78% at 3,145 cycles a
step, and the macros' own Liberty power at full load from 4.797 to 2.414 mW. The bench passes 17
of 17 on it.

It misses two other targets before its power can count:

* The gates put the macro pins and the control's registers one level deeper, and the tree's
  latest sink moves from 2.661 ns (26a) to 3.243 ns on global routes, against 3.0 ns with OCV.
  The ECO's clock step then finds no trunk buffer with room to go down a size, and takes 1,212
  buffers above late sinks one size up, which costs power at every load::

      eco clock: clk_core sinks 2.822563 3.345557 ns before
      eco clock: 0 of 1098 buffers of the trees that run alike at every load one size down (), sinks 2.822563 3.345557 ns
      eco clock: 1212 buffers above late sinks one size up, sinks 2.574577 3.191868 ns

* Sign-off's mutants check on its RTL catches 11 of 20 control mutants against 14 (the all draw
  passes, 26 of 30). Against 26a's RTL (14 of 20) the new survivors are two terms of the capture
  memories' BIST gate enables, which now reach a macro clock pin, and ``copy_clean`` stuck at 1
  in the gated loop, which no bench test reaches.

26b was stopped in its ECO stage, after 75 minutes of it, so that 26a's sign-off had the cores.
Its power was not measured on a layout, so this attempt gives no layout figure for partial load.
A later
attempt along these lines needs the gated branches' insertion delay recovered in the tree, for
example by keeping the macro clock gates at the top of their branches, and bench tests for the
new survivors.
