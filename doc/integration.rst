Thika-QM integration notes
==========================

For the chip, Thika-QM is one hard macro, ``thika_qm``, an L-shaped die that wraps the north-east corner of the packet buffer. The buffer fills the notch of the L and abuts the block along the notch's two edges. Inside, four slices stand in the west column and the egress engine in the east arm. The chip sees only the top's pins, and every functional pin is registered in a top flop placed next to it, so the block's timing at its boundary is that of a register and a short wire.

The figures of revision A0 come from its signed-off builds, the three whole runs on commit e477320: the top in run top-signoff-4, the slice in slice-signoff-8 and the egress engine, at its 50% outline, in egress-signoff-6. The flat timing and the project's own checks ran on the same layouts (runs flat-timing-a0-2 and own-checks-4). The release's runs, ``make signoff`` on a clean checkout of commit 073e76b (run release-signoff-1), rebuilt the same layouts and gave the same figures (top-signoff-5, slice-signoff-9, egress-signoff-7). Revision B0's slice and top passed in the same run (b0-slice-signoff-1 and b0-top-signoff-1), and B0's top has the timing of A0's.

Outline
-------

The die's bounding box is 339.12 by 460.08 um, and the notch takes its north-east corner from x = 203.472 um and y = 254.88 um, which is 40% of the width and 45% of the height. The L holds 128,187 um². The core keeps a margin of 1.08 um to the die edge. All coordinates below are in um from the die's south-west corner.

.. list-table:: Partitions in the top (A0)
   :header-rows: 1

   * - Instance
     - Master
     - Origin
     - Size
   * - ``u_slice0`` to ``u_slice3``
     - ``qm_slice``
     - x 12.096, y 349.92, 237.6, 125.28 and 12.96
     - 179.28 by 105.03
   * - ``u_egress``
     - ``qm_egress``
     - 202.176, 12.96
     - 113.346 by 146.88

Every partition is placed in orientation R0. The top's own logic fills the channels and the east arm between the egress engine and the notch.

Pins
----

Every signal pin of the top is 24 nm wide and 84 or 96 nm deep, on M4 on the vertical edges and on M5 on the horizontal ones, on the routing tracks of its layer. The supply pins are the M9 straps of the power mesh (see Power).

.. list-table:: Top pins (A0, from the LEF of the build that top-signoff-4 signed off)
   :header-rows: 1
   :widths: 26 10 8 26 8 22

   * - Ports
     - Dir
     - Width
     - Edge
     - Layer
     - Span
   * - ``ing_valid``, ``ing_desc``
     - in
     - 4, 96
     - west, each slice's beside it
     - M4
     - y 77.3 to 433.0
   * - ``xoff``
     - out
     - 256
     - west, each slice's beside it
     - M4
     - y 64.8 to 393.1
   * - ``buf_*`` of slices 0 and 1
     - out
     - 56
     - notch, west edge
     - M4
     - y 256.9 to 267.2 (slice 1), 351.9 to 362.3 (slice 0)
   * - ``buf_*`` of slices 2 and 3
     - out
     - 56
     - notch, south edge
     - M5
     - x 205.5 to 215.8 (slice 2), 224.2 to 234.6 (slice 3)
   * - ``deq_req_valid``, ``deq_req_queue``
     - in
     - 4, 32
     - south, under the egress engine
     - M5
     - x 205.8 to 314.8 for all ``deq_*``
   * - ``deq_req_ready``, ``deq_rsp_valid``, ``deq_rsp_desc``, ``deq_nonempty``
     - out
     - 4, 4, 96, 256
     - south, under the egress engine
     - M5
     - as above
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 1, 1, 16, 32
     - south-west corner
     - M5
     - x 51.9 to 59.9 for all ``reg_*``
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - south-west corner
     - M5
     - as above
   * - ``clk``, ``test_mode``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - south
     - M5
     - x 149.8, 186.3, 199.5, 201.1
   * - ``scan_in``, ``scan_out`` 0 to 39 and 56 to 60
     - in, out
     - 45 each
     - west, the slices' chains level with each slice
     - M4
     - y 2.2 to 445.4
   * - ``scan_in``, ``scan_out`` 40 to 55
     - in, out
     - 16 each
     - south, under the egress engine
     - M5
     - x 204.3 to 314.3

