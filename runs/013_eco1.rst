Run 013: ECO 1, the path's CLIP flag in metal
==============================================

ECO 1 adds the sticky CLIP flag of each path's STATUS register (Redpoll-LPC
interface, Registers, nodes 1 to 4) to the signed-off base of run 012 without
a new cell. The RTL and bench changes stand as patches in ``eco/``, which make
applies to a copy of the tree in ``build/eco1/source``; the patched partition
is synthesized there, and that netlist is the ECO's reference for equivalence.
``eco/eco1_logic.tcl`` gives the changed registers' logic on the spares' cells
(29 gates and one flop), and ``flow/eco_spares.tcl`` maps it onto free spares
of the base's routed database, joins the flop's reset and its scan chain,
checks hold on every pin it feeds anew, and routes only the nets whose pins
changed (``make eco1-lpc_path``).

Mapping and timing
------------------

The first mapping put the flop with its set and next-state gates beside the
path registers in the north band, each cell at the mean of its base nets and
its neighbours. The ECO stage's own timing showed +0.53 ns into the flop, but
sign-off's extraction with OCV gave -0.102 ns at the slow corner, one
endpoint, in func and mbist:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.10214 ns (at least 0),
       u_mbist_sync.q$_DFF_PN0_/Q to spare_02_flop_1/D; 1 of 6708 endpoints miss

The late input is the output register's valid input (``u_fir.cor_valid``'s D
net), which the FIR's enable settles late in the cycle, and it crossed about
600 um of the die to reach the flop. The sums and the ring request registers
switch early. The logic file therefore places the flop beside the output
register, and its set and next-state gates beside the flop, so the long wires
carry the saturation, the clear and the read, which have the cycle to spare.
The ECO stage then gave +1.75 ns into the flop, and the design's worst path
is the base's again.

==========================  ==================  ==================
Into the new flop           Flop by ``u_regs``  Flop by ``u_fir``
==========================  ==================  ==================
ECO stage, slow             +0.53 ns            +1.75 ns
Sign-off, slow with OCV     -0.102 ns           passes (worst
                                                path elsewhere)
==========================  ==================  ==================

The spares taken, from the change log
(``build/lpc_path_eco1/eco/reports/.../5_4_eco_changes.rpt``): the I range
check in island 08, the Q range check with the flop, set and next-state gates
in island 14 beside the FIR's output, the STATUS decode, clear, read and error
gates in islands 02, 03, 10 and 13 by the ring node and path registers. The
flop keeps the free-running ``clk`` leaf that the tree gave it and joins chain
4 between ``u_fir.g_mac[0].u_mac.product_qi[27]`` and
``u_fir.output_line[1]`` (427 flops). No pin fell short of the 0.05 ns hold
margin, so no spare delay cell was used. Routing left 0 violations and 0
antenna faults.

Sign-off of the partition
-------------------------

``signoff run signoff/lpc_path_eco1.toml`` on the ECO'd layout, with the
patched RTL and bench:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... power_mw=22.595 ... setup_slack_ns=0.7267 hold_slack_ns=0.042059

Every check passed; the first run failed only ``record``, as the
configuration had no row in ``runs/signoff.csv`` yet.

=============================  ===========  ===========
``lpc_path``                   Base         ECO 1
=============================  ===========  ===========
Cells added, removed, moved    n/a          0, 0, 0
Cells resized                  n/a          0
Nets rerouted (sign-off)       n/a          84
Setup WNS, slow (ns)           +0.726       +0.727
Hold WNS, fast (ns)            +0.042       +0.042
Power, workload (mW)           22.585       22.595
Wire length (um)               1,305,707    1,314,606
Mutants, all and control       26/30, 19/20 26/30, 19/20
Coverage, lines and branches   100%, 98.7%  100%, 98.7%
Static IR drop                 0.040%       0.040%
=============================  ===========  ===========

Masks
-----

``make check-masks-eco1`` compares the wires and vias of every net and supply
net in the base's and the ECO's DEFs, layer by layer:

