Run 015: the 161.28 MHz grade on one layout, release 1.3
========================================================

Release 1.3 adds the 7 MHz channel's grade, ``clk`` at 161.28 MHz
(6.2004 ns), to the 138.24 MHz grade of release 1.2.1, on one layout. Both
levels were rebuilt with their constraints at 6.2004 ns, ECO 1 was applied
again to the new base with the same patches, and each layout was signed off
against the limits of both grades in eight configurations. The RTL is release
1.2.1's.

Where the time goes
-------------------

We first built the 1.2.1 RTL and flow with the constraints at 6.2004 ns
(commit ``7b6ad96``) and sorted the 200 worst ``clk`` paths of each level at
the clock tree stage, with the tree built, scan flops and clock gates in,
5% derates, the 0.22 ns uncertainty and placement parasitics, by the rules of
``checks/path_causes.py``. These tables were made by the same rules in a
working copy before the script was committed; the after tables come from
``make path-causes-LEVEL`` on the release build. Times in ns, means over the
paths of each cause.

.. code-block:: text

   lpc_path, 1.2.1 flow at 6.2004 ns   paths  worst   levels  cells  skew   launch
   logic depth                          171   +0.333   25.9   4.46  +0.12   1.98
   SRAM read                             16   +0.647    0.0   0.00  -0.44   1.41
   clock tree and derate                 11   +0.478   28.1   4.45  +0.15   1.99
   port budget                            2   +0.551    7.5   1.85  +0.76   1.98

   lpc_top, 1.2.1 flow at 6.2004 ns
   logic depth                           91   +0.266   22.1   4.55  +0.05   4.29
   clock tree and derate                 58   +0.292   20.9   3.95  +0.30   4.38
   SRAM read                             50   +0.465    0.0   0.00  -0.39   3.76
   port budget                            1   +0.765    2.0   1.20  +1.90   4.32

   lpc_path, release 1.3
   logic depth                          145   +0.347   26.1   4.51  +0.12   1.99
   clock tree and derate                 53   +0.435   24.7   4.11  +0.19   2.05
   port budget                            2   +0.445    8.0   1.92  +0.75   2.00

   lpc_top, release 1.3
   clock tree and derate                123   +0.268   21.6   4.01  +0.31   4.17
   logic depth                           70   +0.434   20.5   4.27  +0.08   4.16
   wire and placement                     6   +0.795   12.7   3.57  +0.14   4.13
   port budget                            1   +0.689    2.0   1.04  +2.22   4.13

The partition's worst paths are the FIR's and the capture's multiply and
accumulate (``u_fir``, ``u_capture``, ``u_align``), 23 to 31 cells deep; the
top's are the mixer's and the cross update's products (``u_mixer``,
``u_xupdate``) and the register file's read. All of them met at the tree
stage, so placed timing was within 5% of the period at both levels before
routing, and no RTL path was cut. The FIR's sum, round, saturate and output
stage, which ECO 1 taps, stays as released (S4).

The 1.2.1 flow routed the top to -0.10 ns: its balance brought the SRAMs'
clock pins up to the latest register, and the macros' clock-to-output (5.13
to 5.26 ns at the slow corner, 5.52 with the derate) left their read
registers no room. Sign-off gave -0.088 ns on ``u_error``'s capture SRAM.

SRAM clock schedule
-------------------

Both levels now clock their SRAMs ahead of the read registers, which stay at
the macro pins.

- Partition (``flow/sram_clock.tcl``, ``SRAM_CLOCK_EARLY = 0.8``). After the
  tree, each macro's clock gate is tapped at the nearest node above it, of
  the same polarity, that is early enough. The flow's log: registers at a
  mean of 1.980 ns; gates moved from 0.911, 1.067, 1.085 and 1.157 ns to
  nodes at 0.745 to 0.934 ns; macro clock pins at 1.079 to 1.261 ns, so 0.72
  to 0.90 ns ahead. The leaf buffer left without loads is removed.
