Redpoll-LPC integration notes
=============================

Redpoll-LPC corrects one drive stream for the four amplifiers of a
combined-amplifier broadcast exciter, in IHP SG13G2, in two grades on one
layout: 20.16 MS/s at 161.28 MHz and 17.28 MS/s at 138.24 MHz. The chip
places one ``lpc_top``. It contains four placements of the hardened path
partition ``lpc_path`` (``u_path0`` to ``u_path3``), two 256x32 SRAMs of its
own and the logic that the paths share. What is seen at the ports and registers
is specified in the Redpoll-LPC interface. These notes give what the chip needs
around it.

Both levels are built on their final outlines and signed off. The outline and
pin figures below were chosen in run 008. Release 1.4.2 is the base with spare
cells and ECO 1 (Spare cells and ECO 1), built at 161.28 MHz and signed off at
both grades (run 021). Its partition is release 1.4's layout byte for byte
(run 019), and its top, on release 1.4.1's RTL, which takes each error
sample's weights and DREF on one strobe, is built again with a new clock
tree. Every figure measured on the layouts comes from the sign-off runs and
our own checks of run 021, on the layouts of commit 73ae813. A figure is that of the base unless ECO 1 is named; the ECO'd
layouts lie within 0.05 ns and 0.05 mW of it.

Outline
-------

Both outlines come from the floorplan generator, run on the netlists of release
1.0's frozen RTL, and release 1.1 keeps them. They are whole rows (3.78 um) and
sites (0.48 um), with a core inset of 4.80 um at the west and east edges and
7.56 um at the south and north.

==========  ==========  ===========  ==========  ============================
Level       Width (um)  Height (um)  Area (um2)  Utilization at the start
==========  ==========  ===========  ==========  ============================
lpc_path    750.24      1,262.52     947,193     55.8% (open)
lpc_top     3,092.16    1,546.02     4,780,541   55.8% (open)
==========  ==========  ===========  ==========  ============================

Utilization at the start counts the standard cells at the start of global
placement (flops as scan flops, with the tie cells that the floorplan step
gives each tied input) and the spare cells, over the core less macros,
partitions and their 10 um halos. The figures come from our floorplan check on
the layouts of release 1.4.2 (run 021). Both starts lie above the 52% +- 2
target (Open items). Run 008 chose these outlines. With 40 um channels and an 11-row south
strip the north band could not hold the top's logic, the rest was placed below
it, and global routing overflowed up the channels. The channels were therefore
made plain and the strip 8 rows, and the generator then chose the partition
outline above.

Releases and abstracts. Releases 1.0 to 1.4.2 share both outlines, pins and pin
order; the timing views change with the releases as the Clocks section says.
Release 1.4's layouts and views were new throughout, release 1.4.1 keeps its
partition and rebuilds the top, and release 1.4.2 keeps the partition again
and rebuilds the top's clock tree. An outline derived again from the released netlists (330 rows by 1,547
sites: a partition of 752.16 x 1,262.52 um and a top of 3,099.84 x 1,549.80
um) was built and signed off in run 018 as release 2.0's candidate, and was
not released, since it met neither the partition's starting utilization, nor
the ceiling of 50 hold cells on the top's SRAM inputs, nor the 0.1 ns margin of
the top's side of ``fb_*`` at 161.28 MHz. Its abstracts are not
handed off. A chip that took such an outline would take both abstracts new,
with pins moved with the edges, and would do its floorplan and its ``clk``
balance again on the new views.

Inside the top, with coordinates from its lower left corner (the top's core
runs from 4.80, 7.56 to 3,087.36, 1,538.46 um):

- The four partitions sit in one row, all R0, at y = 37.80 um and x = 24.96,
  795.36, 1,565.76 and 2,336.16 um. The west margin and the three channels
  between partitions are 20.16 um wide. They are the partitions' 10 um halos
  and hold no cells.
- The south strip below them (30.24 um, 8 rows) holds the port buffers, the
  drive-input register and the drive tree.
- The north band above them (238.14 um) holds the top's logic and its two
  SRAMs against the north edge with pins facing south, both at y = 1,417.50 to
  1,536.28 um. The reference history lies over partition 0 (x = 358.56 to
  775.20 um) and the error capture over partition 2 (x = 1,899.36 to
  2,316.00 um), each over the pin-free eastern part of the partition below.

