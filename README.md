# Thika-QM

Thika-QM is the cut-through queue manager of a 32-port 100GbE switch with lossless RoCE priority flow control, built in ASAP7 for 900 MHz at the slow corner, with a speed grade of revision B0 at 1 GHz on the same outlines. Four identical ingress slices admit one 256-byte cell each per cycle, charge it to its port-priority's guaranteed, shared or headroom allowance, raise and release XOFF, and link it into one of 256 egress queues before the packet's last cell has arrived. An egress engine counts every queue's cells and answers the egress scheduler's dequeue requests on four lanes. The slices and the egress engine are hardened partitions; the top carries the pin registers, the crossbar, the shared-pool accountant and the register port.

![Routed top level](doc/images/thika_qm-routed.png)

The picture shows the routed top: the four slices stacked in the west column, the egress engine in the east arm against the south edge, and the packet buffer's notch empty at the north-east corner.

## Status

**Release 1.0 is commit 073e76b. It is signed off at every level of both revisions, and the release bars have passed at every level of both revisions.** `make signoff` ran on a clean checkout of 073e76b with an empty build folder (run release-signoff-1). In 3 hours 39 minutes of wall time it rebuilt every level of revisions A0 and B0 to GDS, the two ECOs included, ran the five whole `signoff` runs with `--record`, and ran the project's own checks and the hand-off. All five runs ended in SIGNOFF PASS in both modes (func and shift), and every own check passed. The five runs are the A0 slice (slice-signoff-9), the egress engine (egress-signoff-7), the A0 top (top-signoff-5), the B0 slice (b0-slice-signoff-1) and the B0 top (b0-top-signoff-1). The recorded figures of the rebuilt A0 levels came out equal to those of their runs on commit e477320. The record of all five is commit 165f701. [signoff/pending](signoff/pending) is empty.

The release bars (`make release`, which runs `signoff run --release` on every configuration) compare each run with that record. On commit 165f701, which is the release commit plus its record, all five configurations passed the release bars, each ending in SIGNOFF PASS with its record check passed (every figure within 2% of the record): the A0 top (release-top-1) and the B0 top (release-b0-top-1) side by side at `-j 7`, then the A0 slice (release-slice-1), the egress engine (release-egress-1) and the B0 slice (release-b0-slice-1) side by side at `-j 5` in 54 minutes. Unless the table says otherwise, the figures in this file come from the runs of release-signoff-1 ([runs/release-1.rst](runs/release-1.rst)).

