Design review
=============

The plan was reviewed against the requirements before design work, in passes that
each looked for one kind of failure: ordinary operation, limits, errors and mode
changes, and the budgets. A second review of the plan added cases S1 to S6. Each
row gives the failing case, its severity, the fix, and the bench run or layout run
that covers it. The bench runs are those of the top-level testbench (``+test=``),
all ten of which pass on the RTL; the layout checks are named by their make
targets and runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The mixer summed raw feedbacks. With path 1's feedback 3 samples later
       than the others, the estimate mixes x[n-40] and x[n-43], and the error
       stays near -9 dB with perfect correction.
     - blocker
     - Each path delays its feedback by FD and interpolates with MU before the
       mixer, and the drive history supplies the delay D.
     - ``align``: FD and MU different in every path, taps after each commit
       checked bit-exactly (passes)
   * - R2
     - The reset tree was built of scan flops ahead of the test_mode bypass, so
       a shift pattern of 0011 reset all four partitions in mid-shift.
     - blocker
     - The bypass sits after the last tree stage, at each partition's reset pin.
     - ``check-scan-lpc_top``: a 0011 flush through all 40 chains of the
       routed top emerges after each chain's length (passes); the same check
       fails when a partition's reset is taken from a tree flop
   * - R3
     - Word 0 of a slot is read in the previous slot. A commit at the slot
       boundary gave one sample taps from both sets.
     - major
     - The set is latched when a slot's first read is issued.
     - ``sets``: every output equals the old-set or the new-set result, and
       switches once (passes)
   * - R4
     - Nothing swapped the update set, so the second block wrote into the live
       set.
     - major
     - The commit swaps the set numbers, and ring writes to them are refused
       during an update.
     - ``sets``: consecutive blocks and commits, and a refused write to
       ``SETS`` (passes)
   * - R5
     - A two-tap interpolator on the history needs 257 samples at D = 255.
     - major
     - One history read a slot, after the write. The interpolator works on the
       feedback, with its second tap in a register.
     - ``align``: D = 0, 17, 130 and 255 (passes)
   * - R6
     - The error reached its capture one or two samples after the aligned drive
       reached its own, so g[k] was the gradient of tap k-L.
     - major
     - A capture-start mark travels with the feedback through the mixer.
     - ``align``: D set to the known loop delay, and ``workload``: taps after
       each of 7 commits checked bit-exactly (passes)
   * - R7
     - Holding all 64 gradients for the cross-path update took 3,072 scan flops.
     - major
     - The update consumes one tap index's gradients as they arrive.
     - the top synthesizes to 15,451 cells, of which the update holds one tap
       index (synthesis report of the frozen RTL)
   * - R8
     - The top macros sat over partition 1's and 2's north pins.
     - major
     - Partition north pins are confined to a western stretch (320 um at
       first, 240.96 um since the outlines were redrawn at 52%), and the top
       macros sit over the eastern stretch.
     - floorplan check on the placed top (passes, run 001)
   * - R9
     - ``A_BIST_EN`` changed while the memories were in use, and adaptation ran on
       March data.
     - major
     - The collar registers ``A_BIST_EN`` with both enables low around it, and the
       functional logic is idle in mbist and until ``rst_n`` after it.
     - ``bist``: BIST entered and left in mid-traffic, idle until ``rst_n``,
       all 18 macros pass; the collar's assertion is live in every run (passes)
   * - R10
     - A ring reset during a write made the clk side write reset data, and a clk
       reset during a read returned stale data with OK status.
     - major
     - Held address, data and read data are never reset, and an access in
       flight ends with an error.
     - ``reset_clk`` and ``reset_ring`` at several offsets across the handshake
       (pass)
   * - R11
     - The correlator ran only in sample slots, so a paused drive held back the
       update past 8,192 cycles.
     - major
     - Correlation runs on even cycles of a free-running parity.
     - ``pause``: drive stopped after a block, and ``slow``: drive every 18
       cycles (pass)
   * - R12
     - SRAM inputs need up to 1.06 ns of hold at the slow corner.
     - major
     - Hold repair puts delay cells on SRAM inputs, and bit masks are tied off.
     - ``check-sram-lpc_path`` and ``check-sram-lpc_top``: hold on SRAM inputs
       0.075 ns or more at the fast corner after routing, setup 0.86 ns or more
       (pass)
   * - S1
     - The correlator used the FIR output as regressor, so from a centre-tap start
       it adapted tap 0, and from an all-zero set nothing.
     - blocker
     - The drive history stores the FIR input, and the gradient is
       e[n] conj(x[n-D-k]).
     - the reference model's convergence study (x: -78.7 dBFS, y: no
       convergence), and every tap check in the bench
   * - S2
     - An asynchronously asserted ``rst_n`` changed SRAM pins inside their hold
       window, which could damage coefficients that must survive the reset.
     - major
     - SRAM pin registers have no reset, so they change only on clock edges, and
       their enables fall at the first edge of the reset.
     - ``reset_clk``: outputs after a reset in mid-traffic still match the
       loaded coefficients (passes)
   * - S3
     - After a gap in the drive the histories returned samples from before the
       gap, and the resulting block was still committed.
     - major
     - Blocks within 272 samples of a gap, drop, reset or BIST, or holding a gap,
       are correlated but not committed.
     - ``discard``: a gap and a drop each discard their block, ``DISCARDS``
       counts it and no commit follows (passes)
   * - S4
     - With a steady drive an update was almost always in progress, so writes to
       the set numbers were nearly always refused.
     - major
     - ``CTRL.ADAPT`` stops new captures, and ``STATUS.IDLE`` shows when the
       pending blocks are done.
     - ``sets``: ADAPT cleared, IDLE, then a ``SETS`` write accepted with drive
       running (passes)
   * - S5
     - The other domain's reset reached the ring node's running flops
       asynchronously and could leave it in an illegal state.
     - major
     - A catch flop and two ordinary synchronizer flops, reset only by the
       receiving domain, bring the foreign reset in.
     - ``reset_clk`` and ``reset_ring`` (pass); the crossings check at both
       levels (passes)
   * - S6
     - With the drive stopped, a waiting commit let the next block's updates
       overwrite the previous block's.
     - major
     - With no slot in progress the commit swaps the sets at once.
     - ``pause``: two blocks with the drive stopped, both updates accumulate
       (passes)

