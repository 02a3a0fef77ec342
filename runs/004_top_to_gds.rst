004: the top to GDS on the routed partition's views
====================================================

The top ``lpc_top`` was placed, given its clock tree, routed and streamed
to GDS on the views of the routed partition (run 002), with the settings
of run 003. A first pass (004a) met timing by only 0.13 ns after detailed
routing, so a post-route repair was added and the top built again (004b).

What ran
--------

.. code-block:: sh

   make handoff THREADS=8                    # 004a, the partition built again first
   make handoff picture-lpc_top THREADS=8    # 004b, the top alone

The partition's settings had not changed since run 002, but the flow's stamp
of a level now covers only the scripts that its own settings name. That
changed the partition's stamp once, so 004a built it again from its netlist.
It came out identical to run 002. The post-route repair was tried first on a
copy of 004a restarted at detailed routing, and 004b then built the top
again from its netlist with the same result. A last clean build of both
levels, after comments in the settings were edited, again gave the same
figures in 3.5 minutes.

Clock tree
----------

The tree builder balances the top's registers against each partition's clock
pin plus the insertion delay in its view. In 004b, with the routed
parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Partition ``clk`` pins (ns)
     - Plus view insertion delay (ns)
     - Top registers, mean (ns)
   * - slow
     - 0.79 to 0.91
     - 2.64
     - 2.61
   * - fast
     - 0.36 to 0.42
     - 1.16
     - 1.13

The partition registers and the top registers on ``clk`` therefore meet within
about 30 ps at both corners. The top's tree has 912 buffers on ``clk`` and 121
on ``ring_clk``.

Timing after detailed routing
-----------------------------

In 004a the setup slack fell from +0.54 ns at global route to +0.127 ns in
the final report. The worst path runs from the ring node's request address
to the register read data, through long wires that detour round the crowded
band of run 003:

.. code-block:: text

   Startpoint: u_node0.req_addr[6]$_DFFE_PP_
   Endpoint: u_regs.ack_rdata[15]$_DFFE_PP0P_
      1    0.110    1.967    1.842    7.343 v _19685_/Y (sg13g2_nand4_1)
      1    0.056    1.263    1.495    8.838 ^ _19696_/Y (sg13g2_nor3_1)
                                     0.127   slack (MET)

A one-cell gate drives 110 fF there with a slew of nearly 2 ns. The top's
``POST_DETAIL_ROUTE_TCL`` is now ``flow/post_route.tcl``, which runs one
round of repair on extracted parasitics with a setup margin of 0.3 ns and a
hold margin of 0.05 ns, and routes its changes:

.. code-block:: text

   [INFO RCX-0911] Round 1 kept: setup slack 0.337, total 0.000, hold slack 0.090, pins at or over limits 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 004a
     - 004b
   * - Overflow at global route (tracks, all with free tracks)
     - 48
     - 48
   * - Setup WNS, slow corner
     - +0.127 ns
     - +0.337 ns
   * - Setup TNS, slow corner
     - 0
     - 0
   * - Hold WNS, fast corner
     - +0.065 ns
     - +0.090 ns
   * - Worst slew slack
     - +0.07 ns
     - +0.09 ns
   * - Router violations
     - 0
     - 0
   * - Standard-cell area (no fill)
     - 403,800 um2
     - 405,235 um2
   * - Utilization (cells over the core less macros and partitions)
     - 41.6%
     - 41.7%

The paths at the two top SRAMs keep at least 0.84 ns of setup slack (the
reference history's read data). Antenna checks found no violation after
routing, and the top kept its 1,386 partition diodes. From netlist to GDS the
top took about two minutes on 8 threads.

These figures are estimates. They rest on the partition's timing views and
the flow's extraction, and no flat timing across both levels was run.

Open
----

- ``ring_clk`` is not balanced across the boundary. The top's ring registers
  are clocked at about 2.87 ns at the slow corner, and the partitions' ring
  registers at about 1.9 ns. The ring has a 20 ns period and hold repair
  covers the difference, but the top's ring tree is longer than it needs to
  be.
- Sign-off, flat timing and KLayout's DRC and LVS were not run on either
  level. The partition diodes were not checked with the stricter antenna
  deck.
- The floorplan in the Redpoll-LPC plan (section Floorplan) still places the
  reference history over partition 1.
