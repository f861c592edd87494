Thika-QM own sign-off checks
============================

The sign-off command judges timing, layout, power, IR drop and the decks at each level, but a few targets of the requirements lie outside what it measures. Five short scripts of our own cover them on the routed levels: utilization, the channels between partitions, the threshold mix, clock insertion and skew, and the IR drop shared between the levels. Each reads the routed DEF, the clock figures of the routed database or sign-off's own report from ``build/``, prints its figure beside its limit, and exits with 1 on a missed limit. A check that cannot read its input fails in the same way: a missing file, a line it does not understand, a missing section or a report of another layout is never a pass.

``make own-scripts`` runs all five in turn, each as its own target, and fails at the end if any of them failed. It reads what the whole build and the flat timing leave, so it runs after them.

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - Target
     - Script
     - Limit
     - Source of the limit
   * - ``own-utilization``
     - ``scripts/check_utilization.py``
     - 50% for the slice and for the egress engine
     - *Thika-QM requirements*, Targets
   * - ``own-channels``
     - ``scripts/check_channels.py``
     - plain channels between partitions, at most 12 um
     - *Thika-QM requirements*, Targets
   * - ``own-vt``
     - ``scripts/check_vt.py``
     - SLVT at most 28% of the cells, at every level and over the block
     - *Thika-QM requirements*, Targets, and the plan's budgets
   * - ``own-clocks``
     - ``flow/clock_figures.tcl``, ``scripts/check_clocks.py``
     - every SRAM clock pin ahead of the registers around it
     - *Thika-QM specification*, SRAM clocks
   * - ``own-ir``
     - ``scripts/check_ir.py``
     - 0.5% per partition, 1.5% for the top, 2% stacked, per rail
     - *Thika-QM requirements*, Targets, and *Thika-QM specification*, Layers and power

What each check counts
----------------------

Utilization
~~~~~~~~~~~

Utilization is the area of the cells, taps and macros over the core, as sign-off's placement check gives it, so fill and decap cells (LEF class ``CORE SPACER``) count as nothing. The core is the die less the level's ``core_margin`` on every side. A partition fails above 50%.

The top's core is the L: the die's bounding box less the margin, with the notch at the north-east corner taken out. The layout tools' own figure divides by the bounding box and reads 61% on the top, where the L gives 74%. No document gives the top a utilization limit, so the script prints two figures for it and judges neither: everything over the L, and the top's own cells over the part of the L that the partitions leave free. It also prints the notch's share of the die's width and height, which the plan puts at 40% and 45%.

Channels
~~~~~~~~

Two partitions face each other when their outlines overlap along one axis. The channel is the space between them over that overlap, and a pair with a third partition across the channel is skipped. Each channel must be at most 12 um wide and plain, which we take to mean that no hard block (a partition or an SRAM) lies in it. Partitions that touch or overlap fail, and so does a top on which no two partitions face each other. The floorplan check of the placed top also holds the channels to 12 um, and this one gives each width on the routed top.

Threshold mix
~~~~~~~~~~~~~

Cells are counted by the Vt suffix of their master (``_R``, ``_L``, ``_SL``), with fill, decap, taps and macros left out. Tie cells count, which the flow's own ``thresholds:`` line leaves out (409 of them in a slice, 16 in the egress engine). The whole block is the top's own cells and four slices and one egress engine, as many instances as the top's DEF holds. A cell whose master no LEF describes fails the check, and so does a master without one of the three suffixes.

Clocks
~~~~~~