Partition 3 ends at x = 3,086.40 um, 5.76 um from the east die edge, so the top
has no east margin. Signals use Metal1 to Metal5 at both levels, and TopMetal1
and TopMetal2 carry the supply grid. Routing of the chip over the block was not
planned.

The register behind each data pin of a partition is placed in a region beside
that pin, on both sides of the boundary. The port budgets below count on it.
The regions of the final layouts (run 011):

=========================================  ===================  =====  ==========
Region                                     x (um)               Cells  Depth (um)
=========================================  ===================  =====  ==========
Partition, north pins                      4.80 to 268.80       213    102.06
Partition, south pins                      57.60 to 692.64      92     18.90
Top, north of ``u_path0``                  4.80 to 293.76       197    86.94
Top, north of ``u_path1`` to ``u_path3``   partition x + 11.52  185    94.50
                                           to + 268.80
Top, south of each partition               partition x + 51.36  33     15.12
                                           to + 330.72
=========================================  ===================  =====  ==========

The partition's regions lie inside its north and south edges. The top's north
regions start just above each partition's halo, and the region north of
``u_path0`` is cut short by the reference history's halo. The top's south
regions lie in the south strip under each partition's ``drv`` pins.

Pins
----

Pins are 0.20 x 1.00 um, alternately on Metal2 and Metal4. The east and west
edges have none. Port directions and the budgets outside the block are in the
Redpoll-LPC interface, section Top-level ports.

The south edge of ``lpc_top`` carries the wide ports in the pin order of the
neighbouring modulator and converter-interface block, which lies along it. The
drive comes first, then the corrected output and the feedback of each path.
Within each bus bit 0 is the westernmost, and each valid lies just west of its
data.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - x (um)
     - Pitch (um)
   * - Drive
     - ``drv_valid``, ``drv_data[31:0]``
     - 16.80 to 47.52
     - 0.96
   * - Path 0
     - ``cor0_valid``, ``cor0_data[31:0]``
     - 322.08 to 521.76
     - 6.24
   * -
     - ``fb0_valid``, ``fb0_data[23:0]``
     - 528.00 to 677.76
     - 6.24
   * - Path 1
     - ``cor1_valid``, ``cor1_data[31:0]``
     - 1,092.48 to 1,292.16
     - 6.24
   * -
     - ``fb1_valid``, ``fb1_data[23:0]``
     - 1,298.40 to 1,448.16
     - 6.24
   * - Path 2
     - ``cor2_valid``, ``cor2_data[31:0]``
     - 1,862.88 to 2,062.56
     - 6.24
   * -
     - ``fb2_valid``, ``fb2_data[23:0]``
     - 2,068.80 to 2,218.56
     - 6.24
   * - Path 3
     - ``cor3_valid``, ``cor3_data[31:0]``
     - 2,633.28 to 2,832.96
     - 6.24
   * -
     - ``fb3_valid``, ``fb3_data[23:0]``
     - 2,839.20 to 2,988.96
     - 6.24

Each path's ``cor`` and ``fb`` pins lie straight below the same pins of its
partition, and those nets have no register in the top. The drive pins sit at
the west end, with the drive-input register just above them in the south
strip.

The north edge, west to east, at a pitch of 0.96 um within each group:

.. list-table::
   :header-rows: 1

   * - Ports
     - x (um)
   * - ``ring_in_frame``, ``ring_in_data[7:0]``
     - 12.00 to 19.68
   * - ``scan_in[7:0]``, ``scan_out[7:0]`` (interleaved, above partition 0)
     - 56.16 to 70.56
   * - ``scan_in[15:8]``, ``scan_out[15:8]`` (above partition 1)
     - 826.56 to 840.96
   * - ``clk``, ``rst_n``
     - 1,554.72 and 1,555.68
   * - ``ring_clk``, ``ring_rst_n``, ``test_mode``, ``scan_en``,
       ``mbist_mode``, ``scan_in[39:32]``, ``scan_out[39:32]``
     - 1,557.60 to 1,576.80
   * - ``scan_in[23:16]``, ``scan_out[23:16]`` (above partition 2)
     - 1,596.96 to 1,611.36
   * - ``scan_in[31:24]``, ``scan_out[31:24]`` (above partition 3)
     - 2,367.36 to 2,381.76
   * - ``ring_out_frame``, ``ring_out_data[7:0]``
     - 3,071.52 to 3,079.20

