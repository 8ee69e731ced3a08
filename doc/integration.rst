rtt_engine integration notes
============================

``rtt_engine`` is one flat hard block in IHP SG13G2, 1905.60 x 1270.08 um, with ten SRAM macros
inside. It routes signals on Metal1 to Metal5 and carries its own power grid on Metal1, Metal5 and
TopMetal1. TopMetal2 belongs to the chip. The block is placed unrotated (R0), so that its pins face
the modem on the west, the controller on the east and the test logic on the south.

The figures below come from run 31, the ``make signoff SIGNOFF_ARGS=--record`` of commit
``d2b6130`` from an empty build folder, whose final database is run 30's byte for byte (sha256
``da86fb555cd8...``) and carries version 2 of the interface and the mends of design review D1 to
D4, and from the views that run built. **The block is not signed
off**: the sign-off verdict and the own checks are in the README, and partial-load power misses
the statement's 50% of full load (see Power). The hand-off goes on from this database, the best
routed one, with that miss listed. Timing is on the kit's standard-cell Liberty; power figures
are estimates at the typical corner.

Views
-----

``make views`` writes the hand-off views from the final database into ``build/rtt_engine/views``
and then reads each of them back (``make views-check``, logs in ``views/check``).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read back by
   * - ``rtt_engine.gds``
     - layout with the kit's cell and SRAM layouts merged
     - KLayout
   * - ``rtt_engine.lef``
     - abstract: signal pins on the edges with the antenna data of their nets, supply taps on
       TopMetal1, obstructions
     - OpenROAD
   * - ``rtt_engine_slow.lib``, ``rtt_engine_fast.lib``
     - timing models of the func mode at 1.08 V, 125 C and at 1.32 V, -40 C
     - OpenSTA
   * - ``rtt_engine.v``
     - netlist without physical cells (fill and antenna diodes), for simulation
     - OpenROAD
   * - ``rtt_engine_physical.v``
     - netlist with every placed cell, which the SPEF files annotate
     - OpenROAD
   * - ``rtt_engine_slow.spef``, ``rtt_engine_typ.spef``, ``rtt_engine_fast.spef``
     - extracted parasitics at 1.12, 1.0 and 0.88 times the nominal capacitance (the fast file
       differs, see the last section)
     - OpenSTA
   * - ``rtt_engine_func.sdc``, ``_shift``, ``_capture``, ``_mbist``
     - constraints of each mode, self-contained
     - OpenSTA

Every signal pin of the abstract carries the antenna data of its net inside the block, summed
from the antenna models in the kit's cell and SRAM LEFs. An input carries ``ANTENNAGATEAREA``, the
gate area of every cell and macro input on its net. An output carries ``ANTENNADIFFAREA``, the
diffusion area of its driver, and a net that also has an antenna diode or a gate load carries both.
The areas are in um2 with five decimals, under ``ANTENNAMODEL OXIDE1`` and without a layer, so they
apply at every routing layer of the chip. Note that a gate counts even where the block reaches it
only through a higher metal, and that the block's own metal on the net is not given (there is no
``ANTENNAPARTIALMETALAREA``). The inputs that no cell reads carry no gate area. The views step
fails if a cell pin on one of these nets has no antenna model in its LEF, and the read-back
compares the areas that OpenROAD reads from the abstract with the final database to 0.00001 um2.

The abstract of run 31 carries this data on 262 signal pins:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Antenna data (um2)
   * - inputs
     - 128
     - gate 0.1092 to 3.627 (``scan_en``; 1.4508 on ``clk_core``, ``clk_reg``, ``tck``,
       ``scan_in[6]`` and ``test_mode``)
   * - inputs with an antenna diode (``reg_wdata`` bits 2, 3, 6, 8 and 9, ``rst_core_n``,
       ``smp_data[6]``, ``smp_data[8]``, ``tms``)
     - 9
     - gate 0.1092 to 0.2132, diffusion 2.0154
   * - inputs that no cell reads (``desc_data`` bits 7, 10, 11 and 14 to 23, ``reg_addr[1:0]``)
     - 15
     - none
   * - outputs
     - 110
     - diffusion 0.7068 to 5.6544 (``scan_out`` bits 2, 3, 5, 6 and 7)

