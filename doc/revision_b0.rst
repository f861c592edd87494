Revision B0 of the slice
========================

Revision B0 is the frozen A0 slice with the two functional changes that the requirements add
after the RTL freeze, ECO 1 and ECO 2. Each change is a script run on a routed slice database,
starting from A0's database as signed off in run slice-signoff-7. The SRAMs, ports, pins,
outline and clock tree of the slice stay as in A0, and so does the top's database, into whose
GDS the B0 slice is merged. At most 200 cells of a partition may be added or moved, counted as
the sign-off's frozen check counts them.

The changes
-----------

Both changes sit in the arrival side of the slice (``qm_slice_arrival``). The interface gives
their rules (*Thika-QM interface*, XOFF and XON, and Revision B0).

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - ECO
     - Change
     - RTL
   * - 1
     - XON waits for headroom
     - In the release pipeline's XON check (``qm_arrival_counts_release``), the threshold clause
       also needs headroom usage to be zero. The clause for S = H = 0 is unchanged.
   * - 2
     - Sticky lossless-drop flag
     - ``LOSSLESS_DROP`` at slice word 0x02D (``qm_arrival_registers``): bit 31 is set by a
       lossless cell that passes the pointer check and fails, bits 5:0 load that cell's
       port-priority when the flag was clear or is being cleared in the same cycle, and a
       write with bit 31 set clears it. The word is ORed into the read data after the read mux.

Each change is an RTL patch of its own (``eco/eco1/rtl.patch``, ``eco/eco2/rtl.patch``), which
make applies to a copy of ``rtl/`` in the build folder of the stage. The sources in ``rtl/``
stay A0. Two details of ECO 2's patch serve the change on the routed database. The new read
word joins ``cfg_rdata`` after the read mux rather than as one more case in it, so that
synthesis leaves the mux as A0 has it, and the word is kept as a named net (``keep``
attribute), from which the patch takes its product term.

The flag loads in the decision cycle of the failing cell, one cycle before ``DROP_CELLS``
counts it. A clear also needs bit 31 of the written data, which A0 does not hold: its write
data register keeps bits 15:0 only, because no A0 setting is wider. ECO 2 therefore has eight
new flops, not seven: the flag, its six port-priority bits, and bit 31 of the captured write
data.

Stages
------

B0 is built in two stages, each a run of the same ECO script on a routed database. ECO 1 runs
on A0's database and writes ``build/qm_slice_b0/eco1``. ECO 2 then runs on ECO 1's database and
writes ``build/qm_slice_b0``, which is B0. ECO 2 also runs on A0's database alone and writes
``build/qm_slice_eco2``, the variant A0+ECO2 for the case that ECO 1 is not approved.

We build B0 in two stages rather than one stage that applies both patches, because each ECO
then has a database of its own, with its own count of cells, equivalence proof and timing. The
ECO 2 stage is one rule whose start is a parameter, so the variant A0+ECO2 is that same stage
on another start. The price is one more incremental route, which takes about a minute.

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - RTL of its copy
     - Build folder
     - Target
   * - ECO 1
     - A0 (``build/qm_slice``)
     - A0 + ECO 1
     - ``build/qm_slice_b0/eco1``
     - ``eco-b0-eco1``
   * - ECO 2, giving B0
     - ECO 1
     - A0 + ECO 1 + ECO 2
     - ``build/qm_slice_b0``
     - ``eco-b0``
   * - ECO 2 alone (A0+ECO2)
     - A0
     - A0 + ECO 2
     - ``build/qm_slice_eco2``
     - ``eco-a0-eco2``

Spares in A0
------------