The scan pins of partition *p* lie straight above its own scan pins. The clock
and reset pins sit in the channel between partitions 1 and 2, within 10 um of
the die's centre line. No top pin lies over a top SRAM.

The partition has its south pins between its two coefficient banks, at a pitch
of 6.24 um from x = 91.20 to 652.80 um, in the order of the top's pins below
them. Its 227 north pins lie within the western 240.96 um at a pitch of
0.96 um (x = 12.00 to 228.96 um), which leaves the eastern stretch free for the
top's SRAMs. The partition's ports are listed in the Redpoll-LPC interface,
section Path partition ports.

Clocks
------

=============  ================  =========  ================  ===========================
Clock          func              shift      mbist             Source
=============  ================  =========  ================  ===========================
``clk``        6.2004 ns or      40 ns      as in ``func``    the chip's sample clock,
               7.2338 ns                                      shared with the modulator
                                                              and converter interface
``ring_clk``   20 ns             40 ns      20 ns             the chip's register ring
=============  ================  =========  ================  ===========================

One layout serves two grades: ``clk`` at 161.28 MHz (6.2004 ns) for a 7 MHz
channel and at 138.24 MHz (7.2338 ns) for a 6 MHz channel. The layout is
built at 6.2004 ns and signed off at both. The constraints of both levels
take the period from the variable ``CLK_PERIOD`` (6.2004 or 7.2338, with
6.2004 when it is unset), which also selects the grade's port budgets, and
the hand-off writes each mode's constraints for each grade.

The top's port budgets count from a register clock pin near the mean arrival
of each clock, as the top's sign-off picks it with the partitions as views,
at each corner. The pins are the same in every mode and at both grades, base
and ECO 1 (run 021):

==========  ==================================================  ================================
Corner      ``clk``                                             ``ring_clk``
==========  ==================================================  ================================
slow        ``u_regs.step_shadow[2]$_DFFE_PP0P_/CLK``           ``u_node0.packet[31]$_DFFE_PP_/CLK``
typical     ``u_regs.g_word[10].value[7]$_DFF_PP0_/CLK``        ``u_node0.packet[7]$_DFFE_PP_/CLK``
fast        ``u_bist_ctrl.bist_addr[0]$_DFF_PP0_/CLK``          ``u_node0.packet[24]$_DFFE_PP_/CLK``
==========  ==================================================  ================================

A release that rebuilds the top's clock tree changes the insertion delay of
the top's views and moves these pins. The chip's ``clk`` at the top's port
must then be balanced again on the new views before the south-edge budgets
hold, since a chip balanced to the old views would capture ``fb*`` early and
see ``cor*`` late by the change in insertion. Release 1.4 rebuilt the tree
(4.386 to 4.008 ns), release 1.4.1 rebuilt it again (4.977 ns), and release
1.4.2 rebuilds it once more: the top's insertion falls to 3.550 ns at the
slow corner, 1.427 ns earlier than in release 1.4.1, and the pins above are
new.

Chip-level timing of the top as a view should use these pins. Timed flat with
both levels, it must name them in ``port_reference_pin(clk)`` and
``port_reference_pin(ring_clk)`` before reading the constraints, since the
partitions' registers would otherwise move the mean, as our own flat and
budget checks do.

The two clocks are asynchronous, and neither is divided or generated inside
the block. Every crossing is a word held stable under a synchronized request.
The block's constraints bound each crossing with ``set_max_delay`` to the
shorter period and drop its hold check. Chip-level timing should keep those
bounds, because declaring the two clocks as asynchronous clock groups would
remove them.

Setup is timed with 0.22 ns of uncertainty and hold with 0.05 ns, with 5% OCV
derates. The top's clock tree balances its own registers, its SRAMs' clock
pins and each partition's clock pin plus the insertion delay in the
partition's Liberty view, and places each partition's registers at the top's
mean arrival at the fast corner, no later; on release 1.4.2's routed top the
balance left them between 0.027 ns before and 0.007 ns after that mean.
Since release 1.1 every register group of 8 bits or more that loads once a
sample or once a block is clocked through an ``sg13g2_slgcp_1`` gate, and the
tree builder balances the gated branches against the free ones. In ``mbist``
each SRAM's ``A_CLK`` and ``A_BIST_CLK`` share one gated clock at the full
rate. Since release 1.3 every SRAM is clocked ahead of its read registers,
about 0.8 ns in the partition and, since release 1.4.2, 1.0 ns in the top at
the slow corner, since the macros' clock-to-output leaves a read register
clocked with its macro no room at 6.2004 ns. The top's advance also keeps
its macros ahead of the registers that write them at the fast corner, where
the macros' input hold time would otherwise need hold cells.

