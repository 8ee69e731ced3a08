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

The design is **not signed off**. The full pass has been rebuilt from a clean checkout with
`make signoff` and has a sign-off run in the four modes at the slow, typical and fast corners
(runs/11_clean_rebuild.rst), whose last extra deck had not ended at this commit, so the run has no verdict line. Global routing converges with no overflow in under three minutes,
detailed routing ends with no router violation, and sign-off passes lock, placement, macros,
grid, antenna, routing, LVS, parasitics, IR drop, power, crossings, equivalence, the bench, coverage
and the constraint checks on that layout. It fails on timing, on electrical slew and capacitance
limits, on clock slew at 10 clock pins, on DRC (Metal1 space where macros abut and n-well space
along the macro edges, both floorplan faults), on mutants, and on a stale pending row. `make signoff` on that commit stopped at the final stage, because the ECO's routing left shorts
at the cells it adds and extraction refused them, so the pass was finished with `make signoff
FINAL_SOURCE=routed` on the routed database. The final database is now the routed one unless
`FINAL_SOURCE=eco` is given. Open items with their figures are listed in `signoff/pending`.

After that run the flow changed, and the changes have been run only as far as global route
(runs/12_groute_repair.rst): the wire estimates before extraction use values fitted to the
extracted routed design (runs/10_wire_rc.rst), setup and hold repair runs at global route, and the
clock tree of `clk_core` was rebuilt with delay cells in place of the builder's balancing chains
(runs/09_tree_latency.rst). The stage now ends at an estimated -0.932 ns, where the same estimate
read -3.187 ns for the tree and repair of the clean rebuild. The floorplan faults found by DRC
are fixed in the floorplan (`2f08b12`: macros a 2.5 um halo apart), which the floorplan check
confirms, but that layout has not been routed, streamed or checked by the decks yet.

**RTL freeze.** The RTL is frozen at commit `8615c93`, the RTL of the layout pass. `LANES` is 8.
The first synthesis counted 32,121 cells with the default adders and 41,442 with the adder tree
and delay mapping that the design continues from (runs/01_first_synthesis.rst); the frozen RTL
synthesizes to 38,143 cells. At 52% starting utilization the 3:2 outline is 1905.60 x 1270.08 um.
The supply taps are TopMetal1 pins on the north and south edges at 1/10, 3/10, 1/2, 7/10 and 9/10
of the die width: VDD at 190.6, 571.7, 952.8, 1333.9 and 1715.0 um, and VSS 20 um east of each.
Two RTL changes were made after the freeze, each for a reason from a report: the BIST busy status
comes from a flop (`aa54a65`, the sign-off crossings check, design review E7), and assertions
were added for the rules that the surviving mutants break (the mutants report); the assertions
change no logic. From the freeze on, CI also runs coverage.

Figures come from the runs named. The layout, sign-off and own-check figures are those of the
clean rebuild of `ef5fb06` (runs/11_clean_rebuild.rst): `make signoff` on a clean clone, finished
with `FINAL_SOURCE=routed`, and the own checks on its final netlist and SPEF in a copy of its build
folder. The mutant figures come from `signoff run --only lock,design,bench,mutants` on the bench of
`4478625`, which adds the stuck-bit memory BIST run and the project's SRAM models; the clean rebuild
ran the bench before it. Power figures are estimates (typical corner).

| target | limit | measured | run |
|---|---|---|---|
| step interval, 96-bit steps at full load | 3,200 cycles | 3,145 cycles | bench `test=workload` |
| bench on RTL, 12 runs | all pass | all pass | signoff `bench`, clean rebuild and `4478625` |
| gate-level bench, synthesized and final netlists | all pass | all pass | signoff `gatesim`, clean rebuild |
| line and branch coverage | 90% | pass | signoff `coverage`, clean rebuild |
| mutants caught | 26 of 30, 14 of 20 | 25 of 30 (open), 15 of 20 | signoff `mutants` on `4478625` |
| global route overflow | 0 | 0 | clean rebuild |
| router violations after detailed route | 0 | 0 | signoff `routing`, clean rebuild |
| antenna, LVS, IR drop, macros, grid | pass | pass | signoff, clean rebuild |
| DRC (the kit's decks through sign-off) | no marker | 505 `M1.b` and 648 `NW.b1` markers at the macros (open); extra deck 4 had not ended after close to three hours, so the run has no verdict line | signoff `drc`, clean rebuild |
| func setup at the slow corner, sign-off | WNS 0 | -3.902 ns, 353 endpoints (open) | signoff `slack`, clean rebuild |
| hold, worst corner, sign-off | 0 | -0.134 ns at the fast corner (open) | signoff `slack`, clean rebuild |
| clk_core insertion delay, slow corner | at most 3.0 ns | 3.519 ns (open) | `make clock-check`, clean rebuild |
| clk_core skew, slow corner | at most 0.6 ns | 0.584 ns | `make clock-check`, clean rebuild |
| idle power over full load | at most 15% | 14.3% (estimate, extracted parasitics) | `make power`, clean rebuild |
| partial power over full load | at most 50% | 55.3% (estimate, open) | `make power`, clean rebuild |
| fixed per-step stages in full load | at most 20% | 27.4% (estimate, open) | `make power`, clean rebuild |
| flops behind clock gates | at least 95% | 98.4% on the synthesized netlist | `make gating`, clean rebuild |
| SRAM enabled without an access | 0 cycles | 0 in all three workloads, final netlist | `make memduty`, clean rebuild |
| scan chains, shift simulation on the final netlist | every chain returns its pattern | 8 chains, 5,530 bits, pass | `make scan-check`, clean rebuild |
| four-state start on the final netlist | no X on control outputs | none in 2,000 cycles | `make fourstate-check`, clean rebuild |
| outline 3:2 at 52% starting utilization | 3:2, 52% | 1905.60 x 1270.08 um, 52.0% (57.6% after repair) | `make floorplan-check`, clean rebuild |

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
