Redpoll-LPC plan
================

Redpoll-LPC is a four-path adaptive linear precorrector for a broadcast exciter
whose four amplifiers feed one combiner. One drive stream of 17.28 MS/s is
corrected by four complex FIR filters, one for each amplifier. Each amplifier's
feedback is aligned to the drive that produced it, the four aligned feedbacks are
mixed into an estimate of the combiner output, and the estimate is compared with a
delayed copy of the drive. Block LMS turns that error into tap updates, which a
4x4 coupling matrix shares out between the paths. The block is built in IHP
SG13G2 at 138.24 MHz (8 cycles a sample). The path partition ``lpc_path`` is
hardened once and placed four times under the top ``lpc_top``.

The exact port behaviour, arithmetic and register map are in the interface
specification (Redpoll-LPC interface). This document gives the structure, the
timing budgets, the floorplan and the reasons behind them.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Units
     - Memories
   * - ``lpc_path``
     - ``u_path0`` to ``u_path3``
     - FIR corrector, coefficient update and set control, alignment (drive
       history, feedback delay and interpolator), capture and correlator,
       ring node and registers, BIST collars
     - coefficient banks A and B (64x64), drive history and capture (256x32)
   * - ``lpc_top``
     - 1
     - drive input and broadcast, control tree, feedback mixer, reference
       history and error, error capture, block sequencer, cross-path update,
       BIST controller, ring node 0 and registers, reset synchronizers
     - reference history and error capture (256x32)

All 18 macros are single-port IHP SRAMs with a BIST port
(``RM_IHPSG13_1P_64x64_c2_bm_bist`` and ``RM_IHPSG13_1P_256x32_c2_bm_bist``).
The FIR has 16 taps (``TAPS`` = 16), in two time-multiplexed complex
multiply-accumulators of 8 taps each.

Number formats
--------------

===============================  =========  ============================
Signal                           Format     Width
===============================  =========  ============================
drive x, output y                Q1.15      16 + 16
feedback                         Q1.11      12 + 12
taps w, weights W, coupling C    Q2.14      16 + 16
aligned feedback, error          Q1.15      16 + 16
gradient g                       integer    24 + 24 (correlation >>> 16)
tap update d                     Q2.14      16 + 16
===============================  =========  ============================

Products and sums are kept at full precision and rounded or truncated once at
the end of each unit, as the interface specification gives. Every result is
saturated, so no overflow wraps.

We chose the FIR input x, not its output y, as the regressor of the gradient. The
tap w[k] multiplies x[n-k], so its gradient is e[n] conj(x[n-k]). With y as the
regressor the update of tap k follows the taps themselves: from a centre-tap
start it moves tap 0 and leaves the centre tap, and from an all-zero set it never
adapts. The drive history therefore stores the FIR input of each slot, and D is
the alignment between an output and its feedback. The reference model's
convergence study compares both choices.

Normal operation
----------------

The modulator delivers one drive sample every 8 cycles. Each accepted sample
starts a slot in every path. In a slot the FIR reads its 16 taps as 8 words, four
from each bank, on even cycles, and forms one output. The same slot writes the
sample into the drive history and reads the aligned drive a[n] = x[n-D]. The
path's feedback passes a delay FD of 0 to 3 samples and a two-tap interpolator
with fraction MU, so the four aligned feedbacks reach the mixer on one sample
grid.

Adaptation runs on blocks of 128 slots. A capture start from the top makes all
five captures (four aligned-drive captures in the paths and the error capture in
the top) take the same 128 slots. The capture-start mark travels with the aligned
feedback through the mixer, so the error capture begins at the error of the same
slot. Each capture holds two blocks. Writer and correlator each advance only their
own block counter, with a wrap bit to tell a full buffer from an empty one, as in
"A Scalable and Flexible Data Synchronization Scheme for Embedded HW-SW
Shared-Memory Systems", section 4.1.

The correlator reads on even cycles of a free-running parity, and capture writes
use odd cycles, so the correlation runs whether drive is present or not. For each
tap index the top streams the error block to the four paths, which return their
gradients in the same cycle. The cross-path update applies the coupling matrix to
the four gradients of that index, scales by the step, and sends one tap update to
each path, which adds it to the active tap and writes the result into the update
set. After the last index the top commits, and every path swaps its active and
update set numbers at its next slot, or at once when no slot is in progress.

A block is committed only when it is clean: none of its slots lies within the
first 272 accepted samples after a reset, a BIST, a gap or a dropped sample, and
no gap or drop falls inside it. 272 is the history depth (256) plus the FIR
length (16), after which every history and FIR entry holds a sample of the
current run. Such a block is still correlated, but writes no tap.

Latency
-------

The latency counts clock edges from the drive-input register to the partition's
output register. It is fixed, independent of every setting, and equal in all
paths, because all four partitions are one design fed by one balanced tree.

===============================================================  =====
Stage                                                            Edges
===============================================================  =====
Drive-input register, two broadcast stages, partition input       4
Coefficient reads, tap cycles and multiplier pipeline            11
Sum of the two MACs, round and saturate, output register          3
Total (limit 24)                                                 18
===============================================================  =====

Adaptation timing
-----------------

A block's capture can start only when a buffer is free, which is when the
previous-but-one block's correlation ends and the previous block's begins. The
capture then takes at least 128 x 8 = 1,024 cycles, so a block waits at most
3,616 - 1,024 cycles for the correlator.

==============================================================  ======
Step after a block's last slot                                  Cycles
==============================================================  ======
Wait for the previous block's correlation, at most               2,592
Correlation, 16 taps x 113 reads on even cycles                  3,616
Last tap's cross-path update and tap writes                        ~60
Commit through the control tree                                    ~10
Total (limit 8,192)                                             ~6,280
==============================================================  ======

With a steady drive the captures fill and the sequencer waits for a free buffer
before it starts a capture, so that wait never adds to a block's update time.
When the drive stops, the correlation goes on, and a commit with no slot in
progress swaps the sets at once.

Clocks, resets and modes
------------------------

