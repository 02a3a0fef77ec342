Run 018: the outline derived again, release 1.3.3
=================================================

Release 2.0 was planned as a derivative for chips that have not taken the 1.x
abstracts: the same RTL, bench, constraints and flow, with both outlines
derived again from the released netlists, so that the top would start at 52%.
This run counts utilization as one figure in the floorplan generator and the
floorplan check, adds the derived outline as a setting of the floorplan step,
builds both levels and ECO 1 on it, and signs all eight configurations off. The
derived outline misses release 2.0's bar on two items, so the main line keeps
release 1.0's outline and release 1.3.2's layouts byte for byte, and lands as
release 1.3.3 with the one figure, the setting and the derived outline's
figures.

One figure
----------

Utilization is the standard-cell area at the start of global placement, spare
cells included, over the placeable area (the core less macros, partitions and
their 10 um halos). The floorplan generator (``flow/floorplan.py``) counts it
from the netlists; the floorplan check (``make check-floorplan-LEVEL``) measures
the floorplan step's database, from which global placement starts
(``flow/checks/start_area.tcl``), and the spare cells of the placed DEF.

Counted there, the start holds more than the synthesized netlist: the flow's
tie fanout repair in the floorplan step gives every tied input a tie cell of
its own, and the flops become scan flops. The netlists have one tie cell of
each kind; the floorplan step leaves 2,528 in the partition (2,520 high, 8
low; 18,347 um2) and 2,067 in the top (15,001 um2). Most of them hold the
reset pins of registers that have no reset (2,125 in the partition), since
every flop of the library has one; the rest tie the SRAMs' bit masks and
delay inputs and a few data inputs. The clock gates' test enables are tied in
the netlist too, but the scan step joins them to the scan enable and removes
those ties. The generator counts the ties per load as the flow makes them,
and the spare islands as the spare step places them (16 in the partition, 10
in the top, 352 um2 each with their six tie cells); its count lies 557 um2
above the check's in the partition and 786 um2 in the top, which the
floorplan step's own setup repair takes off.

=======================  ===============  ===============  ===============  ===============
Figure                   lpc_path, 1.0    lpc_top, 1.0     lpc_path,        lpc_top,
                         outline          outline          derived          derived
=======================  ===============  ===============  ===============  ===============
Cells at the start       378,718 um2      345,288 um2      378,718 um2      345,286 um2
Of them tie cells        2,528            2,067            2,528            2,067
Spare cells              5,516 um2        3,447 um2        5,516 um2        3,447 um2
Placeable area           689,309 um2      664,928 um2      691,704 um2      678,516 um2
Utilization, one figure  55.7%            52.4%            55.5%            51.4%
Earlier figure           52.4%            49.8%            52.2%            48.8%
=======================  ===============  ===============  ===============  ===============

The earlier figure is that of releases 1.0 to 1.3.2: the synthesized
netlist's cells with scan flops, no ties of the floorplan step and no spares.
On the one figure the top starts within 52% +- 2 on release 1.0's outline,
and its row in the pending list is closed. The partition starts at 55.7%, and
no outline inside its die-area limit of 950,000 um2 brings it below 55.5%:
that limit was set for 52% on the earlier figure. The partition's start now
stands in the pending list (``partition_utilization``), and the floorplan
check prints it OPEN, as sign-off prints a pending item; with its row taken
out the check fails on it.

The setting and release 1.3.2 rebuilt
-------------------------------------

``FLOORPLAN_OUTLINE`` chooses the outline: ``released`` (the default) keeps
release 1.0's core of 330 rows by 1,543 sites, and ``derived`` runs the
search, for which the partition's floorplan reads the top's netlist. Before
anything else landed, release 1.3.2 was rebuilt on the main line with the
changed generator and settings (commit ``87ae1e3``, ``make handoff
THREADS=8``): the generator's placement, outline and grid files came out
unchanged, and the four final DEFs (partition and top, base and ECO 1) and
the four final GDS files came out byte for byte those of release 1.3.2.

The search
----------

The search walks 300 to 360 rows and 1,450 to 1,650 sites. It keeps each
partition that fits 950,000 um2, leaves its band of at least 150 um and holds
its pins, with the top that follows from it inside 4,820,000 um2, and ranks
them by the level further from 52%, then the nearer one, each to the tenth of
a point, then by the wider north band. Of 1,267 candidates (generator's
figures):

