ECO at the sign-off corners, register-group clock gates and a tree balanced on global routes
===========================================================================================

``make signoff`` on a clean clone of ``1175b28`` (the flow and RTL of ``0ba9a67``, with
``SIGNOFF_ARGS`` added to the Makefile) repeated the figures of runs/13_halo_floorplan_pass.rst to
the last digit, at the same pinned thread counts: setup -0.385 ns, hold -0.104 ns, one antenna
net, skew 0.791 ns, partial power 51.7%. This record gives the cause of the gap between the flow's
timing and sign-off's, the changes that followed, and the ``make signoff`` run of ``52ab131`` on a
clean clone.

Why the flow read -0.009 ns where sign-off read -0.385 ns
-----------------------------------------------------------

The worst sign-off path, ``u_control.own_mag_search[0]`` to ``u_memories.u_mag_a.read_last``, read
-0.009 ns in the flow's own timing on the routed database and -0.385 ns at sign-off. Sign-off
extracts at the rules' nominal corner and writes the SPEF of each corner with a scaled unit::

    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    slow_1p08V_125C.spef   *C_UNIT 1.12 PF   *R_UNIT 1 OHM
    fast_1p32V_m40C.spef   *C_UNIT 0.88 PF   *R_UNIT 1 OHM

The flow timed both corners on the nominal SPEF. The same path on the routed database of
``1175b28``, with the func constraints, extracted afresh and scaled with ``adjust_rc``:

.. list-table::
   :header-rows: 1

   * - Resistance, capacitance
     - Path slack (ns)
     - Fast-corner hold at ACCUMULATED ``A_DIN[7]`` (ns)
   * - 1.0, 1.0
     - -0.009
     - -0.162
   * - 1.11, 1.0
     - -0.026
     - -0.186
   * - 1.0, 1.11
     - -0.485
     - -0.185
   * - sign-off (capacitance 1.12 at slow, 0.88 at fast)
     - -0.385
     - -0.104

Capacitance carries almost all of it. The path runs through a fanout tree of ``own_mag_search[0]``
and a ``nand3_1`` driving 77 fF at a 1.1 ns slew, where 12% more load costs most. The remaining
0.1 ns between the flow's scaled figure and sign-off's was not traced.

Changes
-------

- ECO (``ee8a92b``, ``1011be5``, ``e0a0517``). The repair reads two SPEFs extracted from the routed
  database with the capacitance scaled 1.12 for the slow corner and 0.88 for the fast one. The
  extraction runs in a session of its own, because in the repair's session it leaves the router's
  patches as wires that the router then refuses::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1007.28, 130.27) end=(1004.16, 132.3), layer Metal2 on net net3509

  The electrical repair lifts the ``test_mode`` case as the other stages do. After the router's
  markers are cleared, ``flow/eco_fix.tcl`` checks antennas and puts in diodes for up to three
  rounds. Its extraction session now also lists pins that the route left unconnected with no
  router violation (drivers with partial parasitics in ``report_parasitic_annotation``), and their
  cells are moved and routed like the router's markers. The final database is the ECO's by
  default.
- Route (``ee8a92b``). The antenna loop checks again after its last repair.
- Final (``ee8a92b``). The final stage writes a SPEF for each clock-check corner with the same
  capacitance scaling, and the clock check reads them; power still reads the nominal SPEF.
- Clock tree (``41c8a88``, ``5f10d6a``). ``flow/cts.tcl`` balances ``clk_core`` on global routes,
  reads arrivals once a round, trims a delay chain only as far as its earliest sink can afford,
  places macro clock drivers at the pin and each gate's first buffers at the gate, and buffers the
  clock nets that cross the profile strip at the far mouth of the nearest channel.
- RTL (``54204dc``). Register groups of the FIR and the magnitude unit that load less often than
  their unit runs sit behind gates of their own, and the MAC holds the zero q coefficient of a real
  tap. The reason is the power report below.
- Floorplan (``6348779``). The outline stays at the RTL freeze's 1905.60 x 1270.08 um. The smaller
  netlist of ``54204dc`` would have given a die of 1901.28 um and a middle channel of 39.68 um::

      Error: floorplan.tcl, 162 the profile strip leaves a middle channel of 39.67999999999995 um

- Bench (``b3a23a7``). ``test=reset_core`` holds ``res_ready`` low with results waiting and checks
  that ``res_data`` keeps the waiting result through the first two ``clk_core`` edges of a core
  reset. It catches the mutant that holds ``test_mode`` at 1 in ``rtt_core_reset``, which resets
  the core logic at once.

ECO trial on the routed database of ``1175b28``
-----------------------------------------------