============  ============  =====================  =========  =====================
Clock         Port          func                   shift      mbist
============  ============  =====================  =========  =====================
Sample clock  ``clk``       6.2004 or 7.2338 ns    40 ns      6.2004 or 7.2338 ns
Ring clock    ``ring_clk``  20 ns                  40 ns      20 ns
============  ============  =====================  =========  =====================

The sample clock has two grades, 161.28 MHz for a 7 MHz channel and
138.24 MHz for a 6 MHz channel, served by one layout (The 161.28 MHz grade).

The two clocks are asynchronous. Every crossing is a request and acknowledge
handshake through synchronizer wrappers, with address, data and read data held in
registers that only the handshake loads and that are never reset.

``rst_n`` and ``ring_rst_n`` clear the top's synchronizer and the control tree at
once, and their release passes the synchronizer and the tree on clock edges, so
every register of a domain leaves reset on one edge, the same in all four
partitions. The memories stay safe because the registers at the SRAM pins have no
reset: they change only on clock edges, their enables fall at the first edge of
the reset, and no pin changes inside the macro's hold window. Assertion at once
also puts every register in reset from power-up, before the first clock edge. A
foreign reset reaches a running domain only through a catch flop and two ordinary
synchronizer flops. The test_mode bypass sits after the last tree stage, at each
partition's reset pin, so in scan shift no tree flop can reset a partition.

============  =============  ===========  ==============
Mode          ``test_mode``  ``scan_en``  ``mbist_mode``
============  =============  ===========  ==============
``func``      0              0            0
``shift``     1              1            0
``mbist``     0              0            1
============  =============  ===========  ==============

BIST starts on the rising edge of ``mbist_mode``. The top synchronizes the port
once and sends the level through the control tree's two stages, as it sends
``bist_run``, so the top and all four partitions leave functional mode on one
edge. While BIST runs the functional logic is idle, and after ``mbist_mode`` falls it stays idle until ``rst_n`` is
pulsed. Each collar changes its macro's ``A_BIST_EN`` from a register, with both
enables low for a cycle on each side, as the macro datasheet requires. March C-
with four backgrounds over 256 addresses takes 4 x 2,560 operations plus about 20
cycles, against a limit of 20,000.

Test
----

Every flop is a scan flop. Clock gates are ``sg13g2_slgcp_1`` behind a wrapper,
with the test enable on ``scan_en``. Chains are kept by clock domain, start and end
at partition pins, and hold at most 600 flops. A partition has 7 chains on ``clk``
and 1 on ``ring_clk``, the top 7 and 1 of its own, and the top brings all 40
chains to its ``scan_in`` and ``scan_out`` ports. No chain ends on a synchronizer's
first stage. The top was planned with 5 chains on ``clk``, but its synthesized
netlist has 3,671 ``clk`` flops, which 5 chains could hold only at 734 each, so it
has 7 (chains 32 to 38; chain 39 is its ``ring_clk`` chain).

Clock gating
------------

Release 1.0 drew 28.8 mW in a partition and 139.6 mW at the top on the
workload, and registers with their clocks took 66% of the partition and 86% of
the top's own logic. Most of those registers are clocked in every cycle but
load at most once a sample (8 cycles) or once a block, so each of them spends
about 5 uW on its clock pin for nothing. We therefore gate the clock of every
register group of 8 bits or more whose load cycles are known from a valid bit,
a step or a BIST flag, and make the few enables that are on in every cycle
follow what the function uses.

Rules for every new gate:

- A gate is an ``lpc_clock_gate`` (``sg13g2_slgcp_1``) with its test enable on
  ``scan_en``, so scan shift clocks every flop through it.
- Its enable is the register's load condition in 1.0 where it had one, and
  otherwise the cycles whose new value a reader uses, taken from registers or
  ports of the same clock. The gate's latch holds the enable through the high
  phase, so a gated register loads on the same edges as a 1.0 register with
  that enable, and a valid in the cycle in which the enable falls is still
  taken.
- A register without a reset that reaches an SRAM pin, an enable or a select
  gets a gate that also opens while its reset is asserted, as the sample lines
  already do, and keeps 1.0's hold term in its data input. It then leaves reset
  with a known value and never powers up unknown into a macro. Results that
  must survive a reset (BIST cycle count and done bits) get no such term.
- A gate whose registers have an asynchronous reset also opens while that
  reset is asserted. A reset held low from power-up has no falling edge, so
  in simulation such registers are cleared only on clock edges, as the sample
  lines of 1.0 are.
- The tree builder drives each gate's registers as leaf clusters and balances
  them against the free branches. Registers at partition pins may be gated,
  so their arrival is measured against the mean by sign-off's clock check and
  the budget check, which counts a gate's enable as captured at the gate.
- A gate stands beside its registers. Register copies that sit far apart,
  such as the control tree's BIST command stage 2 beside each partition, get
  a gate each. Before the tree is built every gate is moved to the centre of
  its registers, since the placer draws it towards its enable logic too.
- At the top the tree is balanced again on the global routes and once more
  on the extracted wires. The builder balances on wires estimated from
  placement, and in the north band and the channels the router takes long
  clock nets round other wires, which spread the top's registers over up to
  1.3 ns where the builder saw 0.3 ns. Every sink of ``clk`` is timed: the
  top's registers, the SRAMs' clock pins and each partition's clock pin
  plus the insertion delay of its view. Late branches come down first, by
  stronger buffers and by taking out delay buffers, since each 0.1 ns of
  insertion delay costs on-chip variation and clock power; early registers
  and SRAM pins are then brought up to the latest of them, and each
  partition pin to the top's mean at the fast corner, where hold is
  repaired, and no later. A partition clocked early against the top's
  registers has its outputs padded by hold repair, and one clocked late its
  inputs, both against their port budgets. Hold is therefore repaired after
  the tree and on the extracted wires, and not on the global routes, whose
  clock arrivals are up to 0.1 ns off.
- Registers that only the ``ring_clk`` domain clocks, synchronizers, the reset
  tree and the held words of the ring crossings keep their 1.0 clocking.
