# motmot-dsrx

motmot-dsrx is the downstream receive path of a 10G-EPON ONU, built flat as the block `dsrx` in IHP SG13G2 at 137.5 MHz.
It takes the raw 10.3125 Gb/s line from the SerDes gearbox, finds the 66-bit blocks and the RS(255,223) codewords, corrects each codeword (up to 16 octet errors), descrambles and decodes the blocks, and hands two XGMII-style lanes to the MAC with the frame's LLID, an accept flag, FEC status and the local MPCP time.
Every block leaves 106 cycles after it arrives, corrected or not.
Configuration arrives in band, in frames addressed to the management LLID.

![dsrx, final database](runs/layout_final.png)

The picture shows the final database of the release run `run9` (byte for byte the picture of `run8`): the codeword buffer's nine two-port SRAMs in the south (five against the edge and four in an inner row, all with their pins facing north, the canyon of the outer row's capture and correction flops between them), the two bitmap SRAMs on the north edge from the north-east corner, and the standard cells with repair, tie and antenna cells. Pins are in red.

## Status

**Status: release 1.0, signed off. `make release` gave SIGNOFF PASS with the release bars (`--release`) for revision A (`dsrx`) and revision B (`dsrx_b`) on the release run `run9`, with nothing open; the figures come from commit `83cf005`, and the tag `v1.0` is on the commit that records the verdicts.**
`run9` is `make signoff BUILD=build/run9` and then `make release BUILD=build/run9` in a clean clone of commit `83cf005` at the pinned 12 threads, from an empty build folder through synthesis, the placement, the clock tree, routing, two routed ECO rounds, A's final database and GDS, revision B's four ECO rounds and its GDS, with no hand step between stages (`runs/run9.rst`).
Its whole sign-off runs (`signoff run --record`) gave `SIGNOFF PASS dsrx: 29 passed` and `SIGNOFF PASS dsrx_b: 30 passed`, and the project's own checks passed on both final databases: floorplan, scan shift, four-state reset check, and for B `make check-eco`.
The release runs then gave `SIGNOFF PASS dsrx: 30 passed; not applicable: frozen, rebuilt, levels, faults` (19 of 19 figures within the record's bounds) and `SIGNOFF PASS dsrx_b: 31 passed; not applicable: rebuilt, levels, faults` (20 of 20), each comparing its figures with `runs/signoff.csv`.
`make handoff` on the same build wrote both revisions' hand-off views and passed: the Liberty models at three corners agree with the flat timing (736 figures a corner in each revision, none beyond 5% or 20 ps) and the LEF pins with the GDS pin shapes (`doc/integration.rst`, Revisions and views).
`run9` reproduced `run8` (`runs/run8.rst`): each stage's worst and total slack and design area that were compared, the sign-off figures listed in `runs/run9.rst`, `runs/signoff.csv` (written byte for byte the same) and the layout picture (the same file) are equal; `run8`'s build folder was lost with its machine before revision B's release verdict was taken, which is why the release run is `run9`.
The commits after `83cf005` change only the documents.

Open or not run, each said again where it belongs below:

- The sign-off's DRC ran the kit's main rule set only, as a release does for a block of over 10,000 cells; the extra rule sets and the density rules were not run, and metal fill and density are left to the chip.
- 44 of the RTL comparison's 9,570 register next states rest on 64 random runs of 20,000 cycles rather than a proof.
- No scan test patterns were generated, so the fault coverage is not known; the scan shift is simulated through every chain.
- The macros' BIST is tied off and cannot be run by the chip.
- Two mutants survive the sign-off's mutant check, and formal checks of the project's own prove both equivalent to the original (`runs/mutants.rst`).
- Nothing was made in silicon, and no figure here is measured on silicon.

### RTL freeze

The RTL is frozen at commit `dcd3367` (the last change to `rtl/` and `design.json`), declared here in the commit that adds this section.
Later RTL changes need a reason from a report, a review or a failing test.
The outline at freeze, from `run5` (`make check-floorplan`, which measures the utilization of standard cells and macros over the core at the floorplan): die 2,687.52 x 1,689.66 um, core 2,667.36 x 1,666.98 um (1.600:1, long side west to east), 47.92% utilization at the floorplan, 54% after placement repair and 58% after the clock tree (`report_design_area`).
With the synthesis hook, which keeps 37 more registers, `run7`'s outline came out at die 2,669.28 x 1,678.32 um and core 2,649.12 x 1,655.64 um (1.600:1), 48.07% at the floorplan and 58% final.
That outline is now fixed: the floorplan script holds it as figures, the locked limits hold it as goals on die area and core aspect, and `make check-floorplan` fails if the netlist fills it more than one point from 48%.

### Known weaknesses

Each is written down where it belongs:

- The design is about three times the planned 34,000 cells (`doc/plan.rst`, Size), and close to the sign-off's size bar.
- P is 13 because the Forney section waits for the search decision, which costs about four cycles of latency (`doc/plan.rst`, Pipeline and latency).
- The scan chains hold up to 599 of their 600 flops in `run8` (9,584 flops in 17 chains), so a few more flops need another chain and two more scan ports.
- Two mutants survive the sign-off's mutant check (the syndrome unit's span counter bit 0 and the FCS unit's end flag), because its own proof gives no answer on them. Formal checks of our own (`make mutants-formal`, `runs/mutants.rst`) prove each mutated unit equivalent to the original, from a zero start and with three parts of the management unit cut out.
- The pad position of IEEE 802.3 Clause 76 and the CRC8 bit order are taken as stated in `doc/plan.rst` and `doc/interface.rst`; the clause text was not at hand to check them against.
- The resizer judges the nets it changes by estimates, and the routed ECO therefore places buffers by rule from the extracted figures and runs twice (`doc/plan.rst`, Floorplan). With wire figures fitted to the extraction, `run8` reached detailed routing at -0.231 ns on the global-route estimate and read -0.222 ns extracted (`run7`: -0.632 ns), and its rounds placed 115 and 30 drivers by rule (`run7`: 440 and 30). The rounds' thresholds (0.4 ns edges within 0.1 ns of missing setup, 0.16 ns register clock edges) were set from the figures of `run6` and `run7`, not derived. In `run8` the first round's own estimate read +0.033 ns and its extraction -0.164 ns, so the second round is still needed.
- The tree stage builds the whole clock tree, so that neither routed ECO round of `run8` changed a clock cell or net (`runs/run8.rst`). It runs the tree builder with its insertion-delay balancing off, and the group balancing that takes its place put about 3,000 `sg13g2_buf_2` into `run8`'s tree, against 522 balance and lead buffers in `run7`; these were left in place.
- Removing rebuffer chains once the design is routed globally crashed the router (`run7`, inside the incremental route and after it), so after global routing they are only reported and stay in place (one chain of four cells in `run7`, one of eight cells in `u_chien` in `run8`).
- The SRAM branch leads the register tree by more than the planned 1.0 ns at the slow corner, because the fast-corner lead must stay above 0.45 ns and the branch's delay falls more from slow to fast than the tree's.
  On `run8`'s final databases with their extraction, `make sram-lead` reads 1.488 and 0.577 ns (A) and 1.482 and 0.576 ns (B) at the slow and fast corners, so the fast lead keeps its 0.45 ns (on `run7` it had ended at 0.437 ns).
- Revision B takes four ECO rounds where A took two: three that repair what the flow's extraction reads over a limit, and a last one for what lies within 5% of one, since after the third round the flow's violator report left out an SRAM output 0.4 fF over its load limit. The 5% was chosen, not derived.
- The resizer counts antenna diodes as loads when it repairs fanout, while the sign-off leaves them out, so B's rounds split a few nets that needed no split, and two of those splits were the pins over 0.8 ns after the second round.
- B's 0.8 ns transition limit stands in `eco/dsrx_b.sdc`, because the locked limits fix 1.2 ns; the sign-off's electrical check reads it from the SDC.
- The RTL comparison passes, but 44 of the 9,570 registers' next states (the solvers' `b_delta` registers among them) rest on 64 random runs of 20,000 cycles rather than a proof.
- Up to `run4` the scan chains were ordered in columns across the whole die by a sort with its keys the wrong way round, which doubled the routed wire length and caused most of the overflow that `run2` to `run4` show.
- CI places without timing (`GPL_MODE=wirelength`), while `make` places with timing. The landing CI of commit `7198150`, a clean clone, passed in 1,430 s; clean clones of commits `92421c6` and `79c595a` passed all eight CI steps in 926 s and 831 s (15.4 and 13.9 minutes) at three threads, beside `run8`'s flow and release runs at twelve threads on the same machine. A clean clone of `83cf005`, the release run's commit, passed in 801 s at three threads beside `run9`. A clean clone of `7c008c8`, the commit that first recorded the release, passed all eight steps in 649 s (10.8 minutes) at the default 12 threads, alone on the machine.
- The sign-off's DRC runs the kit's main rule set only, as a release does for a block of over 10,000 cells; the extra rule sets ran for over 1.5 hours on `run5`'s GDS without ending, and have not been run since. Density was not checked.
- `make check-views` compares the Liberty views with the flat timing of the final database at each corner, both without the SDC's derate, since the models carry no on-chip variation (on `run8` the derate was worth up to 0.309 ns of input setup at the slow corner, which the chip must apply itself). On `run8` every figure of both revisions agreed within 2 ps. The comparison is made at the slews and loads the models were written for, so it does not test them elsewhere.
- Side by side, the two sign-off runs of `make signoff` ran out of the machine's 47 GB on `run8`, and the kernel ended revision B's run; B's sign-off was run again alone (`make signoff-b`), and `make signoff` and `make release` now run the two levels one after the other.
- Workload power rose from 151.9 mW (`run7`) to 160.7 mW (`run8`), of which the sign-off counts 56.7 mW as clock power; the tree's 3,000 balance buffers are the likely cause, but the power was not broken down by cell group to show it.

