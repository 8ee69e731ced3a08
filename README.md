# boxwood-rtt

`rtt_engine` is a Bluetooth LE channel-sounding round-trip time-of-arrival engine for IHP SG13G2
at 120 MHz. For each round-trip step it correlates the captured I/Q samples with the step's
sounding-sequence waveform on eight complex MAC lanes, removes the radio's per-channel response
with a 12-tap complex FIR, interpolates the profile four times and locates the first path with a
threshold scaled from the noise floor. It is one flat block with ten SRAM macros, a register port
on its own clock, full scan, three levels of clock gating and a memory BIST run from an IEEE 1149.1
TAP.

![placed layout](runs/img/placed.png)

## Status

The design is **not signed off**. `make signoff` on a clean clone of `0ba9a67` rebuilt every stage
to GDS and ran the sign-off command in the four modes at the slow, typical and fast corners, then
the project's own checks (runs/13_halo_floorplan_pass.rst). Its verdict is `SIGNOFF FAIL`. The
macros stand a 2.5 um halo apart, global route converges with no overflow, detailed route ends with
no router violation, and the kit's main DRC decks find no marker. Sign-off passes lock, placement,
macros, grid, LVS, parasitics, IR drop, power, routing, corners, crossings, equivalence, the bench,
coverage, the gate-level runs and the constraint checks. It is open on setup and hold slack (func
setup -0.385 ns at 7 endpoints, hold -0.104 ns at the fast corner), on electrical limits (15 slew
and 10 capacitance pins) and on mutants (25 of 30 in the all draw), and it fails on one antenna net,
on `runs/signoff.csv` having no recorded row, and on the pending rows of DRC and clock slew, under
which nothing failed any more (both rows are now removed). The own checks fail on `clk_core` skew
(0.791 ns against 0.6 ns) and on the power ratios. Open items with their figures are listed in
`signoff/pending`. The mutants check has since passed with 26 of 30 in the all draw, after the bench
of `8f4a386` began to check `res_data` through the first edges of a core reset.

The kit's extra DRC rules are left out (`[decks] extra_rules = false`), as a release leaves them
out for a block of over 10,000 cells, because the latch-up deck had not ended after close to three
hours on the previous clean rebuild (runs/11_clean_rebuild.rst). Five of its six extra decks had
ended there with no marker. The latch-up rules have not been checked on any layout of this design.

The ECO on the routed database now reaches a route with no router violation and a clean
extraction (`fa4437e`). In a partial sign-off run of its result hold passed, but setup did not
improve, 9 nets broke an antenna rule and one net had only part of its parasitics, which points to
an open, so the final database stays the routed one (`FINAL_SOURCE=eco` takes the ECO's).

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
From the freeze on, CI also runs coverage.

Figures come from the runs named, all on commit `0ba9a67` (clean-4: `make signoff` on a clean
clone, final from the routed database, and the own checks on its final netlist and SPEF) unless a
row says otherwise. Power figures are estimates (typical corner).

| target | limit | measured | run |
|---|---|---|---|
| step interval, 96-bit steps at full load | 3,200 cycles | 3,145 cycles | bench `test=workload`, clean-4 |
| bench on RTL | all pass | 17 of 17 | signoff `bench`, clean-4 |
| gate-level bench, synthesized and final netlists | all pass | 24 of 24 | signoff `gatesim`, clean-4 |
| line and branch coverage | 90% | pass | signoff `coverage`, clean-4 |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | signoff `mutants`, bench of `8f4a386` |
| global route overflow | 0 | 0 | clean-4 |
| router violations after detailed route | 0 | 0 | signoff `routing`, clean-4 |
| LVS, IR drop, macros, grid | pass | pass | signoff, clean-4 |
| antenna | no net over the ratio | 1 net, ratio 213.56 of 200 (open) | signoff `antenna`, clean-4 |
| DRC, the kit's main decks | no marker | 0 markers; extra rules not run | signoff `drc`, clean-4 |
| setup at the slow corner, sign-off | WNS 0 | func -0.385 ns (7 endpoints), capture -0.166 ns, outputs -0.253 ns (open) | signoff `slack`, clean-4 |
| hold, worst corner, sign-off | 0 | -0.104 ns at the fast corner, 39 endpoints (open) | signoff `slack`, clean-4 |
| slew and capacitance limits | no pin over | 15 slew and 10 capacitance pins (open) | signoff `electrical`, clean-4 |
| clock pins over the clock slew limit | 0 | 0 | signoff `clocks`, clean-4 |
| clk_core insertion delay, slow corner | at most 3.0 ns | 2.917 ns | `make clock-check`, clean-4 |
| clk_core skew, slow corner | at most 0.6 ns | 0.791 ns (open) | `make clock-check`, clean-4 |
| idle power over full load | at most 15% | 7.6% (estimate, extracted parasitics) | `make power`, clean-4 |
| partial power over full load | at most 50% | 51.7% (estimate, open) | `make power`, clean-4 |
| fixed per-step stages in full load | at most 20% | 21.1% (estimate, open) | `make power`, clean-4 |
| flops behind clock gates | at least 95% | 98.4% on the synthesized netlist | `make gating`, clean-4 |
| SRAM enabled without an access | 0 cycles | 0 in all three workloads, final netlist | `make memduty`, clean-4 |
| scan chains, shift simulation on the final netlist | every chain returns its pattern | 8 chains, 5,530 bits, pass | `make scan-check`, clean-4 |
| four-state start on the final netlist | no X on control outputs | none in 2,000 cycles | `make fourstate-check`, clean-4 |
| outline 3:2 at 52% starting utilization | 3:2, 52% | 1905.60 x 1270.08 um, 52.0% (57% after repair) | `make floorplan-check`, clean-4 |

The design is flat, so there is no separate flat-timing script. The locked limits plan 62,000
cells, twice the statement's 31,000; the project compares its count with 31,000 in runs/.
The project's SRAM models (`tb/sram/`) stand in for the kit's in every bench run. `make
sram-model-check` compares them with the kit's models read from `$PDK_ROOT` under one random
stimulus of every pin, and CI runs it.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated test inputs and expected results |
| `flow/` | synthesis, floorplan, grid, scan, placement, clock tree, routing, ECO, final and GDS scripts; constraints by mode |
| `scripts/` | the project's own checks: power ratios, gated flops, memory-enable duty, clock tree, scan shift and four-state simulations |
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
    make final       # final.odb, DEF, netlist, LEF, SPEF from the routed database
    make eco         # optional repair on the routed database (FINAL_SOURCE=eco takes it as final)
    make gds views   # final.gds, Liberty at the slow and fast corners, the hand-off SDC
    make signoff     # every stage as needed, the signoff command, then the project's own checks
    make power gating memduty clock-check scan-check fourstate-check   # the own checks alone
    make flow-check floorplan-check cases-check sram-model-check
    make wire-rc     # refit flow/wire_rc.tcl to the final database and its SPEF
    bash .ci/run     # the CI checks, which are also the test command

`build/` is a link to a folder outside the checkout; `make` creates a plain folder when it is
missing. Each stage runs again only when the content of its inputs changes. Routing pins the
router to 8 threads, the other stages to 4.
