rtt_engine specification
========================

The engine measures the round-trip time of arrival of one Bluetooth LE channel-sounding step.
For each step it correlates the captured I/Q samples with the step's sounding-sequence waveform,
removes the radio's per-channel response, interpolates the profile four times and locates the
first path. It is one flat block, ``rtt_engine``, in IHP SG13G2 at 120 MHz (``clk_core``). It sits
between the modem, which delivers samples and the reference waveform, and the channel-sounding
controller, which sends one descriptor for every step and takes one result back. Ports and
registers are given in the interface specification (``doc/interface.rst``). This document gives
the function, the number formats and the implementation plan.

Step pipeline
-------------

A step passes through four stages. Each stage hands its data to the next through a ping-pong pair
of memories, so four steps can be in flight, one in each stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work per step
     - Memories
   * - 1
     - capture control
     - writes taps + 63 samples and taps reference coefficients
     - writes capture A/B and reference A/B
   * - 2
     - matched-filter correlator
     - 64 lags of taps complex MACs on ``LANES`` lanes
     - reads capture and reference, writes profile A/B
   * - 3
     - FIR (deconvolution and interpolation)
     - 12-tap complex FIR over 64 lags in place, then 4x polyphase to 256 points
     - reads and writes profile, reads calibration
   * - 3
     - magnitude and noise floor
     - power of the 256 points, noise floor, peak, non-coherent sum
     - writes magnitude A/B, read-modify-write of accumulated
   * - 4
     - leading-edge search
     - threshold, backward walk from the peak, sub-sample crossing
     - reads magnitude or accumulated
   * - --
     - register port and result queue
     - configuration, status, calibration access, result FIFO
     - writes and reads calibration

A stage starts a step when the step ahead of it has left, the memory bank that it writes is free
and, for stage 4, the result queue has room for the result. A bank becomes free when the stage
that reads it has finished the step. Banks alternate between steps, so step *n* uses bank
*n* mod 2 of each pair, counted over legal steps.

Descriptors and the streams
---------------------------

A descriptor (``desc_data``) describes one step.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - ``CHANNEL``
     - calibration channel, legal by version (interface specification, Versions)
   * - 9:8
     - ``LENGTH``
     - sounding sequence: 0 = 32 bits, 1 = 64 bits, 2 = 96 bits, 3 is illegal
   * - 12
     - ``FIRST``
     - the step opens a procedure
   * - 13
     - ``LAST``
     - the step closes a procedure, and its result is the search of the accumulated sum
   * - 31:24
     - ``TAG``
     - returned in the result
   * - others
     - --
     - ignored

A sequence of 32, 64 or 96 bits gives *N* = 128, 256 or 384 taps (four samples a bit). A step with
a legal ``LENGTH`` takes *N* + 63 sample beats and *N* / 2 reference beats, in that step's order
after the descriptor. A descriptor is legal when its ``CHANNEL`` is legal for the version and
``LENGTH`` is not 3.

An illegal descriptor produces an error result in order with the others and touches no memory.
If its ``LENGTH`` is legal, the modem still sends the step's beats, and the engine accepts and
discards them, so the streams stay aligned with the descriptors. If its ``LENGTH`` is 3, the modem
sends no beats and the engine expects none.

A sample beat (``smp_data``) holds one complex sample, I in bits 15:8 and Q in bits 7:0, both
signed 8-bit. A reference beat (``ref_data``) holds two coefficients in the same format, the even
coefficient *r*\ [2\ *b*] in bits 15:0 and the odd one *r*\ [2\ *b* + 1] in bits 31:16. Samples
are numbered *x*\ [0] to *x*\ [*N* + 62] in arrival order.

Because a reference bank is a single-port memory with one coefficient a word, a reference beat
needs two writes, and ``ref_ready`` is asserted in at most every second cycle.

Correlation
-----------

The correlator computes, for each lag *L* from 0 to 63,

.. math::

   c[L] = \sum_{t=0}^{N-1} x[t+L]\,\overline{r[t]}

that is ``cI = sum(xI*rI + xQ*rQ)`` and ``cQ = sum(xQ*rI - xI*rQ)``. The sums are exact in 26-bit
two's complement. Lane *l* of pass *p* holds lag *p* x ``LANES`` + *l*. In a pass, one capture read
and one reference read a cycle feed all lanes: the sample enters a ``LANES``-deep shift chain and
the coefficient is broadcast. A pass takes *N* + ``LANES`` - 1 cycles and ceil(64 / ``LANES``) passes
make a step. Lanes whose lag is above 63 are held off by their clock gates.

The coefficient is held at zero outside a pass, so each accumulator keeps its final sum for the
``LANES`` cycles in which the next pass fills the sample chain. The sums are written to the profile
bank straight from the accumulators in that window, one lag a cycle, which saves the holding
registers of the plan (52 flops a lane). A profile word holds lag *L* with ``cI`` in bits 63:32 and ``cQ`` in bits
31:0, each sign-extended to 32 bits. A profile bank passes to stage 3 only after the last pass's
final word has been written.

