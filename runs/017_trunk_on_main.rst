Run 017: the clock trunk on the main line, release 1.3.2
========================================================

Release 1.3.1 left the top's clock insertion at 4.386 ns against 3.5 ns on
release 1.2.1's tree, and its fourth trunk build (2.941 ns) was measured by
partial sign-off runs from scripts that were not on the main line. This run
rebuilds that trunk on the main line as the flow variant ``trunk``, with taps
chosen by placed cluster, and judges it against the plan's bar. It misses the
bar on setup at 161.28 MHz, so release 1.3.2 keeps release 1.3.1's tree and
layouts and adds reproducible GDS files, a shorter CI, the output hold note
and the trunk variant. The partition's base and ECO'd DEFs, and the top's,
are byte for byte those of release 1.3.1 in every rebuild of this run.

The trunk on the main line
--------------------------

The trunk's buffers, its four north taps, the south tap and one driver for
each partition clock pin are placed and fixed before global placement
(``flow/trunk_floorplan.tcl``), each with 12 sites kept beside it. The
branches and the channel drop run on Metal4 and Metal5 at double width and
spacing (``flow/trunk_fastroute.tcl``), and ``flow/trunk_match.tcl`` matches
the taps and the partition drivers together on the global routes and again
on the extracted wires, by a size or one delay cell at each driver's kept
sites. The sinks move to their taps by placed cluster
(``flow/clock_trunk.tcl``): a macro with its read registers and the
registers that write it takes its nearest tap, a partition's north interface
registers and the registers that launch into its north pins take the tap
above it, the south strip takes the south tap, and a unit's other registers
take the tap nearest their placed centre, sinks more than 150 um apart
forming clusters of their own. Hold is repaired and sized after the match as
in the base. The variant's hooks in ``flow/tree_balance.tcl`` and
``flow/hold_sizing.tcl`` do nothing without it: the base top rebuilt with
them came out byte for byte as release 1.3.1's. The trunk's scripts of the
fourth build were not kept, so the floorplan, global route and match steps
were written again from that build's logs and databases. The global route
settings of the drop could not be read back and were written as the base's
with the trunk's own nets on Metal4 and Metal5.

Several builds led to the figures below. The first left ``ring_clk`` 3.717 ns
late at the top's ring registers, since the tree builder put 15 buffers on
the ring clock's Metal4 and Metal5 branches to the partitions; a buffer
distance of 200 um in the variant brought it to 2.739 ns. Holding the
trunk's own cells out of the balance's sizing kept a tap from being taken
out as a delay buffer. Sign-off, ``--only slack,clocks,electrical``:

=====================================  ============  ============  ============
Figure                                 1.3.1's tree  Fourth build  Trunk, 017
=====================================  ============  ============  ============
``clock_latency_ns``                   4.386         2.941         2.861
Clock skew                             0.195 ns      0.352 ns      0.306 ns
Setup at 161.28 MHz                    +0.092 ns     +0.144 ns     +0.004 ns
Setup at 138.24 MHz                    +1.125 ns     +1.177 ns     +1.038 ns
Setup, ``shift``                       +27.37 ns     +27.48 ns     +27.58 ns
Hold, every mode, both grades          +0.057 ns     +0.063 ns     +0.050 ns
SRAM-pin setup, 161.28 / 138.24 MHz    0.496 ns      n/a           0.518 / 1.551 ns
Hold cells on partition pins           212           483           386
Hold cells on SRAM inputs              50            67            31
=====================================  ============  ============  ============

A second build of the same commit gave setup -0.054 ns and hold +0.057 ns
at 161.28 MHz, so the build-to-build spread of the variant is about
0.06 ns. The base's rebuilds are exact; the cause of the variant's spread
was not found. With this build's sign-off runs as references, our budget
check with its 0.1 ns margin and flat timing passed at both grades
(``rst_n`` 1.767 of 2.4 ns), flat setup +0.004 ns and hold +0.050 ns at
161.28 MHz; the flat check of ``mbist`` at the fast corner at 138.24 MHz was
not finished.

