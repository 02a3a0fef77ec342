Run 014: every clock sink in the balance, release 1.2.1
========================================================

Release 1.2 (runs 012 and 013) left the top's side of the ``cor_*`` port
budget at 5.650 ns of its 4.4 ns. Its balance after routing evened out only
the branches of ``clk`` that reach the top's own registers. Those registers
set the reference of the top's port delays, and the partitions' registers,
behind clock pins that the balance left as built, then launched early
against them, so hold repair padded the partitions' outputs with delay cells
between the partition pin and the top's port. This run puts every sink of
``clk`` into the balance, rebuilds the top and ECO 1 on it, and runs all four
configurations through sign-off. The partition's layout is unchanged.

The balance
-----------

``flow/tree_balance.tcl`` times every sink of ``clk`` that the top's timing
sees: its 3,691 registers, the clock pins of its two SRAMs (``A_CLK`` and
``A_BIST_CLK`` of each) and each partition's clock pin plus the insertion
delay that the partition's view gives (``max_clock_tree_path`` of its
``clk`` pin: 1.903 ns slow, 0.813 ns fast). It runs twice: on the global
routes, ahead of that stage's repairs (``flow/global_route_repair.tcl``, the
flow's own repairs of the stage being off), and on the extracted wires,
ahead of the routed repair (``flow/post_route.tcl``). Each round:

1. Late branches first. A buffer whose sinks are all late against the
   registers' mean is made stronger, one whose sinks are all early weaker,
   and a delay buffer above late sinks comes out, each judged on its sinks'
   arrivals and the slowest clock edge that the builder left.
2. Early registers and SRAM pins go up to the latest of them, one buffer a
   pass ahead of the highest net whose sinks are all early, with overshoots
   taken back.
3. Each partition pin goes up to the top's registers' mean at the fast
   corner, where hold is repaired, and no later.

Each set of edits is routed again (and, after routing, extracted again)
before it is judged, and the constraints are read again after the balance,
since the port delays count from a register at the mean arrival. Hold is
repaired after the tree and on the extracted wires, and not on the global
routes; the setup repair on the global routes put in 13 hold buffers of its
own. The flow's log of the top, slow corner unless marked:

.. code-block:: text

   global routes
   before: 3691 register pins 4.084 to 4.905 ns, mean 4.594;
           4 sram pins 3.719 to 3.831, mean 3.775; 4 partition pins 4.344 to 4.439
   after 172 buffers sized: register pins 4.084 to 4.872, mean 4.606
   after 129 buffers inserted: register pins 4.738 to 4.873, mean 4.798;
           sram pins 4.550 to 4.553
   partitions' registers -0.179 to -0.149 ns against the top's mean at the fast
           corner; after 13 buffers ahead of them -0.020 to +0.010
   extracted wires
   before: register pins 4.459 to 4.872, mean 4.628; sram pins 4.388 to 4.445;
           partition pins 4.599 to 4.683
   after 172 buffers sized and 4 taken out: register pins 4.409 to 4.813
   after 104 buffers inserted: register pins 4.683 to 4.818, mean 4.744;
           sram pins 4.713 to 4.715
   partitions' registers +0.005 to +0.036 ns against the top's mean at the fast
           corner; none inserted
   routed repair: setup -0.788 to +0.520 ns, hold -0.518 to +0.055 ns

Sizing brought the latest registers down by 0.03 to 0.06 ns only. They are
the ends of the longest branches, whose delay is wire and whose buffers are
already strong, so the early branches were brought up to them. The picture
(``runs/lpc_top_clock.png``, ``make picture-lpc_top-clock``) and the tree
read from the final database show why the tree is that deep. The clock
enters at the middle of the north edge (x = 1,555 um), and the tree's root
runs five ``sg13g2_buf_16`` west along the north band to the die's west
edge (x = 42 um, 0.77 ns at the slow corner), where it first forks. One
branch goes down the west channel, about 1.1 mm, to the port registers of
the south strip. The other, which clocks the whole north band, starts with
four ``sg13g2_buf_16`` stacked beside the fork (0.42 ns), which hold it back
to the south branch, and then runs east again, up to 3 mm. The root run and
the stacked buffers make 1.19 ns of the 4.5 ns insertion delay. The tree
builder chose that root; a tree forked at the port, with the south strip's
registers on a branch of their own, was not tried in this release.

.. image:: lpc_top_clock.png
   :width: 700
   :alt: The top's clock tree: wires of every clock net, the tree's buffers and gates in black, the balance's buffers in red

Before and after
----------------

Release 1.2 (run 012) against this run, on sign-off's extraction. The
registers' arrivals at the port registers come from the project's flat
timing (``make check-flat``, functional mode), which now reports them:
the top's registers and the partitions' registers on a path through a
partition pin with no register between, SRAMs and clock gates left out.

