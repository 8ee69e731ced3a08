rtt_engine interface specification
==================================

This document gives what is seen at the ports and registers of ``rtt_engine``, fully enough to
verify the block from. The function behind it, the number formats and the field layouts of
descriptors and results are in the specification (``doc/plan.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     - --
     - south
     - core clock, 120 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``clk_reg``
     - in
     - 1
     - --
     - east
     - register clock, 40 MHz
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - east
     - register reset, active low
   * - ``smp_valid``, ``smp_ready``, ``smp_data``
     - in, out, in
     - 1, 1, 16
     - ``clk_core``
     - west
     - sample stream from the modem
   * - ``ref_valid``, ``ref_ready``, ``ref_data``
     - in, out, in
     - 1, 1, 32
     - ``clk_core``
     - west
     - reference stream from the modem, two coefficients a beat
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, 32
     - ``clk_core``
     - east
     - step descriptors from the controller
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 64
     - ``clk_core``
     - east
     - results to the controller
   * - ``reg_req``, ``reg_ack``, ``reg_write``
     - in, out, in
     - 1, 1, 1
     - ``clk_reg``
     - east
     - register port handshake
   * - ``reg_addr``, ``reg_wdata``, ``reg_rdata``
     - in, in, out
     - 16, 32, 32
     - ``clk_reg``
     - east
     - register port address and data
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, in, out
     - 1 each
     - ``tck``
     - south
     - IEEE 1149.1 test access port
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - south
     - test mode and scan shift enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - shift clock
     - south
     - scan chains (``scan_out`` is 0 in the RTL; chains are inserted in layout)

Port timing is budgeted from the mean clock arrival at the block's registers: 3.3 ns on the
sample and reference streams, 3.8 ns on the descriptor stream, 4.2 ns on the result stream and
11 ns on the register port, in each direction.

Streams
-------

Every stream is valid/ready. A beat transfers on a rising edge of its clock at which both valid
and ready are high. Valid must not depend on ready, and once valid is high the data and valid
must be held until the beat transfers. Ready may rise and fall in any cycle.

``desc_ready`` is high when the engine is out of reset, has loaded its configuration since the
last reset of either domain, is enabled (``CTRL.ENABLE``), is not starting or running the memory
BIST, and has room in its two-entry descriptor buffer.

``smp_ready`` and ``ref_ready`` are high only while stage 1 is taking the beats of a step, that is
after the step's descriptor has been accepted and a capture bank is free. The samples of a step
and its reference beats are independent streams, and each may run ahead of the other.
``ref_ready`` is high in at most every second cycle. If the modem holds ``ref_valid`` high, one
reference beat is taken every second cycle and no coefficient is lost.

``res_valid`` is high while the result queue holds a result. Results leave in descriptor order,
one for every accepted descriptor. While ``res_ready`` is low the queue fills, and once it holds
four results the pipeline stops, then ``desc_ready``, ``smp_ready`` and ``ref_ready`` fall as the
buffers behind them fill.

Register port
-------------

A transfer begins when the host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and (for a
write) ``reg_wdata``, and holds them until the transfer ends. The block raises ``reg_ack`` for
exactly one ``clk_reg`` cycle, and the transfer ends on the rising edge at which ``reg_req`` and
``reg_ack`` are both high. For a read, ``reg_rdata`` is valid in that cycle and 0 otherwise. The
host may keep ``reg_req`` high for the next transfer. Most registers acknowledge in the cycle after
``reg_req`` is seen. A write to ``CAL_CMD`` acknowledges when the calibration access has completed.
Addresses are byte addresses of 32-bit registers; ``reg_addr[1:0]`` is ignored. Unmapped
addresses read 0 and ignore writes.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - by version
     - block identifier (Versions, below)
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``
   * - 0x08
     - ``SEARCH``
     - RW
     - 0x0000C030
     - bits 7:0 ``THR_SCALE``, bits 15:8 ``NF_START``
   * - 0x0C
     - ``STATUS``
     - RO
     - see below
     - status of the core, below
   * - 0x10
     - ``CAL_ADDR``
     - RW
     - 0
     - bits 8:0 calibration word address
   * - 0x14
     - ``CAL_WDATA_LO``
     - RW
     - 0
     - bits 31:0 of the word to write
   * - 0x18
     - ``CAL_WDATA_HI``
     - RW
     - 0
     - bits 63:32 of the word to write
   * - 0x1C
     - ``CAL_RDATA_LO``
     - RO
     - 0
     - bits 31:0 of the last word read
   * - 0x20
     - ``CAL_RDATA_HI``
     - RO
     - 0
     - bits 63:32 of the last word read
   * - 0x24
     - ``CAL_CMD``
     - WO
     - --
     - bit 0 write the word, bit 1 read the word (bit 0 wins if both are set; with neither set the
       write is acknowledged at once and does nothing)

Bits outside the fields read 0 and ignore writes, and ``CAL_CMD`` reads 0.

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``CFG_LOADED``
     - the core holds a complete copy of ``CTRL`` and ``SEARCH``
   * - 1
     - ``BUSY``
     - a step is in flight or waiting in the descriptor buffer (results waiting in the queue do
       not count)
   * - 2
     - ``BIST_ACTIVE``
     - a memory BIST start is pending or running
   * - 3
     - ``BIST_CLEARED``
     - a BIST run has written the memories, so the calibration table must be written again. Set
       from the run's first memory write, also when a core reset cuts the run short and leaves the
       memories undefined. Cleared by the next calibration write that is performed, and while
       ``rst_core_n`` and ``rst_reg_n`` are both asserted (as at power-up), but by neither reset
       alone. Inside the block a register reset lasts up to two ``clk_reg`` cycles past
       ``rst_reg_n`` rising and a core reset up to three ``clk_core`` cycles past ``rst_core_n``
       rising, and the other reset falling in that time may also clear it.
   * - 4
     - ``CORE_RESET``
     - the core is in reset; the other core fields then read 0
   * - 5
     - ``CAL_ERROR``
     - the last calibration command was refused
   * - 15:8
     - ``STEP_COUNT``
     - results placed in the result queue since the core reset, error results included,
       modulo 256

Bits 3:0 and 15:8 are a copy taken by the configuration loop, at most 0.5 us old. After
``rst_reg_n``, ``STATUS`` reads 0 until the first copy arrives, at most 0.5 us after the release
with the core running, except ``CORE_RESET``, which shows a core reset from the fourth ``clk_reg``
edge after ``rst_reg_n`` rises.

Requests that meet
------------------

Calibration access during steps
   The calibration table is a single-port memory shared by the FIR and the register port. A
   calibration command waits while the FIR is running a step and is performed in a cycle in which
   the FIR is idle, so it completes within one step time (under 30 us at full load). A step reads
   its channel's taps while its FIR runs, so a write to the words of a channel whose step is in
   stage 3 takes effect for that step only if it is performed before the FIR starts. Software must
   not write the taps of a channel with a step in flight if it needs a defined result. Writes to
   words 480 to 485 take effect for each step whose FIR starts after them, and writes to the words
   of other channels never affect a step.

Accumulated memory at a procedure boundary
   The last step of a procedure keeps the accumulated memory until its search of the sum has
   ended, however long ``res_ready`` is held low. While it waits in stage 3 for the search to start,
   the first step of the next procedure stays in stage 2. Once the search has started, that step
   enters stage 3 and deconvolves (845 cycles, longer than the longest search of 526 cycles), and
   it starts its interpolation only after the search has ended. Its result is unaffected by the
   wait. Results depend
   only on the descriptors and their beats, never on the timing of the streams or of
   ``res_ready``.

Memory BIST start with traffic
   A start from the TAP is taken at once as pending. From then ``desc_ready`` is low and
   calibration commands complete with ``CAL_ERROR``, while every accepted descriptor (in flight
   or buffered) completes normally, its beats included. When no step is left, the BIST runs. Its
   end clears ``BIST_ACTIVE``, and ``desc_ready`` rises again. Results in the queue can be taken
   throughout.

Register access while the core is in reset
   Every register can be read and written while ``rst_core_n`` is low. ``STATUS.CORE_RESET`` is then
   1, and a calibration command completes at once with ``CAL_ERROR``. The register side sees the
   core again within two ``clk_core`` and two ``clk_reg`` cycles after ``rst_core_n`` rises, and a
   calibration command seen before then also completes with ``CAL_ERROR``. A calibration command
   that meets the start of a core reset completes with ``CAL_ERROR``. Its write may or may not have
   been performed, and after a read ``CAL_RDATA`` is undefined. A reset that starts in the last two
   ``clk_reg`` cycles before ``reg_ack`` can go unseen, and the command then completes without
   ``CAL_ERROR``, with its access performed and ``CAL_RDATA`` valid. Configuration written during a
   core reset is loaded after it.

Two resets
   Either reset may be asserted and released in any order and at any time. After both are
   released the core loads the configuration, and only then raises ``desc_ready``. A register reset
   alone with steps in flight lets those steps finish with the configuration they took at their
   descriptor, and sets the core's configuration to the reset values (``ENABLE`` = 0) at the next
   loop. A calibration command that a register reset meets is either performed exactly as addressed
   or dropped.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0b0001.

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
     - 1 bit, Update-DR writes the BIST request bit; a change from 0 to 1 requests a run
   * - ``MBIST_STATUS``
     - 0b1001
     - 173 bits, captured status, bit 0 first out
   * - ``BYPASS``
     - 0b1111 and every other code
     - 1 bit

``MBIST_STATUS`` bits: 0 ``DONE``, 1 ``BUSY`` (pending or running), 2 ``FAIL`` (any macro), 12:3
fail bit of each macro, 172:13 the 16-bit signature of macro *m* at bits 13 + 16\ *m* upward. Bits
172:2 read 0 until ``DONE`` is seen. Macros in order: capture A, capture B, reference A,
reference B, profile A, profile B, magnitude A, magnitude B, accumulated, calibration.
``DONE`` is 1 from the end of a run until the next request is taken, so a status read just after an
``MBIST_START`` Update-DR can still show the previous run, complete and consistent. ``BUSY`` is
captured only while ``DONE`` is 0, so no capture shows both at 1. Software reads again until
``BUSY`` has been seen. A core reset clears ``MBIST_STATUS``, so it reads 0 before the first run and
after a run cut short. A request edge while a run is pending or running is ignored. Test-Logic-Reset
clears the request bit, and a request bit that it clears less than two ``clk_core`` cycles after its
Update-DR may start no run. ``MBIST_START`` reads back the request bit.

Each signature is a 16-bit MISR with the polynomial x^16 + x^14 + x^13 + x^11 + 1 in Galois
form, cleared to 0 at the start of a run, that shifts in the read data of every BIST read folded
to 16 bits by exclusive-OR of its 16-bit slices. With the uniform backgrounds of March C- the
slices of a good 32-bit or 64-bit word cancel, so those macros give signature 0, and a single
faulty bit still changes it. The fail bits compare every read with its expected background and
are the pass criterion. ``tdo`` changes on the falling edge of ``tck``.

Versions
--------

The block exists in two versions, which differ only in the descriptor legality rule and the
``ID`` value. Version 2 makes the channel indices that the Bluetooth Core Specification (version
6.0, Vol 6, Part H) reserves for channel sounding illegal, which leaves 72 legal channels. Releases
1.0 to 1.2 are version 1. Version 2 was first made as ECO 1, a metal-only change on version 1's
spare cells, and the block is now laid out as version 2.

.. list-table::
   :header-rows: 1

   * - Version
     - ``ID``
     - A descriptor is legal when
   * - 1
     - 0x52545401
     - ``CHANNEL`` is at most 78 and ``LENGTH`` is not 3
   * - 2
     - 0x52545402
     - ``CHANNEL`` is 2 to 22 or 26 to 76 and ``LENGTH`` is not 3

On version 2 a descriptor on channel 0, 1, 23, 24, 25, 77 or 78 is handled as every other illegal
descriptor. The calibration words of those channels stay in the table and can be written and
read, but no step uses them.