Points left open by the first review and settled here: the regressor is the FIR
input (S1); DREF is a free setting from 0 to 255, which software sets to D plus
the FIR and loop latency in samples; software calibrates D, FD, MU and DREF from
the committed taps, whose peak position shows the residual delay.

Review of the outlines at 52%
-----------------------------

The outlines were redrawn so that both levels start at 52%. The partition's north
pins, which had been held within a western 320 um, were held within the 240.96 um
that they need, and the generator chose a partition of 730.56 x 1,296.54 um and a
top of 3,092.16 x 1,546.02 um with a 192.8 um north band. A fresh review of that
floorplan and the power plan against the requirements worked the pins, the band,
the channels, the port budgets and the grid through with numbers. Its findings
and what followed:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The band no longer holds the top's logic. After the two macros and all
       halos, 449,964 um2 (75.7% of the band) is left for cells, and the
       earlier routed top had 378,184 um2 of cells in its band, so the band
       would be 84% full against a placement density of 0.80. The 52.4% counts
       116,481 um2 of channels and margins that carry soft blockages. The top's
       flow on that outline put twice the logic into the south strip, and global
       routing stopped with 22,144 tracks of overflow, most of it vertical in
       the channels.
     - major
     - The channels and the west margin are made plain (20.16 um, the two
       halos) and the south strip 8 rows. The generator then keeps a partition
       of 750.24 x 1,262.52 um at 52.0% and the same top die at 52.4%, with a
       238.1 um band whose free area the placed cells fill to about 65%. It
       refuses outlines whose row of partitions leaves an east margin.
     - Top global route on the new outline: 6 tracks of overflow, setup
       +0.58 ns, hold +0.10 ns (run 008)
   * - F2
     - Under the top macros the 192.8 um band left a 71.8 um gap with 342
       horizontal tracks, where the earlier route carried 376 wires under the
       reference history and 382 under the error capture.
     - major
     - The 238.1 um band of F1 leaves a gap of 117.2 um (about 560 tracks on
       Metal3 and Metal5).
     - Same run: the tightest area, at partition 0's north-east corner, is at
       117% of what detailed routing can fill, and detailed routing ends
       without a violation (run 008)
   * - F3
     - The 1.0 ns interface budgets leave 0.41 ns, 300 um of wire, between the
       top's registers and the partition pins, but nothing keeps those
       registers beside the pins. In the earlier routed top they lay up to
       944 um away.
     - minor
     - The register behind each data pin is kept in a region beside the pin
       at both levels. The budget check then still found the top over 1.0 ns
       on most groups, because a port register's clock-to-output is 0.81 ns
       into its net rather than the 0.38 ns of the derivation, and a valid
       bit fans out to a whole word's enables. The budgets were derived again
       from the measured figures (2.0 ns in, 4.4 ns for the outputs whose
       valid bit enables a whole word), and the top's flow holds its nets,
       those driven by partition pins included, to a fanout of 8.
     - Port budget check on the final layouts (run 008)
   * - F4
     - Partition 3's ``ring_out_*`` pins reach the top's ring outputs at the
       east end of the north edge over about 700 um on the new outline, while
       the partition's 10.0 ns budget leaves 0.8 ns (585 um) for that wire.
     - minor
     - The real partition path is far inside its budget, so the assembled path
       closes. Flat timing is the check.
     - Flat timing on the final layouts (run 008)
   * - F5
     - The plan gives the 1,100 um ring wire between north pins as 1.2 ns, but
       at 0.41 ns for 300 um it is 1.50 ns, which leaves 0.02 ns of the 11.5 ns
       input budget. The real wire is about 770 um.
     - note
     - The Port budgets section gives 1.50 ns.
     - Flat timing on the final layouts (run 008)
   * - F6
     - Where partition 3 ends one site short of the core, the generator wrote a
       soft blockage one site wide east of it.
     - note
     - Margins narrower than half a channel get no blockage.
     - Floorplan check (run 008)

