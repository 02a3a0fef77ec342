Layout runs
===========

Each row is one run of the flow, with figures from its last stage. Setup is
at the slow corner and hold at the fast corner, from the flow's own timing
(placement estimates, or extraction after routing). Hold before the clock
tree is not shown, since the clocks are still ideal. Overflow is that of
global routing against the adjusted capacity, in tracks. Cell area counts
standard cells without fill, and utilization is that area over the core less
macros and partitions. Top figures rest on the partition's timing views and
are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Cell area (um2)
     - Utilization
   * - 001
     - ``lpc_path``
     - placement
     - +0.78
     - 0
     - n/a
     - 1
     - n/a
     - 380,674
     - 52.6%
   * - 001
     - ``lpc_top``
     - placement
     - +0.35
     - 0
     - n/a
     - 813
     - n/a
     - 368,037
     - 37.9%
   * - 002
     - ``lpc_path``
     - GDS, views
     - +0.634
     - 0
     - +0.069
     - 2
     - 0
     - 397,303
     - 54.9%
   * - 003 (t21)
     - ``lpc_top``
     - detailed route
     - +0.54
     - 0
     - +0.10
     - 48
     - 0
     - 403,778
     - 41.6%
   * - 004a
     - ``lpc_top``
     - GDS
     - +0.127
     - 0
     - +0.065
     - 48
     - 0
     - 403,800
     - 41.6%
   * - 004b
     - ``lpc_top``
     - GDS
     - +0.337
     - 0
     - +0.090
     - 48
     - 0
     - 405,235
     - 41.7%
   * - 005a
     - ``lpc_path``
     - GDS, views
     - +0.687
     - 0
     - +0.069
     - 2
     - 0
     - 395,955
     - 54.7%
   * - 005a
     - ``lpc_top``
     - GDS
     - -0.025
     - -0.025
     - +0.100
     - not kept
     - 0
     - 419,320
     - 43.1%
   * - 005b
     - ``lpc_path``
     - GDS, views
     - +0.687
     - 0
     - +0.069
     - 2
     - 0
     - 395,955
     - 54.7%
   * - 005b
     - ``lpc_top``
     - GDS
     - +0.111
     - 0
     - +0.090
     - 45
     - 0
     - 410,098
     - 42.2%
   * - 006
     - ``lpc_path``
     - GDS, views
     - +0.593
     - 0
     - +0.044
     - 3
     - 0
     - 395,358
     - 54.6%
   * - 006
     - ``lpc_top``
     - GDS
     - +0.168
     - 0
     - +0.090
     - 38
     - 0
     - 408,509
     - 42.1%
   * - 007
     - ``lpc_path``
     - whole sign-off, PASS
     - +0.593
     - 0
     - +0.044
     - 3
     - 0
     - 395,358
     - 54.6%
   * - 007
     - ``lpc_top``
     - whole sign-off, open on mutants
     - +0.168
     - 0
     - +0.090
     - 38
     - 0
     - 408,509
     - 42.1%
   * - 008a
     - ``lpc_top``
     - global route, failed
     - n/a
     - n/a
     - n/a
     - 22,144
     - n/a
     - n/a
     - n/a
   * - 008b
     - ``lpc_path``
     - physical sign-off
     - +0.531
     - 0
     - +0.050
     - 4
     - 0
     - 395,440
     - 54.6%
   * - 008b
     - ``lpc_top``
     - physical sign-off
     - +0.245
     - 0
     - +0.099
     - 6
     - 0
     - 404,520
     - 48.7%
   * - 009
     - ``lpc_path``
     - whole sign-off, PASS
     - +0.431
     - 0
     - +0.055
     - 32
     - 0
     - 395,944
     - 54.7%
   * - 009
     - ``lpc_top``
     - whole sign-off, PASS
     - +0.192
     - 0
     - +0.048
     - 106
     - 0
     - 404,083
     - 48.6%
   * - 011
     - ``lpc_path``
     - whole sign-off, PASS
     - +0.630
     - 0
     - +0.052
     - 100
     - 0
     - 398,090
     - 55.0%
   * - 011
     - ``lpc_top``
     - whole sign-off, PASS
     - +0.113
     - 0
     - +0.091
     - 48
     - 0
     - 397,023
     - 47.8%
   * - 012
     - ``lpc_path``
     - whole sign-off, PASS
     - +0.726
     - 0
     - +0.042
     - 104
     - 0
     - 403,064
     - 55.7%
   * - 012
     - ``lpc_top``
     - whole sign-off, PASS
     - +0.563
     - 0
     - +0.053
     - 107
     - 0
     - 416,314
     - 50.1%
   * - 013
     - ``lpc_path_eco1``
     - ECO 1, whole sign-off, PASS
     - +0.727
     - 0
     - +0.042
     - n/a
     - 0
     - 403,064
     - 55.7%
   * - 013
     - ``lpc_top_eco1``
     - whole sign-off, OPEN (frozen, tool)
     - +0.563
     - 0
     - +0.053
     - n/a
     - 0
     - 416,314
     - 50.1%
   * - 014
     - ``lpc_path``
     - whole sign-off, PASS (layout of 012)
     - +0.726
     - 0
     - +0.042
     - n/a
     - 0
     - 403,064
     - 55.7%
   * - 014
     - ``lpc_top``
     - every clock sink balanced, whole sign-off, PASS
     - +0.553
     - 0
     - +0.051
     - n/a
     - 0
     - 414,948
     - 49.9%
   * - 014
     - ``lpc_path_eco1``
     - ECO 1, whole sign-off, PASS (layout of 013)
     - +0.727
     - 0
     - +0.042
     - n/a
     - 0
     - 403,064
     - 55.7%
   * - 014
     - ``lpc_top_eco1``
     - whole sign-off, OPEN (frozen, tool)
     - +0.553
     - 0
     - +0.051
     - n/a
     - 0
     - 414,948
     - 49.9%
   * - 015
     - ``lpc_path_161``
     - 161.28 MHz, SRAMs clocked 0.8 ns early, whole sign-off, PASS
     - +0.361
     - 0
     - +0.055
     - n/a
     - 0
     - 402,540
     - 55.6%
   * - 015
     - ``lpc_top_161``
     - 161.28 MHz, 1.2.1 tree, SRAMs 0.5 ns early, whole sign-off, PASS
     - +0.088
     - 0
     - +0.057
     - n/a
     - 0
     - 410,030
     - 49.3%
   * - 015
     - ``lpc_path_161_eco1``
     - ECO 1 on the new base, whole sign-off, PASS
     - +0.359
     - 0
     - +0.056
     - n/a
     - 0
     - 402,540
     - 55.6%
   * - 015
     - ``lpc_top_161_eco1``
     - whole sign-off, OPEN (frozen, tool)
     - +0.088
     - 0
     - +0.055
     - n/a
     - 0
     - 410,030
     - 49.3%
   * - 015
     - ``lpc_path``
     - 138.24 MHz, same layout, whole sign-off, PASS
     - +1.337
     - 0
     - +0.055
     - n/a
     - 0
     - 402,540
     - 55.6%
   * - 015
     - ``lpc_top``
     - 138.24 MHz, same layout, whole sign-off, PASS
     - +1.122
     - 0
     - +0.057
     - n/a
     - 0
     - 410,030
     - 49.3%
   * - 015
     - ``lpc_path_eco1``
     - 138.24 MHz, same layout, whole sign-off, PASS
     - +1.337
     - 0
     - +0.056
     - n/a
     - 0
     - 402,540
     - 55.6%
   * - 015
     - ``lpc_top_eco1``
     - whole sign-off, OPEN (frozen, tool)
     - +1.122
     - 0
     - +0.055
     - n/a
     - 0
     - 410,030
     - 49.3%
   * - 016
     - ``lpc_top_161``
     - 161.28 MHz, hold cells sized, whole sign-off, PASS
     - +0.092
     - 0
     - +0.057
     - n/a
     - 0
     - 406,484
     - 48.9%
   * - 016
     - ``lpc_top_161_eco1``
     - whole sign-off, OPEN (frozen, tool)
     - +0.092
     - 0
     - +0.055
     - n/a
     - 0
     - 406,484
     - 48.9%
   * - 016
     - ``lpc_top``
     - 138.24 MHz, same layout, whole sign-off, PASS
     - +1.125
     - 0
     - +0.057
     - n/a
     - 0
     - 406,484
     - 48.9%
   * - 016
     - ``lpc_top_eco1``
     - whole sign-off, OPEN (frozen, tool)
     - +1.125
     - 0
     - +0.055
     - n/a
     - 0
     - 406,484
     - 48.9%
   * - 016
     - ``lpc_top_161``
     - trunk in the floorplan with sized hold cells (fourth build), slack, clocks and electrical only
     - +0.144
     - 0
     - +0.063
     - n/a
     - n/a
     - n/a
     - n/a
   * - 017
     - ``lpc_top_161``
     - trunk rebuilt on the main line (variant ``trunk``), slack, clocks and electrical only
     - +0.004
     - 0
     - +0.050
     - n/a
     - n/a
     - n/a
     - n/a
   * - 017
     - ``lpc_top``
     - the same trunk layout at 138.24 MHz, slack, clocks and electrical only
     - +1.038
     - 0
     - +0.050
     - n/a
     - n/a
     - n/a
     - n/a
   * - 018
     - ``lpc_path_161``
     - derived outline (330 x 1,547), whole sign-off, PASS
     - +0.219
     - 0
     - +0.061
     - n/a
     - 0
     - 404,758
     - 55.7%
   * - 018
     - ``lpc_path``
     - the same layout at 138.24 MHz, whole sign-off, PASS
     - +1.253
     - 0
     - +0.061
     - n/a
     - 0
     - 404,758
     - 55.7%
   * - 018
     - ``lpc_path_161_eco1``
     - ECO 1 on the derived partition, whole sign-off, PASS
     - +0.218
     - 0
     - +0.061
     - n/a
     - 0
     - 404,758
     - 55.7%
   * - 018
     - ``lpc_top_161``
     - derived outline (3,099.84 x 1,549.80 um), whole sign-off, PASS
     - +0.046
     - 0
     - +0.049
     - n/a
     - 0
     - 415,472
     - 49.2%
   * - 018
     - ``lpc_top``
     - the same layout at 138.24 MHz, whole sign-off, PASS
     - +1.080
     - 0
     - +0.049
     - n/a
     - 0
     - 415,472
     - 49.2%
   * - 018
     - ``lpc_top_161_eco1``
     - whole sign-off, OPEN (frozen, tool)
     - +0.046
     - 0
     - +0.049
     - n/a
     - 0
     - 415,472
     - 49.2%
   * - 019
     - ``lpc_path_161``
     - repaired RTL, new layout, whole sign-off with ``--record``, PASS
     - +0.238
     - 0
     - +0.074
     - n/a
     - 0
     - 405,767
     - n/a
   * - 019
     - ``lpc_path``
     - the same layout at 138.24 MHz, whole sign-off, PASS
     - +1.271
     - 0
     - +0.074
     - n/a
     - 0
     - 405,767
     - n/a
   * - 019
     - ``lpc_path_161_eco1``
     - ECO 1 on the new partition, whole sign-off, PASS
     - +0.196
     - 0
     - +0.074
     - n/a
     - 0
     - 405,767
     - n/a
   * - 019
     - ``lpc_top_161``
     - repaired RTL, new layout, whole sign-off with ``--record``, PASS
     - +0.155
     - 0
     - +0.068
     - n/a
     - 0
     - 421,367
     - n/a
   * - 019
     - ``lpc_top``
     - the same layout at 138.24 MHz, whole sign-off, PASS
     - +1.188
     - 0
     - +0.068
     - n/a
     - 0
     - 421,367
     - n/a
   * - 019
     - ``lpc_top_161_eco1``
     - whole sign-off, PASS (frozen check on the new start)
     - +0.155
     - 0
     - +0.067
     - n/a
     - 0
     - 421,367
     - n/a
   * - 020
     - ``lpc_path_161``
     - release 1.4's layout, whole sign-off with ``--record``, PASS
     - +0.238
     - 0
     - +0.074
     - n/a
     - 0
     - 405,767
     - n/a
   * - 020
     - ``lpc_path``
     - the same layout at 138.24 MHz, whole sign-off, PASS
     - +1.271
     - 0
     - +0.074
     - n/a
     - 0
     - 405,767
     - n/a
   * - 020
     - ``lpc_path_161_eco1``
     - ECO 1 as in release 1.4, whole sign-off, PASS
     - +0.196
     - 0
     - +0.074
     - n/a
     - 0
     - 405,767
     - n/a
   * - 020
     - ``lpc_path_eco1``
     - the same layout at 138.24 MHz, whole sign-off, PASS
     - +1.230
     - 0
     - +0.074
     - n/a
     - 0
     - 405,767
     - n/a
   * - 020
     - ``lpc_top_161``
     - weights held on the reference read, new layout, whole sign-off with ``--record``, PASS
     - +0.160
     - 0
     - +0.054
     - n/a
     - 0
     - 427,099
     - n/a
   * - 020
     - ``lpc_top``
     - the same layout at 138.24 MHz, whole sign-off, PASS
     - +1.194
     - 0
     - +0.054
     - n/a
     - 0
     - 427,099
     - n/a
   * - 020
     - ``lpc_top_161_eco1``
     - ECO 1 merged, whole sign-off, PASS
     - +0.160
     - 0
     - +0.053
     - n/a
     - 0
     - 427,099
     - n/a
   * - 020
     - ``lpc_top_eco1``
     - the same layout at 138.24 MHz, whole sign-off, PASS
     - +1.194
     - 0
     - +0.053
     - n/a
     - 0
     - 427,099
     - n/a
   * - 021
     - ``lpc_path_161``
     - release 1.4's layout, whole sign-off, PASS
     - +0.238
     - 0
     - +0.074
     - n/a
     - 0
     - 405,767
     - n/a
   * - 021
     - ``lpc_path``
     - the same layout at 138.24 MHz, whole sign-off, PASS
     - +1.271
     - 0
     - +0.074
     - n/a
     - 0
     - 405,767
     - n/a
   * - 021
     - ``lpc_path_161_eco1``
     - ECO 1 as in release 1.4, whole sign-off, PASS
     - +0.196
     - 0
     - +0.074
     - n/a
     - 0
     - 405,767
     - n/a
   * - 021
     - ``lpc_path_eco1``
     - the same layout at 138.24 MHz, whole sign-off, PASS
     - +1.230
     - 0
     - +0.074
     - n/a
     - 0
     - 405,767
     - n/a
   * - 021
     - ``lpc_top_161``
     - tree spaced by drive, SRAMs 1.0 ns ahead, new layout, whole sign-off with ``--record``, PASS
     - +0.131
     - 0
     - +0.078
     - n/a
     - 0
     - 421,692
     - n/a
   * - 021
     - ``lpc_top``
     - the same layout at 138.24 MHz, whole sign-off with ``--record``, PASS
     - +1.164
     - 0
     - +0.078
     - n/a
     - 0
     - 421,692
     - n/a
   * - 021
     - ``lpc_top_161_eco1``
     - ECO 1 merged, whole sign-off with ``--record``, PASS
     - +0.131
     - 0
     - +0.078
     - n/a
     - 0
     - 421,692
     - n/a
   * - 021
     - ``lpc_top_eco1``
     - the same layout at 138.24 MHz, whole sign-off with ``--record``, PASS
     - +1.164
     - 0
     - +0.078
     - n/a
     - 0
     - 421,692
     - n/a

