Run 021: the top's clock tree spaced by drive, release 1.4.2
=============================================================

Release 1.4.1's top came out worse than release 1.4's on its clock: an
insertion of 4.977 ns at its port registers at the slow corner (4.008 ns),
85 hold cells on its SRAM inputs (46) and 234 on partition pins (152), and
at 161.28 MHz a top's side of ``fb_*`` of 3.942 of 3.943 ns, short of the
0.1 ns that the budget check keeps. This run traced the rise to the clock
tree that the tree builder built, changed two settings of the top's flow,
laid the top out again and signed off all eight configurations. The RTL,
the constraints, the partition's layout and ECO 1's logic are unchanged.

The cause
---------

The trees of release 1.4 (run 019) and release 1.4.1 (run 020) were traced
from the ``clk`` port to every sink on each release's sign-off netlist and
extraction, at the slow and the fast corner:

- To a port register, ``u_drive_in.input_data[0]`` in the south-west
  corner: 26 stages and 4.249 ns in 1.4, 32 stages and 5.187 ns in 1.4.1.
  In 1.4.1 the root and the first two levels are ``sg13g2_buf_4`` (about
  0.22 ns a stage) where 1.4 had ``sg13g2_buf_16`` and ``sg13g2_buf_8``.
- To ``u_path0/clk``: 1.4 reached the pin's balance buffers at 1.580 ns, in
  a fairly direct run west along the band. 1.4.1 reached them at 2.493 ns
  after running west to x = 349 um, back east to x = 1,391 um and west
  again, twelve stages in all.
- On the global routes, before the balance, the partitions' clock pins came
  at 2.86 to 2.89 ns in 1.4.1 (1.87 ns in 1.4) and the registers at 4.41 to
  5.76 ns (3.65 to 4.34 ns). The balance lifts every register to the latest
  of them, so the whole tree followed: 5.22 to 5.62 ns after it.

The tree builder's log gives the reason. The top's flow asked for 100 um
between the tree's buffers, which the builder takes as at least 40 rows
("-distance_between_buffers is taken as 151.2 um") and keeps on every hop,
so the way from the north-centre pin to the partitions and the south strip
needs some twenty stages. How it joins them depends on the placement. On
release 1.4's placement it built a tree of 9 to 23 stages (estimate 1.37 to
3.55 ns); on release 1.4.1's it reported "The tree is very deep. Paths lose
less if cells that lie far apart are joined in twos to fours, so it is
built that way" and built 11 to 25 (1.99 to 4.21 ns). The first build of
release 1.4.1's RTL, with release 1.4's flow and none of 1.4.1's three flow
changes, already gave 2.33 to 4.38 ns with 17 to 30 stages, so the rise
came with the new placement under the same limit, not with those changes.

The changes
-----------

- No distance between the tree's buffers (commit ``3369fc2``). Left to
  space its buffers by their drive, the builder builds the upper levels of
  ``sg13g2_buf_16``. On the same placement the partition pins come at 1.34
  to 1.63 ns and the registers at 3.28 to 3.79 ns on the global routes
  (estimate 0.98 to 3.13 ns), and after the routed balance the registers
  stand at 3.64 to 3.81 ns (5.25 ns mean before). Hold cells fell to 129
  on partition pins and 69 on the top's SRAM inputs, the setup repair after
  global routing ended at +0.372 ns (+0.328 ns), and the router's overflow
  is as before. The partition's flow keeps its own setting.
- SRAMs 1.0 ns ahead (commit ``73ae813``). Each of the 69 hold cells on the
  SRAM inputs was traced to its launch. The macros' input hold time at the
  fast corner (0.301 ns on ``A_DIN``) and the 0.05 ns hold uncertainty
  exceed the writing register's clock-to-output (0.170 ns), and the 5%
  derates take about 0.1 ns more on the branches that macro and register do
  not share. With 0.5 ns of advance at the slow corner the reference
  history's macro stood at 1.322 ns at the fast corner and its write data
  registers at 1.494 to 1.512 ns, too close: ``u_error.reference_wdata[3]``
  to ``A_DIN[3]`` needed 0.106 ns of padding. At 1.0 ns the count is 24,
  the read side gains the same time (the top's SRAM-pin setup is 0.933 ns
  at 161.28 MHz, 0.499 ns in 1.4.1), and the write and address paths keep
  over 2.3 ns of setup.