- Groups under 8 bits stay on the free clock, since a gate and its tree cost
  about as much as they save.

Gated groups and their enables:

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Registers
     - Enable
   * - ``lpc_path``
     - FIR corrector
     - sample and weight operands, products, terms and sums of both MACs
     - the tap cycles of a slot, delayed by one stage for each register stage
   * - ``lpc_path``
     - capture and correlator
     - error input word, read address, operands, products and term
     - the error word's valid and its steps
   * - ``lpc_path``
     - alignment
     - feedback sample, interpolator bases, slopes, products and values
     - the feedback valid and the sample steps
   * - ``lpc_path``
     - coefficient update
     - update word
     - its valid
   * - both
     - SRAM collars, BIST command registers
     - collar address, pattern, expected data and command
     - BIST start, BIST running and its quiet cycles, or the stage's own run
       copy, so that the stage after ``bist_run`` falls still loads
   * - ``lpc_top``
     - feedback mixer, cross-path update
     - ``afb_*`` and ``grad_*`` capture words, one gate each
     - the word's valid pin, which then drives only that gate and the valid
       register
   * - ``lpc_top``
     - drive broadcast, error and delta launch
     - the word registers of each partition's set
     - the word's 1.0 load condition, which is also the data input of the
       valid that goes out with it
   * - ``lpc_top``
     - feedback mixer, cross-path update, error
     - operands, products, terms, sums, estimate and SRAM write words
     - the step counters and pipeline valids that already qualify them
   * - ``lpc_top``
     - BIST controller
     - cycle counter and address
     - BIST start or BIST running, the counter's 1.0 load condition

The coefficient banks keep 1.0's read of word 0 in every even cycle outside a
slot. A slot can start one cycle after the read that its first word needs, so
no enable known in time can drop that read (design review G2).

The ``afb_*`` and ``grad_*`` budgets in 1.0 allowed for the valid bit's tree to
the 33 and 49 enables of a captured word. With a gate per word, the valid pin
reaches one gate enable and one register, so both groups are budgeted like the
other registered outputs (Port budgets).

Floorplan
---------

Both outlines follow from the measured standard-cell area. Utilization is the
standard-cell area at the start of global placement (flops as scan flops, with
the floorplan step's tie cells), spare cells included, over the placeable area,
which is the core less macros, partitions and their halos. The target is 52% in
the partition and as near 52% as the 2:1 top allows. Releases before 1.3.3
counted the synthesized netlist's cells alone (see The outline derived again
below).

Partition. The coefficient banks are rotated into vertical strips against the
west and east edges with their pins facing the centre, and the FIR lies between
them in the south part, so every bank pin faces the MAC that uses it. The drive
history (pins north) and the capture (against the north edge's eastern part, pins
south) are in the north part, with alignment, correlator, ring node and collars in
the band between. South pins follow the top's pin order (drive, corrected output,
feedback). North pins lie within a western stretch no wider than they need: 227
pins at 0.96 um and a 12 um margin at each end take 240.96 um. That leaves the
eastern stretch free for the top's macros.

Top. A south strip of 30.24 um (8 rows) holds the port buffers, the drive-input
register and the drive tree. The four partitions sit above it in one row, all R0,
with plain channels of 20.16 um between them, which are the two partitions' 10 um
halos and nothing more. A west margin of the same width, with a 10 um column free
of the halo, carries the drive up to the reference history. A north band holds
the two top macros against the north edge with pins facing south, the reference
history over the pin-free eastern stretch of partition 0 and the error capture
over that of partition 2, and the mixer, error, sequencer and cross-path update
between and around them. The plan put the reference history over partition 1, but
there it blocked every signal between the western partitions and the centre
logic, and global routing overflowed on 7,330 tracks; over partition 0 the
overflow fell to 48 (runs 003 and 004). One set of interface registers sits above
each partition's pins, and the ring node, BIST controller and test pins run along
the north edge.

Choice of the outlines. The top's width is the row of partitions (four widths,
three channels and the west margin) and its height follows from the 2:1 shape.
Utilization counts every placeable square micron of the top alike, but the top's
logic talks to the partitions' north pins and to itself, so it belongs in the
north band. Placeable area in the channels, the west margin or the south strip
is counted and stays nearly empty, and the band must then hold the logic more
densely. With 40 um channels and margin and an 11-row south strip, 17% of the
top's placeable area lay in channels and margins, the band had 451,000 um2 free
for about 384,000 um2 of placed cells (85%), and global routing of the top
overflowed on 22,144 tracks, most of them up the channels, where the logic that
the band could not hold had gone (design review F1). The channels and the margin
were therefore made plain and the strip 8 rows, which moves that area into the
band.

The floorplan generator walks the partition's row counts, takes the narrowest
core that holds the cells at 52.0% for each, and keeps the one that brings the
top nearest 52% to a tenth of a percent, the wider north band breaking a tie.
A candidate whose row of partitions does not fill the top's width is refused,
since the band's floor would then set the height and leave an east margin that
counts as placeable but lies away from the logic. The next row count in either
direction moves the top by about two points.

That search chose the outlines at RTL freeze. Since release 1.0 the partition
is held on that outline (330 rows of 1,543 sites), because chip integration
holds its abstract, and the top follows from the partition as before. A later
netlist only reports its utilization on it. The table gives the outlines with
the utilization of RTL freeze on the earlier figure.

==========  ==========  ===========  ==========  ===========  ==========
Level       Width (um)  Height (um)  Area (um2)  Utilization  North band
==========  ==========  ===========  ==========  ===========  ==========
lpc_path    750.24      1,262.52     947,193     52.0%        n/a
lpc_top     3,092.16    1,546.02     4,780,541   52.4%        238.1 um
==========  ==========  ===========  ==========  ===========  ==========