Normalization
-------------

Each step's profile is scaled to 12-bit I and Q by one shift *s* for the whole step, so that the
FIR multiplies 12-bit samples by 16-bit coefficients. The width follows from the power of the
first synthesized netlist, on which 16-bit samples left the fixed per-step stages at a third of
full-load standard-cell power, against a budget of a fifth (review item R2). With mag(*v*) = *v* for *v* >= 0 and -*v* - 1 otherwise, let *M* be the
bitwise OR of mag(``cI``) and mag(``cQ``) over the 64 lags, and *n* the number of bits of *M* (0 for
*M* = 0). Then *s* = max(0, *n* - 11), and the normalized sample is ``p = c >>> s`` (arithmetic
shift, rounding toward minus infinity), which lies in the signed 12-bit range. The correlator
accumulates *M* as its words are written, and *s* (0 to 13, since the largest sum is 384 x 32768 < 2^24) travels with the step into its result.

Deconvolution
-------------

Channel *c* has twelve complex taps *h*\ [0] to *h*\ [11] in calibration words 6\ *c* to 6\ *c* + 5.
Tap *k* lies in word 6\ *c* + *k* / 2, in bits 31:0 for even *k* and 63:32 for odd *k*, with I in the
upper and Q in the lower 16 bits of that half. Taps are signed with 14 fraction bits (16384 is 1.0).

.. math::

   y[L] = \mathrm{sat12}\Big(\big(\textstyle\sum_{k=0}^{\min(11,L)} h[k]\,p[L-k] + 2^{13}\big) \gg 14\Big)

with the complex product ``(hI*pI - hQ*pQ, hI*pQ + hQ*pI)``, the rounding and the arithmetic shift
applied to I and Q separately, and sat12 clamping to -2048 and 2047. The accumulator is exact in
34 bits. The FIR runs from lag 63 down to lag 0 and writes *y*\ [*L*] over the profile word
of lag *L*, which no later output reads. The written word holds *y* sign-extended in the same layout
as the correlator's.

Interpolation
-------------

The interpolation filter has three phases of eight real coefficients *g*\ [*ph*][*k*], *ph* = 1 to 3,
*k* = 0 to 7, signed with 14 fraction bits. Coefficient *j* = 8 (*ph* - 1) + *k* lies in calibration
word 480 + *j* / 4, in bits 16 (*j* mod 4) + 15 down to 16 (*j* mod 4). Words 474 to 479 and 486 to
511 are unused. With *y* taken as zero outside lags 0 to 63,

.. math::

   z[4n] = y[n], \qquad
   z[4n+ph] = \mathrm{sat12}\Big(\big(\textstyle\sum_{k=0}^{7} g[ph][k]\,y[n+k-3] + 2^{13}\big) \gg 14\Big)

for I and Q separately, giving 256 points *z*\ [0] to *z*\ [255]. The FIR emits them to the
magnitude unit in increasing index.

Magnitude, noise floor and peak
-------------------------------

The power of a point is ``m[i] = (zI*zI + zQ*zQ) << 8``, unsigned 32-bit, written to word *i* of
the step's magnitude bank. The shift keeps the 32-bit scale of the magnitude, the sum and the
result fields. The 12-bit points travel to the magnitude unit sign-extended in 16-bit fields. The noise floor is the mean of 64 consecutive points,

.. math::

   \mathit{nf} = \Big(\textstyle\sum_{i=F}^{F+63} m[i]\Big) \gg 6

where *F* is the register field ``NF_START`` (values above 192 are taken as 192). The peak is the
largest *m*\ [*i*], and its index *P* is the lowest index that holds it.

Non-coherent sum
----------------

The accumulated memory holds the sum *a*\ [*i*] of the procedure's powers, saturating at
2^32 - 1. The engine keeps one bit of state, the sum being open. A legal step overwrites the sum
(*a*\ [*i*] = *m*\ [*i*]) if its ``FIRST`` is set or the sum is closed, and adds to it otherwise
(*a*\ [*i*] = min(2^32 - 1, *a*\ [*i*] + *m*\ [*i*])). After any legal step the sum is open, and a
legal step with ``LAST`` closes it. An illegal descriptor with ``FIRST`` or ``LAST`` set closes the
sum, so the first legal step after it starts a new sum. A core reset closes the sum, and so does a memory BIST run, which clears the
accumulated memory. The noise floor
and peak of the sum are computed as its words are written, in the same way as for *m*.

The accumulated memory is one two-port macro shared by stages 3 and 4, so it has one owner. A step
with ``LAST`` takes it in stage 3 and keeps it until its stage 4 has finished searching the sum. The
next step may meanwhile run its deconvolution, but it starts its interpolation, and so writes no
accumulated word, only after that search has ended. Port A only writes and port B only reads, and
port A never writes the address that port B reads in the same cycle.

Leading-edge search
-------------------

Stage 4 searches the step's magnitude bank, or the accumulated sum for a legal step with ``LAST``,
using that profile's own noise floor *nf*, peak index *P* and values. Only the upper 24 bits
``v[i] = m[i][31:8]`` (or of *a*\ [*i*]) take part.

