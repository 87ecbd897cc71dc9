# motmot-dsrx

motmot-dsrx is the downstream receive path of a 10G-EPON ONU, built flat as the block `dsrx` in IHP SG13G2 at 137.5 MHz.
It takes the raw 10.3125 Gb/s line from the SerDes gearbox, finds the 66-bit blocks and the RS(255,223) codewords, corrects each codeword (up to 16 octet errors), descrambles and decodes the blocks, and hands two XGMII-style lanes to the MAC with the frame's LLID, an accept flag, FEC status and the local MPCP time.
Every block leaves 106 cycles after it arrives, corrected or not.
Configuration arrives in band, in frames addressed to the management LLID.
Revision B (`dsrx_b`) is a hold and transition ECO on the routed database of revision A.

![dsrx, final database](runs/layout_final.png)

The picture shows the final database of revision A in `run17` (`make picture BUILD=build/run17 PLACED=final`). The nine codeword buffer SRAMs lie in the south in two rows, with 31,916 cells in the channel between them (`make check-floorplan`), and the two bitmap SRAMs lie on the north edge.

## Status

Release 1.4 of both revisions is signed off, and it is the design to integrate.
It mends three receive-path defects of 1.3 in the RTL: the descrambler's history at each codeword lock, blocks cut short by two idle cycles or more, and a management read overtaken by its own frame's commit.
Each fix has a unit test that fails on 1.3's RTL, and the latency (106 cycles) and throughput (27.298 cycles a codeword) are those of 1.3.
Release 1.4 is a new layout of both revisions from an empty build folder, not an ECO on 1.3's databases, and its routed ECO rounds keep `sg13g2_buf_1` out of their repair.

Release 1.4's release run `run17` built both revisions and ran `make signoff`, `make release` and `make handoff` in a clean clone from an empty build folder at the pinned 12 threads, in one script with no stage started again.
The clone was built from commit `51ce733` and moved to commit `8938587` before its sign-off runs began; the two differ only in `signoff/pending`, which `8938587` empties, so `8938587` builds the same databases and is the commit that gives its figures.
`make release` gave SIGNOFF PASS with the release bars for `dsrx` (30 passed) and `dsrx_b` (31 passed), with nothing open, and the project's own checks and the hand-off checks passed (runs, record of `run17`).
Commit `e741933` records the verdicts.

| release | release run | figures from | verdicts recorded in |
|---|---|---|---|
| 1.0 | `run9` | `83cf005` | `7c008c8` |
| 1.1 | `run11` | `168015d` | `33f87aa` |
| 1.2 | `run12` | `ccf332b` | `8c04f64` |
| 1.3 | `run14` | `6b1946a` | `9f342fa` |
| 1.4 | `run17` | `8938587` | `e741933` |

