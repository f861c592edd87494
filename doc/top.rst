Thika-QM top level
==================

The top level ``thika_qm`` holds the four slices (``u_slice0`` to ``u_slice3``) and the egress engine (``u_egress``) as hardened partitions, and a small amount of logic of its own: a register next to every functional pin, the wiring between the partitions, the shared-pool accountant with the top registers, and the register port with its clock crossing. Its RTL is in ``rtl/top``. The ports and registers that the outside world sees are specified in the interface document (Thika-QM interface), and this note explains how the top implements them.

Pin registers
-------------

Every top port except the clocks, resets and test pins passes through exactly one flop of the top, placed next to its pin. There is no other top stage on these paths, so port timing does not depend on where a partition keeps its own port registers. Each pin group is a module of its own, so that the layout can find it by name and place it along its edge.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Pins
     - Edge
     - Flops
   * - ``qm_pin_ingress``
     - ``u_pin_ingress0`` to ``3``
     - ``ing_valid``, ``ing_desc``
     - west, by each slice
     - 25 each
   * - ``qm_pin_xoff``
     - ``u_pin_xoff0`` to ``3``
     - ``xoff``
     - west, by each slice
     - 64 each
   * - ``qm_pin_buffer``
     - ``u_pin_buffer0`` to ``3``
     - ``buf_wr_*``, ``buf_rd_*``
     - notch
     - 28 each
   * - ``qm_pin_egress``
     - ``u_pin_egress``
     - ``deq_*``
     - south
     - 396
   * - ``qm_pin_register``
     - ``u_pin_register``
     - ``reg_*``
     - south-west corner, on ``reg_clk``
     - 83

The valid bits, ``xoff``, ``deq_nonempty`` and ``deq_req_ready`` have a synchronous reset. Descriptor, address and answer fields have none, because a valid bit qualifies each of them.

A dequeue request is accepted at the pins when ``deq_req_valid`` and ``deq_req_ready`` are both high at an edge. The ready that the scheduler sees is the egress engine's ready delayed by the pin flop, so the pin register ANDs the two before its flop and passes only accepted requests to the engine. The engine still gets its requests two registers after its own ready, and sizes its lane buffers for that.

Crossbar
--------

The enqueue, availability, answer and credit messages of each slice go straight to the egress engine, and the release commands come back the same way. Both partitions register these ports at their boundaries, so the top adds no stage and the release round trip stays at 7 cycles. If a route proves too long for one cycle in the layout, one top stage can be added each way, and both count in the round trip, which may not exceed 9 cycles.

Shared-pool accountant
----------------------

``qm_pool_accountant`` (``u_pool``) keeps the number of shared cells in use across the four slices. Each slice pulses ``pool_charge`` for a shared charge and ``pool_release`` for a shared release, at most one of each per cycle. The accountant registers the eight pulses, adds the charges and subtracts the releases from its count, and broadcasts the free count to all slices from a register:

``pool_free = max(0, POOL_SIZE - used - 32)``

The 32 cells are a guard for charges that are still on their way round the loop. Counting edges from the one at which a slice's decision register loads a shared charge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - slice decision register, which drives ``pool_charge``
   * - 1
     - accountant input register
   * - 2
     - count of shared cells in use
   * - 3
     - ``pool_free`` broadcast register
   * - 4
     - slice input register
   * - 5
     - the slice's limit registers
   * - 6
     - the arrival stage register that holds the limit in its compare offset
   * - 7
     - the slice's first decision register that is based on it

The loop is 7 edges long, of which the top takes 3, the path to the slice's input register 1 and the slice 3. A decision made at edge 7 sees every charge up to edge 0, so each slice can have at most 7 charges that the free count it is using does not show, and the four slices together at most 28. A charge needs a free count of at least 1, so at most ``POOL_SIZE`` − 33 + 28 = ``POOL_SIZE`` − 5 cells are in use, and the pool can never be overdrawn while ``POOL_SIZE`` stays constant. A scratch run of the four slices and the accountant, with every slice charging in every cycle, agreed. The pool was never overdrawn with the guard at 27, and at 26 it went one cell over. The guard of 32 therefore leaves room for one top stage on the charge or the broadcast path, which adds 4 unseen charges, but not for two. If ``POOL_SIZE`` is written below the cells in use, the free count is zero until enough cells have been released.