Each timing model was written in a session that loaded only its own corner, with the
corner's SPEF, and the supplies are ``pg_pin`` entries (``VDD``, ``VSS``). The models contain
the boundary arcs and the clock insertion of each clock (``min_clock_tree_path`` and
``max_clock_tree_path``), not the paths between registers. The models were written from the
func constraints without their ``set_driving_cell`` lines, each input held at the slew that its
driving cell gave it in the block's own timing, so that an arc holds no delay of a cell outside
the block: a top times its own drivers once. The hand-off constraints keep the driving cells, and
the model timed with them at the fast corner reads the same worst output slack as the block's
netlist with its SPEF (``res_data[27]``, +2.544 against +2.545 ns on run 30's database; written
with the driving cells the model read +2.511 ns).

The hand-off constraints need no other file. They set ``set_propagated_clock`` and count each port
budget from a clock arrival written in as numbers for the slow, typical and fast corners. The
corner is chosen by setting ``rtt_engine_corner`` to ``slow``, ``typ`` or ``fast`` before the file
is read, and it is ``slow`` if the variable is not set. An input delay is the budget plus the
arrival and an output delay is the budget minus the arrival, with the late arrival for ``-max``
and the early one for ``-min``. With these numbers the port slacks of release 1.2's final database
at the slow corner agreed with those of the mode constraints that sign-off reads within 0.5 ps, in
481 setup and hold checks on 242 ports; that comparison was not repeated on run 31.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
   * - die, origin at the lower left corner
     - 1905.60 x 1270.08
   * - core area
     - 1885.44 x 1247.40, from (10.08, 11.34)

Every signal pin is a rectangle on the die edge: 0.72 um deep on Metal3 on the west and east
edges, and 1.0 um deep on Metal2 on the south edge. The modem's streams enter the west edge in
the gap of the macro column, the controller and register ports with ``clk_reg`` and
``rst_reg_n`` are on the east edge, and the test ports, ``clk_core`` and ``rst_core_n`` are on the
south edge. The abstract obstructs Metal1 to Metal5 over the whole block, so the chip reaches a
pin only from outside the outline. The pin table below is generated from the final database.

.. include:: integration/pins.rst

Power
-----

The block has one supply pair, ``VDD`` (1.2 V nominal) and ``VSS``. Each rail has ten taps, five on
the north edge and five on the south edge, at 1/10, 3/10, 1/2, 7/10 and 9/10 of the die width.
A tap is the 3.0 x 10.0 um end of a TopMetal1 strap, and the ``VSS`` tap lies 20 um east of the
``VDD`` tap beside it (see the table above). The taps are the only supply connection of the
block, and the block's static IR analysis used them as its sources.

The chip must bring its TopMetal2 rails onto every one of the 20 taps with TopVia2 cuts. The
block has no shape on TopMetal2, and the chip may use TopMetal2 anywhere over it. TopMetal1 over
the block carries the block's grid, so the abstract obstructs TopMetal1 everywhere except a window
of one TopMetal1 spacing (1.64 um) around each tap, and the chip must route nothing on TopMetal1 or
below inside the outline.

Static IR drop on run 31's final database, with ideal sources at the taps, was 5.765 mV (0.480%)
on ``VDD`` and 7.468 mV (0.622%) on ``VSS`` at full load, and 7.206 mV (0.601%) and 9.335 mV
(0.778%) at 1.25 times that. The statement's limit is 2% at 1.25 times full load. Since drops
add across the hierarchy, the chip's own drop to the taps must be budgeted against the rest of the
chip's supply limit.