Cases that held: every pin fits at its pitch, layer and edge; the top's south pins
stand under the partitions' pins in the required order; the top's north pins keep
clear of both top macros; the ring between partitions, the drive tree and the
straight ``cor_*`` and ``fb_*`` wires meet their budgets; the partition's straps
meet a top TopMetal2 strap every 50.4 um whatever its height; and the IR drop,
scaled from the earlier figures, comes to about 0.45% of the 3% limit.

Review of the clock gating
--------------------------

The plan's clock gating (Clock gating in the plan) was reviewed before any RTL
change, against the requirements and the plan, with the 1.0 RTL to work cases
through. The cases were worked by hand, cycle by cycle, and none was simulated.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The top's drive, error and delta words were to be gated by the valid
       that goes out with them. That valid is loaded on the same edge as the
       word, so the gate is still shut at that edge and the word keeps the
       previous sample: every output is built from x[n-1], and tap k gets
       d[k-1].
     - blocker
     - Each word is gated by its 1.0 load condition, which is the data input
       of the outgoing valid (``sample_valid`` for the broadcast, the delta's
       path select for the update words).
     - bench ``workload`` and ``align`` on RTL and netlists
   * - G2
     - Dropping the word-0 read of the coefficient banks outside a slot. A
       slot needs word 0 requested two cycles before it starts, one cycle
       before the drive valid that starts it is seen, and odd-cycle update and
       ring reads overwrite the read register in between. With the drive idle,
       an update read followed by a sample gives taps 0 and 1 from the update
       word.
     - major
     - The read stays as in 1.0. No enable known in time can drop it.
     - bench ``sets`` and ``pause``
   * - G3
     - Enables on ``bist_run`` alone miss both ends of a BIST. The cycle
       counter clears on ``start`` while ``bist_run`` is still low, so a second
       BIST reads 20,496 cycles. In the tail ``bist_run`` falls with
       ``bist_done`` rising, and a command stage enabled by its incoming run
       flag never takes the fall, so ``A_BIST_EN`` stays high and the done
       bits read 0 over the ring.
     - major
     - The counter is enabled by ``start`` or BIST running, its 1.0 load
       condition. Each command stage is enabled by its incoming run flag or
       its own run copy, and each collar by its whole run sequence and reset.
       The done bits stay on the free clock.
     - bench ``bist`` and ``bist_fault``
   * - G4
     - A gate that opens in reset loads its register's data input on every
       reset edge. A counter whose hold term was moved into the gate then
       counts through ``rst_n``, and BIST_CYCLES changes across a reset that
       must leave it.
     - minor
     - Only registers at SRAM pins, enables and selects get the reset term,
       and they keep 1.0's hold term in their data input. Results get none.
     - bench ``reset_clk``
   * - G5
     - A 32- or 49-bit word behind a gate needs the gate and a buffer level,
       up to about 0.5 ns off the free tree at the slow corner, and several
       gated registers sit at partition pins. The plan said nothing of how the
       tree balances them.
     - major
     - The tree builder balances the gates' leaf clusters against the free
       branches, and sign-off's clock check holds the registers at ports to
       their mean arrival. The budget check measures both sides again.
     - sign-off ``clocks``; ``make check-budgets``
   * - G6
     - The plan's budget table still gave ``afb_*`` and ``grad_*`` 4.4 ns for
       an enable tree that the gates remove, and the budget check splits paths
       only at registers, not at a gate's enable.
     - minor
     - New budgets derived from the gated capture (Port budgets), and the
       check takes a gate's enable as the captured end.
     - ``make check-budgets``