1. The threshold is ``T = min(2^24 - 1, (nf[31:8] * K) >> 4)``, where *K* is the register field
   ``THR_SCALE`` (16 is one times the noise floor).
2. If ``v[P] < T``, no point reaches the threshold: the result has ``NOPATH`` set and ``EDGE`` is
   16 *P*.
3. Otherwise the walk reads *j* = *P* - 1, *P* - 2, ... down to 0, one lag every two cycles, and stops
   at the first *j* with ``v[j] < T``. With *a* = ``v[j]`` and *b* = ``v[j+1]`` the crossing is
   ``frac = min(15, floor(16 (T - a) / (b - a)))`` and ``EDGE = 16 j + frac``.
4. If no such *j* exists (every point from *P* down to 0 reaches *T*), the result has ``START`` set
   and ``EDGE`` is 0.

``EDGE`` counts in sixteenths of an interpolated point, that is 1/64 of a sample period.

In the walk the registered memory read, the 24-bit compare with *T* and the choice of the next
address reach the memory pins in one cycle, which is why the walk takes two cycles a lag (one for
the read and one for the compare).

Results
-------

Each descriptor gives one 64-bit result (``res_data``), in descriptor order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:56
     - ``TAG``
     - the descriptor's tag
   * - 55
     - ``ERR``
     - the descriptor was illegal; every other field but ``TAG`` is 0
   * - 54
     - ``ACC``
     - the result is the search of the accumulated sum
   * - 53
     - ``NOPATH``
     - the peak is below the threshold
   * - 52
     - ``START``
     - the walk reached point 0 above the threshold
   * - 51:48
     - ``SHIFT``
     - the step's normalization shift *s*
   * - 47:36
     - ``EDGE``
     - first-path position in sixteenths of an interpolated point
   * - 35:28
     - ``PEAK_INDEX``
     - *P*
   * - 27:14
     - ``PEAK``
     - bits 31:18 of the peak value
   * - 13:0
     - ``NOISE``
     - bits 31:18 of the noise floor

The result queue holds four results. When it is full, stage 4 does not start, and the stages ahead
of it stop in turn as their banks stay full.

Throughput
----------

At ``LANES`` = 8 a 96-bit step takes 8 passes of 391 cycles, 3,128 cycles, and with the step
overhead the step interval is at most 3,200 cycles. The FIR takes 64 x 13 cycles for deconvolution
(twelve reads and one write of the profile per lag) and 64 x 24 cycles for interpolation, about
2,400 cycles with its pipeline, so it stays below the correlator for every ``LANES`` up to 10.
Full load is back-to-back 96-bit steps with the streams delivering as fast as their ready allows and
``res_ready`` high. Partial load is 32-bit steps started at the full-load step interval. The power
check takes that interval from the workload run of the measured netlist (``step_cycles``) and fails
when the partial run reports another one. Idle is the engine enabled with no descriptor pending.

.. list-table:: Step bounds by ``LANES``
   :header-rows: 1

   * - ``LANES``
     - Passes
     - Correlator cycles (96-bit)
     - Step bound
   * - 7
     - 10
     - 3,900
     - 3,972
   * - 8
     - 8
     - 3,128
     - 3,200
   * - 10
     - 7
     - 2,751
     - 2,823

Six lanes give 4,279 cycles, above the accepted 4,200, nine are slower than eight, and above ten
the FIR sets the interval, so ``LANES`` is one of 7, 8 and 10.

Configuration and crossings
---------------------------

The three clocks ``clk_core`` (8.333 ns), ``clk_reg`` (25 ns) and ``tck`` (50 ns) are asynchronous
to each other. Crossings go only between ``clk_core`` and one of the others, and each returns to
idle when either side is reset.

Configuration
   The core runs a four-phase handshake in a loop. It raises a request, the register side copies
   ``CTRL`` and ``SEARCH`` into a holding register and acknowledges, the core copies the holding
   register into a staging register and drops its request, and the register side drops its
   acknowledge. The staging register becomes the core's shadow copy only if the register domain
   stayed out of reset from the request until four ``clk_core`` cycles after the acknowledge fell. A
   write to ``CTRL`` or ``SEARCH`` therefore reaches the core at most 0.4 us after its ``reg_ack``.
   After either reset ends the core holds ``desc_ready`` low until a complete copy has arrived.

Status
   The core places its status on the same handshake, held stable while its request is high, and
   the register side copies it with the acknowledge. ``STATUS`` reads the latest copy.

Calibration access
   A write to ``CAL_CMD`` starts a four-phase handshake from the register side with the command,
   address and data held stable. The core performs the access in a cycle in which the FIR does not
   use the table, holds the read data and acknowledges. It performs the access only after its
   synchronized view of the register domain's reset has stayed released for four ``clk_core`` cycles
   after it took the command, so no access starts earlier than five ``clk_core`` cycles after the
   command is taken. A command that a register reset meets is either performed exactly as
   addressed or dropped. The ``reg_ack`` of the ``CAL_CMD`` write is given when the handshake has
   completed.