`make signoff` ran again from a clean checkout of 90bf564 (run signoff-clean-3, [runs/signoff-clean-3.rst](runs/signoff-clean-3.rst)), with the schedule that keeps its memory within the machine: the three partitions side by side at 5 cores each, then the two tops one after the other on all 15 cores. It exited 0 in 2 hours 58 minutes, every whole run ended in SIGNOFF PASS, every own check passed, and the record it wrote is byte-equal to release 1.0's. The peaks of the steps' process trees were 3.2 GiB (build), 12.2, 15.3 and 13.2 GiB (slice, egress engine and B0's slice, side by side; 34.5 GiB together at most), 25.1 GiB (A0 top), 26.1 GiB (B0 top), 1.4 GiB (own checks) and 1.3 GiB (hand-off). An earlier clean run with the tops side by side at 7 cores each (signoff-clean-1, on 18fa867) was ended by the kernel's out-of-memory killer during the A0 top, at 46.7 GB in use; both runs are in the run table.

**Release 1.1, the speed grade at 1 GHz, is commit 889993e. It is signed off at every level, and the release bars have passed at every level.** The speed grade is revision B0's function with the core clock at 1.000 ns, built anew on the 900 MHz outlines and pins (*Thika-QM specification*, Speed grade at 1 GHz). `make signoff-1ghz` ran on a clean checkout of b41a0a9 with an empty build folder (run signoff-1ghz-3, [runs/speed-grade-1ghz-1.rst](runs/speed-grade-1ghz-1.rst)). In 2 hours 14 minutes it rebuilt the speed grade's three levels and the 900 MHz abstracts, and ran the three whole `signoff` runs with `--record`, the own checks, the footprint check and the hand-off. It exited 0. All three runs ended in SIGNOFF PASS in both modes: the slice (slice-1ghz-signoff-2), the egress engine (egress-1ghz-signoff-2) and the top (top-1ghz-signoff-2). Every own check passed (own-checks-1ghz-2), and each 1 GHz abstract equals its 900 MHz one, supply pins included (footprint-1ghz-3). Their record is commit f84a5d1, which adds to b41a0a9 only the record, documents and the `make release-1ghz` target.

On f84a5d1, `make release-1ghz` (run release-1ghz-1, 2 hours 22 minutes) ran the release bars on that build. The slice (release-1ghz-slice-1) and the egress engine (release-1ghz-egress-1) each ended in SIGNOFF PASS with their record check passed. The top (release-1ghz-top-1) passed 30 checks, the record check among them, but ended in SIGNOFF FAIL on its mutant check. That check's Yosys read of the RTL stopped without an error message 20 s in, during its first `opt_clean`. The same script, run by hand afterwards on the same files, completed in 41 s with 487 MB, and the record run of that top (top-1ghz-signoff-2) read the same RTL in 40 s and caught 28 of 30 mutants. The cause of that stop is not known.

Release 1.1 is commit 889993e, which adds only documents to f84a5d1. On a clean clone of it with an empty build folder (run release-1ghz-2, 3 hours 47 minutes), the build step of `make signoff-1ghz` ran, then the two partitions' whole runs with `--record` (slice-1ghz-signoff-3 and egress-1ghz-signoff-3, both SIGNOFF PASS with figures equal to the record, which stayed unchanged), then `make release-1ghz`, which exited 0. All three configurations ended in SIGNOFF PASS with their record checks passed: the slice (release-1ghz-slice-2), the egress engine (release-1ghz-egress-2) and the top (release-1ghz-top-2), whose mutant check caught 28 of 30 mutants and 18 of 20 on control. The stop of release-1ghz-1 did not come again. The 1 GHz column of the table below comes from signoff-1ghz-3, whose figures the runs of release-1ghz-2 repeated ([runs/speed-grade-1ghz-1.rst](runs/speed-grade-1ghz-1.rst), Release 1.1).

After release 1.1 the project's four-state reset check gained later cells on ports with no open packet, after power-on and after a core reset in mid-packet, and with them a planted fault that leaves out the reset of the slice's per-port packet state, which the testbench does not see (commits 9f46521 and a0a105e; *Thika-QM verification*, Packet state across a reset). The interface and the specification now say that a core reset loses the packets that ports had open. The RTL, the testbench, the constraints, the flow, the design descriptions and the sign-off configurations are byte-equal to release 1.1's, so the release bars above stand as they are; they were not repeated. On a clean clone of a5b4608 with an empty build folder, on the machine that now runs the project, `make signoff` exited 0 in 2 hours 5 minutes (signoff-clean-4), and `make signoff-1ghz` then exited 0 in the same clone in 1 hour 2 minutes (signoff-1ghz-4). All eight whole runs ended in SIGNOFF PASS with the figures of the record, which they rewrote byte-equal, and the own checks (the reset check's new parts on every netlist among them), the footprint check and the hand-offs passed. Before them, `make xcheck xcheck-b0` passed on commit 69a6130 (runs xcheck-1 and xcheck-b0-2), `make xcheck-1ghz` on b6b235b (xcheck-1ghz-1), and CI on 69a6130 from a clean clone with an empty HOME in 13 minutes 15 seconds (ci-packet-state-1).