The outline derived again. Utilization is one figure in the floorplan
generator and in the floorplan check: the standard-cell area at the start of
global placement, spare cells included, over the placeable area. At that point
the flops are scan flops, and the floorplan step has given every tied input a
tie cell of its own (the flow's tie fanout repair), except the clock gates'
test enables, which the scan step joins to the scan enable. That adds 2,528 tie
cells (18,347 um2) in the partition and 2,067 (15,001 um2) in the top, most of
them on the reset pins of registers that have no reset, since every flop of
the library has one. The generator counts these ties and the spare islands
(one for every 1,300 logic cells, as the spare step places them) from the
netlist; the check measures the floorplan step's database and the placed
spares. The generator's count is 557 um2 above the check's in the partition
and 786 um2 in the top, which the floorplan step's own setup repair takes off.
Earlier releases counted the synthesized netlist alone, and on that figure
release 1.0's outline started the partition at 52.4% and the top at 49.8%.

On the one figure, release 1.0's outline starts the partition at 55.7% and the
top at 52.4%. The partition cannot come down to 52% inside its die area of at
most 950,000 um2, the specification's limit, which was set for 52% on the
earlier figure: the most placeable area that the limit leaves gives 55.5%. This
stands in the pending list (``partition_utilization``), and the die-area limit
is kept. The top's starting utilization is within 52% +- 2.

The floorplan step's setting ``FLOORPLAN_OUTLINE`` chooses the outline:
``released`` (the default) keeps release 1.0's core, and ``derived`` runs the
search that release 2.0 planned. The search walks 300 to 360 rows and 1,450 to
1,650 sites and keeps each partition that fits the die-area limit and leaves
its band of at least 150 um, with the top that follows from it (the west
margin and three channels of 20.16 um each, four partition widths, the 2:1
shape) inside the top's die-area limit. It ranks them by the level further from
52%, then the nearer one, each to the tenth of a point that is reported, and
then by the wider north band, and takes the first whose power grid and pins can
be built. Of 1,267 candidates it chose 330 rows by 1,547 sites (partition 55.6%,
top 51.5% by the generator's count); next came 347 rows by 1,471 sites (55.6%,
52.6%, with a band of 178 um) and 331 by 1,542 (55.7%, 53.5%). The top moves in
steps of about one point, one row of its height and 7.56 um of its width
for every step that the row of partitions needs, and a partition four sites
wider takes the top one step down.

========  ========  ===================  ==========  =============  ==========
Outline   Level     Die (um)             Area (um2)  Utilization    North band
========  ========  ===================  ==========  =============  ==========
released  lpc_path  750.24 x 1,262.52    947,193     55.7% (52.4%)  n/a
released  lpc_top   3,092.16 x 1,546.02  4,780,541   52.4% (49.8%)  238.14 um
derived   lpc_path  752.16 x 1,262.52    949,617     55.5% (52.2%)  n/a
derived   lpc_top   3,099.84 x 1,549.80  4,804,132   51.4% (48.8%)  241.92 um
========  ========  ===================  ==========  =============  ==========

Utilization as the floorplan check measures it, with the earlier releases'
figure in brackets (run 018). The released outline stays the default, since
the derived one did not meet release 2.0's bar (run 018).

Port registers. The register behind each data pin of a partition is kept in a
region beside the pin's edge, on both sides of the boundary: inside the partition
along its north and south edges, and in the top above each partition's north pins
and in the south strip under its drive pins. Each region spans its pins and 40 um
past them, and is deep enough that the registers fill half of it (about 100 um in
the north, 20 um in the south). Left free, the placer drew these registers
towards the logic that they feed, and the wire at the pin, driven by whatever cell
sat there, took up to 2.4 ns of a 1.0 ns budget (design review F3).

The band has about 591,000 um2 free of macros and halos, so the placed cells fill
it to about 65%, close to the 64% of the earlier 234 um band. Earlier the north
pins were held within a western 320 um, which set the partition at 741.6 x 1,277.6
um and the top at 3,137.8 x 1,568.7 um, where the top started at 43.3% (run 001).

Power
-----

Partitions build their grid on Metal5 and TopMetal1 with supply pins on
TopMetal1. The banks' Metal4 supply pins are crossed by Metal5 straps. The top adds
TopMetal2 and joins the partitions by a macro grid. The static IR-drop limit of 3%
is shared out as 1.5% inside a partition and 1.5% at the top, because the two
drops add.

The top's TopMetal2 straps (6 um wide at a 50.4 um pitch) run horizontally across
the whole die and are fed at both ends, on the west and east edges, so the
farthest cell is half the die's width (about 1,546 um) from a feed point. Its
TopMetal1 straps (2.2 um at 75.6 um) run vertically and carry the supply down to
the rails. Each partition's TopMetal1 straps (2.2 um at about 50.4 um) run the
partition's height and meet the top's TopMetal2 straps wherever they cross.

Spare cells
-----------

From release 1.2 both levels carry spare cells, so that a late functional
change can be made in metal alone. Spares stand in islands. An island holds
what one 8-bit range check or address decode with its set and clear terms
needs (two four-input NANDs and NORs, a few two-input gates and a flop), so a
small change of control or status logic fits in two or three neighbouring
islands:

==========================  =====  ==============================================
Cell                        Count  Use
==========================  =====  ==============================================
``sg13g2_nand2_1``          2      two-input logic
``sg13g2_nor2_1``           2      two-input logic
``sg13g2_and2_1``           1      two-input logic
``sg13g2_or2_1``            1      two-input logic
``sg13g2_xor2_1``           1      compare, parity
``sg13g2_inv_1``            2      polarity
``sg13g2_nand4_1``          2      address decode, range check
``sg13g2_nor4_1``           2      address decode, range check
``sg13g2_mux2_1``           1      select, hold term
``sg13g2_a21oi_1``          1      and-or-invert, set and clear terms
``sg13g2_buf_2``            1      long wires, setup repair
``sg13g2_dlygate4sd3_1``    1      hold repair
``sg13g2_sdfrbpq_1``        2      scan flop with asynchronous reset
``sg13g2_antennanp``        1      antenna diode for a metal-only repair
``sg13g2_tielo``            6      ties, 8 inputs each
==========================  =====  ==============================================

The 20 spares of an island take 301 um2 and its ties 44 um2. A level gets one
island for every 1,300 logic cells of its synthesized netlist, rounded up,
which is about 1.5% of its cells. Logic cells are sign-off's figure
(``logic_cells``): cells of the synthesized netlist other than buffers, ties
and macros. Release 1.1's netlists have 19,430 in ``lpc_path`` and 12,520 in
``lpc_top`` (run 011), so the partition gets 15 islands (300 spares, 1.54%)
and the top 10 (200 spares, 1.60%). The count follows this rule alone. The
starting utilization with the spares is given in the record of the release
that adds them.

Every input of a spare gate is tied low and every output is left open, so a
spare gate draws only leakage. A spare flop has its data, scan input, scan
enable and reset tied low, so it sits in reset, but its clock joins the
free-running ``clk`` before the tree is built: a flop with a tied clock is an
unclocked register pin, which sign-off's constraint check refuses. The tree
builder then gives each spare flop a leaf beside it, and an ECO need not touch
the clock. Spares are created after global placement, before detailed
placement, which legalizes them with the logic around them. Spare gates and
ties are marked so that no later step sizes or removes them; flops are left
free for the tree builder. Spares are not on scan chains until an ECO uses
them, and the placed-design check counts unused spares apart.

Islands are placed by query of the core's rows. A candidate is a point on a
grid of 40 um over the rows whose island footprint (40 x 15 um) is clear of
every macro and its halo, every placement region of port and read registers,
and every placement blockage. Half of the islands, rounded down, go beside the
control and status logic, where late requests land: in the partition the path
registers, the ring node and the FIR's sum and output registers, at the top
the top registers, ring node 0, sequencer, control tree and BIST controller.
Each takes the candidate with the most cells of those units within 100 um that
lies at least 80 um from the islands already chosen. The rest are spread over
the core, each taking the candidate farthest from those chosen, first in grid
order on a tie, so the result repeats exactly.

Spare flops in an ECO:

- Clock. A used flop keeps the free-running ``clk`` leaf that the tree gave
  it. A register that belongs on a gated clock would be joined to a leaf of
  that gate's tree with fewer than 8 sinks, the cells' fanout limit.
- Scan. A used flop joins the ``clk`` chain of the chained flop nearest to it:
  it takes that flop's scan input and drives that flop's scan input from its
  own output, so the chain grows by one and stays within 600 flops (the longest
  holds 525). Neither neighbour is a synchronizer stage, and its scan enable
  comes from a net of the scan enable's buffer tree with fewer than 8 loads.
- Reset. Its reset comes from the nearest net of the reset tree of the unit's
  own registers that drives fewer than 8 loads.

Port budgets
------------

Every partition data port is registered inside the partition. The top launches
and captures them from registers beside the partition's pins (the drive tree's
last stage in the south strip, the interface registers above the north pins),
except ``cor_*`` and ``fb_*``, which run straight to the top's south pins. The
flow keeps the registers on both sides in regions beside the pins (Floorplan).