A0 places spare cells right after global placement and scan stitching (``flow/spares.tcl``,
sourced by the global placement stage when the level's settings list spare groups). Each group
is centred on the cells that its patterns name.

.. list-table:: Spare groups of the slice
   :header-rows: 1

   * - Group
     - Placed next to
     - Scan flops
     - Gates
     - Tie cells
     - Centre (um)
   * - ``counter_loop``
     - ``u_arrival.xoff*``, ``u_arrival.decision_*``
     - 8
     - 36
     - 9
     - 43.9, 66.6
   * - ``register_read``
     - ``u_arrival.u_registers.cfg_rdata*``
     - 4
     - 38
     - 9
     - 107.6, 63.3

The gates are inverters, NAND2, NOR2, AND2, OR2, AOI21, OAI21, AOI22, OAI22, AO21, NAND3 and
NOR3 of the RVT library, with an XOR2 and a buffer by the counter loop and a NAND4 and a NOR4 by
the read path. Their inputs are tied low through tie cells of twelve inputs each, and they are
``dont_touch``, so that repair leaves them alone. The spare flops are not ``dont_touch``,
since the tree builder stops on a ``dont_touch`` sink. Their D pins are tied low and their
clock is the free-running ``clk``, so each is on a leaf of the ungated tree.

Every spare flop joins a scan chain. The floorplan check wants every scan flop on a chain, and
a flop that a change takes is then already stitched, as the requirements ask of new flops.
Each group's flops form a run spliced into the chain after the stitched flop nearest to the
group's centre, so the chains keep their ports. The equivalence checks compare with
``scan_en`` held low, where a spare flop reaches no output, so neither sees them.

Building the patch
------------------

No tool computes a functional patch, so ``eco/functional_patch.py`` does. It reads the routed
netlist of the start and the netlist synthesized from the stage's RTL copy, and pairs
registers, macros and ports by name. Both netlists are then simulated on the same 32,768
random values of those points, with the bits of each 64-bit word set at one of several
densities, because compares of two wide values for equality almost never come out true on
uniform values. A point whose next state differs in the values is changed. The other bits of a
changed bus and every point that reads a new register go to the solver (Z3), whose
counterexamples join the patterns.

New registers take spare flops. A register on the free-running clock takes the next free
spare of the counter loop. One behind a clock gate takes the free spare nearest to the other
registers of its gate, because its clock wire runs from the gate's leaf to the spare (see
Results). The spare flop is renamed to the register of the new netlist.

Each change is then made as small as the two netlists allow:

#. A group of changed points that one net of the start feeds is mended at that net with one
   AND or OR gate, whose other input is a net of the start or of the new netlist.
#. A point whose new next state only adds ones to its old one gets an AO21 on its old data
   net, with two nets of the new netlist's cone as the product.
#. What is left is copied from the new netlist's cone, down to the nets whose values the start
   already has.

Where several nets of the start carry the value that a copy needs, such as the buffered
copies of one signal, the patch takes the one driven nearest to the point being mended. Every net
that the patch takes from the start because it agrees in value, and every point that the patch
reaches, is proved by the solver before the patch is written. A pairing that fails is dropped
and the cone is copied one level deeper. Cells left driving nothing are swept.

A new gate is placed at the mean of one point a net: the driver of each input and the middle
of the loads of its output, so that a net with many loads weighs no more than one with a single
load. It goes onto a free spare of the same function within 20 um of that place, and the new
cells are placed again around the spares taken. A spare gate that an earlier stage took drives
loads, so it is no longer free. With a reach of 40 um, places at the mean of every cell on a
net, and the first net of the right value found, a mux bit of ECO 2 went from a spare by its
flop to a spare by the read path and back, and repair added 94 cells. With the three changes
above it adds 4.

The patch is a Tcl file of lists (``patch.tcl`` in the build folder), and its new cells and
nets are named after the ECO (``eco2_cell_34``, ``eco2_net_57``).

Before it writes the patch, the script compares the patched start with the new netlist once
more, at every point that a patched cell reaches, and stops if one differs. ``make
eco-patch-faults`` plants a fault for that comparison at each stage: ``eco/plant_patch_fault.py``
runs a copy of the script in which, just before the comparison, the first gate of the patch
with a partner of the same pins gets the partner's function (NAND2 and NOR2, AND2 and OR2, and
the same for three inputs). The check passes only if the copy ends with the comparison's error
and writes no patch. It caught the fault at ECO 1 (the spare OR2 that it takes made an AND2: 64
points differ) and at ECO 2 on ECO 1's database (``eco2_cell_26`` made a NOR2: 7 points
differ), and at ECO 2 alone on A0 (its ``eco2_cell_26`` made a NAND2: 14 points differ). With the comparison's error turned into a message in a scratch copy, the check failed,
saying that the script wrote its patch with the fault in it.

Applying it
-----------

``flow/eco.tcl`` loads the start's database (``ECO_START``) at both corners, removes the fill,
and applies the patch: nets, spare gates rewired, new cells at their places, moved pins, and
the spare flops renamed. A flop behind a clock gate moves to the leaf of a register of that
gate, and its scan input is left to the hold repair, because it now meets a later clock than
its chain neighbour. An input port that the patch reads for the first time (``cfg_wdata[31]``)
gets a port buffer, as the layout gives every port one.