Cases that held: scan shift through every gate with ``scan_en`` on the test
enable, and the capture cycle after it; a valid in the cycle in which a gate
closes; back-to-back correlator words every second cycle; the FIR pipeline
enables with latency 18 unchanged; 8 cycles a sample, the update within 8,192
cycles and BIST in 10,248 cycles once G3 is fixed; the collar and command
pipelines flushed by the 13 reset edges; an asynchronous reset that can only
delay a gated edge, never move an SRAM pin into its hold window; and a reset of
one domain alone, which leaves the ring domain on its 1.0 clocks.


Review of the spare cells and ECO 1
-----------------------------------

The plan's spare cells and ECO 1 (Spare cells and ECO 1 in the plan) were
reviewed before the base with spares was built, against the requirements, the
plan, the interface specification and the RTL patch. The cases were worked by
hand, except E2, which was run on a two-flop netlist in the timer.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - One island cannot hold the change. Each 23-bit range check needs two
       four-input NORs and two four-input NANDs, and the address decode one
       more of each, against one of each in an island, so one range check
       would spread over four islands 80 um apart. A cell whose inputs are
       all new nets has no place to be near.
     - major
     - Two four-input NANDs and NORs in every island, so one island holds a
       range check. The FIR's sum and output registers count as status logic
       for the islands' places. Cells are placed as one cluster, each at the
       mean of its base nets and its neighbours in the change, before they
       take spares.
     - ECO stage's change log (run 013)
   * - E2
     - A spare flop with its clock tied is an unclocked register pin, which
       sign-off's constraint check refuses (34 in the partition, 22 at the
       top).
     - major
     - Spare flops join the free-running ``clk`` before the tree is built
       and keep their other inputs tied. The ECO keeps that leaf.
     - sign-off ``constrained`` on the base (run 012)
   * - E3
     - The ECO's start is a new layout, not the signed-off 1.1, and each
       island's footprint is more than full once the spares are legalized
       into logic at 52%.
     - major
     - The base with spares is signed off in full before the ECO. Detailed
       placement legalizes the islands, and its displacement is recorded.
     - sign-off of both bases (run 012)
   * - E4
     - Register-by-register equivalence: the new flop keeps its spare's
       instance name, and unused spare flops are registers that nothing
       reads.
     - minor
     - The flop's output net takes the RTL register's name. The project's
       own equivalence proof of the placed netlist with spares passed as it
       stands, since unread spares lie outside every compared cone.
     - sign-off ``equiv`` on ECO 1 (run 013)
   * - E5
     - At the top, spread islands alternate between the north band and the
       south strip, and the first pick and ties are undefined.
     - minor
     - Half the islands are placed beside the control logic first, the
       spread starts from them, and ties go in grid order, so the result
       repeats. The south strip holds the drive-input logic, where a spare
       is of use.
     - base layout (run 012)
   * - E6
     - The hold rule covered only the new flop's data. The scan splice and
       the two changed response registers are new hold endpoints too.
     - minor
     - The ECO checks hold at every corner, with ``scan_en`` free, on every
       pin it feeds anew, and puts a spare delay cell before any pin short
       of 0.05 ns.
     - ECO stage's change log, sign-off ``timing`` on ECO 1 (run 013)
   * - E7
     - The placed-design check wants every scan flop on a chain, and unused
       spare flops are on none.
     - minor
     - Unused spares are counted apart. A used spare must be on a chain.
     - ``make check-floorplan-LEVEL``, scan shift on ECO 1 (run 013)
   * - E8
     - The island counts did not add up (17 cells listed against 18), and
       "logic cells" was undefined.
     - minor
     - Counts taken from the cell table and sign-off's ``logic_cells``.
     - plan, Spare cells
   * - E9
     - An antenna fault on the ECO's long wires has no metal-only remedy, as
       a diode would be a new cell.
     - minor
     - Each island holds a spare antenna diode. An antenna fault stops the
       ECO stage.
     - ECO stage, sign-off ``antenna`` (run 013)
   * - E10
     - The plan said the [frozen] table keeps the supply grid, but the Metal1
       rails and Metal5 straps lie on layers that the ECO may change.
     - minor
     - Reworded. Sign-off's grid and drop checks judge those layers.
     - plan, ECO 1
   * - E11
     - The specification did not say whether a STATUS write with bit 2 clear
       ends with error.
     - minor
     - From 1.2 every STATUS write ends without error.
     - bench ``registers`` and ``clip`` on the patched RTL (run 013)

