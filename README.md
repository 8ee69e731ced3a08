# boxwood-rtt

`rtt_engine` is a Bluetooth LE channel-sounding round-trip time-of-arrival engine for IHP SG13G2
at 120 MHz. For each round-trip step it correlates the captured I/Q samples with the step's
sounding-sequence waveform on eight complex MAC lanes, removes the radio's per-channel response
with a 12-tap complex FIR, interpolates the profile four times and locates the first path with a
threshold scaled from the noise floor. It is one flat block with ten SRAM macros, a register port
on its own clock, full scan, three levels of clock gating and a memory BIST run from an IEEE 1149.1
TAP.

![final routed layout of release 1.2](runs/img/release12_final.png)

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
| 1.2 | `a1a4e2f` | `SIGNOFF PASS` (29 checks) and all eight own checks pass; the release goals of 49.0% and 37.2 mW are missed | +0.108 ns | +0.038 ns | 33.61 mW | 49.5% | 2.921 ns, 0.584 ns with OCV; 2.782 ns, 0.338 ns without derates |

The partial-load figures of releases 1.0 to 1.2 were measured with the 32-bit steps started every
3,200 cycles, while their full-load runs step every 3,145 cycles, so they are not at one step rate
and read low.

Release 1.0 was timed on the flow platform's copy of the standard-cell Liberty (revision 0.1.3),
and on the kit's it misses setup by about 0.16 ns (runs/21_power_closure_and_kit_liberty.rst).
Releases 1.1 and 1.2 are timed on the kit's (revision 0.1.4). Release 1.2 is built from its
commit with

    git checkout a1a4e2f
    make signoff

in a checkout whose `build/` is empty, and release 1.1 in the same way from `0343ae2`. The run
takes about four hours.

## Status

**Main: version 2 with the mends of D1 to D4** (runs 31 and 32; not a release, and not signed
off). The base carries version 2 of the interface (reserved channels 0, 1, 23 to 25, 77 and 78
illegal, `ID` 0x52545402) in its RTL, model, testbench and cases, with the 75 groups of spare
cells of runs/25_spare_cells_and_eco1.rst, and is laid out with the mends of the design review's
rows D1 to D4. ECO 1, which first made version 2 as a metal-only change, stays in `eco/eco1/`
outside the build and CI; its scripts run at `89a098f`. The power check starts the partial-load
steps at the workload run's own step interval (3,145 cycles) and fails on any other.

Run 31 (runs/31_empty_build_of_d2b6130.rst) is `make signoff SIGNOFF_ARGS=--record` of `d2b6130`
on a clean clone with an empty build folder. Its final database is run 30's byte for byte (sha256
`da86fb555cd8...`, runs/30_repair_chains.rst), so its flow figures are run 30's. Run 32
(runs/32_leaf_parts_and_setup_stage.rst) is `make signoff SIGNOFF_ARGS=--record` begun at
`86026a6` from run 31's placement and brought to `f971557` before its hold stage ran again. It
changes three things: a split leaf of the tree hangs its parts beside the leaf instead of a level
below it, which on run 30's placement had made the FIR's sum registers the latest sinks and the
whole tree 0.07 ns later; the hold stage repairs antenna violations of its own route; and a setup
stage after the hold stage sizes cells on paths that the extraction reads under 0.02 ns.