Tried and not kept, each judged on the global routes:

- The root alone of ``sg13g2_buf_16``, with the distance kept: registers at
  3.97 to 4.17 ns after the balance, against 3.60 to 3.95 ns without the
  distance.
- Clock gates over a block moved toward the ``clk`` port. The latest branch
  at the tree stage is that of ``u_error.u_reference_gate``, whose 31 write
  data registers the placer puts in the south strip and 9 address and data
  registers in the north band; placed at their centre, which lies over a
  partition, the gate is legalized into the south strip, and the north
  registers' clock runs down the west column and back. Placing such gates
  at the corner of their registers' box nearest the port (five gates) left
  the registers' mean at 3.776 ns against 3.796 ns, so it was not kept.

==============================  ============  ============  ============
Figure, ``lpc_top``             1.4 (019)     1.4.1 (020)   1.4.2 (021)
==============================  ============  ============  ============
Synthesized cells               13,593        13,651        13,651
Registers                       4,020         4,052         4,052
Start of global placement       55.4%         55.8%         55.8%
Cell area (sign-off)            421,367 um2   427,099 um2   421,692 um2
Setup at 161.28 MHz             +0.155 ns     +0.160 ns     +0.131 ns
Hold                            +0.068 ns     +0.054 ns     +0.078 ns
Clock insertion, slow           4.008 ns      4.977 ns      3.550 ns
Clock insertion, typical        2.484 ns      3.079 ns      2.225 ns
Clock insertion, fast           1.622 ns      2.006 ns      1.485 ns
Clock skew, slow                0.179 ns      0.159 ns      0.176 ns
Power at 161.28 MHz             118.1 mW      118.9 mW      118.1 mW
``fb_*`` at 161.28 MHz, 3.943   3.792 ns      3.942 ns      3.763 ns
SRAM-pin setup at 161.28 MHz                  0.499 ns      0.933 ns
Hold cells on SRAM inputs       46            85            24
Hold cells on partition pins    152           234           174
Longest scan chain              562           566           566
==============================  ============  ============  ============

The partition's figures are those of release 1.4 (setup +0.238 ns at
161.28 MHz, hold +0.074 ns, insertion 1.895 ns, 25.7 mW). The insertion is
the mean over the top's 47 ``clk`` port registers; release 1.4.2 misses the
3.5 ns target by 0.050 ns (open in ``signoff/pending``). On the routed
wires the balance left the partitions' registers 0.027 ns before to
0.007 ns after the top's mean at the fast corner, and the reference pins of
the top's ports are new (integration notes, Clocks). The hold cells on the
SRAM inputs are 14 on the reference history's ``A_ADDR``, 3 on its
``A_BIST_ADDR`` and 2 on its ``A_DIN``, and 4 on the capture memory's
``A_DIN`` and one on its ``A_BIST_DIN`` (by macro, from the netlist that
``make check-delay-cells`` reads).

At 161.28 MHz on the typical corner the top's own cells draw 15.2 mW of the
118.1 mW (registers 6.12, clock tree buffers 5.61, clock gates 0.29, logic
2.77, SRAMs 0.42), the four partitions 25.72 mW each (``make
power-breakdown-lpc_top`` on the 161.28 MHz run).

Sign-off
--------

The partitions' four configurations were signed off whole on their
unchanged layouts, and the four tops with ``signoff run --record``, four at
a time at three threads; the record (``runs/signoff.csv``) was written from
the tops' runs, and the partitions' figures match it. Sign-off is at commit
``73ae813``.

=====================  =========  =========  =========  ========  ========
Configuration          Verdict    Setup      Hold       Power     IR drop
=====================  =========  =========  =========  ========  ========
``lpc_path_161``       PASS (30)  +0.238 ns  +0.074 ns  25.72 mW  0.059%
``lpc_path``           PASS (30)  +1.271 ns  +0.074 ns  22.92 mW  0.052%
``lpc_path_161_eco1``  PASS (31)  +0.196 ns  +0.074 ns  25.73 mW  0.059%
``lpc_path_eco1``      PASS (31)  +1.230 ns  +0.074 ns  22.93 mW  0.052%
``lpc_top_161``        PASS (30)  +0.131 ns  +0.078 ns  118.1 mW  0.355%
``lpc_top``            PASS (30)  +1.164 ns  +0.078 ns  105.2 mW  0.313%
``lpc_top_161_eco1``   PASS (31)  +0.131 ns  +0.078 ns  118.1 mW  0.355%
``lpc_top_eco1``       PASS (31)  +1.164 ns  +0.078 ns  105.2 mW  0.313%
=====================  =========  =========  =========  ========  ========

