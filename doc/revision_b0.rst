Revision B0 of the slice
========================

Revision B0 is A0 with the two functional changes that the requirements add after the RTL
freeze. They are made as a script on the routed A0 slice, so that the SRAMs, the ports, the clock tree and
the top's database stay as they are, and at most 200 cells of a partition are added or moved.
This note describes the spare cells that A0 carries for it, how the change is built and applied,
and what the trial on the current A0 measured. The trial runs ahead of the freeze, so its
figures will be taken again on the frozen A0.

The changes
-----------

Both changes sit in the arrival side of the slice (``qm_slice_arrival``). The interface gives
their rules (*Thika-QM interface*, XOFF and XON, and Revision B0).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Change
     - RTL
   * - XON waits for headroom
     - In the release pipeline's XON check (``qm_arrival_counts_release``), the threshold clause
       also needs headroom usage to be zero. The clause for S = H = 0 is unchanged.
   * - Sticky lossless-drop flag
     - ``LOSSLESS_DROP`` at slice word 0x02D (``qm_arrival_registers``): bit 31 is set by a
       lossless cell that passes the pointer check and fails, bits 5:0 load that cell's
       port-priority when the flag was clear or is being cleared in the same cycle, and a
       write with bit 31 set clears it. The word is ORed into the read data after the read mux.

The changes are the patch ``eco/b0/rtl.patch``, which make applies to a copy of ``rtl/`` in
``build/qm_slice_b0/rtl``. The sources in ``rtl/`` stay A0. Two details of the patch serve the change
on the routed database. The new read word joins ``cfg_rdata`` after the read mux rather than as
one more case in it, so that synthesis leaves the mux as A0 has it, and the word is kept as a
named net (``keep`` attribute), from which the patch takes its product term.

The flag loads in the decision cycle of the failing cell, one cycle before ``DROP_CELLS``
counts it. A clear also needs bit 31 of the written data, which A0 does not hold: its write
data register keeps bits 15:0 only, because no A0 setting is wider. B0 therefore has eight new
flops, not seven: the flag, its six port-priority bits, and bit 31 of the captured write data.

Spares in A0
------------

