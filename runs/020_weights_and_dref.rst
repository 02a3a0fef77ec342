Run 020: one moment for W and DREF, release 1.4.1
=================================================

The top's error stage took DREF for an error sample one edge before the
mixer took the weights, so an APPLY landing on that edge gave one sample the
new weights with the old DREF. The mixer now holds all four weights on the
error stage's reference read strobe. The top was laid out again in one new
run; the partition's layout is release 1.4's byte for byte, and ECO 1 was
applied again by its unchanged scripts. All eight configurations were signed
off with ``--record``.

The repair
----------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause and repair
     - Test, and its failure before the repair
   * - An APPLY of DREF and a weight gave one error sample the new weights
       with the old DREF
     - The error stage issues the read of x[n - DREF] at the edge that
       loads afb[n] into the mixer's receive registers (t + 9 for a drive at
       t), with DREF as it stood before the edge; the mixer held W[1] to W[3]
       and read W[0] one edge later, at the arrival step. The mixer now holds
       W[0] to W[3] at the read's edge, with the error stage's read strobe as
       its clock gate's enable (``lpc_mixer``, ``lpc_error``, ``lpc_top``).
       The error stage asserts that every load of the aligned feedback comes
       at the edge of a reference read.
     - ``registers``: eight APPLYs that change DREF and W[2] together, one in
       each cycle of a sample inside a capture, each block's taps resolved
       against one switch sample for both settings. Before, one phase failed
       at each grade: "path 2 taps after a DREF and weight APPLY within the
       block (sent cycle 125537, answered 125683) match no block with the old
       DREF and weights up to one sample and the new from it"

The first form of the repair took the hold on ``path_afb_valid[0]``, the
partition's ``afb_valid`` pin. The bench passed, but our budget check failed
the top's side of ``afb_*`` in every mode at both grades ("outside uses 2.618
ns of 1.714", at ``u_path0/afb_valid``): the clock gate of the 128 held
registers stands early in the tree, and the pin's path must reach its enable
before that early edge. The strobe is now the error stage's ``read_go``, a
register of the top, whose edge is the edge that loads afb[n] by the error
stage's assertion.

The new assertion was seen to fail in every bench run with the read issued
one cycle early (``read_wait == 6``), and its first form, which also asked a
load of the aligned feedback after every read, failed in the ``bist`` and
``bist_fault`` runs, where BIST cuts a sample between its read and its
feedback.

The bench keeps its twelve runs; the new sweep is a phase of the
``registers`` run, and the weight sweep before it passes the same DREF twice
to the shared resolver and is unchanged. The runs took 49 s together at each
grade on an idle machine.

The layouts
-----------

The partition's RTL, constraints and flow settings are unchanged, and its
layout came out of every rebuild of this run as release 1.4's, DEF and GDS
byte for byte (DEF ``fa22595d``); ECO 1 on it is release 1.4's too (cells
added 0, removed 0, moved 0, resized 0, 83 nets rerouted). Its four sign-off
runs of this run read only inputs that the later commits leave as they are.
The top was built again from synthesis on release 1.0's outline. Three
changes to the top's flow came out of its layouts:

- Port buffers. The first layout failed sign-off's electrical check ("1
  ports meet logic with no buffer or pad between: rst_n"): setup repair
  after the clock tree took out a slew buffer between ``rst_n`` and its port
  buffer and moved that buffer's loads onto the port's net. After each
  repair of the tree, global routing, detailed routing and the ECO round,
  the flow now puts one buffer back wherever a signal port meets logic
  (``flow/port_buffers.tcl``); it acted once, on ``rst_n`` after the tree.
  Keeping every port's net untouched from the tree on was tried first: it
  changed the partition's layout and left the top's routed repair at
  -0.39 ns, so it was not kept.
