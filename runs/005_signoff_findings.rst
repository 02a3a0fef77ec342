005: sign-off on both levels and its findings
==============================================

Sign-off's logic, timing and layout groups were run on the layouts of runs
002 and 004. The partition failed only at its scan ports. The top missed setup by
0.29 ns, broke slew and capacitance limits, and had four scan ports without a
buffer. Flat timing across both levels failed hold on the ring into the top's
ring node. We mended all five in the flow, built both levels again from their
netlists (005a, then 005b), and ran sign-off again on each.

What ran
--------

.. code-block:: sh

   make final-lpc_top THREADS=8      # the partition, its views, then the top
   make handoff THREADS=8
   signoff run signoff/lpc_path.toml --only logic,timing,placement,macros,grid,routing,antenna -j 6 --out build/signoff/path_phys2
   signoff run signoff/lpc_top.toml --only logic,timing,placement,macros,grid,routing,antenna -j 6 --out build/signoff/top_phys2
   make check-flat
   make picture-lpc_path picture-lpc_top

Run 005a had the port buffers, the margins, the ring clock balance and the
corner scaling in the post-route repair. Run 005b added the LEF's via
resistance to the flow's extraction. A build of both levels from their netlists
took about four minutes on 8 threads, and so did each sign-off run.

Findings before
---------------

.. code-block:: text

   lpc_path  fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[0], ... (scan_out[0] to [6])
   lpc_top   fail slew/func/slow_1p08V_125C: 12 pins over; worst _19877_/B 2.74 ns (at most 2.507)
   lpc_top   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_error.u_reference.rdata[7]$_DFF_P_/Q 314.8 fF (at most 300)
   lpc_top   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[32], scan_in[39], scan_out[33], scan_out[34]
   lpc_top   fail setup/func/slow_1p08V_125C: -0.29297 ns, u_xupdate.product[2]$_DFFE_PP0P_/Q to u_xupdate.operand_couple[1]$_DFF_P_/D; 6 of 8444 endpoints miss, by 0.9487 ns in all
   flat      flat_timing func fast: FAIL, negative hold slack: worst hold slack -0.256 ns

The same setup, slew and capacitance misses stood in the mbist mode, and slew
and capacitance in shift too.

Scan port buffers
-----------------

Port buffering runs before global placement. Stitching comes after it, and joins
each scan port straight to the first or last flop of its chain, so the buffer
that the port had was left behind (and, at an output, swept with the tie cell
that it served). Where a port sat far from its flop, repair later put a buffer
on the long wire, which is why only some ports failed.

``flow/scan_stitch.tcl`` now puts an ``sg13g2_buf_4`` at each scan port of a
stitched chain once the chain is made, at the pin, and marks it so that timing
repair does not remove it (16 at each level). The top's other scan ports run
through to the partitions and keep the buffers of port buffering.

The flow's extraction against sign-off's
----------------------------------------

The flow reported +0.337 ns on the layout on which sign-off found -0.293 ns.
The worst path has two long nets driven by small cells:

.. code-block:: text

     1  248.1743    1.5680    1.2119    7.9482 ^ rebuffer6377/X (sg13g2_buf_1)
     1  266.7381    0.8530    1.2315    9.1797 ^ remap7748/X (sg13g2_or4_2)
                                         -0.2930   slack (VIOLATED)

The delay derates are the same in both, since both read the committed
constraints. The parasitics are not, and we found two differences:

- Capacitance. Sign-off extracts with the kit's nominal rules and scales
  capacitance by 1.12 at the slow corner and 0.88 at the fast one. The flow
  read one nominal SPEF for both corners. On ``net6377`` the flow had 218 fF and
  sign-off 246 fF.
- Via resistance. The platform's RC settings, which every stage of the flow
  sources, set Via1 to Via4 to 2 ohms a cut, and the flow's extraction takes
  the cut layers' resistance from the database. Sign-off uses the technology
  LEF's 20 ohms (22 on contacts, 4 and 2.2 on the top vias). On ``net4579`` of
  run 005a the flow's extraction gave 529 ohms over the net and sign-off's 932.
  Setting the LEF's values in a session of the flow gave 925.

In 005a only the capacitance was scaled. The flow's repair reached
+0.140 ns, and sign-off found -0.025 ns on the ``sg13g2_inv_1`` that drives
``net4579``, 228 fF through that resistance (2.73 ns in one stage).

``flow/post_route.tcl`` now times the routed top as sign-off does. It puts the
LEF's cut resistance back (``flow/via_resistance.tcl``), extracts, writes the
SPEF twice with the capacitance unit scaled to 1.12 and 0.88, and reads each
for its own corner. It then repairs limits with the margins below, setup with
0.1 ns and hold with 0.05 ns in hand, legalizes, routes the changes
incrementally and extracts again:

.. code-block:: text

   post_route before: setup -0.690 ns, hold 0.027 ns, slew violations 2, capacitance violations 2
   post_route after: setup 0.103 ns, hold 0.083 ns, slew violations 0, capacitance violations 0

Sign-off then found +0.111 ns, 8 ps from the flow. The same via resistance is
set before the final report at both levels, so ``6_final.spef``, the
partition's views and flat timing have it too.

