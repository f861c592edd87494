Second sign-off round of the top
================================

This round took up what the first sign-off of the top left open: the constraints of the
``reg_clk`` scan chain and of ``test_mode``, gate simulation from a random start, IR drop at
the partitions' real power, and the scan-enable slews. The top was built three times from
synthesis to GDS on the partitions' views, about five minutes a build, and each build was
judged by a partial sign-off run:

.. code-block:: text

   signoff run signoff/thika_qm.toml --only slack,electrical,crossings,clocks,ir,power -j 4 --out build/signoff/top-partial-N
   signoff run signoff/thika_qm.toml --only gatesim -j 4 --out build/signoff/top-gatesim
   signoff run signoff/thika_qm.toml --early build/thika_qm/final.def -j 4 --out build/signoff/top-early-N
   make flat-timing

Run top-partial-1 was on the top built on the slice views of 07:28 and the engine's of 07:24,
with the shift constraints in a first form (see below). Run top-partial-2 was on the top
rebuilt on the views of 07:51 (slice) and 07:54 (engine), with the constraints as committed.
Run top-partial-3 was on the top rebuilt once more on the slice views of 08:27, made from the
slice RTL with the new admission and XON rules, and the same engine views. A partial run takes
about 20 minutes, most of it in the IR analysis of VSS. The report lines below are those of
top-partial-2, and the third build is described at the end.

.. code-block:: text

   FAIL  crossings    8 of 9 items passed
   FAIL  electrical   13 of 14 items passed
   FAIL  slack        39 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=448.44 period_ns=1.111 setup_slack_ns=0.092549 hold_slack_ns=0.01192
   slack setup/func/SS   | 0.092549 ns, deq_req_queue[28] to u_pin_egress.req_queue[28]$_DFF_P_/D
   slack setup/shift/SS  | 0.65287 ns, u_pin_register.wdata[12]$_DFF_P_/QN to u_reg_bus.cfg_wdata[12]$_DFF_P_/D
   slack hold/func/FF    | 0.01192 ns, u_pin_ingress0.desc[11]$_DFF_P_/QN to u_pin_ingress0.desc[14]$_DFF_P_/SI
   electrical slew/func/SS | 0 pins over; worst clkbuf_3_1__f_clk/A 0.1013 ns (at most 0.32)
   ir drop/VDD           | 0.76814 % (at most 1.5), 5.38 mV at u_slice0 (101.79, 400.484)
   ir drop/VSS           | 1.404 % (at most 1.5), 9.83 mV at u_slice1 (101.79, 287.78)

Every item that judges the design passes. The three checks fail only on their pending rows,
under which nothing fails any more.

Constraints
-----------

Chain 60 threads the ``reg_clk`` flops of the register port, but its ``scan_in`` and
``scan_out`` were timed on ``clk``, where the 1,111 ps crossing bound applied from the ``clk``
arrival plus the port budget. Both bits are now timed on ``reg_clk``, with the budget of the
other test pins in each mode. In run top-partial-2 the path from ``scan_in[60]`` into
``u_pin_register.wdata[22]`` has 9.17 ns of setup slack at SS and 53 ps of hold slack at FF,
and the crossings check finds no unlisted crossing.

``test_mode`` reaches the reset bypass in front of the flops of both clocks, and had its shift
budget on ``clk`` only. It now has the same 4 ns budget on ``reg_clk`` as well. With two input
delays on the pin, the pairing of one clock's budget with the other clock's flops fell under the
crossing bounds, which were written from clock to clock. In shift mode those bounds now start at
the registers of each clock (``all_registers -clock``), so they still cover every register path
of the handshake, and the paths from ``test_mode`` are ordinary paths between two 10 ns clocks.
The early check passes sdc, constrained and exceptions on the routed top with this form.