The partitions' pins face their neighbours inside the top. A slice has its descriptor, XOFF and scan pins on its west edge and all others on its east edge, all on M4. The egress engine has its crossbar pins on its west edge on M4, and its register bus, clock, reset and test pins on its north edge and its scheduler and scan pins on its south edge, on M5. Their supply pins are M6 straps. Partitions route on M1 to M6, the top routes signals on M2 to M7, and M8 and M9 carry the power mesh, so the chip routes no signal over the block.

The top's LEF abstract gives the bounding box as its SIZE (339.12 by 460.08 um) and obstructs every layer from the wells to Pad over the L alone, as two rectangles: x 0 to 339.12 um below y = 254.88 um, and x 0 to 203.472 um above it. The notch is free on every layer, so the packet buffer can be placed in it from the abstract. The layout tool writes the abstract as the whole box; the flow then cuts its obstructions to the die's outline from the routed DEF (``scripts/lef_outline.py``), and fails if a pin shape would lie outside the die. The partitions' abstracts are rectangles and stay as written.

Clocks
------

.. list-table:: Clocks and their latency at the pins (top-signoff-4)
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Mean arrival at the port registers, SS / TT / FF
     - Largest offset from that mean, SS
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - 396.7 / 301.8 / 247.6 ps
     - 24.3 ps (867 registers)
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - 184.5 / 141.2 / 116.8 ps
     - 4.4 ps (83 registers)

The latency is counted from the clock pin to the clock pins of the registers on port paths, with the parasitics of the routed top and its partitions' models. ``reg_clk`` is asynchronous to ``clk``. Its only crossing is the register handshake inside the block, which needs nothing from the chip. Across all 1,136 clock pins of the top the skew was 46.1 ps and the worst clock slew at TT 33.6 ps. The top's tree reaches each partition's clock pin early by that partition's own insertion delay, so the registers of all levels see ``clk`` together. In the flat timing of the same layouts (run flat-timing-a0-2) the mean arrival of every level lay between 0.2 and 15.5 ps after the top's registers at SS (*Thika-QM own sign-off checks*, Results).

Port budgets
------------

Each port's budget is the time that the outside takes of the clock period. We count it from the mean arrival of the clock at the block's registers, not from the clock pin. The constraints give every input and output delay a reference pin, the clock pin of the register whose arrival lies nearest that mean, so the tree's latency is part of the reference. For example, a descriptor flop in the ingress pipeline whose clock edge reaches it together with our port registers (396.7 ps after our ``clk`` pin at SS) may take 500 ps from that edge to our ``ing_desc`` pin. Its data must not change before that edge, since every minimum delay is zero. The chip's tree should therefore deliver ``clk`` to our pin early by our latency, as the top does for its own partitions.

.. list-table:: Budgets at the top and the worst slack at the pins (top-signoff-4)
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, of the period
     - Setup slack, SS
     - Hold slack, FF
   * - ``ing_valid``, ``ing_desc``
     - ``clk``
     - 500 ps
     - +273.3 ps
     - +28.6 ps
   * - ``buf_*``
     - ``clk``
     - 390 ps
     - +468.0 ps
     - +64.1 ps
   * - ``deq_req_valid``, ``deq_req_queue``
     - ``clk``
     - 555 ps
     - +178.6 ps
     - +43.6 ps
   * - ``deq_req_ready``, ``deq_rsp_*``, ``deq_nonempty``
     - ``clk``
     - 555 ps
     - +288.9 ps
     - +63.8 ps
   * - ``xoff``
     - ``clk``
     - 610 ps
     - +168.8 ps
     - +88.5 ps
   * - ``reg_*``
     - ``reg_clk``
     - 4 ns of 10 ns
     - +5.25 ns
     - +34.9 ps
   * - ``scan_in``, ``scan_out`` (functional mode)
     - ``clk``, chain 60 on ``reg_clk``
     - 555 ps
     - +164.6 ps
     - +27.4 ps