| Check | Run 31 (layout of run 30) | Run 32 |
|---|---|---|
| sign-off command (`signoff run`) | **`SIGNOFF PASS`** (29 checks, among them slack 78 of 78 with setup +0.019 ns and hold +0.044 ns, electrical 37 of 37, bench 17 of 17, gate-level bench 24 of 24, mutants 26 of 30 and control 15 of 20, DRC, LVS); `--record` renewed runs/signoff.csv | started after run 32's final stage; not ended when this was written |
| setup, slow corner, sign-off corners and modes timed one a session | +0.019 ns (func, mbist, capture), from the hold stage | +0.0345 ns (func, mbist, capture), from the setup stage; -0.0315 ns before it |
| hold, the same sessions | +0.044 ns (fast) | +0.0317 ns (fast) |
| ECO electrical round, pins over a slew or capacitance limit | 0 after each of its two rounds | 8 after its first round, 0 after its second |
| global route overflow, router violations after route | 0, 0 | 0, 0 |
| `clk_core` sinks on global routes after the tree stage | 2.571 to 2.731 ns | 2.489 to 2.664 ns |
| own checks | 7 of 8 pass (scan shift, four-state, clock, gating 96.80%, memory duty, floorplan, IR at 1.25 times full load: VDD 0.601%, VSS 0.778%); power **fails** | scan shift, four-state, clock and gating (96.80%) pass, power **fails**; memory duty, floorplan and IR running when this was written |
| partial over full load, both at 3,145 cycles a step | **50.5%** (19.028 of 37.662 mW), limit 50%; idle 7.3%, fixed stages 17.8% | **50.3%** (50.272%, 18.846 of 37.488 mW), limit 50%; idle 7.1%, fixed stages 17.6% |
| `clk_core` insertion, skew with OCV, slow corner | 2.937 ns, 0.528 ns (2.797 ns, 0.278 ns without derates) | 2.925 ns, 0.508 ns (2.785 ns, 0.265 ns without derates) |
| worst clock slew | 0.239 ns | 0.226 ns |

**The block is not signed off.** Run 31 gives `SIGNOFF PASS` on the layout of version 2 with
the mends of D1 to D4, but its power own check fails: partial load is 50.5% of full load
against the statement's 50%, and above the 50.1% that the miss was listed with before (runs 26a
and 28). Run 32 brings it to 50.3% (50.272%), still over both. Figures come from commit
`d2b6130`'s run 31 and from run 32 at `f971557`, each as its column says.

The four defects of design review D1 to D4 are mended, and their tests failed on the RTL before
the mends and pass after them.
**Release 1.2** (`a1a4e2f`, run release-1.2, runs/23_release_1_2.rst) is signed off. Its `make
signoff SIGNOFF_ARGS=--record` on a clean clone with an empty build gives `SIGNOFF PASS` at
`rtt_engine` (29 checks) and every own check passes on its final database. The clone began at
`daab1c2` and was brought to `a1a4e2f` during its detailed route. That commit changes only
`flow/eco_clock.tcl`, an input of the ECO, so every stage ran once with the release's inputs.
The `clk_core` tree meets both targets with OCV (insertion 2.921 ns against 3.0 ns, skew 0.584 ns
against 0.6 ns), no pin is over a transition limit (worst data pin 1.479 ns, worst clock pin
0.207 ns), and partial load is 49.5% of full load against the statement's 50%.

Release 1.1 misses the skew target with OCV (0.635 ns against 0.6 ns), which its clock check,
judging the tree without derates, did not see. Its layout also has seven clock pins and 139 data
pins over the transition limits that the constraints now set. Release 1.2 closes both
(runs/22_clock_ocv_and_transition_limits.rst).

Changed for release 1.2:

- The clock check (`make clock-check`) judges `clk_core`'s insertion delay and skew with OCV in
  every mode at both corners, with the pessimism of each pair's common clock path removed, and
  reports the figures without derates beside them. It also reads the slew at every pin of every
  clock tree against the constraints' clock limit, and fails where one is over.
- The constraints set a transition limit of 1.6 ns on data pins and 0.25 ns on every clock pin,
  with the reasons in doc/plan.rst.
- The tree stage sizes clock drivers on global routes to 0.21 ns, takes the builder's dummy loads
  out of `clk_core`'s tree and sizes their drivers as leaves, takes trunk buffers of early
  branches down to `sg13g2_buf_4`, and puts a buffer at the `tck` pin.
- The ECO takes the buffers of the clock trees that run alike at every load (all but the
  correlator's and capture unit's) one size down where they have room, sizes clock drivers on
  the routed tree to 0.24 ns (a repeater where the largest buffer is not enough), speeds up late
  branches and pads early ones, holding the tree to an early arrival of 2.51 ns and a late one of
  2.79 ns without derates. Its clock step runs in every round, and a round that leaves a setup or
  hold miss gets another.
- The LEF abstract's signal pins carry antenna gate and diffusion areas, read back by
  `make views-check`. The integration notes list what the sign-off command leaves out.