- Top (``SRAM_CLOCK_ADVANCE = 0.5`` in ``flow/tree_balance.tcl``). The
  balance pads the SRAMs' clock pins to 0.5 ns before the registers instead
  of to the latest register. On the extracted wires the SRAM pins are at
  4.15 ns against the registers' mean of 4.62 ns.

============================================  ==========  ==========
SRAM pins, own check (ns)                     1.2.1 flow  1.3
                                              at 6.2004
============================================  ==========  ==========
Partition, worst read setup (slow)            0.688       0.840
Top, worst read setup (slow)                  -0.088      0.493
Hold cells on SRAM inputs, partition          105         51
Hold cells on SRAM inputs, top                163         50
============================================  ==========  ==========

The 1.2.1 release counts by the same script are 100 and 215. The top's
-0.088 ns is sign-off's slack on the 1.2.1 flow's build at 6.2004 ns, on the
partition before its SRAM schedule; the partition's 0.688 ns is the check on
that partition.

The top's clock tree
--------------------

The base keeps release 1.2.1's tree. Its sign-off insertion delay at the
top's port registers is 4.388 ns at the slow corner (4.498 ns in 1.2.1),
against the target of 3.5 ns, which stays open (``signoff/pending``). A
trunk from the ``clk`` pin was built as the flow variant ``trunk``
(``flow/clock_trunk.tcl``): nine ``sg13g2_buf_16`` at the pin, on two
branches along the north band with two taps each, and a drop on Metal4 and
Metal5 down the channel between ``u_path1`` and ``u_path2`` to a tap in the
south strip, with the partitions' clock pins on the branches and the tree
builder kept below the taps (``-clk_nets``). The gate of ``u_error``'s
reference registers, which clocks registers in both the north band and the
south strip, gets a copy for the south ones; sign-off's equivalence and
structure checks passed with it. Three builds on the previous partition,
judged by sign-off's slack, clocks and electrical checks:

=====================================  ========  ========  ========  =========
Top at 6.2004 ns                       1.2.1     trunk     taps      taps
                                       tree                matched   matched
                                                           first     last
=====================================  ========  ========  ========  =========
clock_latency_ns, slow                 4.680     3.307     3.306     3.306
Clock skew (ns)                        0.143     0.614     0.464     0.488
Worst setup, func and mbist (ns)       -0.088    -0.193    -0.134    -0.109
Worst hold (ns)                        +0.057    +0.059    +0.057    +0.042
SRAM read setup (ns)                   -0.088    +0.491    +0.482    +0.489
=====================================  ========  ========  ========  =========

The trunk reaches the latency target, but on the extracted wires its taps
part: on the global routes the balance evened the registers to 2.90 to
3.07 ns, and once extracted the tap at x 1,546 to 2,317 um stayed near
3.06 ns while the others fell to about 2.87 ns and part of the south strip to
2.46 ns. The balance's buffers on the early branches were then mostly
refused as overshooting. The partition step's buffers in the north band,
91% full, moved cells and rerouted 314 nets. Matching the taps first
(committed in ``flow/tree_balance.tcl``, active only where a trunk has taps)
took setup from -0.193 to -0.134 ns; matching them last reached -0.109 ns
but left the partitions 0.28 ns early and put 190 more delay cells on their
outputs, and was not kept. Each partition pin fed from a buffer of its own
on the trunk, so that the partition step moves no cells near a tap, is the
next step, not tried. The worst path of the trunk builds pays about 0.23 ns of
derate on 2.36 ns (launch) and 2.13 ns (capture) of unshared tree, against
0.20 ns in 1.2.1.

.. image:: lpc_top_clock_trunk.png
   :width: 600
   :alt: The trunk variant's clock nets: the fork at the pin, the north taps and the channel drop

``runs/lpc_top_clock_trunk.png`` was drawn by ``flow/clock_picture.py`` from
the final DEF of the trunk build with its taps matched first, on the
previous partition. ``runs/lpc_top_clock.png`` shows the release's tree
(``make picture-lpc_top-clock``).

Sign-off
--------