Memory BIST
   The TAP's request bit crosses into the core through a synchronizer whose stages, and the
   previous-value flop of the edge detector, reset to 1. A start is a rising edge, so it needs a
   real low from the TAP followed by a high, and a core reset with the request held at 1 does not
   start the BIST again. A request made while the core is in reset, or less than four ``clk_core``
   cycles after ``rst_core_n`` rises, may start no run. The BIST status is held stable once the run
   is done and is read by the TAP behind a synchronized done bit.

Each crossing uses one of three schemes. A single level, such as a request, an acknowledge or a
released reset, goes through a two-stage ``rtt_sync`` whose first stage is driven by exactly one
register of the sending domain, with no logic between them, and feeds only the second stage. Held
data is loaded no later than the edge that raises the level qualifying it, stays still while that
level is high, and is taken only by registers whose enable, clock gate or select comes from the
synchronized level. A reset of the sending side clears the level at once, while the other side
still sees it high for up to two of its own edges. Held data from the core (the status snapshot,
the calibration read data and refusal flag, and the BIST result) therefore has no reset and keeps
its value through a core reset. Held data from the register side is cleared by the register reset,
and the core guards against that clear with its settle cycles (configuration copy and calibration
access above). A reset crosses as described under Resets.

.. list-table:: Crossings
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
     - Receiving register
   * - ``cfg_req``
     - ``clk_core``
     - ``clk_reg``
     - synchronizer
     - ``u_regs.u_cfg_req_sync``
   * - ``cfg_ack``
     - ``clk_reg``
     - ``clk_core``
     - synchronizer
     - ``u_core_config.u_cfg_ack_sync``
   * - ``cfg_hold`` (17 bits)
     - ``clk_reg``
     - ``clk_core``
     - held, qualified by ``cfg_ack``
     - ``u_core_config.staging``
   * - ``status_hold`` (12 bits)
     - ``clk_core``
     - ``clk_reg``
     - held, qualified by ``cfg_req``
     - ``u_regs.status_copy``
   * - ``cal_req``
     - ``clk_reg``
     - ``clk_core``
     - synchronizer
     - ``u_core_config.u_cal_req_sync``
   * - ``cal_write``, ``cal_addr``, ``cal_wdata``
     - ``clk_reg``
     - ``clk_core``
     - held, qualified by ``cal_req``
     - command and write-data registers of ``u_core_config``
   * - ``cal_ack``
     - ``clk_core``
     - ``clk_reg``
     - synchronizer
     - ``u_regs.u_cal_ack_sync``
   * - ``cal_refused``, ``cal_rdata_hold``
     - ``clk_core``
     - ``clk_reg``
     - held, qualified by ``cal_ack``
     - ``u_regs.cal_error``, ``CAL_RDATA`` registers
   * - core alive (released port reset)
     - ``clk_core``
     - ``clk_reg``
     - synchronizer
     - ``u_regs.u_core_alive_sync``
   * - register alive (released ``rst_reg_n``)
     - ``clk_reg``
     - ``clk_core``
     - synchronizer
     - ``u_core_config.u_reg_alive_sync``
   * - ``bist_req``
     - ``tck``
     - ``clk_core``
     - synchronizer
     - ``u_mbist.u_request_sync``
   * - ``bist_done``
     - ``clk_core``
     - ``tck``
     - synchronizer
     - ``u_tap.u_done_sync``
   * - BIST busy (``bist_status[1]``)
     - ``clk_core``
     - ``tck``
     - synchronizer
     - ``u_tap.u_busy_sync``
   * - signatures and fail flags (``bist_status[172:2]``)
     - ``clk_core``
     - ``tck``
     - held, qualified by ``bist_done``
     - TAP data register

A scan chain must not end on a synchronizer's first stage, because that stage would then drive a
scan output as well as its second stage.

Resets
------

Each clock has an active-low reset.

``rst_core_n``
   The reset is sampled by a two-stage synchronizer. Every memory enable drops at the second
   ``clk_core`` edge after the reset is asserted, and the core logic is reset one edge later, so
   that no flop feeding an SRAM pin changes during an access. The stream ready outputs,
   ``desc_ready`` and ``res_valid`` fall at once, asynchronously, and ``res_data`` can still change,
   with ``res_valid`` low, until it is reset with the core logic. Release passes through a
   synchronizer. A core reset clears every step in flight, the result queue, the sum state and
   ``MBIST_STATUS``, and keeps the calibration table unless it cuts a BIST run short. After release
   the core loads the configuration and then raises ``desc_ready``. The minimum length is 160 ns
   with ``clk_core`` and ``clk_reg`` running, enough for the core's three reset stages and for the
   register side to see the core in reset and return its handshakes to idle.

``rst_reg_n``
   Resets the register file to its reset values, asynchronously, and releases through a
   synchronizer. The core sees the register domain in reset within three ``clk_core`` cycles, holds
   ``desc_ready`` low and discards any configuration copy that the reset interrupted. Steps in
   flight complete with the configuration they started with. The minimum length is six ``clk_reg``
   cycles (150 ns).