Repair then runs on the placement estimate for the patch's own cells and nets only. Every cell
of the start is held by ``dont_touch`` and locked, and so is every net that the patch did not
touch. Without that, the repair resized over 5,000 of A0's cells, buffered A0's own paths, and
shifted a spare by one site. The patch's paths get 15 ps more hold margin than the flow's,
because the estimate ran 11 ps optimistic on the path from ``cfg_wdata[31]`` into its flop on
the gated leaf. The new cells are legalized, the wires of every touched net are removed, and
global and detailed routing run incrementally. Fill goes back in, the script counts the cells
added, moved, resized and removed against the start, and it stops if a clock tree buffer
changed. It then writes the database, DEF and netlist, extracts parasitics and writes the
SPEF and routed SDC for the views, and times the layout at both corners.

Results
-------

Each stage was built by its make target with the scripts of commit 7404196, on the A0 slice of
run slice-signoff-7. B0 and A0+ECO2 were judged by the sign-off's checks of the layout (frozen,
placement, macros, grid, routing, parasitics, slack, electrical, clocks and goals), each with
its build folder in the B0 slice's configuration, and every check passed (runs b0-layout-2
and eco2-layout-1). The two stages of B0 were also counted alone, ECO 1 against A0 with its
slack (run b0-layout-eco1-1) and ECO 2 against ECO 1 (run b0-layout-eco2-1). There the frozen
check of ECO 1 failed only because the spare flops listed under ``except`` are untouched by
ECO 1, and the die-area goal had no figure, since placement was not run.

ECO 1 changes the next state of the 64 XOFF flops. The patch mends all of them at one net of
A0 with the spare OR gate ``spare_counter_loop_OR2x2_ASAP7_75t_R_1``, whose other input is
also a net of A0, and moves one pin. It adds no cell. ECO 2 changes 15 points: its eight new
registers and bits 5:0 and 31 of ``cfg_rdata``. The first port-priority bit's load enable is
copied from the new netlist, and every other point gets an AO21 on its old data net.

.. list-table:: The stages on the frozen A0 slice
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ECO 1 on A0
     - ECO 2 on ECO 1
     - B0 against A0
     - ECO 2 alone on A0
   * - Points changed
     - 64
     - 15
     - 79
     - 15
   * - Spare gates, spare flops taken
     - 1, 0
     - 17, 8
     - 18, 8
     - 20, 8
   * - Cells of the patch, port buffer, repair
     - 0, 0, 0
     - 31, 1, 4
     - 31, 1, 4
     - 21, 1, 7
   * - Cells added, moved, resized, removed (sign-off)
     - 0, 0, 0, 0
     - 44, 0, 0, 8
     - 44, 0, 0, 8
     - 37, 0, 0, 8
   * - Cells added or moved, at most 200
     - 0
     - 44
     - 44
     - 37
   * - Nets rerouted
     - 4
     - 121
     - 125
     - 101
   * - Equivalence with the stage's RTL
     - equivalent
     - equivalent
     -
     - equivalent
   * - Scan shift, 10 chains of 552 to 561 flops
     - 0 errors
     - 0 errors
     -
     - 0 errors
   * - Setup, hold (flow, extracted, worst of SS and FF)
     - +83.8, +7.1 ps
     - +83.6, +7.1 ps
     -
     - +92.8, +7.1 ps
   * - Setup, hold (sign-off)
     - +112.7, +8.8 ps
     -
     - +112.2, +8.8 ps
     - +114.2, +8.8 ps

The sign-off counts the eight spare flops that ECO 2 renames as eight cells removed and eight
added, so 8 of its 44 and 37 added cells are spare flops that stayed where they were. The clock
tree keeps its 276 buffers in every stage, with no buffer moved or resized. The router's
checker finds no marker, open or short in B0 or in A0+ECO2. A0 as signed off has setup +114.2
ps and hold +8.8 ps. ECO 1 costs 1.5 ps of setup on the paths from ``update_port_priority`` to
the XOFF flops, because its OR gate takes one of its inputs from a NAND3 on those paths, which
then drives a second load. ECO 2 costs 0.5 ps on its own and none on A0 alone, and hold stays
within 0.01 ps of A0's. The scan shift simulation runs 625 cycles through all 5,541 scan flops
of the 10 chains, with the renamed spares among them.