A0 places spare cells right after global placement and scan stitching (``flow/spares.tcl``,
sourced by the global placement stage when the level's settings list spare groups). Each group
is centred on the cells that its patterns name. The qm_egress settings list none.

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
``dont_touch``, so that repair leaves them alone. The spare flops are not ``dont_touch``, since the
tree builder stops on a ``dont_touch`` sink. Their D pins are tied low, their clock is the
free-running ``clk``, and after the clock tree each is on a leaf of the ungated tree next to the
counter loop (``clknet_leaf_96`` to ``98``) or the read path (``clknet_leaf_148``, ``149``).

Every spare flop joins a scan chain. The floorplan check wants every scan flop on a chain, and
a flop that a revision takes is then already stitched, as the requirements ask of new flops.
Each group's flops form a run spliced into the chain after the stitched flop nearest to the
group's centre, so the chains keep their ports. Chains 5 and 6 grow from 553 to 557 and 561
flops, under the 600 of the settings. The equivalence checks compare with ``scan_en`` held low,
where a spare flop reaches no output, so neither sees them: the sign-off's equivalence and RTL
checks counted 5,533 registers on the routed slice with spares, the same as the RTL (run
spares-1), and passed, as did its structure check.

.. list-table:: A0 with and without spares (flow's own figures, worst of SS and FF)
   :header-rows: 1

   * - Stage
     - Without spares (the slice's own build)
     - With spares (run spares-1)
   * - Placed, setup / hold
     - +95.8 / +5.1 ps
     - +95.8 / +5.1 ps
   * - Routed, setup / hold
     - +50.0 / +10.2 ps
     - +55.7 / +10.5 ps
   * - Routed cells
     - 30,044
     - 29,917
   * - CI layout: floorplan check, equivalence with the RTL
     - pass, pass
     - pass, pass

After legalization the counter loop's spares lie within 39.9 to 47.3 um in x and 64.0 to 67.5 um
in y, and the read path's within 103.5 to 110.8 and 61.0 to 64.3 um.

Building the patch
------------------

No tool computes a functional patch, so ``eco/functional_patch.py`` does. It reads the routed
A0 netlist and the netlist synthesized from the patched RTL, and pairs registers, macros and
ports by name. The new registers take the ``counter_loop`` spare flops in turn. Both netlists
are then simulated on the same 32,768 random values of those points, with the bits of each
64-bit word set at one of several densities, because compares of two wide values for equality
almost never come out true on uniform values. A point whose next state differs in the values is
changed. The other bits of a changed bus and every point that reads a new register go to the
solver (Z3), which found 13 more changed points that need a rare input, such as one register
address. Its counterexamples join the patterns.

Each change is then made as small as the two netlists allow:

#. A group of changed points that one net of A0 feeds is mended at that net with one AND or OR
   gate, whose other input is a net of A0 or of the new netlist.
#. A point whose new next state only adds ones to its old one gets an AO21 on its old data net,
   with two nets of the new netlist's cone as the product. A named net that is rarely one gets
   witnesses from the solver first, so that the values can pick its partner.
#. What is left is copied from the new netlist's cone, down to the nets whose values A0 already
   has.

Every net that the patch takes from A0 because it agrees in value, and every point that the
patch reaches, is proved by the solver before the patch is written. A pairing that fails is
dropped and the cone is copied one level deeper. Cells left driving nothing would be swept,
and the copied gates go onto free spares of the same function within 40 um of where they
belong.

Applying it
-----------

``flow/eco_b0.tcl`` loads the routed A0 database, removes the fill, and applies the patch:
nets, spare gates rewired, new cells at the centre of their pins, moved pins, and the spare
flops renamed to the registers of the new netlist, so that they pair with the RTL by name. The
captured write data bit joins the leaf of the other write data flops behind their clock gate.
An input port that the patch reads for the first time (``cfg_wdata[31]``) gets a port buffer,
as the layout gives every port one.

Repair then runs on the placement estimate for the patch's own cells: every A0 cell is held by
``dont_touch`` meanwhile, because without that the repair resized over 5,000 of them. The new
and resized cells are legalized with all other cells locked, the wires of every touched net are
removed, and global and detailed routing run incrementally. Fill goes back in, and the script
counts the cells added, moved, resized and removed against A0 and stops if a clock tree buffer
changed. The layout is timed at both corners on extracted parasitics.

``eco/eco.mk`` has the make targets: ``eco-b0`` builds all of the following in
``build/qm_slice_b0``, ``eco-b0-patch`` the patch, ``eco-b0-layout`` the database,
``eco-b0-equiv`` the equivalence of its netlist with the patched RTL, and ``eco-b0-scan`` a
scan shift through every chain of its netlist.

Trial on the current A0
-----------------------

The trial ran on A0 as built with spares from the current RTL (run spares-1), through
``make eco-b0`` in a build folder of its own (run b0-trial-1). The patch took 7 minutes, most of
it in the solver, and its layout half a minute.

Of the 7,772 points, 79 changed: the 64 XOFF flops, bits 5:0 and 31 of ``cfg_rdata``, and the
eight new flops. The values showed 66 of them. The XON change is one OR gate at the net of A0
that clears XOFF, with a net of A0 as its other input. Each read bit and each new flop got an
AO21, and the patch came to 20 new cells, 20 spare gates and the 8 spare flops, with 16 pins
moved and no cell removed.

.. list-table:: B0 on the routed slice (run b0-trial-1)
   :header-rows: 1

   * - Figure
     - A0 (spares-1)
     - B0
   * - Cells added, of them by the patch, port buffer and repair
     - 
     - 67: 20, 1 and 46
   * - Cells moved, resized, removed
     - 
     - 4 (unused spares, 54 nm by legalization), 0, 0
   * - Cells added or moved, against at most 200
     - 
     - 71
   * - Spares used
     - 
     - 20 gates, 8 flops
   * - Clock tree buffers
     - 280
     - 280, none moved or resized
   * - SRAMs and ports
     - 
     - unchanged
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0
   * - Setup and hold, worst of SS and FF, extracted
     - +77.6 ps, +9.4 ps
     - +56.4 ps, +10.0 ps
   * - Slew, capacitance and fanout violators
     - 
     - none
   * - Equivalence of the netlist with its RTL
     - equal
     - equal
   * - Scan shift, 10 chains of 552 to 561 flops
     - 
     - 0 errors in 625 cycles

A copy of the B0 netlist in which one read bit's AO21 has its product term cut (its second
input on the first) fails the same equivalence check, as not equivalent (run b0-fault-1). The
patch script's own final proof was not tried on a planted fault.

The worst setup path of B0 is in the link unit, which the patch does not touch. Rerouting moves
neighbouring wires, and the slack of that path fell by 21 ps. The captured write data bit is
the only sink that changed leaves: it left a free-running leaf for that of its clock gate. Hold
was repaired on the new input ``cfg_wdata[31]``, which had failed by 16.7 ps without it.

Open items
----------

- B0 has eight new flops, not seven, since the clear needs bit 31 of the write data. The
  counter loop's eight spare flops are all taken, and four remain by the read path.
- B0 is not signed off. It needs a sign-off configuration of its own with a ``[frozen]`` table,
  and ``cfg_wdata[31]`` leaves the list of unread inputs. Neither the testbench nor a gate
  simulation of B0 was run, only the equivalence with its RTL and the scan shift.
- The patch needs the solver Z3 on the path. Without it the patch step fails.
- The patch depends on the two netlists. On a first try on this synthesis the XON mend was
  missed because the search took only 600 nets, and the XOFF flops were copied bit by bit; it
  now takes up to 4,000. A frozen A0 may give another figure.
- The global placement stage of the make flow does not list ``flow/spares.tcl`` among its
  prerequisites, so a change of it alone does not rebuild the slice.
- The SRAM views are typical only, so the timing figures are estimates.
