003: congestion of the top under the reference history
========================================================

With the reference history over partition 0 (run 001), the top's global
route still overflowed in one place: the north band under the east end of
the macro. This run records what causes it, the trials made at placement and
global route, and the settings that were kept.

Cause
-----

Partition 0 has all of its top interface pins within its western 320 um, and
the reference history covers the rest of its north edge. Every signal between
partition 0 (and the ring node beside the ring input pins) and the centre of
the top therefore passes between the partition's north edge
(y = 1326.8 um) and the macro's south edge (y = 1440.2 um), or over the macro
on Metal5. The partitions block every signal layer and the macro blocks
Metal1 to Metal4, so the crossing has Metal3 and Metal5 under the macro and
Metal5 over it.

A count on the placed top found 599 nets spanning x = 700 um, 479 of them with
every pin in the north band. In the congestion report the gcell edges along
that 113 um band have a capacity of 26 to 28 tracks and carry 27 to 30, from
x = 576 um to the macro's east end at 786.7 um. No edge over the macro
itself overflowed.

Trials
------

Each trial is a copy of the flow in a scratch folder, from the same netlists
and the routed partition's views. The first four were judged by a global
route of the placed database, the rest at the flow's global-route stage
(after the tree, repair and incremental routing). Figures are overflow
against the adjusted capacity, in tracks.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow
   * - t1
     - none (Metal3 0.3, Metal5 0.15, macro straps at 10.08 um)
     - 2,610 (placed)
   * - t2
     - Metal3 0.15
     - 751 (placed)
   * - t3
     - t2 and Metal5 straps over the top macros at 30.24 um
     - 108 (placed), 291
   * - t4
     - t3 and a 30% density limit under the reference history
     - 419 (placed)
   * - t5
     - t3 with Metal3 and Metal5 at 0.1
     - 138
   * - t6
     - t5 with ``PLACE_DENSITY = 0.72``
     - 428
   * - t7
     - t5 with 100 congestion iterations
     - 138
   * - t10
     - t5 with the TopMetal1 straps half a pitch along
     - 137
   * - t11
     - t1 with an 8-row south strip
     - 2,382
   * - t12
     - t3 with an 8-row south strip
     - 143
   * - t13
     - t5 with Metal3 and Metal5 at 0.05
     - 59
   * - t14
     - t5 with the tree's skew bounded to 0.2 ns
     - 153
   * - t15
     - t13 with an 8-row south strip
     - 8
   * - t16
     - t13 with ``PLACE_DENSITY = 0.88``
     - 134
   * - t17
     - t15 with ``PLACE_DENSITY = 0.88``
     - 5
   * - t18
     - t13 with the macro straps at 60.48 um
     - 18
   * - t19
     - t18 with Metal3 and Metal5 at 0.1
     - 139
   * - t20
     - t18 with both top macros 7.56 um higher, against the die edge
     - 41
   * - t21
     - t18 with antenna diodes at the partitions
     - 48

The spread between neighbouring trials is large, because each change also
moves the placement. Two things helped every time: fewer Metal5 straps over
the top macros and a smaller reserve on Metal3 and Metal5. A lower placement
density, a density limit under the macro and a bound on the tree's skew made
it worse. The 8-row south strip helped too, but the Redpoll-LPC plan (section
Floorplan) gives the strip as about 40 um, so it was not kept.

In every trial the report ended with ``all have free tracks`` and no edge
short of tracks, so the overflow is against the reserve, not the tracks.
The detailed router confirmed this on t12 (143 tracks) and on t21 (48
tracks): both routed with no violation.

Settings kept
-------------

- ``flow/pdn_top.tcl``: the Metal5 straps over the reference history and the
  error capture at a pitch of 60.48 um (two pairs), in place of the
  partition's 10.08 um.
- ``flow/fastroute_top.tcl``: a reserve of 0.05 on Metal3 and Metal5. Metal2
  and Metal4 keep 0.3 and 0.15.
- ``flow/partition_antennas.tcl`` as the top's ``PRE_GLOBAL_ROUTE_TCL``. The
  partition's abstract has no antenna values, so a diode
  (``sg13g2_antennanp``) goes beside each partition input and each gate that
  a partition output drives: 1,386 diodes, with no placement violation after
  legalizing.

With these, the top's global route ends at 48 tracks on 46 gcell edges, all
with free tracks, at setup +0.54 ns and hold +0.10 ns.

Open
----

The crossing under the reference history stays the tightest part of the top.
A taller north band or a smaller south strip would relieve it, and both
change the floorplan of the Redpoll-LPC plan.