The accountant also holds the top registers ``POOL_SIZE``, ``POOL_USED`` and ``POOL_FREE`` of the interface document. ``POOL_FREE`` reads the broadcast register itself. A top register access is answered one cycle after its ``cfg_req``.

Register port
-------------

The register port runs on ``reg_clk`` (100 MHz), which is asynchronous to ``clk``. The handshake is the only clock crossing in the design. It is split into three modules:

- ``qm_pin_register`` holds the pin flops of the port on ``reg_clk``;
- ``qm_reg_handshake`` is the ``reg_clk`` side, with one request flop towards the core and a synchronizer for the core's done bit;
- ``qm_reg_bus`` is the ``clk`` side, with a synchronizer for the request and the register bus to the partitions.

A host request raises ``core_request``. The core sees it two edges later through its synchronizer (``qm_sync``) and captures the address, the write flag and the write data from the ``reg_clk`` pin flops. These are stable, because the host holds them while ``reg_req`` is high, so they cross as qualified data. The capture flops are behind a clock gate that opens only in that cycle. In the next cycle the core sends a one-cycle ``cfg_req`` to the target that ``reg_addr[15:12]`` selects, and waits for its ``cfg_ack``. It then captures the read data, behind a second clock gate, and raises ``core_done``, which it holds until ``core_request`` falls. The ``reg_clk`` side sees done through its own synchronizer, loads ``reg_rdata`` from the held read data, raises ``reg_ack`` and drops ``core_request`` in the same edge. ``reg_ack`` falls after the host lowers ``reg_req``. A new request is started only once the core has dropped done again, which it does as soon as it sees the request low.

Dropping ``core_request`` at the acknowledge, rather than when the host lowers ``reg_req``, means that a core reset after the acknowledge cannot repeat the access.

In the scratch testbench an access took 9 to 10 ``reg_clk`` cycles from ``reg_req`` rising to ``reg_ack`` falling, counted at the host.

Register bus
------------

The bus is on ``clk`` and has six targets. ``cfg_write``, ``cfg_addr`` (``reg_addr[11:0]``) and ``cfg_wdata`` are shared, and ``cfg_req`` is one bit per target.

.. list-table::
   :header-rows: 1

   * - ``reg_addr[15:12]``
     - Target
     - Answer
   * - 0 to 3
     - ``u_slice0`` to ``u_slice3``
     - ``cfg_ack`` 2 cycles after ``cfg_req``
   * - 4
     - ``u_egress``
     - ``cfg_ack`` 2 cycles after ``cfg_req``
   * - 5
     - ``u_pool``
     - ``cfg_ack`` 1 cycle after ``cfg_req``
   * - 6 to 15
     - none
     - completes at once and reads zero

The core side waits for the selected target's ``cfg_ack`` without a time limit, since every target answers within a fixed number of cycles. Only the selected target's ``cfg_rdata`` is taken.

Resets
------

``rst_n`` goes through ``u_reset_sync`` and ``reg_rst_n`` through ``u_reg_reset_sync`` (both ``qm_reset_sync``). The synchronizers assert at once and release two edges after their pin, and every other flop of the top has a synchronous reset on the synchronized signal. Each partition has its own synchronizer on ``rst_n`` with the same release, so the top and the partitions leave reset at the same edge.

A core reset clears the pin flops of the valid bits, ``xoff``, ``deq_nonempty`` and ``deq_req_ready`` at the first ``clk`` edge after ``rst_n`` falls, which is within the 3 cycles that the interface allows. It also returns the accountant and the register bus to their reset state. The read data held for the ``reg_clk`` side has no reset, so that it stays stable if the core is reset while the acknowledge is crossing. A request that is pending during a core reset stays high on the ``reg_clk`` side and is carried out when the core leaves reset.