``flow/clock_figures.tcl`` loads one routed level at one corner with its extracted parasitics and its functional constraints, with the clocks propagated. It prints the late arrival of each clock at every register clock pin (with the constraints' 5% derate), the arrival at each SRAM clock pin with the mean arrival at the registers within 30 um of it, and at the top the arrival at each partition's clock pin. It runs at SS and FF for each level. ``scripts/check_clocks.py`` reads those logs and the flat timing's own ``clock at`` lines from ``build/thika_qm/flat/func.CORNER.log``. Note that the flat timing counts the SRAM clock pins among a slice's registers (5,546 pins, where the slice alone has 5,531 registers and 15 SRAMs), so its spread includes the SRAMs' early clock.

No document gives a limit on insertion delay or skew, so these are figures only. The one rule that a document states is that every SRAM clock pin is ahead of the registers around it (the specification aims at about 50 ps and gives no tolerance). The check fails on an SRAM clock pin that is not ahead at all, and on a missing or unfinished log. The flat logs must be newer than the top's routed database.

IR drop
~~~~~~~

The drop of each rail is read from the ``ir`` check of each level's sign-off report (``build/signoff/LEVEL/report.json``), which sign-off judges against the level's own limits file. We recompute none of it. The script holds each rail to the level's share from its limits file and checks that the report applied that share and not another bar.

The levels' drops add, so the script also stacks them. For each partition instance of the top, it takes the top's worst drop at that instance's supply pins from sign-off's voltage file of the rail (``ir/VDD.voltage.csv`` beside the top's report) and adds the partition's own worst drop on the same rail, against the requirement's 2%. For example, a slice whose pins sit 7 mV below the 0.7 V supply in the top (1.0%) and whose own worst drop is 0.45% stands at 1.45%. The supply is taken from the top's report, which gives the worst drop both in millivolts and in percent. The reports must have been made on the DEFs that are built now (their input digests are compared), and a report whose ``ir`` check ended in an error fails.

Results
-------

These figures come from run own-checks-1, on the layouts built on 20 December 2026 between 07:20 and 07:32 UTC from the RTL of commit 5884828 (the top with its settings of that morning), and on the flat timing of the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Check
     - Figure
     - Limit
   * - Slice utilization
     - 49.50%
     - 50%
   * - Egress engine utilization
     - 47.53%
     - 50%
   * - Top utilization over the L
     - 74.4% with the partitions, 3.9% of the free core
     - none stated
   * - Channels at the top
     - 7.29 um between slices, 11.12 um from slices 2 and 3 to the egress engine, all plain
     - 12 um
   * - SLVT share (slice, egress engine, top)
     - 5.5%, 10.0%, 8.3%
     - 28%
   * - SLVT share of the whole block
     - 7.2% of 199,982 cells
     - 28%
   * - SRAM clock lead in the slice (SS, FF)
     - 28.8 to 43.5 ps, 17.1 to 30.0 ps
     - ahead, aim about 50 ps
   * - IR drop
     - not measured, see below
     - 0.5%, 1.5%, 2%

.. list-table:: Clock insertion (late arrival) and skew at the registers, in ps
   :header-rows: 1

   * - Level and clock
     - SS mean
     - SS spread
     - FF mean
     - FF spread
   * - Slice, ``clk``
     - 212.3
     - 28.2
     - 128.8
     - 16.2
   * - Egress engine, ``clk``
     - 225.6
     - 40.3
     - 132.5
     - 28.6
   * - Top, ``clk``
     - 445.8
     - 49.2
     - 278.4
     - 28.6
   * - Top, ``reg_clk``
     - 167.9
     - 5.8
     - 102.2
     - 6.5
   * - Flat, ``clk``, every register and SRAM
     - 398.6 to 477.9
     - 79.3
     - 255.4 to 308.4
     - 53.0

In the flat block at SS the means of the level copies lie between 8.2 ps before the top's registers (the egress engine) and 19.5 ps after them (slice 2). At FF they lie between 0.6 and 23.3 ps after them.

The IR check has no figure yet. The power check that feeds it runs the testbench's workload on the final netlist, and on these layouts the workload stopped at cycle 10,404 on the ``POOL_FREE`` reset value, which the RTL changed and the testbench does not follow yet. Sign-off ended both checks as errors, and ``own-ir`` fails for want of a report.

How they were seen to fail
--------------------------

``make own-scripts-faults`` runs each script on small inputs in ``tests/own_faults/``: clean ones on which it must pass, and bad ones on which it must exit with 1 and print the expected fault. A crash does not count as a catch. All 31 cases behaved as expected.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Script
     - Bad inputs, each caught
   * - Utilization
     - a partition at 51.25%, a component without its orientation, a DEF without components, a DEF cut off inside them, a missing DEF
   * - Channels
     - a 15 um channel, the egress engine abutting slice 3, an SRAM in a channel, a DEF without partitions
   * - Threshold mix
     - a slice at 40% SLVT, a cell whose master no LEF describes, no DEF for the top
   * - Clocks
     - an SRAM clock 1.4 ps behind its registers, a log without its last line, a figure that is not a number, a tool error among the figures, a flat log without slice 3
   * - IR drop
     - a slice at 0.72% on VSS, a top judged against 5%, an ``ir`` check that ended in an error, a report without the ``ir`` check, an item that does not read as a drop, a report made on another layout, a top at 1.8% at the pins of slice 2 (2.25% stacked), a voltage file without the egress engine

The clean utilization input carries four fill cells, so counting fill would fail it.

Limits and gaps
---------------

- The IR check has only been run on the bad and clean inputs above, not on a report of these layouts, so its reading of a real top's voltage file is untried.
- The clock check judges no insertion delay or skew, because no document states a limit. The sign-off command's own clock check holds the registers on port paths near their mean arrival at each level.
- The flat figures depend on the format of the flat timing's ``clock at`` lines, and they cover ``clk`` in the functional mode only. ``reg_clk`` exists only at the top, where its figures are the top's own.
- The channel check sees only channels between facing partitions. It does not judge the margins between a partition and the die edge or the notch.
