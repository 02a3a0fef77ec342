Redpoll-LPC interface
=====================

Redpoll-LPC corrects one drive stream for four amplifiers. This document gives
what is seen at the ports and registers of both levels, ``lpc_top`` and the path
partition ``lpc_path``, in enough detail to verify the design from it. The
arithmetic and the data flow are in the plan; every number that a testbench needs
is given here once.

Conventions
-----------

- A cycle is one period of ``clk``. Edge *k* is the rising edge that ends cycle *k*.
- A port "is high in cycle *k*" when its value is stable before edge *k*, so the
  design samples it at edge *k*.
- Complex words carry I in the upper half and Q in the lower half. All samples,
  taps and weights are two's complement.
- ``sat16(v)`` clamps *v* to [-32768, 32767], ``sat24(v)`` to [-2^23, 2^23-1].
  ``>>>`` is an arithmetic shift right, which rounds toward minus infinity.

Top-level ports
---------------

South edge, west to east, in the pin order of the neighboring modulator and
converter-interface block:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``drv_valid``
     - in
     - clk
     - Drive sample present
   * - ``drv_data[31:0]``
     - in
     - clk
     - Drive sample x, Q1.15, I in 31:16
   * - ``cor0_valid``, ``cor0_data[31:0]``
     - out
     - clk
     - Path 0 corrected output y, Q1.15
   * - ``fb0_valid``, ``fb0_data[23:0]``
     - in
     - clk
     - Path 0 amplifier feedback, Q1.11, I in 23:12
   * - ``cor1_*``, ``fb1_*`` to ``cor3_*``, ``fb3_*``
     - 
     - clk
     - Paths 1 to 3, in that order

North edge: ``ring_in_frame``, ``ring_in_data[7:0]`` at the west end;
``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``test_mode``, ``scan_en``,
``mbist_mode``, ``scan_in[39:0]``, ``scan_out[39:0]`` between;
``ring_out_frame``, ``ring_out_data[7:0]`` at the east end. The ring ports are
timed on ``ring_clk``. ``test_mode``, ``scan_en`` and ``mbist_mode`` are static
during functional operation.

Port timing budgets (outside the block):

============================  ==========  ========
Ports                         Direction   Budget
============================  ==========  ========
``drv_*``                     in          2.6 ns
``fb*``                       in          3.6 ns
``cor*``                      out         3.3 ns
``ring_in_*``                 in          9 ns
``ring_out_*``                out         9 ns
============================  ==========  ========

Drive input
-----------

A drive sample is accepted when ``drv_valid`` is high, the ``clk`` domain is out
of reset, ``mbist_mode`` is low and no BIST has run since the last reset, and at
least 8 cycles have passed since the previous accepted sample. A sample that
comes less than 8 cycles after the previous accepted one is dropped: it is not
corrected, and the sticky ``DROP`` bit in the top status register is set. Samples
normally arrive exactly every 8 cycles. A longer interval is a gap.

Each accepted sample *n* gives one corrected sample on every ``corP_*``. If the
sample is at the pins in cycle *t* (sampled at edge *t*), ``corP_valid`` is high
for one cycle, in cycle *t* + 19, with ``corP_data`` held until the next output.
That is a latency of 18 edges from the drive-input register (loaded at edge *t*)
to the output register (loaded at edge *t* + 18), the same in all paths and
independent of every setting.

Corrected output
----------------

The FIR of path *p* uses the taps w[0..15] of its active coefficient set:

    acc = sum over k = 0..15 of w[k] * x[n-k]      (complex, full precision)
    y[n] = sat16((acc + 2^13) >>> 14)               (I and Q separately)

x[m] is 0 for samples before the first accepted sample since the last reset.
The taps are Q2.14. The set is chosen once for each output sample, so every
output uses 16 taps of one set (see Commit).

Feedback alignment
------------------