======================================================  ============  ============
``lpc_top``                                             1.2           1.2.1
======================================================  ============  ============
Sign-off clock skew, slow (ns)                          0.158         0.154
Sign-off latency of ``clk``, mean at the top's port     4.325         4.498
registers, slow (ns)
Top's port registers, mean late arrival, slow (ns)      4.538         4.721
Partitions' port registers, mean late arrival, slow     4.282         4.622
Top against partitions at the port registers, slow      +0.256        +0.098
Top against partitions at the port registers, fast      +0.040        -0.027
(early arrivals)
Top's SRAM clock pins, slow (ns)                        3.488 to      4.674 to
                                                        3.730         4.704
Delay cells on the top's side of partition outputs      933           298
Delay cells on the top's side of partition inputs       92            153
Hold buffers, all stages of the top's flow              2,305         2,032
Balance buffers in the final layout                     93            243
Clock network power, top's own (mW)                     4.79          5.93
Power, all levels (mW)                                  103.31        104.43
======================================================  ============  ============

The delay cells are counted on the chain of one-load cells between each
partition pin and the first cell with another function, taking hold
repair's buffers and every delay cell (``sg13g2_dlygate4sd3_1``). Of the
outputs, 1.2 had 434 on ``cor_data``, 205 on ``afb_data`` and 245 on
``grad_data``; 1.2.1 has 99, 111 and 84. The inputs rose on ``fb_data``
(66 to 132), since the partitions now clock 0.03 ns after the top's port
registers at the fast corner rather than 0.04 ns before.

Setup and hold, worst over corners, per level from sign-off and flat from
the project's check:

=====================================  ===========  ===========
Slack (ns)                             1.2          1.2.1
=====================================  ===========  ===========
``lpc_path`` setup / hold              +0.726 /     +0.726 /
                                       +0.042       +0.042
``lpc_path_eco1`` setup / hold         +0.727 /     +0.727 /
                                       +0.042       +0.042
``lpc_top`` setup / hold               +0.563 /     +0.553 /
                                       +0.053       +0.051
``lpc_top_eco1`` setup / hold          +0.563 /     +0.553 /
                                       +0.053       +0.051
Flat setup, func and mbist             +0.563       +0.553
Flat setup, shift                      +27.57       +27.49
Flat hold, func, shift and mbist       +0.042       +0.042
=====================================  ===========  ===========

Port budgets (``make check-budgets``), worst over the instances at the slow
corner, in ns, in ``func``; ``mbist`` gives the same figures. In ``shift``
every group has the same figures against a share of the 40 ns period, the
resets are not timed, and the scan groups use 10.122 to 10.816 ns of their
20 ns. Every group passes in all three modes.

==============  ===  ============  ======  ===========  =============  ======  ============
Group           Dir  Clock         Budget  Outside 1.2  Outside 1.2.1  Share   Inside 1.2.1
==============  ===  ============  ======  ===========  =============  ======  ============
``drv_*``       inp  ``clk``       2.000   1.378        1.212          5.014   2.223
``err_*``       inp  ``clk``       2.000   1.360        1.314          5.014   1.243
``upd_*``       inp  ``clk``       2.000   1.324        1.160          5.014   1.281
``blk_*``       inp  ``clk``       2.000   1.127        1.015          5.014   0.962
``bist_*``      inp  ``clk``       2.000   1.235        1.084          5.014   1.228
``fb_*``        inp  ``clk``       4.600   4.356        4.341          2.414   1.206
``ring_in_*``   inp  ``ring_clk``  11.500  2.131        2.024          8.280   1.004
``afb_*``       out  ``clk``       2.000   1.244        0.851          5.014   1.432
``grad_*``      out  ``clk``       2.000   1.230        0.932          5.014   1.314
``cor_*``       out  ``clk``       4.400   5.650        4.125          2.614   0.827
``ring_out_*``  out  ``ring_clk``  10.000  9.578        9.589          9.780   1.453
``rst_n``       inp  ``clk``       2.400   1.936        1.856          4.614   3.686
``ring_rst_n``  inp  ``ring_clk``  3.000   1.660        1.606          16.780  14.257
``scan_*``      inp  ``ring_clk``  10.000  5.684        5.633          9.780   1.041
``scan_*``      inp  ``clk``       3.617   2.607        2.624          3.397   1.503
``scan_*``      out  ``ring_clk``  10.000  5.114        5.122          9.780   1.679
``scan_*``      out  ``clk``       3.617   2.541        2.335          3.397   1.700
==============  ===  ============  ======  ===========  =============  ======  ============