Cases that held: a saturated sample and a clearing write at one edge leave
CLIP set; ``rst_n``, a reset in mid-traffic and the first cycle after it
(``output_line`` resets, so no set follows a reset); BIST, which cannot set
CLIP since the FIR's enable is low; the error mask, since for a STATUS write
the error reaches no other output; the read term, which must be qualified by
the request, the read and address 0x03, since bit 2 of other registers is not
zero; and ties of 8 inputs each.

Review of the 161.28 MHz grade
------------------------------

The plan's 161.28 MHz grade (The 161.28 MHz grade in the plan) was reviewed
by reading, against the requirements and the records of release 1.2.1, for
faults in operation, at limits and mode changes, and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The power goals of 24.5 and 118.6 mW sat in the configuration part
       that both grades share, so they bound the 161.28 MHz configurations
       too, where about 26.4 and 121.9 mW are expected. The design files set
       7.2338 ns, so a 161.28 MHz configuration reusing them would have
       measured power at 138.24 MHz.
     - blocker
     - Period, port budgets and power goals are set for each grade, never in
       the shared part. The constraints take the grade's period from
       ``CLK_PERIOD``.
     - Sign-off of all eight configurations, each with its own
       ``period_ns`` and ``power_mw`` (run 015)
   * - S2
     - Scaling every partition budget by 6.2004 / 7.2338 takes
       ``ring_out_*`` from 10.0 to 8.57 ns, below the top's own 9.0 ns ring
       budget, while 9.589 ns was measured outside.
     - major
     - Only the ``clk`` groups scale. The ``ring_clk`` groups and the resets
       keep their nanoseconds.
     - ``make check-budgets`` in every group and mode at both grades
       (run 015)
   * - S3
     - The channels between partitions are the partitions' halos, about
       20 um wide with no rows, so a tree builder cannot drop a branch down
       one, and the west margin route of 1.2.1 cannot reach 3.5 ns of
       insertion.
     - major
     - The channel drop is built by hand and the tree builder is kept off
       it.
     - Clock-tree picture and insertion delay at the top's port registers,
       before and after (run 015)
   * - S4
     - Retiming the FIR's sum-to-output stage breaks ECO 1, whose logic reads
       ``u_fir.sum_i``, ``u_fir.sum_q`` and the D pin of ``u_fir.cor_valid``,
       and whose RTL patch edits that stage.
     - major
     - That stage stays as it is, or ECO 1 is rebased and proved again.
     - ECO 1 on the new base: frozen, equivalence and the ``clip`` runs at
       both grades (run 015)