Every release builds again from its commit, for example 1.0 with `git checkout 83cf005`, then `make signoff` and `make release`.
The release runs `run15` and `run16` of the same fixes did not sign off (revision A's setup, then one net over the transition limit), and their records give why.

## What is open

- The register clock pins still arrive over a spread of 0.77 ns at the slow corner, so the port registers lie within 0.478 ns (A) and 0.443 ns (B) of their mean clock arrival in `func`, against the 0.5 ns bar (1.3 had 0.331 ns). The furthest is the last flop of scan chain 0, which the tree stage's own port register report leaves out.
- The tree stage judges clock slew at the typical corner on placement estimates, and one gate clock pin read 1.96 times its estimate after routing, so only the sign-off judges the routed clock slew.
- The sign-off's DRC ran the kit's main rule set only. The extra rule sets and the density rules were not run, and metal fill is left to the chip.
- 42 of the RTL comparison's 31,113 compare points rest on random cycles rather than a proof.
- No scan test patterns were generated, so the fault coverage is not known. The scan shift is simulated through every chain.
- The macros' BIST is tied off and cannot be run by the chip.
- Two mutants survive the sign-off's mutant check. Our own formal checks prove both equivalent to the original.
- Nothing was made in silicon, and no figure here is measured on silicon.

The other weaknesses of the design and the flow are listed with the runs (Runs, Known weaknesses).

## Targets of revision A

Measured by the release run's whole sign-off run, unless the row names another source.

| target | specification | 1.0 (`run9`) | 1.4 (`run17`) |
|---|---|---|---|
| core clock | 137.5 MHz, slow corner, 5% OCV, 220 ps setup uncertainty | +0.105 ns setup slack | +0.064 ns |
| throughput | at most 27.3 cycles a codeword, 16 errors in each | 27.298 (bench, `workload`) | 27.298 |
| latency | at most 110 cycles, constant | 106 in every run of the bench | 106 |
| hold | 40 ps uncertainty, slow and fast corners | +0.028 ns (fast), both modes | +0.019 ns (fast), both modes |
| workload power | at most 135 mW (typical corner) | 160.7 mW | 117.5 mW |
| clock power | at most 30 mW | 56.7 mW | 15.9 mW |
| clock cells | at most 2,500, clock gates aside (`make check-clock-tree`) | 5,499 | 2,292 |
| clock tree | 8 loads a driver, clock slew at most 150 ps (typical) | at most 8 loads, 93.6 ps | at most 8 loads, 112.8 ps |
| SRAM clock lead | about 1.0 ns at slow, at least 0.45 ns at fast | 1.488 and 0.577 ns (`make sram-lead`) | 1.687 and 0.627 ns |
| port budgets | 2.6 ns in, 3.6 ns out | port registers within 0.313 ns (`func`) and 0.375 ns (`shift`) of the mean clock arrival | 0.478 ns (`func`) and 0.478 ns (`shift`) |
| max transition | 1.2 ns | worst 1.169 ns, no load or fanout miss | worst 1.174 ns, no load or fanout miss |
| modes | functional and scan shift | both timed, shift simulated through 17 chains of at most 599 flops | the same |
| outline | 1.6:1, long side west to east, 48%, fixed at RTL freeze | die 2,669.28 x 1,678.32 um, 1.600:1, 48.07% at the floorplan, 59% final | the same outline, 56% final |
| routing | Metal1 to Metal5 | no overflow, no router or antenna violation, 8.01 m of wire, LVS and main DRC rules pass | the same, 7.89 m of wire |
| static IR drop | 3% per rail | 0.083% on `VDD`, 0.074% on `VSS` | 0.090% and 0.070% |
| size | about 34,000 cells planned | 99,987 cells after synthesis, 92,324 logic cells (bar 102,000) | 100,452 cells after synthesis, 92,588 logic cells |
| coverage | 90% line and branch | 99.0% and 98.8% | 99.0% and 98.6% |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 |
| RTL comparison | final netlist matches the RTL | met (see What is open) | met |
| gate-level simulation | bench on the synthesised and final netlists | 24 of 24 items pass | 24 of 24 |

## Targets of revision B

Measured by revision B's whole sign-off run of the release run, unless the row names another source.

| target | specification | 1.0 (`run9`) | 1.4 (`run17`) |
|---|---|---|---|
| hold | 60 ps uncertainty, slow and fast corners | +0.028 ns (fast), both modes | +0.022 ns (fast), both modes |
| max transition | 0.8 ns on every net | no pin over 0.8 ns or a lower limit of its own | worst 0.781 ns |
| setup | not negative | +0.167 ns | +0.067 ns |
| instances touched | at most 4% | 1.38% (`make check-eco`) | 1.39% (1,730 of 124,407) |
| hold buffers | under 8% of the standard-cell area | 0.216% (`make check-eco`) | 0.216% |
| macros, clock tree, flops | in place | none moved, resized or removed | the same |
| outline, pins, latency | as A | unchanged, latency 106 cycles | the same |
| equivalence | final netlist equals the synthesised one, and A's logic but for buffers and sizes | met | met |
| workload power | | 161.9 mW | 118.4 mW |
| SRAM clock lead | as A | 1.482 and 0.576 ns (`make sram-lead`) | 1.690 and 0.627 ns |

## Building

The project's sign-off tool is the `signoff` command. The flow also needs OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, SymbiYosys, Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and the IHP SG13G2 PDK in `$PDK_ROOT`.
Every product goes to `build/`, which is never committed, and `BUILD=build/<run>` chooses the folder.

- `make final` builds revision A from synthesis to its final database and GDS, and `make eco-b` builds revision B on it.
- `make signoff` runs the whole sign-off of both revisions and the project's own checks.
- `make release` runs the sign-off with the release bars after `make signoff`.
- `make handoff` writes and checks the hand-off views of both revisions.

The test command is `bash .ci/run`, which CI runs on every landing.
The build notes (`doc/building.rst`) give every target, the variables and the CI steps.
The plan (`doc/plan.rst`) is the specification, `doc/interface.rst` gives the ports and registers, `doc/integration.rst` what the chip team needs, `doc/design_review.rst` the review findings, and `runs/README.rst` the runs, releases and known weaknesses.
