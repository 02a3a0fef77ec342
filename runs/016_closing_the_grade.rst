Run 016: closing the grade, release 1.3.1
=========================================

Release 1.3 signed both grades off on one layout, but flat hold missed on
three ``ring_in_*`` paths, the top's side of ``fb_*`` was over its share at
161.28 MHz, the hold cells on partition pins had grown to 526 and the top's
clock insertion stayed at 4.388 ns. Release 1.3.1 mends the first three at
two causes, a second reference pin in our own checks and hold cells that
outlived their need. The partition's layout, its ECO 1 and the locked limits
are as released in 1.3: the partition's base and ECO'd DEFs came out byte
for byte as 1.3's in every rebuild of this run. The layouts come from commit
``2f81cc1``, the figures from its sign-off runs and from the checks of
commit ``1f2c429``.

One port reference
------------------

The top's constraints count each port group from the register clock pin
nearest the mean clock arrival of the netlist that is loaded. The top's
sign-off loads the partitions as views and picks a pin of the top's own
registers. Flat timing and the budget check load the partitions' registers
too, about three quarters of the total, and picked other pins, so they judged
the same ports against another reference. Sign-off picks a pin at each
corner, and the pins differ by corner:

==========  ======================================  ================================
Corner      ``clk``                                 ``ring_clk``
==========  ======================================  ================================
slow        ``u_sequencer.path_err_data[59]``       ``u_node0.packet[6]``
typical     ``u_regs.g_word[10].value[28]``         ``u_node0.packet[6]``
fast        ``u_mixer.est_data[28]``                ``u_node0.packet[6]``
==========  ======================================  ================================

These are the pins of all four top configurations in every mode (the
``CLK`` pin of each register). In 1.3 the ``clk`` pins were
``u_mixer.sum_q[30]``, ``u_sequencer.path_err_index[8]`` and
``u_xupdate.partial_high[12]``; the hold cells moved the mean.

The constraints now ask ``port_reference`` for the pin, which is
``at_mean_arrival`` unless ``port_reference_pin(CLOCK)`` names one. Flat
timing and the budget check read each clock's pin by name from the effective
constraints of the top's sign-off run of the same grade, configuration, mode
and corner (``checks/reference_pins.tcl``). A file with no pin or two pins
for a clock stops the check. ``CHECK_REFERENCE=flat`` lets the constraints
pick the flat netlist's own pin instead:

==============================  ==============  ==============
Flat hold at the fast corner    Sign-off's pin  Flat's own pin
==============================  ==============  ==============
1.3 layout, 161.28 MHz          +0.055 ns       -0.026 ns
1.3.1 layout, both grades       +0.055 ns       -0.025 ns
==============================  ==============  ==============

