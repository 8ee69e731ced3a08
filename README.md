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
database.

| Release | Commit | Verdict | Setup slack | Hold slack | Sign-off power | Partial over full load | `clk_core` insertion, skew |
|---|---|---|---|---|---|---|---|
| 1.0 | `9fd776e` | `SIGNOFF PASS` (29 checks), not signed off because partial-load power fails its own check | +0.016 ns | +0.069 ns | 34.24 mW | 50.2% (limit 50%) | 2.861 ns, 0.395 ns |
| 1.1 | `0343ae2` | `SIGNOFF PASS` (29 checks) and all eight own checks pass, signed off | +0.068 ns | +0.045 ns | 34.56 mW | 49.8% | 2.803 ns, 0.436 ns |
| 1.2 | | in progress | | | | | |

Release 1.0 was timed on the flow platform's copy of the standard-cell Liberty (revision 0.1.3),
and on the kit's it misses setup by about 0.16 ns (runs/21_power_closure_and_kit_liberty.rst).
Release 1.1 is timed on the kit's (revision 0.1.4). It is built from its commit with

    git checkout 0343ae2
    make signoff

in a checkout whose `build/` is empty. The run takes hours.

## Status

**Release 1.1** is run release-1.1, the `make signoff SIGNOFF_ARGS=--record` of commit `0343ae2`
from an empty build folder on a clean clone (runs/README.rst,
runs/21_power_closure_and_kit_liberty.rst). The run began at `d63329c`; while its detailed route
ran, the clone was brought to `0343ae2`, which changes only a comment in `flow/eco.tcl`, so every
stage ran once and the ECO and all after it ran with `0343ae2`'s scripts. The design is
**signed off** at every target: the sign-off command gives **`SIGNOFF PASS`** at `rtt_engine`, with
all 29 of its checks passing (lock, design, bench, coverage, mutants, gate-level runs, size,
equivalence, RTL, structure, crossings, placement, macros, grid, routing, antenna, power, IR drop,
DRC with the kit's main decks, LVS, corners, parasitics, setup and hold in every mode and corner,
clocks, electrical limits, constraints, exceptions, SDC and goals), and the project's eight own
checks pass on its final database (scan shift, four-state start, `clk_core` insertion and skew,
power ratios, gated-flop share, memory-enable duty, floorplan, IR drop at 1.25 times full load).
The own checks were run on a copy of the run's build, with the commands of `make signoff` and the
same final database, while the sign-off command ran; `make signoff`'s own run of them, which
ended later, gave the same results (`make signoff: 0 failed`). `runs/signoff.csv` holds the run's
recorded figures.

Changed from release 1.0:

- Partial-load power is 49.8% of full load (19.516 of 39.188 mW), against 50%: the trunk
  buffers of the clock trees that run in every cycle go back to `sg13g2_buf_16` only over 200 ps
  of load slew, and the `clk_reg` and `tck` trees are sized as `clk_core`'s. This was the fourth
  attempt, trial t7 of release 1.0's record; the earlier three gave 50.1%, 50.3% and 50.2%
  (runs/17_partial_power.rst, runs/20_clock_eco_and_gate_delay.rst). The margin is 0.2 of a point,
  less than the one point asked of the power targets, so a later route can still flip it.
- Sign-off now times the standard cells with the kit's Liberty (revision 0.1.4 in `$PDK_ROOT`),
  which the flow and the hand-off views read. Without corners in its configuration it had read the
  flow platform's copy (revision 0.1.3), whose pins carry no capacitance range; that was the
  difference between sign-off and the views' read-back that release 1.0 left untraced. Release
  1.0 passed setup by 0.016 ns on the platform's copy; its views' read-back, on the kit's Liberty,
  read -0.156 ns. Release 1.1 reads +0.068 ns in both (design review P15).
- The ECO runs its setup repair again while a pass gains, 0.12 ns over zero. One pass had left
  trial t7's worst path (ACC's `B_MEN`, through the six-buffer fanout tree of the search's bank
  flag) at -0.164 ns.

Closed before: the `clk_core` insertion delay and skew (runs/20_clock_eco_and_gate_delay.rst), the
electrical limits (runs/15_electrical_limits.rst), the hand-off views with their read-back check
(`make views`), the integration notes (doc/integration.rst) and the IR-drop check at 1.25 times
full load (`make ir`). The kit's extra DRC rules ran with no marker on the layout of `1d150a3` and,
on release 1.0's (xdrc-3; runs/18_extra_drc.rst); their run on release 1.1's layout (xdrc-4) was started
after its sign-off and had not ended at this commit.