Each configuration was signed off in a whole run with ``--record``, then again
with ``--release``, in the working tree at the design commit, with the lock
compared. Slack in ns, worst over the modes; power at the typical corner on
the workload at the grade's period.

=====================  =========  =======  =======  ========  ===========
Configuration          Verdict    Setup    Hold     Power     IR drop
=====================  =========  =======  =======  ========  ===========
``lpc_path_161``       PASS       +0.361   +0.055   25.39 mW  0.062%
``lpc_top_161``        PASS       +0.088   +0.057   117.24    0.486%
``lpc_path_161_eco1``  PASS       +0.359   +0.056   25.40     0.062%
``lpc_top_161_eco1``   OPEN       +0.088   +0.055   117.29    0.486%
``lpc_path``           PASS       +1.337   +0.055   22.63     0.054%
``lpc_top``            PASS       +1.122   +0.057   104.46    0.426%
``lpc_path_eco1``      PASS       +1.337   +0.056   22.64     0.054%
``lpc_top_eco1``       OPEN       +1.122   +0.055   104.50    0.426%
=====================  =========  =======  =======  ========  ===========

``signoff run --release`` (each in a folder of its own, after the record
runs): ``lpc_path_161``, ``lpc_top_161``, ``lpc_path_161_eco1``,
``lpc_path``, ``lpc_top`` and ``lpc_path_eco1`` PASS; those of the two ECO'd tops were not started, since their frozen
item fails a release as in 1.2.1.

The power goals are 28.5 and 138.0 mW at 161.28 MHz and 24.5 and 118.6 mW at
138.24 MHz. Scan shift keeps at least +18.03 ns in the partition and +27.37 ns
at the top. The top's clock: latency 4.388 ns, skew 0.196 ns, clock power
6.35 mW at 161.28 MHz (5.54 mW at 138.24 MHz). Every bench run passes on the
RTL and on both netlists at both grades: latency 18 and equal in every path,
8 cycles a sample, update 6,477 cycles (6,479 at 138.24 MHz), BIST 10,248
cycles with all 18 macros passing. Coverage is 100% of lines and 98.7% and
98.2% of branches; the mutants caught are 26 of 30 and 19 of 20 in the
partition and 26 of 30 and 16 of 20 at the top.

The bench's discard case could not run at 6.2004 ns: on its 1 ps grid the
period becomes 6.200 ns, at which its 20 ns ring clock meets the sample grid
only at phases 0.8 ns apart, never inside the case's 0.5 ns window ("no
ring_clk edge at the wanted phase of the sample grid"). The 161.28 MHz design
files run that case, and ECO 1's registers and clip cases, at 6.202 ns, where
the phases keep moving. The other runs are at 6.200 ns.

ECO 1 on the new base mapped onto the same kinds of spares with the same
patches. Its three gates on ``u_ring_node.req_write`` took that net to 11
loads against the fanout limit of 8, which sign-off's electrical check failed
on; ``flow/eco_spares.tcl`` now hands the new loads and the farthest old one
to a free spare buffer (``spare_06_buf_0``, four loads). Frozen at the
partition: cells added, removed, resized and moved 0, nets rerouted 86,
base layers, pins, pin order, outline, TopMetal1 and TopVia1 unchanged.
Equivalence against the resynthesized patched RTL passed at both grades.

Own checks
----------

``make checks`` ran at both grades on the base layouts, each timing check on
its grade's sign-off runs with ``CLK_PERIOD`` given to the constraints:

======================================  ====================  ====================
Check                                   161.28 MHz            138.24 MHz
======================================  ====================  ====================
Flat setup, func and mbist (slow)       +0.088 ns             +1.122 ns
Flat setup, shift (slow)                +27.452 ns            +27.452 ns
Flat hold, every mode (fast)            -0.026 ns, FAIL       -0.026 ns, FAIL
Port budgets, every mode                FAIL on ``fb_*``      PASS
                                        (4.090 of 3.943 ns)   (``fb_*`` 4.590 of
                                                              4.6 ns)
