Thika-QM own sign-off checks
============================

The sign-off command judges timing, layout, power, IR drop and the decks at each level, but a few targets of the requirements lie outside what it measures. Five short scripts of our own cover them on the routed levels: utilization, the channels between partitions, the threshold mix, clock insertion and skew, and the IR drop shared between the levels. Each reads the routed DEF, the clock figures of the routed database or sign-off's own report from ``build/``, prints its figure beside its limit, and exits with 1 on a missed limit. A check that cannot read its input fails in the same way: a missing file, a line it does not understand, a missing section or a report of another layout is never a pass.

``make own-scripts`` runs all five in turn, each as its own target, and fails at the end if any of them failed. It reads what the whole build and the flat timing leave, so it runs after them. By default ``own-ir`` reads the reports of the whole sign-off runs and ``own-clocks`` the logs of ``make flat-timing``, and ``OWN_REPORTS`` (a list of ``LEVEL=REPORT``) and ``OWN_FLAT`` name others.

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - Target
     - Script
     - Limit
     - Source of the limit
   * - ``own-utilization``
     - ``scripts/check_utilization.py``
     - 49.5% to 50.5% for the slice and for the egress engine
     - *Thika-QM requirements*, Targets, to the half point
   * - ``own-channels``
     - ``scripts/check_channels.py``
     - plain channels between partitions, at most 12 um
     - *Thika-QM requirements*, Targets
   * - ``own-vt``
     - ``scripts/check_vt.py``
     - SLVT at most 28% of the cells, at every level and over the block; at the 1 GHz speed grade (``own-vt-1ghz``) each level also within its own share, 12% for the slice, 25% for the egress engine and 20% for the top (``--share``)
     - *Thika-QM requirements*, Targets, the plan's budgets, and *Thika-QM specification*, Speed grade at 1 GHz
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

Utilization is the area of the cells, taps and macros over the core, as sign-off's placement check gives it, so fill and decap cells (LEF class ``CORE SPACER``) count as nothing. The core is the die less the level's ``core_margin`` on every side. The script's figure is the ``utilisation_pct`` of the level's sign-off report to the second decimal (49.65% for the slice, 49.93% for the resized egress engine).

The requirements set 50% as the target of each partition, and the outline is sized from it, so a partition passes between 49.5% and 50.5%, the figures that round to 50%. Below 49.5% the outline is larger than its cells need, and the area goes to waste in the top's column of slices. Above 50.5% the partition is fuller than planned, with less room for repair buffers and the cells of revision B0 along the slice pin edges, where routing runs out first. The locked limits hold each partition's die to the frozen level's 50% utilization to the same half point (its ``die_area_um2`` goal), so sign-off also fails an outline below 49.5%. The upper edge is judged by this script alone.

The top's core is the L: the die's bounding box less the margin, with the notch at the north-east corner taken out. The layout tools' own figure divides by the bounding box and reads 61% on the top, where the L gives 74%. No document gives the top a utilization limit, so the script prints two figures for it and judges neither: everything over the L, and the top's own cells over the part of the L that the partitions leave free. It also prints the notch's share of the die's width and height, which the plan puts at 40% and 45%.

Channels
~~~~~~~~

Two partitions face each other when their outlines overlap along one axis. The channel is the space between them over that overlap, and a pair with a third partition across the channel is skipped. Each channel must be at most 12 um wide and plain, which we take to mean that no hard block (a partition or an SRAM) lies in it. Partitions that touch or overlap fail, and so does a top on which no two partitions face each other. The floorplan check of the placed top also holds the channels to 12 um, and this one gives each width on the routed top.

Threshold mix
~~~~~~~~~~~~~

Cells are counted by the Vt suffix of their master (``_R``, ``_L``, ``_SL``), with fill, decap, taps and macros left out. Tie cells count, which the flow's own ``thresholds:`` line leaves out (427 of them in the slice, 16 in the egress engine and 30 in the top, on the layouts of run own-checks-4). The whole block is the top's own cells and four slices and one egress engine, as many instances as the top's DEF holds. A cell whose master no LEF describes fails the check, and so does a master without one of the three suffixes.

Clocks
~~~~~~