The clock trees from sign-off (run 021), each figure the worst over corners and
modes, which for the latency is ``clk`` at the slow corner. The trees are the
same at both grades.

============  ===============================  ==========
Level         Latency (mean arrival)           Skew
============  ===============================  ==========
``lpc_path``  1.895 ns from its ``clk`` pin    0.296 ns
``lpc_top``   3.550 ns from its ``clk`` port   0.176 ns
============  ===============================  ==========

Worst slack over all three modes (run 021). Setup is at the slow corner and
hold at the fast corner.

===================================  ============  ===========  ===========
Slack at 161.28 MHz                  ``lpc_path``  ``lpc_top``  Flat
===================================  ============  ===========  ===========
Setup, ``func`` and ``mbist``        +0.238 ns     +0.131 ns    +0.131 ns
Setup, ``shift``                     +18.37 ns     +27.11 ns    +27.11 ns
Hold                                 +0.074 ns     +0.078 ns    +0.074 ns
Setup at the SRAM pins (own check)   0.894 ns      0.933 ns     0.894 ns
===================================  ============  ===========  ===========

===================================  ============  ===========  ===========
Slack at 138.24 MHz                  ``lpc_path``  ``lpc_top``  Flat
===================================  ============  ===========  ===========
Setup, ``func`` and ``mbist``        +1.271 ns     +1.164 ns    +1.164 ns
Setup, ``shift``                     +18.37 ns     +27.11 ns    +27.11 ns
Hold                                 +0.074 ns     +0.078 ns    +0.074 ns
Setup at the SRAM pins (own check)   1.927 ns      1.966 ns     1.927 ns
===================================  ============  ===========  ===========

The first two columns are sign-off's, and the top's times the partitions by
their Liberty views. The flat figures are our own check, which times both
levels at once on sign-off's extraction of each. The SRAM figure is the worst
slack at a macro's pins in ``func`` against the 0.35 ns that the check
requires. The flat check counts the top's ports from sign-off's reference
pins (Clocks).

Resets
------

Both resets are active low. Each is asserted asynchronously, at once in every
register of its domain, and released through a synchronizer in the top's
control tree, which releases the top and all four partitions on the same edge.
A reset must be held low for at least 8 cycles of its own clock with that
clock running. With the port high at edge *k*, the domain is out of reset from
cycle *k* + 5.

==============  ============  ==================================================
Reset           Domain        Alone, it
==============  ============  ==================================================
``rst_n``       ``clk``       stops the corrected outputs and ignores drive,
                              abandons captures, correlation and pending
                              commits, and returns settings and set numbers to
                              their reset values. Coefficient, history and
                              capture memories keep their contents, and BIST
                              results are kept. The ring keeps forwarding, and
                              accesses end with an error until the ring side
                              has seen the release.
``ring_rst_n``  ``ring_clk``  makes every ring node drop the packet it holds. An
                              access that has reached the ``clk`` side
                              completes there and its response is lost. The
                              ``clk`` logic runs on.
==============  ============  ==================================================

At power-up both should be held low until each clock has run for 8 cycles.
They can be released in either order. In ``test_mode`` a bypass after the last
tree stage takes every asynchronous reset straight from its port. The full
behaviour is in the Redpoll-LPC interface, section Resets. Our four-state reset
check on the RTL passed in run 021, with all 125 control signals known in each
of 1,347 samples after reset.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The
SRAMs' ``VDD!`` and ``VDDARRAY!`` join ``VDD``.

.. list-table::
   :header-rows: 1

   * - Level
     - Straps
     - Supply pins
   * - ``lpc_path``
     - Metal1 rails. TopMetal1 straps (vertical), 2.2 um wide at a pitch of
       51.36 um for each net, which land on the coefficient banks' Metal4 pins
       through Metal5 pads. Metal5 straps at 10.08 um over the history and
       capture.
     - the TopMetal1 straps (15 of ``VDD``, 14 of ``VSS``)
   * - ``lpc_top``
     - Metal1 rails. TopMetal1 straps (vertical), 2.2 um at 75.6 um.
       TopMetal2 straps (horizontal), 6.0 um wide at 50.4 um for each net,
       across the whole width. Metal5 straps at 60.48 um over its two SRAMs.
     - the TopMetal2 straps, at the west and east die edges

