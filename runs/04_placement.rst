Placement at 12-bit FIR samples
===============================

``make place`` on the RTL of commit 98eb7cf (12-bit FIR samples, bank gates) gave the database
``build/rtt_engine/placed.odb``. The floorplan follows the architecture: the four 512x16 macros
stand rotated (R90) in a column on the west edge with their pins east, the calibration macro sits
in the north-east corner (R0, pins south), the profile pair forms the middle strip (MX, pins
north) with an 83.8 um channel between the two, and MAG A and MAG B abut in the south row beside
the accumulated macro (MX, pins north).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 1905.60 x 1270.08 um, aspect 1.500
   * - starting utilization (cells and macros over the core)
     - 52.0%
   * - synthesized cells
     - 38,188 (estimate 31,000)
   * - func setup WNS / TNS, slow corner, ideal clocks
     - -0.035 / -0.039 ns
   * - scan chains
     - seven of 599 flops on clk_core, one of 233 on clk_reg

The floorplan check (``make floorplan-check``) passed 48 items on the floorplan and 73 on the
placed database, and ``make flow-check`` found every endpoint constrained, every constraint
matched, the macros legal and every supply pin connected in all four modes.

The global-route congestion estimate began at 964 overflows, because cells drifted to the wrong
side of the profile strip and the broadcast operands were buffered with small cells. A placement
region that keeps the correlator lanes in the north-west during global placement, pin edges of the
macros aligned to the routing tiles, and a setup repair pass brought it to 61, and the nets that
cross the strip fell from 774 to 174. What remains lies over the strip's row, worst just north of
the middle channel (``placed_congestion.rpt``). Detailed routing was not started.

Two own checks were seen to fail on bad inputs: the floorplan check on a copy with
``u_cap_a`` rotated to R0 (orientation, fixed status and 1,391 cells in the halo), and
``make flow-check`` on an SDC naming a missing port (``[WARNING STA-0366] port 'no_such_port'
not found``).

Note: the last placement was built by two ``make`` runs started side by side after a Makefile
change; both rebuilt the same stages into one folder. The figures above come from the surviving
database, and ``make`` has not been rerun on it.