SRAM pins, partition (setup / hold)     0.840 / 0.055 ns      1.874 / 0.055 ns
SRAM pins, top (setup / hold)           0.493 / 0.055 ns      1.526 / 0.055 ns
======================================  ====================  ====================

Independent of the grade: scan shift through all 8 partition chains (longest
426) and all 40 top chains (longest 525) PASS; the four-state reset check
PASS (1,347 samples of 125 control signals); the floorplan checks PASS at
the partition (starting utilization 52.4%, 53.2% with spares) and fail at
the top on its starting utilization alone (49.8%, 50.3% with spares; open as
since release 1.1); ``make check-delay-cells`` PASS at the partition (51
hold cells on SRAM inputs against 100) and FAIL at the top (SRAM inputs 50
against 215, partition pins 526 against 518: ``cor_data`` 232, ``fb_data``
182, ``afb_data`` 53, ``grad_data`` 31, ``fb_valid`` 6, ``cor_valid`` 8,
scan 14); the strict antenna deck on the top's GDS PASS, with no ratio within 1.1 times
its limit.

The three flat hold misses are ``ring_in_frame``, ``ring_in_data[1]`` and
``ring_in_data[6]`` into ``u_node0``'s input registers:

.. code-block:: text

   flat_timing   -0.026  ring_in_frame -> u_node0.in_frame$_DFF_PP0_/D
   flat_timing   -0.017  ring_in_data[1] -> u_node0.in_data[1]$_DFF_P_/D
   flat_timing   -0.012  ring_in_data[6] -> u_node0.in_data[6]$_DFF_P_/D
   clock network delay (propagated)  0.847  (input reference)
   clock network delay (propagated)  1.051  (u_node0.in_frame)
   top ring_clk registers, early, mean 0.937; partitions' 0.823 to 0.836

Timed flat, the input reference is the mean ``ring_clk`` arrival over both
levels, near the partitions' 324 ring registers; the top alone, which
sign-off times with the partitions' views, passes them (+0.057 ns).

ECO 1's own checks (``make checks-eco1``) on the ECO'd layouts at both
grades: the mask report PASS (masks Metal1 to Metal5 and Via1 to Via4 changed
at the partition, no component; the top's own layout as the base's on every
layer), scan shift PASS (the ECO's flop on partition chain 3, 427 flops),
four-state reset PASS, SRAM pins PASS (0.840 and 0.493 ns at 161.28 MHz,
1.874 and 1.526 ns at 138.24 MHz, hold 0.056 ns), flat setup as the base
(+0.088 and +1.122 ns) and flat hold failing on the same three ``ring_in_*``
paths (-0.026 ns). The budget check and the strict antenna deck on the ECO'd
layouts had not ended when this record was written.

What failed or went unchecked
-----------------------------

- The top's clock insertion stays at 4.388 ns against 3.5 ns (three trunk
  builds above, all missing setup), the ``fb_*`` budget at 161.28 MHz, the
  hold cells on partition pins (526 against 518), flat hold on three
  ``ring_in_*`` paths, and the top's starting utilization are open, each in
  ``signoff/pending``. No layout change was tried for the second to fourth:
  each would have needed every top sign-off again.
- The trunk builds ran on the partition before its SRAM schedule, not on the
  release's partition.
- The bench's discard case, and ECO 1's registers and clip cases, run at
  6.202 ns in the 161.28 MHz configurations (above).
- The first ECO 1 on the new base failed sign-off's electrical check on the
  fanout of ``u_ring_node.req_write``; the ECO stage now splits such a net.
- The before path tables were made by the rules of ``checks/path_causes.py``
  in a working copy, before the script was committed.
- ``make signoff`` was not run whole in a fresh clone: the eight sign-offs,
  the release runs and the own checks were run one by one in the working
  tree, several side by side. ``make handoff THREADS=8`` in a fresh clone
  gave every DEF equal to the signed-off ones.
- The ECO'd layouts' budget check and strict antenna deck had not ended when
  this record was written, and the ECO'd tops' release runs were not
  started.
- CI was not run on this release before it landed.
