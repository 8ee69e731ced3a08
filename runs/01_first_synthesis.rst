First synthesis and the choice of LANES
=======================================

The whole RTL was synthesized at ``LANES`` = 8 with ``flow/synth.tcl`` against the slow Liberty
(1.08 V, 125 C). Cells are counted per unit from the hierarchical statistics, before flattening,
without the ten macros, tie cells and pass buffers. The first run used Yosys's default adders.
Its lane multipliers and the FIR's 38-bit sums came out as ripple chains that missed 120 MHz by
several nanoseconds in unit timing, so the second run maps adders to a Kogge-Stone tree and uses
a delay-driven ABC script. The second run is the one the design continues from.

.. list-table:: Cells per unit (synth_units.txt)
   :header-rows: 1

   * - Unit
     - Estimate
     - Run 1, default adders
     - Run 2, Kogge-Stone and delay mapping
   * - correlator (8 lanes)
     - 14,000
     - 14,009
     - 17,916
   * - FIR
     - 4,500
     - 6,309
     - 7,733
   * - magnitude
     - 2,500
     - 4,033
     - 4,948
   * - search
     - 3,000
     - 1,481
     - 1,997
   * - register port, configuration, result queue
     - 1,500
     - 1,394
     - 2,165
   * - test logic (TAP, memory BIST)
     - 2,000
     - 1,315
     - 1,404
   * - control, capture, memory wrappers, resets, top gates
     - 3,500
     - 3,567
     - 5,261
   * - total
     - 31,000
     - 32,121
     - 41,442

``LANES`` decides the correlator's size and the step interval. Seven lanes take 3,908 cycles for a
96-bit step, above the specification's bound of 3,200 cycles, and ten lanes add about 4,500 cells
for a bound of 2,823 that nothing needs. Eight lanes (3,145 cycles in the bench) are the only
choice that meets the bound with the fewest cells, so ``LANES`` stays at 8. On cell count alone
seven lanes would be nearer 31,000 (about 39,300 cells in run 2's mapping), but they miss the
locked step bound.

The count is 1.33 times the statement's estimate of about 31,000 cells. The FIR and the
magnitude unit carry most of the excess: four 16x16 multipliers and two squarers need about
twice the estimated cells even with Booth recoding. The locked limits plan 62,000 cells, so the
sign-off size check (1.5 times that) is not at risk.

Not run: no per-unit timing at this stage beyond the unit estimates of the RTL designers.