- The power check reports the release goals (partial load 49.0%, idle 14%, fixed stages 19%,
  full load 37.2 mW) beside the statement's limits, and `scripts/power/clock_power.tcl` gives the
  clock power by tree and cell class.

Open:

- Partial load at one step rate misses the statement's 50%: 50.5% on runs 30 and 31 (19.028 of
  37.662 mW), 50.7% on run 29 and 50.1% on runs 26a and 28, so the power check fails and the
  block is not signed off. The tree of runs 29 to 31 is balanced about 0.07 ns later than run
  26a's because a split leaf put the FIR's sum registers a level deeper (runs/32); run 32 hangs
  split leaves beside their leaf and reads 50.272% (18.846 of 37.488 mW). Its root gate's tree and
  trunk still draw 0.200 mW more at every load than run 26a's (2.017 against 1.817 mW), which was
  not traced further.
  Three attempts before it miss the target (runs/26 and runs/27); two of them are estimates on run
  26a's final database that were not routed. What is left beyond the tree lies in the RTL, for
  example fewer registers on clocks that run in every cycle, with the gated branches' insertion
  delay recovered in the tree (branch `pw4` reached 45.95% against 46.48% on synthesized
  netlists, and its tree reached 3.23 ns before routing, so it was stopped;
  runs/28_hold_stage.rst).
- Run 32's sign-off command, and its memory duty, floorplan and IR checks, had not ended when
  this was written, so run 32 has no sign-off verdict; runs/signoff.csv holds run 31's figures.
- Setup margin: +0.019 ns at the slow corner on runs 30 and 31. On run 32 the ECO's extraction
  read -0.032 ns on the FIR's multiply-accumulate path, between operand registers at the late
  end of the tree and product registers at its early end, and the new setup stage brought it to
  +0.0345 ns with one cell one size up. The stage's failure branches (a hold miss or a lower
  worst setup after its route) were not reached, so they have not been seen to fail.
- Not checked by a tool: the four-cycle settle of a calibration command rests on the reset
  tree's skew between the register side's held command and the core's synchronizer, which no
  tool checks. When the two resets overlap inside the block, `BIST_CLEARED` may be cleared as
  by both resets together (interface specification, `STATUS`).
- Sign-off's mutants check is at the edge of its bar for control mutants. Run 26a read 15 of 20
  and run 28 13 of 20: two power-enable mutants of the memory wrappers (97 and 98) are proved
  equivalent in about 11 s of CPU on an idle machine, and under load their proofs ran out of the
  limit and counted as survivors. At patience 16 run 29's sign-off proved four control mutants equivalent and read
  15 of 20. None of
  the other five survivors changes an output port under any stimulus that the interface
  allows; mutant 102 shows only when `test_mode` rises during a BIST run, which the modes table
  does not allow, so no test for it was added (runs/28_hold_stage.rst).