The least hold slack on an input is 27.4 ps on ``scan_in[39]``, then 28.6 ps on ``ing_desc[94]``, since the top's flow repairs hold after routing as sign-off times it, at FF alone (*Hold of the top's inputs at the fast corner*). In run top-signoff-3, before that stage, ``scan_in[39]`` had 1.6 ps. The constraints still take every minimum input delay as zero, so an input must be held at least until the clock edge at our registers. The slack above is the block's margin beyond that. In ``shift`` every port has 4 ns of the 10 ns period, the register port and chain 60 on ``reg_clk`` and all others on ``clk``, and ``test_mode`` has 4 ns on both clocks. ``rst_n`` and ``reg_rst_n`` have no budget. Their paths are bounded to one core period from the pin and have no hold check, because both resets are asserted asynchronously and released through synchronizers.

Inside the top every partition port is registered at both ends, and each partition counts 40% of the period (444 ps) for the outside of its ports, and 4 ns in ``shift``, from its own mean clock arrival. These budgets matter only to a flat analysis. Flat timing across the levels passed in both modes, with setup +53.7 ps at SS and hold +9.1 ps at FF in ``func`` (run flat-timing-a0-2, on the layouts of the three whole runs).

Packet buffer
-------------

The buffer abuts the notch. Slices 0 and 1 have their write and read addresses on the notch's west edge (M4) and slices 2 and 3 on its south edge (M5). Each slice's 28 pins form one group in the order ``buf_wr_valid``, ``buf_rd_valid``, ``buf_wr_addr`` bits 0 to 12 and ``buf_rd_addr`` bits 0 to 12 of that slice, at 0.384 um, which is every eighth track. Each pin stops 96 nm short of the notch edge, because the router takes the notch for an obstruction and a pin ending on it was both a short and an end-of-line fault. The buffer's wire must therefore reach 96 nm into the die. Each pin is driven through an output buffer from its pin register, which sits by the notch (*Thika-QM top level*, Pin registers). The outputs leave 390 ps of the period to the buffer, with +468.0 ps of slack at SS (run top-signoff-4). The buffer must clock its address registers together with our port registers, as the budgets assume.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port's side of the handshake. Both are active low, asserted asynchronously and released through two-flop synchronizers. A core reset alone returns all core state to its reset values and loses the cells and requests in flight, while the register side keeps its state and a pending register request completes once the core is out of reset. Descriptors are accepted, and ``deq_req_ready`` is high, from cycle 80 after ``rst_n`` rises, and the valid outputs, ``xoff`` and ``deq_nonempty`` are low within 3 cycles of ``rst_n`` falling. A register port reset alone drops ``reg_ack``, lets the core finish an access it has already taken without acknowledging it, and leaves traffic undisturbed. A request may be raised in the first ``reg_clk`` cycle after ``reg_rst_n`` rises. ``reg_clk`` must run while ``reg_rst_n`` is asserted. At power-up both resets are asserted, and ``reg_clk`` has at least three rising edges with ``reg_rst_n`` low before ``rst_n`` is released. The exact cycles are in *Thika-QM interface*, Resets, and the reasons in *Thika-QM top level*, Resets.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal (timing at SS is closed at 0.63 V). Power enters only through the M9 straps, which are the top's supply pins.

.. list-table:: Power grid of the top
   :header-rows: 1

   * - Layer
     - Straps
     - Serves
   * - M1, M2
     - rails along the rows
     - the top's own cells
   * - M5, M6
     - every 5.4 um
     - the top's own cells
   * - M7
     - 0.544 um every 2.7 um, across the whole die
     - the partitions' M6 supply pins, which it crosses
   * - M8, M9
     - 2 um every 7.2 um per rail, VDD and VSS 1.6 um apart
     - the mesh that carries all the current from the bumps