Hold cells by group (``make check-delay-cells``, groups with none left
out by the script):

==============  ============  ============  ============
Group           1.3.1's tree  Fourth build  Trunk, 017
==============  ============  ============  ============
``upd_data``    0             93            64
``err_data``    0             89            51
``bist_addr``   0             24            16
``scan_in``     0             25            22
``afb_data``    0             0             0
``grad_data``   0             0             0
``fb_*``        79            87            100
``cor_*``       130           69            62
==============  ============  ============  ============

The launch registers into the partitions' north pins sit on the tap above
each partition, but the balance step that would hold them at the top's
reference at the fast corner was not built, so ``upd_data``, ``err_data``
and ``bist_addr`` still take cells.

Tap arrivals of the registers at the slow corner, flow's timing:

=================  =============  ===============
Tap                Global routes  Extracted wires
=================  =============  ===============
``tap_0``          2.720 ns       2.949 ns
``tap_1``          2.843 ns       3.069 ns
``tap_2``          2.861 ns       3.082 ns
``tap_3``          2.809 ns       2.951 ns
``tap_south``      2.835 ns       2.995 ns
=================  =============  ===============

The partitions' clock pins stand 0.03 to 0.06 ns after the top's mean at the
fast corner. ``tap_0`` is left 0.08 ns ahead of the others on purpose
(``TRUNK_TAP_LEADS``), since it launches into ``tap_1``.

Every hold cell left on a top SRAM input is launched from the macro's own
tap. On ``u_capture`` (``tap_2``, ``A_CLK`` at 1.005 ns at the fast corner)
they sit on ``capture_wdata[18]`` to ``[31]``, launched at 1.18 ns, and on
the collar's pattern and ``collar_addr[1]`` to ``[5]`` at 1.20 to 1.23 ns.
On ``u_reference`` (``tap_0``, 0.965 ns) they sit on ``reference_addr[0]``,
``[1]`` and ``collar_addr[0]``, ``[7]``, launched at 1.20 to 1.23 ns. The
macro leads its writers by 0.18 to 0.27 ns, about 0.13 ns after derates and
the common path, short of its 0.305 ns hold time and the flow's 0.1 ns
margin.

Paths that cross taps, from the flow's extraction (234 paths under
0.6 ns):

============================  ======  ===========  ==============================
Launch to capture             Paths   Worst slack  Common path
============================  ======  ===========  ==============================
``tap_2`` to ``tap_2``        90      -0.062 ns    root, branch 1, ``tap_2``
``tap_2`` to ``tap_3``        31      -0.042 ns    root, branch 1
``tap_0`` to ``tap_1``        30      -0.033 ns    root, branch 0
``tap_1`` to ``tap_0``        29      -0.030 ns    root, branch 0
five other pairs              1 or 2  +0.116 ns    root
============================  ======  ===========  ==============================

At sign-off the worst setup path runs from ``tap_0`` to ``tap_1``:

.. code-block:: text

   Startpoint: u_node0.req_addr[1]$_DFFE_PP_
   Endpoint: u_regs.ack_rdata[26]$_DFFE_PP0P_
        0.5528 ^ clktrunk_branch0/X (sg13g2_buf_16)
        0.9035 ^ clktrunk_tap_0/X (sg13g2_buf_8)
        2.9625 ^ u_node0.req_addr[1]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
        8.4818   data arrival time
        7.1491 ^ clktrunk_tap_1/X (sg13g2_buf_8)
        8.9862 ^ u_regs.ack_rdata[26]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
       -0.2200    8.7662   clock uncertainty
        0.0527    8.8189   clock reconvergence pessimism
       -0.3330    8.4859   library setup time
        0.0041   slack (MET)

