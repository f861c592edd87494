Egress engine at 1 GHz on the 900 MHz outline
=============================================

The speed grade keeps the egress engine's 900 MHz die (113.346 by 146.88 um), so its cells and
taps may take at most 50.5% of the 16,090.8 um² core, 8,125.8 um², against the 8,034.7 um² of
the 900 MHz engine (egress-signoff-7). Timing at 1 GHz was never the problem: every trial met the
clock in the flow with 40 ps or more to spare. Area was.

The first run (egress-1ghz-1) synthesized revision B0's RTL for 1 GHz and took the 900 MHz
flow as it was. It routed at 51.11% of the core, 8,161.9 um² of cells. Synthesis had mapped
127 um² more than for 900 MHz (6,967.1 against 6,840.6 um²), and layout added the rest. Two
changes aimed at the repair did not help. Threshold swaps ahead of the rest of setup repair
(egress-1ghz-2) left the normal repair nothing to do, and it then removed none of the 1,209
buffers that it had removed before (8,190 um² at the tree against 8,135). Giving slack back
for area in placement and repair (``set_opt_config -spend_slack 1``, egress-1ghz-3) cost 38 ps
of setup and saved no area. Area recovery by ``repair_timing -recover_power`` ahead of hold
repair (egress-1ghz-6) was taken back by the tool, having saved nothing.

The hold repair after the tree was the cause. It inserted 1,445 buffers, 1.1% of the area, and
1,258 of them drive scan inputs. The engine has 32 clock gates, one for each group of 16 queues
in the counts and in the queue array, and the chains, stitched by location alone, joined flops
of two gate groups in 4,118 of their 7,906 links. The gated subtrees arrive up to 24 ps apart
within the tree's 30 ps bound, so such a link, launched early and captured late, misses the
10 ps hold margin:

::

   u_count.g_group[9].g_queue[11].count_q[14]/CLK   140.8  (gate of group 9)
   u_count.g_group[14].g_queue[3].count_q[13]/CLK   163.5  (gate of group 14)
   hold15115/Y (HB1xp67)                             +16.7  into .../count_q[13]/SI
   slack (MET)                                        22.4  after repair

A tighter skew bound of 15 ps (egress-1ghz-7) cut the hold buffers only to 1,240 and made the
tree larger. The gated subtrees still came out apart. The fix is in the chains. Each chain
now goes from its first flop to the nearest flop left, and a change of gate group counts as
10 um more distance. On the placed engine this leaves 622 links between groups, and the chains
grow from 15.0 to 19.3 mm of wire. A penalty of 5 um left 954 links and one of 20 um left 376
for 22.5 mm. Both figures come from the same model of the chains on that placement.

The engine is also synthesized for the 900 MHz clock now. That netlist is byte for byte the
900 MHz engine's, since B0 does not change the engine's RTL. It places 32 ps short of 1 GHz,
and the tree's repair closes that with threshold swaps.

.. list-table:: Flow figures, egress engine at 1 GHz (setup and hold from the routed extraction)
   :header-rows: 1

   * - Run
     - Change
     - Hold cells at the tree
     - Cell area at the tree (um²)
     - Routed cells and taps (um²)
     - Utilization
     - Setup, hold (ps)
   * - egress-1ghz-1
     - 1 GHz synthesis, 900 MHz flow
     - 1,170
     - 8,135
     - 8,224.5
     - 51.11%
     - +65.1, +9.9
   * - egress-1ghz-4
     - pins kept, only failing paths resized at global route
     - 1,512
     - 8,175
     - 8,230 (the flow's figure)
     - 51.15%
     - +50.4, +9.0
   * - egress-1ghz-5
     - synthesized for 900 MHz
     - 1,445
     - 8,083
     - not routed
     -
     -
   * - egress-1ghz-9
     - and chains kept within gate groups
     - 437
     - 7,983
     - 8,004.7
     - 49.75%
     - +45.5, +9.0

Runs 1 to 3 placed the pins by the flow's own pin placer. From run 4 on every pin stands where
the 900 MHz engine has it, and ``footprint-1ghz`` finds the abstract of run 9 equal to the
900 MHz one in outline and pins. The routed engine of run 9 has 13.5% SLVT cells, and its
global route added 335 hold buffers where run 4's added 909. These are the flow's figures,
not sign-off's. The whole run comes later.