## Targets and results

Revision A, `run9`, the release run; "sign-off" is the whole sign-off run of `make signoff BUILD=build/run9` (`runs/signoff.csv`), and `make release` on the same build passed with the release bars. Every figure equals `run8`'s.

| target | specification | measured | from |
|---|---|---|---|
| core clock | 137.5 MHz (7.2727 ns), slow corner, 5% OCV, 220 ps setup uncertainty | met: +0.105 ns worst setup slack at sign-off (after the tree +0.039 ns, after global-route repair -0.231 ns, extracted before the routed ECO -0.222 ns, after the first round -0.164 ns, final +0.104 ns in the flow's own report) | `run9`, sign-off |
| sustained throughput, 16 errors in every codeword | at most 27.3 cycles a codeword | 27.298 | sign-off bench, `workload` run |
| pin-to-pin latency | at most 110 cycles, constant | 106 in every run | sign-off bench, all runs |
| hold uncertainty | 40 ps (A), 60 ps (B) | 40 ps in the SDC; hold met in both modes at every corner, worst +0.028 ns (fast) | `run9`, sign-off |
| SRAM clock branch (R4) | about 1.0 ns ahead at slow, at least 0.45 ns at fast | 1.488 ns and 0.577 ns on the final database with its extraction; worst SRAM input hold slack 0.295 ns at the fast corner | `run9`, `make sram-lead` |
| input and output delay | 2.6 ns in, 3.6 ns out | constrained in `flow/dsrx_func.sdc` from the mean clock arrival; every port register within 0.5 ns of that mean: at most 0.313 ns in `func` (slow corner), 0.375 ns in `shift` (1.2 ns allowed) | `run9`, sign-off |
| max transition | 1.2 ns (A), 0.8 ns (B) | met at 1.2 ns: no pin over the transition, load or fanout limit at any corner (worst 1.169 ns, slow) | `run9`, sign-off |
| clock tree | fanout of 8, clock slew at most 150 ps at typical | every clock driver at 8 loads or fewer; clock slew at most 93.6 ps; clock pins driven by a root buffer beside each clock port | `run9`, sign-off and tree stage |
| modes | functional and scan shift | both modes timed by the sign-off; 9,584 scan flops in 16 + 1 chains of at most 599, shift simulated through every chain of the final netlist | `run9`, sign-off and `make scan-shift` |
| outline | 1.6:1, long side west-east, 48% utilization, fixed at the freeze | die 2,669.28 x 1,678.32 um (4,479,906 um2), core 2,649.12 x 1,655.64 um, 1.600:1, 48.07% at the floorplan, 59% final; the die-area and aspect goals pass | `run9`, sign-off goals and `make check-floorplan` |
| routing | signals on Metal1 to Metal5, no overflow before detailed routing | global route with no overflow; detailed routing and both routed ECO rounds with no router or antenna violation, 8.01 m of wire on Metal2 to Metal5; sign-off routing, antenna and LVS pass, DRC passes the kit's main rules (extra rules and density not run) | `run9`, sign-off |
| static IR drop | 3% per rail | 0.083% (0.999 mV) on `VDD`, 0.074% (0.884 mV) on `VSS`, at 160.7 mW of workload power, fed over all TopMetal1 block pins | `run9`, sign-off |
| size | about 34,000 cells planned | 99,987 cells after synthesis, of which 92,324 are logic cells without buffers and ties (sign-off bar 102,000), 9,584 registers; 128,482 placed cells in the final database | `run9`, sign-off size check |
| line coverage, branch coverage | 90% | 99.0%, 98.8% | sign-off coverage check |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 18 of 20; the two survivors proved equivalent by `make mutants-formal` | sign-off mutant check, `runs/mutants.rst` |
| RTL comparison | final netlist matches the RTL | met; 44 of 9,570 register next states rest on 64 random runs of 20,000 cycles | `run9`, sign-off |
| gate-level simulation | bench on the synthesised and final netlists | both netlists pass (24 of 24 items) | `run9`, sign-off |

### Revision B

Revision B, `run9`; "sign-off" is the whole sign-off run of revision B in `make signoff BUILD=build/run9` (`runs/signoff.csv`), and `make release` passed with the release bars. Every figure equals `run8`'s.

| target | specification | measured | from |
|---|---|---|---|
| hold uncertainty | 60 ps, hold at the slow and fast corners | 60 ps in `eco/dsrx_b.sdc` and in B's limits; hold met in both modes at every corner, worst +0.028 ns (fast) | `run9` B, sign-off |
| max transition | 0.8 ns on every net | no pin over 0.8 ns or its own lower limit, and no load or fanout miss, at any corner; 58.7 of 64 fF at an SRAM output (worst 1.18 ns on A's database under B's constraints) | `run9` B, sign-off |
| setup | not negative | +0.167 ns (A: +0.105 ns) | `run9` B, sign-off |
| instances touched | at most 4% | 1.37% in the sign-off's `frozen` check; `make check-eco` reads 1,768 of A's 128,493 (1.38%): 1,389 added, 379 resized or moved, none removed | `run9` B, sign-off and `make check-eco` |
| hold buffers | under 8% of the standard-cell area | 0.216% (347 buffers, 4,115 um2 of 1,902,101 um2, A's included); the ECO's own 70 take 599 um2 | `run9` B, `make check-eco` |
| macros, clock tree, flops | in place | no macro or flop moved, resized or removed, and no change to the clock tree (the `frozen` check's `clock_tree` item: 0 changes; `[frozen]` lists no clock cell) | `run9` B, sign-off and `make check-eco` |
| outline, pins, latency | as A | outline, ports, pins and pin order unchanged; latency 106 cycles in every run of the bench | `run9` B, sign-off |
| equivalence | | B's final netlist proved equal to the synthesised netlist (`equiv`), and its logic equal to A's but for buffers and sizes (`frozen`: 0 logic changes); the RTL comparison passes with the same 44 registers on random cycles as A | `run9` B, sign-off |
| static IR drop | 3% per rail | 0.083% (0.999 mV) on `VDD`, 0.074% (0.890 mV) on `VSS`, at 161.9 mW | `run9` B, sign-off |
| SRAM clock branch | as A | 1.482 ns slow, 0.576 ns fast; worst SRAM input hold slack 0.272 ns at the fast corner | `run9` B, `make sram-lead` |

## Documents

- `doc/plan.rst`: the specification, with the line format, the pipeline and latency table, the cell budget, the lock rules, clocking and the floorplan.
- `doc/interface.rst`: ports, registers, management frames, MPCP time and resets, as seen from outside.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: what the chip team needs to place, connect, time and test the block (figures of `run8`, which `run9` reproduced).
- `runs/README.rst`: the table of runs and their records.

## Building

The tools the project needs are on the machine: `signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the IHP SG13G2 PDK in `$PDK_ROOT`.
`build/` holds every product and is never committed.

| command | what it does |
|---|---|
| `make model-check` | reference model self-checks and the case files against their generator |
| `make unit` | unit testbenches of every RTL unit |
| `make ci-function` | `signoff run signoff/dsrx.toml --only lock,design,bench,coverage,mutants` |
| `make synth` | ORFS synthesis, and the cell count by unit |
| `make gpl`, `make place` | floorplan, macros, pins, taps, scan flops, power grid, global placement with scan stitching, repair and detailed placement |
| `make congestion` | global-route estimate of the placed design with the routing settings |
| `make cts` | clock trees with group balancing and the early SRAM branch, setup and hold repair |
| `make route` | SRAM antenna diodes, global routing (stops on overflow), repair, antenna repair, detailed routing |
| `make eco` | two routed ECO rounds: each extracts the routed database at the slow and fast extraction corners, places buffers by rule from the extracted figures, repairs transition, load, setup and hold, and routes only the changed nets again; the first round's final database is the second round's input |
| `make final` | fill, the final database, netlist, DEF, SPEF at both extraction corners and the GDS |
| `make views` | hand-off views: GDS, abstract LEF, Liberty at the slow, typical and fast corners (one session a corner), netlist, SPEF (nominal, slow, fast) and SDC |
| `make check-views`, `make check-views-b` | the project's own comparison of each Liberty view with the flat timing of its final database at the same corner (5% or 20 ps), and of the LEF pins with the GDS pin shapes |
| `make handoff` | everything chip integration receives from one run: `make views` and `make views-b`, both view checks, `make sram-lead` on both final databases and the figures of `doc/integration.rst` at every corner, logs in `$(BUILD)/handoff` (`handoff-a` and `handoff-b` for one revision) |
| `make eco-b` | revision B: the hold and transition ECO on the final database (`eco/`), in four rounds, with its final database and GDS |
| `make views-b` | revision B's hand-off views |
| `make signoff` | the whole `signoff run` (with `--record`, which writes `runs/signoff.csv`) of revision A, then of revision B, then the project's own checks on both final databases; DRC runs the kit's main rule set, as at a release |
| `make release` | after `make signoff` on the same build: `signoff run --release` of revision A, then of revision B, which compares the figures with `runs/signoff.csv` and allows nothing open |
| `make signoff-b` | revision B's part of `make signoff`: `signoff run signoff/dsrx_b.toml`, `make check-eco`, the floorplan check and the scan shift on B's final database |
| `make sram-lead` | the SRAM clock branch's lead on a final database with its extraction, one corner a session; fails under 0.45 ns at the fast corner |
| `make mutants-formal` | formal proofs that the two mutants the sign-off leaves alive are equivalent to the original |
| `make check-eco` | the project's own check of revision B against A: instances touched (at most 4%), hold buffer area (under 8% of the standard-cell area), macros and flops unmoved |
| `make check-floorplan` | the project's own check of the placed design against the floorplan and scan targets |
| `make early` | `signoff run signoff/dsrx.toml --early` on the placed database |
| `make picture` | the layout picture in `runs/` |
| `make xcheck` | Icarus four-state simulation: no control output unknown after either reset |
| `make scan-shift` | shift simulation through every scan chain of the placed or final netlist |

`BUILD=build/<run>` chooses the build folder (default `build/flow`) and `THREADS` the thread count (pinned at 12, since runs repeat exactly only at one count); each stage reruns only when the content of its inputs has changed.
`GPL_MODE=wirelength` places without timing, as CI does.
`scripts/congestion_map.py` draws the congestion map of a global-route report over the macros.

The test command is `bash .ci/run`, which CI runs on every landing.
It runs the model self-check, the four-state reset check, the sign-off of sources, bench, coverage and mutants, the mutant proofs, the flow through a global placement without timing, the floorplan check, the scan shift and the early sign-off on the placed database.

The design is flat, so flat timing across a hierarchy does not apply.
