# boxwood-rtt

`rtt_engine` is a Bluetooth LE channel-sounding round-trip time-of-arrival engine for IHP SG13G2
at 120 MHz. For each round-trip step it correlates the captured I/Q samples with the step's
sounding-sequence waveform on eight complex MAC lanes, removes the radio's per-channel response
with a 12-tap complex FIR, interpolates the profile four times and locates the first path with a
threshold scaled from the noise floor. It is one flat block with ten SRAM macros, a register port
on its own clock, full scan, three levels of clock gating and a memory BIST run from an IEEE 1149.1
TAP.

![final routed layout of release 1.1](runs/img/release11_final.png)

## Releases

A release is named by its commit, and is the `make signoff SIGNOFF_ARGS=--record` of that commit
from an empty build folder on a clean clone. Setup slack is sign-off's at the slow corner, hold
slack its worst over every mode and corner, and the power is sign-off's figure. The partial-load
ratio and the `clk_core` tree (slow corner) come from the project's own checks on the same final
database. The clock figures of releases 1.0 and 1.1 were measured without derates; with the
func constraints' 5% derates, as the targets are stated, release 1.1 reads 2.943 ns and 0.635 ns.

| Release | Commit | Verdict | Setup slack | Hold slack | Sign-off power | Partial over full load | `clk_core` insertion, skew |
|---|---|---|---|---|---|---|---|
| 1.0 | `9fd776e` | `SIGNOFF PASS` (29 checks), not signed off because partial-load power fails its own check | +0.016 ns | +0.069 ns | 34.24 mW | 50.2% (limit 50%) | 2.861 ns, 0.395 ns without derates |
| 1.1 | `0343ae2` | `SIGNOFF PASS` (29 checks) and all eight own checks passed as then measured; with OCV its skew misses 0.6 ns | +0.068 ns | +0.045 ns | 34.56 mW | 49.8% | 2.803 ns, 0.436 ns without derates; 2.943 ns, **0.635 ns** with OCV |
| 1.2 | | not released: its first candidate, at `983b96a`, fails sign-off slack, the clock skew with OCV and partial-load power | **-0.003 ns** | **-0.138 ns** | 34.03 mW | **50.1%** (limit 50%) | 2.952 ns, **0.654 ns** with OCV |

Release 1.0 was timed on the flow platform's copy of the standard-cell Liberty (revision 0.1.3),
and on the kit's it misses setup by about 0.16 ns (runs/21_power_closure_and_kit_liberty.rst).
Release 1.1 is timed on the kit's (revision 0.1.4). It is built from its commit with

    git checkout 0343ae2
    make signoff

in a checkout whose `build/` is empty. The run takes hours.

## Status

**Release 1.1** (`0343ae2`, run release-1.1, runs/21_power_closure_and_kit_liberty.rst) is the
last release whose `make signoff` passed. Its `clk_core` tree was judged without derates. Measured
with OCV, as the statement states the targets (insertion on the latest late arrival, skew between
the latest late and the earliest early arrival less the pessimism of their common clock path), its
insertion delay is 2.943 ns against 3.0 ns and its skew **0.635 ns against 0.6 ns: release 1.1
misses the skew target** (runs/22_clock_ocv_and_transition_limits.rst). Its layout also has seven
clock pins and 139 data pins over the transition limits that the constraints now set.