- The twelve bench runs take about 40 s together, the budget that sign-off sets for them
  (41.2 s in run 28's sign-off on a loaded machine), and the tests of D4 add about 0.8 s.
- A spare flop can be taken only with a reroute of a leaf clock net, listed as an exception of the
  frozen clock tree (S10). A metal-only ECO on the base would also reroute neighbours whose Metal2
  covers a spare's open output pin, as ECO 1 did on trial S2 (S7).
- The release goals for partial load (49.0%) and full load (37.2 mW) are missed on runs 30 and 31
  (50.5%, 37.662 mW); releases 1.0 to 1.2 were measured at 3,200 cycles a step. Both stand in
  `signoff/pending`. The goals for idle (14%) and the fixed stages (19%) are met (7.3%, 17.8%).
- In release 1.2 the ECO's size-down step runs again in its second round and can take a buffer
  two sizes down (P27), and its two stops are found by name with no check that they were reached
  (P31). Main fixes both after the release (`30cd08f`): on trial q1 from release 1.2's routed
  database the second round takes no buffer down, sign-off timing gives +0.105/+0.038 ns and the
  clock check 2.917/0.584 ns with OCV, and full load reads 38.069 mW and partial load 49.58%
  (runs/24_eco_first_round_sizing.rst). `make signoff` on q1's final database gives `SIGNOFF PASS`
  (30 checks) and no own check fails, but q1 is not a release: its stages up to routing are
  release 1.2's, and its step lacks the input guard and the check that each stop is in the
  design, which that commit adds.
- The ECO's clock step times its new cells and the repeater's branch without wires (P21 to P23),
  and the ECO's electrical round does not see clock slews, since OpenSTA's `report_check_types`
  there holds clock pins to the data limit.
- The setup stage repeats code of the hold stage and the ECO (its timing sessions, the nets
  routed again after legalization) rather than sharing it; `duplicates` lists six such pairs.
  Moving that code into one file changes the inputs of the ECO and hold stages of every layout
  built since, so it was left for a change that rebuilds them anyway.
- The older weaknesses P5, P6, P7, P10, P14, P18 and P19 of doc/design_review.rst. P16, P17 and
  P20 are closed by the clock check and the transition limits.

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
partial-load power and not taken (runs/17_partial_power.rst). Releases 1.0, 1.1 and 1.2 have the
frozen RTL with these three changes. From the freeze on, CI also runs coverage.

## Targets and figures

Figures come from release 1.2 (run release-1.2 at `a1a4e2f`, runs/23_release_1_2.rst): the
sign-off command's, and the own checks' on the same final database in the same `make signoff`.
Release 1.1's are beside them (run release-1.1 at `0343ae2`, its clock figures with OCV from the
clock check of `8966e4d` on its final database). A bold figure misses its target. Timing is on
the kit's standard-cell Liberty. Power and IR-drop figures are estimates on the typical corner's
Liberty and zero-delay activity.

| target | limit | release 1.2 | release 1.1 | check |
|---|---|---|---|---|
| step interval, 96-bit steps at full load | 3,200 cycles | 3,145 cycles | 3,145 cycles | bench `test=workload` |
| bench on RTL | all pass | 17 of 17 | 17 of 17 | signoff `bench` |
| gate-level bench, synthesized and final netlists | all pass | 24 of 24 | 24 of 24 | signoff `gatesim` |
| memory BIST on the final netlist | expected signatures and fail flags | pass: `final/test=mbist`, and `final/test=mbist_fault` with a stuck bit in CAP A, PROFILE A, MAGNITUDE B, ACC and CALIBRATION and a core reset in mid-run | pass | signoff `gatesim` |
| line and branch coverage | 90% | 98.8% of lines, 97.2% of branches | 98.8%, 97.2% | signoff `coverage` |
| mutants caught | 85% and 70% | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | signoff `mutants` |
| die area and aspect | 2,415,000 to 2,425,000 um2, 1.49 to 1.51 | 2,420,264 um2, 1.500 | 2,420,264 um2, 1.500 | signoff `goals` |
| global route overflow | 0 | 0 | 0 | flow |
| router violations after detailed route and ECO | 0 | 0 | 0 | signoff `routing` |
| placement, LVS, macros, grid, antenna | pass | pass | pass | signoff |
| DRC, the kit's main decks | no marker | 0 | 0 | signoff `drc` |
| DRC, the kit's extra rules (latch-up included) | no marker | 0 (xdrc-5) | 0 (xdrc-6; xdrc-4's log was lost) | xdrc-5, xdrc-6, runs/18_extra_drc.rst |
| setup at the slow corner | WNS 0 | +0.108 ns | +0.068 ns | signoff `slack` |
| hold, worst mode and corner | 0 | +0.038 ns | +0.045 ns | signoff `slack` |
| slew, capacitance and fanout limits | no pin over | 0 pins over at every corner (worst slew 1.479 of 1.6 ns, fanout 8 of 8) | 0 pins over (worst slew 2.463 of 2.507 ns) | signoff `electrical` |
| transition limits of the constraints: data, clock pins | 1.6 ns, 0.25 ns at every corner | 0 over; data 1.479 ns, clock 0.207 ns at the slow corner | 139 data pins and 7 clock pins over (not then set) | signoff `electrical`, `make clock-check` |
| clk_core insertion delay, slow corner | at most 3.0 ns with OCV | 2.921 ns (2.782 ns without derates) | 2.943 ns (2.803 ns without derates) | `make clock-check` |
| clk_core skew, slow corner | at most 0.6 ns with OCV | 0.584 ns (0.338 ns without derates) | **0.635 ns** (0.436 ns without derates) | `make clock-check` |
| idle power over full load | at most 15% | 7.2% (2.747 of 37.995 mW) | 6.9% | `make power` |
| partial power over full load | at most 50% | 49.5% (18.800 of 37.995 mW), partial steps every 3,200 cycles | 49.8% (19.516 of 39.188 mW), the same | `make power` |
| fixed per-step stages in full load | at most 20% | 17.4% | 18.0% | `make power` |
| flops behind clock gates, final netlist | at least 95% | 98.41% | 98.41% | `make gating` on `final.v` |
| SRAM enabled without an access | 0 cycles | 0 in all three workloads, final netlist | 0 | `make memduty` |
| static IR drop at full load (with macros) | -- | VDD 0.485%, VSS 0.751% (42.8 mW) | VDD 0.493%, VSS 0.806% (44.0 mW) | `make ir` |
| static IR drop at 1.25 times full load | at most 2% | VDD 0.606%, VSS 0.938% | VDD 0.617%, VSS 1.008% | `make ir` |
| static IR drop, sign-off's own workload | at most 1.6% | VDD 0.393%, VSS 0.639% | VDD 0.400%, VSS 0.681% | signoff `ir` |
| scan chains, shift simulation on the final netlist | every chain returns its pattern | 8 chains, 5,528 bits, pass | pass | `make scan-check` |
| four-state start on the final netlist | no X on control outputs | pass | pass | `make fourstate-check` |
| read-data register beside its macro | at most 60 um | at most 28.8 um (PROFILE A) | at most 24.1 um | `make floorplan-check` |
| outline 3:2 at 52% starting utilization | 3:2, 52% | 1905.60 x 1270.08 um | 1905.60 x 1270.08 um | `make floorplan-check` |

