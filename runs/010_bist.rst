Run 010: BIST of the 18 macros
==============================

The bench's ``bist`` run starts March C- with four data backgrounds on all 18
macros at once by raising ``mbist_mode``, waits for BIST_DONE at the five ring
nodes, and reads each macro's result over the ring. The ``bist_fault`` run does
the same with one read-data bit held stuck in partition 3's bank B (node 4, bit
37 at 1) and in the top's reference history (node 0, bit 12 at 0), by the
project's model around the kit's SRAM core. Both runs come from the whole
sign-off runs of run 009: the bench on RTL, and the gate-level runs on each
level's final netlist from random and all-ones starts (the top's with the
partitions as RTL, the partition's with its netlist in the top's bench).

=============================  =========  ===========  =========  ===========
Macro (ring node)              bist, RTL  bist, gates  fault,     fault,
                                                       RTL        gates
=============================  =========  ===========  =========  ===========
Reference history (0)          pass       pass         **fail**   **fail**
Error capture (0)              pass       pass         pass       pass
Bank A, paths 0 to 3 (1 to 4)  pass       pass         pass       pass
Bank B, paths 0 to 2 (1 to 3)  pass       pass         pass       pass
Bank B, path 3 (4)             pass       pass         **fail**   **fail**
History, paths 0 to 3          pass       pass         pass       pass
Capture, paths 0 to 3          pass       pass         pass       pass
BIST_DONE at nodes 4 to 0      11111      11111        11111      11111
BIST_CYCLES                    10,248     10,248       10,248     10,248
=============================  =========  ===========  =========  ===========

The gate-level columns hold for every start that sign-off ran (three random
seeds and all ones) at both levels. The limit is 20,000 cycles. From the log
of the top's RTL run::

    BIST results with stuck bits in node 4 bank B and node 0 reference history:
    BIST_CYCLES 10248, BIST_DONE 11111 at nodes 4 to 0
      node 0 reference history   fail
      ...
      node 4 bank B              fail

The ``bist`` run also ends runs early: a 2-cycle ``mbist_mode`` pulse (7
cycles counted), ``mbist_mode`` falling after 1,001 cycles (1,006) and ``rst_n``
falling after 3,001 cycles (2,998), each with BIST_DONE low and the results of
the cut run cleared. The fault run's reset one cycle after the first read of a
faulty history fails that history, and one cycle before it fails nothing; the
offset of 267 cycles was measured on the RTL.

These runs raised the top's mutant score from 25 to 27 of 30: the skipped BIST
reads in a path and a history held in reset are now caught.
