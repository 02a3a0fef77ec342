Run 011: power recovery by clock gating
======================================

Release 1.0 drew 28.8 mW in a partition and 139.6 mW in all on the workload.
Its whole sign-off runs gave the power of every instance, and the power
breakdown (``make power-breakdown-LEVEL``, ``checks/power_breakdown.py``)
split it by unit, register group and clock gate with the workload's activity.
Registers and their clocks took 18.9 of the partition's 28.8 mW and 20.7 of
the top's own 24.4 mW. Most register groups were on the free clock, and the
busiest bit of most of them changed in under a third of the cycles. The BIST
collars and command stages changed in none, and the top's captured words
(``afb_*``, ``grad_*``) and launch words in at most 13%.

The fix gates every register group of 8 bits or more whose load cycles are
known, by the rules of the plan (Clock gating), after a review of the gating
plan (design review G1 to G6). Each gate is an ``lpc_clock_gate`` with its test
enable on ``scan_en``. The top's ``afb_*`` and ``grad_*`` words each have a
gate of their own, enabled straight from the valid pin, which removes the
cause of 1.0's ``grad_*`` budget miss.

Two faults were found on the way and fixed before the figures below:

- The top's mutant proofs stopped at ``$mem_v2``: an array written under four
  gated clocks reads as a memory with four write clocks, which the prover's
  model does not take. The top then caught 21 of 30 mutants (bar 26). Each
  captured word was moved into a register of its own block (commit 10461b9),
  and the proofs ran again.
- Sign-off's gate-level runs of the partition failed ``bist`` and
  ``bist_fault`` from random starts: the top's RTL BIST sequence, now clocked
  only while BIST runs, kept a random state through a reset held from
  power-up, since such a reset has no falling edge. Every gate whose registers
  have an asynchronous reset now also opens in reset, as 1.0's sample lines
  did (commit 9351a98). The bench then passed every run from three random
  starts on the RTL.

Attempts
--------

Each attempt was judged on the partition's estimate after clock tree synthesis
(``make estimate-lpc_path``: the workload on the clock-tree netlist, power at
the typical corner with parasitics estimated from placement), then signed off.
The estimate reads sequential power about 30% low against sign-off's extracted
clock nets, so it ranks attempts and is not a sign-off figure.

============================  ===============  ============  =============
Partition                     Estimate (mW)    Sign-off      Against 1.0
                              after the tree   (mW)
============================  ===============  ============  =============
Release 1.0 (eb1b670)         25.21            28.78         n/a
All gates, first build        20.77            22.06         -23.4%
All gates, reset terms        19.99            22.26         -22.7%
(9351a98, released)
============================  ===============  ============  =============

The first build's sign-off figure is that of its power check alone, on a
layout whose bench then failed from random starts. The target is 24.5 mW, so
one attempt sufficed, and no further attempt was run.

Power
-----

From the whole sign-off runs of release 1.0 (the rebuild of eb1b670) and of
commit f343d0c, both at the typical corner on the workload:

==================  ========  ========  ========  ========
mW                  Partition           Top (all levels)
------------------  ------------------  ------------------
Class               1.0       1.1       1.0       1.1
==================  ========  ========  ========  ========
Total               28.78     22.26     139.56    101.31
Clock network       6.19      3.96      6.96      4.13
Sequential          12.71     8.73      13.71     5.30
Combinational       6.81      6.51      3.31      2.42
Macros              3.08      3.06      115.58    89.45
==================  ========  ========  ========  ========

The top's macros are its two SRAMs (0.43 mW) and the four partitions, each at
the figure of its own run. The partition is 22.7% and the top 27.4% below
release 1.0, against a target of 15%.

By unit, from the power breakdown (registers, clock gates, the clock tree
behind them, the logic that they feed and the SRAMs of each unit):