.. code-block:: text

   Layer          Start     Final   Added  Removed  Mask
   Metal1         88377     88402     126      101  changed
   Via1           88046     88071     126      101  changed
   Metal2        197428    197565     540      403  changed
   Via2           76192     76297     224      119  changed
   Metal3         82226     82477     395      144  changed
   Via3           20157     20254     113       16  changed
   Metal4         32756     32983     248       21  changed
   Via4           13918     14007      96        7  changed
   Metal5         16088     16164      87       11  changed
   TopMetal1         29        29       0        0  same
   TopVia1         4442      4442       0        0  same
   components differing: 0

ECO 1 changes nine masks, Metal1 to Metal5 and Via1 to Via4. The router took
the rerouted nets, and some neighbours, onto every routing layer; no attempt
was made to hold the upper metals, which would need the held nets routed as
fixed wiring. The front-end masks, TopVia1 and TopMetal1 stay.

The top
-------

ECO 1 changes nothing of the top's own netlist or layout. The top's base
layout is copied into ``build/lpc_top_eco1``, its GDS merged again with the
ECO'd partition's, and its views written again with the ECO'd partition's
timing views (``make handoff-lpc_top_eco1``). ``signoff run
signoff/lpc_top_eco1.toml`` then ended in SIGNOFF OPEN, with every check
passed but one:

.. code-block:: text

   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself
   SIGNOFF OPEN lpc_top_eco1 (not signed off): 30 passed; open: frozen

The frozen check refuses a start database equal to the final one, and the
top's DEF is the base's byte for byte, since only the partition changed. The
row stands in ``signoff/pending`` as a tool item, and the mask report stands
in for it (``make check-masks-eco1``): every layer of the top's DEF, TopMetal2
down to Metal1 with their vias, and every component are as in the base.

=============================  ============  ============
``lpc_top``                    Base          ECO 1
=============================  ============  ============
Setup WNS, slow (ns)           +0.563        +0.563
Hold WNS, fast (ns)            +0.053        +0.053
Clock skew, slow (ns)          0.158         0.158
Power, all levels (mW)         103.31        103.35
Static IR drop                 0.362%        0.362%
Mutants, all and control       n/a           27/30, 16/20
=============================  ============  ============

Own checks of the ECO'd layouts (``make checks-eco1``):

- Masks: the partition's as above, and the top's DEF as the base's on every
  layer.
- Scan shift: PASS on the partition's 8 chains and the top's 40, each pattern
  out after its chain's length; ECO 1's flop lengthens partition chain 4 and
  top chains 4, 12, 20 and 28 to 427 flops.
- Four-state reset on the patched RTL: PASS, 1,347 samples of 125 control
  signals.
- SRAM pins: setup 1.656 ns, hold 0.042 ns, at both levels.
- Flat timing: setup +0.563 ns and hold +0.042 ns in func, shift (setup
  +27.567 ns) and mbist.
- Port budgets: FAIL on ``cor_*``, whose top side uses 5.651 ns of 4.4 ns, as
  in the base (run 012, ``signoff/pending``).

The strict antenna deck was not run on the ECO'd top's GDS; sign-off's
antenna check passed on the ECO'd partition.

Release runs
------------

``signoff run --release`` on the main tree: ``lpc_path`` PASS (30 checks),
``lpc_path_eco1`` PASS (31), ``lpc_top`` PASS (31), and ``lpc_top_eco1`` FAIL
on the frozen item alone, since a release leaves nothing open. ``make signoff
THREADS=8`` in a fresh clone of ``c5b8eaf`` took 80 minutes, rebuilt the four
layouts with DEFs equal byte for byte to these, and gave the same verdicts
(the clone stood outside the lock's folder, so its lock check was not
applicable) and the same own-check results, with only the top's starting
utilization and the ``cor_*`` budget failing. ``make ci`` passed in a fresh
clone with an empty HOME in 18 minutes on 4 threads.
