Run 012: the base of release 1.2, spare cells and the top's clock tree
=====================================================================

Release 1.2's base is release 1.1 with spare-cell islands at both levels
(plan, Spare cells) and the top's clock tree fixed at its cause (finding R1 of
the review of 1.1). The plan's spare cells and ECO 1 were reviewed before this
base was built (design review E1 to E11), and the review's fixes are in it:
two four-input NANDs and NORs in every island, spare flops on the free-running
clock, and the FIR's sum and output registers counted as status logic.

Spare cells
-----------

``flow/spare_cells.tcl`` runs after global placement. It counts the
synthesized netlist's logic cells, finds island places by query of the rows,
clear of macro halos, placement regions and blockages, creates the spares and
their ties, and joins the spare flops' clocks to ``clk``. Detailed placement
then legalizes them with the logic; no spare ended more than 32 um from its
island's point.

==========================  ==============  ==============
                            ``lpc_path``    ``lpc_top``
==========================  ==============  ==============
Logic cells (synthesized)   19,430          12,464
Islands (1 per 1,300)       15              10
Spares and ties             300 and 90      200 and 60
Spare area with ties        5,171 um2       3,447 um2
Starting utilization        52.1%           49.5%
With the spares             52.9%           50.0%
==========================  ==============  ==============

At the partition, eight islands stand beside the ring node, the path
registers and the FIR's output, and seven are spread over the rest of the
core. At the top, five stand beside the control logic in the middle of the
north band and five are spread along it; the south strip had no place for a
footprint clear of the port-register regions. The unused spare flops are
counted apart by the floorplan check (30 and 20). The top's starting
utilization stays under the 52% +- 2 band on the held outline, as in 1.1
(``signoff/pending``).

The top's clock tree (R1)
-------------------------

In run 011 the top's clock skew was 0.682 ns at the slow corner. Its latest
sinks were the control tree's BIST command stage 2, whose five copies, four
beside the partitions, shared one clock gate. The gated branches were late
elsewhere too, and the cause was the same in both: the placer draws a clock
gate towards its enable logic as much as towards its registers, and had left
gates up to 1.57 mm from them. The tree builder then ran long wires below the
gate, and their routed delay came out up to 0.3 ns off the estimate that the
tree was balanced on. Once routed, the top's registers spread over 0.7 to 1.3
ns at the slow corner where the builder had seen 0.3 ns.

Three changes, each at that cause:

- RTL: each stage-2 copy has its own ``lpc_clock_gate``, with the one enable
  of 1.1, so each gate can stand beside its copy. The unit is proved equal
  to 1.1's (below).
- Before the tree is built, ``flow/gate_placement.tcl`` moves every clock gate
  to the centre of its registers (82 gates, 180 um on average, 1,570 um at
  most), so the branch below it stays local.
- After detailed routing, ``flow/tree_balance.tcl`` times the top's own
  branches of ``clk`` on the extracted wires and evens them out towards their
  mean arrival, sizing, removing or adding buffers and routing each round
  again. Branches to partitions and SRAMs stay as built. It added 93 buffers
  and brought the top's registers from 4.505 to 4.646 ns (0.141 ns) on the
  flow's extraction.

The first build of this base failed sign-off's antenna check on one net at
a partition input (``u_path2/ring_in_frame``, ratio 687 against 200), which
the re-routed clock had moved onto a long Metal3 run. The partition's
abstract gives each input's gate area on Metal4, where the inside wiring
reaches the gate, so the flow's own check counted the gate only from there.
Sign-off counts it on every layer. The top is now routed against a copy of the
abstract whose gates count on every layer, and the flow's repairs inserted
their diodes; sign-off's antenna check then passed.

Results
-------

Whole sign-off runs of the top, release 1.1 (run 011) against this base,
slow corner for setup, skew and latency, fast corner for hold:

=================================  =============  =============
``lpc_top``                        1.1            1.2 base
=================================  =============  =============
Clock skew (ns)                    0.682          0.158
Latency of ``clk``, mean at the    3.784          4.325
port registers (ns)
Port skew, ``clk`` (ns)            0.139          0.076
Setup WNS (ns)                     +0.113         +0.563
Hold WNS (ns)                      +0.091         +0.053
Power, all levels (mW)             101.31         103.31
Clock network, own (mW)            4.13           4.79
Static IR drop                     0.359%         0.362%
Mutants, all and control           27/30, 17/20   27/30, 16/20
=================================  =============  =============

The lower skew gives back 0.45 ns of setup at the top. The balance moves the
mean arrival 0.54 ns later, which the port budgets count from on both sides
(``make check-budgets``), and its 93 buffers and the spares cost 0.66 mW of
clock power. The top's first sign-off run of this base also failed its DRC,
LVS and hierarchy checks, because the partition's own sign-off was running at
the same time and had emptied its report, so the top took the partition as
unjudged and checked the kit's SRAMs inside it; run alone, those checks pass.

The partition's sign-off (``signoff run signoff/lpc_path.toml``):

.. code-block:: text

   SIGNOFF PASS lpc_path: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... power_mw=22.585 ... setup_slack_ns=0.72626 hold_slack_ns=0.042059

The spares cost 0.33 mW at the partition against 1.1's 22.26 mW, most of it
the clock pins of the 30 spare flops (clock network 3.96 to 4.06 mW).

Own checks of the base (``make checks``):

- Floorplan: PASS at the partition; at the top every item but the starting
  utilization (49.5%, 50.0% with the spares). Unused spare flops are counted
  apart and every other flop is on a chain.
- Scan shift: PASS, 8 chains in the partition and 40 at the top, the longest
  525 flops.
- Four-state reset: PASS, 1,347 samples of 125 control signals.
- SRAM pins: setup 1.656 ns, hold 0.042 ns.
- Flat timing: setup +0.563 ns, hold +0.042 ns, in func, shift and mbist.
- Strict antennas on the top's GDS: PASS, no ratio within 1.1 times its
  limit.
- Port budgets: FAIL on ``cor_*``, whose top side uses 5.650 ns of 4.4 ns
  (4.364 ns in 1.1). The paths from ``u_path1/cor_data[27]`` to the top's
  port now pass three hold delay cells: the balance moved the top's
  registers, which set the reference of the port delays, 0.54 ns later and
  left the partitions' clock pins as built, so hold repair padded the
  partitions' outputs. Flat timing meets the paths. A balance that also
  brings every partition pin up to the top's mean gave 4.126 ns in a trial
  build, which was not signed off; the item stands in ``signoff/pending``.

The control tree is proved equal to 1.1's at every port from reset (``make
equiv-release-lpc_ctrl_tree RTL_RELEASE=f343d0c``: EQUIVALENT, 112 outputs).
The proof first stayed undecided for 1,200 s, because a unit on both clocks
has no tick that drives all its registers; it now lets each clock settle once
after a one-tick reset. It fails on a deliberate fault (one copy's clear taken
from its inversion flag: NOT EQUIVALENT). The unit also passed the locked
bench on the RTL and on both levels' netlists in the sign-off runs.