Power by load, standard cells and macros, from the final netlist of run 31 with its
extracted SPEF, both loads at the full-load run's 3,145 cycles a step, at the typical corner (1.20 V, 25 C). These are estimates, because the activity
comes from a zero-delay gate-level simulation.

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells (mW)
     - Macros (mW)
     - Standard cells against full load
   * - full load (back-to-back 96-bit steps)
     - 37.662
     - 4.797
     - 100%
   * - partial load (32-bit steps at the full-load step rate)
     - 19.028
     - 2.271
     - **50.5%** (limit 50%, missed)
   * - idle (enabled, no step)
     - 2.745
     - 0.002
     - 7.3% (limit 15%)

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Relation
   * - ``clk_core``
     - ``clk_core`` (south)
     - 8.333 ns (120 MHz)
     - asynchronous to the others
   * - ``clk_reg``
     - ``clk_reg`` (east)
     - 25 ns (40 MHz)
     - asynchronous to the others
   * - ``tck``
     - ``tck`` (south)
     - 50 ns (20 MHz)
     - asynchronous to the others

Every crossing between the clocks is synchronized in the block, so the chip needs no phase
relation between them. The ``clk_core`` tree is built to balance with the trees of the modem
and the controller, and its limits are an insertion delay of at most 3.0 ns and a skew of at most
0.6 ns at the slow corner, with the 5% derates, the insertion on the latest late arrival and the
skew between the latest late and the earliest early arrival less the pessimism of their common
clock path. Run 31 reads 2.937 ns and 0.528 ns with the derates, and 2.797 ns and 0.278 ns
without them; the worst slew on any clock pin is 0.239 ns against 0.25 ns. The figures below are
generated from run 31's clock check and views' sessions. A sink's
arrival counts from the clock edge at the driver of the port, and the sinks are the flop and macro
clock pins. Earliest is the earliest early arrival and latest the latest late one, with the func
constraints' 5% derates, and the skew is their difference less the pessimism of the two sinks'
common clock path. No limit binds the skews of ``clk_reg`` and ``tck``. The mean arrival is the
one that the port budgets count from, taken over the flops with the 5% derates, midway between
the early and the late arrival.

.. include:: integration/clocks.rst

Resets
------

Each clock has an active-low reset that is asserted asynchronously. Release is synchronized in
the block, except for ``trst_n``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Condition
   * - ``rst_core_n``
     - ``clk_core``
     - 160 ns
     - ``clk_core`` and ``clk_reg`` running
   * - ``rst_reg_n``
     - ``clk_reg``
     - 150 ns (six ``clk_reg`` cycles)
     - ``clk_reg`` running
   * - ``trst_n``
     - ``tck``
     - 100 ns
     - ``tms`` held at 1 while ``trst_n`` rises

The resets may be asserted and released in any order. After both ``rst_core_n`` and ``rst_reg_n``
are released the block loads its configuration and only then raises ``desc_ready``. The reset
ports are bounded by a maximum delay of 8.0 ns to their synchronizers and have no hold relation.

Port budgets
------------

Budgets count from the mean arrival of the port's clock at the block's registers, in each
direction, as given in the interface specification. The neighbours are modelled by an
``sg13g2_buf_2`` driver on every input (``sg13g2_buf_4`` on the clocks) and a load of 10 fF on the
modem, test and scan outputs and 20 fF on the controller and register port outputs. Every mode
has 250 ps setup and 50 ps hold uncertainty and 5% on-chip variation.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func, capture, mbist (ns)
     - shift (ns)
   * - ``smp_*``, ``ref_*``
     - ``clk_core``
     - 3.3
     - 3.3
   * - ``desc_*``
     - ``clk_core``
     - 3.8
     - 3.8
   * - ``res_*``
     - ``clk_core``
     - 4.2
     - 4.2
   * - ``reg_*``
     - ``clk_reg``
     - 11.0
     - 11.0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk_core``
     - 3.0
     - 10.0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_reg``
     - 3.0
     - 10.0
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 10.0
     - 10.0

In the shift mode every clock runs at 50 ns. The minimum input and output delays are 0 ns from the
same arrival in every mode.

Test access
-----------

``test_mode`` and ``scan_en`` are static inputs that the chip holds low in functional use.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - functional (func)
     - 0
     - 0
     - 8.333, 25 and 50 ns
   * - scan shift (shift)
     - 1
     - 1
     - all three at 50 ns
   * - scan capture (capture)
     - 1
     - 0
     - 8.333, 25 and 50 ns
   * - memory BIST (mbist)
     - 0
     - 0
     - 8.333, 25 and 50 ns, BIST running

