Power on the first synthesized netlist
======================================

``make power`` (scripts/measure.mk) simulated the synthesized netlist of 05:47 (41,442 cells,
16-bit FIR samples) on the bench's workload, partial and idle runs, wrote SAIF over each run's
steady window and read it in OpenSTA at the typical corner with the func constraints. All figures
are estimates: no layout, no parasitics, no clock tree and no glitches. Every pin had activity.

.. list-table::
   :header-rows: 1

   * - Run
     - Window (core cycles)
     - Standard cells (mW)
     - Macros (mW)
   * - workload (96-bit steps, full load)
     - 12,572
     - 28.02
     - 3.84
   * - partial (32-bit steps at the full-load interval)
     - 12,800
     - 16.50
     - 1.77
   * - idle (enabled, no step)
     - 10,000
     - 3.07
     - 0.00

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Limit
   * - idle over full load
     - 11.0%
     - 15%
   * - partial over full load
     - 58.9%
     - 50%
   * - fixed per-step stages over full load
     - 33.2%
     - 20%
   * - flops behind clock gates (``make gating``)
     - 93.8%
     - 95%

The correlator took 58.8% of full load and the FIR 16.2%, the magnitude unit 7.6% and the control
7.2%. At idle the control alone took 62%, because its 313 flops sat on the root clock. The
magnitude unit's gate ran for 76% of the cycles, as long as the FIR's, though it handles only 256
points a step. The TAP's 203 flops on ``tck`` were the ungated ones.

Since the fixed stages exceeded the 20% of review item R2, the FIR and magnitude widths changed:
the profile is normalized to 12-bit samples (16-bit coefficients stay), y and z saturate to 12
bits, and the power keeps its 32-bit scale by a shift of 8. The FIR fell from 7,686 to 6,390
cells and the magnitude unit from 4,941 to 3,675. The magnitude unit's clock now runs only while
points are in its pipeline (9,784 instead of 19,160 cycles over the 8-step workload), the control
keeps its step parameters behind bank gates, and the TAP's data register has its own gate.

Memory enables (``make memduty``) showed no cycle with an enable and no access in any run, with
duties of 57% on the capture banks, 37% on the profile banks and 23% on the calibration macro at
full load.