The ECO at the sign-off corners ran on a copy of the clean clone's build folder. A first attempt,
with resistance and capacitance both scaled by 1.11, stopped at its last line because its script
was edited while it ran (OpenROAD reads a script as it goes), and is not counted. The
extraction read the worst setup slack at -0.570 ns (scan enable budget paths that sign-off does
not time, held constant there) and hold at -0.108 ns. The repair inserted 26 buffers for
electrical limits, sized up 143 cells for setup and inserted 149 hold buffers; 672 nets were routed
again and 1,165 more that crossed the changed cells::

    eco fix: round 0, 10 router violations
    eco fix: round 1, 0 router violations
    eco fix: round 1, 9 antenna violations
    eco fix: round 2, 3 antenna violations
    eco fix: round 3, 0 antenna violations

A sign-off run on its final database with ``--only slack,electrical,antenna,parasitics``:

.. list-table::
   :header-rows: 1

   * - Check
     - Routed database of ``1175b28``
     - ECO trial
   * - func setup, slow corner
     - -0.385 ns, 7 endpoints
     - -0.086 ns, 1 endpoint
   * - hold, every mode and corner
     - -0.104 ns
     - +0.051 ns
   * - antenna
     - 1 net
     - 0
   * - slew and capacitance pins over the limit
     - 15 and 10
     - 10 and 7
   * - nets with partial parasitics
     - 0
     - 1 (``net5809``)

``net5809`` is a branch of the scan enable from ``fanout5810`` whose pin
``u_regs.u_gate_hold.u_cell/SCE`` the route left unconnected with no violation. The new check in
``flow/eco_check.tcl`` was run on that database and failed on it, and passed on the routed
database::

    eco check: open pin u_regs.u_gate_hold.u_cell/SCE at (1672320 880740)
    Error: eco_check_test.tcl, 34 eco check: 1 drivers with open pins, 1 pins

With ``e0a0517`` the second stage moved that cell in a fifth round, and the route then extracted
with no open pin (22 min for the stage).

The electrical misses left by the ECO have two causes. The hold repair puts delay cells on the
nets to the REF macros' data inputs, and a ``dlygate4sd3_1`` at (165.6, 774.9) um drives both REF
macros' ``A_DIN[0]`` at a 0.66 ns slew against the macro's 0.595 ns. The repair reads no
parasitics on nets that it has just made (``EST-0027 no estimated parasitics. Using wire load
models.``), so it does not see that slew. The REF macros' read-data registers, which the plan puts
next to each macro, are placed up to 250 um from their ``A_DOUT`` pins, and those wires load the
pins with 73 to 92 fF against the macro's 64 fF. Neither was changed here.

Power of the register-group gates
---------------------------------

``make power`` on the synthesized netlist (typical corner, no parasitics, estimates) before and
after ``54204dc``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - full load
     - 27.872 mW
     - 26.462 mW
   * - partial load over full
     - 48.4%
     - 45.7%
   * - fixed per-step stages in full load
     - 19.3%
     - 15.0%
   * - ``u_fir``, full load
     - 3.764 mW
     - 3.273 mW
   * - ``u_magnitude``, full load
     - 1.082 mW
     - 0.347 mW

Flops drew 2.26 of the FIR's 3.76 mW. The FIR's gate was open 76.0% of cycles at full load and the
magnitude unit's 38.9%, while most of their registers load once a point or once a step. The bench
(17 of 17), coverage (98.8% of lines, 97.2% of branches), the gated-flop share (98.41%) and the
four-state start pass on the new RTL. Cells fall from 38,157 to 37,336 at synthesis.

Clock tree
----------

On the netlist of ``1175b28`` the balancing of ``0ba9a67`` had read its arrivals in the middle of a
round, after nets had lost their parasitics, and padded whole branches up to 0.3 ns too much;
trimming from the top of a chain pulled the early sinks of the same branch further ahead; and the
placement estimate read the branches that cross the profile strip 0.26 to 0.29 ns early against
their routes. The clock check on that netlist (slow corner, every mode alike):

.. list-table::
   :header-rows: 1

   * - Database and parasitics
     - ``0ba9a67``
     - ``5f10d6a``
   * - tree stage log, global routes
     - (not logged)
     - 2.641 to 2.860 ns
   * - ``cts.odb``, global-route SPEF
     - 2.151 to 2.890 ns (0.738)
     - 2.470 to 2.834 ns (0.364)
   * - ``groute.odb``, global routes redone after repair
     - 2.168 to 3.135 ns (0.967)
     - 2.484 to 2.861 ns (0.376)
   * - setup and hold after global route
     - -0.175 ns, -0.130 ns
     - -0.082 ns, +0.001 ns

On the netlist of ``54204dc`` the same script's unbalanced tree reached 2.996 ns on global routes,
and its rounds ended at 2.833 to 3.160 ns, so the latest sinks moved 0.16 ns later while early
ones were padded. The tree of ``41c8a88`` alone had ended at 2.752 to 2.986 ns on that netlist.

``make signoff`` of ``52ab131`` on a clean clone
------------------------------------------------

