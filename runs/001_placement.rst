001: synthesis and placement of both levels
============================================

Both levels were synthesized again from the current RTL and placed with the
reference history moved from partition 1 to the eastern stretch of
partition 0. The top now has 40 scan chains, and this is the first placement
with all of them.

What ran
--------

.. code-block:: sh

   make synth THREADS=8
   make place-lpc_path THREADS=8
   make place-lpc_top THREADS=4 VIEW_SOURCE=3_place

The top was placed on views written from the placed partition, since the
routed partition did not exist yet. Congestion was judged by a global route of
each placed database with the level's own layer adjustments (Metal2 to Metal5,
50 extra iterations), outside the flow.

Settings that do not follow from the commit: 8 threads for the partition and
4 for the top, ``VIEW_SOURCE=3_place`` for the top.

Results
-------

Synthesis gave 19,604 cells (311,218 um2 of standard cells without buffers)
in the partition and 15,406 cells in the top.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ns)
     - TNS (ns)
     - Overflow (tracks)
     - Cell area (um2)
     - Utilization
   * - ``lpc_path``
     - +0.78
     - 0
     - 1
     - 380,674
     - 52.6%
   * - ``lpc_top``
     - +0.35
     - 0
     - 813
     - 368,037
     - 37.9%

Utilization here is the flow's figure, standard cells over the core less
macros and partitions. The floorplan check measured 52.0% for the partition
at the start (cells with scan flops over the area free of macros and halos)
and 43.3% for the top, and passed every item at both levels.

Scan chains, from the stitching step:

.. code-block:: text

   scan: chain 0 of 425 flops ... chain 6 of 426 flops, chain 7 of 81 flops  (lpc_path)
   scan: chain 32 of 524 flops ... chain 38 of 525 flops                     (lpc_top)
   scan: chain 39 of 90 flops from u_node0.in_data\[3\]$_DFF_P_ to u_node0.u_clk_reset_sync.released$_DFF_P_

The longest chain holds 525 flops, against the limit of 600.

Top congestion
--------------

Global routing of the placed top ended at:

.. code-block:: text

   Metal3          215422         76304           35.42%             4 /  0 / 495
   Metal5          270659        101995           37.68%             3 /  0 / 314
   Total           869802        246371           28.32%             7 /  3 / 813
   [INFO GRT-9011] Tightest area (748.8, 1396.8) (777.6, 1425.6) um: 117% of what detailed routing can fill

With the reference history over partition 1 the same measurement had given
7,330 tracks, so the move is kept. All of the remaining overflow is horizontal
and lies in the north band between x = 600 and 800 um, under the east end of
the reference history. Run 003 deals with it.

Fixes in this run
-----------------

- The floorplan placed the scan ports of chains 32 to 37 only, so
  ``scan_in[38]``, ``scan_in[39]`` and their outputs were left to the pin
  placer. They are now placed with the other control pins at the centre of
  the north edge.
- The reference history is placed over partition 0 in ``flow/floorplan.py``.
