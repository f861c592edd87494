# Thika-QM

Thika-QM is the cut-through queue manager of a 32-port 100GbE switch with lossless RoCE priority flow control, built in ASAP7 for 900 MHz at the slow corner. Four identical ingress slices admit one 256-byte cell each per cycle, charge it to its port-priority's guaranteed, shared or headroom allowance, raise and release XOFF, and link it into one of 256 egress queues before the packet's last cell has arrived. An egress engine counts every queue's cells and answers the egress scheduler's dequeue requests on four lanes. The slices and the egress engine are hardened partitions; the top carries the pin registers, the crossbar, the shared-pool accountant and the register port.

![Routed top level](doc/images/thika_qm-routed.png)

The picture shows the routed top: the four slices stacked in the west column, the egress engine in the east arm against the south edge, and the packet buffer's notch empty at the north-east corner.

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

## Building and checking

The flow needs the machine's installed tools: the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst) lists with their versions, and OpenROAD, Verilator and KLayout. The build folder `build/` may be a link to a cache folder; every result is rebuilt from committed files.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | The test command: installs what it uses and runs `make ci` |
| `make ci` | Testbench, lock and design rules at every level (`signoff run --only lock,design,bench,mutants`), the slice through global placement with its floorplan check and the equivalence of that netlist with the RTL, the early constraint checks at every level, and the four-state reset check |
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