The IR analysis took bumps of 12 um on a grid of 32.4 um for each rail, the VSS grid offset by half a pitch both ways, with every pad inside the L. That gives 124 VDD and 112 VSS bumps, each feeding the straps of its rail under the pad at five points. ``scripts/bumps.py`` writes these points from the routed DEF, and the top's sign-off configuration lists them. The chip must feed the mesh at least as densely, or the drops below no longer hold.

.. list-table:: Static IR drop at the partitions' own power
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Share
     - Run
   * - Slice
     - 0.44%
     - 0.44%
     - 0.5%
     - slice-signoff-8
   * - Egress engine
     - 0.23%
     - 0.25%
     - 0.5%
     - egress-signoff-6
   * - Top, at 450.1 mW
     - 0.76% over slice 0
     - 1.40% over slice 1
     - 1.5%
     - top-signoff-4

The drops of the levels add. Stacked through them, the worst was 1.84% on VSS at slice 1 against the 2% of the requirements, and 1.20% on VDD at slice 0 (run own-checks-4). Of the top's 450.1 mW on the workload at TT, 447.2 mW are in the partitions, each counted with its own run's power (109.9 mW a slice in slice-signoff-8, 7.4 mW for the egress engine in egress-signoff-6).

Scan and test
-------------

Every flop except the synchronizers is a scan flop. In ``shift`` both ``scan_en`` and ``test_mode`` are high, both resets are held high, and ``clk`` and ``reg_clk`` run at 100 MHz. ``test_mode`` selects the reset bypass in front of the flops, ``scan_en`` is the test enable of every clock gate, and the SRAM enables are held off while ``scan_en`` is high, so shifting writes no memory. In functional operation both test pins must be low. The chains are stitched by location in the layout, each within one clock domain and one level.

.. list-table:: Scan chains of A0, from the hand-off's chain lists
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Scan flops
     - Bits of ``scan_in``, ``scan_out``
   * - Slice s
     - 10
     - 552 to 561
     - 5,541, 12 of them spares
     - 10s to 10s+9
   * - Egress engine
     - 16
     - 481 to 495
     - 7,906
     - 40 to 55
   * - Top, ``clk``
     - 4
     - 259 to 260
     - 1,039
     - 56 to 59
   * - Top, ``reg_clk``
     - 1
     - 84
     - 84
     - 60

The block has 61 chains with 31,193 flops. The longest chain takes 5.61 us to load at 100 MHz. A chain list gives each chain's flops in shift order from its ``scan_in`` bit, with the parity of the inversions up to each flop's output and at ``scan_out``. The scan shift simulation through every chain is part of sign-off.

Estimates from typical-only SRAM views
--------------------------------------

The 60 SRAMs (15 a slice) have one typical Liberty view that serves every corner, so a few results are estimates.

- The timing of every path into or out of an SRAM is an estimate. The constraints derate the SRAMs' own delays by 10% each way, which makes the clock-to-output 240 ps where the view gives 218 ps, and every SRAM input has the view's 50 ps hold time.
- Power and IR drop are estimates. Sign-off adds the locked 2 mW per SRAM to each macro's Liberty power, about 6.7 mW a macro, where the specification takes 2 mW in all, so the slice's 109.9 mW and every drop above are pessimistic. At 2 mW per SRAM a slice would draw about 40 mW.
- The kit's SRAM models have no layout, so the cells ``fakeram_256x64``, ``fakeregfile_128x64`` and ``fakeregfile_64x64`` are empty in every GDS, and the chip must supply their layouts.

The SPEF comes from one extraction, whose RC rules serve the slow and the fast corner alike.

Revisions
---------

