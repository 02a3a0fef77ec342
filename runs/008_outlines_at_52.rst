Run 008: both levels at 52%, port registers and budgets
=======================================================

The locked limits now bound each level's die area (at most 950,000 um2 for the
partition, 4,820,000 um2 for the top), and the top had started at 43.3% on
4,922,204 um2. This run redrew the outlines so that both levels start at 52%,
and then followed the port budgets across the boundary with the new budget
check. Every layout here was built by ``make handoff`` from the netlists of the
frozen RTL, 8 threads.

008a: north pins on their own stretch
-------------------------------------

The partition's north pins were held within a western 320 um, which set its
width. Held within the 240.96 um that 227 pins need, the generator chose a
partition of 730.56 x 1,296.54 um at 52.0% and a top of 3,092.16 x 1,546.02 um
at 52.4%, with a 192.8 um north band. Global routing of the top failed::

    [WARNING GRT-1285] 865 nets must cross the edge of the area from (50.4, 50.4)
    to (2361.6, 1332.0) um, but at these settings the router counts 690 tracks
    across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.
    Total overflow 22,144 (vertical 20,739, mostly in the channels)

Diagnosis. The band had 451,000 um2 free for 384,000 um2 of placed cells (85%)
against a placement density of 0.80. The placer put 2,844 cells into the south
strip, u_xupdate, u_error and u_regs among them, and their nets to the band ran
up the 40 um channels. The 52.4% counted 116,000 um2 of channels and margins
that hold no logic (design review F1).

008b: plain channels
--------------------

The channels and the west margin became the partitions' halos alone (20.16 um)
and the south strip 8 rows. The generator then kept a partition of
750.24 x 1,262.52 um at 52.0% and the same top die at 52.4%, with a 238.1 um
band that the placed cells fill to about 65%. It now refuses an outline whose
row of partitions leaves an east margin.

===========================  ==========  ==========
Top, global route            008a        008b
===========================  ==========  ==========
Overflow (tracks)            22,144      6
Setup at global route        n/a         +0.58 ns
Tightest area                208%        117%
===========================  ==========  ==========

Both levels routed without a DRC violation. Partial sign-off runs (every
physical group) passed at both levels: partition setup +0.531 ns and hold
+0.050 ns, top setup +0.245 ns and hold +0.099 ns, DRC, LVS and IR drop
(0.652% at the top) included.

008c to 008e: port registers and budgets
----------------------------------------

The new budget check (``make check-budgets``) times both levels flat on
sign-off's extraction and splits each path through a partition pin. On 008b it
failed 10 groups, the top's side far over its 1.0 ns::

    err_*   inp  clk  1.000   3.289  u_path0/err_index[3]   outside over
    afb_*   out  clk  1.000   3.260  u_path0/afb_valid      outside over
    grad_*  out  clk  1.000   3.731  u_path2/grad_valid     outside over

The path showed why: ``u_sequencer.path_err_index`` sat 1 mm away and drove the
pin through two ``sg13g2_inv_1`` stages of 1.0 and 1.4 ns, and the partition's
own input buffers had been drawn towards their loads, 813 um from the pin.

- 008c: the register behind each data pin is kept in a region beside the pin at
  both levels (``flow/port_registers.tcl``), 300 cells in the partition and
  1,518 in the top. ``err_*`` fell from 3.29 to 1.53 ns, ``drv_*`` from 2.06 to
  1.19 ns, but every input group stayed above 1.0 ns: a port register's
  clock-to-output is 0.81 ns into its net, not the 0.38 ns of the derivation.
- 008d: budgets derived again from the measured figures (2.0 ns in, 2.5 ns out)
  and the top's nets held to a fanout of 8. The inputs passed. ``afb_*`` and
  ``grad_*`` stayed over (3.9 ns): each valid bit enables its whole captured
  word, 33 and 49 loads, through a chain of ``sg13g2_buf_1`` stages.
- 008e: 4.4 ns for ``afb_*`` and ``grad_*`` and 2.4 ns for ``rst_n``. The
  valid bits' chains then came out at 4.8 ns, and ``fb_*`` at 4.64 against
  4.6 ns.

=================  ======  ======  ======  ======
Top's side (ns)    008b    008c    008d    008e
=================  ======  ======  ======  ======
``err_*``          3.29    1.53    1.78    1.52
``afb_*``          3.26    2.13    3.91    4.01
``grad_*``         3.73    3.62    3.88    4.82
``drv_*``          2.06    1.19    1.16    1.48
``fb_*``           4.67    4.25    4.23    4.64
=================  ======  ======  ======  ======

The valid bits' chains changed from build to build, which showed that they were
not set by the distance. Before the clock tree, the top's registers are ideal at
0 ns while every arc of the partition's views carries its own clock insertion
(1.86 ns on ``clk``): placement and repair saw the partitions' outputs 1.9 ns
late and built buffer chains on them, and saw their inputs 1.9 ns early and left
weak drivers there. Run 009 gives the top's clocks that insertion as ideal
latency until the tree is built.

Not checked here: the whole sign-off runs, which run 009 holds.