==========  ======  =================  =========  =====  ==========
Rows        Sites   Partition die      Partition  Top    North band
==========  ======  =================  =========  =====  ==========
330         1,547   752.16 x 1,262.52  55.6%      51.5%  241.92 um
347         1,471   715.68 x 1,326.78  55.6%      52.6%  177.66 um
331         1,542   749.76 x 1,266.30  55.7%      53.5%  234.36 um
330         1,543   750.24 x 1,262.52  55.8%      52.6%  238.14 um
==========  ======  =================  =========  =====  ==========

The last row is release 1.0's outline, for comparison. The partition sits at
its die-area limit in every leading candidate, so the partition's distance
from 52% decides, and the top follows in steps of about one point, one row of
its height and 7.56 um of its width at a time. The chosen outline is four
sites wider than release 1.0's: the partition is 752.16 x 1,262.52 um (949,617
um2), the top 3,099.84 x 1,549.80 um (4,804,132 um2) with a north band of
241.92 um. The plan had expected a narrower partition and a lower band, on a
figure without the floorplan step's ties.

Both levels on the derived outline
----------------------------------

Both levels and ECO 1 were built on the derived outline in a tree of their
own (``make handoff THREADS=6 FLOORPLAN_OUTLINE=derived``, commit
``87ae1e3``), with the partition rebuilt at 6.2004 ns with its SRAM clock
schedule and the top on the new partition's views. Macros, pins, the power
grid, port-register regions, spare islands, the clock tree and the scan order
followed the new edges by query; no script changed. The floorplan check
passes every item at both levels but the partition's start (OPEN, 55.5%): pin
sides and south order, the partition's north pins within their western
stretch, macro orientations, chains (longest 426 in the partition, 525 at the
top) and routing layers.

North band (V1). ``make band-density`` cuts the band above the partitions'
halos into bins of 84 sites by 10 rows (40.32 x 37.80 um) from its lower left
corner, and gives each bin the standard-cell area inside it over its area less
the macros' halo boxes, on the placed DEF (``3_place.def``), leaving out bins
that are less than half free. The band is taller on the derived outline, so
its density fell:

=========================  ================  ================
Figure                     Release 1.3.2     Derived outline
=========================  ================  ================
Band above the halos       228.14 um         231.92 um
Bins                       393               399
Peak density               90.1%             89.5%
99th percentile            88.8%             88.3%
Mean                       57.6%             56.8%
Global route overflow      35                60
Setup at global route      +0.035 ns         +0.054 ns
=========================  ================  ================

Overflow is global routing's total against the adjusted capacity, and setup
is the flow's at 6.2004 ns after the stage's repair, before hold repair. The
peak stays below release 1.3.2's, so no unit was spread. Detailed routing
left no violation at either level (sign-off ``routing`` and ``drc``).

Clock balance (V6). The top's tree balance on the extracted wires, before the
routed hold repair, put the partitions' registers at -0.001 to +0.049 ns
against the top's mean at the fast corner (1.913 ns), where release 1.3.2's
stand at +0.047 to +0.070 ns (mean 1.956 ns); the balance inserts nothing
ahead of them when they are not early. The rebuilt partition's view gives
1.945 ns of insertion at the slow corner against 1.964 ns.

Hold cells per group (``make check-delay-cells``, final netlists):

=====================  ================  ================
Group                  Release 1.3.2     Derived outline
=====================  ================  ================
``fb_*``               79                74
``cor_*``              130               121
``upd_data``           0                 0
``err_data``           0                 0
``bist_addr``          0                 0
``scan_in``            0                 1
``scan_out``           3                 4
Partition pins         212               200
Top's SRAM inputs      50                73
Partition SRAM inputs  51                14
=====================  ================  ================

The top's SRAM inputs take 73 cells against the bar's 50: 22 on
``A_BIST_ADDR``, 18 on ``A_ADDR``, 16 on ``A_DIN``, 8 on ``A_BIST_DIN`` and 9
on the enables. The routed hold repair met them at -0.242 ns on
``u_error.u_reference`` ``A_BIST_ADDR[5]`` where release 1.3.2's met -0.098 ns
on ``A_BIST_ADDR[7]``; the cause was not traced further, since the outline
had already missed the bar on the partition's start.

