Design review
=============

The plan was reviewed before design work against the statement of work, for ordinary operation,
for limits and mode changes, and for budgets. A second review of the plan added the cases E1 to
E5, and the rows E6 and E7 are faults that the project's own runs found. Each row gives the failing
case, its severity, the fix that the design carries, the test or run that covers it and that run's
result. Results are recorded in ``runs/`` and summarized in the README. The rows P1 to P8 come from
a review of the physical plan's change in ``ba22dbe`` (read-data registers beside their macros,
macro input drivers, and the root of the ``clk_core`` tree at the clock pin), made on that change's
trial up to global route, before any of its runs were signed off. The rows P9 to P14 come from a
review of the clock-tree change in ``d56426e`` (the root gate's registers on its gate tree, delay
cells below the clock gates, and the ECO's removal of delay cells above late routed sinks), made
on that change's tree stage, on the ECO step applied to clean-11's routed database (t4) and on the
logs of rel1, before any run of it was signed off. The row P15 is a fault in the sign-off
configuration that the project's own trials found (runs/21_power_closure_and_kit_liberty.rst).
The rows P16 to P20 come from a review of the change in ``d63329c`` (clock trunk sizes, the
repeated setup repair and sign-off on the kit's Liberty), made on the data of release 1.1 after
its sign-off. The rows P21 to P26 come from a review of the clock plan's change for release 1.2
(insertion delay and skew measured with OCV, the transition limits, the tree's sizing on global
routes and the ECO's band of 2.51 to 2.79 ns), made on the plan and scripts of ``aaf0a8a``, on
release 1.1's data and on an ECO trial on release 1.1's routed database, before any run of it
was signed off. The rows P27 to P32 come from a review of the ECO's step in ``a1a4e2f`` that takes
the buffers of the trees that run alike at every load a size down, made on its plan text and
script, on trial p1 (that ECO from rel-1.2a's routed database) and on trial e9, after the
release candidate's ECO had begun. The row P33 and the changed results of P27 and P29 to P32 come
from a review of ``30cd08f``, which runs that step in the first round only and checks its stops,
made on its plan text and script and on trial q1 (that ECO from release 1.2's routed database)
beside trial p1. The rows S1 to S5 are faults that a review of the plan for spare cells and ECO 1
found before its work began, and the rows S6 to S14 come from a review of the spare-cell plan and
the ECO's method, made on the plan text and scripts of ``e1c4ce1`` and on trial S1 (the base with
spare cells) up to its final database, before ECO 1's trial was routed. The rows D1 to D3 are defects of
the delivered design (ECO 1 on the base with spare cells, ``89a098f``), and D4 one of ``364cbdc``,
each found as a case at the ports with its cause in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 18 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A procedure's last step waits in stage 4 with ``res_ready`` low, while the first step of the
       next procedure reaches stage 3 and overwrites the accumulated sum before the search reads it.
     - high
     - A step with ``LAST`` owns the accumulated memory from its stage 3 to the end of its search.
       The next step may deconvolve and starts its interpolation only after that search. The sum's
       peak and noise floor travel in registers.
     - bench ``test=boundary`` (``res_ready`` low for 0, 300, 800 and 3,200 cycles), and the
       same-address assertion on the two-port macro
     - pass, bench on ``aa54a65``

   * - R2
     - With 26 to 32-bit FIR operands, the fixed per-step work (FIR, magnitude) makes partial-load
       power 55 to 62% of full load.
     - high
     - The profile is normalized by one shift a step and the FIR's operand registers are held
       between MACs. On the first synthesized netlist 16-bit samples still left the fixed stages at
       33% and partial load at 59%, so the samples became 12-bit and the magnitude unit's clock
       runs only around its points. Register groups of the FIR and the magnitude unit that load
       less often than their unit runs have gates of their own (``54204dc``).
     - power script on the first synthesized netlist with the three workloads, each unit's share,
       and on the final netlist with its extracted SPEF
     - partial load 48.4%, fixed stages 19.3% of full load (estimate, synthesized netlist of
       ``19b9c6c``); on the final netlist of ``52ab131`` partial load 50.1% (over the 50% limit by
       0.1 point) and fixed stages 18.7% (estimates, runs/14_signoff_corners_eco.rst), open

   * - R3
     - A BIST start arrives while the correlator reads a capture bank, so accesses happen in the
       cycle of a ``BIST_EN`` change, in-flight steps compute on BIST data, and the calibration table
       is cleared.
     - high
     - A start is pending until the engine is drained. ``MEN`` and ``BIST_MEN`` are low for a cycle
       on each side of every ``BIST_EN`` change. ``test_mode`` holds ``BIST_EN``, ``MEN`` and
       ``BIST_MEN`` low. ``STATUS.BIST_CLEARED`` reports the cleared table.
     - assertion of the datasheet rule in every wrapper on every port, bench ``test=mbist`` (start
       in mid-step, core reset after a BIST with ``tck`` stopped)
     - pass, bench on ``aa54a65``

   * - R4
     - Nine lanes are slower than eight, six miss 4,200 cycles, and eleven or twelve are bound by
       the FIR, so choosing ``LANES`` by cell count alone can add cells for nothing.
     - medium
     - ``LANES`` is one of 7, 8 and 10.
     - bench ``test=workload`` figure ``step_cycles`` against the bound of the chosen ``LANES``
     - ``LANES`` = 8, 3,145 cycles against 3,200

   * - R5
     - The register domain leaves reset first and is configured, or the core is reset alone, and
       the core then runs with defaults while the registers read the written values.
     - medium
     - After a core reset the core loads the configuration and holds ``desc_ready`` low until it
       has a complete copy.
     - bench ``test=reset_core`` and ``test=reset_reg`` (both release orders, descriptors with no
       register access afterwards)
     - pass, bench on ``aa54a65``

   * - R6
     - Channel 80 reads the interpolation coefficients as taps, 86 wraps, and a 128-bit length
       overruns a capture bank, each with a normal-looking result.
     - medium
     - Only the channels of the version's rule (interface specification, Versions) and lengths of
       32, 64 and 96 bits are legal. An illegal descriptor gives an error result in order and
       touches no memory.
     - bench ``test=illegal`` (channels 79, 80, 86, 127 and the illegal length code)
     - pass, bench on ``aa54a65``

   * - R7
     - With 40 um channels between all macros the south row needs 1,887 um of about 1,860 um.
     - medium
     - MAG A and MAG B abut, since their pins are on the north face only.
     - floorplan at first synthesis and the CI floorplan check (channels in front of pins of at
       least 40 um, ``check_placement`` clean)
     - floorplan check passes on ``19b9c6c``; the kit's deck on the clean rebuild found ``M1.b``
       markers where MAG A and MAG B, REF A and REF B, and CAP A and CAP B abut, so the macros now
       stand a 2.5 um halo apart (``2f08b12``). On ``0ba9a67`` the floorplan check passes and the
       kit's main decks find no marker (runs/13_halo_floorplan_pass.rst), pass

   * - R8
     - Metal5 runs east to west and TopMetal1 carries only the grid, so no north-south signal can
       cross the profile strip or a macro row.
     - medium
     - The FIR and the magnitude unit straddle the channel between PROFILE A and PROFILE B, and
       each macro supply band gets Metal5 straps of its own net.
     - global route on the first floorplan with the channel overflow map, ``check_power_grid``, the
       sign-off macros check
     - global routing converges with no overflow once Metal4 over the profile strip is blocked.
       With the macros a halo apart the channel at the strip's west end overflowed at 41 tiles,
       and with the vertical layers derated 0.2 it converges with no overflow in 1 min 22 s on
       ``0ba9a67``; the detailed route ends with no router violation, and sign-off's macros and
       grid checks pass (runs/13_halo_floorplan_pass.rst), pass

   * - R9
     - The last pass drains lags 56 to 63 after the step boundary while the FIR already reads lag 63.
     - low
     - A profile bank passes to stage 3 only after its last drain write.
     - one-owner assertion on every bank, bench runs with a distinct profile in every step
     - pass, bench on ``aa54a65``

   * - R10
     - A reference beat carries two coefficients into a single-port bank, so it cannot be taken
       every cycle.
     - low
     - ``ref_ready`` is high in at most every second cycle; full load is defined by the readies.
     - bench ``test=stream`` with ``ref_valid`` held high
     - pass, bench on ``aa54a65``

   * - R11
     - Three gating levels over a 1.9 mm die give about 2.7 ns of insertion delay against the
       3.0 ns cap.
     - risk
     - ``clk_core`` enters on the south edge near the middle channel, and a trial tree is built on
       the first placed floorplan.
     - insertion and skew script on the trial tree, over flops and macro clock pins
     - 2.675 to 3.068 ns at the slow corner on the final database of ``1d150a3`` with the
       extracted capacitance scaled as sign-off scales it, so the skew of 0.393 ns meets the 0.6 ns
       limit, but the insertion misses the 3.0 ns cap at CALIBRATION's read-data registers
       (runs/14_signoff_corners_eco.rst; ``0ba9a67`` had 2.127 to 2.917 ns, skew 0.791 ns), open

   * - E1
     - An illegal descriptor with a legal length leaves its beats in the streams, so every later
       step is computed from the previous step's data, and an illegal first step leaves the sum
       open, so the next procedure adds to the previous one.
     - high
     - The beats of an illegal step with a legal length are accepted and discarded, and the modem
       sends none for an illegal length. An illegal descriptor with ``FIRST`` or ``LAST`` closes the
       sum, so the first legal step after it overwrites the sum.
     - bench ``test=illegal``
     - pass, bench on ``aa54a65``

   * - E2
     - An asynchronous core reset near a clock edge clears the address and enable flops of the
       calibration macro during an access, which can overwrite stored taps.
     - high
     - The memory enables drop at a clock edge first, and the core logic that feeds SRAM pins is
       reset one edge later, both synchronously. Only the port outputs fall asynchronously.
     - bench ``test=reset_core`` (core resets at random phases while the FIR reads the table,
       results checked afterwards, and ``res_data`` still showing a waiting result with
       ``res_ready`` low through the first two ``clk_core`` edges of a reset)
     - pass, bench on ``aa54a65``, and the ``res_data`` check on the RTL of ``1175b28``

   * - E3
     - The TAP's request stays at 1 with ``tck`` stopped, and a core reset makes the synchronizer's
       reset value of 0 and the held 1 look like a new rising edge, so the BIST runs again and
       clears the calibration table.
     - high
     - The synchronizer stages and the edge detector's previous value reset to 1, so a start needs
       a real low followed by a high.
     - bench ``test=mbist``
     - pass, bench on ``aa54a65``

   * - E4
     - ``rst_reg_n`` pulsed alone leaves the core with old settings, a reset during the copy leaves
       a mixture, and a core that leaves reset first loses its load request and waits forever.
     - medium
     - The core requests configuration copies in a loop, holds ``desc_ready`` low after either
       reset until a complete copy has arrived, and discards a copy that a register reset
       interrupted.
     - bench ``test=reset_reg`` and ``test=reset_all``
     - pass, bench on ``aa54a65``

   * - E5
     - A release synchronizer on ``trst_n`` makes the TAP ignore its first two ``tck`` edges, so a
       tester that goes straight to Shift-DR stays out of step.
     - medium
     - ``trst_n`` resets the TAP controller directly, and ``tms`` is held at 1 while it rises.
     - bench ``test=mbist`` (IDCODE read with no leading ``tms`` = 1 cycles)
     - pass, bench on ``aa54a65``
   * - E6
     - A calibration read that meets the start of a core reset completes without ``CAL_ERROR`` and
       with ``CAL_RDATA`` = 0, because the register side can see the core's cleared acknowledge
       ahead of the synchronized alive bit.
     - medium
     - A command whose acknowledge falls after the alive bit has fallen completes with
       ``CAL_ERROR``.
     - a scratch sweep of 61 reset offsets (21 failed before the fix, none after), then the bench
     - fixed in ``8615c93``; the bench check is in progress
   * - E7
     - The TAP's busy synchronizer samples a decode of the BIST state register, which can glitch
       low when three or four state bits change together, so ``MBIST_STATUS`` can show a run as
       finished while it runs.
     - low
     - The busy bit comes from its own ``clk_core`` flop.
     - the sign-off crossings check
     - fixed in ``aa54a65``, after the layout pass of runs/06_full_pass.rst; the crossings,
       structure and size checks pass on that RTL's placed database
   * - P1
     - Sinks still cross the profile strip twice: on the trial's tree 519 sinks (the search, MBIST,
       control stage 4, correlator and capture gates, registers on the root gate's own tree) hang
       from branches that cross it two or three times, and the latest sinks lie on them.
     - high
     - Only the root gate's tree is re-driven, by the pin side of each load. A pass over every tree,
       by the side of each load's sinks, was tried and gave an unbalanced latest sink of 2.97 to
       2.98 ns against 2.89 ns, and was taken out (runs/16_clock_insertion.rst).
     - clock check on the final database with the slow SPEF (capacitance 1.12)
     - closed by the ECO's clock step (``d56426e``): on release 1.1 the latest sink is at 2.803 ns
       (2.861 ns on release 1.0);
       on clean-11 the 23 sinks over 2.98 ns had been MBIST result registers on such a branch
       (3.031 ns), and the plan says that a branch below a gate north of the strip can still cross
       it twice
   * - P2
     - The buffer in front of a macro input costs setup on the search loop: ACC's ``B_MEN`` fell
       from 0.277 to 0.086 ns, 0.170 ns of it in an ``sg13g2_buf_2`` that repair cannot size,
       since its net is kept from repair.
     - medium
     - The enables get ``sg13g2_buf_4`` at insertion (``7ab3a82``).
     - sign-off setup in every mode at the slow corner
     - pass, +0.120 ns on release 1.1 on the kit's Liberty, where the design's worst setup path
       (+0.068 ns) ends at ``u_correlator.word_i[8]``; the path failed by 0.060 ns on trial t7
       (+0.016 ns on release 1.0, both on the flow platform's Liberty), and the ECO's repeated
       setup repair (``d63329c``) closes it
   * - P3
     - Skew and insertion margins after routing are thin: the trial's tree spread from 0.29 ns at
       the tree stage to 0.43 ns at global route, 280 tree cells having moved in later
       legalization, and about 2.97 ns and 0.54 ns were projected at sign-off.
     - medium
     - The tree's cells are held in place while later stages legalize, the balancing band is
       0.18 ns, and trunk buffers are ``sg13g2_buf_8`` where their slew allows (``1433bab``).
     - clock check on the final database
     - pass: 2.803 ns and 0.436 ns on release 1.1 and 2.861 ns and 0.395 ns on release 1.0, with
       the ECO's clock step (3.031 and 0.604 ns on clean-11)
   * - P4
     - The plan gave the macros' 0.85 ns input hold at the fast corner. The Liberty gives it at the
       slow corner (0.34 ns at the fast one), falling as the pin's slew rises, and the buffer's
       sharp edge puts every pin at the top of the table.
     - low
     - Plan corrected (``28b3e31``).
     - sign-off hold at every corner
     - plan corrected; hold +0.075 ns on clean-9
   * - P5
     - A slew or capacitance miss on a net kept from repair would not be repaired: the ECO's
       electrical rounds would run twice and leave it to sign-off.
     - low
     - None in the design. On the trial the worst macro-input slew was 0.29 ns against 0.595 ns,
       and the farthest pin 85 um from its buffer. On release 1.1 the worst data-pin slew is
       2.463 ns against 2.507 ns, at MAGNITUDE B's address buffer (``macro_in_340/A``, driven by
       an ``sg13g2_o21ai_1`` into 163 fF), which is not a kept net (P20).
     - sign-off's electrical check, and the ECO's own extraction check
     - open as a weakness
   * - P6
     - Read-data registers are moved after the scan chains are stitched, so 33 of the 43 scan hops
       over 300 um touch one (PROFILE A ``rdata[0]`` from ``rdata[63]`` at 777 um).
     - low
     - None. Shift timing is met (worst hold 0.040 ns on the trial).
     - scan shift simulation, sign-off timing in shift mode
     - open as a weakness
   * - P7
     - With the root gate at the pin, ``scan_en`` to its ``SCE`` pin has 0.096 ns under the
       implementation constraints, and sign-off holds ``scan_en`` constant, so no sign-off check
       times that path.
     - low
     - None.
     - the implementation constraints' report at route
     - open as a weakness
   * - P8
     - The balancing cells draw about 1.53 mW of about 7.0 mW of clock power with every gate open,
       in trees that run at every load.
     - low
     - Trunk buffers one size smaller (``1433bab``), balancing delay below the clock gates in
       the trees that run in every cycle (``d56426e``), and in those trees ``sg13g2_buf_16`` only
       over 200 ps of load slew, with the ``clk_reg`` and ``tck`` trees sized as ``clk_core``'s
       (``d63329c``).
     - power script with the three workloads on the final netlist
     - closed: partial load 49.8% on release 1.1 (50.2% on release 1.0, 50.3% on clean-11, whose
       trunk sizes cut the correlator's trees more than the fixed ones; runs/17_partial_power.rst,
       runs/20_clock_eco_and_gate_delay.rst, runs/21_power_closure_and_kit_liberty.rst)
   * - P9
     - Moving the root gate's 37 registers onto its gate tree saves nothing: the gate clock pins
       arrive up to 1.48 ns earlier once delay goes below the gates, so each tapped register needs
       about 1.5 ns of delay that runs in every cycle. The cells serving those registers went from
       52 to 117, and the 12 registers without a tap within 150 um got buffers 70 to 665 um away,
       some across the profile strip.
     - high
     - The registers stay on the builder's register tree (``78a964c``).
     - power script on the tree stage (placement estimates) of clean-11's placement
     - reverted: partial over full load 49.90% with the change against 49.88% without it and
       49.81% with delay below the gates alone (runs/20_clock_eco_and_gate_delay.rst)
   * - P10
     - The ECO times the clock nets that its clock step merges on the parasitics of the nets
       before the merge. Replayed on clean-11's routed database, the MBIST signature registers
       read 0.23 ns later in the ECO's session than in the final extraction (0.325 pF on the merged
       net against 0.171 pF routed), so the ECO's setup and hold repair see those clocks late.
     - medium
     - None. The fix is the clock step in a session of its own that routes the merged nets before
       the ECO extracts and repairs.
     - sign-off setup and hold in every mode and corner
     - open as a weakness; sign-off timing passes on the release run (runs/20_clock_eco_and_gate_delay.rst)
   * - P11
     - A second ECO round on setup or hold under 0.02 ns reads the flow's own constraints, on which
       clean-11's final database reads -0.009 ns where sign-off read +0.105 ns, so it would run on
       nearly every build. The setup miss of t4 (-0.0047 ns) came from a repair choice
       (``u_mbist.g326`` left at ``sg13g2_nor2_1``), not from the merged nets.
     - medium
     - The trigger was taken out (``9fd776e``).
     - sign-off setup on the release run
     - fixed. The difference between the flow's reading and sign-off's was the Liberty revision
       (P15), so the reason for taking the trigger out no longer holds, and a further round on
       the ECO's own extraction is open again as P19
   * - P12
     - The global route of rel1 (``d56426e``) ended at -0.955 ns setup against -0.350 ns on
       clean-11, on a path from a register that the change had given its own buffer, through
       ``u_correlator.g1154`` driving 0.244 pF at 4.31 ns of slew across the profile strip. The
       cause was not found.
     - medium
     - The change that produced it was reverted (``78a964c``).
     - global-route report of the release run
     - closed with P9; the release run's global route reads -0.084 ns
   * - P13
     - The plan's text and the code differed on what the change did with registers far from a
       tap and on what was removed, and the plan did not describe the ECO's further round.
     - low
     - Plan text follows the code after ``78a964c`` and ``9fd776e``.
     - review of the plan against the code
     - fixed
   * - P14
     - The ECO's clock step checks the fanout of a net above a whole chain before any removal,
       so two whole chains on one net are each checked alone. Every chain ends on one load today,
       so it cannot fail yet.
     - low
     - None.
     - sign-off's electrical check (fanout) on the final database
     - open as a weakness
   * - P15
     - Sign-off timed the standard cells with the flow platform's copy of their Liberty (revision
       0.1.3), while the flow, its repair and the hand-off views read the kit's (revision 0.1.4),
       whose input pins carry a capacitance range. The same layout's worst setup path read
       -0.060 ns in sign-off and -0.224 ns in the flow on trial t7, and release 1.0, signed off at
       +0.016 ns, read -0.156 ns in its views' read-back session, which uses the kit's Liberty.
     - high
     - The sign-off configuration names the kit's Liberty for each corner (``d63329c``), and the
       ECO's setup repair aims 0.12 ns over zero on it.
     - sign-off setup and hold in every mode and corner, on the kit's Liberty
     - fixed: release 1.1 passes setup by 0.068 ns and hold by 0.045 ns in sign-off on the kit's
       Liberty, the figures of its views' read-back. The kit's revision also differs in internal
       power, leakage, flop constraints (up to 3 ps) and delay tables (under 0.7%), and sign-off's
       power figure moved from 34.24 to 34.56 mW with no split between the Liberty and the layout
   * - P16
     - The slew bounds of the trunk sizes (200 ps in the trees that run in every cycle, 120 ps
       elsewhere) are applied on placement estimates before balancing and routing, and nothing
       measures them on the final layout. On release 1.1 eleven loads of the always-running part
       of ``clk_core`` read over 200 ps at the slow corner (``clkbuf_leaf_5_gclk_root``, an
       ``sg13g2_buf_8``, drives four unit gates at 239 to 255 ps), and a ``tck`` buffer below the
       TAP's gate drives 229 ps against the 120 ps bound.
     - medium
     - Clock drivers are sized on global routes to 0.21 ns at the tree stage and on the routed
       tree at the sign-off capacitance to 0.24 ns in every ECO round, and the clock check reads
       every tree pin against the constraints' 0.25 ns in every mode at both corners.
     - the clock check on the final database
     - closed: on rel-1.2a the worst clock-pin slew is 0.203 ns at the slow corner
   * - P17
     - Sign-off's clock-slew check at the typical corner covers the register clock pins only. Unit
       gate and macro clock pins over 150 ps there are not judged: ``u_gate_search`` reads 169 ps
       and ACC's ``B_BIST_CLK`` 184 ps on release 1.1 (the macro pin was over on release 1.0 too).
     - low
     - The clock check reads gate, buffer, delay-cell, register and macro clock pins, the BIST
       clocks included, against 0.25 ns at the slow corner, the figure carried from sign-off's
       150 ps at typical (P24).
     - the clock check on the final database
     - closed: no clock pin over 0.25 ns on rel-1.2a (worst 0.203 ns)
   * - P18
     - The ``clk_reg`` and ``tck`` trees' delay buffers are downsized with the rest and not
       balanced again, so the ``tck`` tree's skew at the slow corner rose from 0.384 to 0.465 ns.
       Most of both trees sits below their gates, not in the part that runs in every cycle, as the
       first comment and plan text said.
     - low
     - Comment and plan text corrected. No limit binds these skews, and port skew (``tck``
       0.278 ns against 1.5 ns, ``clk_reg`` 0.072 ns against 0.75 ns) and the crossings pass.
     - sign-off's clocks and crossings checks
     - pass on release 1.1; the skew rise stays
   * - P19
     - The repeated setup repair stops after four passes or when a pass gains under 5 ps, and the
       ECO then routes on, so a repair that ends below zero shows only at sign-off. The repair
       times the nets that it adds or changes without wires (EST-0027), and the 0.12 ns aim rests on
       two trials from one routed database, where the routed result read 0.055 ns under the
       repair's last figure for a cause not traced.
     - medium
     - The ECO prints a warning when the repair ends below zero. A further round timed on the
       ECO's own extraction is not in the flow.
     - sign-off setup on the kit's Liberty
     - open as a weakness; release 1.1 passes at +0.068 ns
   * - P20
     - The worst data-pin slew at the slow corner is 98% of the limit (2.463 of 2.507 ns at
       ``macro_in_340/A``), and the ``tck`` port net reaches 519 ps at ``clkbuf_0_tck/A`` because
       the builder's root buffer stands far from the pin. Both were there on release 1.0 (2.409 ns
       and 508 ps).
     - low
     - The constraints hold data pins to 1.6 ns, and ``tck`` has a buffer at its pin.
     - sign-off's electrical check
     - closed: on rel-1.2a the worst data-pin slew is 1.505 ns of 1.6 ns (``wire1649/A``), and no
       clock pin reads over 0.203 ns
   * - P21
     - The ECO padded a branch only while its latest late arrival stayed 0.03 ns under 2.54 ns, and
       the plan took early arrivals as 0.055 ns under late ones. On release 1.1 that gap runs from
       0.038 to 0.098 ns (0.098 ns at the ``u_correlator.g_lane[7]`` registers), so a sink at
       2.51 ns late and one at 2.79 ns that share only the pin's buffer read
       1.05 x 2.79 - 0.95 x (2.51 - 0.098) - 0.021 = 0.617 ns of skew.
     - high
     - A session of its own reads each sink's early and late arrival at the slow corner alone, and
       branches are padded until their earliest early arrival reaches 2.51 ns, with no tolerance
       (``ad4e32f``).
     - the clock check with OCV on the final database
     - on rel-1.2a the skew with OCV is 0.654 ns, its two earliest sinks below a repeater that the
       ECO added before this step, whose wires the step did not see. A second ECO round on the
       first one's extraction (``6c96943``) reads them routed: 0.585 ns on trial e9
   * - P22
     - Padding counted each ``sg13g2_buf_1`` at 0.11 ns, where one takes 0.13 ns in a chain and
       0.19 to 0.21 ns in front of an ``sg13g2_buf_16`` input, so a branch at 2.65 ns could land at
       2.86 ns. Nothing times the tree again after the ECO's clock step, and the second ECO round
       does not run it.
     - medium
     - Each cell is counted at its Liberty delay for the pin capacitance it drives (``ad4e32f``).
       The final database is measured by the clock check only.
     - the clock check with OCV on the final database
     - rel-1.2a's insertion delay is 2.952 ns with OCV, under 3.0 ns. A round that leaves a setup
       or hold miss gets another with the clock step (``6c96943``); otherwise nothing times the
       tree after the step
   * - P23
     - The chain trim could take a branch's earliest sink 0.1 ns under the band, leaving sinks that
       share a net with later ones early and only counted.
     - medium
     - The trim keeps the branch's earliest early arrival at 2.51 ns (``ad4e32f``). Early sinks
       left on shared nets are still only counted in the ECO log.
     - the ECO log and the clock check
     - rel-1.2a: no chain was trimmed and no early sink was left on a shared net
   * - P24
     - The clock limit of 0.25 ns was carried from 0.15 ns by the rise ratio of 1.54, which gives
       0.231 ns. It holds because the slow corner also carries 12% more capacitance: release 1.1's
       worst register clock pin reads 0.232 ns at slow and 0.138 ns at typical, a ratio of 1.68.
     - low
     - The plan derives the limit from the measured ratio of 1.68.
     - sign-off's clock-pin slew at the typical corner and the clock check
     - rel-1.2a: worst clock-pin slew 0.203 ns at the slow corner
   * - P25
     - The data limit of 1.6 ns leaves 139 pins over it on release 1.1's layout, which the flow's
       repairs must clear. The second electrical round of the ECO leaves what remains to sign-off
       without failing, and sign-off never checks the ``scan_en`` nets, which every mode holds
       constant.
     - low
     - None in the flow. The implementation constraints leave ``scan_en`` free, so the flow's
       repairs see its nets.
     - sign-off's electrical check
     - rel-1.2a: worst data-pin slew 1.505 ns of 1.6 ns in sign-off's electrical check, every
       mode and corner
   * - P26
     - The ECO's comment gave release 1.1's final figures as its input's, the plan cited 0.436 ns
       without derates where the check reports 0.409 ns with the pessimism removed, and the
       message of ``e4b9a7c`` gives the band as 2.46 to 2.80 ns.
     - low
     - Comment and plan corrected in ``ad4e32f``. A commit message stays as written.
     - none
     - fixed in the text
   * - P27
     - The step runs again in the ECO's second round. On trial p1 the first round ended at -0.029 ns
       setup and -0.151 ns hold, so a second ran, and it took 59 of 224 buffers down again, 43 of
       them a second size (39 ``sg13g2_buf_8`` to ``sg13g2_buf_2``), and undid five of the first
       round's late-branch upsizings. The skew with OCV, 16 ps under its limit, and the second
       round's delay cells, hold buffers and setup repair stopping at 0.079 ns were first laid to
       this as well, but trial q1 without it has the same worst skew pair and 0.584 ns, 46 delay
       cells, 45 hold buffers and the same 0.079 ns.
     - medium
     - The step runs in the first round only (``30cd08f``). Release 1.2 keeps the step in every
       round. The change costs 0.07 mW at full and at partial load.
     - clock check, sign-off slack, power check
     - trial q1: second round 0 buffers down, insertion 2.917 ns, skew 0.584 ns with OCV,
       setup +0.105 ns, hold +0.038 ns, full load 38.069 mW, partial 49.58%; ``make signoff`` on
       its final database: ``SIGNOFF PASS``, no own check failed; closed on main
   * - P28
     - The data gates of CAP A, CAP B, REF A and REF B run at 0.36 to 0.38 of their full-load
       activity at partial load (57 cells, 0.160 mW at full and 0.058 mW at partial load on e9),
       yet the step takes their buffers down (22 ``sg13g2_buf_4``), and the plan said that every
       tree but the correlator's and capture unit's runs alike at both loads.
     - low
     - Plan text corrected. Swapped alone on e9's layout these buffers raise the ratio by 0.01
       point, so the stops are left as they are.
     - power check
     - release-1.2: partial load 49.5% of full load
   * - P29
     - After the second round the flow's own check reads setup at -0.011 ns on ``scan_en`` to
       ``u_regs.cal_rdata_low[28]/SCE``, because the port budget's reference sink moved to
       ``u_magnitude.acc_peak[12]/CLK`` at 2.871 ns, below three buffers that the step took down
       (e9: ``u_correlator.chain[102]/CLK`` at 2.751 ns). Every ``clk_core`` port budget moves by
       0.12 ns with it. Sign-off holds ``scan_en`` constant in every mode (P7) and passes.
     - low
     - None in the step. The run record gives the reason for the negative reading.
     - sign-off slack
     - trial p1: sign-off setup +0.108 ns. Trial q1: the flow's own check reads +0.105 ns
   * - P30
     - Buffers whose latest sink is already after 2.73 ns are never tried, the code comment gives
       the correlator's gate activity (100% and 34%) as if it were the capture unit's as well
       (14.3% and 6.1%), and the plan paragraph was not committed with the script.
     - low
     - Plan corrected and committed, and the comment corrected with the step's next change
       (``30cd08f``).
     - none
     - fixed in the text
   * - P31
     - The two stops are found by instance name and nothing checks that the walk reached them. A
       renamed correlator gate would let the step take the correlator's tree down, which raises
       the partial-load figure (runs/17_partial_power.rst).
     - low
     - The step stops with an error unless each stop is an instance of the design and its walk
       reached both (``30cd08f``).
     - a harness on release 1.2's routed database (runs/24_eco_first_round_sizing.rst)
     - a misspelt stop and a stop off the tree stop the step; trial q1 walks on
   * - P32
     - The step alone does not reach the 49.0% goal, which needs 0.895 mW of load-independent
       power removed. With p1's final sizes applied to e9's layout and activity the estimate is
       37.997 and 18.814 mW, 49.5% (49.64% for the first round alone), without rerouted wires,
       the changed delay cells and hold buffers.
     - low
     - None in this change. The goal stays open with its figure.
     - power check
     - release-1.2: 49.5% and 37.995 mW, both goals missed. Trial q1 (``30cd08f``): 49.58% and
       38.069 mW
   * - P33
     - The second round printed ``0 of 0 buffers`` as though the step had run, a stop whose output
       had no net would be reported as not reached, a stop name missing from the design gave the
       same message as one off the tree, and an ECO input other than ``routed`` would skip the
       step without a word. The harness caught each error in Tcl, so it did not show the flow's
       exit path.
     - low
     - A later round prints that the sizes are kept, a stop is recorded before its output is read,
       each stop must be in the design, and any input but ``routed`` or ``eco`` stops the step
       (``30cd08f``). An error in the step ends the ``openroad`` session with a non-zero status.
     - the harness's runs with a misspelt stop, a stop off the tree and the input ``final``
     - each stopped with its own message; the input guard and the two log lines ran after trial q1
       and in no full ECO
   * - P34
     - The ECO's hold repair times both corners in one session on the implementation constraints,
       read before the parasitics, so its port budgets and its fast corner differ from
       sign-off's. On run 26a it left PROFILE A's ``A_DIN[12]`` at -0.018 ns at the fast corner
       (func and mbist) behind a macro input buffer whose output net is kept, and the ECO loop
       stops after two rounds whatever they leave.
     - high
     - A hold stage after the ECO times each sign-off corner and mode in a session of its own,
       with the parasitics read ahead of the constraints as sign-off reads them, and puts delay
       cells ahead of every endpoint under 0.03 ns, ahead of the input buffer where the net is
       kept. It routes them, checks route, antennas and open pins, times every session again and
       stops on a miss (``flow/eco_hold.tcl``).
     - sign-off hold in every mode and corner
     - run 28: sign-off ``slack`` passes (78 of 78 items), worst hold +0.035 ns at the fast corner
   * - S1
     - A reserved descriptor with ``FIRST`` or ``LAST`` must close the sum as any illegal descriptor
       does, and one with neither flag must leave it as it is. A rule that only drops the step
       would keep an open sum open across it.
     - high
     - The patched model handles a reserved channel exactly as any illegal descriptor, and the
       RTL patch only widens the legality rule that the sum logic already reads.
     - the test ``reserved`` against the patched model, in the run ``illegal,edge,reserved``
     - ECO 1's bench passes 17 of 17 items on RTL and its gate-level runs 24 of 24 on trial S2; an
       RTL copy that reads channel 77 as legal fails it
   * - S2
     - The base's cases put steps on channels that become reserved: partial32's step 1 on
       channel 23 (the partial-load workload), edge and mixed on 0 and 78, faint on 24 and 25, and
       the memory BIST start in mid-step waits on partial32's step 1. Run as they are, those tests
       and the power workload would lose steps on ECO 1.
     - high
     - The patch of the case generator moves each of them to a legal channel that keeps the step's
       purpose (the new extremes 2 and 76 for edge and mixed).
     - ``make eco1-cases-check``: the generator's output equals the patched cases, and no reserved
       channel appears outside ``illegal`` and ``reserved``
     - pass
   * - S3
     - The ECO's reroute could move clock wires, clock trunks included, where nothing may repair
       the skew, which has 16 ps of margin with OCV.
     - high
     - Every net but the changed ones is made special in the routing session and kept as it was.
       A clock net is never freed; the ECO stops instead.
     - ``eco/eco1/report.tcl``'s count of rerouted clock nets, the frozen check's clock tree,
       and the clock check on ECO 1
     - trial S2: 84 nets rerouted (frozen check), none a clock net; the frozen clock tree has 0
       changes; ECO 1's clock check reads the base's 2.926 and 0.524 ns with OCV
   * - S4
     - Spare flops on the clock tree cost about 5 to 7 uW each at every load against a
       partial-load margin of about 0.3 mW, and add sinks to a tree with 16 ps of skew margin.
     - medium
     - Spare flops have their clock pin tied low, off every tree; the checks that look for
       unclocked registers set them aside by name while their clock and scan enable stay tied.
     - the power check and clock check on the base with spares
     - trial S2: partial load 49.7% (18.800 of 37.823 mW), skew 0.524 ns with OCV, gated flops
       96.80%
   * - S5
     - A thirteenth bench run for the new test exceeds the twelve that sign-off takes.
     - medium
     - The test ``reserved`` joins the run ``illegal,edge``.
     - ECO 1's design check in CI
     - pass: 14 of 14 design items, 12 runs
   * - S6
     - ECO 1 could not be built at the reviewed commit: ``eco1-sources``, the bench, model and case
       patches and ECO 1's sign-off configuration were not there yet.
     - high
     - They landed with the ECO's bench work (``scripts/eco.mk``, ``eco/eco1/*.patch``,
       ``signoff/rtt_engine_eco1.toml`` with its ``[frozen]`` table).
     - ``make eco1`` and ``signoff run signoff/rtt_engine_eco1.toml``
     - trial S1's ECO 1 built through GDS and views
   * - S7
     - On trial S1's final database the changed nets did not route clean: 14 Metal2 markers, nine
       of them where held wires of other nets cover the open output pins of taken spares, and the
       rest at pins of rerouted base nets.
     - high
     - The routing session frees the signal nets that the markers name and routes again, never a
       clock net. A better fix, not made, keeps Metal2 off the spares' output pins in the base's
       own routing, so that no neighbour needs to move.
     - ECO 1 on trial S1
     - trial S1: 11 neighbours freed, then five Metal2 markers at sign-off beside router patches
       of held nets, which the session did not hold; with the patches held (``7a7b3dd``), trial
       S2: 10 freed, 0 router and 0 DRC markers at sign-off, 0 antenna violations
   * - S8
     - The spares' supply pins were never connected: ``global_connect`` skips a ``dont_touch``
       cell (ODB-0383), so all 3,000 supply pins of trial S1's spares had no net, and CI's flow
       check fails on them.
     - high
     - ``flow/spares.tcl`` runs ``global_connect`` before it holds the spares (``7ec371c``).
     - ``make flow-check`` on the placed database, and sign-off's grid and LVS
     - trial S2: 3,000 of 3,000 spare supply pins on their nets, the flow check passes on its
       placed database, and sign-off's grid and LVS pass
   * - S9
     - The tied spare flops fail three checks: the constraint check's ``check_setup -no_clock``,
       the scan check (75 scan flops on no chain) and the clock check (75 clock pins without a
       clock).
     - high
     - Each check sets aside exactly the spare flops whose clock and scan enable come from a tie
       cell, prints their number, and fails on any other.
     - the three checks on trial S1, and each on a bad input (a design flop moved off its clock,
       a spare flop's scan enable moved to ``scan_en``)
     - pass on trial S1; each bad input fails
   * - S10
     - Taking a spare flop joins its clock pin to a leaf clock net, which reroutes that net, adds a
       sink to the frozen clock tree and breaks the rule that no clock net is rerouted.
     - medium
     - The plan states that such an ECO lists the leaf net and sink as exceptions of its frozen
       clock tree and measures the skew again. ECO 1 takes no flop.
     - none yet; a later ECO that takes a flop
     - open
   * - S11
     - The plan named a floorplan check of the spares that did not exist yet.
     - medium
     - The floorplan check holds the count of each kind, the ties, and the distance from every
       row point to each kind against the pitch.
     - ``make floorplan-check``, and a copy with one group removed and one with a smaller pitch
     - pass on trial S1 (largest 192.8 um for the inverters, limit 200 um); both bad inputs fail
   * - S12
     - ECO 1 starts from a newly placed and routed base with spares, not from release 1.2, whose
       layout has none.
     - medium
     - The plan states that the base with spares is signed off on its own and is the ECO's
       frozen start.
     - the base's own sign-off run
     - trial S2's base: ``SIGNOFF PASS`` (29 checks) and all eight own checks pass; not yet a
       release
   * - S13
     - The pitch derivation quoted the strongest gate in the mix. At 49 fF ``sg13g2_o21ai_1``
       rises in 0.77 ns with 0.65 ns of delay at the slow corner, not 0.46 ns.
     - low
     - The plan quotes the weakest kind. The limit of 1.6 ns still holds.
     - recomputed from the Liberty
     - closed
   * - S14
     - The routing session set 4 threads, the antenna fallback (a spare buffer) is not in the
       script, and the reach was typed in apart from the pitch.
     - low
     - The reach is derived from the pitch, and the plan says the ECO stops on an antenna
       violation, for a buffer to be added to the patch. The thread count is the flow's pinned
       count for routing.
     - reading
     - closed
   * - D1
     - ``STATUS.BIST_CLEARED`` was reset by a core reset and set only at the end of a run, so a core
       reset after a run, or one that cut a run short, left it at 0 over a cleared or partly
       overwritten table, and every later step ran on wrong taps with no error.
     - high
     - The flag is set by every BIST memory write and cleared by a performed calibration write. Its
       clear is asserted only while both resets are asserted inside the block (interface
       specification, ``STATUS``).
     - bench ``test=bist_cleared`` (in the run ``reset_all,bist_cleared``): a core reset and a
       register reset, each after a run and 20 to 50 us into one, with ``STATUS`` and read-back
       after each; ``test=mbist_fault`` expects the flag after its core reset in mid run
     - fails before the mend (5 ``STATUS`` errors, and ``mbist_fault``); pass on ``d2761d2``, bench
       17 of 17
   * - D2
     - A register reset that falls as the core takes a calibration command clears the held
       command, address and data inside the core's load edge, so the macro can write a word that
       the host never addressed.
     - high
     - The core performs the access only after its synchronized register-alive level has stayed
       high for four ``clk_core`` cycles after it took the command, and drops a command that saw
       it low. The reason of the ``rst_reg_n`` reset crossing says so.
     - bench ``test=cal_reset`` (in the run ``reset_reg,cal_reset``): ``rst_reg_n`` in every
       ``clk_core`` cycle across write and read commands, with read-back of the word and its
       neighbours, under the core's calibration access assertion
     - fails before the mend (the assertion, with the reset 6 ``clk_core`` cycles into a write);
       pass on ``d2761d2``
   * - D3
     - An ``MBIST_STATUS`` capture about 93 ns after a run's end showed ``DONE`` and ``BUSY`` both
       at 1, because the two bits are synchronized apart and ``BUSY`` falls a cycle after ``DONE``
       rises.
     - low
     - The TAP captures ``BUSY`` only while its synchronized ``DONE`` is low.
     - bench ``test=bist_capture`` (in the run ``idle,bist_capture``): 48 runs, each capturing
       once with the Capture-DR edge stepped by an eighth of a ``tck`` period over six periods
     - fails before the mend (one capture with both bits, 64,231 ns after the request); pass on
       ``d2761d2``
   * - D4
     - An ``MBIST_STATUS`` capture 25 to 119 ns after ``rst_core_n`` fell, after a passing run,
       read ``DONE`` 1 with ``FAIL``, fail bits and signatures at 0, which reads as a passed run
       whatever the memories did. The core reset cleared the result snapshot while the TAP's
       synchronized ``DONE`` stayed high for two more ``tck`` edges. The status snapshot crossed to
       ``clk_reg`` with the same fault, so ``STATUS`` could read 0 without ``CORE_RESET`` for one
       ``clk_reg`` cycle. The calibration read data and refusal flag are guarded by the core-alive
       level, which the register side sees fall first.
     - high
     - Held data from the core (the BIST result, the status snapshot, the calibration read data
       and the refusal flag) has no reset and keeps its value through a core reset, and the
       crossing reasons say so.
     - bench ``test=bist_capture`` (in the run ``idle,bist_capture``): after each of 29 runs,
       ``rst_core_n`` falls 25 ns before to 150 ns after an ``MBIST_STATUS`` capture in steps of
       6.25 ns, and every capture must read the whole result or 0. Bench ``test=held_data`` (in the
       run ``reset_core,held_data``): 20 core resets across the status copy, with ``STATUS`` read
       until ``CORE_RESET`` shows, and 30 across calibration reads, each ending with its word or
       with ``CAL_ERROR``
     - ``bist_capture`` fails before the mend (16 of 29 captures, ``364cbdc``) and ``held_data``
       fails on two ``STATUS`` reads; both pass on ``99522bc``. The calibration read sweep passes
       on both RTLs