Closed:
- The specification, the interface, the plan review (R1 to R17), the review of the changes made during RTL design (R18 to R25), and a second review of the plan (R26 to R30), each finding with the test or run that covers it.
- The Python reference model, with six generated cases that the testbench replays, and two Murphi models (the release protocol and the slice's link pipeline), each shown to reject its broken variants.
- The full-size RTL of all three levels, with 60 SRAMs, frozen: 26,213 synthesized cells per slice, 61,019 for the egress engine and 3,117 of the top's own.
- The self-checking testbench: twelve runs pass at every level in sign-off's build of the bench, four-state in the simulator and on both netlists of each level from random starts; 835 Mcells/s per slice and XOFF within 5 cycles.
- Mutants and coverage at every level, also in CI.
- Layout at every level at its 50% outline: the egress engine resized to 49.93% utilization ([runs/egress-outline-1.rst](runs/egress-outline-1.rst)), scan chains stitched by location, clock trees with the SRAMs' clocks ahead of their registers, routing with no router marker, DRC and LVS clean, IR drop within each level's share, and 104 spare cells in each slice.
- The top's input hold: the flow's two-corner repair read 7 ps more hold on the inputs than sign-off did, and a hold ECO stage at the fast corner alone now fixes it on the routed top (+1.6 ps before; after, +13.9 ps worst and +27.4 ps on that input; [runs/top-hold-1.rst](runs/top-hold-1.rst)).
- Flat timing across the levels in both modes at SS and FF for both revisions, the four-state reset check, the scan shift simulation through every chain up to the routed netlists, and the project's own scripts for utilization (a 49.5% to 50.5% window), channels, threshold mix, clocks and stacked IR drop, each seen to fail on bad inputs.
- The top's LEF abstract obstructs the L alone and leaves the packet buffer's notch free. The flow cuts the layout tool's whole-box obstructions to the die's outline, and fails if a pin lies outside it ([doc/integration.rst](doc/integration.rst)).
- Revision B0 is built as ECO 1 and then ECO 2, each a scripted stage on the routed A0 slice; ECO 2 also applies alone to A0. B0 added 44 cells and moved none (limit 200). Its clock tree, SRAMs, ports and LEF are unchanged, each stage is proved equal to its RTL and shifts through every chain, and both B0 levels passed a whole sign-off ([doc/revision_b0.rst](doc/revision_b0.rst)).
- B0's testbench is a set of patches in eco/ on a copy of the bench, with directed scenarios for both ECOs inside the twelve runs. Each scenario was seen to fail on RTL without its change ([doc/verification.rst](doc/verification.rst)).
- B0's own scripts for utilization, threshold mix and stacked IR drop (`make own-scripts-b0`), run on the release's layouts and B0's runs with the target's commands (run own-checks-b0-1). The target was added after the release commit.
- The patch script's final comparison, tried at each ECO stage on a planted gate of the wrong function (`make eco-patch-faults`, added after the release): it stopped all three with 64, 7 and 14 points differing.
- B0's four-state reset check (`make xcheck-b0`): the bench on B0's RTL at every slice and from a random start, and on B0's routed slice netlist. It passed on the layouts of the release (run xcheck-b0-1, commit 640a69d). It was added after the release commit, so release-signoff-1 did not run it.
- The reset check's later cells on ports with no open packet, after power-on and after a core reset in mid-packet, on the RTL of both revisions, from a random start and on the synthesized partitions, B0's routed slice and the speed grade's netlists (xcheck-1, xcheck-b0-2, xcheck-1ghz-1). A missing reset of the slice's per-port packet state is one of its planted faults, caught in four states and from a zero start; the testbench and the reset check before these parts passed on that fault (packet-state-fault-1).
- The hand-off of both revisions (`make handoff`): 33 files for A0 and 44 for B0, each folder with a SHA-256 manifest.
- `make signoff` from a clean checkout of 90bf564 with the tops one after the other on all 15 cores (signoff-clean-3), every step's peak memory measured, and the run that the out-of-memory killer ended with the tops side by side (signoff-clean-1) in the run table with its cause.
- `make signoff` and `make signoff-1ghz` on a clean clone of a5b4608 on the current machine (signoff-clean-4, signoff-1ghz-4, [runs/signoff-clean-4.rst](runs/signoff-clean-4.rst)): all eight whole runs SIGNOFF PASS with the record rewritten byte-equal, own checks, footprint check and hand-offs passing.
- The speed grade's plan: every class of path at 900 MHz, on the 900 MHz layouts at 1 GHz and in the speed grade, with its fix; the SLVT share of each level, checked against its own share; the area budget of each partition in its utilization window; the top's grid change (*Thika-QM specification*, Speed grade at 1 GHz). It needs no RTL change. The three review findings on its budgets are R31 to R33.
- The speed grade at 1 GHz: three whole runs SIGNOFF PASS on one commit, own checks and footprint check passing, hand-off built (signoff-1ghz-3); the release bars passed at every level on commit 889993e, which is release 1.1 (release-1ghz-2: release-1ghz-slice-2, release-1ghz-egress-2, release-1ghz-top-2).

Open:
- The stop of the top's mutant check in release-1ghz-1 (its Yosys read of the RTL ended without an error message) has no known cause. It did not come again in release-1ghz-top-2 or in any other run.
- The speed grade's margins: the top's VSS drop reads 1.41% of its 1.5% and stacks to 1.89% of 2% at slice 1, and the slice's own drop 0.489% of its 0.5%, at 118.6 mW a slice of which 107.4 mW are the SRAMs at Liberty's power plus the locked 2 mW each.
- `make release` now follows the order of `make signoff` (partitions side by side, then each top on 15 cores); it has not been run in that order, so its wall time is not measured.
- Sign-off's DRC checks a sample of each die's windows: 320 of 1,598 at the top, 40 of 198 in the slice and 36 of 180 in the egress engine in the release's runs. Other draws (`--seed`) on the release's layouts all passed the DRC check with no marker judged: seeds 2 to 7 of the slice and of the egress engine, 2 to 6 of B0's slice, seed 2 of the A0 top and seed 3 of the B0 top ([runs/drc-seeds-1.rst](runs/drc-seeds-1.rst)). The draws can overlap and the reports do not list their windows, so how much of each die they covered together is not known; no die has been checked whole in one run. A further draw of the A0 top (seed 4) was stopped unfinished and gave no verdict.
- B0's design descriptions read the bench's patched copy of the RTL (`build/eco-bench/b0`), while its synthesis reads the ECO build's copy. Both copies are made from the same patches, and `make eco-bench-check` (run by `make signoff` after the release commit) finds them equal file by file.
- Margins that stand, each stated in the specification with its cause:
  - The top's VSS drop reads 1.40% of its 1.5% share, and stacks to 1.84% of 2% at slice 1, on a pessimistic load.
  - The slice's SRAM clocks lead their registers by 16 to 32 ps at SS, not the 50 ps aimed at. This leaves 18.0 ps of hold at the SRAM inputs at FF.
- Power and IR drop rest on the SRAMs' typical-only views. Sign-off adds the locked 2 mW per SRAM to each macro's Liberty power (about 6.7 mW), where the specification takes 2 mW in all. The slice's 109.9 mW and every drop figure are therefore pessimistic.
- The design is above the requirement's estimate of 114,000 cells (about 169,000 synthesized and 201,000 routed). Most of the excess is the egress engine's per-queue state and count update; the specification derives why.
- The mutant survivors of each level are listed with their causes in the verification note.
- The testbench cannot see a missing reset of the slice's per-port packet state: its runs send later cells with no open packet only where the state is already at its reset value, and its core reset comes with every source's packet closed. The testbench is locked, so no run was added to it; the reset check carries that test.
- CI aims at 20 minutes. It took 13 minutes 15 seconds on commit 69a6130 on this machine with no other work on it (ci-packet-state-1). With the speed grade's runs added it took 17 minutes 28 seconds on commit 889993e with no other work on the machine that ran the runs before (ci-1ghz-3), and 20 minutes 14 seconds on d87eb53 (ci-1ghz-2), just over the aim; an earlier rehearsal without them took 18 minutes, and one on a loaded machine 39 minutes (see below).

## Targets and results

Each figure comes from the run named in the last column. [runs/runs.csv](runs/runs.csv) gives the commit of each run. The sign-off record [runs/signoff.csv](runs/signoff.csv) holds the figures of each configuration's last recorded whole run. Timing is sign-off's, with extracted parasitics, 5% OCV, 30 ps setup and 10 ps hold uncertainty, and the SRAMs' 10% derate. The SRAM views are typical-only, so every power and IR figure, and every path through an SRAM, is an estimate. B0 changes the slice alone and uses A0's egress engine, so the B0 column gives its slice and its top.

| Target | Limit | Revision A0 | Revision B0 | 1 GHz speed grade (B0) | Runs |
| --- | --- | --- | --- | --- | --- |
| Verdict: slice / egress engine / top | SIGNOFF PASS | PASS / PASS / PASS | PASS / (A0's) / PASS | PASS / PASS / PASS | slice-signoff-9, egress-signoff-7, top-signoff-5, b0-slice-signoff-1, b0-top-signoff-1; slice-1ghz-signoff-2, egress-1ghz-signoff-2, top-1ghz-signoff-2 |
| Die: slice / egress engine / top | at most 18,880 / 16,780 / 156,100 um² | 18,830 / 16,648 / 156,022 um² | 18,830 / – / 156,022 um² | 18,830 / 16,648 / 156,022 um², the 900 MHz outlines | the sign-off runs |
| Core clock, setup at SS: slice / egress engine / top | 1.111 ns (1.000 ns for the speed grade), slack at least 0 | +114.2 / +63.3 / +143.4 ps | +112.2 / – / +143.4 ps | 1.000 ns: +64.3 / +58.4 / +87.1 ps | the sign-off runs |
| Hold at FF: slice / egress engine / top | slack at least 0 | +8.8 / +8.7 / +13.9 ps | +8.8 / – / +13.9 ps | +9.7 / +8.9 / +13.0 ps | the sign-off runs |
| Flat timing across the levels, setup at SS and hold at FF | slack at least 0 | func +53.7 and +9.1 ps; shift +683.8 and +9.1 ps | func +53.7 and +9.1 ps; shift +683.8 and +9.1 ps | func +48.0 and +8.7 ps; shift +392.0 and +8.7 ps | flat-timing-a0-3, flat-timing-b0-2; flat-1ghz-3 |
| Lowest slice rate in the workload | at least 722 Mcells/s | 835 Mcells/s | 835 Mcells/s | 928 Mcells/s | testbench `workload` |
| XOFF latency | at most 6 cycles | 5 cycles | 5 cycles | 5 cycles | testbench, every run that raises XOFF |
| Utilization: slice / egress engine | 50%, held to 49.5% to 50.5% | 49.65% / 49.93% | 49.66% / – | 49.78% / 49.80% | the sign-off runs, own-checks-5, own-checks-b0-1; own-checks-1ghz-2 |
| Channels between partitions | plain, at most 12 um | 7.3 and 10.8 um, plain | the same top | 7.29 and 10.80 um, plain | own-checks-5 |
| SLVT share: slice / egress engine / top / block | at most 28% | 6.1% / 9.8% / 7.1% / 7.4% | 6.1% / – / 7.1% / 7.4% | 6.4% / 13.5% / 10.1% / 9.0%, within the level shares of 12% / 25% / 20% | own-checks-5, own-checks-b0-1; own-checks-1ghz-2 |
| Static IR drop, VDD and VSS: slice / egress engine / top | 0.5% / 0.5% / 1.5% | 0.44 and 0.44% / 0.23 and 0.25% / 0.76 and 1.40% | 0.44 and 0.44% / – / 0.76 and 1.40% | 0.49 and 0.47% / 0.22 and 0.23% / 0.79 and 1.41% | the sign-off runs |
| IR drop stacked through the levels | 2% | 1.84% on VSS at slice 1 | 1.83% on VSS at slice 1 | 1.89% on VSS at slice 1 | own-checks-5, own-checks-b0-1; own-checks-1ghz-2 |
| Power on the workload: slice / egress engine / top | | 109.9 / 7.4 / 450.1 mW | 109.9 / – / 449.9 mW | 118.6 / 8.0 / 485.7 mW | the sign-off runs |
| Router markers, DRC and LVS | none | none at every level | none at either level | none at every level | the sign-off runs; the DRC deck ran on the windows that sign-off samples (320 of 1,598 at the top, 40 of 198 in the slice, 36 of 180 in the engine), and on other draws in drc-seeds-1 |
| Mutants caught, all and control: slice / egress engine / top | 85% and 70% | 26 of 30 and 15 of 20 / 27 and 17 / 28 and 18 | 27 of 30 and 17 of 20 / – / 28 and 18 | 27 of 30 and 17 of 20 / 27 and 17 / 28 and 18 | the sign-off runs |
| Line and branch coverage: slice / egress engine / top | 90% | 98.7 and 97.5% / 100 and 98.5% / 99.2 and 98.3% | 98.8 and 97.6% / – / 99.2 and 98.4% | 98.8 and 97.6% / 100 and 98.5% / 99.2 and 98.4% | the sign-off runs |
| Cells as synthesized: slice / egress engine / top's own | estimates 20,000 / 22,000 / 12,000 | 26,213 / 61,019 / 3,117 | 26,238 / – / 3,117 | 26,468 / 61,019 / 3,134 | the sign-off runs |
| ECO cells on the routed slice (added or moved; removed; resized) | at most 200 added or moved | – | 44 added, none moved; 8 removed (renamed spares); none resized | – (a new implementation) | b0-slice-signoff-1 |
| `make signoff` from a clean checkout, wall time | one session with time to spare | 2 h 5 min for both revisions on the current machine, peak 32.9 GiB in use of its 47 (signoff-clean-4); 2 h 58 min and 34.5 GiB on the machine before (3 h 39 min in release-signoff-1, tops side by side) | (with A0) | `make signoff-1ghz`: 1 h 2 min after `make signoff` in its clone, peak 36.2 GiB in use (signoff-1ghz-4); 2 h 14 min from a clean clone on the machine before, peak 36.0 GiB (1 h 29 min in signoff-1ghz-2, which failed the top's footprint) | signoff-clean-4, signoff-clean-3; signoff-1ghz-4, signoff-1ghz-3 |
| Release bars (`signoff run --release`): top | SIGNOFF PASS | PASS | PASS | PASS on 889993e (the slice and the egress engine PASS); FAIL in release-1ghz-top-1 on a stop of the mutant check's RTL read | release-top-1, release-b0-top-1; release-1ghz-top-2, release-1ghz-slice-2, release-1ghz-egress-2, release-1ghz-top-1 |

## Building and checking

The flow needs the machine's installed tools: the sign-off command `signoff` and the synthesis, layout, simulation and equivalence tools with the open ones beside them, which [tools/README.rst](tools/README.rst) lists with their versions and steps. `make tools-check` fails on any that is missing. The build folder `build/` may be a link to a cache folder; every result is rebuilt from committed files.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | The test command: checks the tools (`make tools-check`), then runs `make -O -k -j 9 ci` with the machine's cores shared out between its steps |
| `make ci` | Every check of CI, side by side: lock, design rules, testbench and coverage at every level (`signoff run --only lock,design,bench,coverage`), the mutants of every level in runs of their own (`--only mutants`), the slice through global placement with its floorplan check and the equivalence of that netlist with the RTL, the early constraint checks at every level, the four-state reset check, and each of the own sign-off scripts failing on its bad inputs |
| `make -j 6 function` | The function checks alone: lock, design rules, testbench, coverage and mutants at every level |
| `make signoff` | Rebuilds every level of both revisions from a clean checkout to GDS, the ECOs included. It then runs the five whole sign-offs with `--record`: the two partitions and B0's slice side by side at 5 cores each, then the two tops one after the other on all 15 cores, since two tops side by side can run out of memory. Last come the flat timing of both revisions, the four-state and scan shift simulations, the own sign-off scripts and the hand-off. Each step's peak memory goes to `build/signoff/memory/`. It took 2 hours 5 minutes on the current machine with no other work, with at most 32.9 GiB in use (signoff-clean-4), and 2 hours 58 minutes on 15 cores of the machine before shared with other work, with at most 34.5 GiB in use by its processes (signoff-clean-3, [runs/signoff-clean-3.rst](runs/signoff-clean-3.rst)) |
| `make release` | `signoff run --release` on all five configurations in the order of `make signoff` (partitions side by side at 5 cores, then each top on 15), into `build/release`, after `make signoff` and with its record committed; `make release-NAME` runs one. The release's own runs (release-top-1 and the rest) used the earlier order, with the tops side by side at 7 cores |
| `make signoff-1ghz` | The 1 GHz speed grade from a clean checkout: its three levels and the 900 MHz abstracts, the two partitions' whole sign-offs with `--record` side by side at 7 cores, then the top's on 15, the speed grade's own checks (`own-checks-1ghz`), the footprint check (`footprint-1ghz`) and `make handoff-1ghz`, with each step's peak memory. 2 hours 14 minutes in signoff-1ghz-3; 1 hour 2 minutes in signoff-1ghz-4, in the clone of signoff-clean-4 with the 900 MHz abstracts already built |
| `make release-1ghz` | `signoff run --release` on the speed grade's three configurations in the order of `make signoff-1ghz` (partitions side by side at 7 cores, then the top on 15), into `build/release`, after `make signoff-1ghz` and with its record committed; `make release-NAME` runs one. 2 hours 22 minutes in release-1ghz-1, 2 hours 27 minutes in release-1ghz-2 |
| `make footprint-1ghz` | Each 1 GHz LEF abstract against its 900 MHz one: outline, every pin with its layer and shapes, supply pins included |
| `make own-checks-1ghz` | The speed grade's flat timing, reset check on its netlists, scan shift through every chain, and own scripts (utilization, channels, threshold mix with each level's share, clocks, stacked IR drop) |
| `make flat-timing-plan-1ghz` | B0's 900 MHz layouts timed flat with the 1 GHz constraints, with the worst slack of each class of path: the starting point of the speed grade's plan |
| `make handoff-1ghz` | The speed grade's hand-off folder `build/handoff/B0-1GHz`: each level's views, chain lists and a SHA-256 manifest |
| `make handoff` | Both revisions' hand-off folders, `build/handoff/A0` and `build/handoff/B0`: each level's views with its scan chain list, B0's ECO patches and equivalence results, and a SHA-256 manifest of each folder ([doc/integration.rst](doc/integration.rst)) |
| `make eco-b0`, `make eco-a0-eco2` | Revision B0 as ECO 1 and then ECO 2 on the routed A0 slice, and ECO 2 alone on A0, each proved equal to its RTL and shifted through every chain ([doc/revision_b0.rst](doc/revision_b0.rst)) |
| `make eco-patch-faults`, `make eco-bench-check` | The patch script's final comparison stopping a planted wrong gate at each ECO stage; B0's design descriptions, model case and RTL copies up to date and equal |
| `make LEVEL-handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of one level (`qm_slice`, `qm_egress`, `thika_qm`) |
| `make flat-timing` | Timing across the hierarchy from every level's routed netlist and parasitics, in both modes at SS and FF |
| `make own-scripts` | Utilization, channels, threshold mix, clocks and stacked IR drop on the routed levels ([doc/signoff_checks.rst](doc/signoff_checks.rst)) |
| `make own-scripts-b0`, `make xcheck-b0` | The same for revision B0: its slice's utilization, threshold mix and stacked IR drop, and the four-state reset check on B0's RTL and routed slice |
| `make model` | The reference model's self-test and the two Murphi models (outside CI) |
| `make xcheck scan-shift` | Four-state reset check, with later cells on ports with no open packet after power-on and after a core reset in mid-packet, and its planted faults; scan shift simulation through every chain |

CI aims at 20 minutes. Its steps run side by side under `make -j`, and `.ci/run` shares the machine's cores out between them: on 15 cores, 7 go to the top's mutants, 4 to each partition's, 3 to each level's other function checks and 2 to each early run. The mutants decide the length. Every mutant gets its own proof from the sign-off command before the bench runs on it, and the bench's runs (58 s a pass at the top, 21 s of it in `model`, whose 545 register accesses cannot be cut without dropping cases) are less than half of that time.

The latest rehearsal (run ci-packet-state-1) ran `bash .ci/run` from a clean clone of 69a6130 with an empty HOME and an empty build folder on all 15 cores, with no other work on the machine, and passed in 13 minutes 15 seconds, its steps taking 141 minutes of CPU time. Before it, run ci-1ghz-2 ran `bash .ci/run` from a clean clone of d87eb53 with an empty HOME and an empty build folder, on all 15 cores, with the speed grade's lock, design and early runs (`function-1ghz`, `early-1ghz`) part of `make ci` and no other work on the machine. It passed in 20 minutes 14 seconds, its steps taking 246 minutes of CPU time, against 16 minutes 19 seconds and 177 minutes on 14cc002 (ci-1ghz-1); the sign-off runs of this machine took about 1.5 times as long as before as well (signoff-1ghz-3). The steps of these rehearsals were not timed one by one; the table below is from the rehearsal of commit 0b069b9, which passed in 18 minutes 2 seconds with no other work on the machine:

| Step | Cores | Minutes from the start |
| --- | --- | --- |
| Mutants of the top, slice and egress engine | 7, 4, 4 | 18.0, 15.4, 16.0 |
| Lock, design rules, testbench and coverage of the top, slice and egress engine | 3 each | 9.8, 9.6, 9.7 |
| Early runs of the top, slice and egress engine | 2 each | 3.1, 8.1, 7.2 |
| Slice through global placement, floorplan check and equivalence | 4 | 1.5 |
| Four-state reset check, with the synthesis it waits for | 4 | 0.9 |
| Whole run | 15 | 18.0 |

The top's mutants decide the length. Earlier rehearsals on 8 cores of a machine loaded by other sign-off and layout runs (average load 22 and 26) took 39 and 51 minutes, and their steps took 213 minutes of CPU time in all, so on a loaded machine CI runs past the 20 minutes.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with its floorplan, clocking and derived sizes
- [doc/interface.rst](doc/interface.rst): what is seen at the ports and registers
- [doc/integration.rst](doc/integration.rst): the integration notes, on how the block is placed, connected, timed, powered and tested, and what the hand-off of revisions A0 and B0 holds
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them
- [doc/verification.rst](doc/verification.rst): the testbench's runs and what they check
- [doc/signoff_checks.rst](doc/signoff_checks.rst): the project's own sign-off scripts
- [doc/models.rst](doc/models.rst): the reference model and the protocol models
- [runs/](runs/): the run table and a record of each run that decided something
- [signoff/pending](signoff/pending): every open sign-off item, with its figure and cause