The top's TopMetal2 straps land on the partitions' TopMetal1 straps wherever
they cross. The chip feeds the top at both ends of every TopMetal2 strap, where
its supply rings meet the west and east die edges. That gives 60 feed points
for ``VDD`` and 62 for ``VSS``, half a strap width inside the die edge
(x = 3.00 and 3,089.16 um).

The static IR-drop limit of 3% is shared out as 1.5% for each level, because
the drops add. The partition is measured from its own TopMetal1 pins, and the
top from its feed points down to the partition pins. Drops are from sign-off
at 161.28 MHz (run 021; 0.052% and 0.313% at 138.24 MHz):

============  ======  ==============================  ==================
Level         Share   Measured from                   Worst drop
============  ======  ==============================  ==================
``lpc_path``  1.5%    its TopMetal1 supply pins       0.059% (0.71 mV)
``lpc_top``   1.5%    both ends of every TopMetal2    0.355% (4.3 mV)
                      strap
Both          3%                                      0.414%
============  ======  ==============================  ==================

The analysis is static with ideal supplies at the pins or feed points. The
SRAMs enter it as abstracts, with their current drawn at their pins, and at the
top each partition draws the power of its own run. On the workload at the
typical corner a partition draws 25.7 mW at 161.28 MHz and 22.9 mW at
138.24 MHz, and both levels together draw 118.1 and 105.2 mW with each
partition counted at its figure (run 021), against goals of 28.5 and
138.0 mW and of 24.5 and 118.6 mW. Of the 118.1 mW the top's own cells draw
15.2 mW (registers 6.12, clock tree buffers 5.61, clock gates 0.29, logic
2.77, SRAMs 0.42). Release 1.4.1 drew 118.9 and 105.8 mW, release 1.4 118.1
and 105.2 mW,
release 1.3.3 117.2 and 104.4 mW,
and release 1.0 28.8 and 139.6 mW at 138.24 MHz. Activity comes from a simulation without cell delays, so
glitch power is not included.

Partition port budgets
----------------------

Every data port of ``lpc_path`` is registered inside the partition. A budget is
the largest delay outside the partition, counted from the mean clock arrival,
and every minimum delay is 0. Each port is driven by an ``sg13g2_buf_4`` and
loaded with 30 fF. The Redpoll-LPC plan derives the budgets (section Port
budgets).

=======================================  =====  ============  ====================
Ports                                    Dir    Clock         Budget
=======================================  =====  ============  ====================
``drv_*``, ``err_*``, ``upd_*``,         in     ``clk``       2.0 ns
``blk_*``, ``bist_*``
``afb_*``, ``grad_*``                    out    ``clk``       2.0 ns
``cor_*``                                out    ``clk``       4.4 ns
``fb_*``                                 in     ``clk``       4.6 ns
``rst_n``                                in     ``clk``       2.4 ns
``ring_rst_n``                           in     ``ring_clk``  3.0 ns
``ring_in_*``                            in     ``ring_clk``  11.5 ns
``ring_out_*``                           out    ``ring_clk``  10.0 ns
``scan_in[6:0]``, ``scan_out[6:0]``      both   ``clk``       half the period
``scan_in[7]``, ``scan_out[7]``          both   ``ring_clk``  half the period
=======================================  =====  ============  ====================

The reset budgets hold in ``func`` and ``mbist``. In ``shift`` both resets come
straight from the top's ports through the bypass and are bounded to 36 ns.
``test_mode`` reaches nothing inside the partition.

At 161.28 MHz the budgets of the ``clk`` groups scale by 6.2004 / 7.2338,
each side keeping its share: 1.714 ns for the groups at 2.0 ns, 3.943 ns for
``fb_*`` and 3.771 ns for ``cor_*``. The ``ring_clk`` groups and the resets
keep their nanoseconds. The top's own budgets are those of the specification
for each grade: ``drv_*`` 2.25 and 2.6 ns, ``fb*`` 3.1 and 3.6 ns, ``cor*``
2.85 and 3.3 ns, ``ring_in_*`` and ``ring_out_*`` 9.0 ns at both.

Sign-off holds each level to its own side of these budgets. Our budget check
compares the two sides. It times both levels flat on sign-off's extraction at
the slow corner, counts the top's ports from the reference pins of the top's
sign-off run (Clocks) and splits every path at the partition pin. The top's
side of every ``clk`` group must keep 0.1 ns of the budget. Its worst figures
over the four instances in ``func``, on the base (run 021), at 161.28 MHz:

==============  =======  =======  ======  ======  ======
Ports           Budget   Outside  Share   Inside  Result
==============  =======  =======  ======  ======  ======
``drv_*``         1.714    1.290   4.266   1.795  pass
``err_*``         1.714    1.216   4.266   1.201  pass
``upd_*``         1.714    1.287   4.266   1.020  pass
``blk_*``         1.714    1.087   4.266   1.152  pass
``bist_*``        1.714    1.129   4.266   1.213  pass
``fb_*``          3.943    3.763   2.037   1.123  pass
``afb_*``         1.714    0.744   4.266   1.352  pass
``grad_*``        1.714    0.863   4.266   1.395  pass
``cor_*``         3.771    2.899   2.209   0.742  pass
``ring_in_*``    11.500    2.056   8.280   0.976  pass
``ring_out_*``   10.000    9.409   9.780   1.500  pass
``rst_n``         2.400    2.259   3.580   3.458  pass
``ring_rst_n``    3.000    2.422  16.780  15.425  pass
==============  =======  =======  ======  ======  ======

and at 138.24 MHz:

==============  =======  =======  ======  ======  ======
Ports           Budget   Outside  Share   Inside  Result
==============  =======  =======  ======  ======  ======
``drv_*``         2.000    1.290   5.014   1.795  pass
``err_*``         2.000    1.216   5.014   1.201  pass
``upd_*``         2.000    1.287   5.014   1.020  pass
``blk_*``         2.000    1.087   5.014   1.152  pass
``bist_*``        2.000    1.129   5.014   1.213  pass
``fb_*``          4.600    4.263   2.414   1.123  pass
``afb_*``         2.000    0.744   5.014   1.352  pass
``grad_*``        2.000    0.863   5.014   1.395  pass
``cor_*``         4.400    3.349   2.614   0.742  pass
``ring_in_*``    11.500    2.056   8.280   0.976  pass
``ring_out_*``   10.000    9.409   9.780   1.500  pass
``rst_n``         2.400    2.259   4.614   3.458  pass
``ring_rst_n``    3.000    2.422  16.780  14.392  pass
==============  =======  =======  ======  ======  ======

All figures are in ns. The share is the period less the 0.22 ns setup
uncertainty and the budget, and the partition's inside delay must fit in it.
The scan groups pass in every mode, and every other group in ``shift`` and
``mbist`` as in ``func``. The tightest ``clk`` group on the top's side is
``rst_n``, 0.141 ns inside its budget at both grades, and then ``fb_*``,
0.180 ns inside at 161.28 MHz and 0.337 ns at 138.24 MHz. The top's hold
cells add at most 0.160 ns between a ``fb_*`` port and its pin at the slow
corner.

Modes
-----

========  =============  ===========  ==============  ==========  ============
Mode      ``test_mode``  ``scan_en``  ``mbist_mode``  ``clk``     ``ring_clk``
========  =============  ===========  ==============  ==========  ============
func      0              0            0               161.28 or   50 MHz
                                                      138.24 MHz
shift     1              1            0               25 MHz      25 MHz
mbist     0              0            1               as func     50 MHz
========  =============  ===========  ==============  ==========  ============

The three test controls are static pins, and they must not change in
functional operation.

- ``func``: all three controls are low and both resets are released.
- ``shift``: set ``test_mode`` and ``scan_en`` high and run both clocks at
  25 MHz. Hold ``rst_n`` and ``ring_rst_n`` high throughout, because in
  ``test_mode`` a low reset port clears every flop of its domain in mid-shift.
  To leave, lower ``scan_en`` and ``test_mode`` and pulse both resets before
  functional use, since the flops still hold shifted data.
- ``mbist``: with the block in ``func`` and ``rst_n`` released, raise
  ``mbist_mode``, which starts BIST on its rising edge. The functional logic is
  idle and every ``corP_valid`` stays low. To leave, lower ``mbist_mode``,
  pulse ``rst_n`` (the functional logic stays idle until then) and load the
  coefficients again, because BIST overwrites every memory.

Scan chains
-----------

Every flop is a scan flop. Chains are kept by clock domain, start and end at
partition pins, and are stitched after placement. The top brings all 40 chains
to its own ``scan_in[39:0]`` and ``scan_out[39:0]``, joined to the partitions'
scan pins through buffers alone. Outside the top each scan port has a quarter
of its clock's period (10 ns in ``shift``).

