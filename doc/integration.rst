Redpoll-LPC integration notes
=============================

Redpoll-LPC corrects one 17.28 MS/s drive stream for the four amplifiers of a
combined-amplifier broadcast exciter, in IHP SG13G2 at 138.24 MHz. The chip
places one ``lpc_top``. It contains four placements of the hardened path
partition ``lpc_path`` (``u_path0`` to ``u_path3``), two 256x32 SRAMs of its
own and the logic that the paths share. What is seen at the ports and registers
is specified in the Redpoll-LPC interface. These notes give what the chip needs
around it.

Both levels are built on their final outlines and signed off. The outline and
pin figures below were chosen in run 008. Release 1.2.1 is the base with spare
cells and ECO 1 (Spare cells and ECO 1), with the top's clock tree balanced
on every sink (run 014). Every figure measured on the layouts comes from the
sign-off runs and our own checks of run 014, on the layouts of commit
c055c8c, and is that of the ECO'd layouts unless the base is named. The
partition's layouts, base and ECO'd, are those of release 1.2 byte for byte.

Outline
-------

Both outlines come from the floorplan generator, run on the netlists of release
1.0's frozen RTL, and release 1.1 keeps them. They are whole rows (3.78 um) and
sites (0.48 um), with a core inset of 4.80 um at the west and east edges and
7.56 um at the south and north.

==========  ==========  ===========  ==========  ============================
Level       Width (um)  Height (um)  Area (um2)  Utilization at the start
==========  ==========  ===========  ==========  ============================
lpc_path    750.24      1,262.52     947,193     52.1%
lpc_top     3,092.16    1,546.02     4,780,541   49.5%
==========  ==========  ===========  ==========  ============================

Utilization at the start counts standard cells, with flops counted as scan
flops, over the core less macros, partitions and their 10 um halos. The figures
come from our floorplan check on the netlists of run 011, and the top's lies
under the 52% +- 2 target (Open items). Run 008 chose these outlines. With
40 um channels and an 11-row south strip the north band could not hold the
top's logic, the rest was placed below it, and global routing overflowed up the
channels. The channels were therefore made plain and the strip 8 rows, and the
generator then chose the partition outline above.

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

=============  =========  =========  =========  ===================================
Clock          func       shift      mbist      Source
=============  =========  =========  =========  ===================================
``clk``        7.2338 ns  40 ns      7.2338 ns  the chip's sample clock, shared
                                                with the modulator and converter
                                                interface
``ring_clk``   20 ns      40 ns      20 ns      the chip's register ring
=============  =========  =========  =========  ===================================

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
mean arrival at the fast corner, no later.
Since release 1.1 every register group of 8 bits or more that loads once a
sample or once a block is clocked through an ``sg13g2_slgcp_1`` gate, and the
tree builder balances the gated branches against the free ones. In ``mbist``
each SRAM's ``A_CLK`` and ``A_BIST_CLK`` share one gated clock at the full
rate.

The clock trees from sign-off (run 014), each figure the worst over corners and
modes, which for the latency is ``clk`` at the slow corner:

============  ===============================  ==========
Level         Latency (mean arrival)           Skew
============  ===============================  ==========
``lpc_path``  1.845 ns from its ``clk`` pin    0.227 ns
``lpc_top``   4.498 ns from its ``clk`` port   0.154 ns
============  ===============================  ==========

Worst slack over all three modes (run 014). Setup is at the slow corner and
hold at the fast corner.

===================================  ============  ===========  ===========
Slack                                ``lpc_path``  ``lpc_top``  Flat
===================================  ============  ===========  ===========
Setup, ``func`` and ``mbist``        +0.727 ns     +0.553 ns    +0.553 ns
Setup, ``shift``                     +18.24 ns     +27.40 ns    +27.49 ns
Hold                                 +0.042 ns     +0.051 ns    +0.042 ns
Setup at the SRAM pins (own check)   1.656 ns                   1.091 ns
===================================  ============  ===========  ===========

The first two columns are sign-off's, and the top's times the partitions by
their Liberty views. The flat figures are our own check, which times both
levels at once on sign-off's extraction of each. The SRAM figure is the worst
slack at a macro's pins in ``func`` against the 0.35 ns that the check
requires; at the top it fell from 1.656 ns in release 1.2, since the top's
SRAMs are now clocked with its registers rather than about 1 ns before them.
At the partitions' pins the top's registers clock 0.098 ns after the
partitions' registers at the slow corner and 0.027 ns before them at the
fast corner (flat timing, means over the port registers).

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
check on the RTL passed in run 011, with all 125 control signals known in each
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
(run 014):