``test_mode`` bypasses the reset synchronizers, so each reset port drives the reset pins of its
domain directly, and holds every macro enable and BIST enable low. ``scan_en`` opens every clock
gate and holds every memory enable low. The tester keeps all three resets high while it shifts and
captures. Shift runs at 20 MHz on every clock pin. Every flop except the TAP's own state is on one
of eight chains, and no chain crosses a clock. The chains below are those of the final netlist of
run 31, whose shift simulation passed on all eight, with 5,541 bits compared (``make
scan-check``); 75 spare flops with their scan enable and clock tied are on no chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Flops
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk_core``
     - 583
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk_core``
     - 583
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk_core``
     - 583
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk_core``
     - 583
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``clk_core``
     - 583
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``clk_core``
     - 583
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``clk_core``
     - 584
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``clk_reg``
     - 233

No chain is inverted, and a full load takes 584 shift cycles (29.20 us at 50 ns).

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0b0001. The chip's
boundary scan is outside the block.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0b0001
     - 32 bits, 0x1B0C7001, selected after ``trst_n``
   * - ``MBIST_START``
     - 0b1000
     - 1 bit, the BIST request; a change from 0 to 1 requests a run
   * - ``MBIST_STATUS``
     - 0b1001
     - 173 bits, bit 0 first out: ``DONE``, ``BUSY``, ``FAIL``, ten fail bits, ten 16-bit signatures
   * - ``BYPASS``
     - 0b1111 and every other code
     - 1 bit

``tdo`` changes on the falling edge of ``tck``.

Memory BIST
-----------

The BIST runs March C- on all ten macros through their BIST ports at ``clk_core``, with
``test_mode`` and ``scan_en`` low and both resets released. It is run from the TAP as follows:

1. Reset the TAP with ``trst_n`` or five ``tms`` cycles at 1.
2. Load ``MBIST_START`` and shift 0 through an Update-DR, then shift 1 through a second Update-DR.
   The request is the rising edge of that bit.
3. The block lowers every stream ready, refuses calibration commands and finishes the steps
   already accepted, and then runs the BIST. Results in the queue can still be taken.
4. Load ``MBIST_STATUS`` and read it until ``BUSY`` (bit 1) has been seen and ``DONE`` (bit 0)
   is 1 again.
5. The run passed if ``FAIL`` (bit 2) and the ten fail bits (bits 12:3) are 0. The signatures are
   a second check.

A finished run leaves every memory cleared, and a run cut short by a core reset leaves them
undefined. ``STATUS.BIST_CLEARED`` reports either, so the calibration table must be written again
before the next step.

The expected status of a passing run, read in the gate-level bench of the final netlist in run
clean-7 (``test=mbist``), is 0x18c7f8c7f8c7f8c7e001 (bits 172:0, upper bits 0). The same bench
passed on the final netlist of clean-11 and of releases 1.0, 1.1 and 1.2, and ``test=mbist`` was
among the 24 runs of sign-off's gate-level bench that passed on run 30's final netlist, the
netlist of run 31.

.. list-table::
   :header-rows: 1

   * - Macro (order in the status)
     - Signature bits
     - Expected signature
   * - capture A, capture B, reference A, reference B (512x16)
     - 28:13, 44:29, 60:45, 76:61
     - 0xC63F each
   * - profile A, profile B, magnitude A, magnitude B, accumulated, calibration
     - 92:77 to 172:157
     - 0x0000 each

The wider macros give 0, because the 16-bit slices of a good word of a uniform background cancel
when they are folded.

Spare cells and metal-only ECOs
-------------------------------

From the layout with spare cells on, the block carries 75 groups of spare cells over every region
of standard-cell rows, between the macro strips too, so that a later change of its function can be
made in the metal layers alone (doc/plan.rst, Spare cells). Every spare input is tied low through
the group's own ``sg13g2_tielo`` cells, and every output is open. The spare flops are off the
clock trees and the scan chains. A chip-level ECO on the block is made by the block's own flow, so
the chip sees a new GDS, netlist and timing views with the same outline, pins and clock tree.