A register port reset clears ``reg_ack``, ``reg_rdata`` and ``core_request``. The core finishes an access that it has already started and drops done when it sees the request low, so the access completes without an acknowledge. The first request after the reset waits until that has happened. The core side relies on ``core_request`` staying low for at least two ``reg_clk`` cycles after such a reset, which is far longer than any access, so that it always sees the request fall. The handshake itself keeps it low for those cycles, whatever the host does: ``core_request`` falls at the first ``reg_clk`` edge of the reset, the reset synchronizer holds it low for two edges after ``reg_rst_n`` rises, and the request then needs one more edge through its pin flop. A host request raised in the first ``reg_clk`` cycle after the reset is therefore acknowledged and carried out.

Scan and clock gates
--------------------

``scan_in`` and ``scan_out`` bits 0 to 39 go to the slices (10 each, slice s on bits 10s to 10s+9) and bits 40 to 55 to the egress engine. Bits 56 to 59 are the chains of the top's ``clk`` flops and bit 60 that of its ``reg_clk`` flops. These are stitched in the layout, so the RTL drives their ``scan_out`` bits low. The two clock gates of the register bus have their test enable on ``scan_en``.

Chain 60 is the only chain on ``reg_clk``, so its ``scan_in`` and ``scan_out`` bits are timed on ``reg_clk`` and those of the other chains on ``clk``. In shift mode ``scan_en`` and ``test_mode`` are high, and the tester holds ``rst_n`` and ``reg_rst_n`` high, since a reset would clear the synchronizers' flops, which are in no chain. ``test_mode`` selects the reset bypass in front of the flops of both clocks, so it has the 4 ns shift budget on each clock. The path from its ``clk`` budget to a ``reg_clk`` flop, or the other way round, is then an ordinary path between two 10 ns clocks. For that reason the handshake's crossing bounds in shift mode start at the registers of each clock rather than at the clock itself.

Power grid
----------

The top's own cells take their supply from the M1 and M2 rails and from M5 and M6 straps every 5.4 um. M7 straps of 0.544 um cross the whole die every 2.7 um and pick up the partitions' M6 supply pins. The top routes only a few signals over the partitions, on M7, so the dense straps cost little routing. The M8 and M9 mesh above carries all the current from the bumps, with 2 um straps every 7.2 um, which is the widest strap that the kit allows and the closest pair that its spacing allows. The bumps are 12 um pads on a 32.4 um grid for each rail, the VSS grid offset by half a pitch both ways. ``scripts/bumps.py`` writes them from the routed DEF as feed points for the IR analysis.

The IR analysis draws each partition's current at one point near its centre, so the drop of the top peaks over the slices. Each partition counts with the power of its own whole run on the GDS that the top merges, 109.9 mW a slice (run slice-signoff-8) and 7.44 mW for the egress engine (run egress-signoff-6). At the specification's 2 mW per SRAM a slice would draw about 40 mW, so this is a pessimistic load. In run top-signoff-4 the top drew 450.1 mW, and the drop was 0.76% on VDD (over slice 0) and 1.40% on VSS (over slice 1), against the top's share of 1.5%. With the first routed grid (M7 every 5.4 um and the mesh every 10.8 um) VDD read 1.89%, and a mesh every 7.2 um brought VDD to 0.94% but left VSS at 1.86% (*First sign-off of the top*, IR drop). The M7 straps at 2.7 um then took VSS to 1.40% (run top-partial-1).

Size
----

Synthesis of the top with the partitions as black boxes, at the slow corner, gave the figures below. They include no layout buffers.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells (partitions excluded)
     - 3,114
   * - Flops
     - 1,131 (947 of them pin registers)
   * - Clock gates
     - 2
   * - Area
     - 458 um2

After routing the top holds 10,762 cells in 1,131 um2, taps and fill aside (run top-signoff-4). Buffers are 7,620 of them, by the step that placed them: 1,589 for setup, 2,791 for hold (the hold stage after routing included), 2,109 for slew, 1,021 at the ports and 110 in the clock trees.