==================  ======  ======  ==================  ======  ======
Partition unit      1.0     1.1     Top unit            1.0     1.1
==================  ======  ======  ==================  ======  ======
``u_fir``           14.93   12.38   ``u_xupdate``       5.75    1.67
``u_capture``       4.25    3.39    ``u_mixer``         5.34    3.78
``u_bank_b``        2.23    1.88    ``u_sequencer``     3.63    1.63
``u_bank_a``        2.18    1.87    ``u_error``         2.91    1.70
``u_align``         2.10    0.77    ``u_drive_in``      2.14    1.04
``u_coef_update``   0.85    0.50    ``u_regs``          1.70    0.76
``u_capture_mem``   0.78    0.47    ``u_node0``         1.10    1.03
``u_history``       0.59    0.23    ``u_ctrl_tree``     1.05    0.39
``u_ring_node``     0.39    0.50    ``u_bist_ctrl``     0.58    0.06
others              0.49    0.27    others              0.24    0.23
total               28.78   22.26   total (own)         24.43   12.29
==================  ======  ======  ==================  ======  ======

The FIR stays the largest consumer. Its MACs work in 63% of the workload's
cycles, since a sample comes about every 12.75 cycles and a slot takes 8, so
their gates are open that often, and their multipliers switch in every one of
those cycles. The bank read registers keep 1.0's word-0 read in every even
cycle (design review G2). The ring node rose by 0.11 mW in its ``ring_clk``
tree, which the new placement built longer. The held words of the ring
crossings (``u_node0``) were left on the free clock by rule.

Largest register groups after the change:

=====================================  ====  ======  ==================
Register group                         Bits  mW      Gate open
=====================================  ====  ======  ==================
``u_fir.weight_operand``               64    0.493   63% (was free)
``u_fir.line``                         512   0.450   8%
``u_fir.sample_operand``               64    0.430   63% (was free)
``u_bank_a.rdata``                     64    0.370   50%
``u_sequencer.path_err_data`` (top)    128   0.404   25% (was free)
``u_mixer.term`` (top)                 33    0.332   63% (was free)
``u_xupdate.grad_data`` (top)          192   0.017   0.1% (was free,
                                                     0.921 mW)
=====================================  ====  ======  ==================

Port budgets
------------

With a gate for each captured word, ``afb_*`` and ``grad_*`` are budgeted at
2.0 ns like the registered inputs (plan, Port budgets). ``make check-budgets``
passes in all three modes. Worst figures over the four instances in ``func``,
in ns:

==============  ======  =======  ======  ======
Ports           Budget  Outside  Share   Inside
==============  ======  =======  ======  ======
``afb_*``       2.000   1.121    5.014   1.169
``grad_*``      2.000   1.114    5.014   1.290
``drv_*``       2.000   1.105    5.014   1.987
``err_*``       2.000   1.145    5.014   1.248
``cor_*``       4.400   4.364    2.614   0.802
``fb_*``        4.600   4.221    2.414   1.145
==============  ======  =======  ======  ======

In 1.0 the top's side of ``grad_*`` used 4.450 ns of 4.4.

Function
--------

Every changed unit was run on the locked bench, all 12 runs, on the RTL and,
in each level's whole sign-off run, on the synthesized and final netlists from
three random starts and from all ones. The figures are those of 1.0: latency
18 and equal in all paths, 8 cycles a sample, update in 6,479 cycles, BIST in
10,248 cycles with all 18 macros passing, and the fault run failing exactly the
two faulty macros. The sequential proof against 1.0 (``make
equiv-release-MODULE``, with the unit in a wrapper that gives it the inputs
that its partition or top can send) decided four units:

====================  ===========================  =====================
Unit                  Proof against 1.0            Shown by
====================  ===========================  =====================
``lpc_drive_in``      equivalent, 0.2 s            proof and bench
``lpc_path_regs``     equivalent, 0.2 s            proof and bench
``lpc_bist_ctrl``     equivalent, 1.1 s            proof and bench
``lpc_coef_update``   equivalent, 3.8 s            proof and bench
``lpc_fir``           undecided in 1,129 s         bench
``lpc_cmac``          undecided in 739 s           bench
``lpc_align``         undecided in 790 s           bench
``lpc_capture``       undecided in 1,200 s         bench
``lpc_mixer``         undecided in 1,190 s         bench
``lpc_xupdate``       undecided in 769 s           bench
``lpc_sequencer``     undecided in 148 s           bench
``lpc_top_regs``      undecided in 816 s           bench
``lpc_mem``           not equivalent, illegal      bench
                      input