The new flops join existing leaves. The flag and its port-priority take the counter loop's
spare flops 0 to 6 on the free-running tree. Bit 31 of the write data takes the read path's
spare flop 3 and moves to the leaf of the capture gate ``u_capture_gate``, whose registers
stand at x = 156 to 176 um. On the counter loop's flop 7, 129 um from the gate, its clock pin
saw a slew of 96.7 ps at TT against the sign-off's 60 ps (run b0-layout-1). On the read path's
flop it sees 50.4 ps, the worst clock pin of B0.

The B0 slice's LEF abstract came out the same file as A0's. The top's GDS rule, which compares
them, was seen to stop on a copy of the B0 LEF one site wider.

Make targets
------------

``eco/eco.mk`` gives every stage the same targets, named ``eco-STAGE`` with the stages
``b0-eco1``, ``b0`` and ``a0-eco2``. Make builds a stage's start first, so ``eco-b0`` also
builds ECO 1.

.. list-table::
   :header-rows: 1

   * - Target
     - Builds
   * - ``eco-STAGE-patch``
     - the RTL copy, its synthesis and the functional patch
   * - ``eco-STAGE-layout``
     - the patched database, DEF, netlist, SPEF and routed SDC
   * - ``eco-STAGE-equiv``
     - the equivalence of the patched netlist with the stage's RTL
   * - ``eco-STAGE-scan``
     - a scan shift through every chain of the patched netlist
   * - ``eco-STAGE``
     - both checks; ``eco-b0`` also runs them on ECO 1
   * - ``eco-STAGE-views``
     - LEF abstract and Liberty at SS, FF and TT, each corner in a session of its own
   * - ``eco-STAGE-gds``
     - the stage's GDS
   * - ``build/thika_qm_b0/final.gds``
     - the B0 top: A0's top DEF with the B0 slice and A0's egress engine merged in
   * - ``b0-handoff``
     - B0's slice views and GDS and the top's GDS

The top's GDS rule first compares the B0 slice's LEF with A0's, byte for byte, and stops if
they differ, because the top's database was routed against A0's abstract.

Sign-off
--------

``signoff/qm_slice_b0.toml`` is the B0 slice's configuration, with the slice's locked limits.
Its ``[frozen]`` table starts from A0's routed DEF and keeps the ports, pins, pin order,
outline, clock tree and the placement of A0's cells, and a goal holds the cells added or moved
to at most 200. The eight spare flops that ECO 2 renames count as removed and added, and they
and their new names are listed under ``except``. ``signoff/thika_qm_b0.toml`` is the B0 top's:
A0's top database and netlist, the B0 top GDS, the B0 slice's views, and the levels check on
the B0 slice's whole run (``build/signoff/qm_slice_b0``) and the egress engine's A0 run
(``build/signoff/qm_egress``).

Whole runs
----------

Both B0 configurations passed a whole run with ``--record`` in ``make signoff`` on a clean
checkout of commit 073e76b (run release-signoff-1): the B0 slice in run b0-slice-signoff-1 and
the B0 top in run b0-top-signoff-1, each ending in SIGNOFF PASS. The slice's frozen figures were
44 cells added, 8 removed, none moved and none resized, with 0 changes to ports, pins, pin
order, outline, clock tree and placement. It had setup +112.2 ps at SS, hold +8.8 ps at FF,
109.9 mW and 0.44% of IR drop. The top was timed on the B0 slice's views, with setup
+143.4 ps and hold +13.9 ps, and its levels check passed on both partitions' runs. Flat
timing of B0 (run flat-timing-b0-2) and its four-state reset check (run xcheck-b0-1) passed.
Both B0 configurations then passed the release bars on commit 165f701, which adds their record:
the slice as run release-b0-slice-1 and the top as run release-b0-top-1, each SIGNOFF PASS with
its record check passed.

Open items
----------

- The patch needs the solver Z3 on the path. Without it the patch step fails. The patch
  script's final comparison was tried on one planted fault per stage (``make
  eco-patch-faults``), a gate of the wrong function; the equivalence check of the stage's
  netlist with its RTL stands behind it.
- The patch follows the two netlists, so its choices differ from start to start. For the same
  port-priority bit, ECO 2 copied 19 cells in B0 and 12 alone on A0.
- The clock pin of bit 31 of the write data, at 50.4 ps, has the least slew margin of the
  slice.
- The SRAM views are typical only, so the timing figures are estimates.