With its own pin the flat check fails in every mode on the three
``ring_in_*`` paths into ``u_node0``, as in 1.3. With sign-off's pin those
paths pass, and the worst flat hold is inside the partitions
(``u_bank_a.collar_pattern[5]`` to the history's ``A_BIST_DIN[61]``). The
budget check with the flat pin moves ``fb_*`` by -0.083 ns and ``cor_*`` by
+0.084 ns (3.696 and 3.017 ns at 161.28 MHz) and still passes every group on
the 1.3.1 layout, so it was not seen to fail with that pin; it fails on a
reference file that names no pin (``CHECK_REFERENCE=constraints/lpc_top.sdc``).

Hold cells sized to the need
----------------------------

Hold repair pads a pin once and keeps the padding when the routed balance
later moves the clocks. In 1.3 ``u_path3/fb_data[16]`` held a
``sg13g2_dlygate4sd3_1`` (0.245 ns at the fast corner, 0.66 ns at the slow
one) for a hold of +0.252 ns, and ``cor2_data[9]`` had its port buffer sized
to ``sd3`` behind two more hold cells for +0.559 ns. After the routed hold
repair, ``flow/hold_sizing.tcl`` walks the buffer chain of every partition
pin. Each hold cell is taken out where the pin keeps 0.07 ns of hold without
it, and otherwise made the first of ``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1`` that keeps it. Port
buffers are only made smaller. The balance's offset of the partitions' clock
pins stays. From the flow's log:

.. code-block:: text

   hold sizing: 391 partition pins with chains, 8 under 0.070 ns left as they are; 286 hold cells taken out, 133 made smaller, 429 kept
   hold sizing: fb_* adds at most 0.367 ns at the slow corner (u_path3/fb_data[16]), within its ceiling of 0.743 ns
   hold sizing: cor_* adds at most 0.416 ns at the slow corner (u_path0/cor_data[2]), within its ceiling of 0.821 ns
   post_route after: setup -0.011 ns, hold 0.060 ns, slew violations 0, capacitance violations 0

In a trial on 1.3's routed database the step left ``u_path3/fb_data[16]``
with one ``sg13g2_dlygate4sd1_1`` at +0.097 ns by the flow's timing. Hold
cells by ``make check-delay-cells``:

==========================  =======  =======
Group                       1.3      1.3.1
==========================  =======  =======
``fb_data``                 182      77
``fb_valid``                6        2
``scan_in``                 9        0
``cor_data``                232      127
``cor_valid``               8        3
``afb_data``                53       0
``grad_data``               31       0
``scan_out``                5        3
Partition pins              526      212
SRAM inputs, top            50       50
SRAM inputs, partition      51       51
==========================  =======  =======

By master, on partition inputs 170 ``buf_1``, 1 ``buf_2``, 25 ``sd2`` and 1
``sd3`` became 78 ``buf_1`` and 1 ``sd1``; on partition outputs 155
``buf_1``, 12 ``buf_2``, 51 ``sd1``, 65 ``sd2`` and 46 ``sd3`` became 133
``buf_1``.

The 127 cells left on ``cor_data`` follow the router's own output hold
requirement, which differs from sign-off's. The router's timer takes the
reference pin's late arrival, less the common path, as the required time of
an output's hold check (1.881 ns at the fast corner on ``cor2_data[9]``),
where sign-off takes its early arrival (1.764 ns). The late arrival is the
conservative edge for a capture outside the block, since a chip-level timer
that takes it would otherwise see about -0.047 ns against the neighbour's
0.0 ns minimum output delay. The flow keeps its own requirement and the cells
that it asks for, and the 0.12 ns is a difference between the two timers, not
padding beyond the need.

Budgets with margin
-------------------

The budget check now holds the top's side of every ``clk`` group 0.1 ns
inside the partition's budget (``BUDGET_TOP_MARGIN``). The sized hold cells
give that margin at both grades, so no line moved and the partition's
configurations are as in 1.3. Worst over the four instances in ``func``:

=========  ==========  =================  =================  ==========
Group      Grade       Top's side, 1.3    Top's side, 1.3.1  Partition
=========  ==========  =================  =================  ==========
``fb_*``   161.28 MHz  4.174 of 3.943     3.779 of 3.943     1.108 of 2.037
``fb_*``   138.24 MHz  4.674 of 4.600     4.279 of 4.600     1.108 of 2.414
``cor_*``  161.28 MHz  3.645 of 3.771     2.933 of 3.771     0.932 of 2.209
``cor_*``  138.24 MHz  4.095 of 4.400     3.383 of 4.400     0.932 of 2.614
``rst_n``  both        2.184 of 2.400     2.187 of 2.400     3.326 of 3.580
=========  ==========  =================  =================  ==========

The 1.3 column is 1.3's layout timed with sign-off's reference pins (above),
which made ``fb_*`` 0.084 ns worse than 1.3's record. Every other ``clk``
group keeps at least 0.57 ns, and every group passes in ``shift`` and
``mbist`` too. All figures in ns.

Sign-off
--------

Whole runs with ``--record``, lock compared, on the 1.3.1 top and the
released partition; the partition's runs are run 015's, whose inputs did not
change.

====================  ========  =========  =========  =========  =======
Configuration         Verdict   Setup      Hold       Power      IR drop
====================  ========  =========  =========  =========  =======
``lpc_top_161``       PASS      +0.092 ns  +0.057 ns  117.20 mW  0.481%
``lpc_top``           PASS      +1.125 ns  +0.057 ns  104.43 mW  0.422%
``lpc_top_161_eco1``  OPEN      +0.092 ns  +0.055 ns  117.25 mW  0.481%
``lpc_top_eco1``      OPEN      +1.125 ns  +0.055 ns  104.47 mW  0.422%
====================  ========  =========  =========  =========  =======

The ECO'd tops are OPEN on the frozen check's tool item alone, tried again:
``openroad exited with 1: Error: incompatible database schema revision 0.139
> 0.129``. The tree is 1.2.1's: ``clock_latency_ns`` 4.386, skew 0.195 ns.
Mutants of the top 26/30 and 16/20, of the ECO'd tops 27/30 and 16/20.

The top's worst setup path at 161.28 MHz, ``func`` at the slow corner, is
the mixer's product, as in 1.3:

.. code-block:: text

   Startpoint: u_mixer.operand_weight_i[1]$_DFF_P_
   Endpoint: u_mixer.product_a[29]$_DFF_P_
        9.8723   data arrival time
       10.4123 ^ u_mixer.product_a[29]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       -0.2200   clock uncertainty
        0.1097   clock reconvergence pessimism
       -0.3377   library setup time
        9.9642   data required time
        0.0919   slack (MET)

and the worst hold path, at the fast corner, is a feedback port into a
partition, counted from sign-off's reference pin:

.. code-block:: text

   Startpoint: fb0_data[3] (input port clocked by clk)
   Endpoint: u_path0 (rising edge-triggered flip-flop clocked by clk)
        1.7633 ^ u_mixer.est_data[28]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        1.7662 ^ fb0_data[3] (in)
        1.8124 ^ input2400/X (sg13g2_buf_1)
        1.8129   data arrival time
        1.0860 ^ u_path0/clk (lpc_path)
        0.6199   library hold time
        1.7559   data required time
        0.0570   slack (MET)

Own checks on the same runs: flat setup +0.092 and +1.125 ns (shift
+27.369), flat hold +0.055 ns in every mode at both grades; SRAM-pin setup
0.840 and 0.496 ns at 161.28 MHz, 1.874 and 1.529 ns at 138.24 MHz; budgets
as above; scan, reset and floorplan as in 1.3 (top utilization 49.8%, open).

The release from a fresh clone
------------------------------

``make signoff THREADS=8`` in a fresh clone of commit ``5180a43`` beside the
locked limits took 154 minutes (02:50 to 05:25) on a machine shared with
other runs: 18 minutes for the four layouts, whose DEFs came out byte for
byte as the main tree's, 95 minutes for the eight sign-offs four at a time,
and 40 minutes for the own checks, the strict antenna decks the longest.

.. code-block:: text

   SIGNOFF PASS lpc_path: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lpc_path_161: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lpc_path_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lpc_path_161_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lpc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS lpc_top_161: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN lpc_top_eco1 (not signed off): 31 passed; open: frozen; not applicable: rebuilt, faults
   SIGNOFF OPEN lpc_top_161_eco1 (not signed off): 31 passed; open: frozen; not applicable: rebuilt, faults

Each run compared the lock and matched ``runs/signoff.csv``. Every own check
passed at both grades, base and ECO'd, but the top's starting utilization
(49.8%, open), so the target ended with an error. The ECO'd flat hold is
+0.056 ns. The first fresh clone, of ``1f2c429``, ran the sign-offs one
after another; it was stopped after its first run had passed, when the eight
were seen to need about four hours, and ``make signoff`` now runs them four
at a time with each top after its partition (``5180a43``).

``signoff run --release`` in the main tree, on the same layouts:

.. code-block:: text

   SIGNOFF PASS lpc_path: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lpc_path_161: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lpc_path_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lpc_path_161_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lpc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS lpc_top_161: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL lpc_top_eco1 (not signed off): 31 passed; failed: frozen; not applicable: rebuilt, faults
   SIGNOFF FAIL lpc_top_161_eco1 (not signed off): 31 passed; failed: frozen; not applicable: rebuilt, faults

The ECO'd tops fail the release bars on their frozen item alone, as the
release bars allow nothing open.

``make ci``, as ``.ci/run`` calls it, in fresh clones of ``4821023`` and
``cee5c72`` with an empty HOME, passed in 1318 s (22.0 minutes) on a quiet
machine, and in 1482 and 2207 s while the fresh clone's runs shared it. That
misses the 20 minutes set for CI. The mutant runs take most of the
difference (281 s quiet, 1138 s loaded); CI was not shortened in this
release.

The clock trunk, fourth build
-----------------------------

The trunk was built once more as part of the floorplan, on the released
partition, as the flow variant ``trunk``. Its buffers, taps and one driver
for each partition clock pin are placed and fixed before global placement,
with sites kept beside each for a resize and one delay cell. The branches and
the channel drop run on Metal4 and Metal5 at double width and spacing. The
taps and the partition drivers are matched together on the global routes and
once more on the extracted wires, each by a size or a delay cell behind the
driver, so that the branch keeps its route, and hold is repaired after that.
Six builds on release 1.3's flow went from
-0.426 to +0.115 ns of setup; the last lets ``tap_0``, which launches the
worst paths, lead the others by 0.08 ns. The same commits on the 1.3.1 flow
with its hold sizing gave the figures below. Those scripts were not kept,
and run 017 rebuilds the trunk on the main line.

===================================  =============  ==============  ==============
Sign-off                             1.2.1's tree   Trunk, 1.3      Trunk, 1.3.1
===================================  =============  ==============  ==============
``clock_latency_ns``                 4.386          2.941           2.941
Clock skew                           0.195 ns       0.352 ns        0.352 ns
Setup at 161.28 MHz                  +0.092 ns      +0.115 ns       +0.144 ns
Setup at 138.24 MHz                  +1.125 ns                      +1.177 ns
Hold                                 +0.057 ns      +0.063 ns       +0.063 ns
Hold cells on partition pins         212            598             483
Hold cells on SRAM inputs            50             67              67
===================================  =============  ==============  ==============

The trunk columns come from ``--only slack,clocks,electrical`` runs. The
trunk meets the plan's bar for insertion, setup and hold, and its 483 cells
on partition pins are within 1.2.1's 518, but its SRAM inputs carry 67 hold
cells against 50, and the build was not signed off whole, with ECO 1, or by
our flat and budget checks. Its extra cells sit on partition inputs fed by
the top's own registers (``upd_data`` 93, ``err_data`` 89, ``scan_in`` 25,
``bist_addr`` 24), which the base does not pad: the trunk clocks the top's
registers over 2.88 to 3.25 ns, against 4.56 to 4.76 ns on the base's tree,
so the early ones need padding towards the partitions; this was not checked
path by path. The trunk's worst paths run from ``tap_0`` to ``tap_1``, which
share only the root and the first branch (0.54 ns), so each pays about
0.22 ns of derate on 2.4 ns of unshared tree. The trunk was therefore not
adopted in this release, and ``top_clock_latency`` stays open with these
figures.

What failed or went unchecked
-----------------------------

- The budget check was not seen to fail with the flat netlist's own pin on
  the 1.3.1 layout, since both pins leave every group inside its margin.
- The router's timer and sign-off take different edges of the reference for
  an output's hold check (late less the common path against early), so
  ``cor_*`` keeps about 0.12 ns more hold at the flow than sign-off reports.
  The flow's edge is the conservative one for a capture outside the block.
- The trunk builds are measured by partial sign-off runs only.
- CI took 22.0 minutes on a quiet machine, over its 20 minutes.
- The first fresh-clone ``make signoff`` ran its sign-offs one after another
  and was stopped after its first run, which passed, when it was seen to need
  about four hours on the loaded machine; the sign-offs now run side by side.
- The top's mutants (26 of 30, 27 of 30 in 1.2.1's record): release 1.2.1's
  commit, signed off again here twice with ``--only mutants``, gives the same
  26 of 30 as 1.3, with the same survivors (5, 10, 11, 13). The mutant that
  1.2.1's record counted cannot be named. The four survivors change nothing
  at the ports, and none of the locked bench's 12 runs catches them from
  all-ones, all-zeros or random starts, so they stand as a known weakness.