The budgets follow from slow-corner figures with the 5% late derate, measured on
the routed top: a scan flop (``sg13g2_sdfrbpq_1``) takes 0.81 ns from clock to
output into the 0.1 pF of a port register's net, 300 um of buffered wire takes
0.41 ns, and the top's registers arrive up to 0.2 ns after the partition's mean.
That is 1.42 ns for a register, wire and register, and each budget keeps about
0.5 ns more for the top's repair. The first budgets of 1.0 ns counted 0.38 ns
from clock to output, and the budget check on the routed layouts showed the
top's side over them on every group (run 008). In release 1.0 a word that the
partition sent with a valid bit fanned that bit out to the enables of the whole
captured word, 33 for ``afb_*`` and 49 for ``grad_*``, and the top's buffer
tree for it took 3.9 ns, so those groups had 4.4 ns. Since release 1.1 each
captured word has its own clock gate, the valid pin reaches that gate's enable
and the valid register, and the data pins reach one register each, so both
groups are budgeted like the registered inputs at 2.0 ns. The gate's enable is
checked against the gate's clock pin, which the tree reaches before the word's
registers, and the top's side used 1.12 ns of it on the routed top (run 011).
The top's own 3.3 ns and 3.6 ns for
``cor*`` and ``fb*`` come on top of its port buffer and 40 um of wire (0.6 ns)
and the skew. A reset pin is a register of the control tree with the test-mode
bypass behind it (0.3 ns), and ``ring_rst_n`` reaches the partitions across the
band from the ring node.

A budget is the delay that the top may use outside the partition, counted from
the mean clock arrival at the partition's registers. The partition keeps the rest
of the period less the 0.22 ns setup uncertainty. Budgets hold in every mode
unless the table names one.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Direction
     - Clock
     - Budget (ns)
     - Derivation
   * - ``drv_*``, ``err_*``, ``upd_*``, ``blk_*``, ``bist_*``
     - input
     - ``clk``
     - 2.0
     - 0.81 + 0.41 + 0.2, and 0.58 for repair
   * - ``afb_*``, ``grad_*``
     - output
     - ``clk``
     - 2.0
     - a gate enable or a register per pin, 0.41 of wire, 0.2 of skew and the
       gate's early clock, 1.12 measured, and the rest for repair
   * - ``cor_*``
     - output
     - ``clk``
     - 4.4
     - 3.3 (top) + 0.6 + 0.2, and 0.3 for repair
   * - ``fb_*``
     - input
     - ``clk``
     - 4.6
     - 3.6 (top) + 0.6 + 0.2, and 0.2 for repair
   * - ``rst_n`` (func, mbist)
     - input
     - ``clk``
     - 2.4
     - the tree's register, the test-mode bypass and the band, 2.16 measured,
       and 0.24 for repair; the partition's reset tree keeps 4.61
   * - ``ring_rst_n`` (func, mbist)
     - input
     - ``ring_clk``
     - 3.0
     - the ring node's reset register, 1,500 um of band and the bypass, with
       the partition's share still 16.78 ns
   * - ``rst_n``, ``ring_rst_n`` (shift)
     - input
     - none
     - 4.0
     - the top's 40 ns bound from its reset ports less the partition's 36 ns
       maximum delay
   * - ``ring_out_*``
     - output
     - ``ring_clk``
     - 10.0
     - 9.0 (top) + 0.8 + 0.2
   * - ``ring_in_*``
     - input
     - ``ring_clk``
     - 11.5
     - 9.78 + 1.50 + 0.2 from the previous partition, see below
   * - ``scan_in[0:6]``, ``scan_out[0:6]``
     - both
     - ``clk``
     - 50% of the period
     - buffers only
   * - ``scan_in[7]``, ``scan_out[7]``
     - both
     - ``ring_clk``
     - 50% of the period
     - buffers only
   * - ``clk``, ``ring_clk``
     - input
     - n/a
     - none
     - clock pins; the skew between the levels is part of every budget above
   * - ``mbist_mode``
     - input
     - ``clk``
     - 2.0 in the flow
     - the control tree's last stage, as for ``bist_*``; held constant in every
       sign-off mode, so flat timing judges the crossing
   * - ``test_mode``, ``scan_en``
     - input
     - n/a
     - none
     - held constant in every sign-off mode; nothing inside reads ``test_mode``