Lesser points settled: the partitions' clock pins are matched at the fast
corner with the rebuilt partition's own insertion delay; a stage added to the
control tree's reset or apply signals gets its twin on the top's side; the
ECO'd tops keep the frozen check's tool item; the partition's cell growth is
measured at the first synthesis against its 54% ceiling.

Review of closing the grade
---------------------------

The plan's subsection Closing the grade was reviewed by reading, against the
requirements, the plan and the records of release 1.3, for faults across the
constraints, the clock tree, hold repair, the budgets and both grades.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Driving the partitions' clock pins 0.06 ns earlier, onto the top's
       reference at the fast corner, gives ``fb_*`` its hold but takes the
       same 0.06 ns from every path that a partition launches (``cor_*``,
       ``afb_*``, ``grad_*``), which carried 324 of the 526 hold cells. At
       the slow corner the shift is about 0.14 ns, and ``cor_*`` fails.
     - major
     - The balance's offset stays. Hold cells on partition pins are sized to
       the need after the routed hold repair, smallest delay first, and each
       ``clk`` port group has a ceiling on the delay that the top adds.
     - ``make check-delay-cells`` per group and ``make check-budgets`` at
       both grades, before and after (run 016)
   * - T2
     - A 0.1 ns margin on the top's side fails on ``cor_*`` from the start
       (3.729 of 3.771 ns at 161.28 MHz), and ``fb_*`` at 138.24 MHz keeps
       only 0.010 ns.
     - major
     - Where sized hold cells do not give 0.1 ns, a group's line moves toward
       the partition in the grade's design files, the partition keeping at
       least 0.3 ns, and the partition is signed off again. The budget check
       holds the top's side of every ``clk`` group 0.1 ns inside.
     - ``make check-budgets`` at both grades (run 016)
   * - T3
     - The trunk plan fixed the partition pins' drivers first and matched the
       taps last. Taps that part by 0.2 ns move the top's registers, and so
       the reference, by about that much, which fixed drivers cannot follow.
     - major
     - Sites are kept beside each fixed driver for a resize and one delay
       cell, and the taps and partition pins are matched together on the
       extraction, with hold on the partition pins repaired after that.
     - Sign-off's clock latency, skew and setup of the trunk build against
       the released tree, and the hold cells per group (run 016)
   * - T4
     - Flat timing and the budget check picked their reference pin in the
       flat netlist, in which the partitions' registers are about three
       quarters of the total, so they judged the ports against another pin
       than the top's sign-off (0.847 against 0.937 ns on ``ring_clk`` at the
       fast corner). A typed pin would still differ by mode and corner.
     - major
     - Both checks take each clock's reference pin by name from the top's
       sign-off run of the same grade, configuration, mode and corner. The
       ring's port registers stay.
     - ``make check-flat`` and ``make check-budgets`` at both grades, and
       each with ``CHECK_REFERENCE=flat`` (run 016)

Review of the clock trunk as the released tree
----------------------------------------------

