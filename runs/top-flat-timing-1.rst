Flat timing of the first routed top
===================================

Sign-off times the top with each partition as its timing view, so it never sees a path inside
a partition together with the top's clock tree. ``make flat-timing`` closes that gap. It reads
the routed netlists of the top, the slice and the egress engine, links the top with all five
partition instances as netlists, and reads the top's SPEF and each partition's SPEF once per
instance (``read_spef -path``). Each mode and corner runs in a session of its own with the
top's constraints, 5% OCV and the uncertainty, and the 10% derate of the typical-only SRAM
views that the partitions' own constraints carry. It fails on a missing file and on negative
setup or hold slack.

The run was on the top rebuilt from the partitions' views of 01:11 (egress engine) and 01:22
(slice), with 190,000 cells in all. A session takes about 20 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Worst path
   * - func, SS
     - +39.7
     - +21.2
     - ``scan_in[60]`` to a ``reg_clk`` scan flop (setup)
   * - func, FF
     - +237.3
     - +7.4
     - ``u_pin_buffer1`` pin register to its neighbour (hold)
   * - shift, SS
     - -4059.9
     - +21.2
     - ``test_mode`` to the ``reg_clk`` pin registers
   * - shift, FF
     - -3503.3
     - +7.4
     - the same

Inside the partitions the worst setup path is the slice's descriptor lookup at +50.7 ps, the
same in all four slices. The tree lines the partitions up with the top as planned. The mean
clock arrival at each level's registers is:

.. list-table::
   :header-rows: 1

   * - Registers
     - SS (ps)
     - FF (ps)
   * - top, 1,043
     - 429.8
     - 262.8
   * - ``u_slice0`` to ``u_slice3``, 5,538 each
     - 429.5 to 441.4
     - 268.6 to 273.0
   * - ``u_egress``, 7,908
     - 432.1
     - 271.6

What fails
----------

Both failures come from the top's constraints, not from the layout. The top has one scan
chain on ``reg_clk`` (bit 60), but the constraints time every ``scan_in`` and ``scan_out``
against ``clk``. ``scan_in[60]`` therefore starts at the mean ``clk`` arrival (about 470 ps
at SS) plus its 555 ps budget, and then has to reach a ``reg_clk`` flop within the 1,111 ps
that the crossing bound allows:

.. code-block:: text

   555.0 1024.2 ^ input external delay
                 scan_in[60] (in)
         1095.3 ^ u_pin_register.wdata[21]$_DFF_P_/SI
   1111.0 max_delay, -20.5 library setup time
           -4.8   slack (VIOLATED)

That path passed or failed by a few ps from one routed top to the next (-4.8, +7.6, +39.7).
In shift mode ``test_mode`` has its 4 ns budget on ``clk`` and reaches the D inputs of the
``reg_clk`` read-data pin registers, under the same 1,111 ps bound. The
crossings check of the sign-off also finds ``u_pin_register.pin_rdata[22]`` on ``reg_clk``
driving ``scan_out[60]``, timed on ``clk``.

The next fix is in the constraints: ``scan_in[60]`` and ``scan_out[60]`` are timed against
``reg_clk``, and the ``reg_clk`` paths from ``test_mode`` get a bound of their own in shift
mode. With only the first change, in a copy of the functional constraints, flat timing gave
+50.7 ps of setup at SS and +3.7 ps of hold at FF, both in ``reg_clk`` scan paths.

Later builds
------------

The top was rebuilt twice on newer partition views. The ``scan_in[60]`` path moves with the
mean ``clk`` arrival, and everything else stays within a few ps.

.. list-table::
   :header-rows: 1

   * - Build
     - func SS setup (ps)
     - func FF hold (ps)
     - shift SS setup (ns)
   * - Views of 01:11 and 01:22 (above)
     - +39.7
     - +7.4
     - -4.060
   * - Views of 01:11 and 01:59, signed off as run top-signoff-1
     - -26.0 (``scan_in[60]``)
     - not run
     - not run
   * - Views of 03:11 and 03:36, test pins' nets repaired
     - +34.3
     - +7.3
     - -4.036

The check fails as it should
----------------------------

With the clock in that copy cut from 1,111 to 1,000 ps, functional flat timing at SS fails with
-60.3 ps (TNS -19.3 ns) and exit code 1. With the constraints folder pointed at an empty one it
stops at once on the missing file (``flat timing needs .../func.sdc``).

Not checked: the typical corner, and crosstalk, which no timing run of the project includes.
