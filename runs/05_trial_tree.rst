Trial clock tree
================

``make cts`` built a tree for clk_core on the placed database (buffers sg13g2_buf_2 to buf_16,
clusters of 8 for the fanout limit, root buffer buf_16) and measured the latency of every
register clock pin and every macro clock pin at the slow corner.

.. list-table::
   :header-rows: 1

   * - Tree
     - Sinks
     - Insertion delay
     - Skew
     - Macro clock pins
   * - cts-1 (16-bit FIR, before the bank gates)
     - 4,215
     - 2.918 to 3.364 ns
     - 0.446 ns
     - 3.043 to 3.279 ns
   * - cts-2 (commit 98eb7cf)
     - 4,098
     - 2.597 to 3.015 ns
     - 0.418 ns
     - 2.747 to 2.912 ns

Review item R11 foresaw about 2.7 ns against the cap of 3.0 ns. The trial tree reaches the farthest
sink, ``u_core_config.cal_mem_addr[3]``, at 3.015 ns, 15 ps over the cap, so clock_insertion stays
pending. Skew is within its 0.6 ns cap. The setup WNS after the tree is -2.52 ns before any
post-tree repair; the flow does not yet re-source the SDC and repair timing after the tree,
which is the next step.