The balance costs 0.17 ns of insertion at the top's port registers and 1.14
mW of clock power, most of it the 243 buffers that bring the early branches,
the SRAMs and the partitions up to the latest registers. Raising the SRAMs'
clock pins by 1.1 ns leaves their read paths 1.091 ns of slack at the slow
corner (1.865 ns before), which is now the top's worst figure in the SRAM
pin check. A build that left the SRAMs as built, judged on the
flow's own extraction only, repaired hold with 222 fewer buffers and read
setup 0.06 ns better; it was not signed off.

The trial's setup path
----------------------

A trial build of release 1.2 that raised the partitions' pins passed every
budget but read +0.157 ns of setup at sign-off. Its worst path ran from the
ring node's request address to the register file's read data:

.. code-block:: text

   u_node0.req_addr[3] (CLK at 4.965 ns, late)  ->  u_regs.ack_rdata[6]
   (CLK at 11.668 - 7.234 = 4.434 ns, early), reconvergence credit 0.274 ns
   data 6.229 ns: _14973_ sg13g2_nand4_1 driving 101.7 fF, 1.784 ns
                  _14985_ sg13g2_nor3_2 driving 71.3 fF, 1.126 ns

Its launch came late through a buffer that the balance on the global routes
had put in (``clkbuf_balance7337``) and a weak leaf buffer (``sg13g2_buf_2``
for five loads, 0.21 ns slew); its capture came early behind the register
file's access gate. The two branches part 2.87 ns into the tree. Below that
fork they differ by 0.06 ns without derates, and the 5% derates on the 2.0
and 1.9 ns of each side add 0.20 ns, which the balance, judging every sink
by its late arrival, does not see. The data path was the register file's
read multiplexer across the north band, driven by a one-drive NAND into 100
fF of wire: the routed repair stops once the flow's worst slack clears its
0.1 ns margin, and the trial's flow ended at +0.125 ns.

In this build the same path has +1.742 ns: launch 4.793 ns, capture 4.348 ns
early, reconvergence credit 0.346 ns (0.099 ns against it after the credit),
and the multiplexer's long net carries a ``sg13g2_buf_8`` that the placement
repair before the tree put in (data 4.790 ns). No change here targets that
path: its weak driver came from the trial's netlist. The worst path is again
the update unit's datapath (``u_xupdate.product[0]`` to
``u_xupdate.operand_grad[21]``, +0.553 ns). Its two clock branches part
2.69 ns into the tree, and after the reconvergence credit 0.20 ns of clock
stands against it, the same derate on a deep unshared tree as in the
trial's path; a shallower tree (above) is what would give it back.

The ECO configurations
----------------------

ECO 1 was applied again to the rebuilt base: the partition's base is
unchanged, and both its base DEF and its ECO'd DEF are byte for byte those
of release 1.2. The ECO'd top is the new base top with the ECO'd partition's
views and GDS. The frozen reports:

.. code-block:: text

   lpc_path_eco1
   PASS  frozen       6 of 6 items passed
         base_layers 0 changes; pins 0; pin_order 0; outline 0;
         layer/TopMetal1 0; layer/TopVia1 0
         cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
         nets_rerouted 84
   lpc_top_eco1, start = the ECO stage's final database of the base top
   ERROR frozen       0 of 1 items passed
         error run: openroad exited with 1: Error: incompatible database
         schema revision 0.139 > 0.129
   lpc_top_eco1, start = the DEF written from that database (a trial, --only frozen)
   ERROR frozen       0 of 1 items passed
         error run: frozen.start is the final layout itself

``signoff/lpc_top_eco1.toml`` now names as its start the base top's routed
database, the ECO stage's final database that the base's sign-off DEF is
written from. Sign-off cannot read it: the router writes a newer database
than sign-off's reader takes. The DEF written from that database is the
final DEF byte for byte, since ECO 1 leaves the top's own layout as the
base's, and the command refuses a start equal to the final layout. The item
stays in ``signoff/pending`` as a tool item, with both messages, and ``make
check-masks-eco1`` stands in for it.

Antennas
--------