ECO 1 made version 2 of the interface (doc/interface.rst, Versions) on trial S2 as a metal-only
change: it took 31 spares, 15 for the legality rule beside the descriptor buffer and 16 for the
ID beside the register port, and rewired 75 nets, with 10 neighbouring nets rerouted. The layout
of version 2 carries that change in its RTL, so all of its spares are free. The tables below are
generated from the final database of run 26a and give the spares by kind and every group by
place.

.. include:: integration/spares.rst

A later metal-only ECO is run as ECO 1 is:

#. Put its RTL, model, testbench and test-input changes as patches in ``eco/NAME/`` and have
   make apply them to a copy. ECO 1's rules in ``eco/eco1/eco1.mk``, as run at ``89a098f``, are
   the model.
#. List the gates of the change in ``eco/NAME/patch.tcl`` by cell and by the names of the nets
   of the base that they join. The script takes the nearest free spare of each cell and stops if
   none is left.
#. Give the ECO a sign-off configuration with the base's limits, its patched RTL's synthesis as
   ``files.synth`` and a ``[frozen]`` table that starts from the base's final database.
#. Run ``make signoff``: the ECO's routing touches only the changed nets and the signal nets that
   its router frees beside them, never a clock net.

What was not checked
--------------------

* The block is not signed off: partial-load power reads 50.5% of full load at one step rate (an
  estimate), over the statement's 50%, so the power check fails. Three attempts to meet it are
  recorded under runs/. Release 1.2, which was signed off, has version 1 of the interface and
  measured its partial load at 3,200 cycles a step.
  Run 32, a layout whose tree is balanced earlier and whose final database has a setup stage,
  had not ended its sign-off when these notes were written, and its views are not handed off.
* In sign-off's equivalence check, 369 of the 15,466 compare points between the RTL and the
  netlist (the product bits of the correlator lanes) rest on 20,000 random cycles. The check
  compares the two with ``scan_en`` and ``test_mode`` low only.
* Sign-off's crossings check lists two reset crossings as other crossings, each with a written
  reason, and does not verify them. They are ``trst_n``, which resets the TAP without a release
  synchronizer, and ``rst_core_n`` with the other resets in the shift and capture modes, where
  ``test_mode`` bypasses the synchronizers.
* Glitch power is left out of the power figures.
* The Liberty views, the SPEF views' read-back and sign-off all time the standard cells with the
  kit's Liberty (revision 0.1.4). Timed on ``rtt_engine_slow.spef`` with the func constraints in
  the views' read-back session, run 31's final database has a worst setup slack of +0.019 ns,
  and on ``rtt_engine_fast.spef`` a worst hold slack of +0.044 ns, as in sign-off.
  Release 1.0 was signed off on the flow platform's copy of the Liberty (revision 0.1.3), which
  gives input pins no capacitance range, and its views' read-back read -0.156 ns where its
  sign-off read +0.016 ns (runs/21_power_closure_and_kit_liberty.rst).
* On clean-7 ``rtt_engine_fast.spef`` carried 0.786 times the nominal capacitance instead of
  0.88, because the final stage extracted both corners in one session. From ``9e2dfd0`` each corner
  is extracted in a session of its own (0.880 on the database of clean-7).
* The timing models have no power data.
* The views' read-back (``make views-check``) compared the abstract's antenna data with the final
  database (262 signal pins, 137 with gate area and 119 with diffusion area).
* DRC does not check density. DRC and LVS take the SRAM macros as black boxes, so the macros'
  own layouts are checked by neither.
* The sign-off command leaves the kit's extra DRC rules out of a release run for a block of this
  size. Run apart, latch-up included, they gave no marker on the layouts of clean-7, release 1.0,
  release 1.1 (xdrc-6, after the first run's log was lost) and release 1.2 (xdrc-5)
  (runs/18_extra_drc.rst). They have not been run on the layout of runs 30 and 31: a run of them
  on it was stopped with its session before it ended.
* No netlist with supply connections is among the views. LVS of the chip must take the block's
  supply connections from ``build/rtt_engine/final_pg.v`` or from the layout.
* The constraints have not been read by any timer other than OpenSTA.