Between two partitions the ring's budgets must add up within the 20 ns period
less 0.22 ns of uncertainty: the sender keeps 9.78 ns to its pin, the wire of up to
1,100 um between north pins takes 1.50 ns at 0.41 ns for 300 um, and 0.2 ns of skew
leaves 11.48 ns, which the 11.5 ns input budget just covers. On the final outline the
wire is about 770 um (1.05 ns). The partition keeps 5.01 ns for a path from an
interface pin to its first register, and 2.61 ns from its output register to a
``cor_*`` pin, so those registers stand beside the south pins. Every minimum
delay is 0. The budgets stand in the partition's sign-off configuration and in
its constraints, except the shift-mode reset budget, which only the constraints
carry as the 36 ns maximum delay.

Each level's sign-off holds its own side to these figures, the top through the
partition's timing views, but neither compares the two sides. The budget check
(``make check-budgets``) does. It times both levels flat on the netlists and
parasitics that sign-off read, at the slow corner in each mode, and splits every
timed path through a partition pin:

- An input is split at the partition's first cell behind the pin. Its outside
  delay runs up to that cell, and its inside delay from there to the capturing
  register's setup. An output is split at the partition's cell that drives the
  pin. The net that crosses the boundary counts to the top, because the
  partition's port buffers stand at its pins.
- Both sides count from the mean clock arrival at the registers of that
  instance, midway between early and late, as the constraints do.
- A port group fails in any of the four instances when its outside delay
  exceeds the budget or its inside delay exceeds the partition's share.

The check reads the budgets from the partition's sign-off configuration, where
the first entry that matches a port binds it. Hold across the boundary is left
to flat timing at the fast corner, and so is the shift-mode reset path.

RTL freeze
----------

The RTL is frozen as of the change that asserts each domain's reset at once
(the last change to ``rtl/``). Synthesis of the frozen RTL gives 19,627 cells in
the partition (19,309 without buffers, 311,050 um2 of standard cells) with
``TAPS`` = 16, and 15,451 cells in the top's own logic (14,673 without buffers,
286,547 um2). At 52% by the definition above, the outlines are those of the
table in Floorplan, 750.24 x 1,262.52 um and 3,092.16 x 1,546.02 um. Later RTL
changes need a reason from a report, a review or a failing test.

Release 1.1 changes the RTL for power alone, by the clock gating above, with the
reason of each change from the power breakdown of release 1.0's whole sign-off
runs (run 011). Every port behaves as in 1.0 in every cycle.

Release 1.2 changes the RTL of the base in one unit, the control tree, whose
BIST command stage 2 gets a clock gate for each copy, with the reason from the
top's clock skew in run 011 (run 012). A sequential proof shows it equal to
1.1's at every port from reset (``make equiv-release-lpc_ctrl_tree
RTL_RELEASE=f343d0c``). ECO 1's RTL change stands in ``eco/`` and leaves
``rtl/`` as the base's.

ECO 1: path clip flag
---------------------

Release 1.2 adds the CLIP flag of each path's STATUS register (Redpoll-LPC
interface, Registers, nodes 1 to 4) as a metal-only change of the base with
spares. That base is a layout of its own, signed off in full at both levels
before the ECO starts from its routed database. Its RTL and scripts then stay
as they are, so make rebuilds it. The change is held in ``eco/``:

- ``eco/eco1_rtl.patch`` and ``eco/eco1_bench.patch`` change the RTL, the
  reference models and the testbench. make applies them to a copy of the tree
  in ``build/eco1/source`` and synthesizes the patched RTL, whose netlist is
  the reference for the ECO's equivalence check.
- ``eco/eco1_logic.tcl`` gives the changed registers' logic as spare cells.
  ``flow/eco_spares.tcl`` places each of its cells on a free spare of its kind
  in the base's routed database, finds the nets that it joins by the base's
  register names, joins the new flop's reset and scan chain as above, and
  routes again only the nets whose pins changed. No cell is added, removed or
  moved, and the fill stays.

The logic is small. CLIP sets when ``u_fir.cor_valid`` loads a one and either
sum register (``u_fir.sum_i``, ``u_fir.sum_q``, 23 bits) lies outside the
16-bit range, that is, when its bits 22 to 15 are not all equal. Each range
check takes two four-input NORs, two four-input NANDs and three two-input
gates. A ring request to STATUS (``u_ring_node.req_addr`` 0x03) with
``req_write`` and data bit 2 clears the flag unless a set comes at the same
edge. The read of STATUS ORs the flag into bit 2 of the response word
(``u_regs.ack_rdata``), which reads 0 there in the base, and the error
response (``u_regs.ack_err``) is masked for a write to STATUS. In all this is
29 gates (7 four-input NANDs, 5 four-input NORs, 14 two-input gates and 3
inverters) and one flop, from four or five islands.