``trst_n``
   Resets the TAP controller directly, without a release synchronizer, so the TAP moves on every
   rising ``tck`` edge once ``trst_n`` is high. ``tms`` must be held at 1 while ``trst_n`` rises. The
   minimum length is 100 ns.

In scan shift and capture, ``test_mode`` bypasses the reset synchronizers, so each reset port drives
the reset pins of its own domain directly. The tester keeps the resets high while it shifts and
captures.

No port accepts a transfer while the logic behind it is in reset. The register port stays
available while the core is in reset, and a calibration command then completes with ``CAL_ERROR``.

Test
----

Every flop outside the TAP is a scan flop on one of eight chains, seven on ``clk_core`` and one on
``clk_reg``. The TAP's own state is left out, because it selects the test mode. Spare flops
(``spare_*_flop_*``) are also left out while their clock and scan enable stay tied low, and an ECO
that takes one into the logic stitches it into a chain. ``test_mode`` bypasses
the reset synchronizers and holds ``BIST_EN``, ``MEN`` and ``BIST_MEN`` of every macro low.
``scan_en`` opens every clock gate and holds every memory enable low.

The memory BIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) at
``clk_core`` on all ten macros through their BIST ports, port A and then port B of the two-port
macro. Each macro's read data, folded to 16 bits by exclusive-OR of its 16-bit slices, is compacted
into a 16-bit MISR next to the macro, and each read is also compared with the expected background
to give a fail bit. A start is accepted only from a drained engine: on a start the engine lowers
every ready, refuses calibration access and finishes the steps in flight, and then the BIST runs.
``MEN`` and ``BIST_MEN`` are low for one cycle on each side of every ``BIST_EN`` change. A finished
run leaves every memory cleared to zero, and a run that a core reset cuts short leaves the memories
undefined. ``STATUS.BIST_CLEARED`` reports either from the run's first memory write until a
calibration write is performed.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - SDC name
     - Clocks
     - Held
   * - functional
     - func
     - 8.333, 25, 50 ns
     - test_mode = 0, scan_en = 0
   * - scan shift
     - shift
     - all three at 50 ns
     - test_mode = 1, scan_en = 1
   * - scan capture
     - capture
     - 8.333, 25, 50 ns
     - test_mode = 1, scan_en = 0
   * - memory BIST
     - mbist
     - 8.333, 25, 50 ns
     - test_mode = 0, scan_en = 0, BIST running

Clock gating
------------

Clock gates are ``sg13g2_slgcp_1`` cells behind the wrapper ``rtt_clock_gate``, in three levels: the
engine root gate, one gate for each unit, and one for each correlator lane and each register bank.
The root gate runs while the engine is enabled, busy, holding a result or a calibration access, or
running the BIST. A unit's gate runs while the unit has a step or is being started, except the
magnitude unit's, which runs only while points are in its pipeline.

Read-data registers next to each macro load behind a bank gate that opens in the cycle after a
read, and each wrapper's BIST flags and MISR sit behind a gate that runs only during a BIST run.
The control keeps its descriptor buffer and the step parameters of each stage behind bank gates
that open when a step enters, and the TAP's 173-bit data register has its own gate on ``tck``
that runs only in Capture-DR and Shift-DR.

Below the FIR's and the magnitude unit's gates, register groups that load less often than their
unit runs have gates of their own, opened by the group's load condition: the MAC's operand,
product and sum stages, the FIR's output register, point index and step parameters, and each
stage of the magnitude pipeline. The MAC's q coefficient and its two q products keep their clock
stopped through a run of real coefficients, since they hold zero until the next complex one.

The gated-flop share counts every flop, so the spare flops, whose clock is tied low, count as
ungated.

Clock tree
----------

The ``clk_core`` port drives a root buffer at the pin, and the root gate stands beside it, south of
the profile strip, with its first buffer. The builder centres the root gate's tree on its sinks,
north of the strip. A net of that tree driven from north of the strip hands its loads that stand
south of the strip to a buffer of their own, driven by the gate's first buffer, so that the unit
gates and leaf buffers south of the strip are not reached across the strip and back. The nets
that still cross the strip get a buffer at the far mouth of the nearest channel. The correlator's
unit gate hangs from the top of the root gate's tree, because the lanes sit below three gates.
Trees below the unit gates are left as the builder made them, so a branch below a gate north of
the strip can still cross it twice.

Leaf drivers are ``sg13g2_buf_4``, and the other buffers of the ``clk_core`` tree ``sg13g2_buf_8``,
each taken one size up where a load sees more than 120 ps of slew at the slow corner on placement
estimates, or more than 200 ps in the trees above the unit gates. The ``clk_reg`` and ``tck`` trees
are sized with the 120 ps bound, and ``tck`` gets a buffer at its pin, since the builder puts its
first buffer at the centre of the TAP's registers. The builder's dummy loads are then taken out of
the ``clk_core`` tree, and the drivers that are left with only sinks are sized as leaves.