The plan's subsection The clock trunk as the released tree was reviewed by
reading, against the requirements, the plan and the records of release 1.3.1
(the fourth trunk build, the SRAM schedule, the constraints and the trunk,
balance, SRAM clock and hold sizing scripts), for faults between the trunk,
the partitions' clock pins, the SRAM schedule, hold repair, the port budgets
and reference, both grades, the three modes, ECO 1 and the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - Clocking the registers that launch into a partition from the branch
       that drives its clock pin puts them about 0.54 ns from the root,
       against 2.88 to 3.25 ns for the top's other registers. About twenty
       gated groups (``err_*``, ``upd_*``, the control tree's stage-2
       copies, ``blk_*``, the released resets) would then need some 2.4 ns of
       clock delay that no step builds, or launch early and take more hold
       cells. The rule also caught the drive tree's last stage in the south
       strip.
     - major
     - Those registers are clocked from the tap above their partition, and
       the balance brings them to no earlier than the reference at the fast
       corner. The drive tree's last stage stays on the south tap.
     - Hold cells per group (``upd_data``, ``err_data``, ``bist_addr``)
       before and after, and the top's hold in sign-off (run 017)
   * - U2
     - Taps by unit put units that span the north band on one far tap.
       ``u_error`` holds both top SRAMs 1.5 mm apart, and the mixer and the
       cross-path update have receive registers above every partition, up to
       1.3 mm from a centre tap. Far registers come in late, or the balance
       lifts all to the latest and the insertion loses its room under
       3.5 ns, and the ``afb_*`` and ``grad_*`` hold cells return.
     - major
     - Taps are chosen per placed cluster: a macro with its pin registers,
       each partition's interface registers, the south strip, and a unit's
       remaining logic, each to its nearest tap. Paths between clusters are
       listed with their common path.
     - Sign-off insertion and skew, the listed tap crossings, ``afb_*`` and
       ``grad_*`` hold cells (run 017)
   * - U3
     - Clocking a macro's write registers from the tap of its clock gate
       meets ``u_error.reference_wdata`` and ``reference_addr``, whose
       registers lie partly in the south strip near the drive tree. The rule
       then needs a clock across the partition row, or an exception on which
       the 50-cell bar would rest.
     - major
     - A macro's write, address and enable registers are kept in placement
       regions at its input pins, as its read registers are at its outputs.
       The drive data crosses as a register-to-register path.
     - Hold cells on the top's SRAM inputs (at most 50) and SRAM-pin setup
       of 0.35 ns at both grades (run 017)
   * - U4
     - Giving the flow sign-off's output hold requirement strips the
       ``cor_*`` cells to 0.07 ns against the early arrival of the reference
       (1.764 ns on ``cor2_data[9]``). A chip-level timer that takes the late
       arrival less the common path (1.881 ns), the conservative edge for a
       capture outside the block, then sees about -0.047 ns against the
       neighbour's 0.0 ns minimum output delay.
     - major
     - The flow keeps its own output hold requirement and its cells, and the
       difference is recorded as one between the timers.
     - ``cor_*`` hold cells and the top's sign-off hold (run 017)
   * - U5
     - The trunk lowers the insertion of the top's views by about 1.4 ns and
       moves the reference pins. A chip balanced to release 1.3.1's views
       would capture ``fb*`` about 1.4 ns early and see ``cor*`` 1.4 ns into
       the neighbour's hold.
     - major
     - The integration notes state that a release that changes the views'
       insertion and reference pins needs the chip's ``clk`` balanced again
       on the new views. No budget changes.
     - Integration notes, Clocks, with the insertion and pins per corner
       (run 017)

Lesser points settled in the plan: the ``scan_in`` hold cells come from ports
with no register and stay with hold sizing; the main line held release 1.3's
trunk, so the fourth build is rebuilt there rather than switched on; releases
are named by commit; ``rst_n`` keeps only 0.113 ns beyond its margin, so the
bar names it. Worked through and found sound: both grades on one layout with
hold work in nanoseconds, the port reference, one driver for each partition
clock pin against the views, the SRAM schedule with read registers at the
pins, the budgets of the launch groups, shift at 40 ns and ``mbist``, the
ECO 1 configurations, and the bar with its fallback.


