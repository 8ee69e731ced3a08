Placed timing and the RTL fixes it called for
=============================================

The first full placement (scratch floorplan, scan flops in, 250 ps setup uncertainty, 5% OCV,
ideal clocks, slow corner) reported a func setup WNS of -3.84 ns and TNS of -350 ns. Two paths
were fixed in the RTL.

Correlator lanes, -3.84 ns::

    u_correlator.coefficient[3]/Q            0.293
    fanout3674/X (sg13g2_buf_1)              1.141   broadcast to 8 lanes
    ... Booth recoding, fanout               3.904
    ... partial products and pair sum       11.499   u_correlator.g_lane[0].u_lane.product_q[13]/D
    required                                 7.659

One coefficient register fed the Booth recoders of all eight lanes, and the two products of each
pair sum were added in the same cycle. Each lane now registers its own copy of the coefficient and
its sample, and registers the four 8x8 products separately. The pair sums moved into the
accumulate stage as three-input adds. The step grew by one cycle (3,143 cycles, start to done).

Magnitude unit, -3.04 ns: the power plus the accumulated word, then saturation, reached
``u_magnitude.acc_wdata`` at 10.75 ns. The 33-bit sum is now registered and saturated in the next
cycle, so the accumulated write comes one cycle later.

A third group, the scan ports, showed -2.9 ns because the shift budget of 10 ns had been given in
every mode. The scan ports now take the shift budget only in the shift SDC.

.. list-table::
   :header-rows: 1

   * - Run
     - func setup WNS
     - func setup TNS
   * - before (scratch, 05:54 netlist)
     - -3.839 ns
     - -350.4 ns
   * - after (build/rtt_engine/placed.odb)
     - -0.052 ns
     - -0.052 ns

The remaining worst path is in the FIR's complex MAC
(``u_fir.u_mac.operand_sample_q[3]`` to ``u_fir.u_mac.product_iq[31]``), before the width change
of run 05. Hold at this stage is -0.72 ns at the calibration macro's data inputs, as expected
before hold repair (the macros ask for up to 0.96 ns of hold).