Once the tree is routed globally, the trunk buffers of branches whose latest sink comes 0.4 ns or
more before the tree's latest go down to ``sg13g2_buf_4`` wherever every load stays under 150 ps.
Such a branch is padded with delay cells anyway, so a slower buffer costs it less padding as well
as less power. Every clock driver is then taken up a size until its loads see at most 210 ps on
global routes, so that the routed tree meets the clock transition limit of 250 ps.

The builder's own delay buffers are taken out, and each branch is balanced with delay cells on
global routes, to 0.05 ns under the latest sink and within a band of 0.18 ns below that. In the
trees that run in every enabled cycle (the port's and the root gate's), a branch that reaches a
clock gate gets its delay below that gate, where it runs only while the gate is open. The tree's
cells are held in place while later stages legalize around them.

The detailed route moves sinks by up to 0.17 ns from their global-route arrivals, more than the
skew limit with derates can absorb, so the ECO corrects the routed tree before any other change.
It reads the tree at the slow corner with the sign-off capacitance and without derates. Clock
drivers whose loads see more than 240 ps go up a size.

Partial-load power is judged against full load, so only power that does not follow the load
lowers that figure. The correlator's and capture unit's gates run with the load, and most of the
rest of the ``clk_core`` tree runs alike at both loads: the port's and the root gate's trees in
every cycle, and the FIR, magnitude, search, queue and most memory trees at the step rate. The
data gates of CAP A, CAP B, REF A and REF B are the exception, at about 0.37 of their full-load
activity at partial load. The ECO takes each ``sg13g2_buf_4``, ``sg13g2_buf_8`` and
``sg13g2_buf_16`` outside the correlator's and capture unit's trees one size down where its loads
stay under 200 ps and the latest sink below it at 2.76 ns or earlier. A buffer whose latest sink
is already after 2.73 ns is not tried. Leaf drivers go first, then each level above them, and a
buffer that breaks either bound goes back to its size. The step runs in the ECO's first round
only, so no buffer goes down more than one size and no later round takes back a size that the
first round's late-branch step added. The correlator and capture trees keep their sizes, since
there a smaller buffer saves full-load power but raises the partial-load figure. Their two gates
are found by instance name, and the step stops with an error unless its walk of the tree reaches
both.

Buffers between a sink whose late arrival
is after 2.79 ns and its clock gate go up a size, and delay cells are taken out of chains above
such sinks. Branches whose earliest sink has an early arrival before 2.51 ns then get
``sg13g2_buf_1`` delay cells at their top, as many as their latest sink leaves room for. With the
5% derates a sink's late arrival is 1.05 times the late arrival read here, and its early one 0.95
times the early arrival, which the Liberty's pin capacitance ranges put 0.04 to 0.10 ns under the
late one. The band then gives an insertion delay of 2.93 ns and a skew of 0.55 ns, less the
0.02 ns of pessimism removed at the pin's buffer. The step times its new cells and repeaters
without wires, so a round that leaves a setup or hold miss at the sign-off corners gets another
on its own extraction. That round sizes late branches, trims chains and pads early branches
again, and leaves the sizes of the trees that run alike at every load as the first round set
them.

The sinks of a tree are its flop and macro clock pins, the macros' BIST clocks included. The
insertion delay is the latest late arrival at a sink with the mode's derates, and it must be at
most 3.0 ns at the slow corner with the sign-off capacitance. The skew of two sinks is the late
arrival at one less the early arrival at the other, less the difference between late and early
arrival at the last pin that their clock paths share, which is the pessimism that the timer
removes between two registers. The largest skew over every pair of sinks must be at most 0.6 ns.
Both limits apply to ``clk_core`` in every mode at the slow and the fast corner, and the figures
without derates are reported beside them but not judged.

Transition limits
-----------------

The constraints that every mode and the implementation read set two transition limits, which
sign-off's electrical check holds at every corner.

.. list-table::
   :header-rows: 1

   * - Pins
     - Limit (ns)
     - Reason
   * - Data
     - 1.6
     - A fifth of the core period. The Liberty allows 2.507 ns at the slow corner, where its delay
       tables end, and a net near that edge is timed by extrapolation.
   * - Clock tree (buffers, delay cells, gates, register and macro clock pins)
     - 0.25
     - Sign-off holds register clock pins to 0.15 ns at the typical corner. The kit's buffers,
       delay cells and clock gates give 1.54 (rise) to 1.64 (fall) times their typical output
       slew at the slow corner, and with the slow corner's 12% more capacitance a register clock
       pin reads 1.68 times its typical slew (0.232 against 0.138 ns at
       ``u_correlator.chain[73]`` on release 1.1), which carries 0.15 ns to 0.25 ns. The macros'
       clock pins are characterized up to 0.595 ns, so they do not bind.

The clock limit is set with ``set_max_transition -clock_path`` on every clock. The clock check
reads the slew at every pin of every tree in every mode at both corners on the final layout, and
fails where one is over.

Floorplan
---------