=======================  ================================  ============  ==========
Top scan ports           Chain                             Clock         Flops
=======================  ================================  ============  ==========
8p to 8p+6, p = 0 to 3   partition p, chains 0 to 6        ``clk``       425 to 426
8p+7                     partition p, chain 7              ``ring_clk``  81
32 to 38                 the top's own                     ``clk``       566
39                       the top's own                     ``ring_clk``  90
=======================  ================================  ============  ==========

The lengths are those of the final layouts (run 021). ECO 1's flop joins
partition chain 3, which then holds 426. Our scan shift check
flushed 0011 after a fill of ones through the 8 chains of the partition and
all 40 chains of the top, and saw each pattern emerge after its chain's
length. The longest chain holds 566 flops (the limit is 600), so a load takes
566 shift cycles, 22.6 us at 25 MHz. No chain ends on a synchronizer's first
stage.

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``lpc_clock_gate``
wrapper, with their test enable on ``scan_en``, so every gated clock runs
during shift.

Memory BIST
-----------

The BIST controller in the top tests all 18 SRAMs in parallel at the full
clock, with March C- and four data backgrounds over 256 addresses. The 64-word
banks take no operation above address 63. A run takes 10,248 cycles from start
to end (the limit is 20,000), and all 18 memories pass on the RTL and on the
final netlists of both levels. With stuck bits injected in bank B of node 4 and
in the reference history of node 0, exactly those two memories report a
failure. These results come from the benches of the sign-off runs of run 021,
and run 010 describes the two runs. A BIST stopped by ``mbist_mode`` leaves the
memories as the March left them (Redpoll-LPC interface, section BIST).

To run it and read the results over the ring:

#. Bring the block up in ``func`` with both resets released.
#. Raise ``mbist_mode``. BIST clears every result and starts.
#. Poll ``STATUS.BIST_DONE`` of node 0. Register reads are served while BIST
   runs, and coefficient accesses end with an error.
#. Read ``STATUS`` of node 0 for the fail bits of the reference history and the
   error capture, and ``BIST_CYCLES`` for the length of the run. Read
   ``STATUS`` of nodes 1 to 4 (``u_path0`` to ``u_path3``) for each path's
   done bit and the fail bits of bank A, bank B, the history and the capture.
#. Leave ``mbist`` as above.

A node is addressed by its hop count, 0 for the top and 1 to 4 for the paths.
The results stay until the next BIST starts, through ``rst_n`` too. The packet
format and the register fields are in the Redpoll-LPC interface, sections
Register ring, Registers, node 0 (top) and Registers, nodes 1 to 4 (paths).

Sign-off
--------

Eight configurations are signed off on the one layout of each level: the base
and ECO 1, at each grade (run 021). All eight pass. The ECO'd tops' frozen
check compares them with the base top's final layout, which a make rule writes
as a database that sign-off can read, and finds the top's own layout
unchanged. The top's run includes the check that the partition
it places has passed at the same grade, and its goals (sample interval,
latency, update time, BIST length, die area and power).

=============================  ========================  ========================
Figure                         ``lpc_path_161_eco1``     ``lpc_top_eco1``
=============================  ========================  ========================
Verdict                        PASS, 30 checks           PASS, 31 checks
Mutants caught, all            27 of 30                  27 of 30
Mutants caught, control        19 of 20                  16 of 20
Line coverage                  100%                      100%
Branch coverage                98.7%                     98.3%
=============================  ========================  ========================

The two levels hold 92,427 cells, buffers and ties aside, with each partition
counted four times. Our own checks of run 021 passed on the final layouts at
both grades, base and ECO'd, and the floorplan check prints both levels'
starting utilization OPEN (Open items): the SRAM pin checks (Clocks), the
four-state reset check (Resets), the scan shift check (Scan chains), the
budgets (Partition port budgets), the flat timing check (Clocks), the hold
cells on SRAM inputs (24 at the top, 17 in a partition) and partition pins
(174) and the mask report (Spare cells and ECO 1). The strict antenna check passed on
the base top's GDS, with the partitions in it: no ratio above its limit and
none within 1.1 times it.

Spare cells and ECO 1
---------------------

