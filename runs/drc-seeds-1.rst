DRC on other samples of windows
===============================

Sign-off's DRC on ASAP7 runs the deck on a sample of each die's windows, and its note gives the
count: 320 of the top's 1,598 windows, 40 of the slice's 198 and 36 of the egress engine's 180.
The whole runs of the release (release-signoff-1) each checked the draw that a run takes when no
seed is given. Run drc-seeds-1 drew other samples with ``--seed``, on the release's layouts, so
that more of each die is checked against the deck:

.. code-block:: text

   signoff run signoff/NAME.toml --only drc --seed N -j J --out build/review/NAME-drc-N

Each run is a partial run (``--only drc``), so its verdict is SIGNOFF PARTIAL; what counts is its
``drc`` check. The runs read the build folder of release-signoff-1, on commit 165f701, and their
reports give the same GDS digests as the whole runs of the release (A0 slice ``9c0abb7a``, B0
slice ``6b584a85``, egress engine ``af47fc59``, A0 top ``5589a73d``, B0 top ``dc91d2d7``). The
partitions ran at ``-j 4``, two or three at a time, beside the A0 top's run at ``-j 7`` and
then the B0 top's at ``-j 11``, from 02:15 to 05:30 on 21 December. The B0 top drew seed 3, so
that its windows differ from the A0 top's, whose layout it shares outside the slices.

.. list-table:: The ``drc`` check of each run
   :header-rows: 1

   * - Configuration
     - Seed
     - Windows
     - DRC check
     - Markers judged
     - Stock markers, not judged
     - Seconds
   * - qm_slice
     - 2, 3, 4, 5, 6, 7
     - 40 of 198 each
     - pass in all six
     - 0 in each
     - 27,180; 28,059; 24,872; 25,925; 26,007; 25,290
     - 822; 986; 884; 884; 871; 853
   * - qm_egress
     - 2, 3, 4, 5, 6, 7
     - 36 of 180 each
     - pass in all six
     - 0 in each
     - 16,320; 15,865; 17,458; 16,000; 16,984; 16,527
     - 831; 926; 930; 941; 708; 906
   * - qm_slice_b0
     - 2, 3, 4, 5, 6
     - 40 of 198 each
     - pass in all five
     - 0 in each
     - 27,279; 28,131; 24,944; 26,007; 26,055
     - 655; 990; 908; 819; 790
   * - thika_qm
     - 2
     - 320 of 1,598
     - pass
     - 0
     - 691,250
     - 7,329
   * - thika_qm_b0
     - 3
     - 320 of 1,598
     - pass
     - 0
     - 671,548
     - 5,174

The stock markers lie in rules that the kit's own blocks break too, which sign-off lists and does
not judge; their count changes with the windows drawn.

What this does not show
-----------------------

- The draws of different seeds can overlap, and the reports do not list the windows drawn, so
  the share of each die that all the draws together checked is not known. Each die has still
  not been checked whole in one run.
- A seed draws the same kind of sample as the whole run, so the runs add windows, not rules.
- A third draw of the A0 top (seed 4, at ``-j 11``) was started after the others and stopped
  unfinished, with 202 of its 320 windows run, so that the session would end between runs. It
  gave no verdict and is not counted above.