then the mixer's product within ``tap_2`` (+0.012 ns) and the recovery of
``u_bist_ctrl.wait_count`` from ``u_ctrl_tree.rst_stage2[4]``, from ``tap_1``
to ``tap_0`` (+0.021 ns). A lead of ``tap_0`` trades the first against the
last. Their slacks add up to +0.025 ns, 0.16 ns short of the +0.184 ns that
two paths at +0.092 ns need, so no lead brings both to the bar. Below each tap the tree builder still stacks
about 2 ns of buffers (13 levels under ``tap_0``), on which the 5% derates
fall unshared. The trunk was therefore not adopted, and ``top_clock_latency``
stays open with its figure (2.861 ns) and this cause. The plan names this
build the last attempt.

Keeping the SRAMs' write, address and enable registers in placement regions
at the macros' input pins was tried twice and not kept. With the macro
clocked 0.5 ns ahead of its read registers, the writers then launched after
the macro and needed 139 hold cells on SRAM inputs, because of the macro's
0.305 ns hold time; with 0.9 ns of advance, 103 cells remained, 523 went on
partition pins, and setup fell by more than a nanosecond after the ECO
stage. The writers now take the macro's tap by tracing, which gave the 31
cells above.

The picture shows the variant's clock nets, drawn by ``flow/clock_picture.py``
from this build's final DEF: the fork at the pin, the north taps, the channel
drop and the trees below the taps.

.. image:: lpc_top_clock_variant.png
   :width: 600
   :alt: The trunk variant's clock nets

The variant builds with ``make lpc_top_VARIANT=trunk layout-lpc_top``. The
variant's layout stamp now counts the scripts that the variant's settings
name.

Output hold at the top
----------------------