From release 1.2 both levels hold islands of spare cells for metal-only
changes: 16 islands in each partition and 11 in the top, each of two scan
flops with reset and 17 gates, an antenna diode and six ties (plan, Spare
cells). Unused spares have their inputs tied low and their outputs open. The
spare flops sit on free-running ``clk`` leaves in reset and on no scan chain,
so they draw clock power (0.1 mW in a partition) and no test time.

Releases 1.2 and 1.2.1 are the base with ECO 1 applied: the CLIP flag of each path's
STATUS register (Redpoll-LPC interface, Registers, nodes 1 to 4) built from
spares in Metal1 to Metal5 and Via1 to Via4. The partition's cells, places,
pins, outline, TopVia1 and TopMetal1 are those of the base, and the top's own
layout is the base's on every layer. One spare flop joins partition scan chain
3, which then holds 426 flops, and one spare buffer takes three loads of
``u_ring_node.req_write`` that ECO 1's gates would have put over the fanout
limit. A chip that has the base's masks below Metal1
takes ECO 1 from the nine metal and via masks of the ECO'd partition alone.
Releases 1.3 and 1.4 apply ECO 1 again, with the same patches, to each new
base (runs 015 and 019); in release 1.4 it rewires 83 nets and adds, removes
and moves no cell. Release 1.4.1 applies it again to the same partition, with
the same result, and merges the ECO'd partition into the rebuilt top (run
020), and release 1.4.2 does the same on the top with its new clock tree (run
021).

Hand-off views
--------------

``make handoff`` builds both levels from their netlists to GDS, applies ECO 1,
and writes the views of each level to ``build/LEVEL_eco1/final/`` for the
release and to ``build/LEVEL/final/`` for its base. Files are named after the level,
with the corner or mode added where there are several (``lpc_path_slow.lib``).

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Use
   * - GDS
     - ``LEVEL.gds``
     - The layout. The top's GDS contains the partitions and SRAMs.
   * - DEF
     - ``LEVEL.def``
     - The routed design, which sign-off reads
   * - LEF
     - ``LEVEL.lef``
     - Abstract for placing the level in the level above
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - Netlist
     - ``LEVEL.v``
     - The final netlist, with scan chains, clock trees and repair cells, for
       LVS, timing and gate-level simulation
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - With the Liberty of the same corner
   * - SDC
     - ``LEVEL_161_MODE.sdc``, ``LEVEL_138_MODE.sdc`` for the modes
       ``func``, ``shift`` and ``mbist``
     - One file for each mode and grade

The SPEF files are sign-off's own extraction, and each Liberty view is written
from the extraction of its corner. The views carry no port drivers, because a
view would otherwise count the clock port's driver into every arc. The SDC
files are the level's constraints written out flat for each mode, with the
port budgets counted from the mean clock arrival of the final tree.

Sign-off times all three modes at all three corners, and computes power at
the typical corner. SRAM timing comes from the kit's views. The kit gives the
SRAMs' fast view at -55 C, which is used with the standard cells' -40 C
corner.

Open items
----------

- The partition starts at 55.8% utilization on its outline, over the
  project's 52% +- 2, counting the 2,528 tie cells that the floorplan step
  adds and the spare cells. Its die-area limit of 950,000 um2 keeps it at
  55.5% or more on any outline (run 018). It changes no view.
- The top starts at 55.8%: the RTL repairs of release 1.4 add 259 registers
  and release 1.4.1 32 more on the unchanged outline (run 020). It changes no
  view.
- The top's clock insertion at its port registers is 3.550 ns at the slow
  corner (4.977 ns in release 1.4.1, 4.008 ns in release 1.4), 0.050 ns over
  the 3.5 ns target. A trunk placed in the floorplan reached
  2.941 ns with setup +0.144 ns at 161.28 MHz, but with more hold cells on
  the SRAM inputs and only partly signed off, and was not adopted (run 016);
  rebuilt as a flow variant it reached 2.861 ns with setup +0.004 ns, and was
  not adopted either (run 017).

Not checked
-----------

- Only scan shift is a timed test mode, so scan capture is not checked at
  speed.
- DRC ran without the kit's extra rules and without the density check, and the
  SRAMs are black boxes in DRC and LVS. At the top the partitions are black
  boxes too, checked in their own run.
- The top's crossing check takes the released resets into the partitions as
  listed, and the partition's own run proves their synchronizers.
- RTL-to-netlist comparison rests on random simulation for some compare
  points: 312 of 10,176 in the partition and 97 of 13,338 in the top (run
  021).
