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

The design is **not signed off**. The latest full run, clean-7, is `make signoff
SIGNOFF_ARGS=--record` of `1d150a3` on a clean clone, with the stages up to the detailed route taken
from the clean clone of `52ab131` (clean-6), whose inputs to those stages are the same. It ran the
ECO on the routed database, which is now the final database, the sign-off command in the four modes
at the slow, typical and fast corners, and the project's own checks
(runs/14_signoff_corners_eco.rst). Its verdict is `SIGNOFF OPEN`: 28 checks pass, and the one open
check, the electrical limits, is on the pending list. Lock, placement, routing, antenna, DRC (the
kit's main decks), LVS, parasitics, IR drop, grid, macros, setup and hold in every mode and corner,
clocks, constraints, crossings, equivalence, power, the bench, the gate-level runs, coverage,
mutants and the RTL checks pass, and `runs/signoff.csv` holds the run's recorded figures. `SIGNOFF
OPEN` is not `SIGNOFF PASS`.

Since the previous pass the flow repairs against the corners that sign-off times, whose extracted
capacitance is 1.12 times nominal at the slow corner and 0.88 times at the fast one. The ECO at
those corners meets setup and hold in every mode and corner (setup +0.019 ns, hold +0.065 ns), its
diode rounds leave no antenna net, and it now finds and reroutes pins that the router leaves open.
The bench catches 26 of 30 mutants in the all draw. Register-group clock gates in the FIR and the
magnitude unit bring the fixed per-step stages to 18.7% of full load, within 20%, and partial load
to 50.1%, a tenth of a point over its 50% limit. The clock tree balanced on global routes brings
`clk_core` skew to 0.393 ns, within 0.6 ns, but its insertion delay of 3.068 ns misses the 3.0 ns
cap. Electrical limits stay open at the REF macros' data pins and a few long nets. Open items with
their figures are listed in `signoff/pending`.

The kit's extra DRC rules are left out (`[decks] extra_rules = false`), as a release leaves them
out for a block of over 10,000 cells, because the latch-up deck had not ended after close to three
hours on the previous clean rebuild (runs/11_clean_rebuild.rst). Five of its six extra decks had
ended there with no marker. The latch-up rules have not been checked on any layout of this design.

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

Figures come from the runs named (runs/README.rst): clean-7 is the `make signoff` of `1d150a3`
above, and clean-6 the one of `52ab131`, whose netlist is the same and whose ECO layout had
overlapping cells. Power figures are estimates (typical corner).

| target | limit | measured | run |
|---|---|---|---|
| step interval, 96-bit steps at full load | 3,200 cycles | 3,145 cycles | bench `test=workload`, clean-7 |
| bench on RTL | all pass | 17 of 17 | signoff `bench`, clean-7 |
| gate-level bench, synthesized and final netlists | all pass | 24 of 24 | signoff `gatesim`, clean-7 |
| line and branch coverage | 90% | 98.8% of lines, 97.2% of branches | signoff `coverage`, clean-7 |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | signoff `mutants`, clean-7 |
| global route overflow | 0 | 0 | clean-6 (stages up to route shared with clean-7) |
| router violations after detailed route and ECO | 0 | 0 | clean-7 |
| placement, LVS, IR drop, macros, grid | pass | pass | signoff, clean-7 |
| antenna | no net over the ratio | 0 nets | signoff `antenna`, clean-7 |
| DRC, the kit's main decks | no marker | 0 markers; extra rules not run | signoff `drc`, clean-7 |
| setup at the slow corner, sign-off | WNS 0 | +0.019 ns in every mode | signoff `slack`, clean-7 |
| hold, worst corner, sign-off | 0 | +0.065 ns | signoff `slack`, clean-7 |
| slew and capacitance limits | no pin over | 10 slew and 9 capacitance pins at the slow corner (open) | signoff `electrical`, clean-7 |
| clock pins over the clock slew limit | 0 | 0 | signoff `clocks`, clean-7 |
| clk_core insertion delay, slow corner | at most 3.0 ns | 3.068 ns (open) | `make clock-check`, clean-7 |
| clk_core skew, slow corner | at most 0.6 ns | 0.393 ns | `make clock-check`, clean-7 |
| idle power over full load | at most 15% | 7.7% (estimate, extracted parasitics) | `make power`, clean-7 |
| partial power over full load | at most 50% | 50.1% (estimate, open) | `make power`, clean-7 |
| fixed per-step stages in full load | at most 20% | 18.7% (estimate) | `make power`, clean-7 |
| flops behind clock gates | at least 95% | 98.41% on the synthesized netlist | `make gating`, clean-7 |
| SRAM enabled without an access | 0 cycles | 0 in all three workloads, final netlist | `make memduty`, clean-6 |
| scan chains, shift simulation on the final netlist | every chain returns its pattern | 8 chains, pass | `make scan-check`, clean-7 |
| four-state start on the final netlist | no X on control outputs | none in 2,000 cycles | `make fourstate-check`, clean-7 |
| outline 3:2 at 52% starting utilization | 3:2, 52% | 1905.60 x 1270.08 um, the RTL freeze's outline, 51.8% with the netlist of `54204dc` (58% after the ECO) | `make floorplan-check`, clean-6 |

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
    make eco         # repair on the routed database at the sign-off corners (FINAL_SOURCE=routed skips it)
    make final       # final.odb, DEF, netlist, LEF, SPEFs from the ECO's database
    make gds views   # final.gds, Liberty at the slow and fast corners, the hand-off SDC
    make signoff     # every stage as needed, the signoff command, then the project's own checks
    make power gating memduty clock-check scan-check fourstate-check   # the own checks alone
    make flow-check floorplan-check cases-check sram-model-check
    make wire-rc     # refit flow/wire_rc.tcl to the final database and its SPEF
    bash .ci/run     # the CI checks, which are also the test command

`build/` is a link to a folder outside the checkout; `make` creates a plain folder when it is
missing. Each stage runs again only when the content of its inputs changes. Routing pins the
router to 8 threads, the other stages to 4.