::

    SIGNOFF PASS lpc_top_161: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS lpc_top_161_eco1: 31 passed; not applicable: rebuilt, faults, record
    PASS  clocks  port_skew/func/slow_1p08V_125C/clk: 0.065602 ns (at most 0.5), u_mixer.held_weight[3][22]$_DFF_P_/CLK at 3.484, mean 3.55
    PASS  size  13171 cells (at most 21000), buffers and ties aside; 14000 planned
    mutants: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 4 set aside)

The ECO'd tops' frozen check passes with no change (netlist, placement, base
layers, pins, pin order and outline). Mutants at the top: 27 of 30 and 16 of
20 caught, with release 1.4's survivors; coverage 100% of lines and 98.3% of
branches. ``signoff run --release`` then passed for each of the eight
configurations, each in a folder of its own, at commit ``a9bb436``
(partitions 30 and 31 checks, tops 31 and 32).

Own checks
----------

``make -k -j 3 checks checks-eco1`` on the sign-off runs above passed at
both grades, base and ECO'd: floorplan (both starts OPEN on their pending
rows, every other item passes), scan flush of the 8 and 40 chains,
four-state reset, SRAM-pin slack (top's SRAMs 0.933 ns at 161.28 MHz and
1.966 ns at 138.24 MHz, the partitions' 0.894 and 1.927 ns), flat timing in
every mode (setup +0.131 and +1.164 ns, shift +27.113 ns, hold +0.074 ns,
on the partitions' BIST data pins), hold cells (24 on the top's SRAM inputs
and 174 on partition pins), masks (ECO 1 as at the start, the ECO'd top's
own layout as the base's) and the strict antenna deck on the base and the
ECO'd top (12.6 and 13.9 minutes). The port budgets pass in every mode at
both grades; the top's side of ``fb_*`` uses 3.763 of 3.943 ns at
161.28 MHz and 4.263 of 4.6 ns at 138.24 MHz, of ``cor_*`` 2.899 of 3.771
and 3.349 of 4.4 ns, and ``rst_n``, the tightest, 2.259 of 2.4 ns.

One ``make signoff``
--------------------

After the record runs and the checks above, ``make signoff THREADS=8`` ran
once in the main tree at commit ``c27920f`` and ended with 0 in 74 minutes:
its hand-off step found every layout up to date, the eight configurations
ended SIGNOFF PASS (the partitions 30 and 31 checks, the tops 31 and 32,
the record compared with ``runs/signoff.csv``), and every own check of the
base and of ECO 1 passed at both grades, the floorplan check printing both
starting utilizations OPEN on their rows.

At commit ``e2e63c8``, whose flow settings differ from ``73ae813``'s in
comments alone, ``make handoff THREADS=8`` built the top again from
synthesis in the main tree and gave its final DEF and GDS byte for byte
(DEF ``4406db79``, GDS ``edc44ebf``; the ECO'd top's DEF is the same).

CI
--

``.ci/run`` with an empty HOME in a fresh clone of commit ``e2e63c8``, with
an empty ``build/``, passed in 12.2 minutes ("CI: all checks passed"), the
lock compared, while the eight sign-offs of ``make signoff`` ran on the same
machine. A first try under ``env -i`` failed at the partition's floorplan
("missing input /platforms/ihp-sg13g2/lef/sg13g2_tech.lef"), since it had
cleared ``FLOW_HOME`` from the environment, which the kit's flow reads; it
is not a CI result.

Not done
--------

- The top's insertion misses the 3.5 ns target by 0.050 ns (open, see
  above); no third change to the tree was made for it.
- Release 1.4.2 was not rebuilt and signed off from a fresh clone.
- The comparison of the trees of releases 1.4 and 1.4.1 rests on their
  sign-off folders and build logs kept on this machine, which the repository
  does not hold.