The block is one flat partition with its ten macros inside the core. The outline is sized from the
synthesized netlist after scan replacement: the core area is the cell and macro area over the
starting utilization of 52%, and the die has an aspect ratio of 3:2 around margins of 10.08 um
(21 sites) east and west and 11.34 um (three rows) north and south, so that the core lies on the
site and row grid. With 595,375 um2 of cells and 627,562 um2 of macros this gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
   * - die
     - 1905.60 x 1270.08
   * - core
     - 1885.44 x 1247.40, from (10.08, 11.34)
   * - channel in front of a macro's pins
     - at least 40.0
   * - halo around every macro
     - 2.5

Every macro's pins lie on one long face, which faces the logic that uses it. The macros are
placed by ``flow/floorplan.tcl`` from their sizes, in four groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - Place
   * - west column
     - REF A, REF B, CAP A, CAP B
     - turned by 90 degrees with the pins facing east, against the west edge, two above and two
       below a gap of 300.2 um that takes the modem's pins
   * - south row
     - MAG A, MAG B, ACC
     - against the south edge with the pins facing north; MAG A and MAG B abut, ACC stands at the
       east edge, and the 116.6 um gap between them takes ``clk_core`` and ``rst_core_n``
   * - profile strip
     - PROFILE A, PROFILE B
     - across the core at y = 433.24 um, the height where the cells north and south of it reach
       the same density, with the pins facing north
   * - north-east corner
     - CAL
     - against the north and east edges, pins facing south

The macros block Metal1 to Metal4, and Metal5 runs east to west, so a north-south net can cross the
profile strip only where it is open. The strip therefore leaves three crossings: 40 um between the
west column and PROFILE A, a middle channel of 44.0 um, and 40 um between PROFILE B and the east
edge. The last was added after the first full pass, in which PROFILE B stood against the east
edge and global routing overflowed over it; at placement the estimate fell from 154 overflowing
tiles to 3. The FIR and the magnitude unit straddle the middle channel, the correlator lanes are
held north-west of the strip during global placement, and the units of the later stages are
south of it.

A macro's pin edge is moved to lie 0.8 um past a boundary of the 7.2 um global-routing tiles, so
the tile that holds the pins keeps most of its capacity.

Each macro's read data is registered beside the macro. After global placement, every register
that a macro's output pin drives is put at that pin outside the halo and legalized there, so the
macro drives a short net within its 64 fF output limit. The floorplan check holds every read-data
register to at most 60 um from its pin.

Every macro input that logic drives has a buffer of its own at the macro's pin, with at most eight
pins to a buffer: ``sg13g2_buf_4`` for the enables and ``sg13g2_buf_2`` for address, data and bit
mask. The net from that buffer to the pins is kept from repair, which leaves the buffer's size
alone too. The macros' input hold times are met by delay cells that repair puts in front of that
buffer, so a delay cell never drives a macro pin, and the pin sees the buffer's slew on a short
net, within the macros' limit of 0.595 ns at the slow corner. The hold time falls as the pin's slew
rises, and with the buffer's sharp edge it is at the top of the Liberty table: up to 0.85 ns at the
slow corner and 0.34 ns at the fast one.

Pins are placed on three sides: the modem's streams (``smp_*``, ``ref_*``) in the west column's gap,
the descriptor, result and register ports with ``clk_reg`` and ``rst_reg_n`` on the east edge
clear of the macros that touch it, and the test ports in the south edge's channel east of the
column. ``clk_core`` enters from the south in the south row's gap, as near the middle channel as
that gap allows, so the tree's root lies between the two halves of the die.

The grid has Metal1 rails on every row, Metal5 straps of 1.2 um at a 37.8 um pitch between the
rails, and TopMetal1 straps of 3.0 um at a whole fraction of the tap spacing, with each net's
strap 20 um from the other's. The supply pins are TopMetal1 taps on the north and south edges at
1/10, 3/10, 1/2, 7/10 and 9/10 of the die width: VDD at 190.6, 571.7, 952.8, 1333.9 and 1715.0 um,
and VSS 20 um east of each. Each macro's supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``, upright
on Metal4) are crossed by Metal5 straps of their own net.

Spare cells
-----------

The layout carries groups of spare cells, so that a late functional change can be made in the
metal layers alone. A group holds the cells that such a change most often needs:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use
   * - inverter
     - ``sg13g2_inv_1``
     - 2
     - polarity, and a constant 1 from a tied input
   * - NAND2, NOR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 3 each
     - decodes and gating terms
   * - AOI21, OAI21
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - an added term in a sum of products
   * - MUX2
     - ``sg13g2_mux2_1``
     - 1
     - a select, or an AND with one input inverted when one data input stays tied
   * - XOR2
     - ``sg13g2_xor2_1``
     - 1
     - a conditional inversion, a compare bit
   * - buffer
     - ``sg13g2_buf_2``
     - 1
     - drive on a long ECO net
   * - delay
     - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold on a new short path
   * - scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 1
     - a new state bit
   * - tie low
     - ``sg13g2_tielo``
     - 5
     - the group's 32 inputs, at most seven to a tie cell