Review of the outline derived again
-----------------------------------

The plan's subsection on the outline derived again (release 2.0) was reviewed
by reading, against the requirements and the plan, for faults between the
outlines, the north band, pins, the power grid, the port budgets and clock
balance at both grades, the three modes, ECO 1 on a new base, the hand-off,
and the bar with its fallback.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Nearly the whole cut lands on the north band. A partition 2.4 um
       narrower and one row taller lowers the band from 238.1 to 229.6 um and
       takes about 28,000 um2 from it, so a centre now locally 91% full rises
       to about 94%, the density that parted the trunk's taps in release 1.3.
     - major
     - The cut is counted with spares (V5). The west margin's column and the
       south strip are not cut instead, since the column holds the repeaters
       of the drive to the reference history and the tree's branch to the
       south strip. The band's peak placement density stays at or below
       release 1.3.2's, measured the same way, with the centre's units spread
       along the band where it does not, judged before detailed routing.
     - Peak placement density of the band on both placed databases
       (``make band-density``), global route overflow and the top's setup at
       161.28 MHz (run 018)
   * - V2
     - Taking release 1.0's fixed core out of the generator makes the derived
       outline the main line's, so that after a missed bar ``make signoff``
       builds the derivative's partition and runs ECO 1 on a base that is not
       its frozen one.
     - major
     - The fixed core stays the default until adoption, and the derived
       outline is a setting of the floorplan step (``FLOORPLAN_OUTLINE``). A
       script change for the new outline lands only when release 1.3.2
       rebuilt with it gives its released DEFs byte for byte.
     - Release 1.3.2's four DEFs and GDS files rebuilt byte for byte with the
       changed generator (run 018)
   * - V3
     - The plan's earlier floorplan text gave 40 um channels and margin,
       which would make the top 3,151 um wide, so its 3,082.6 um core and its
       band height could not be checked.
     - minor
     - The floorplan section states the channels and the west margin as
       built (20.16 um each).
     - The floorplan generator's report of both outlines (run 018)
   * - V4
     - A die-area ceiling stops the partition's utilization falling, not
       rising: 330 rows by 1,535 sites fits under 950,000 um2 and brings the
       top to 52%.
     - minor
     - The search brings both levels nearest 52%, the wider north band
       breaking a tie.
     - The floorplan check at both levels (run 018)
   * - V5
     - The top was to be derived to 52% without spare cells, while the
       spares are placed standard cells worth 0.5 point, so the placed top
       would measure about 52.5%.
     - minor
     - One figure, spares included, in the generator and in the floorplan
       check.
     - The floorplan check at both levels (run 018)
   * - V6
     - The partitions' clock pins stand 0.06 ns after the top's reference,
       the offset with the fewest hold cells on release 1.3.1's partition
       view. A rebuilt partition moves its port registers against its view's
       insertion, and in run 014 a shift of 0.067 ns moved 635 cells, against
       a ceiling of 518 on partition pins.
     - minor
     - The offset is measured again on the new partition view before the
       top's hold repair.
     - Hold cells per group on partition pins against 518 and the top's hold
       in sign-off (run 018)

Worked through and found sound: the partition's outline against its die-area
ceiling, the area arithmetic of the top, pin sides and order on moved edges,
the power grid and the shared IR limit, scan shift, ``mbist`` and reset on the
new layout, the ECO'd tops' tool item, and the bar against the requirements'
targets once the scan shift and four-state checks are named in it.

Found in building it (run 018): the one figure, measured where global
placement starts, holds the floorplan step's tie cells, one for each tied
input (2,528 in the partition, 2,067 in the top). On it the partition starts
at 55.7% on release 1.0's outline and at no less than 55.5% inside its die-area
limit, so V4's premise does not hold and the partition's start stays open
(``partition_utilization``); the top starts at 52.4% on release 1.0's outline.