- Area price of the top's repairs. With the port buffer back the top missed
  setup at 161.28 MHz by 0.034 ns on sign-off's extraction, on the mixer's
  product registers, where the repair after routing had stopped at
  -0.090 ns on its own scaled parasitics: "further steps gained less than
  they cost", at the router's default price of about 2.7% of area for 1% of
  the period. The top's core is half empty, so its repairs price area low
  (a setting of the router's own, in ``tools/``). The ECO round was tried
  first: with its moves as released it took every move back, and sized up
  alone it made the miss worse (-0.064 ns), so it stays as released.
- Clock trees of buffers alone. On the final RTL the tree builder, left to
  choose, built ``ring_clk`` of inverters, and the clock balance after the
  tree stopped, since it reads each node's rise arrival. The top's trees now
  take ``sg13g2_buf_1`` to ``sg13g2_buf_16`` (``CTS_BUF_LIST``).

==============================  ============  ============  ============
Figure                          ``lpc_path``  ``lpc_top``   ``lpc_top``
                                1.4 and 1.4.1 1.4           1.4.1
==============================  ============  ============  ============
Synthesized cells               20,054        13,593        13,651
Registers                       3,061         4,020         4,052
Start of global placement       55.8%         55.4%         55.8%
Cell area (sign-off)            405,767 um2   421,367 um2   427,099 um2
Setup at 161.28 MHz             +0.238 ns     +0.155 ns     +0.160 ns
Hold                            +0.074 ns     +0.068 ns     +0.054 ns
Clock insertion, slow           1.895 ns      4.008 ns      4.977 ns
Clock skew, slow                0.296 ns      0.179 ns      0.159 ns
Power at 161.28 MHz             25.7 mW       118.1 mW      118.9 mW
Hold cells on SRAM inputs       17            46            85
Hold cells on partition pins                  152           234
Longest scan chain              426           562           566
==============================  ============  ============  ============

The top's insertion rose by 0.97 ns and its hold cells on SRAM inputs and
partition pins grew with the rebuilt tree; the rise was not traced to its
cause in this run. The balance after routing left the partitions' registers
0.005 to 0.031 ns after the top's mean at the fast corner, and at the slow
corner the top's ``clk`` reference pin comes about 0.48 ns after the
partitions' mean, which the ``fb*`` ports pay for (below).

Sign-off
--------

Each configuration was signed off whole with ``signoff run --record``,
partitions first, four at a time at two or three threads, and the record
(``runs/signoff.csv``) was written from these runs. The partitions were run
again after the RTL's last change, since their runs list every RTL file
among their inputs; a first round of the tops that started while the
partitions ran failed on the partitions' missing reports and is not counted.

=====================  =========  =========  =========  ========  ========
Configuration          Verdict    Setup      Hold       Power     IR drop
=====================  =========  =========  =========  ========  ========
``lpc_path_161``       PASS (29)  +0.238 ns  +0.074 ns  25.72 mW  0.059%
``lpc_path``           PASS (29)  +1.271 ns  +0.074 ns  22.92 mW  0.052%
``lpc_path_161_eco1``  PASS (30)  +0.196 ns  +0.074 ns  25.73 mW  0.059%
``lpc_path_eco1``      PASS (30)  +1.230 ns  +0.074 ns  22.93 mW  0.052%
``lpc_top_161``        PASS (30)  +0.160 ns  +0.054 ns  118.9 mW  0.424%
``lpc_top``            PASS (30)  +1.194 ns  +0.054 ns  105.8 mW  0.373%
``lpc_top_161_eco1``   PASS (31)  +0.160 ns  +0.053 ns  118.9 mW  0.424%
``lpc_top_eco1``       PASS (31)  +1.194 ns  +0.053 ns  105.9 mW  0.373%
=====================  =========  =========  =========  ========  ========

::

    SIGNOFF PASS lpc_path_161: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lpc_top_161_eco1: 31 passed; not applicable: rebuilt, faults, record
    PASS  size  13171 cells (at most 21000), buffers and ties aside; 14000 planned
    PASS  frozen  19 of 19 items passed
    mutants: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 4 set aside)

The ECO'd tops' frozen check passes 19 of 19 items with no change. Mutants
at the top: 27 of 30 and 16 of 20 caught, with the survivors of release 1.4's
draw; coverage 100% of lines and 98.3% of branches. ``signoff run
--release`` was not run on release 1.4.1.

Own checks
----------

On the layouts above, at both grades, base and ECO'd: floorplan (both starts
OPEN on their pending rows, every other item passes), scan flush of the 8 and
40 chains, four-state reset, SRAM-pin slack (0.894 and 0.499 ns at
161.28 MHz, 1.927 and 1.532 ns at 138.24 MHz), flat timing in every mode
(setup +0.160 ns and +1.194 ns, shift +27.255 ns, hold +0.054 ns), hold
cells within the check's ceilings (85 on the top's SRAM inputs, 234 on
partition pins), masks (ECO 1 as at the start) and the strict antenna deck on
the base and the ECO'd top pass. The port budget check passes at
138.24 MHz (``fb_*`` 4.442 of 4.6 ns, ``cor_*`` 3.290 of 4.4 ns) and fails
at 161.28 MHz in every mode on one group: "fb_* input on clk: outside uses
3.942 ns of 3.943, 0.100 ns to be kept, at u_path1/fb_data[0]". The own
checks read the tops' sign-off folders of a round of runs on the same
layouts, copied before the record runs started (the failed first round
above); those folders hold the same netlists and extractions as the record
runs.

CI
--

``make ci THREADS=4`` in a fresh clone of commit ``05a67b0`` with an empty
HOME and an empty ``build/`` passed in 7.3 minutes, the lock compared.

Not done
--------

- The ``fb_*`` margin at 161.28 MHz, the top's insertion and its hold cells
  were not mended; see the integration notes' open items.
- ``signoff run --release`` and a rebuild from a fresh clone were not run.
- The power breakdown was not run on the new top.
- The area price of the top's repairs was chosen at 20 in the router's
  stated range of 10 to 30 and not compared with other values.
