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

The design is **not signed off**. The RTL, the reference model and the self-checking testbench
are complete, and the flow runs through placement with a trial clock tree. Hold repair, routing,
GDS, the hand-off views and the full sign-off run have not been done yet. The RTL is not frozen.
Figures come from commit `98eb7cf` and the runs named; power figures are estimates on the
synthesized netlist (typical corner, no layout).

| target | limit | measured | run |
|---|---|---|---|
| step interval, 96-bit steps at full load | 3,200 cycles | 3,145 cycles | bench `test=workload` (signoff bench) |
| bench on RTL, 12 runs | all pass | all pass, 10 s of simulation | signoff `--only lock,design,bench` |
| mutants caught | 26 of 30, 14 of 20 | 24 of 30 (open), control draw 14 of 20 passes | signoff `--only mutants` |
| func setup at the slow corner, placed | WNS 0 (issue: -0.42 at placement) | -0.035 ns | runs/04_placement.rst |
| clk_core insertion delay | at most 3.0 ns | 3.015 ns on the trial tree (open) | runs/05_trial_tree.rst |
| clk_core skew | at most 0.6 ns | 0.418 ns on the trial tree | runs/05_trial_tree.rst |
| idle power over full load | at most 15% | 2.3% (estimate, 16-bit FIR netlist) | runs/03_power_first_netlist.rst |
| partial power over full load | at most 50% | 52.3% (open, before the 12-bit change) | runs/03_power_first_netlist.rst |
| flops behind clock gates | at least 95% | 98.5% (synthesized netlist) | `make gating` |
| SRAM enabled without an access | 0 cycles | 0 in all three workloads | `make memduty` |
| outline 3:2 at 52% starting utilization | 3:2, 52% | 1905.60 x 1270.08 um, 52.0% | `make floorplan-check` |
| static IR drop | at most 1.6% | not run | -- |
| hold, fast corner, DRC, LVS | clean | not run | -- |

The design is flat, so there is no separate flat-timing script. Open items are listed in
`signoff/pending`. `LANES` is 8 (runs/01_first_synthesis.rst), and the first synthesis counted
41,442 cells; the current netlist has 38,188. The locked limits plan 62,000 cells, twice the
statement's 31,000; the project compares its count with 31,000 in runs/.

The outline is 1905.60 x 1270.08 um at this netlist. The supply taps are TopMetal1 pins at 1/10,
3/10, 1/2, 7/10 and 9/10 of the die width on the north and south edges (VDD at 190.6, 571.7, 952.8, 1333.9, 1715.0 um, VSS 20 um east of each).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated test inputs and expected results |
| `flow/` | synthesis, floorplan, grid, scan, placement and clock-tree scripts, constraints by mode |
| `scripts/` | the project's own measurements (power ratios, gated flops, memory-enable duty) |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` is
signed off. It also uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with pytest.

## Use

    make synth       # build/rtt_engine/synth.v
    make place       # floorplan, grid, scan, placement: build/rtt_engine/placed.odb
    make cts         # trial clock tree
    make power gating memduty   # the project's own power, gating and memory-enable figures
    make flow-check floorplan-check cases-check
    bash .ci/run     # the CI checks, which are also the test command

`build/` is a link to a folder outside the checkout; `make` creates a plain folder when it is
missing.