The clone was built to the routed database at ``5f10d6a`` and ``ee8a92b`` (the later commits up to
``52ab131`` change only the ECO, the Makefile's final source, the pending list and documents, so
no stage up to the route ran again), then ``make signoff SIGNOFF_ARGS=--record`` ran the ECO, the
final stage, the sign-off command and the own checks. Stage times: synthesis 29 s, floorplan 48 s,
grid 15 s, placement 379 s (WNS -0.003 ns), tree 283 s, tree repair 84 s, global route 241 s (no
overflow; setup -0.374 ns on scan enable budget paths and -0.121 ns on the MAC's product
registers, hold +0.016 ns after repair), detailed route 2,125 s (no violation; antenna 38, 4, 0),
ECO 700 s and 621 s, final 107 s.

The ECO's extraction at the sign-off corners read setup at -0.912 ns and hold at -0.025 ns. It
inserted 31 buffers for electrical limits, sized up 23 cells and inserted 79 hold buffers, and its
second stage ended in three rounds::

    eco fix: round 0, 2 router violations
    eco fix: round 1, 8 antenna violations
    eco fix: round 2, 0 router violations
    eco fix: round 2, 0 antenna violations

The verdict::

    SIGNOFF FAIL rtt_engine (not signed off): 23 passed; failed: placement, routing, drc, lvs, slack;
    open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup and hold were met in every mode and corner (setup +0.040 ns, hold +0.063 ns), and the slack
check failed only on its pending row. Antenna, mutants (26 of 30 and the control draw), coverage,
the gate-level runs, crossings, IR drop, grid, power and the constraint checks passed. Placement,
routing, DRC and LVS failed on one cause: the ECO had kept the cells that it resized locked at
their old places, so 13 of them overlapped their neighbours::

    fail legal: check_placement: overlap (13): u_core_config.status_hold[9]$_DFF_PN0_ (sg13g2_sdfrbpq_1) overlaps fanout5675 (sg13g2_buf_16), ...
    fail shorts: 21 shorts: net4946 to net6730 on Metal1 at 233.012 160.855 um, ...
    fail rule/Cnt.b: 208 of '5.14. Cnt.b : Min. Cont space: 0.18 µm' ...
    fail shorts: 2 shorts: VDD [fanout1064/VDD (996.24, 376.11)] with VSS [fanout1064/VSS (996.24, 376.11)] ...

``e05a641`` releases the resized cells for legalization and checks the placement in both ECO
stages.

The clock check on this run's final database, with the SPEFs of the sign-off corners, gave
``clk_core`` 2.676 to 3.072 ns at the slow corner in every mode: the skew of 0.397 ns meets its
limit, and the insertion misses 3.0 ns by 0.072 ns. The latest sinks are CALIBRATION's read-data
registers in the north-east corner (2.94 to 3.07 ns) and PROFILE B's BIST clock pin (3.05 ns). The
tree stage had already ended at 2.833 to 3.160 ns on global routes.

``make signoff`` of ``1d150a3``
-------------------------------

A second clean clone took the build folder of ``52ab131`` up to the routed database, whose inputs
are the same at ``1d150a3``, and ``make signoff SIGNOFF_ARGS=--record`` ran the ECO of ``e05a641``
and everything after it. The repair was the same as above (31 buffers, 23 cells sized up, 79 hold
buffers), legalization moved the resized cells, and the second stage ended clean in three rounds
(0 router violations, 10 antenna violations, then 2, then 0).

The verdict::

    SIGNOFF OPEN rtt_engine (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Routed database of ``1175b28`` (clean-5)
     - ECO database of ``1d150a3`` (clean-7)
   * - func setup, slow corner
     - -0.385 ns, 7 endpoints
     - +0.019 ns (every mode)
   * - hold, every mode and corner
     - -0.104 ns, 39 endpoints
     - +0.065 ns
   * - antenna
     - 1 net
     - 0
   * - placement, routing, DRC (main decks), LVS
     - pass
     - pass
   * - slew and capacitance pins over the limit, slow corner
     - 15 and 10
     - 10 and 9
   * - mutants, all draw
     - 25 of 30
     - 26 of 30 (15 of 20 in the control draw)
   * - ``clk_core`` insertion and skew, slow corner
     - 2.127 to 2.917 ns, 0.791 ns (nominal SPEF)
     - 2.675 to 3.068 ns, 0.393 ns (capacitance scaled 1.12)
   * - partial and fixed-stage power over full load
     - 51.7%, 21.1%
     - 50.1%, 18.7% (on clean-6's final netlist, estimates)

Still open: the electrical limits (slew at the REF macros' ``A_DIN`` pins, 0.647 ns against
0.595 ns, on nets that the hold repair drives through delay cells; capacitance at
``u_control.g360/Y``, 340 fF against 300 fF, and at REF ``A_DOUT`` pins, 67.9 fF against 64 fF at
the typical corner), the ``clk_core`` insertion delay and the partial-load power. The kit's extra
DRC rules were not run. The latch-up deck has still not been run on any layout of the design.
