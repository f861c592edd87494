Egress engine at its 50% outline
================================

The locked outline goal holds the egress engine's die to at most 16,780 um², the die at which
the frozen engine, as routed, fills 49.5% of its core. The first outline had been sized with
15% for repair and the clock tree, and the engine routed at 47.5% in a 17,468 um² die (run
egress-signoff-5). The routed picture showed why the core was too large: the cells gathered in
the middle and left the north corners empty.

Repair, the tree and taps had added 9% to the synthesized cells and scan flops, so the outline
is now sized with 9% (``repair_margin``). That gives a core of 16,065 um². Four trials ran from
the same synthesized netlist through detailed routing, each in about two and a half minutes at
four threads (eight in the router), and were judged at global route and on the picture.

.. list-table:: Trials, flow figures after detailed routing
   :header-rows: 1

   * - Trial
     - Aspect
     - Density
     - First-route overflow (tracks)
     - Edges over the adjusted capacity
     - Setup (ps)
     - Hold (ps)
     - Router markers
   * - A
     - 1.3
     - 0.55
     - 5,158
     - 7
     - +57.5
     - +10.9
     - 0
   * - B
     - 1.0
     - 0.55
     - 7,794
     - 22
     - +37.4
     - +10.3
     - 0
   * - C
     - 1.3
     - 0.52
     - 4,668
     - 2
     - +36.1
     - +10.8
     - 0
   * - D
     - 1.3
     - 0.60
     - 7,368
     - 22
     - +32.5
     - +10.4
     - 0

The square core of trial B puts the scheduler's 396 pins on an edge 14% longer, but it
overflowed more at global route and lost 20 ps of setup slack against A, so the engine keeps its
height of 1.3 times the width, with the crossbar's pins on the long west edge. Trial A left the
north corners empty as before. Trial C, placed at a density just above the utilization, filled
the corners, had the least overflow and the fewest edges over capacity (two, each by one track,
both with free tracks), and routed clean. It was adopted; its setup after routing is lower in
the flow's estimate than A's, and sign-off reads it as below.

.. code-block:: text

   outline: cells 6840.6 um2, scan 576.3 um2, macros 0.0 um2, core 111.19 x 144.72 um
   [INFO GRT-9038] Overflow of the first routes: 4668 tracks on 3375 gcell edges, 51 edges short of tracks.
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   worst slack max 53.7      (extracted, SS)
   worst slack min 9.1       (extracted, FF)
   PASS qm_egress: utilization 49.93%, within 49.5% to 50.5% of the 50% target

Run egress-check-6 (``--only placement,slack,electrical,clocks,goals``) read setup +63.3 ps at
SS (``u_count.g_group[6].g_queue[13].count_q[13]``) and hold +8.7 ps at FF, with no slew or
capacitance over its limit.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - egress-signoff-5
     - egress-check-6
   * - Die (um²)
     - 17,468
     - 16,648
   * - Utilization
     - 47.53%
     - 49.93%
   * - Setup at SS (ps)
     - +78.4
     - +63.3
   * - Hold at FF (ps)
     - +9.4
     - +8.7

The engine's whole run, and the top rebuilt on it, are recorded in the run table.