``lpc_error``         not equivalent, illegal      bench
                      input
``lpc_ctrl_tree``     not equivalent, illegal      bench
                      input
``lpc_path``,         not run                      bench
``lpc_top``
====================  ===========================  =====================

The three differences all lie where the macro or the next unit ignores them,
and arise from inputs that the design never sends, which the wrappers do not
yet exclude: ``lpc_mem`` differs at ``A_BIST_ADDR`` with ``bist_run`` toggling
in every cycle, ``lpc_error`` at the reference history's ``A_DIN`` with no
write enabled, and ``lpc_ctrl_tree`` at ``path_bist_addr`` with the BIST
address changing while ``bist_run`` is low. Every undecided proof ended with
no relation found between the registers. The proofs ran on commits 08ec52e to
f343d0c. ``lpc_fir`` and ``lpc_cmac`` ran on 08ec52e, whose units are the
released ones, but before the proof's reset-release setting, and
``lpc_capture`` ran on f343d0c with the wrapper that gives it the partition's
parity, accept rule and error words on even cycles. The proof is
seen to fail (exit 1, at ``history_addr[0]`` in frame 8) on a copy of
``lpc_align`` that reads the history one sample late.

Mutants: partition 26 of 30 and 19 of 20 in control logic (1.0: 26 and 19);
top 27 of 30 and 17 of 20 (1.0: 27 and 18). Coverage passes at both levels.
Scan shift flushes all 40 chains, the four-state reset check passes, and the
chains hold at most 525 flops.

Sign-off
--------

Both whole sign-off runs of f343d0c end in SIGNOFF PASS, the top's with the
level check, and were recorded in ``runs/signoff.csv``. ``signoff run
--release`` passes at both levels on the same layouts. ``make signoff
THREADS=8`` in a fresh clone of 6bb1bec rebuilt both levels in 46 minutes with
byte-identical DEFs, both sign-off runs passed again, and every own check
passed but the top's floorplan check on starting utilization. ``make ci``
passed in a fresh clone in 17 minutes on 4 threads. Against release 1.0:

=========================  ============  ============  ============  ============
Figure                     Partition 1.0 Partition 1.1 Top 1.0       Top 1.1
=========================  ============  ============  ============  ============
Setup slack (ns)           +0.431        +0.630        +0.192        +0.113
Hold slack (ns)            +0.055        +0.052        +0.048        +0.091
Flat setup, hold (ns)      n/a           n/a           +0.192,       +0.113,
                                                       +0.049        +0.052
SRAM-pin setup (ns)        1.651         1.670         1.607         1.670
IR drop                    0.073%        0.045%        0.710%        0.359%
Synthesized cells          19,626        19,725        15,445        13,017
Mutants, all and control   26/30, 19/20  26/30, 19/20  27/30, 18/20  27/30, 17/20
Starting utilization       52.0%         52.1%         52.4%         49.5%
=========================  ============  ============  ============  ============

The top's worst setup path is now inside the cross-path update
(``u_xupdate.product[0]`` to ``operand_grad[16]``, +0.113 ns flat).

What is open:

- The top starts at 49.5%, 0.5 points under the floorplan check's 52% +- 2.
  Its outline stays at 1.0's, since chip integration holds the abstracts, and
  the gates took 2,428 cells of enable multiplexers out of its netlist. It is
  listed in ``signoff/pending``.
- Ten of the seventeen changed units rest on the bench alone, since their
  proofs were undecided or met inputs that the wrappers do not exclude.
- The top's clock skew rose from 0.359 to 0.682 ns over its ``clk`` sinks at
  the slow corner (partition 0.175 to 0.213 ns), and the mean arrival moved
  0.25 ns later, since the tree builder balances the gated branches against
  the free ones only coarsely. The latest sinks are the control tree's BIST
  command stage 2 (up to 4.083 ns), which sits beside all four partitions
  behind one gate. Without it the spread is 0.579 ns (``u_error`` from 3.402
  ns to ``u_xupdate`` at 3.981 ns). Sign-off's clock check holds the
  registers at ports within 0.139 ns of their mean, and setup and hold pass,
  but nothing else bounds the skew.