The router's timer takes the reference pin's late arrival, less the common
path, as the required time of an output's hold check (1.881 ns at the fast
corner on ``cor2_data[9]``), and sign-off takes its early arrival
(1.764 ns). The late edge is the conservative one for a capture outside the
block, so the flow keeps its own requirement and the ``cor_*`` cells that it
asks for (127 on 1.3.1's layout). Run 016 and the tools' notes now record the
0.12 ns as a difference between the timers.

Reproducible GDS
----------------

The GDS writer stamps the library and every structure with the time of
writing, and this was the only difference between two builds of the same
layout (2,160 bytes of the partition's GDS). ``flow/gds_times.py`` clears
those dates as each level's final GDS is copied to ``build/LEVEL/final``,
and stops on a stream that it cannot parse (seen on a GDS cut at 1,000
bytes). The final GDS files of the main tree and of the fresh clone below,
both levels, base and ECO 1, are equal byte for byte, as are the main tree's
against release 1.3.1's with the dates cleared.

CI
--

CI ran its parts one after another on eight threads, and the mutant runs of
both levels took most of its 1318 s. The parts now run three at a time on
four threads each, the top's function run on eight, since its mutants end
last. The flow's own make file lost its stage order under ``-j`` (``No rule
to make target 2_1_floorplan.sdc``), so CI's flow part runs its steps with
``-j 1``. ``.ci/run`` in fresh clones with an empty HOME, the last of
commit ``505e70d``:

==================================  =========  ===================
CI                                  Time       Load (15 cores)
==================================  =========  ===================
1.3.1, serial, 8 threads            1318 s     quiet
Three parts of five threads         1267 s     about 18 to 22
Three parts of four, the top's 8    949 s      about 9 to 20
The same, beside two DRC decks      647 s      about 1 to 10
==================================  =========  ===================

Every part was kept. The top's mutants took 642 s of the last run and the
partition's 444 s (944 and 730 s under load). CI was not timed on a machine
with nothing else running; the last run shared it with two single-threaded
antenna decks.

The release from a fresh clone
------------------------------

``make signoff THREADS=8`` in a fresh clone beside the locked limits, of the
tree of commit ``2d18822`` (the clone's commit differed only in a commit
message, later split in two), took 132 minutes (07:55 to 10:07) on a machine shared with
the trunk builds and CI. The four layouts were rebuilt with DEFs and GDS files
byte for byte as the main tree's, and the eight sign-offs ran four at a
time:

.. code-block:: text

   SIGNOFF PASS lpc_path: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lpc_path_161: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lpc_path_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lpc_path_161_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lpc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS lpc_top_161: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN lpc_top_eco1 (not signed off): 31 passed; open: frozen; not applicable: rebuilt, faults
   SIGNOFF OPEN lpc_top_161_eco1 (not signed off): 31 passed; open: frozen; not applicable: rebuilt, faults

Each run compared the lock and matched ``runs/signoff.csv``, whose figures
are therefore those of runs 015 and 016: setup +0.361 and +0.092 ns at
161.28 MHz and +1.337 and +1.125 ns at 138.24 MHz (partition, top), hold
+0.055 and +0.057 ns, 25.39 and 117.20 mW at 161.28 MHz, IR drop 0.062% and
0.481%, the top's ``clock_latency_ns`` 4.386 and skew 0.195 ns, mutants
26/30 with 19/20 and 16/20 on control (27/30 on the ECO'd tops). The ECO'd
tops stay OPEN on the frozen check's tool item alone, tried again with the
same message (``incompatible database schema revision 0.139 > 0.129``).

The own checks then ran at both grades, base and ECO'd: flat timing (setup
+0.092 and +1.125 ns, shift +27.369, hold +0.055 ns and +0.056 ns ECO'd),
the port budgets with their 0.1 ns margin in every mode, SRAM-pin setup
(0.840 and 0.496 ns at 161.28 MHz, 1.874 and 1.529 ns at 138.24 MHz), hold
cells (212 on partition pins, 50 on the top's SRAM inputs, 51 on the
partition's), scan flush of every chain (8 in the partition, 40 at the
top), the four-state reset, ECO 1's
masks and the strict antenna decks on both tops all passed. The floorplan
check failed on the top's starting utilization alone (49.8%, open in
``signoff/pending``), so the target ended with an error, as it must while an
own check fails.

``signoff run --release`` in the main tree on the same layouts, commit
``213257e``:

.. code-block:: text

   SIGNOFF PASS lpc_path: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lpc_path_161: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lpc_path_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lpc_path_161_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lpc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS lpc_top_161: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL lpc_top_eco1 (not signed off): 31 passed; failed: frozen; not applicable: rebuilt, faults
   SIGNOFF FAIL lpc_top_161_eco1 (not signed off): 31 passed; failed: frozen; not applicable: rebuilt, faults

The release bars allow nothing open, so the ECO'd tops fail on the frozen
check's tool item alone, as in 1.3.1.

Later commits add the trunk variant, whose hooks in the base's scripts do
nothing without it (the base rebuilt in the main tree with them gave every
DEF and GDS byte for byte), the variant's layout stamp, records and
documents.

What failed or went unchecked
-----------------------------

- The trunk misses setup at 161.28 MHz (+0.004 ns against +0.092) and was
  signed off only for slack, clocks and electrical, at both grades; power,
  IR drop, ECO 1 and whole sign-off runs of it were not made.
- The eight configurations were not run with ``--record`` again, since the
  layouts are 1.3.1's and every fresh-clone run matched the record.
- Two builds of the trunk variant's commit differ by 0.06 ns of setup, and
  the cause was not found.
- The balance step that holds the launch registers into the partitions at
  the top's reference was not built, so ``upd_data``, ``err_data`` and
  ``bist_addr`` keep 131 hold cells on the trunk.
- The SRAM writers' placement regions were tried and dropped (see above).
- The trunk's global route settings for the drop were written again and
  may differ from those of the fourth build.
- The flat check of ``mbist`` at the fast corner at 138.24 MHz on the trunk
  was not finished.