Revision A0 is the frozen base, signed off at every level. Revision B0 is A0 with ECO 1 (XON also waits for headroom usage to reach zero) and ECO 2 (the sticky lossless-drop flag at slice word 0x02D), applied as scripts on the routed A0 slice (*Revision B0 of the slice*). The ports of every level, the SRAMs, the slice's clock tree and the top's database stay as in A0. Software sees only the two changes that *Thika-QM interface*, Revision B0 states.

.. list-table:: What B0 changes
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - A0
     - B0
   * - Slice
     - ``build/qm_slice``, signed off in slice-signoff-8
     - ``build/qm_slice_b0``: ECO 1 on the routed A0 slice, then ECO 2 on that. New GDS, netlist, SPEF, Liberty and routed SDC. The LEF must be A0's file, byte for byte, because the top's database was routed against it.
   * - Egress engine
     - ``build/qm_egress``, signed off in egress-signoff-6
     - A0's files
   * - Top
     - ``build/thika_qm``, signed off in top-signoff-4
     - A0's database, with the B0 slice merged into its GDS (``build/thika_qm_b0/final.gds``). The other files are A0's.

The B0 top's timing models are A0's. Every functional port ends at a top pin register, which B0 does not change, but the arcs of the slices' scan ports run into the slice models and were not written again from the B0 slice. On the signed-off A0 slice, B0 added 44 cells of the 200 allowed and moved none, and each ECO's netlist was proved equal to its own RTL (*Revision B0 of the slice*). The B0 top's sign-off configuration times it on the B0 slice's views.

Speed grade at 1 GHz
--------------------

The 1 GHz speed grade is revision B0's function with ``clk`` at 1.000 ns, built anew on B0's outlines (*Thika-QM specification*, Speed grade at 1 GHz). It is built to take B0's place in the chip unchanged: the die, every signal pin of every level on its layer, the partitions' supply pins, the top's M9 straps and the bump grid are those of the 900 MHz grade, and ``make footprint-1ghz`` compares each 1 GHz abstract with its 900 MHz one. The partitions' abstracts and the top's signal pins are equal, and since the grid fix below, the top's supply pins too. Software sees revision B0. What the chip sees differently:

.. list-table:: 900 MHz and 1 GHz at the pins
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Revision B0 at 900 MHz
     - 1 GHz speed grade
   * - ``clk`` in ``func``
     - 1.111 ns
     - 1.000 ns; ``reg_clk`` and the shift clock stay at 10 ns
   * - Mean arrival of ``clk`` at the port registers, SS / TT / FF
     - 396.7 / 301.8 / 247.6 ps (b0-top-signoff-1)
     - 432.6 / 326.0 / 265.4 ps, largest offset from the mean 15.0 ps at SS (top-1ghz-signoff-2)
   * - Time left inside the block after the outside's budget and 30 ps of uncertainty
     - ``ing_*`` 581, ``buf_*`` 691, ``deq_*`` 526, ``xoff`` 471 ps
     - ``ing_*`` 470, ``buf_*`` 580, ``deq_*`` 415, ``xoff`` 360 ps; the outside keeps the same 500, 390, 555 and 610 ps, and the register port its 4 ns of 10 ns
   * - Setup and hold slack of the top at SS and FF
     - +143.4 and +13.9 ps
     - +87.1 and +13.0 ps (top-1ghz-signoff-2)
   * - Power on the workload at TT
     - 449.9 mW, 109.9 mW a slice
     - 485.7 mW, 118.6 mW a slice (top-1ghz-signoff-2, slice-1ghz-signoff-2)
   * - Static IR drop of the top, VDD and VSS
     - 0.76% and 1.40%
     - 0.79% and 1.41% (top-1ghz-signoff-2)
   * - IR drop stacked through the levels, worst rail
     - 1.83% on VSS at slice 1
     - 1.89% on VSS at slice 1 (own-checks-1ghz-2)
   * - Latency at the pins, in cycles
     - XOFF within 6 cycles of the headroom charge (5 in the bench), a queue's nonempty bit within 6 cycles of an accepted request
     - the same cycles, so 10% less time: XOFF within 6.0 ns against 6.7 ns