Sign-off of the derived outline
-------------------------------

All eight configurations, ``signoff run --record`` beside the locked limits,
three threads each (the partitions four at a time, then the tops). The
record went to the derived tree's own table, committed here as
``runs/signoff_derived.csv``; the main line's ``runs/signoff.csv`` stays
release 1.3.2's.

=====================  ========  =========  =========  ===============  ==========
Configuration          Verdict   Setup      Hold       Power            IR drop
=====================  ========  =========  =========  ===============  ==========
``lpc_path_161``       PASS      +0.219 ns  +0.061 ns  25.68 mW         0.067%
``lpc_path``           PASS      +1.253 ns  +0.061 ns  22.88 mW         0.058%
``lpc_path_161_eco1``  PASS      +0.218 ns  +0.061 ns  25.69 mW         0.067%
``lpc_path_eco1``      PASS      +1.251 ns  +0.061 ns  22.89 mW         0.058%
``lpc_top_161``        PASS      +0.046 ns  +0.049 ns  117.7 mW         0.420%
``lpc_top``            PASS      +1.080 ns  +0.049 ns  104.8 mW         0.371%
``lpc_top_161_eco1``   OPEN      +0.046 ns  +0.049 ns  117.7 mW         0.420%
``lpc_top_eco1``       OPEN      +1.080 ns  +0.049 ns  104.9 mW         0.371%
=====================  ========  =========  =========  ===============  ==========

The ECO'd tops are OPEN on the frozen check's tool item alone, as in release
1.3.2; every other check passed, the ECO'd partitions' frozen check with
them, so ECO 1's script and patch applied to the new base's spares in metal
alone. The top's insertion is 4.409 ns with 0.195 ns of skew (4.386 and
0.195 in release 1.3.2), and the partition's 1.945 ns with 0.260 ns.

The top's worst paths at 161.28 MHz, sign-off ``timing``, ``func``:

.. code-block:: text

   slow, setup:
   Startpoint: u_ctrl_tree.g_stage2[4].wen$_DFF_P_
   Endpoint: u_error.u_reference.collar_cmp$_DFF_P_
                             -0.3191    9.9943   library setup time
                                       -9.9479   data arrival time
                                        0.0464   slack (MET)
   fast, hold:
   Startpoint: u_regs.g_word[0].value[12]$_DFF_PP0_
   Endpoint: u_regs.couple[44]$_DFF_PP0_
                             -0.0959    1.8384   library hold time
                                       -1.8873   data arrival time
                                        0.0489   slack (MET)

Release 1.3.2's were ``u_mixer.operand_weight_i[1]`` to
``u_mixer.product_a[29]`` at +0.092 ns and the ``fb0_data[3]`` port into
``u_path0`` at +0.057 ns.

Own checks of the derived outline, at both grades, base and ECO 1 (``make
checks`` and ``make checks-eco1`` in the derived tree):

- Floorplan: top PASS at 51.4%; partition OPEN at 55.5%
  (``partition_utilization``); every other item PASS at both levels.
- Flat timing: PASS in every mode at both grades, base and ECO 1; setup
  +0.046 ns at 161.28 MHz and +1.080 ns at 138.24 MHz (``func`` and
  ``mbist``), ``shift`` +27.528 ns, hold +0.049 ns.
- Port budgets: PASS in every mode at 138.24 MHz (top's side of ``fb_*``
  4.493 of 4.6 ns, ``cor_*`` 3.290 of 4.4 ns, ``rst_n`` 2.199 of 2.4 ns).
  FAIL at 161.28 MHz in every mode: the top's side of ``fb_*`` uses 3.993 of
  3.943 ns at ``u_path2/fb_data[5]``, over the budget itself and 0.150 ns
  short of the 0.1 ns margin (release 1.3.2: 3.779 ns); ``cor_*`` 2.840 of
  3.771 ns and ``rst_n`` 2.199 of 2.4 ns pass. The cause was not traced.
- SRAM pins: setup 0.897 and 0.560 ns (partition and top, 161.28 MHz), 1.930
  and 1.593 ns (138.24 MHz), hold 0.065 ns; PASS.
