Hold of the top's inputs at the fast corner
===========================================

Run top-signoff-3 passed hold at FF by 1.6 ps, on ``scan_in[39]`` into slice 3's scan pin
through one buffer, where the flow's own extraction had read 10.2 ps. We timed that path again
on the same routed top, at FF with one corner loaded, once with the flow's SPEF and once with
sign-off's:

.. code-block:: text

                                          flow SPEF    sign-off SPEF
   launch (reference register's clock)    236.6 ps     238.5 ps
   capture (u_slice3/clk)                 167.3 ps     170.9 ps
   library hold time (slice view)          73.3 ps      73.3 ps
   slack                                    3.2 ps       1.6 ps

The parasitics account for 1.6 ps. The rest comes from the corners loaded. The flow's
extraction and repair load the slow and fast corners in one session, and there the timer
launched the input from its reference register 7.0 ps later at FF (243.6 ps) than that
register's early arrival at FF (236.5 ps), which is what sign-off takes with one corner. Both
pick the same reference register, ``u_pin_egress.req_queue[29]``. So every top input reads about
7 ps more hold slack in the flow than in sign-off, and repair to a 10 ps margin left 1.6 ps.
Driver, view and derate were the same in both.

Two changes followed. The repair at the tree and at global route measures that offset on the
input path with the least hold slack and adds it to the margin (``top_hold_margin`` in
``flow/top_common.tcl``). It read 0 ps after the tree and 3.9 ps at global route, where the
parasitics are estimates, so it does not cover the whole offset by itself. A new stage after
routing therefore times hold as sign-off does, at FF alone with the extracted wires read back,
repairs it to the 10 ps margin, and routes the changed nets again
(``flow/top_hold_eco.tcl``):

.. code-block:: text

   worst slack min -1.2          (before, FF alone, extracted)
   hold cells added or resized: 198, nets rerouted: 351
   [INFO DRT-0199]   Number of violations = 0.
   worst slack min 14.7          (after)

The partition views were those of the egress engine at its new outline and the signed-off
slice. Run top-partial-5 then read:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-3
     - top-partial-5
   * - Hold at FF, worst (ps)
     - +1.6 (``scan_in[39]``)
     - +13.9 (``u_reg_bus.cfg_wdata[28]``, a top register)
   * - Hold at FF, ``scan_in[39]`` (ps)
     - +1.6
     - +27.4
   * - Setup at SS (ps)
     - +118.1
     - +143.4
   * - IR drop, VDD and VSS
     - 0.76% and 1.40%
     - 0.76% and 1.40%

The partial run's goals item failed only because a partial run measures no bench figures.