**Release 1.2 is not signed off.** Its first candidate, run rel-1.2a, is the `make signoff
SIGNOFF_ARGS=--record` of a clean clone of main begun at `aaf0a8a` and brought to `983b96a` before
its ECO, which was stopped twice while the ECO's clock step was corrected and ran to its end the
third time (runs/README.rst, runs/22_clock_ocv_and_transition_limits.rst). The sign-off command
gives `SIGNOFF FAIL`: 28 of its 29 checks pass (DRC on the main decks and LVS among them, sign-off
power 34.03 mW), and slack fails, by 0.003 ns in setup (MAG A's `A_MEN`) and 0.138 ns in hold
(REF A's address pins), with no pin over an electrical or transition limit (worst
data slew 1.505 of 1.6 ns, worst clock-pin slew 0.203 ns). The clock check fails on skew with
OCV, 0.654 ns, with the insertion delay at 2.952 ns. The power check fails: partial load is
50.1% of full load (19.289 of 38.481 mW), over the statement's 50% that release 1.1 met, and
neither release goal (49.0%, 37.2 mW) is met. Scan shift, four-state start, gated flops, memory
enables and the floorplan check pass on its final database.

The candidate's ECO left its misses because its clock step timed new cells and a new repeater's
branch without wires. Main now gives the ECO a second round on its own extraction whenever the
first leaves a setup or hold miss, with the clock step in every round (`6c96943`). Trial e9 ran
that ECO from the candidate's routed database: sign-off's timing group passes (setup +0.104 ns,
hold +0.033 ns, no pin over a limit) and so does the clock check (insertion 2.938 ns and skew
0.585 ns with OCV, worst clock-pin slew 0.204 ns). A `make signoff` of main, which would be the
next candidate, has not been run. Its partial-load ratio is not known: the power check on e9's
final database had not ended at this commit, and no change made so far is expected to bring the
ratio back under 50%.

Changed for release 1.2, in main:

- The clock check (`make clock-check`) judges `clk_core`'s insertion delay and skew with OCV in
  every mode at both corners, with the pessimism of each pair's common clock path removed, and
  reports the figures without derates beside them. It also reads the slew at every pin of every
  clock tree against the constraints' clock limit, and fails where one is over.
- The constraints set a transition limit of 1.6 ns on data pins and 0.25 ns on every clock pin,
  with the reasons in doc/plan.rst.
- The tree stage sizes clock drivers on global routes to 0.21 ns, takes the builder's dummy loads
  out of `clk_core`'s tree and sizes their drivers as leaves, takes trunk buffers of early
  branches down to `sg13g2_buf_4`, and puts a buffer at the `tck` pin. At the tree stage on release
  1.1's placement this cut the estimated full-load power from 38.4 to 36.9 mW.
- The ECO sizes clock drivers on the routed tree to 0.24 ns (a repeater where the largest buffer
  is not enough), speeds up late branches and pads early ones, holding the tree to an early arrival
  of 2.51 ns and a late one of 2.79 ns without derates. Its clock step runs in every round, and a
  round that leaves a setup or hold miss gets another.
- The LEF abstract's signal pins carry antenna gate and diffusion areas, read back by
  `make views-check`. The integration notes list what the sign-off command leaves out.
- The power check reports the release goals (partial load 49.0%, idle 14%, fixed stages 19%,
  full load 37.2 mW) beside the statement's limits, and `scripts/power/clock_power.tcl` gives the
  clock power by tree and cell class.

Open, besides release 1.2 itself: the partial-load ratio and full-load power goals, on which no
attempt gets near (runs/22_clock_ocv_and_transition_limits.rst, attempts t1 to t5); the ECO's
clock step times its new cells and the repeater's branch without wires (P21 to P23); the ECO's
electrical round does not see clock slews, since OpenSTA's `report_check_types` there holds clock
pins to the data limit; and the older weaknesses P5, P6, P7, P10, P14, P18 and P19 of
doc/design_review.rst. P16, P17 and P20 are closed by the clock check and the transition limits.
The kit's extra DRC rules have no result on release 1.1's layout (xdrc-4's log was lost) and were
not run on the candidate's.

**RTL freeze.** The RTL is frozen at commit `8615c93`, the RTL of the layout pass. `LANES` is 8.
The first synthesis counted 32,121 cells with the default adders and 41,442 with the adder tree
and delay mapping that the design continues from (runs/01_first_synthesis.rst); the frozen RTL
synthesizes to 38,143 cells. At 52% starting utilization the 3:2 outline is 1905.60 x 1270.08 um.
The supply taps are TopMetal1 pins on the north and south edges at 1/10, 3/10, 1/2, 7/10 and 9/10
of the die width: VDD at 190.6, 571.7, 952.8, 1333.9 and 1715.0 um, and VSS 20 um east of each.
Three RTL changes were made after the freeze, each for a reason from a report: the BIST busy
status comes from a flop (`aa54a65`, the sign-off crossings check, design review E7), assertions
were added for the rules that the surviving mutants break (the mutants report; they change no
logic), and register groups of the FIR and the magnitude unit load behind gates of their own
(`54204dc`, the power report of the partial load, runs/14_signoff_corners_eco.rst). The last one
brings the synthesized netlist to 37,336 cells, and the outline stays at the freeze's (`6348779`).
A fourth change, gates for the 37 registers on the root gate's own clock, was prototyped for
partial-load power and not taken (runs/17_partial_power.rst). Releases 1.0 and 1.1 have the
frozen RTL with these three changes. From the freeze on, CI also runs coverage.

## Targets and figures

Figures come from release 1.1 (run release-1.1, runs/README.rst): the sign-off command's at
`0343ae2`, and the own checks' on the same final database, its clock figures with OCV from the
clock check of `8966e4d` on that database. The last column is the first candidate of release 1.2
(run rel-1.2a at `983b96a`, runs/22_clock_ocv_and_transition_limits.rst): its sign-off command
(`SIGNOFF FAIL`, 28 of 29 checks pass, slack fails) and the own checks on a copy of its build. A
bold figure misses its target. Timing is on the kit's standard-cell
Liberty. Power and IR-drop figures are estimates on the typical corner's Liberty and zero-delay
activity.

| target | limit | release 1.1 | first candidate of 1.2 (rel-1.2a) | run |
|---|---|---|---|---|
| step interval, 96-bit steps at full load | 3,200 cycles | 3,145 cycles | not rerun (RTL and bench unchanged) | bench `test=workload`, release-1.1 |
| bench on RTL | all pass | 17 of 17 | -- | signoff `bench`, release-1.1 |
| gate-level bench, synthesized and final netlists | all pass | 24 of 24 | -- | signoff `gatesim`, release-1.1 |
| memory BIST on the final netlist | expected signatures and fail flags | pass: `final/test=mbist`, and `final/test=mbist_fault` with a stuck bit in CAP A, PROFILE A, MAGNITUDE B, ACC and CALIBRATION and a core reset in mid-run | -- | signoff `gatesim`, release-1.1 |
| line and branch coverage | 90% | 98.8% of lines, 97.2% of branches | -- | signoff `coverage`, release-1.1 |
| mutants caught | 85% and 70% | 26 of 30, 15 of 20 | -- | signoff `mutants`, release-1.1 |
| die area and aspect | 2,415,000 to 2,425,000 um2, 1.49 to 1.51 | 2,420,264 um2, 1.500 | -- | signoff `goals`, release-1.1 |
| global route overflow | 0 | 0 | -- | release-1.1 |
| router violations after detailed route and ECO | 0 | 0 | -- | signoff `routing`, release-1.1 |
| placement, LVS, macros, grid, antenna | pass | pass | -- | signoff, release-1.1 |
| DRC, the kit's main decks | no marker | 0 | -- | signoff `drc`, release-1.1 |
| DRC, the kit's extra rules (latch-up included) | no marker | 0 on the layouts of `1d150a3` and of release 1.0; the run on release 1.1's layout (xdrc-4) left no result | not run | xdrc-1, xdrc-3, xdrc-4 |
| setup at the slow corner | WNS 0 | +0.068 ns in func, capture and mbist, +1.919 ns in shift | **-0.003 ns** (func and mbist, MAG A's `A_MEN`) | signoff `slack`, release-1.1 |
| hold, worst mode and corner | 0 | +0.045 ns | **-0.138 ns** (REF A's `A_ADDR`, slow corner; 7 endpoints miss at the fast corner) | signoff `slack`, release-1.1 |
| slew, capacitance and fanout limits | no pin over | 0 pins over at every corner (worst slew 2.463 of 2.507 ns, capacitance 279.5 of 300 fF, fanout 8 of 8) | 0 pins over (worst data slew 1.505 of 1.6 ns) | signoff `electrical`, release-1.1 |
| transition limits of the constraints: data, clock pins | 1.6 ns, 0.25 ns at every corner | 139 data pins and 7 clock pins over (not then set) | 0 over; data 1.505 ns, clock 0.203 ns at the slow corner | signoff `electrical`, `make clock-check` |
| clk_core insertion delay, slow corner | at most 3.0 ns with OCV | 2.803 ns without derates; 2.943 ns with OCV | 2.952 ns with OCV (2.812 ns without derates) | `make clock-check`, release-1.1 |
| clk_core skew, slow corner | at most 0.6 ns with OCV | 0.436 ns without derates; **0.635 ns with OCV** | **0.654 ns** with OCV (0.437 ns without derates) | `make clock-check`, release-1.1 |
| idle power over full load | at most 15% | 6.9% (2.689 of 39.188 mW) | 7.6% | `make power`, release-1.1 |
| partial power over full load | at most 50% | 49.8% (19.516 of 39.188 mW) | **50.1%** (19.289 of 38.481 mW) | `make power`, release-1.1 |
| fixed per-step stages in full load | at most 20% | 18.0% | 18.4% | `make power`, release-1.1 |
| flops behind clock gates, final netlist | at least 95% | 98.41% | pass | `make gating` on `final.v`, release-1.1 |
| SRAM enabled without an access | 0 cycles | 0 in all three workloads, final netlist | -- | `make memduty`, release-1.1 |
| static IR drop at full load (44.0 mW with macros) | -- | VDD 0.493%, VSS 0.806% | -- | `make ir`, release-1.1 |
| static IR drop at 1.25 times full load | at most 2% | VDD 0.617%, VSS 1.008% | -- | `make ir`, release-1.1 |
| static IR drop, sign-off's own workload | at most 1.6% | VDD 0.400%, VSS 0.681% | -- | signoff `ir`, release-1.1 |
| scan chains, shift simulation on the final netlist | every chain returns its pattern | 8 chains, 5,528 bits, pass | pass | `make scan-check`, release-1.1 |
| four-state start on the final netlist | no X on control outputs | pass | pass | `make fourstate-check`, release-1.1 |
| read-data register beside its macro | at most 60 um | at most 24.1 um | pass | `make floorplan-check`, release-1.1 |
| outline 3:2 at 52% starting utilization | 3:2, 52% | 1905.60 x 1270.08 um, 57% after the ECO | -- | `make floorplan-check`, release-1.1 |

The design is flat, so there is no separate flat-timing script. The locked limits plan 62,000
cells, twice the statement's 31,000; the project compares its count with 31,000 in runs/.
The project's SRAM models (`tb/sram/`) stand in for the kit's in every bench run. `make
sram-model-check` compares them with the kit's models read from `$PDK_ROOT` under one random
stimulus of every pin, and CI runs it.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`, with tables generated from the final database in `integration/`) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated test inputs and expected results |
| `flow/` | synthesis, floorplan, grid, scan, placement, clock tree, routing, ECO, final, GDS and hand-off view scripts; constraints by mode |
| `scripts/` | the project's own checks: power ratios, gated flops, memory-enable duty, clock tree, scan shift and four-state simulations, static IR drop at 1.25 times full load, the abstract's antenna data and the read-back of the hand-off views |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` is
signed off. It also uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with pytest.

## Use

    make synth       # build/rtt_engine/synth.v
    make place       # floorplan, grid, scan, placement: build/rtt_engine/placed.odb
    make cts         # clock tree, and setup and hold repair at the slow and fast corners
    make groute      # global route, setup and hold repair on its parasitics, antenna diodes, fill
    make route       # detailed route, antenna repair, extraction
    make eco         # repair on the routed database at the sign-off corners (FINAL_SOURCE=routed skips it)
    make final       # final.odb, DEF, netlist, LEF, SPEFs from the ECO's database
    make gds views   # final.gds and the hand-off views in build/rtt_engine/views, read back by make views-check
    make signoff     # every stage as needed, the signoff command, then the project's own checks
    make power gating memduty clock-check scan-check fourstate-check ir   # the own checks alone
    make flow-check floorplan-check cases-check sram-model-check
    make wire-rc     # refit flow/wire_rc.tcl to the final database and its SPEF
    make integration-tables INTEGRATION_RUN=NAME   # doc/integration/ tables from the final database
    bash .ci/run     # the CI checks, which are also the test command

`build/` is a link to a folder outside the checkout; `make` creates a plain folder when it is
missing. Each stage runs again only when the content of its inputs changes. Routing pins the
router to 8 threads, the other stages to 4.
