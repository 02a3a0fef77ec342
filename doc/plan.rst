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

============================  =========  ===========================
Signal                        Format     Width
============================  =========  ===========================
drive x, output y             Q1.15      16 + 16
feedback                      Q1.11      12 + 12
taps w, weights W, coupling C Q2.14      16 + 16
aligned feedback, error       Q1.15      16 + 16
gradient g                    integer    24 + 24 (correlation >>> 16)
tap update d                  Q2.14      16 + 16
============================  =========  ===========================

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

============  ============  =========  =========  =========
Clock         Port          func       shift      mbist
============  ============  =========  =========  =========
Sample clock  ``clk``       7.2338 ns  40 ns      7.2338 ns
Ring clock    ``ring_clk``  20 ns      40 ns      20 ns
============  ============  =========  =========  =========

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

BIST starts on the rising edge of ``mbist_mode``. While it runs the functional
logic is idle, and after ``mbist_mode`` falls it stays idle until ``rst_n`` is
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

Floorplan
---------

Both outlines follow from the measured standard-cell area. Utilization is the
standard-cell area, with flops counted as scan flops, over the placeable area,
which is the core less macros, partitions and their halos. It starts at 52% in
the partition and as near 52% as the 2:1 top allows.

Partition. The coefficient banks are rotated into vertical strips against the
west and east edges with their pins facing the centre, and the FIR lies between
them in the south part, so every bank pin faces the MAC that uses it. The drive
history (pins north) and the capture (against the north edge's eastern part, pins
south) are in the north part, with alignment, correlator, ring node and collars in
the band between. South pins follow the top's pin order (drive, corrected output,
feedback). North pins lie within the western 320 um, which leaves the eastern
stretch free for the top's macros.

Top. A south strip of about 40 um holds the port buffers, the drive-input
register and the drive tree. The four partitions sit above it in one row, all R0,
with 40 um plain channels. A 40 um west margin carries the drive up to the
reference history. A north band holds the two top macros against the north edge
with pins facing south, the reference history over the pin-free eastern stretch
of partition 0 and the error capture over that of partition 2, and the mixer,
error, sequencer and cross-path update between and around them. The plan put the
reference history over partition 1, but there it blocked every signal between
the western partitions and the centre logic, and global routing overflowed on
7,330 tracks; over partition 0 the overflow fell to 48 (runs 003 and 004).

The partition's outline comes out at 741.6 x 1,277.6 um at 52.0%. Its width is
set by the capture, which must lie east of the 320 um pin stretch, so the row of
four partitions with its channels and margins fixes the top's width at 3,137.8 um,
and the 2:1 shape its height at 1,568.7 um. The north band is then 234 um tall
rather than about 180, and the top starts at 43.3% rather than 52% (run 001). One set of interface registers sits above each
partition's pins, and the ring node, BIST controller and test pins run along the
north edge.

Power
-----

Partitions build their grid on Metal5 and TopMetal1 with supply pins on
TopMetal1. The banks' Metal4 supply pins are crossed by Metal5 straps. The top adds
TopMetal2 and joins the partitions by a macro grid. The static IR-drop limit of 3%
is shared out as 1.5% inside a partition and 1.5% at the top, because the two
drops add.

Port budgets
------------

Every partition data port is registered inside the partition. The top launches
and captures them from registers beside the partition's pins (the drive tree's
last stage in the south strip, the interface registers above the north pins),
except ``cor_*`` and ``fb_*``, which run straight to the top's south pins. The
budgets follow from slow-corner figures with the 5% late derate: a flop's clock
to output of 0.38 ns, a scan flop's setup of 0.35 ns, 0.41 ns for 300 um of
buffered wire, 0.45 ns for the top's port buffer and wire to a partition pin, and
0.2 ns of clock skew between the top's registers and the partition's.

==================================  =======  ===========  =========================
Partition ports                     Delay    Budget (ns)  Derivation
==================================  =======  ===========  =========================
``drv_*``, ``err_*``, ``upd_*``,    input    1.0          0.38 + 0.41 + 0.2
``blk_*``, ``bist_*``
``afb_*``, ``grad_*``               output   1.0          0.41 + 0.35 + 0.2
``cor_*``                           output   4.0          3.3 (top) + 0.45 + 0.2
``fb_*``                            input    4.3          3.6 (top) + 0.45 + 0.2
``rst_n``, ``ring_rst_n``           input    1.3          as above, with the bypass
``ring_out_*``                      output   10.0         9.0 (top) + 0.8 + 0.2
``ring_in_*``                       input    11.5         see below
``scan_in``, ``scan_out``           both     50% of the   buffers only
                                             period
==================================  =======  ===========  =========================

Between two partitions the ring's budgets must add up within the 20 ns period
less 0.22 ns of uncertainty: the sender keeps 9.78 ns to its pin, the wire of up to
1,100 um between north pins takes 1.2 ns, and 0.2 ns of skew leaves 11.18 ns, which
the 11.5 ns input budget covers. The partition keeps 6.01 ns for a path from an
interface pin to its first register, and 3.01 ns from its output register to a
``cor_*`` pin, so those registers stand beside the south pins. Every minimum
delay is 0. The budgets stand in the partition's sign-off configuration and in
its constraints.

RTL freeze
----------

The RTL is frozen as of the change that asserts each domain's reset at once
(the last change to ``rtl/``). Synthesis of the frozen RTL gives 19,627 cells in
the partition (19,309 without buffers, 311,050 um2 of standard cells) with
``TAPS`` = 16, and 15,451 cells in the top's own logic (14,673 without buffers,
286,547 um2). The outlines were derived from the synthesis just before the freeze
(19,604 and 15,406 cells), which the freeze changes by under 0.5%. At 52% by the definition above, the outlines are:

==========  ==========  ==========  ==============
Level       Width (um)  Height (um) Area (um2)
==========  ==========  ==========  ==============
lpc_path    741.60      1,277.64    947,498
lpc_top     3,137.76    1,568.70    4,922,205
==========  ==========  ==========  ==============

The top's outline follows from the row of partitions and the 2:1 shape, so it
starts at 43.3%. Later RTL changes need a reason from a report, a review or a
failing test.