Choice of spares. Each cell's place is first found from the base nets that it
reads or drives (the driving register, or the register whose input it
feeds), and from the new nets that it shares with other cells of the change,
by repeated averaging. Cells then take the nearest free spare of their kind,
scarce kinds first, and a second round repeats the choice from the spares
taken, so the change stays one cluster and its wires short.

Timing. The new paths start and end at registers of the same clock, with
several nanoseconds of setup slack to spare. After the ECO's routing, hold is
checked at every corner, in the flow's constraints with ``scan_en`` free, on
every pin that the ECO feeds anew: the new flop's data and scan input, the
scan input of the flop after it, and the two changed response registers. A
pin short of 0.05 ns gets the nearest spare delay cell in front of it, and the
changed nets are routed again. An antenna fault on the ECO's wires is an error
of the ECO stage. The router may change Metal1 to Metal5 and Via1 to Via4.
TopMetal1 and its via, the pins and the outline stay, and
``signoff/lpc_path_eco1.toml`` holds them to the base by its [frozen] table.
The Metal1 rails and Metal5 straps of the supply lie on layers that the ECO
may change, so sign-off's grid and drop checks judge them again.

Equivalence. The new flop keeps its spare's instance name, since a renamed
instance counts as a cell removed and another added. Its output net takes the
RTL register's name (``u_regs.clip``), by which the equivalence check pairs
it. Unused spares drive nothing and stand outside every compared cone.

The top's own netlist does not change. Its layout is the base's, with the
ECO'd partition's GDS merged in, and it is signed off with the ECO'd
partition's views (``signoff/lpc_top_eco1.toml``), whose [frozen] table keeps
every layer of the top's own.

The 161.28 MHz grade
--------------------

The 7 MHz channel runs at 8.064 MHz, its drive at 20.16 MS/s and ``clk`` at
161.28 MHz (6.2004 ns). Everything counted in cycles stays as it is: 8 cycles
a sample, 18 edges of latency, an update within 8,192 cycles and BIST within
20,000. We build one layout at 6.2004 ns and sign it off against the limits of
both grades, so the same masks serve both channels.

============================  ==============  ================
Configuration                 Layout          Grade
============================  ==============  ================
``lpc_path``, ``lpc_top``     base            138.24 MHz
``lpc_path_eco1``,            ECO 1           138.24 MHz
``lpc_top_eco1``
``lpc_path_161``,             base            161.28 MHz
``lpc_top_161``
``lpc_path_161_eco1``,        ECO 1           161.28 MHz
``lpc_top_161_eco1``
============================  ==============  ================

Both levels' constraints take the period from ``CLK_PERIOD`` (6.2004 ns for
synthesis and the flow). Each configuration sets it in its modes and brings
its grade's port budgets and power goal from ``signoff/grade_138`` or
``signoff/grade_161``; the part that both grades share holds none of them.
Each configuration also has its own design file, so that the bench and the
power run at its period. The bench's discard case runs at 6.202 ns in the
161.28 MHz configurations: on the bench's 1 ps grid 6.2004 ns becomes
6.200 ns, at which its 20 ns ring clock meets the sample grid only in 0.8 ns
steps and never in the case's 0.5 ns window.

Budgets at 161.28 MHz
~~~~~~~~~~~~~~~~~~~~~

The neighbouring block is rebuilt for the same grade, so each external
budget keeps its share of the period, rounded to the tighter side. The
partition's budgets of the ``clk`` groups scale by 6.2004 / 7.2338, each side
keeping its share. The ``ring_clk`` groups and the resets keep their
nanoseconds, since their clocks do not change.

=====================================  ==========  ==========
Budget                                 138.24 MHz  161.28 MHz
=====================================  ==========  ==========
Top ``drv_*`` in                       2.6 ns      2.25 ns
Top ``fb*`` in                         3.6 ns      3.1 ns
Top ``cor*`` out                       3.3 ns      2.85 ns
Partition, top interface registers     2.0 ns      1.714 ns
Partition ``fb_*``                     4.6 ns      3.943 ns
Partition ``cor_*``                    4.4 ns      3.771 ns
``ring_in_*``, ``ring_out_*``, resets  unchanged   unchanged
=====================================  ==========  ==========

SRAM clocks
~~~~~~~~~~~

A macro's clock-to-output is 5.13 to 5.26 ns at the slow corner, 5.52 ns with
the 5% derate, so a read register clocked with its macro has no room at
6.2004 ns. The macros are therefore clocked ahead of their read registers,
which stay beside the macro pins. In the partition each macro's clock gate
is tapped higher up the tree, at the nearest node of the same polarity that
is about 0.8 ns early (``SRAM_CLOCK_EARLY``). At the top the balance brings
the macros' clock pins to 1.0 ns ahead of the registers at the slow corner
(``SRAM_CLOCK_ADVANCE``). The early clock also keeps hold cells off the
macros' inputs: their hold time at the fast corner (0.30 ns) and the
0.05 ns hold uncertainty exceed the clock-to-output of the registers that
write them (0.17 ns), the derates take about 0.1 ns more on the branches
that the two do not share, and the macros' short branches scale less
between corners than the registers' chains of small buffers, so the advance
at the fast corner is well under half that at the slow corner.

Clock tree and RTL
~~~~~~~~~~~~~~~~~~

The top keeps release 1.2.1's tree and balance. A trunk built from the
``clk`` pin, along the north band and down the channel between partitions 1
and 2 to the south strip, stands as the flow variant ``trunk``; its state is
in run 015. No RTL path was cut: at the tree stage the worst logic-bound
paths kept +0.33 ns in the partition and +0.27 ns at the top, so the FIR's
output stage, which ECO 1 taps, stays as released.

Closing the grade
~~~~~~~~~~~~~~~~~

Release 1.3 left the ``fb_*`` budget, the hold cells on partition pins and
flat hold on three ``ring_in_*`` paths open. All three came from two causes,
and release 1.3.1 mends those.

