002: the path partition to GDS
===============================

The partition ``lpc_path`` was taken from its placement (run 001) through the
clock tree, timing repair, global and detailed routing, fill and the final
report to GDS, and its views for the top were written.

What ran
--------

.. code-block:: sh

   make cts-lpc_path THREADS=4
   make route-lpc_path THREADS=4
   make final-lpc_path THREADS=8
   make views-lpc_path THREADS=8

Settings added to ``flow/lpc_path/config.mk`` before the run:

- ``CTS_CLUSTER_SIZE = 8`` and ``CTS_BUF_DISTANCE = 100``. The tree builder
  raised the distance to 151.2 um, its least of 40 rows.
- ``SKIP_CTS_REPAIR_TIMING = 1`` with ``POST_CTS_TCL = flow/post_cts.tcl``.
  That hook sets ``::clock_tree_built``, reads the constraints again from
  ``LEVEL_SDC`` so that port delays count from the mean clock arrival, and
  then repairs timing and legalizes.
- ``CORNERS = slow fast`` with the SRAM views in both, and
  ``HOLD_SLACK_MARGIN = 0.1``.
- Fill cells ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only.

The whole partition, from the netlist to the views, took under four minutes
on 8 threads. The longest steps were the tree (9 s), detailed routing (5 s)
and the GDS merge (8 s).

Clock tree
----------

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk" has 2985 sinks.
   [INFO CTS-0018]     Created 1184 clock buffers.
   [INFO CTS-0901]  Latency 1061.2 - 1870.1 ps, skew 808.9 ps, largest slew at a register 84.3 ps
   [INFO CTS-0901]  Latency 927.4 - 945.2 ps, skew 17.8 ps, largest slew at a register 74.2 ps   (ring_clk)

The skew on ``clk`` is the early clock of the SRAMs. Their clock pins arrive
at about 1.06 ns and the registers at 1.71 to 1.86 ns, which gives the SRAM
read paths the time that they need. After routing, the registers on port
paths lie between 1.711 and 1.857 ns at the slow corner (mean 1.772 ns), well
within the 300 ps allowed around the mean.

After the port budgets were read again, repair inserted 64 buffers for setup,
resized 874 cells and inserted 186 hold buffers. The flow's own report of the
tree step shows the slack from before the hook (setup +0.26 ns, hold
-1.73 ns). Timed again after the hook, the tree stage had setup +0.61 ns and
hold +0.10 ns.

Global and detailed routing
---------------------------

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 3279 tracks on 2111 gcell edges, 1283 edges short of tracks.
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (144.0, 216.0) (172.8, 244.8) um: 87% of what detailed routing can fill

At global route the setup slack was +0.65 ns and hold +0.09 ns. Repair there
inserted 40 hold buffers, and antenna repair placed 37 diodes. Detailed
routing went from 362 violations in its first pass to none in the sixth, and
``check_antennas`` found no violation.

Final figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow corner
     - +0.634 ns
   * - Setup TNS, slow corner
     - 0
   * - Hold WNS, fast corner
     - +0.069 ns
   * - Router violations
     - 0
   * - Standard-cell area (no fill)
     - 397,303 um2
   * - Utilization (cells over the core less macros)
     - 54.9%
   * - Worst slack at an SRAM pin
     - +1.39 ns (drive history read data)
   * - Worst slew slack
     - +0.27 ns

The timing figures come from the flow's extraction (one SPEF for both
corners) and the flow's constraints, not from sign-off.

Views
-----

The views were written from ``6_final`` in one session for each corner, from
the partition's constraints without the port drivers. Their corners are
distinct, as they must be:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``cor_data[0]`` clock to output (ns)
     - Insertion delay of ``clk`` (ns)
   * - fast
     - 0.92
     - 0.77
   * - typ
     - 1.36
     - 1.13
   * - slow
     - 2.15
     - 1.78

The insertion delay is given as ``max_clock_tree_path`` in each view, and the
top's tree balances against it (run 004).

Not checked here
----------------

Sign-off was not run, nor KLayout's DRC and LVS on the GDS. The partition was
built again with the same inputs in run 004 and gave the same figures.