Every input of a spare, the flop's clock, scan and reset pins included, is tied low, and its
outputs are left unconnected. The spare flop therefore holds 0, lies off every clock tree and
adds no sink to ``clk_core``, whose skew has 16 ps of margin with OCV, and no clock power. A flop
on the tree would cost about 5 to 7 uW at 120 MHz at every load, and the partial-load ratio had
about 0.3 mW of margin on the last release. The spare flops are on no scan chain. A change that
takes one joins it to its clock and to a chain by the same metal-only edit.

The groups are placed by ``flow/spares.tcl`` after global placement, ahead of repair, tree, routing
and fill, and are held from repair and removal (``dont_touch``). Their anchors are the row points
nearest to a lattice whose diamonds of the reach (160 um) cover the die, and then the row points
still farther than the reach from any anchor, farthest first, so that the narrow row regions
between the macro strips get groups of their own. The reach is the pitch of 200 um less half a
group's length (30 um) and 10 um of legalization, so that every row point has a spare of each kind
within 200 um, measured from the pin of the nearest one. The floorplan check holds that distance
for each kind, and the number of each kind, on the placed and the final database.

The pitch follows from the wire that a connection to a spare may add at the slow corner. A route of
200 um in Manhattan distance runs about 240 um, or 43 fF with the slow corner's 12% over the
extracted 0.16 fF/um, and 49 fF with two gate loads. The weakest spare, ``sg13g2_o21ai_1``, drives
that with a rising transition of 0.77 ns and a delay of 0.65 ns at the slow corner, under half
the 1.6 ns transition limit and about 8% of the ``clk_core`` period (``sg13g2_nand2_1``: 0.46 and
0.46 ns). A spare buffer takes a longer net. The placement of trial S2 gives these figures
(runs/25_spare_cells_and_eco1.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - groups
     - 75 (46 on the lattice, 29 in the row regions between macro strips)
   * - cells
     - 1,500 (1,125 logic and flops, 375 tie cells)
   * - area
     - 17,282 um2, 2.4% of the cell area of the last release (708,726 um2)
   * - leakage
     - 0.22 uW at the typical corner (estimate, from Liberty)

The count is larger than the 1% that a block of open rows would need, because 29 of the groups
only serve the channels between the macro strips, each less than a group's reach wide.

An antenna violation on an ECO net is repaired without a new cell: the router's repair inserts
jumpers to a higher layer (``repair_antennas -jumper_only``), which changes only metal. The ECO
stops if a violation remains, and such a net is then split by a spare buffer in the patch.

Taking a spare flop joins its clock pin to a leaf net of a clock tree, so that leaf net is
rerouted, the tree gains a sink, and the clock check's skew must be measured again. Such an ECO
lists that net and sink as exceptions to its frozen clock tree, with the skew as the reason. The
flop also joins its reset net and, by the same edit, a scan chain.

Metal-only ECOs
---------------

A functional change after sign-off is made on the final database as a metal-only ECO, and the
base's RTL, flow scripts and database stay as they are. The base is the layout with spare cells,
signed off on its own, so its masks below the metal stay in use. Its RTL, model, testbench and test-input
changes are patches in ``eco/NAME/`` that make applies to a copy under ``build/rtt_engine_NAME/src``,
and the patched RTL is synthesized there for the equivalence check. The ECO script
(``eco/NAME/patch.tcl``) then takes free spares, a spare being free while every input is on its
group's tie net, and connects them by name to the nets of the base. Each gate of the patch takes the
free spare of its cell nearest to the pins that it joins. A function is taken over at the net that
its logic gate drives, ahead of any repair buffer: the gate is moved to a new net, and the patch's
last spare drives the old one, so that every load sees the new function. Gates that no longer drive
anything stay in place with their outputs left open. No cell is added, removed, resized or moved.

Only the changed nets are routed. The router otherwise moves wires of other nets, clock trunks
among them, and nothing could then repair the skew without touching the base layers. In a scratch
session read from DEF (``eco/NAME/route.py``), every other net is made special, with its wires as
special wires, so that it is only an obstruction. The changed nets are routed globally and in
detail there, with antenna jumpers. The base router has laid wires of other nets over the open
output pins of spares, and such a wire can leave a pin no access. The signal nets that the
router's markers name are then freed, their wires cut, and the session runs again with them, up
to four times. A clock net is never freed, and the ECO stops instead. The wiring of every routed
net is spliced into the patched DEF (``eco/NAME/splice.py``). The final stage, the GDS and the views then run on the result as on the
base's, and the ECO has its own sign-off configuration with the base's limits and a ``[frozen]``
table that holds the base layers, pins, outline, clock tree and top metal to the base's final
database.

ECO 1 (version 2 of the interface) was made this way, and its patches, scripts and sign-off
configuration are kept in ``eco/eco1/``, which run at ``89a098f``. The block is now laid out with
version 2 in its RTL, so ``make signoff`` builds one layout and runs the sign-off command and every
own check on it, side by side.