============  ======  ==============================  ==================
Level         Share   Measured from                   Worst drop
============  ======  ==============================  ==================
``lpc_path``  1.5%    its TopMetal1 supply pins       0.040% (0.48 mV)
``lpc_top``   1.5%    both ends of every TopMetal2    0.391% (4.7 mV)
                      strap
Both          3%                                      0.431%
============  ======  ==============================  ==================

The analysis is static with ideal supplies at the pins or feed points. The
SRAMs enter it as abstracts, with their current drawn at their pins, and at the
top each partition draws the power of its own run. On the workload at the
typical corner a partition draws 22.6 mW, and both levels together draw
104.5 mW with each partition counted at that figure (run 014). Release 1.2
drew 22.6 and 103.4 mW, release 1.1 22.3 and 101.3 mW, and release 1.0 28.8
and 139.6 mW; the 1.1 mW over 1.2 is the top's clock network, whose balance
now brings its SRAMs and partitions up to its registers. Activity comes from a simulation without cell delays, so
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

Sign-off holds each level to its own side of these budgets. Our budget check
compares the two sides. It times both levels flat on sign-off's extraction at
the slow corner and splits every path at the partition pin. Its worst figures
over the four instances in ``func``, on the base (run 014; the ECO'd layouts
lie within 0.007 ns of these):

==============  =======  =======  ======  ======  =====================
Ports           Budget   Outside  Share   Inside  Result
==============  =======  =======  ======  ======  =====================
``drv_*``       2.000    1.212    5.014   2.223   pass
``err_*``       2.000    1.314    5.014   1.243   pass
``upd_*``       2.000    1.160    5.014   1.281   pass
``blk_*``       2.000    1.015    5.014   0.962   pass
``bist_*``      2.000    1.084    5.014   1.228   pass
``fb_*``        4.600    4.341    2.414   1.206   pass
``afb_*``       2.000    0.851    5.014   1.432   pass
``grad_*``      2.000    0.932    5.014   1.314   pass
``cor_*``       4.400    4.125    2.614   0.827   pass
``rst_n``       2.400    1.856    4.614   3.686   pass
``ring_in_*``   11.500   2.024    8.280   1.004   pass
``ring_out_*``  10.000   9.589    9.780   1.453   pass
``ring_rst_n``  3.000    1.606    16.780  14.257  pass
==============  =======  =======  ======  ======  =====================

All figures are in ns. The share is the period less the 0.22 ns setup
uncertainty and the budget, and the partition's inside delay must fit in it.
The scan groups pass in every mode, and every other group in ``shift`` and
``mbist`` as in ``func``. In release 1.2 the top's side of ``cor_*`` used
5.650 ns: its clock balance had moved the top's registers later and left the
partitions' clock pins as built, so hold repair padded the partitions'
outputs. Since release 1.2.1 the balance takes the partitions' clock pins too,
and the tightest group is ``fb_*``, at 4.341 of its 4.6 ns.
Since release 1.1 the top captures each ``afb_*`` and ``grad_*``
word under a clock gate of its own, so a valid pin drives one gate enable and
one register, and both groups are budgeted at 2.0 ns in place of 1.0's
4.4 ns.

Modes
-----

========  =============  ===========  ==============  ==========  ============
Mode      ``test_mode``  ``scan_en``  ``mbist_mode``  ``clk``     ``ring_clk``
========  =============  ===========  ==============  ==========  ============
func      0              0            0               138.24 MHz  50 MHz
shift     1              1            0               25 MHz      25 MHz
mbist     0              0            1               138.24 MHz  50 MHz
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
8p to 8p+6, p = 0 to 3   partition p, chains 0 to 6        ``clk``       426, chain 4 427
8p+7                     partition p, chain 7              ``ring_clk``  81
32 to 38                 the top's own                     ``clk``       524 to 525
39                       the top's own                     ``ring_clk``  90
=======================  ================================  ============  ==========