- Port reference. A top port counts from one register clock pin for each
  clock, the one nearest the mean arrival with the partitions as views, as
  the top's sign-off picks it. Timed flat, the partitions' registers move
  the mean (``ring_clk`` 0.847 against 0.937 ns at the fast corner), so flat
  timing and the budget check now read the pin of each clock by name from
  the top's sign-off run of the same grade, configuration, mode and corner,
  and name it to the constraints (``port_reference_pin``). The ring's port
  registers stay where they are.
- Hold cells. Hold repair pads a pin once and keeps the padding when the
  routed balance later moves the clocks. After the routed hold repair every
  hold cell in the buffer chain of a partition pin is taken out where the pin
  keeps 0.07 ns of hold without it, or otherwise made the first cell of
  ``HOLD_CELLS`` that keeps it: ``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``,
  ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``, smallest delay first.
  Port buffers on the chain are only made smaller. The balance's 0.06 ns
  offset of the partitions' clock pins stays.
- Ceilings. Each ``clk`` port group has a ceiling on the delay that the top
  adds between port and partition pin at the slow corner: its partition
  budget at 161.28 MHz less the external budget and 0.1 ns, 0.743 ns for
  ``fb_*`` and 0.821 ns for ``cor_*``. The flow reports each group against
  it.
- Budget margin. The budget check holds the top's side of every ``clk``
  group 0.1 ns inside the partition's budget at both grades. A group whose
  sized hold cells do not give that would have its line moved toward the
  partition in the grade's design files, the partition keeping 0.3 ns.
- Clock trunk. The fourth trunk build places and fixes the trunk's buffers,
  taps and partition drivers in the floorplan, with sites kept beside each,
  routes the branches and the channel drop on Metal4 and Metal5 at double
  width and spacing, and matches the taps and the partition drivers together
  on the global routes and the extracted wires. It met the bar for insertion,
  setup and hold at 161.28 MHz but put 67 hold cells on SRAM inputs against
  50, and was signed off only in part, so release 1.2.1's tree stays (run
  016).
- Port buffers. Every signal port meets one buffer, as sign-off's
  electrical check asks. Setup repair may take a buffer out from between a
  port and its port buffer and move loads onto the port's net, so after the
  repairs of the tree, global routing, detailed routing and the ECO round the
  flow puts one buffer back before the loads wherever a port meets logic.
- Repair price. The top's repairs price cell area low (1% of the period
  against 20% of cell area, a setting of the router's own), since the top's
  core is half empty and at the default price the repair after routing
  stopped short of the 161.28 MHz clock on the mixer's products. The
  partition keeps the default.
- Trees of buffers. The top's clock trees take buffers alone, since both
  balances read the rise arrival at every node of a tree.
- Buffer spacing. The top's tree builder gets no distance between buffers.
  It takes any such limit as at least 40 rows (151.2 um) and keeps every hop
  under it, so the way from the north-centre ``clk`` pin to the partitions
  and the south strip needs some twenty stages, in a deep tree whose
  branches run back and forth along the band, and the balance lifts every
  register to the latest. Spacing its buffers by their drive, it builds the
  upper levels of ``sg13g2_buf_16`` (run 021). The partition keeps its own
  setting.

The clock trunk as the released tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3.1's fourth trunk build was measured by partial sign-off runs and
its scripts were never on the main line, so the main line held release 1.3's
trunk. The trunk is now rebuilt on the main line as the flow variant
``trunk``, and it becomes the top's tree only if it meets the bar below.

- One tree. The trunk's buffers, its taps and one driver for each partition
  clock pin are placed and fixed before global placement, each with 12 sites
  kept beside it. The branches and the channel drop run on Metal4 and Metal5
  at double width and spacing, and the taps and the partition drivers are
  matched together on the global routes and on the extracted wires.
- Taps by placed cluster. A macro with its read registers and the registers
  that write it takes its nearest tap, a partition's north interface
  registers and the registers that launch into its north pins take the tap
  above it, the south strip takes the south tap, and a unit's remaining
  registers take the tap nearest their placed centre, a unit's sinks more
  than 150 um apart forming clusters of their own.
- Launch registers. The registers that launch into a partition's north pins
  sit on the tap above it, and the balance should bring them to no earlier
  than the top's reference at the fast corner. The drive tree's last stage
  stays on the south tap, and the balance's 0.06 ns offset of the partition
  pins stays.
- SRAM inputs. A macro's write, address and enable registers are kept at its
  input pins, under the macro's tap, so that the macro, clocked 0.5 ns ahead
  of its read registers, is never later than the registers that write it.
- Output hold. The flow keeps its own output hold requirement, the reference
  pin's late arrival less the common path, and the ``cor_*`` cells that it
  asks for.
- Hand-off. A new tree lowers the insertion of the top's views and moves the
  reference pins, so the integration notes ask for the chip's ``clk`` to be
  balanced again on new views. No budget changes.
- Bar. The trunk is adopted when all eight configurations are signed off
  whole on it, its insertion is at most 3.5 ns, setup at 161.28 MHz at least
  +0.092 ns and hold at least +0.05 ns, flat timing and the budgets pass at
  both grades, SRAM-pin setup keeps 0.35 ns, the top's SRAM inputs carry at
  most 50 hold cells and the partition pins at most 518, and power and IR
  drop hold. Otherwise release 1.3.1's tree stays, and the reproducible GDS
  and the shorter CI come as release 1.3.2.

The rebuilt trunk reached 2.861 ns with hold +0.050 ns, 386 hold cells on
partition pins and 31 on SRAM inputs, but setup at 161.28 MHz of +0.004 ns
(-0.054 ns in a second build of the same commit), so release 1.3.2 keeps
release 1.3.1's tree (run 017). Its worst paths cross between ``tap_0`` and
``tap_1``, which share only the root and the first branch, in both
directions. Keeping the write registers in regions at the macros' pins put
103 to 139 hold cells on SRAM inputs in two trials, since the macro's
0.305 ns hold time then needs a later macro clock, and was not kept.