With ``test_mode`` no longer in the way, flat timing showed the next miss in shift mode:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_slice0/u_arrival.u_registers.cfg_rdata[3]$_SDFF_PP0_
     685.8 v u_slice0/input3714/Y (HB1xp67_ASAP7_75t_SL)
    1536.2 v u_slice0/u_arrival.u_registers.cfg_rdata[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
    1111.0   max_delay
    -451.9   slack (VIOLATED)

With ``test_mode`` high the slice's synchronizer passes ``rst_n`` straight into the reset logic
of its register read, and the one-period bound of the reset covered that path from the top's
pin, 686 ps away from slice 0, to a register 850 ps inside the slice. The top's timing views do
not show it, since the slice's view has no arc from ``test_mode``. Timing ``rst_n`` on ``clk``
with the shift budget instead cleared the setup miss, but then the removal check at the slice's
synchronizer missed by 8.9 ps at FF in flat timing. Neither bound describes the test: the
tester holds both resets high through the shift, since a reset there would clear the
synchronizers' flops, which are in no chain. The shift constraints now hold ``rst_n`` and
``reg_rst_n`` at 1 by case analysis, and the partition reset bounds of shift mode, which then
matched nothing, are gone. Run top-partial-1, with the reset bound still in place, read +32 ps
in shift at SS from ``rst_n`` into ``u_pin_egress.req_valid[0]``.

Flat timing of the second build, with the committed constraints:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Worst path
   * - func, SS
     - +67.4
     - +21.1
     - the engine's queue counts (setup)
   * - func, FF
     - +294.0
     - +9.7
     - the engine's event groups and the slices' XON levels (hold)
   * - shift, SS
     - +644.5
     - +21.1
     - register port pin flops into the handshake's capture flops
   * - shift, FF
     - +888.0
     - +9.7
     - as in func

Gate simulation
---------------

The first sign-off ran at a commit whose testbench lowered both resets at time 0. From a random
start Verilator may see no falling edge on them, so the synchronizers' asynchronous reset did
not act before the first clock edge, and the assertion ``clearing |-> !release_valid`` in
``qm_arrival_counts_release`` (line 199 then, 203 now) was judged on random register contents.
The testbench has since raised both resets at time 0 and lowered them 0.1 ns later, for the egress
engine's gate simulation. We built the gate-simulation bench from its own command line on the
synthesized top twice, once with that change reverted and once as committed, and ran the
workload from the first three random starts:

.. code-block:: text

   reverted, start 3:  [1000] %Error: qm_arrival_counts_release.sv:203: Assertion failed in
                       thika_qm_tb.dut.u_u_slice2.u_arrival.u_release: 'assert' failed.
   committed, start 3: no assertion

So the cause was an assertion judged before reset had acted, and no change of the RTL is needed.

Run top-gatesim then passed 12 of 24 items, from every start and on both netlists. The other 12
fail from every start, and the testbench on the RTL fails the same 6 tests, five of them in the
same cycle, so they do not come from the netlists:

.. code-block:: text

   fail synth/test=incast,seed=3: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
     ERROR cycle 1889: slice 0 read address 48a, which holds no written cell
   fail synth/test=pool_pressure,seed=2: ... ERROR cycle 8942: slice 2 read address 11b3, ...

Both runs read the testbench of the working copy at the time, which held changes to the
scoreboard and the package that no commit had yet. The testbench as committed then failed the
workload on the register check of ``POOL_FREE``, which reads 0x6c0 where it expected 0x7c0,
since the RTL's ``POOL_SIZE`` reset value is now 1,760.

Run top-gatesim-2, on the same two netlists with the RTL and testbench of 01b4781 (the
testbench for the new admission and XON rules, and the link unit's release of a truncation
marker without a buffer read), passes all 24 items from every start. It fails only on the
pending row for gate simulation, which now covers nothing.

IR drop
-------

The IR analysis draws each partition's current at one point near its centre. Each slice counts
with the 109.6 mW of its last whole run and the egress engine with its 7.18 mW (``macro_mw``),
since no run of either judges the GDS that the top merges. The first top was judged on 9.9 mW.

.. list-table::
   :header-rows: 1

   * - Grid
     - Power (mW)
     - VDD
     - VSS
   * - M7 every 5.4 um, mesh every 10.8 um (first top)
     - 9.9
     - 0.55%
     - 0.52%
   * - the same grid
     - 441
     - 1.89%
     - not read
   * - mesh every 7.2 um
     - 441
     - 0.94%
     - 1.86%
   * - mesh every 7.2 um, M7 every 2.7 um (top-partial-1)
     - 441
     - 0.77%
     - 1.40%
   * - the same, engine at 7.18 mW (top-partial-2)
     - 448
     - 0.77%
     - 1.40%
   * - the same, third build (top-partial-3)
     - 449
     - 0.75%
     - 1.39%
   * - the same, each partition at its own run's power (top-partial-4)
     - 450
     - 0.76%
     - 1.40%

The bumps stay on a plain grid of 12 um pads at 32.4 um for each rail. A pair of bumps at each
partition's centre, tried in the round before, did not move the VSS figure and was dropped
from the bump script. The worst VSS point is the centre of slice 1, 18 um from the nearest VSS
bump column, and 0.1% of margin is left. At the specification's 2 mW per SRAM a slice would draw
about 40 mW, so the load is pessimistic.

Scan-enable slews
-----------------

The repair of the test pins' nets with the case analysis lifted is in the flow, and the
electrical check passes in both modes at every corner, with 0.101 ns as the worst slew of any
pin. On the flow's own parasitics at SS, the 1,295 loads of the ``scan_en`` tree reach at most
83.2 ps (``rebuffer167/A``) and the 23 loads behind ``test_mode`` 66.7 ps, against 320 ps.

Third build
-----------

The third build passes the same items, again failing only on the stale pending rows, and flat
timing passes in every mode and corner. The top now holds 12,016 cells, 8,886 of them buffers,
where the second build held 10,136. Gate simulation (run top-gatesim-3) passes all 24 items on
its netlists.

.. code-block:: text

   figures: power_mw=448.51 setup_slack_ns=0.118141 hold_slack_ns=0.001638
   slack setup/func/SS   | 0.1653 ns, u_egress/rel_valid[1] to u_slice1/rel_valid
   slack hold/func/FF    | 0.001638 ns, scan_in[39] to u_slice3/scan_in[9]
   slack setup/shift/SS  | 0.52679 ns, u_pin_register.addr[15]$_DFF_P_/QN to u_reg_bus.target[1]$_DFF_P_/D
   electrical slew/func/SS | 0 pins over; worst load_slew6696/A 0.0943 ns (at most 0.32)
   ir drop/VDD           | 0.75314 % (at most 1.5), 5.27 mV at u_slice0 (101.736, 400.484)
   ir drop/VSS           | 1.3911 % (at most 1.5), 9.74 mV at u_slice1 (101.736, 287.78)
   flat timing func SS: setup +67.4 ps, hold +21.1 ps
   flat timing func FF: setup +282.7 ps, hold +6.3 ps
   flat timing shift SS: setup +516.0 ps, hold +21.1 ps
   flat timing shift FF: setup +831.4 ps, hold +6.3 ps

Once the slice's whole run on its GDS of 08:26 and the engine's on its own GDS had both said
PASS, the configuration dropped ``macro_mw`` and each partition counted with its own run's power
(109.9 mW a slice, 7.31 mW for the engine). Run top-partial-4, on the same build, passes all six
checks outright, the pending rows being gone, with 450 mW in all and the drop at 0.76% on VDD
and 1.40% on VSS. The levels check alone (run top-levels) finds both partitions' runs PASS.

The hold slack at FF is 1.6 ps, on a scan input that goes through one buffer to slice 3's scan
pin. The flow's own final timing read 10.2 ps on it, and sign-off's extraction takes 8.6 ps
away. It passes, but with less margin than any other path.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-1
     - top-partial-2
     - top-partial-3
     - Limit
   * - Setup slack, func SS
     - -20.9 ps (``scan_in[60]``)
     - +92.5 ps
     - +118.1 ps
     - 0
   * - Setup slack, shift SS
     - -4.218 ns (``test_mode``)
     - +652.9 ps
     - +526.8 ps
     - 0
   * - Hold slack, FF
     - +4.8 ps
     - +11.9 ps
     - +1.6 ps
     - 0
   * - Unlisted crossings, func
     - 1
     - 0
     - 0
     - 0
   * - Worst slew, SS
     - 327 ps (9 pins over)
     - 101 ps
     - 94 ps
     - 320 ps
   * - IR drop, VDD and VSS
     - 0.55% and 0.52% at 9.9 mW
     - 0.77% and 1.40% at 448 mW
     - 0.75% and 1.39% at 449 mW (0.76% and 1.40% at 450 mW in top-partial-4)
     - 1.5%
   * - Flat timing, shift SS setup
     - -4.036 ns
     - +644.5 ps
     - +516.0 ps
     - 0
   * - Gate simulation
     - 0 of 24
     - 24 of 24 (top-gatesim-2)
     - 24 of 24 (top-gatesim-3)
     - 24 of 24

What stays open
---------------

- The pending rows for the top's slack, crossings, electrical, gate-simulation and levels checks,
  which these runs found stale, are gone from the pending list.
- The record waits for a whole run of the top.
- The partitions' views of the second build were made in the same make call as flat timing,
  which rebuilt both partitions from the sources of that moment without making their GDS again.
  The slice has since been rebuilt whole. The engine's rebuild gave the same DEF, and its own
  whole run found its GDS equal to that database, so only the GDS file's time is older.
- The hold slack of 1.6 ps at FF on ``scan_in[39]`` is the thinnest margin of the top.
- ``make flat-timing`` names the partitions' netlists and parasitics, so it rebuilds any
  partition whose sources have changed before it times the top.
- Not run here: DRC, LVS and the function and logic checks, which the whole run does.