``flow/clock_figures.tcl`` loads one routed level at one corner with its extracted parasitics and its functional constraints, with the clocks propagated. It prints the late arrival of each clock at every register clock pin (with the constraints' 5% derate), the arrival at each SRAM clock pin with the mean arrival at the registers within 30 um of it, and at the top the arrival at each partition's clock pin. It runs at SS and FF for each level. ``scripts/check_clocks.py`` reads those logs and the flat timing's own ``clock at`` lines from ``build/thika_qm/flat/func.CORNER.log``. Note that the flat timing counts the SRAM clock pins among a slice's registers (5,558 pins, where the slice alone has 5,543 registers, 12 of them spare flops, and 15 SRAMs), so its spread includes the SRAMs' early clock.

No document gives a limit on insertion delay or skew, so these are figures only. The one rule that a document states is that every SRAM clock pin is ahead of the registers around it (the specification aims at about 50 ps and gives no tolerance). The check fails on an SRAM clock pin that is not ahead at all, and on a missing or unfinished log. The flat logs must be newer than the routed database of every level.

IR drop
~~~~~~~

The drop of each rail is read from the ``ir`` check of each level's sign-off report (``build/signoff/LEVEL/report.json``), which sign-off judges against the level's own limits file. We recompute none of it. The script holds each rail to the level's share from its limits file and checks that the report applied that share and not another bar.

The levels' drops add, so the script also stacks them. For each partition instance of the top, it takes the top's worst drop at that instance's supply pins from sign-off's voltage file of the rail (``ir/VDD.voltage.csv`` beside the top's report) and adds the partition's own worst drop on the same rail, against the requirement's 2%. For example, a slice whose pins sit 7 mV below the 0.7 V supply in the top (1.0%) and whose own worst drop is 0.45% stands at 1.45%. The supply is taken from the node where the top's report puts its worst drop, whose voltage and share give it exactly, since the report rounds millivolts to three digits. The reports must have been made on the DEFs that are built now. Their input digests are compared, and since sign-off takes those digests as a run ends, each DEF must also be older than the copy of the layout that the run read at its start (``layout/final.def`` in the run's folder). A report whose ``ir`` check ended in an error fails.

Results
-------

These figures come from run own-checks-4, on the layouts of the three whole runs of commit e477320 (egress-signoff-6 with the engine at its 50% outline, slice-signoff-8 and top-signoff-4), with the flat timing of those layouts (run flat-timing-a0-2). The first run of the checks (own-checks-1) gave much the same figures on earlier layouts, but for the slice's SRAM clocks, which led their registers by 28.8 to 43.5 ps at SS on that slice layout.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Check
     - Figure
     - Limit
   * - Slice utilization
     - 49.65%
     - 49.5% to 50.5%
   * - Egress engine utilization
     - 49.93%
     - 49.5% to 50.5%
   * - Top utilization over the L
     - 73.8% with the partitions, 4.1% of the free core
     - none stated
   * - Channels at the top
     - 7.29 um between slices, 10.80 um from slices 2 and 3 to the egress engine, all plain
     - 12 um
   * - SLVT share (slice, egress engine, top)
     - 6.1%, 9.8%, 7.1%
     - 28%
   * - SLVT share of the whole block
     - 7.4% of 201,326 cells
     - 28%
   * - SRAM clock lead in the slice (SS, FF)
     - 16.2 to 31.7 ps, 9.0 to 22.8 ps
     - ahead, aim about 50 ps
   * - IR drop, slice (VDD, VSS)
     - 0.444%, 0.439%
     - 0.5%
   * - IR drop, egress engine (VDD, VSS)
     - 0.231%, 0.245%
     - 0.5%
   * - IR drop, top (VDD, VSS)
     - 0.755%, 1.396%
     - 1.5%
   * - IR drop stacked, worst instance (VDD, VSS)
     - 1.199% at slice 0, 1.835% at slice 1
     - 2%

.. list-table:: Clock insertion (late arrival) and skew at the registers, in ps
   :header-rows: 1

   * - Level and clock
     - SS mean
     - SS spread
     - FF mean
     - FF spread
   * - Slice, ``clk``
     - 201.1
     - 22.3
     - 120.9
     - 15.4
   * - Egress engine, ``clk``
     - 227.8
     - 29.3
     - 136.9
     - 21.6
   * - Top, ``clk``
     - 419.7
     - 40.2
     - 260.8
     - 30.2
   * - Top, ``reg_clk``
     - 188.6
     - 7.0
     - 117.9
     - 4.6
   * - Flat, ``clk``, every register and SRAM
     - 388.0 to 445.5
     - 57.5
     - 240.1 to 281.8
     - 41.7

Both partitions pass, the slice 0.15% and the egress engine 0.43% above the lower edge. The egress engine's first outline, laid out before the utilization window was set, had read 47.53% (run own-checks-2), which led to its resize (*Egress engine at its 50% outline*).

In the flat block at SS the means of the level copies lie between 0.2 ps (slice 2) and 15.5 ps (slice 0) after the top's registers, and at FF between 0.4 and 14.1 ps after them. Adding each partition's own insertion to the arrival at its clock pin in the top alone puts its registers 14 to 37 ps after the top's at SS, more than the flat figures show, so the flat figures are the ones to go by.

The SRAM clocks of the slice lead their registers by less than the aim of about 50 ps (27.3 ps on average at SS). They are still ahead, so the check passes, but the early clock covers less of the SRAM inputs' 50 ps hold time than planned.

The IR figures come from the reports of the three whole runs on the same layouts: slice-signoff-8 at 109.9 mW, egress-signoff-6 at 7.44 mW and top-signoff-4 at 450.1 mW. The top's run counts each partition at the power of its own whole run. On VSS the top itself takes 1.40% of its 1.5% at slice 1, so the slices' ground rail has the least room, 0.17% in all.

How they were seen to fail
--------------------------

``make own-scripts-faults`` runs each script on small inputs in ``tests/cases/own_faults/``, laid by ``tests/own_faults.py``: clean ones on which it must pass, and bad ones on which it must exit with 1 and print the expected fault. A crash does not count as a catch. All 37 cases behaved as expected.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Script
     - Bad inputs, each caught
   * - Utilization
     - an outline one site too wide (49.38%) and one too narrow (50.63%), a component without its orientation, a DEF without components, a DEF cut off inside them, a missing DEF
   * - Channels
     - a 15 um channel, the egress engine abutting slice 3, an SRAM in a channel, a DEF without partitions
   * - Threshold mix
     - a slice at 40% SLVT, a cell whose master no LEF describes, no DEF for the top
   * - Clocks
     - an SRAM clock 1.4 ps behind its registers, a log without its last line, a figure that is not a number, a tool error among the figures, the top's log without the egress engine's clock pin, a flat log without slice 3, a flat log older than a level's layout
   * - IR drop
     - a slice at 0.72% on VSS, a top judged against 5%, an ``ir`` check that ended in an error, a report without the ``ir`` check, an item that does not read as a drop, a report made on another layout, a top at 1.8% at the pins of slice 2 (2.25% stacked), a voltage file without the egress engine, a layout written after the run had read it, a run folder without the copy of the layout that it read, a report cut short

The clean utilization input stands at exactly 50% with two taps and four fill cells, so counting fill (55%) or leaving out the taps (47.5%) would fail it. The script of the former rule, which passed any partition at 50% or less, passes the outline that is one site too wide.

Limits and gaps
---------------

- The clock check judges no insertion delay or skew, because no document states a limit. The sign-off command's own clock check holds the registers on port paths near their mean arrival at each level.
- The flat figures depend on the format of the flat timing's ``clock at`` lines, and they cover ``clk`` in the functional mode only. ``reg_clk`` exists only at the top, where its figures are the top's own.
- The channel check sees only channels between facing partitions. It does not judge the margins between a partition and the die edge or the notch.
- The shares add up to exactly 2%, so the stacked drop can only pass 2% where a level already misses its share. The stacked figure shows how much room is left where the levels meet.
- The top's IR analysis draws each partition's current at one node near the partition's centre, and the stack takes the top's drop at that node. The check reads the wording of sign-off's ``ir`` items and the copy of the layout in its run folder, so a change of either fails the check until the script follows it.