- Delay cells: PASS against release 1.2.1's ceilings (the table above).
- Scan flush: 8 and 40 chains PASS. Four-state reset: PASS. Strict antennas
  of the base top: PASS (0 ratios within 1.1 times their limit).
- ECO 1: masks of the partition Metal1 to Metal5 and Via1 to Via4, the top's
  own layout unchanged. ECO 1's change log on the new base: cells added 0,
  removed 0, moved 0, resized 0; 82 nets rerouted (86 in release 1.3.2), no
  routing or antenna violation.
  Strict antennas of the ECO'd top: PASS. The budget check fails as in the
  base, on ``fb_*`` at 161.28 MHz.

Release 2.0's bar
-----------------

================================================  ==========================
Item                                              Derived outline
================================================  ==========================
Eight configurations signed off whole             met: six PASS, the ECO'd
                                                  tops OPEN on frozen alone
Floorplan check at both levels                    missed: the partition
                                                  starts at 55.5%
Flat timing in every mode at both grades          met
Port budgets 0.1 ns inside on the top's side      missed: ``fb_*`` at
                                                  161.28 MHz, 3.993 of
                                                  3.943 ns
SRAM-pin setup of 0.35 ns                         met (0.560 ns at least)
At most 50 hold cells on the top's SRAM inputs    missed: 73
At most 518 hold cells on partition pins          met: 200
Power goals and IR drop                           met
Scan shift and four-state reset                   met
================================================  ==========================

Three items missed, so release 1.0's outline stays the default, the derived
outline stays a setting with the figures above, and the main line lands as
release 1.3.3 on release 1.3.2's layouts. The first miss holds for every
outline inside the partition's die-area limit; the other two were not worked
on, since no layout could then meet the bar. The trunk variant was not built
on the derived outline, since that outline is not the default.

``signoff run --release`` on all eight configurations of the derived
outline, after the recorded runs: ``lpc_path``, ``lpc_path_161``,
``lpc_path_eco1``, ``lpc_path_161_eco1``, ``lpc_top`` and ``lpc_top_161``
SIGNOFF PASS (the record matched); ``lpc_top_eco1`` and ``lpc_top_161_eco1``
SIGNOFF FAIL on the frozen item alone (31 passed), as in release 1.3.2.

Release 1.3.3 from a fresh clone
--------------------------------

``make signoff THREADS=8`` in a fresh clone of commit ``c365627`` beside the
locked limits took 163 minutes (13:39 to 16:22), on a machine shared with the
derived outline's sign-off runs and checks and with CI. It rebuilt all four
layouts with DEFs and GDS files byte for byte those of release 1.3.2, and ran
the eight sign-offs four at a time and the own checks; the target ended with
exit 0.

- Sign-off: ``lpc_path``, ``lpc_path_161``, ``lpc_path_eco1``,
  ``lpc_path_161_eco1``, ``lpc_top`` and ``lpc_top_161`` SIGNOFF PASS (the
  lock compared and the record matched in each); ``lpc_top_eco1`` and
  ``lpc_top_161_eco1`` SIGNOFF OPEN on the frozen tool item alone.
- Own checks at both grades, base and ECO 1: floorplan (top PASS at 52.4%,
  partition OPEN at 55.7%, every other item PASS), flat timing in every mode
  (setup +0.092 and +1.125 ns, ``shift`` +27.369 ns, hold +0.055 ns, +0.056
  ECO'd), port budgets in every mode, SRAM pins, delay cells, scan flush (8
  and 40 chains), four-state reset, masks and strict antennas: PASS.

Later commits change documents only (the tool table of ``tools/README.rst``,
the records and the README). ``signoff run --release`` was not run again on
the main line: its layouts, configurations and limits are those of release
1.3.2, whose release runs gave six PASS and the ECO'd tops FAIL on the frozen
item alone (run 017).

CI (``.ci/run`` in a fresh clone of commit ``756d715`` with an empty HOME)
passed in 723 s, beside three antenna decks of four threads each; every test
was kept.

Not done or not checked
-----------------------

- The causes of the derived top's 73 hold cells on SRAM inputs and of its
  ``fb_*`` budget miss at 161.28 MHz were not traced.
- The trunk variant was not built on the derived outline.
- The derived outline's hand-off views were built (``make handoff``) but are
  not handed off, and the integration notes give its outlines only.