Slew and capacitance margins
----------------------------

The top's repair keeps 20% of every slew and capacitance limit in hand
(``SLEW_MARGIN`` and ``CAP_MARGIN``), at placement and again after routing,
where it now works on the slow corner's capacitance. The partition passed
these limits and keeps its settings.

Ring clock balance
------------------

The tree builder balances each partition's clock pins with the largest
insertion delay that its view gives, which is that of ``clk`` (1.78 ns at the
slow corner in the views of run 002). For ``ring_clk`` those views gave
0.87 ns, so the top's ring
registers came out about 1 ns later than the partitions' at the slow corner and
0.48 ns later at the fast one, behind chains of up to 17 delay buffers. The port
budgets count from the mean ring clock arrival, which the partitions' registers
set in flat timing, so data from ``ring_in_*`` and ``scan_in[39]`` reached
``u_node0`` early.

``flow/clock_balance.tcl`` runs after the tree, before timing repair, for the
clocks in ``BALANCE_CLOCKS``. It takes the clock's insertion delay from the
partition's slow view, adds it to the arrival at each partition pin, and takes
delay buffers out of the top's own branches, root first, while every register
below stays later than that target:

.. code-block:: text

   clock balance: ring_clk at the top's registers 2.942 ns against the partitions' 1.891 ns before, +0.108 after (+0.101 to +0.154), 16 delay buffers removed

After routing (005b, the flow's extraction) the top's ring registers are at a
mean of 0.93 ns at the fast corner, and the partitions' at 0.90 to 1.07 ns
(pin plus the view's 0.51 ns). The ``clk`` tree was not touched, and its top
registers stand within 60 ps of the partitions' at the fast corner.

Reset recovery
--------------

The recovery path from ``u_ctrl_tree.rst_stage2[4]`` runs through 23 buffers
of the reset's fanout tree. Most drive 4 to 8 loads or repeat a long wire. Five
``sg13g2_buf_1`` rebuffers each drive only the next repeater, under 6 fF, and
add about 0.65 ns. The path passes with 1.53 ns of recovery slack at the slow
corner, and removal has 0.35 ns at the fast one, so we kept the buffers. Taking
them out would only spend removal margin.

Results
-------

Figures are sign-off's, except flat timing, which is ``make check-flat`` on the
flow's SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - 005a
     - 005b
   * - ``lpc_path`` setup WNS, slow
     - +0.640 ns
     - +0.687 ns
     - +0.687 ns
   * - ``lpc_path`` hold WNS, fast
     - +0.065 ns
     - +0.069 ns
     - +0.069 ns
   * - ``lpc_path`` scan ports without a buffer
     - 7
     - 0
     - 0
   * - ``lpc_top`` setup WNS, slow
     - -0.293 ns (6 endpoints)
     - -0.025 ns (1 endpoint)
     - +0.111 ns
   * - ``lpc_top`` setup WNS, flow's own figure
     - +0.337 ns
     - +0.140 ns
     - +0.103 ns
   * - ``lpc_top`` hold WNS, fast
     - +0.084 ns
     - +0.100 ns
     - +0.090 ns
   * - ``lpc_top`` pins over the slew limit
     - 12 (worst 2.74 ns)
     - 0
     - 0
   * - ``lpc_top`` pins over the capacitance limit
     - 1 (314.8 fF)
     - 0
     - 0
   * - ``lpc_top`` scan ports without a buffer
     - 4
     - 0
     - 0
   * - ``lpc_top`` recovery, reset tree
     - +0.964 ns
     - +0.838 ns
     - +1.532 ns
   * - Flat setup WNS, slow
     - +0.338 ns
     - +0.417 ns
     - +0.572 ns
   * - Flat hold WNS, fast
     - -0.256 ns
     - +0.073 ns
     - +0.089 ns
   * - ``lpc_top`` cell area
     - 405,235 um2
     - 419,320 um2
     - 410,098 um2

In 005b every group that ran passed at both levels: 18 at each, with router
violations at 0 and the partition's layout the same as in 005a. No ECO on the
routed databases was needed.

Decks at the partition
----------------------

The partition of 005b then passed the kit's decks:

.. code-block:: sh

   signoff run signoff/lpc_path.toml --only drc,lvs -j 8 --out build/signoff/path_decks

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 240 s
   PASS  drc          3 of 3 items passed, 381 s

The SRAMs are black boxes there, the kit's extra rules were left out (over
10,000 cells) and density was not checked.

Not checked
-----------

- The top's decks, the stricter antenna deck on the partition diodes, power
  and IR drop were not run.
- The partition's views are written from its nominal SPEF, so the top times
  the partitions without the slow corner's extra capacitance.
- Flat timing read the flow's SPEF, not sign-off's extraction.
- In 005a the tree builder kept the top's ``clk`` tree to buffers alone, and
  its latency rose to 1.9 to 3.8 ns. In 005b, which changed only the final
  extraction and so the partition's views, it was 1.0 to 2.9 ns, as in run
  004. What sets this apart was not found.
- Both levels were built from the netlists of the last synthesis, which
  these runs did not repeat.
