# motmot-dsrx

motmot-dsrx is the downstream receive path of a 10G-EPON ONU, built flat as the block `dsrx` in IHP SG13G2 at 137.5 MHz.
It takes the raw 10.3125 Gb/s line from the SerDes gearbox, finds the 66-bit blocks and the RS(255,223) codewords, corrects each codeword (up to 16 octet errors), descrambles and decodes the blocks, and hands two XGMII-style lanes to the MAC with the frame's LLID, an accept flag, FEC status and the local MPCP time.
Every block leaves 106 cycles after it arrives, corrected or not.
Configuration arrives in band, in frames addressed to the management LLID.
Revision B (`dsrx_b`) is a hold and transition ECO on the routed database of revision A.

![dsrx, final database](runs/layout_final.png)

The picture shows the final database of `run12`. The nine codeword buffer SRAMs lie in the south, with the canyon of the outer row's capture and correction flops between their two rows, and the two bitmap SRAMs lie on the north edge. Standard cells are shown with their repair, tie and antenna cells, and pins are in red.

## Status

Release 1.2 of both revisions is signed off.
It keeps the function of 1.0 and the clock tree of 1.1, and adds one clock gate on the management unit's configuration registers, which hold their value between register writes. The workload power falls from 119.4 to 117.4 mW.
It also puts the routed ECO thresholds that the plan derives into the scripts.
The release run `run12` ran `make signoff` and then `make release` in a clean clone, and `make release` gave SIGNOFF PASS with the release bars (`--release`) for `dsrx` (30 passed) and `dsrx_b` (31 passed), with nothing open.
It began from an empty build folder and was started once more from the third routed ECO round, whose script had changed (runs, record of `run12`). Release 1.2 is commit `ccf332b`, at which the sign-off runs and checks ran. Commit `8c04f64` records the verdicts.

| release | release run | figures from | verdicts recorded in |
|---|---|---|---|
| 1.0 | `run9` | `83cf005` | `7c008c8` |
| 1.1 | `run11` | `168015d` | `33f87aa` |
| 1.2 | `run12` | `ccf332b` | `8c04f64` |

Each release builds again from its commit: for 1.0, run `git checkout 83cf005`, then `make signoff` and `make release`, and for 1.1 and 1.2 the same from `168015d` and `ccf332b`.

Commit `30596d6` closes what the clock tree review had left open in findings C1 to C3: the tree stage now times the typical corner, stops the SRAM lead on the derated hold slack at the SRAM inputs, and copies a clock gate whose group does not fit two levels. It also mends the routed ECO's `EST-0104` stop in every round. Its run `run13`, `make signoff` and `make release` in a clean clone from an empty build folder, rebuilt every database of release 1.2 byte for byte (the GDS files but for their dates), rewrote `runs/signoff.csv` unchanged, and gave SIGNOFF PASS with the release bars at both levels, so the figures of 1.2 below hold for that commit too (runs, record of `run13`).

## What is open

- The new tree's groups still arrive over a spread of 0.80 ns at the slow corner, and the port registers lie within 0.331 ns (A) and 0.298 ns (B) of the mean clock arrival against the 0.5 ns bar in `func`, where 1.0 had 0.313 ns.
- The tree stage times the typical corner on placement estimates, and one gate clock pin of `run12` read 1.96 times its estimate after routing, so only the sign-off judges the routed clock slew (runs, Known weaknesses).
- The sign-off's DRC ran the kit's main rule set only, as a release does for a block of over 10,000 cells. The extra rule sets and the density rules were not run, and metal fill and density are left to the chip.
- 43 of the RTL comparison's 31,095 compare points rest on random cycles rather than a proof.
- No scan test patterns were generated, so the fault coverage is not known. The scan shift is simulated through every chain.
- The macros' BIST is tied off and cannot be run by the chip.
- Two mutants survive the sign-off's mutant check, and formal checks of our own prove both equivalent to the original.
- Nothing was made in silicon, and no figure here is measured on silicon.

The remaining weaknesses of the design and the flow are listed with the runs (Runs, Known weaknesses).

## Targets of revision A

Measured by each release run's whole sign-off run, unless the row names another source.

