Run 007: whole sign-off runs, the reset change and the partition's pass
=======================================================================

Whole runs of the sign-off command, every group and every mode, on copies of
each level's final views (``-D final=...``), so that layout work could go on
beside them.

First whole run of the partition (layout of 005)
------------------------------------------------

::

    FAIL  gatesim   0 of 20 items passed
          fail synth/test=workload: fails from ones: %Error: lpc_error.sv:292:
          Assertion failed in lpc_tb.dut.u_error.slot_before_next
          fail synth/test=registers: fails from seed1, ones: BENCH FAIL node 0
          address 09 reads 0b71c2c6, expected 00000000
    FAIL  mutants   23 of 30 caught (76.667 %, at least 85)
    SIGNOFF FAIL lpc_path: 26 passed; failed: mutants, gatesim, record

Everything else passed: DRC and LVS, power (28.9 mW) and IR drop (0.05%).

Diagnosis. Gate-level runs start from all ones and from random states. Reset
assertion then still moved on clock edges through the synchronizer and the
control tree, so for four cycles the logic ran from its power-up state, and an
assertion of the top saw a sample slot that the power-up state had made. The
second fault: the top's settings registers sit behind clock gates that are closed
in reset, and where the reset net was already low at power-up no edge ever
cleared them in simulation.

Fix. Each domain's reset now clears the synchronizer and the tree at once and is
released on clock edges; the SRAM pin registers keep no reset, so the memories are
still safe (review finding S2). The reset-cleared clock gates also open in reset.
The bench starts both resets with an edge and judges outputs only once reset has
acted. All runs pass from eight random starts and from all ones. New bench tests
(register reset values, settings applied only at apply, saturation pairs, memory
words after BIST, a slow-clock ring run) raised the partition's mutants to 26 of
30.

Final whole run of the partition (layout of 006)
------------------------------------------------

::

    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lpc_path: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

===============================  ===============
Figure                           Value
===============================  ===============
setup slack (worst mode, slow)   +0.593 ns
hold slack (worst mode, fast)    +0.044 ns
power, workload                  28.5 mW
static IR drop                   0.060%
clock latency, skew              1.875 ns, 0.151 ns
placed cells                     23,823
coverage, lines and branches     99.7%, 98.3%
===============================  ===============

The decks ran without the kit's extra rules, as a release of over 10,000 cells
does. The IR drop is fed at the partition's own TopMetal1 pins; the top's share
is measured at the top.

Top
---

The whole run of the top on the layout built after the reset change (before
006) passed every group that had
finished before it was stopped for the final layout, gate-level simulation, IR
drop and all timing included; its mutants stood at 25 of 30. With the grid fed at
both ends of every TopMetal2 strap, as the plan places the feed points, the top
dropped 0.361% (4.3 mV) at 139 mW, of which 115 mW are the four partitions.

Final whole run of the top (layout of 006)
------------------------------------------

::

    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  gatesim      22 of 22 items passed
    FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF OPEN lpc_top (not signed off): 29 passed; open: mutants

===============================  ===============
Figure                           Value
===============================  ===============
setup slack (worst mode, slow)   +0.168 ns
hold slack (worst mode, fast)    +0.090 ns
power, workload, all levels      139.1 mW
static IR drop, edge feeds       0.378%
placed cells over all levels     91,877
coverage, lines and branches     99.6%, 98.1%
===============================  ===============

The five surviving mutants of the top change nothing at the ports: read data
zeroed on an error that the ring node zeroes anyway, one capture write and one
BIST operation at the first reset edge that are rewritten before use, a BIST
completion flag that every path into its reader clears, and BIST reads skipped in
one path, which fault-free memory models cannot expose. They stay listed.

The whole runs were made on commit 733020a. The commit after it joins the scan
port buffers to the supply nets at placement, which the later flow stages had
already done. Both levels were built again from their netlists after it, at 8
threads, and the final DEF of each level came out byte for byte the same.

Own checks on the final layouts
-------------------------------

``make checks`` on the layouts of 006::

    scan: PASS, 8 chains                (partition, 425 to 426 flops, 81 on ring_clk)
    scan: PASS, 40 chains               (top, 0011 flush through every chain)
    RESET_X PASS: 1347 samples of 125 control signals
    sram_slack lpc_path: PASS, worst setup 1.686 ns
    sram_slack lpc_top: PASS, worst setup 1.579 ns
    flat_timing func slow: PASS, worst setup slack 0.576 ns
    flat_timing mbist slow: PASS, worst setup slack 0.576 ns
    flat_timing shift slow: PASS, worst setup slack 26.889 ns
    flat_timing func fast: PASS, worst hold slack 0.058 ns   (shift and mbist alike)

Flat timing read the flow's single extraction of each level for both corners,
not sign-off's own extraction with its corner scaling.
