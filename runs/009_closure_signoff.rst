Run 009: closure of both levels
===============================

The layouts of run 008 with the top's clocks given the partitions' insertion as
ideal latency before the tree (commit ``106c588``), built by ``make handoff`` on
8 threads, then whole sign-off runs of both levels in ``func``, ``shift`` and
``mbist`` at the slow and fast corners, and the project's own checks on the same
layouts and sign-off's extraction of them. The top's run read copies of both
levels' hand-off folders (``-D final=... -D partition=...``).

Flow
----

Both levels routed without a violation. The ECO stage timed each level on
sign-off's extraction of its routed layout, found nothing failing (setup, hold,
slew, capacitance, fanout and antennas), and copied the database unchanged::

    ECO of lpc_top from build/lpc_top/flow/results/ihp-sg13g2/lpc_top/base/6_final.odb
    Constraints constraints/lpc_top.sdc, parasitics from sign-off SPEFs in
    build/signoff/lpc_top_routed_rc/parasitics.
    Nothing fails, so the database is copied unchanged.

==============================  ===========  ===========
Flow figure                     lpc_path     lpc_top
==============================  ===========  ===========
Global-route overflow (tracks)  32           106
Setup after routing (flow)      +0.435 ns    +0.359 ns
Hold after routing (flow)       +0.071 ns    +0.082 ns
Router DRC count                0            0
==============================  ===========  ===========

The stage was also tried on a copy of the partition's routed layout with the
clock cut to 6.4 ns and 0.1 ns of hold uncertainty, on sign-off's extraction of
that copy. Its change log::

                                 before      after
    Setup WNS (ns)               -0.274      0.007
    Hold WNS (ns)                -0.015      0.057
    Routing violations                -          0
    Cells added                    1147
    Cells resized                  1247
    Nets rerouted                  4418

A sign-off run of the routing, slack and electrical groups on its result passed
at the real period. The round took under a minute with the finish steps.

Sign-off
--------

::

    SIGNOFF PASS lpc_path: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lpc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=================================  ===============  ===============
Figure                             lpc_path         lpc_top
=================================  ===============  ===============
Setup slack, worst mode, slow      +0.431 ns        +0.192 ns
Hold slack, worst mode, fast       +0.055 ns        +0.048 ns
Power on the workload              28.8 mW          139.6 mW
Static IR drop                     0.073%           0.710%
Clock latency, skew                1.824, 0.175 ns  3.557, 0.359 ns
Mutants, all and control           26/30, 19/20     27/30, 18/20
Die area (goal)                    947,193 um2      4,780,541 um2
=================================  ===============  ===============

The top's figures time each partition by its views. Its power counts each
partition with the 28.8 mW of the partition's own run, and its IR drop is fed
at both ends of every TopMetal2 strap (60 points on VDD, 62 on VSS). The two
levels' drops together take 0.78% of the 3% limit.

Own checks
----------

==============================  ===========================================
Check                           Result
==============================  ===========================================
Floorplan, both levels          PASS: 52.0% and 52.4% at the start
Scan flush                      PASS: 8 chains (at most 426 flops) and 40
                                chains (at most 525), ones then 0011
Four-state reset                PASS: 125 control signals, 1,347 samples
SRAM-pin setup (0.35 ns)        PASS: 1.651 ns partition, 1.607 ns top flat
Flat timing, slow               PASS: +0.192 ns func and mbist, +27.67 ns
                                shift
Flat timing, fast               PASS: +0.049 ns in every mode
Port budgets                    FAIL: ``grad_*`` 4.450 ns on the top's side
                                against 4.4 ns, in every mode
Strict antennas, top GDS        PASS: no ratio above a limit, none within
                                1.1 times it (18 minutes, 4 threads)
==============================  ===========================================

Flat timing read each level's final netlist and sign-off's SPEF at each corner,
the partition's once for each instance. The worst path of each mode and corner::

    func  slow  +0.192  u_xupdate.product[0]$_DFFE_PP0P_/Q -> u_xupdate.operand_couple[5]$_DFF_P_/D
    func  fast  +0.049  u_drive_in.path_drv_data[67]$_DFFE_PP_/Q -> u_path1/u_fir.sample_data[3]$_DFFE_PP_/D
    shift slow  +27.669 scan_in[21] -> u_path2/u_capture_mem.rdata[13]$_DFF_P_/SCD
    shift fast  +0.049  u_drive_in.path_drv_data[67]$_DFFE_PP_/Q -> u_path1/u_fir.sample_data[3]$_DFFE_PP_/D
    mbist slow  +0.192  u_xupdate.product[0]$_DFFE_PP0P_/Q -> u_xupdate.operand_couple[5]$_DFF_P_/D
    mbist fast  +0.049  u_drive_in.path_drv_data[67]$_DFFE_PP_/Q -> u_path1/u_fir.sample_data[3]$_DFFE_PP_/D

The worst setup path lies in the top's own logic, as in the top's sign-off
(+0.192 ns), and the worst hold path runs from the drive tree's last stage into
partition 1. The next hold path, +0.055 ns, is a BIST collar's pattern register
into its bank's BIST data pin inside a partition, as in the partition's own
sign-off.

The budget check found every group within its budget but one::

    Group   Dir  Clock  Budget  Outside  Worst pin           Share  Inside
    grad_*  out  clk     4.400    4.450  u_path1/grad_valid  2.614   1.223  outside over
    afb_*   out  clk     4.400    2.740  u_path2/afb_valid   2.614   1.120  ok
    fb_*    inp  clk     4.600    4.563  u_path3/fb_data[13] 2.414   1.096  ok
    err_*   inp  clk     2.000    1.242  u_path2/err_data[27] 5.014  0.981  ok

``grad_valid`` enables all 48 bits of its captured word in ``u_xupdate``. Repair
drove those 49 loads through a chain of twelve ``sg13g2_buf_1`` and
``sg13g2_inv_1`` stages (fanout buffers and rebuffers), not a tree, which takes
4.3 ns from the partition's pin.
The whole path has 1.46 ns of slack in flat timing, so neither level's sign-off
nor flat timing misses. It stays open in ``signoff/pending``. A fix that would
hold is a tree of strong buffers built for these four nets, or a clock gate per
captured word, which leaves one load on the valid bit. The chain is already in
place after timing-driven global placement (``3_3_place_gp``), so such a tree
has to be built before that step, not at the repair that follows it.

Release runs
------------

``signoff run --release`` of both levels on the same layouts::

    SIGNOFF PASS lpc_path: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lpc_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check compared each level's main figures with ``runs/signoff.csv``
(20 of 20 within 2%). A rebuild by ``make signoff`` in a fresh clone of commit
``c136768`` gave the same DEF, netlist, LEF and Liberty views at both levels,
byte for byte, and the same GDS (compared by layout) and SPEF but for their time
stamps.

Not run here: the kit's extra DRC rules and density rules, as at a release of
over 10,000 cells.