``make checks-eco1`` now runs the strict antenna deck on the ECO'd top's GDS
too. On the fresh clone's layouts the deck passed on both, with no ratio
above a limit or within 1.1 times it (13.0 minutes on the base top, 12.9 on
the ECO'd top, 4 threads).

In release 1.2 the top's flow left one antenna fault that it could not
repair, ``u_sequencer.path_err_data[114]`` into ``u_path0/err_data[18]``:
a cumulative ratio of 215.9 against 200 at Metal3, 63.3 of it counted on
Metal2 and 152.6 on Metal3. Nearly all of it is the partition's own wiring
at that pin, as its abstract gives it: 10.96 um2 of Metal2 and 27.30 um2 of
Metal3 for a gate of 0.181 um2. The top's flow routes against the copy of
the abstract whose gate counts on every layer, so it adds the whole Metal2
piece; the abstract's own cumulative figure at Metal3 is 153.5, which counts
the inner wiring only from where it reaches the gate. The net also has a
diode (``partition_diode_132``) and the driving flop's output, but in 1.2 the
router joined them to the pin only through a 69 um run on Metal4, so the
flow gave them no credit on Metal2 and Metal3 and had no row near the pin
for another diode. Sign-off's antenna check and the strict deck, which read
the partition's real wiring in the flat GDS, passed. As read from the
abstract and the route, the two counts differ by the Metal2 piece inside the
partition and by the layer on which the diffusion joins; the decks' own
figures for this net were not extracted.
In this build the router joins the pin to the flop's output on Metal2, so
the diffusion is on the net from Metal2 up, and the flow's final antenna
check finds no fault (0 nets, 0 pins). That came from the new route, not
from a change made for this net.

Results
-------

Sign-off, in the main tree, each configuration alone and after the level
below it (the partition's layouts are those of runs 012 and 013):

.. code-block:: text

   SIGNOFF PASS lpc_path: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lpc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS lpc_path_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN lpc_top_eco1 (not signed off): 30 passed; open: frozen;
                not applicable: rebuilt, faults, record
   figures lpc_top: setup_slack_ns=0.553028 hold_slack_ns=0.051189
                    power_mw=104.426 clock_skew_ns=0.154 clock_latency_ns=4.498
                    port_skew_ns=0.064 ir_drop_pct=0.391
   figures lpc_top_eco1: setup 0.553028, hold 0.051189, power_mw=104.463

The two top runs wrote ``runs/signoff.csv`` (``--record``). ``signoff run
--release``: ``lpc_path`` PASS, ``lpc_path_eco1`` PASS, ``lpc_top`` PASS,
``lpc_top_eco1`` FAIL on the frozen item alone, its other 31 checks passing. The top's mutants: 27 of 30 caught, 16 of 20
on control, as in 1.2; coverage 100% of lines and 98.2% of branches.

``make signoff THREADS=8`` in a fresh clone of ``c055c8c`` took 97 minutes
and rebuilt all four layouts with DEFs equal byte for byte to the main
tree's; the partition's base and ECO'd DEFs are also those of release 1.2.
It gave the same verdicts, with the lock compared, and its own checks:

- Floorplan: PASS at the partition; at the top every item but the starting
  utilization, 49.5% (50.0% with the spares), as in 1.1 and 1.2.
- Scan shift: PASS, 8 chains in the partition and 40 at the top, at most 525
  flops; on the ECO'd layouts too, with ECO 1's flop on partition chain 4.
- Four-state reset: PASS, 1,347 samples of 125 control signals, on the RTL
  and on the patched RTL.
- SRAM pins: setup 1.656 ns in the partition and 1.091 ns at the top (1.656
  in 1.2), hold 0.042 ns, base and ECO'd.
- Flat timing: setup +0.553 ns in func and mbist, +27.487 ns in shift
  (+27.486 ECO'd), hold +0.042 ns in all three, base and ECO'd.
- Port budgets: PASS for every group in func, shift and mbist, base and
  ECO'd; the table above is the base's, and the ECO'd figures lie within
  0.007 ns of it.
- Masks of ECO 1: the partition's Metal1 to Metal5 and Via1 to Via4 changed,
  and none of the top's own.
- Strict antennas: PASS on the base and the ECO'd top.

The flat timing's new arrival report fails when it cannot take its figures:
given an instance list that holds no partition, it stops with "no leaf pin
behind the partitions' pins", and the check then has no verdict and fails.

What failed or went unchecked
-----------------------------

- The first sign-off run of the rebuilt top in the main tree ran against the
  partition's sign-off report of release 1.2, whose GDS differs from the
  rebuilt one only in its header date. Its hierarchy check then failed
  ("no run of its own has judged this GDS"), so DRC looked inside the
  partitions and failed on their pins (12,288 off-grid Metal1 pin shapes),
  and LVS refused the partition as unjudged. After the partition's own run,
  the top's run passed. Its recorded figures were discarded and recorded
  again.
- Sizing barely moved the latest registers, and the balance raised the
  mean arrival instead. The tree's first fork stands at the die's west edge,
  1.5 mm from the clock port, and its north branch is held back by four
  stacked buffers (above); a tree rooted at the port was not tried.
- The SRAMs' early clock of 1.2 was useful skew for their read paths; this
  build gives it up for the uniform rule.
