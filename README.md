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

The design is **not signed off**. The RTL, the reference model, the self-checking testbench and
the flow scripts from synthesis to GDS and the hand-off views are in place. The first full pass
(runs/06_full_pass.rst) ran on a clean checkout through synthesis, floorplan, grid, scan,
placement, the clock tree and its two-corner repair, and was in global routing when this commit
was made: global routing of the repaired design keeps overflowing over PROFILE B, whose nets
could cross the profile strip only in its middle channel. The floorplan now leaves a channel at
the strip's east end, which brings the placement's congestion estimate from 154 overflowing tiles
to 3, but a routing trial on it was still in global routing's rip-up rounds after 25 minutes,
so the congestion is not settled. Detailed routing, fill, the final database, GDS, the hand-off views and the full
sign-off run in four modes have not been run yet, so routing, antenna, DRC, LVS, IR drop, power
with extracted parasitics and sign-off timing are open. Open items are listed in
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
figures from `signoff run --only lock,design,bench,coverage,mutants` on the commit of this README,
layout figures from the pass on a clean checkout of `b2759df` (RTL of `8615c93`). Power figures are estimates
(typical corner, no extraction).

| target | limit | measured | run |
|---|---|---|---|
| step interval, 96-bit steps at full load | 3,200 cycles | 3,145 cycles | bench `test=workload` |
| bench on RTL, 12 runs | all pass | all pass | signoff `--only bench` |
| line and branch coverage | 90% | lines 98.8%, branches 97.2% | signoff `--only coverage` |
| mutants caught | 26 of 30, 14 of 20 | 24 of 30, 12 of 20 (open) | signoff `--only mutants` |
| func setup at the slow corner, placed | WNS 0 | 0.000 ns | runs/06_full_pass.rst |
| func setup after the tree and its repair | WNS 0 | +0.006 ns (placement estimates) | runs/06_full_pass.rst |
| hold after the tree and its repair, worse of both corners | 0 | +0.043 ns (placement estimates) | runs/06_full_pass.rst |
| clk_core insertion delay, slow corner | at most 3.0 ns | 2.894 ns (placement estimates; open until routed) | runs/06_full_pass.rst |
| clk_core skew, slow corner | at most 0.6 ns | 0.423 ns (placement estimates) | runs/06_full_pass.rst |
| idle power over full load | at most 15% | 2.5% synthesized netlist, 15.0% with a trial tree (estimates) | runs/06_full_pass.rst |
| partial power over full load | at most 50% | 48.4% synthesized netlist, 55.7% with a trial tree (open) | runs/06_full_pass.rst |
| fixed per-step stages in full load | at most 20% | 19.3% synthesized netlist, 28.4% with a trial tree (open) | runs/06_full_pass.rst |
| flops behind clock gates | at least 95% | 98.5% (synthesized netlist) | `make gating` |
| SRAM enabled without an access | 0 cycles | 0 in all three workloads (RTL) | `make memduty` |
| scan chains, shift simulation | every chain returns its pattern | 8 chains, 5,531 bits, pass (trial-tree netlist) | `make scan-check` |
| four-state start, control outputs after reset | no X | none in 2,000 cycles (trial-tree netlist) | `make fourstate-check` |
| outline 3:2 at 52% starting utilization | 3:2, 52% | 1905.60 x 1270.08 um, 52.0% | `make floorplan-check` |
| routing, antenna, DRC, LVS, static IR drop, sign-off timing | clean | not run | -- |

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
    make route       # global route, antenna diodes, fill, detailed route, extraction
    make eco final   # repair on the routed database, then final.odb, DEF, netlist, LEF, SPEF
    make gds views   # final.gds, Liberty at the slow and fast corners, the hand-off SDC
    make signoff     # every stage as needed, the signoff command, then the project's own checks
    make power gating memduty clock-check scan-check fourstate-check   # the own checks alone
    make flow-check floorplan-check cases-check
    bash .ci/run     # the CI checks, which are also the test command

`build/` is a link to a folder outside the checkout; `make` creates a plain folder when it is
missing. Each stage runs again only when the content of its inputs changes. Routing pins the
router to 8 threads, the other stages to 4.