Open weaknesses, each a row of doc/design_review.rst: the ECO times the clock nets that its clock
step merges on their parasitics from before the merge (P10), nets kept from repair would not be
repaired over a limit (P5), 33 long scan hops touch moved read-data registers (P6), `scan_en` to
the root gate's test enable is timed by no sign-off mode (P7), and the ECO's fanout guard is
latent (P14). A review of the release's change added five: the trunk sizes' slew bounds hold
only on placement estimates, and eleven always-running `clk_core` loads read over 200 ps routed
(P16), gate and macro clock pins are outside sign-off's clock-slew check (P17), the `tck` tree's
skew rose to 0.465 ns (P18), the repeated setup repair can end below zero with only a warning
(P19), and the worst data-pin slew is 98% of its limit (P20). The partial-load ratio has 0.2 of a
point of margin, and its figures are estimates. Changes after the release commit are comments,
documents and the ECO's warning; they are not in the release's figures.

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
`0343ae2`, and the own checks' on the same final database. Timing is on the kit's standard-cell
Liberty. Power and IR-drop figures are estimates on the typical corner's Liberty and zero-delay
activity.

| target | limit | measured | run |
|---|---|---|---|
| step interval, 96-bit steps at full load | 3,200 cycles | 3,145 cycles | bench `test=workload`, release-1.1 |
| bench on RTL | all pass | 17 of 17 | signoff `bench`, release-1.1 |
| gate-level bench, synthesized and final netlists | all pass | 24 of 24 | signoff `gatesim`, release-1.1 |
| memory BIST on the final netlist | expected signatures and fail flags | pass: `final/test=mbist`, and `final/test=mbist_fault` with a stuck bit in CAP A, PROFILE A, MAGNITUDE B, ACC and CALIBRATION and a core reset in mid-run | signoff `gatesim`, release-1.1 |
| line and branch coverage | 90% | 98.8% of lines, 97.2% of branches | signoff `coverage`, release-1.1 |
| mutants caught | 85% and 70% | 26 of 30, 15 of 20 | signoff `mutants`, release-1.1 |
| die area and aspect | 2,415,000 to 2,425,000 um2, 1.49 to 1.51 | 2,420,264 um2, 1.500 | signoff `goals`, release-1.1 |
| global route overflow | 0 | 0 | release-1.1 |
| router violations after detailed route and ECO | 0 | 0 | signoff `routing`, release-1.1 |
| placement, LVS, macros, grid, antenna | pass | pass | signoff, release-1.1 |
| DRC, the kit's main decks | no marker | 0 | signoff `drc`, release-1.1 |
| DRC, the kit's extra rules (latch-up included) | no marker | 0 on the layouts of `1d150a3` and of release 1.0; the run on release 1.1's layout had not ended | xdrc-1, xdrc-3, xdrc-4 |
| setup at the slow corner | WNS 0 | +0.068 ns in func, capture and mbist, +1.919 ns in shift | signoff `slack`, release-1.1 |
| hold, worst mode and corner | 0 | +0.045 ns | signoff `slack`, release-1.1 |
| slew, capacitance and fanout limits | no pin over | 0 pins over at every corner (worst slew 2.463 of 2.507 ns, capacitance 279.5 of 300 fF, fanout 8 of 8) | signoff `electrical`, release-1.1 |
| clk_core insertion delay, slow corner | at most 3.0 ns | 2.803 ns | `make clock-check`, release-1.1 |
| clk_core skew, slow corner | at most 0.6 ns | 0.436 ns | `make clock-check`, release-1.1 |
| idle power over full load | at most 15% | 6.9% (2.689 of 39.188 mW) | `make power`, release-1.1 |
| partial power over full load | at most 50% | 49.8% (19.516 of 39.188 mW) | `make power`, release-1.1 |
| fixed per-step stages in full load | at most 20% | 18.0% | `make power`, release-1.1 |
| flops behind clock gates, final netlist | at least 95% | 98.41% | `make gating` on `final.v`, release-1.1 |
| SRAM enabled without an access | 0 cycles | 0 in all three workloads, final netlist | `make memduty`, release-1.1 |
| static IR drop at full load (44.0 mW with macros) | -- | VDD 0.493%, VSS 0.806% | `make ir`, release-1.1 |
| static IR drop at 1.25 times full load | at most 2% | VDD 0.617%, VSS 1.008% | `make ir`, release-1.1 |
| static IR drop, sign-off's own workload | at most 1.6% | VDD 0.400%, VSS 0.681% | signoff `ir`, release-1.1 |
| scan chains, shift simulation on the final netlist | every chain returns its pattern | 8 chains, 5,528 bits, pass | `make scan-check`, release-1.1 |
| four-state start on the final netlist | no X on control outputs | pass | `make fourstate-check`, release-1.1 |
| read-data register beside its macro | at most 60 um | at most 24.1 um | `make floorplan-check`, release-1.1 |
| outline 3:2 at 52% starting utilization | 3:2, 52% | 1905.60 x 1270.08 um, 57% after the ECO | `make floorplan-check`, release-1.1 |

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