Run 003 also holds the other congestion trials of the top, judged at
placement or global route. The WNS of run 003 is that of global route.

From run 005 on, WNS, TNS and hold are sign-off's (from run 015 at each row's grade), over every mode, and the DRC
count is that of sign-off's routing check. From run 008 on, the outlines are
those of the plan's Floorplan section, and utilization by this table's measure
(over the core less macros and partitions, without halos) differs from the
floorplan's 52%, which also takes the halos off; run 019 gives no figure of
this measure (its starts are in its record), nor does run 020. Run 006 starts from the netlists of
the frozen RTL. The partition of 005b is the layout
of 005a with views written from an extraction with the LEF's via resistance.

Records
-------

- 001: synthesis and placement of both levels
- 002: the path partition to GDS
- 003: congestion of the top under the reference history
- 004: the top to GDS on the routed partition's views
- 005: sign-off on both levels and its findings
- 006: read registers at the SRAM pins
- 007: whole sign-off runs, the reset change and the partition's pass
- 008: both levels at 52%, port registers and budgets
- 009: closure of both levels, whole sign-off runs and own checks
- 010: BIST of the 18 macros, with injected faults
- 011: power recovery by clock gating, release 1.1
- 012: the base of release 1.2, spare cells and the top's clock tree
- 013: ECO 1, the path's CLIP flag in metal, release 1.2
- 014: every clock sink in the top's balance, release 1.2.1
- 015: the 161.28 MHz grade on one layout, SRAM clock schedule and the top's trunk trials, release 1.3
- 016: one port reference, hold cells sized to their need, budget margins and the fourth trunk build, release 1.3.1
- 017: the clock trunk rebuilt on the main line as a flow variant, reproducible GDS and a shorter CI, release 1.3.2
- 018: one utilization figure, the outline derived again and signed off, not adopted, release 1.3.3
- 019: RTL repairs at both levels, new layouts, all eight signed off, release 1.4
- 020: one moment for W and DREF, the top laid out again, all eight signed off, release 1.4.1
- 021: the top's clock tree spaced by drive and its SRAMs clocked 1.0 ns ahead, all eight signed off, release 1.4.2

``signoff.csv`` is sign-off's record of the main line's eight configurations,
written by ``signoff run --record``, which later runs compare against.
``signoff_derived.csv`` is the same record, written by ``signoff run
--record`` in a tree built with ``FLOORPLAN_OUTLINE=derived`` (run 018); no
run compares against it.

.. image:: lpc_path.png
   :alt: The routed path partition

.. image:: lpc_top.png
   :alt: The routed top

.. image:: lpc_top_clock.png
   :alt: The top's clock tree: wires of every clock net, the tree's cells in black, the balance's buffers in red

.. image:: lpc_top_clock_variant.png
   :alt: The trunk variant's clock tree (run 017), drawn the same way

.. image:: lpc_top_derived.png
   :alt: The routed top on the derived outline (run 018)

.. image:: lpc_top_clock_derived.png
   :alt: The clock tree of the top on the derived outline (run 018), drawn the same way

.. image:: lpc_path_eco1.png
   :alt: ECO 1 close up: the rewired spares and the new wires in the partition
