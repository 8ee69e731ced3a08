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

The design is **not signed off**. The first full pass has reached GDS and a full sign-off run in
the four modes at the slow, typical and fast corners, with failures (runs/07_routing.rst). Global
routing now converges with no overflow, detailed routing ends with no router violation, and
sign-off passes placement, macros, grid, antenna, routing, LVS, parasitics, IR drop, power,
crossings, equivalence and the constraint checks on that layout; its DRC deck had not finished
when this README was written, so DRC is not judged and the run has no verdict yet. It fails on timing (setup
-4.366 ns, hold -0.108 ns at the fast corner), on electrical slew and capacitance limits, on
clock slew at 17 of 4,513 clock pins at the typical corner, on two gate-level bench runs (a bench
fault, fixed after the run) and on mutants. The final database of the pass is the routed one,
because the ECO's incremental detailed route stalled at 32 violations and was stopped, so none of
the timing repair on extracted parasitics is in it. Open items with their figures are listed in
`signoff/pending`.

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

Figures come from the runs named, on the commits given there: the bench, coverage and mutant
figures from `signoff run --only lock,design,bench,coverage,mutants` on the RTL of this README,
and the layout figures from the routed pass of runs/07_routing.rst: its final database was made
with `make signoff FINAL_SOURCE=routed` on `d1ee3c3` from the routed database of `724fecb`, and
the sign-off run and the own checks ran on it. Power figures are estimates (typical corner).

| target | limit | measured | run |
|---|---|---|---|
| step interval, 96-bit steps at full load | 3,200 cycles | 3,145 cycles | bench `test=workload` |
| bench on RTL, 12 runs | all pass | all pass | signoff `bench`, routed pass |
| gate-level bench, synthesized and final netlists | all pass | 20 of 24 (bench fault, open) | signoff `gatesim`, routed pass |
| line and branch coverage | 90% | lines 98.8%, branches 97.2% | signoff `coverage` |
| mutants caught | 26 of 30, 14 of 20 | 24 of 30 (open), 14 of 20 | signoff `mutants`, routed pass |
| global route overflow | 0 | 0 | runs/07_routing.rst |
| router violations after detailed route | 0 | 0 | signoff `routing`, routed pass |
| antenna, LVS, IR drop, macros, grid | pass | pass | signoff, routed pass |
| func setup at the slow corner, sign-off | WNS 0 | -4.366 ns, 425 endpoints (open) | signoff `slack`, routed pass |
| hold, worst corner, sign-off | 0 | -0.108 ns at the fast corner (open) | signoff `slack`, routed pass |
| clk_core insertion delay, slow corner | at most 3.0 ns | 3.381 ns (open) | `make clock-check`, routed pass |
| clk_core skew, slow corner | at most 0.6 ns | 0.609 ns (open) | `make clock-check`, routed pass |
| idle power over full load | at most 15% | 14.3% (estimate, extracted parasitics) | `make power`, routed pass |
| partial power over full load | at most 50% | 55.3% (estimate, open) | `make power`, routed pass |
| fixed per-step stages in full load | at most 20% | 27.3% (estimate, open) | `make power`, routed pass |
| flops behind clock gates | at least 95% | 98.4% on the final netlist | `make gating`, routed pass |
| SRAM enabled without an access | 0 cycles | 0 in all three workloads, final netlist | `make memduty`, routed pass |
| scan chains, shift simulation on the final netlist | every chain returns its pattern | 8 chains, 5,530 bits, pass | `make scan-check`, routed pass |
| four-state start on the final netlist | no X on control outputs | none in 2,000 cycles | `make fourstate-check`, routed pass |
| outline 3:2 at 52% starting utilization | 3:2, 52% | 1905.60 x 1270.08 um, 52.0% (57.6% after repair) | `make floorplan-check`, routed pass |
| DRC (the kit's decks through sign-off) | clean | not judged: the deck was still running at this commit | signoff `drc`, routed pass |

The design is flat, so there is no separate flat-timing script. The locked limits plan 62,000
cells, twice the statement's 31,000; the project compares its count with 31,000 in runs/.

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
    make groute      # global route, antenna diodes, fill: build/rtt_engine/groute.odb
    make route       # detailed route, antenna repair, extraction
    make eco final   # repair on the routed database, then final.odb, DEF, netlist, LEF, SPEF
    make gds views   # final.gds, Liberty at the slow and fast corners, the hand-off SDC
    make signoff     # every stage as needed, the signoff command, then the project's own checks
    make power gating memduty clock-check scan-check fourstate-check   # the own checks alone
    make flow-check floorplan-check cases-check
    bash .ci/run     # the CI checks, which are also the test command

`build/` is a link to a folder outside the checkout; `make` creates a plain folder when it is
missing. Each stage runs again only when the content of its inputs changes. Routing pins the
router to 8 threads, the other stages to 4.
