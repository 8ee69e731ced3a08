Clock-tree buffers and power
============================

Power on the trial-tree netlist fails both ratios (partial load 55.7%, fixed stages 28.4% of full
load), and the clock tree is a fixed cost at every load. The tree of the pass is built from
``sg13g2_buf_2`` to ``sg13g2_buf_16`` with a ``sg13g2_buf_16`` root. The builder uses the largest
size for nearly every buffer: of the tree database of the east-crossing trial, 254 balancing
buffers on the root net (``delaybuf_*``) and every leaf buffer (``clkbuf_leaf_*``, eight sinks
each) are ``sg13g2_buf_16``.

Five trees were built from the same placed database (``make place`` on ``fa4c37c``) with
``flow/cts.tcl`` and nothing else changed, and compared at the slow corner with placement
parasitics. The clock power is OpenSTA's clock group with its default activity, so it ranks the
trees and is an estimate, not the workload figure. Latency is ``report_clock_latency`` over all
``clk_core`` sinks before the repair session, without derates.

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Root
     - Clock power (mW)
     - Latency (ns)
     - Skew (ns)
   * - A (the pass)
     - buf_2 to buf_16
     - buf_16
     - 17.2
     - 2.375 to 3.150
     - 0.775
   * - B
     - buf_2 to buf_8
     - buf_16
     - 13.7
     - 2.400 to 3.272
     - 0.872
   * - C
     - buf_2 to buf_8
     - buf_8
     - 9.9
     - 2.200 to 3.100
     - 0.900
   * - D
     - C, leaf clusters driven by buf_4
     - buf_8
     - 8.9
     - 2.242 to 3.299
     - 1.057
   * - E
     - D without dummy loads
     - buf_8
     - 8.4
     - 2.240 to 3.199
     - 0.959

Smaller buffers take up to half of the clock power off, but every smaller tree is less balanced.
The latest sinks are the free-running synchronizers of the configuration copy
(``u_core_config.u_reg_alive_sync``), and the earliest are the BIST signature and magnitude
registers. After the repair session tree A measured 2.484 to 2.991 ns (skew 0.506 ns), so the
skew of C after repair would be about 0.63 ns against the cap of 0.6 ns. None of B to E was taken
into the routed pass. The balancing buffers are the larger part of the fixed cost, so the next
step is to replace each chain of ``delaybuf`` buffers on a gate's input by delay cells of the same
delay, which keeps the balance, rather than to shrink the tree as a whole.