| target | specification | 1.0 (`run9`) | 1.1 (`run11`) | 1.2 (`run12`) |
|---|---|---|---| --- |
| core clock | 137.5 MHz, slow corner, 5% OCV, 220 ps setup uncertainty | +0.105 ns setup slack | +0.107 ns | +0.176 ns |
| throughput | at most 27.3 cycles a codeword, 16 errors in each | 27.298 (bench, `workload`) | 27.298 | 27.298 |
| latency | at most 110 cycles, constant | 106 in every run of the bench | 106 | 106 |
| hold | 40 ps uncertainty, slow and fast corners | +0.028 ns (fast), both modes | +0.024 ns (fast), both modes | +0.031 ns (fast), both modes |
| workload power | at most 135 mW (typical corner) | 160.7 mW | 119.4 mW | 117.4 mW |
| clock power | at most 30 mW | 56.7 mW | 16.2 mW | 15.6 mW |
| clock cells | at most 2,500, clock gates aside (`make check-clock-tree`) | 5,499 | 2,197 | 2,208 |
| clock tree | 8 loads a driver, clock slew at most 150 ps (typical) | at most 8 loads, 93.6 ps | at most 8 loads, 109.6 ps | at most 8 loads, 106.1 ps |
| SRAM clock lead | about 1.0 ns at slow, at least 0.45 ns at fast | 1.488 and 0.577 ns (`make sram-lead`) | 1.656 and 0.611 ns | 1.698 and 0.628 ns |
| port budgets | 2.6 ns in, 3.6 ns out | port registers within 0.313 ns (`func`) and 0.375 ns (`shift`) of the mean clock arrival | 0.423 ns (`func`) and 0.459 ns (`shift`) | 0.331 ns (`func`) and 0.401 ns (`shift`) |
| max transition | 1.2 ns | worst 1.169 ns (slow), no load or fanout miss | worst 1.193 ns, no load or fanout miss | worst 1.149 ns, no load or fanout miss |
| modes | functional and scan shift | both timed, shift simulated through 17 chains of at most 599 flops | the same | the same |
| outline | 1.6:1, long side west to east, 48%, fixed at RTL freeze | die 2,669.28 x 1,678.32 um (4,479,906 um2), 1.600:1, 48.07% at the floorplan, 59% final | the same outline, 56% final | the same outline, 56% final |
| routing | Metal1 to Metal5 | no overflow, no router or antenna violation, 8.01 m of wire, LVS and main DRC rules pass | the same, 7.81 m of wire | the same, 7.85 m of wire |
| static IR drop | 3% per rail | 0.083% on `VDD`, 0.074% on `VSS` at 160.7 mW | 0.060% and 0.063% at 119.4 mW | 0.076% and 0.067% at 117.4 mW |
| size | about 34,000 cells planned | 99,987 cells after synthesis, 92,324 logic cells (bar 102,000), 128,482 placed | the same netlist, 124,252 placed | 99,910 cells after synthesis, 92,268 logic cells, 123,698 placed |
| coverage | 90% line and branch | 99.0% and 98.8% | the same | 99.0% and 98.8% |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 18 of 20 | the same | 30 of 30, 18 of 20 |
| RTL comparison | final netlist matches the RTL | met (see What is open) | met | met |
| gate-level simulation | bench on the synthesised and final netlists | 24 of 24 items pass | 24 of 24 | 24 of 24 |

## Targets of revision B

Measured by revision B's whole sign-off run of each release run, unless the row names another source.

| target | specification | 1.0 (`run9`) | 1.1 (`run11`) | 1.2 (`run12`) |
|---|---|---|---| --- |
| hold | 60 ps uncertainty, slow and fast corners | +0.028 ns (fast), both modes | +0.027 ns (fast), both modes | +0.029 ns (fast), both modes |
| max transition | 0.8 ns on every net | no pin over 0.8 ns or a lower limit of its own, 58.7 of 64 fF at an SRAM output | worst 0.747 ns, 60.3 of 64 fF at an SRAM output | worst 0.738 ns, 61.3 of 64 fF at an SRAM output |
| setup | not negative | +0.167 ns | +0.091 ns | +0.215 ns |
| instances touched | at most 4% | 1.37% (`frozen` check), 1.38% (`make check-eco`) | 1.37% and 1.39% (1,732 of 124,263) | 1.36% and 1.36% (1,685 of 123,709) |
| hold buffers | under 8% of the standard-cell area | 0.216% (`make check-eco`) | 0.212% | 0.182% |
| macros, clock tree, flops | in place | none moved, resized or removed, 0 clock tree changes | the same | the same |
| outline, pins, latency | as A | unchanged, latency 106 cycles | the same | the same |
| equivalence | | final netlist equals the synthesised one (`equiv`), logic equals A's but for buffers and sizes (`frozen`) | the same | the same |
| workload power | | 161.9 mW | 120.6 mW (clock 16.2 mW) | 118.5 mW (clock 15.7 mW) |
| static IR drop | 3% per rail | 0.083% on `VDD`, 0.074% on `VSS` | 0.058% and 0.062% | 0.076% and 0.066% |
| SRAM clock lead | as A | 1.482 and 0.576 ns (`make sram-lead`) | 1.653 and 0.612 ns | 1.674 and 0.621 ns |

## Building

The project's sign-off tool is the `signoff` command. The flow also needs OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, SymbiYosys, Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and the IHP SG13G2 PDK in `$PDK_ROOT`.
Every product goes to `build/`, which is never committed.
The main targets are these:

- `make final` builds revision A from synthesis to its final database and GDS.
- `make eco-b` builds revision B on A's final database.
- `make signoff` runs the whole sign-off of both revisions and the project's own checks.
- `make release` runs the sign-off with the release bars after `make signoff`.
- `make handoff` writes and checks the hand-off views of both revisions.

`BUILD=build/<run>` chooses the build folder.
The test command is `bash .ci/run`, which CI runs on every landing.
The build notes give every target, the variables and the CI steps.

## Documents

- `doc/plan.rst` is the specification, with the line format, the pipeline and latency, the size, the lock rules, clocking, power, the clock tree and the floorplan.
- `doc/interface.rst` gives the ports, registers, management frames, MPCP time and resets.
- `doc/design_review.rst` holds the review findings and the test or run that covers each.
- `doc/integration.rst` gives what the chip team needs to place, connect, time and test the block.
- `doc/building.rst` describes the make targets and CI.
- `runs/README.rst` holds the table of runs, the releases, the RTL freeze, the known weaknesses and the run records.