Each path keeps a line f[0..4] of its last five feedback samples, shifted on every
``fbP_valid`` (f[0] newest, zero after reset). For drive sample *n*, which is at the
drive pins in cycle *t*, the line is taken as it stands after every feedback sample
that is at the ``fbP`` pins in cycle *t* + 3 or earlier. With the path's settings FD
(0 to 3) and MU (0 to 255), the aligned feedback is, for I and Q separately:

    afb[n] = ((256 - MU) * f[FD] + MU * f[FD+1]) >>> 4    (Q1.15)

The drive history of path *p* holds the drive x (the FIR's input). The aligned
drive is a[n] = x[n - D] with D = 0 to 255; D = 0 gives the sample itself.
Samples before the first one since the last reset, or written before a BIST, are
undefined, which is why blocks near them are not committed (see Adaptation).

Error
-----

The top weights and sums the four aligned feedbacks with the complex weights
W[p] (Q2.14):

    s = sum over p of W[p] * afb_p[n]               (complex, full precision)
    est[n] = sat16((s + 2^13) >>> 14)
    e[n] = sat16(x[n - DREF] - est[n])              (I and Q separately)

Adaptation
----------

A block is 128 consecutive slots n0 .. n0+127. Each path captures a[n] and the top
captures e[n] for the same slots. Each capture memory holds two blocks. Block
hand-off follows "A Scalable and Flexible Data Synchronization Scheme for
Embedded HW-SW Shared-Memory Systems", section 4.1, option 3: the writer advances
only its block counter and the correlator only its own, each with a wrap bit.
Equal counters with equal wrap bits mean empty, with different wrap bits full.

While ``CTRL.ADAPT`` is 1, a capture starts whenever the captures have a free
block and none is being written. The capture takes the next 128 accepted samples.
A capture that starts as soon as the previous one ends leaves 3 accepted samples
between the two blocks at the 8-cycle spacing; at other spacings the number is
not specified.
When it ends, and the correlator is free, the correlation of that block starts.
For each tap k = 0..15 and each path q:

    g_q[k] = sat24(G >>> 16),  G = sum over i = 15..127 of e[n0+i] * conj(a_q[n0+i-k])

The top then forms, for each path p and tap k, with the coupling matrix C
(Q2.14) and the step S (0 to 31):

    d_p[k] = sat16((sum over q of C[p][q] * g_q[k]) >>> (14 + S))
    w_new_p[k] = sat16(w_active_p[k] + d_p[k])

w_new is written into the path's update set. After tap 15 the top commits, and
every path swaps its active and update set numbers. A C or S loaded during an
update is used from some d_p[k] on, in the order of k and, within one k, of p;
each d_p[k] uses one value of each.

A block is committed only if it is clean. A block is not clean if any of its
slots is one of the first 272 accepted samples after a reset of the ``clk``
domain, after a BIST, or after a gap or a dropped sample, or if a gap or a drop
falls inside it. A block that is not clean is correlated, but no tap is written
and no commit follows; ``STATUS.DISCARDS`` counts it. The correlation runs
whether drive is present or not, and a block's commit follows within 8,192 cycles
of its last slot.

Clearing ``CTRL.ADAPT`` starts no further capture. Blocks already captured are
correlated and committed, and ``STATUS.IDLE`` then reads 1. A capture that has
started waits for its 128 samples, so with the drive stopped ``IDLE`` stays 0
until the drive resumes or ``rst_n`` is pulsed. A gap or drop after a block's last
slot does not fall inside it.

``UPDATE_CYCLES`` counts from the error-capture write of a committed block's last
slot to its commit at the partitions' pins.

Commit
------

A commit swaps the path's ``SETS.ACTIVE`` and ``SETS.UPDATE``. The swap takes
effect at the first output sample whose coefficient reads have not started when
the commit reaches the path. If no output sample is in progress the swap is
immediate. Each output sample therefore equals the model's output for either the
old or the new active set, and once one output uses the new set all later ones
do. Two commits never meet: the next block's first tap write comes after the
previous commit's swap.

Register ring
-------------

The ring is 8 bits wide on ``ring_clk``. It passes through node 0 (the top) and
then nodes 1 to 4 (``u_path0`` to ``u_path3``) to ``ring_out_*``. A packet is six
bytes on six consecutive cycles with ``frame`` high, and packets are separated by
at least one cycle with ``frame`` low:

=====  ==========================================================
Byte   Contents
=====  ==========================================================
0      header: [7] write, [6] ack, [5] error, [4] 0, [3:0] hop
1      register address
2-5    data, bits 31:24 first
=====  ==========================================================

A node that receives a packet with ack 0 and hop 0 performs the access and sends
the response: the same packet with ack 1, error as the access ended, and for a
read the read data (zero on error). A node that receives a packet with ack 0 and
hop not 0 forwards it with hop decremented. A packet with ack 1 is forwarded
unchanged. A packet with hop 5 or more reaches ``ring_out`` with ack 0.

A node forwards a packet only after receiving all of it, and sends an addressed
packet's response when its access ends. The host sends one packet and waits for
its response at ``ring_out`` before sending the next. A packet that reaches a node
while it still holds one is discarded.

An access ends with error 1 when the ``clk`` domain is in reset, or has been,
between the addressed node's receipt of the request and its response, the
address is not in the map, a read-only register is written, a coefficient or
memory access is made while ``mbist_mode`` is 1, or ``SETS`` is written while an
update is in progress (``STATUS.UPDATING``).

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain.
Each must be held low for at least 8 cycles of its own clock, with that clock
running. Assertion reaches every register of the domain at once; release is
synchronized in the top and reaches all four paths on the same edge. If the port
is high at edge *k*, the domain is out of reset from cycle *k* + 5; the reset ends
there, and a ring packet whose first byte is at ``ring_in`` in that cycle is
served.

``rst_n`` alone:

- corrected outputs stop, ``corP_valid`` is low, and drive samples are ignored;
- captures, correlation and pending commits are abandoned, and the set numbers,
  shadow and working settings and the FIR's sample line return to their reset values;
- coefficient, history and capture memories keep their contents: the registers
  at the memory pins have no reset, so they change only on clock edges, and the
  memory enables fall at the first edge of the reset, so no memory is written by
  it;
- BIST results are kept;
- the ring keeps forwarding, and accesses to every node end with error until the
  ring side has seen the release, at most 6 ``ring_clk`` cycles after it.

``ring_rst_n`` alone:

- every node drops the packet it holds, and ``ring_out_frame`` is low;
- an access that has reached the ``clk`` side completes there with the address and
  data that the request carried, and its response is lost; the ``clk`` logic
  otherwise runs on.

An access in the first cycle after either reset ends is served normally.

BIST
----

BIST starts when ``mbist_mode`` rises while ``rst_n`` is high. The functional
logic is held idle, ``corP_valid`` stays low, and every memory is tested in
parallel by March C- with four data backgrounds (0x00..., 0x55..., 0x33...,
0x0F...) over 256 addresses; the 64-word memories ignore addresses above 63. It
ends within 20,000 cycles. If ``mbist_mode`` is first sampled high at ``clk`` edge
*k*, the top and all four paths leave functional mode at edge *k* + 3. The last
output comes out with a ``corP_valid`` loaded at edge *k* + 3 at the latest, and
from edge *k* + 4 every ``corP_valid`` stays low, on all four paths alike.
``corP_data`` keeps the last output's value. Results are cleared when BIST
starts, and kept until the next BIST start, through ``rst_n`` too. After
``mbist_mode`` falls the functional logic stays idle until ``rst_n`` is pulsed.
BIST overwrites every memory, so coefficients are loaded again after it.

Lowering ``mbist_mode`` before BIST_DONE stops BIST; its results and
BIST_CYCLES are then undefined until the next complete BIST. Every memory is
left as the March left it at the stop: the addresses that the running element
has passed hold the word it writes, and the others the word before it. BIST_DONE, the fail
bits and BIST_CYCLES have no reset, so that they survive ``rst_n``, and are
undefined from power-up until the first BIST. From the BIST start until
``rst_n``, BUSY, IDLE, COMMITS, DISCARDS, SETS and UPDATING are undefined.

Registers, node 0 (top)
-----------------------

Shadow registers are read back as written. Their working copies take the shadow
value at the next capture start, or at once when ``CTRL.APPLY`` is written with 1,
in the same cycle in every level. Every est[n] uses the four weights of one
moment: the top takes W and DREF for a sample at the edge that ends the cycle
in which its aligned feedback reaches the top. The first sample with the top's new W and DREF is therefore the
first sample with the paths' new D, FD and MU, or the one before it, and after a
capture start the whole block uses the new settings at both levels. All
registers reset to 0 unless stated. Bits outside the fields read 0 and are
ignored when written.

=======  =============  ======  ==========================================================
Addr     Name           Access  Fields
=======  =============  ======  ==========================================================
0x00     ID             RO      0x4C50_4301
0x01     CTRL           RW      [0] ADAPT; [1] APPLY (write 1 to apply shadows, reads 0)
0x02     STATUS         RO/W1C  [0] DROP (sticky, write 1 to clear); [1] BUSY (capture,
                                correlation or commit pending); [2] IDLE (ADAPT is 0 and
                                not BUSY); [3] BIST_DONE; [4] BIST_FAIL_REF;
                                [5] BIST_FAIL_ERR; [15:8] COMMITS; [23:16] DISCARDS
0x03     DREF           RW sh   [7:0]
0x04     STEP           RW sh   [4:0] S
0x05     BIST_CYCLES    RO      cycles from BIST start to its end
0x06     UPDATE_CYCLES  RO      cycles from the last committed block's last slot to its
                                commit
0x08-0B  WEIGHT0..3     RW sh   W[p], I [31:16], Q [15:0]
0x10-1F  COUPLE         RW sh   C[p][q] at 0x10 + 4p + q, I [31:16], Q [15:0]
=======  =============  ======  ==========================================================

COMMITS and DISCARDS count modulo 256 and reset with ``rst_n``.

Registers, nodes 1 to 4 (paths)
-------------------------------

Bits outside the fields read 0 and are ignored when written.

=======  ============  ======  ==========================================================
Addr     Name          Access  Fields
=======  ============  ======  ==========================================================
0x00     ID            RO      0x4C50_5001
0x01     ALIGN         RW sh   [7:0] D; [9:8] FD; [23:16] MU
0x02     SETS          RW      [3:0] ACTIVE (reset 0); [11:8] UPDATE (reset 1); a write
                               while UPDATING ends with error and changes nothing.
                               ACTIVE may equal UPDATE; an update then rewrites the
                               active set word by word, and each output uses each
                               word old or new
0x03     STATUS        RO/W1C  [0] UPDATING (an update is in progress: from the second
                               cycle after its first delta reaches the path, ahead of
                               its first read of the active set, to the commit's swap);
                               [1] BIST_DONE; [2] CLIP
                               (sticky, write 1 to clear; from release 1.2);
                               [7] bank A, [6] bank B, [5] history, [4] capture failed
0x04     COEF_ADDR     RW      [2:0] PAIR j (taps 2j and 2j+1); [11:8] SET
0x05     COEF_EVEN     RW      tap 2j, I [31:16], Q [15:0]
0x06     COEF_ODD      RW      tap 2j+1; a write stores COEF_EVEN and this value as one
                               memory word
=======  ============  ======  ==========================================================

CLIP tells which path clips. It is set at the edge that loads the output
register with a corrected sample that goes out on ``cor_valid`` and whose I or Q
was saturated, that is, whose rounded sum lay above 32,767 or below -32,768 and
went out as 0x7FFF or 0x8000. A sum of exactly 32,767 or -32,768 is not
saturated. CLIP stays set until a ring write to STATUS with bit 2 set clears
it, and the other bits of such a write are ignored. A write with bit 2 clear
changes nothing, and from release 1.2 no write to STATUS ends with error.
``rst_n`` clears CLIP, and BIST leaves it as it was, since no corrected sample
goes out while BIST runs. In releases 1.0 and 1.1 STATUS is read-only, bit 2
reads 0 and every write to it ends with error.

COEF_ADDR and the COEF_EVEN staging value are not reset. A read of COEF_EVEN or
COEF_ODD returns the tap from memory. A write of COEF_EVEN only loads the staging
value. Coefficient memories keep their contents through ``rst_n``. While
``mbist_mode`` is 1, every access to 0x04 to 0x06 ends with error.

Where requests meet
-------------------

- Coefficient bank, one cycle: FIR reads use even cycles. Update writes, and ring
  reads and writes, use odd cycles, and the update write goes first; a ring access
  waits for the next free odd cycle. BIST uses the bank only in ``mbist`` mode.
- Drive history at D = 0: the write of sample n comes before its read, so a[n] = x[n].
- Commit against a slot's first read: see Commit.
- Ring write to ``SETS`` during an update (while UPDATING): refused with error,
  nothing changes.
- Saturated output against a ring write that clears CLIP, at the same edge:
  CLIP stays set (from release 1.2).
- Drop against a ring write that clears DROP, at the same edge: DROP stays set.
- Ring write to a word of the update set against an update's write of that word:
  the later write stays.
- Ring write of the active set's taps: each output uses, for each memory word,
  either the old or the new word; the host should write only the update set.
- Capture writer against correlator: the writer never enters a block that the
  correlator has not released (full), and the correlator never starts on a block
  that is still being written (empty).
- Reset during a ring handshake: see Resets.

Path partition ports
--------------------

``lpc_path`` is placed four times. Every data port is registered inside the
partition; clocks, resets and test ports are not. A partition's ``rst_n`` and
``ring_rst_n`` pins carry the released resets from the top's control tree, so all
four leave and enter reset on the same edge. Timing below is at the partition's
pins. Each level keeps a cycle parity bit that is 0 in the first cycle after
``rst_n`` is released and toggles every cycle; the top and the four paths agree on
it. Even cycles have parity 0.

South edge, in the order of the top's pins below it:

======================  ====  ==============================================
Port                    Dir   Description
======================  ====  ==============================================
``drv_valid``           in    drive sample n, from the drive tree
``drv_data[31:0]``      in    x[n]
``cor_valid``           out   corrected sample, one cycle
``cor_data[31:0]``      out   y[n]
``fb_valid``            in    feedback sample, straight from the top's pins
``fb_data[23:0]``       in    feedback, Q1.11
======================  ====  ==============================================

A drive sample is at the partition's ``drv_*`` pins 3 cycles after it is at the
top's pins, and ``cor_valid`` is high 16 cycles after that (18 edges in all from
the drive-input register). ``cor_*`` go to the top's pins with no register between.

North edge, within the western 240.96 um (227 pins at 0.96 um with 12 um at each end):

============================  ====  ================================================
Port                          Dir   Description
============================  ====  ================================================
``clk``, ``rst_n``            in    sample clock and its released reset
``ring_clk``, ``ring_rst_n``  in    ring clock and its released reset
``ring_in_frame``,            in    ring from the previous node
``ring_in_data[7:0]``
``ring_out_frame``,           out   ring to the next node
``ring_out_data[7:0]``
``afb_valid``                 out   aligned feedback afb[n], exactly 6 cycles after
                                    drive sample n is at ``drv_*``
``afb_mark``                  out   with ``afb_valid``: first sample of a capture block
``afb_data[31:0]``            out   afb[n], Q1.15
``err_valid``                 in    one error sample of the block being correlated;
                                    high at most every second cycle
``err_last``                  in    with ``err_valid``: i = 127, last sample for this tap
``err_tap[3:0]``              in    tap k
``err_index[6:0]``            in    sample index i in the block, 15 to 127
``err_data[31:0]``            in    e[n0+i]
``grad_valid``                out   g[k] ready, at most 16 cycles after the
                                    ``err_last`` word; same cycle in every path
``grad_data[47:0]``           out   g[k], I [47:24], Q [23:0]
``upd_valid``                 in    one tap update
``upd_tap[3:0]``              in    tap k
``upd_data[31:0]``            in    d[k], Q2.14
``blk_start``                 in    one-cycle capture start; also applies shadows
``blk_apply``                 in    one-cycle apply of shadow settings
``blk_commit``                in    one-cycle commit
``bist_run``                  in    collars own the memories (level)
``bist_clear``                in    one cycle: clear fail bits
``bist_done``                 in    BIST has ended (level)
``bist_men``, ``bist_wen``,   in    one BIST operation
``bist_ren``
``bist_addr[7:0]``            in    its address
``bist_bg[1:0]``,             in    data background and inversion
``bist_inv``
``bist_cmp``                  in    compare the read data of this operation
``test_mode``, ``scan_en``    in    test controls
``mbist_mode``                in    BIST mode from the control tree's last stage
``scan_in[7:0]``              in    chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``
``scan_out[7:0]``             out
============================  ====  ================================================

Capture. With ``blk_start`` at its pin in cycle *b*, the path captures a[n] for the
128 drive samples that are at its ``drv`` pins from cycle *b* + 2 on, and sets
``afb_mark`` on the first. A ``blk_apply`` or ``blk_start`` at the pin in cycle *b*
applies D, FD and MU to every sample at the ``drv`` pins from cycle *b* on; the
top's own working settings load at edge *b* + 1 too. When the block is complete the writer advances its
counter. The top starts a capture only when the captures have a free block.

Correlation. For each tap k from 0 to 15 the top sends i = 15 to 127 in order, with
e[n0+i], one word every second cycle, in even cycles at the partition's pins.
``grad_valid`` follows the ``err_last`` word by 11 cycles. The path reads a[n0+i-k] from its capture, accumulates, and on ``err_last``
presents g[k] on ``grad_*``. After the ``err_last`` of tap 15 the correlator
advances its counter and the block is free.

Commit at the partition. With ``blk_commit`` at the pin in cycle *k*, a drive
sample at the ``drv`` pins in cycle *s* uses the new set if *s* >= *k* + 3 and the
old set if *s* <= *k* + 1; at *s* = *k* + 2 it depends on the parity. The first word
of the active set is read again in every free even cycle, so a slot always starts
from a word read at most two cycles earlier. No drive sample may reach the
partition in the first cycle after its ``rst_n`` is released; the control tree
releases the top and the partitions on one edge, so the first one comes four
cycles later at the earliest.

Update. The top sends d[k] for k = 0 to 15 in order, at least 4 cycles apart.
The path reads the active set's word for taps 2j and 2j+1, adds both deltas and
writes the word into the update set. ``blk_commit`` comes at least 16 cycles after
the last ``upd_valid``.

BIST. The top raises ``bist_run`` at least 4 cycles before the first operation and
drops it at least 4 cycles after the last. The data word of an operation is the
background pattern (0x00..., 0x55..., 0x33..., 0x0F... for ``bist_bg`` 0 to 3),
inverted when ``bist_inv`` is 1. With ``bist_cmp`` a read's data is compared with
that word, and a mismatch sets the memory's fail bit. The 64-word banks take no
operation at addresses 64 and above.