The latencies at the pins are counted in ``clk`` cycles and do not change, because the speed grade has B0's RTL. The top's grid has its M8 straps every 6.0 um per rail against 7.2 um, from 3.4 um, below M9 straps that keep their 900 MHz positions, widths and ends, so the chip's bumps feed the same grid of feed points as at 900 MHz, and every abstract of the speed grade equals its 900 MHz one (run footprint-1ghz-3). The hand-off of the speed grade (``make handoff-1ghz``) is ``build/handoff/B0-1GHz``, with the same files for each level as B0's, named after the module, and the speed grade's own constraints in ``LEVEL.func.sdc`` and ``LEVEL.shift.sdc``. It has no ``eco`` folder, since it is a new implementation of B0's RTL and not an ECO.

Hand-off
--------

``make handoff`` builds both revisions' hand-off folders, ``build/handoff/A0`` and ``build/handoff/B0``, with a folder for each level named after it. A0's views are those that ``make LEVEL-handoff`` builds for each level. B0's slice comes from the ECO rules in ``build/qm_slice_b0`` and its top GDS from ``build/thika_qm_b0``, once ``make eco-b0`` has proved and shifted the B0 slice.

.. list-table:: Files of each level (``LEVEL`` is ``qm_slice``, ``qm_egress`` or ``thika_qm``)
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout, with the SRAM cells empty
   * - ``LEVEL.lef``
     - Abstract, with the pins and the occupied layers
   * - ``LEVEL.SS.lib``, ``LEVEL.TT.lib``, ``LEVEL.FF.lib``
     - Timing models at 0.63 V and 100 C, 0.70 V and 25 C, and 0.77 V and 0 C, without port drivers
   * - ``LEVEL.v``
     - Routed netlist, without fill
   * - ``LEVEL.spef``
     - Parasitics of the routed level
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of each mode as committed. They take the reference pins from the sign-off command's SDC helper (``at_mean_arrival``).
   * - ``LEVEL.routed.sdc``
     - Functional constraints as written after extraction, with each reference pin named
   * - ``LEVEL.scan_chains.json``
     - Scan chain list, the top's through its partitions' lists of the same revision

B0 also has a folder ``eco`` with the changes. It holds the RTL patch of each ECO (``eco1.rtl.patch``, ``eco2.rtl.patch``) and the netlist patch of each step on a routed slice. ``eco1.patch.tcl`` applies ECO 1 to the A0 slice and ``eco2.patch.tcl`` ECO 2 to the slice after ECO 1, which gives B0. ``eco2_alone.patch.tcl`` applies ECO 2 to the A0 slice, for a B0 without ECO 1. The build proves each step's netlist equal to its own patched RTL, and the hand-off keeps the checker's report and log of each (``eco1``, ``b0`` and ``eco2_alone``, ``.equivalence.json`` and ``.equivalence.log``). ``manifest.sha256`` in each revision's folder lists every file of that revision with its SHA-256, so ``sha256sum -c manifest.sha256`` in the folder checks what was received. ``scripts/handoff_manifest.py`` writes it, and fails if a listed file is missing or the folder holds a file that is not listed.

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - What it does
   * - ``make handoff``
     - Both revisions, as ``handoff-a0`` and ``handoff-b0``
   * - ``make handoff-a0``
     - A0's views of every level, their chain lists and the manifest
   * - ``make handoff-b0``
     - Revision B0 through ``eco-b0``, then its views, changes, chain lists and manifest
   * - ``make LEVEL-handoff``
     - A0's views of one level in ``build/LEVEL``
   * - ``make eco-b0``
     - B0's slice, both changes proved equal to their RTL and shifted through every chain
   * - ``make handoff-1ghz``
     - The 1 GHz speed grade's views of every level, their chain lists and the manifest, in ``build/handoff/B0-1GHz``
