# Thika-QM

Thika-QM is the cut-through queue manager of a 32-port 100GbE switch with lossless RoCE priority flow control, built in ASAP7 for 900 MHz at the slow corner. Four identical ingress slices admit one 256-byte cell each per cycle, charge it to its port-priority's guaranteed, shared or headroom allowance, raise and release XOFF, and link it into one of 256 egress queues before the packet's last cell has arrived. An egress engine counts every queue's cells and answers the egress scheduler's dequeue requests on four lanes. The slices and the egress engine are hardened partitions; the top carries the pin registers, the crossbar, the shared-pool accountant and the register port.

![Routed top level](doc/images/thika_qm-routed.png)

The picture shows the routed top: the four slices stacked in the west column, the egress engine in the east arm against the south edge, and the packet buffer's notch empty at the north-east corner.

## Targets and results

Figures are from the runs named in the last column, on the commits that [runs/runs.csv](runs/runs.csv) gives for them. Timing is sign-off's, with extracted parasitics, 5% OCV, 30 ps setup and 10 ps hold uncertainty and the SRAMs' 10% derate; the SRAM views are typical-only, so power and IR figures are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS (slice / egress engine / top) | 1.111 ns, slack at least 0 | +65 ps / +78 ps / +60 ps | slice-signoff-2, egress-signoff-2, top-route-1 |
| Hold at FF (slice / egress engine / top) | slack at least 0 | +7 ps / +9 ps / +7 ps | slice-signoff-2, egress-signoff-2, top-route-1 |
| Flat timing across the levels, functional mode | slack at least 0 | setup +39.7 ps (SS), hold +7.4 ps (FF) | top-flat-1 |
| Flat timing, scan shift | slack at least 0 | fails on `test_mode` into `reg_clk` flops (constraints) | top-flat-1 |
| Lowest slice rate in the workload | at least 722 Mcells/s | 835 Mcells/s | testbench `workload` |
| XOFF latency | at most 6 cycles | 5 cycles | testbench, every run that raises XOFF |
| Release round trip of one queue | at most 9 cycles | 7 cycles | testbench `four_lanes` |
| Utilization (slice / egress engine) | 50% | 49.6% / 47.5% | slice-signoff-2, egress-signoff-2 |
| Static IR drop (slice / egress engine) | 0.5% each | 0.72% / 0.20% | slice-signoff-2, egress-signoff-2 |
| Router markers and DRC (slice / egress engine / top) | none | none / none / none | slice-signoff-2, egress-signoff-2, top-route-1 |
| Mutants caught (slice / egress engine / top) | 26 of 30 | 24 / 26 / 28 | mutant runs of the verification note |
| Line and branch coverage | 90% | slice 97.9% and 95.8%, egress 100% and 98.5% | mutant runs of the verification note |
| Cells as synthesized (slice / egress engine / top's own) | planned 20,000 / 22,000 / 12,000 | 25,872 / 61,019 / 3,119 | slice-signoff-1, egress-place-3, top-place-2 |


## Status

No level is signed off yet: no whole `signoff` run has given SIGNOFF PASS. Every open item stands in [signoff/pending](signoff/pending) with its figure and cause, and the run records in [runs/](runs/) give the report lines behind them. The figures above come from the runs named, on commits up to 6cf6456.

Closed:
- The specification, the interface, the plan review (R1 to R17) and the review of the changes made during RTL design (R18 to R25), each finding with the test or run that covers it.
- The Python reference model, with six generated cases that the testbench replays, and two Murphi models (the release protocol between the egress engine and a slice, and the slice's link pipeline), both passing and each shown to reject eleven broken variants.
- The full-size RTL of all three levels, with 60 SRAMs: 25,900 synthesized cells per slice, 61,000 for the egress engine and 3,100 of the top's own.
- The self-checking testbench: twelve runs pass at every level, in Verilator and four-state in Poppy, with 835 Mcells/s per slice and XOFF within 5 cycles.
- Constraints by mode, and the flow through clock tree, routing, GDS and per-corner views at every level, with no router marker at any level. The egress engine's second whole run passed timing, layout, power, IR drop and the decks.
- Four-state reset check and scan shift simulation through every chain, each shown to fail on a planted fault.

Open:
- Slice IR drop of 0.72% against its 0.5% share (slice-signoff-2), at the SRAM clock buffers by the north macros.
- Slice mutants: 24 of 30 caught against 26; the survivors and their causes are in the verification note.
- The egress engine needs a whole run on the current testbench, which now passes its gate simulation and mutant bars, and a recorded row in runs/signoff.csv.
- The top's first whole run, and the levels check, which waits for both partitions to pass.
- Flat timing in scan shift mode fails on `test_mode` into the `reg_clk` flops, a constraint fault of the top (top-flat-1).
- The RTL is not frozen, and revisions A0 and B0 (the two ECOs) are not started.
- The design is above the requirement's estimate of 114,000 cells (about 167,000 synthesized), mainly from the egress engine's per-queue state and count update; the specification derives why.


## Building and checking

The flow needs the machine's installed tools: the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst) lists with their versions, and OpenROAD, Verilator and KLayout. The build folder `build/` may be a link to a cache folder; every result is rebuilt from committed files.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | The test command: installs what it uses, then runs `make -j 3 function` and `make ci` (about 50 minutes) |
| `make -j 3 function` | Lock, design rules, testbench and mutants at every level (`signoff run --only lock,design,bench,mutants`), the levels side by side |
| `make ci` | The slice through global placement with its floorplan check and the equivalence of that netlist with the RTL, the early constraint checks at every level, and the four-state reset check |
| `make signoff` | Rebuilds every level from a clean checkout to GDS and runs the whole sign-off and the project's own checks at every level |
| `make model` | The reference model's self-test and the two Murphi models (outside CI, about 4 minutes) |
| `make flat-timing` | Timing across the hierarchy from every level's routed netlist and parasitics |
| `make xcheck scan-shift` | Four-state reset check and scan shift simulation through every chain |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with its floorplan, clocking and derived sizes
- [doc/interface.rst](doc/interface.rst): what is seen at the ports and registers
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them
- [doc/verification.rst](doc/verification.rst): the testbench's runs and what they check
- [doc/models.rst](doc/models.rst): the reference model and the protocol models
- [runs/](runs/): the run table and a record of each run that decided something
- [signoff/pending](signoff/pending): every open sign-off item, with its figure and cause