The release goals of 49.0% partial over full load and 37.2 mW of full-load standard-cell power
are missed (49.5%, 37.995 mW) and stand in `signoff/pending`, with the attempts in
runs/23_release_1_2.rst. The idle goal of 14% and the fixed-stage goal of 19% are met.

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
| `tests/cases/` | generated test inputs and expected results (the `*_v2` files and `reserved` are version 2's; the version 1 files of the sequences that moved stay beside them) |
| `flow/` | synthesis, floorplan, grid, scan, placement, clock tree, routing, ECO, final, GDS and hand-off view scripts; constraints by mode |
| `scripts/` | the project's own checks: power ratios, gated flops, memory-enable duty, clock tree, scan shift and four-state simulations, static IR drop at 1.25 times full load, the floorplan with its spare groups, the abstract's antenna data and the read-back of the hand-off views; the spare tables and `make signoff`'s driver (`signoff.sh`) |
| `eco/` | ECO 1 as the metal-only change that it was first made as: patches, scripts, make rules and sign-off configuration, outside the build and CI, which run at `89a098f` |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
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
    make hold        # delay cells for hold, timed a corner and a mode a session (FINAL_SOURCE=eco skips it)
    make setup       # cells on paths under 0.02 ns one size up, timed the same way (FINAL_SOURCE=hold skips it)
    make final       # final.odb, DEF, netlist, LEF, SPEFs from the setup stage's database
    make gds views   # final.gds and the hand-off views in build/rtt_engine/views, read back by make views-check
    make signoff     # every stage as needed, then the signoff command and the own checks side by side
    make spare-tables INTEGRATION_RUN=NAME   # doc/integration/spares.rst from the final database
    make power gating memduty clock-check scan-check fourstate-check ir   # the own checks alone
    make flow-check floorplan-check cases-check sram-model-check
    make wire-rc     # refit flow/wire_rc.tcl to the final database and its SPEF
    make integration-tables INTEGRATION_RUN=NAME   # doc/integration/ tables from the final database
    bash .ci/run     # the CI checks, which are also the test command

`build/` is a link to a folder outside the checkout; `make` creates a plain folder when it is
missing. Each stage runs again only when the content of its inputs changes. Routing pins the
router to 8 threads, the other stages to 4.