The lengths are those of the final layouts (run 014). ECO 1's flop joined
partition chain 4. Our scan shift check
flushed 0011 after a fill of ones through the 8 chains of the partition and
all 40 chains of the top, and saw each pattern emerge after its chain's
length. The longest chain holds 525 flops (the limit is 600), so a load takes
525 shift cycles, 21 us at 25 MHz. No chain ends on a synchronizer's first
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
failure. These results come from the benches of the sign-off runs of run 014,
and run 010 describes the two runs.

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

The base and the ECO'd partition pass sign-off (run 014). The ECO'd top
passes every check but the frozen check, which cannot read the base top's
routed database and refuses the DEF written from it, equal to the final
layout's, since the top's own layout is the base's (Open items). The top's run includes the check that
the partition it places has passed, and its goals (sample interval, latency,
update time, BIST length, die area and power).

=============================  ========================  ========================
Figure                         ``lpc_path_eco1``         ``lpc_top_eco1``
=============================  ========================  ========================
Verdict                        PASS, 31 checks           OPEN, 31 checks pass
Mutants caught, all            26 of 30                  27 of 30
Mutants caught, control        19 of 20                  16 of 20
Line coverage                  100%                      100%
Branch coverage                98.7%                     98.2%
=============================  ========================  ========================

The two levels hold 89,424 cells, buffers and ties aside, with each partition
counted four times. Our own checks of run 014 passed on the final layouts but
one: the flat timing and SRAM pin checks (Clocks), the four-state reset check
(Resets), the scan shift check (Scan chains), the port budget check (Partition
port budgets) and the mask report (Spare cells and ECO 1) passed, and the
floorplan check passed at the partition and at the top on every item but the
starting utilization (Open items). The strict antenna check passed on the base and the ECO'd
top's GDS, with the partitions in them: no ratio above its limit and none
within 1.1 times it (run 014).

Spare cells and ECO 1
---------------------

From release 1.2 both levels hold islands of spare cells for metal-only
changes: 15 islands in each partition and 10 in the top, each of two scan
flops with reset and 17 gates, an antenna diode and six ties (plan, Spare
cells). Unused spares have their inputs tied low and their outputs open. The
spare flops sit on free-running ``clk`` leaves in reset and on no scan chain,
so they draw clock power (0.1 mW in a partition) and no test time.

Releases 1.2 and 1.2.1 are the base with ECO 1 applied: the CLIP flag of each path's
STATUS register (Redpoll-LPC interface, Registers, nodes 1 to 4) built from
spares in Metal1 to Metal5 and Via1 to Via4. The partition's cells, places,
pins, outline, TopVia1 and TopMetal1 are those of the base, and the top's own
layout is the base's on every layer. One spare flop joins partition scan chain
4, which then holds 427 flops. A chip that has the base's masks below Metal1
takes ECO 1 from the nine metal and via masks of the ECO'd partition alone.
The partition of release 1.2.1, base and ECO'd, is that of release 1.2 byte
for byte; the top's own layout differs from 1.2's on every layer, since its
clock tree and the repairs after it were built again (run 014).

Hand-off views
--------------

``make handoff`` builds both levels from their netlists to GDS, applies ECO 1,
and writes the views of each level to ``build/LEVEL_eco1/final/`` for release
1.2.1 and to ``build/LEVEL/final/`` for its base. Files are named after the level,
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
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_mbist.sdc``
     - One file for each mode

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

- The top starts at 49.5% utilization on its outline (50.0% with its
  spares), under the project's 52% +- 2, because release 1.1 holds release
  1.0's outline for the abstracts and its gated netlist has fewer cells (runs
  011 and 012). It changes no view.
- Sign-off's frozen check cannot judge the ECO'd top: it cannot read the
  base top's routed database, which the router writes in a newer format, and
  refuses the DEF written from it, whose content is the final layout's. The
  mask report stands in for it and finds the top's own layout as the base's
  on every layer (run 014).

Not checked
-----------

- Only scan shift is a timed test mode, so scan capture is not checked at
  speed.
- DRC ran without the kit's extra rules and without the density check, and the
  SRAMs are black boxes in DRC and LVS. At the top the partitions are black
  boxes too, checked in their own run.
- The top's crossing check takes the released resets into the partitions as
  listed, and the partition's own run proves their synchronizers.
- RTL-to-netlist comparison rests on random simulation for 312 of 10,185
  compare points in the partition and 97 of 12,465 in the top (run 014).
