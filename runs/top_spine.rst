.. ---------------------------------------------------------------------------
.. top_spine.rst
.. Top placement, spine route and clock tree
.. ---------------------------------------------------------------------------

==========================================
Top placement, spine route and clock tree
==========================================

1 Placement
===========

Runs 14 to 18 placed the top with the partitions as blocks, read through the
views of their clock tree stage. The first, with timing-driven global
placement, stopped in the placer's own rebuffering, on a buffer that the same
pass had put on a long spine net.

::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [CRITICAL RSZ-2008] buffering pin wire21110/Y: wire step options empty

The top is now placed without the timing-driven mode and repaired after
global placement. In run 15 the repair reached +0.1 ps before legalization,
and the legalizer then printed its limits and nothing more for 15 minutes.

::

    [INFO RSZ-0032] Inserted 14 hold buffers.
    [INFO DPL-0005] Max displacement: +/- 92592 sites horizontally, +/- 1851 rows vertically.

A repeat of the run saved its database before legalization. With the four
spine regions removed, that database was legalized in 39 s with the standard
limits.

::

    Total Placement Failures:          0
    max displacement           35.6 u
    delta HPWL                    2 %

The regions now guide global placement only and are removed before
legalization. Of the 3,187 cells that global placement left over the
partitions, half lay within 0.26 um of a partition's north edge, drawn there
by the spine pins. Runs 16 and 18 are the flow as it stands, with spines of
82 um and 120 um. Their worst paths run from a bank's ``rx_valid`` through
the hub's plane choice and a chain of about 30 load buffers on the select of
the 576-bit write multiplexer. The figures are in this table.

================================  ================  ================
Figure                            Run 16            Run 18
================================  ================  ================
Spine height                      82.1 um           121.0 um
Die (um)                          567.6 x 270.0     567.6 x 308.9
Worst setup slack, SS             -64.6 ps          -51.9 ps
Total negative slack, SS          -3,210 ps         -3,122 ps
Worst hold slack, SS and FF       +10.1 ps          +10.2 ps
Placed cells                      34,586            35,015
Utilization, partitions counted   68.6%             59.9%
================================  ================  ================

The multicycle path on ``scan_en`` is now given per capture clock. Run 13's
hold repair stood at -3,379 ps on ``u_axi.aw_address[8]/SE``, a requirement
that the single -hold 3 made at the ``clk_axi`` registers. In run 18 the
hold repair found 24 endpoints, the worst at -24.3 ps, and met them all.

::

    [INFO RSZ-0046] Found 24 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -24.250 | -189.331 | rd_slot[0]$_DFF_P_/D
        final |       0 |      24 |            0 |    +0.0% |  10.096 |   0.000 | ins_ts[11]$_DFF_P_/D

The picture of run 18 is rsq_top_place.png, drawn by ``flow/picture.py`` and
scaled to 1,200 pixels. The top's cells gather in the regions (the control
registers at the west end, the two ingress stages, and the hub above u_cal)
and in a thin band of repair buffers along the partitions' north edge.

2 Spine route
=============

Runs 17 and 19 are global routes of runs 16 and 18 with two rounds of
rip-up and reroute, which took 5 minutes each. A route of run 16 with ten
rounds was still in the maze router after 15 minutes and was stopped, as in
run 13.

::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Worst spine cut at x = 342.6 um: demand 7339 tracks, capacity 5097 tracks (144%)
    Spine from y = 185.8 to 267.8 um
    Most nets across a cut: 5457 at x = 225.0 um

::

    Worst spine cut at x = 343.1 um: demand 9551 tracks, capacity 7540 tracks (127%)
    Spine from y = 185.8 to 306.7 um
    Most nets across a cut: 5599 at x = 345.0 um

The congestion reports list 20,000 gcells at most, and their overflow adds
up to 127,523 in run 17 and 118,796 in run 19. In both, the overflow lies in
the lowest 20 um of the spine and over the north part of the partitions,
beside their spine pins, while the upper spine uses 50 to 80% of its tracks
(rsq_top_congestion_82um.png, in which white gcells are over capacity and
the partitions show red, since their layers are blocked).

The same placement routed with the router's other engine (``global_route
-use_cugr``), outside the flow, ended with more overflow.

::

    Nets with overflow: 32898.
    Total wire overflow:   344784

At 82 um the placed nets alone outnumber the tracks, so the spine was raised
to 120 um, the least height at which the worst placed cut fits in the three
quarters of the tracks that the router uses. Run 26 routed run 18 with ten
rounds, which took 65 minutes. Its script stopped on a fault of its own
after the route (``incr`` on a track count that the database gives as a
real number), and the cuts were counted again on its database with the
corrected script.

::

    Worst spine cut at x = 343.1 um: demand 10058 tracks, capacity 7540 tracks (133%)
    Spine from y = 185.8 to 306.7 um
    Most nets across a cut: 5599 at x = 345.0 um

Its report lists 13,426 gcells over capacity, 10,000 of them horizontal,
with an overflow of 45,108. The wires have left the partitions, and the
overflow stands in two columns at the edges of the hub region, x = 224 and
344 um, over the spine pins of u_bank1 and u_bank2
(rsq_top_congestion_121um.png). At x = 343 um the route uses 144% of the M2
tracks, 137% of M4 and 111% of M6, and its demand is 1.8 times the nets that
cross there. The figures before and after the spine was raised are in this
table.

================================  ================  ================  ================
Figure                            Run 17            Run 19            Run 26
================================  ================  ================  ================
Spine height                      82.1 um           121.0 um          121.0 um
Rounds of rip-up and reroute      2                 2                 10
Worst routed cut over tracks      144%              127%              133%
Overflow                          127,523 or more   118,796 or more   45,108
================================  ================  ================  ================

The spine of 120 um does not route yet. Every bus of the four banks ends in
the hub region, which is 120 um wide. Runs 33 and 34 repeated runs 18 and 19
with the hub region 240 um wide, outside the flow. Placed timing fell to
-74.1 ps (TNS -3,348 ps), and the route after two rounds was no better.

::

    Worst spine cut at x = 164.7 um: demand 9782 tracks, capacity 7540 tracks (130%)
    Spine from y = 185.8 to 306.7 um

Its overflow adds up to 137,004 or more, and a column of overflow now stands
at the new west edge of the region, x = 164 um. In both widths the columns
stand where the region's cells crowd its edge, so the region boundaries, and
not the hub's width alone, are the next thing to change. The ten-round route
of that placement was not run.

Runs 35 and 36 repeated runs 18 and 19 without the hub region, outside
the flow. The repair added 7,297 buffers instead of 10,285, and placed
timing came within 5.2 ps.

::

    worst slack max -5.19
    tns max -5.19
    worst slack min 8.54
    Worst spine cut at x = 218.9 um: demand 6345 tracks, capacity 7540 tracks (84%)

The worst cut fell from 127% to 84% of the tracks. The overflow after two
rounds, 122,813 in 19,737 gcells, still lies beside the spine pins, and the
ten-round route and the clock tree of that placement were not run.

Run 48 put the region-free placement into the flow, with the
partitions' views from the clock tree stage of the first pass (the views
were kept with ``make -o``, since the partitions were being rebuilt). It
placed at -1.2 ps with 32,383 cells, and run 56 routed it with ten rounds
in 75 minutes.

::

    Worst spine cut at x = 337.4 um: demand 6966 tracks, capacity 7540 tracks (92%)
    Most nets across a cut: 3860 at x = 260.0 um

Its congestion report lists 13,780 gcells with an overflow of 30,704,
against 45,108 in run 26. Of that overflow, 22,071 lies in the row of
gcells that straddles the partitions' north edge between x = 200 and
370 um, mostly as horizontal demand where the partitions leave no
horizontal track, and 8,981 lies in the first 25 um of the spine above the
hub, mostly vertical (rsq_top_congestion_no_hub_region.png). The overflow
is now where the inner banks' and the calendar's pins are reached, not at
the edges of a region. Aligning the partitions' north edge with the gcell
grid and keeping the top's cells out of a band along that edge above the
hub are the next changes to try. The route still overflows, so DR-10
stays open.

3 Clock tree
============

Run 20 built the top's tree on run 16 with the partitions' stage as it
stood. The core tree was balanced against the partitions' insertion delay and
reached the top's registers at 603 to 742 ps at SS, but the separate
``clk_axi`` tree reached its registers at 107 to 111 ps, and the paths
between the two clocks failed.

::

       0* | ... |  -409.490 |   -24725.8 |   -55765.5 |    496 | u_axi.core_up$_SDFF_PN0_/D
    final | ... |  -272.174 |   -21702.4 |     -439.7 |      4 | u_axi.core_up$_SDFF_PN0_/D
    [INFO RSZ-0046] Found 11793 endpoints with hold violations.
            0 | ... | -542.936 | -274930.969 | ack_toggle$_DFF_P_/D

The stage now puts delay cells at the ``clk_axi`` port after the tree, until
the two mean arrivals agree. Run 21 repeated run 20 with that change.

::

    clk_axi delay chain 7 cells, mean arrival clk 626.6 ps, clk_axi 626.9 ps at the slow corner
    [INFO RSZ-0046] Found 11301 endpoints with hold violations.
        final |      13 |    3663 |            0 |    +0.6% | -49.459 | -343.286 | u_hub.announce_bank[0]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The figures before and after the change are in this table.

================================  ============  ============
Figure                            Run 20        Run 21
================================  ============  ============
Crossing setup, worst             -272 ps       +85 ps
Crossing hold, worst              -543 ps       met
Worst setup slack, SS             \-            -88.6 ps
Total negative slack, SS          \-            -4,545 ps
Worst hold slack, SS and FF       \-            -35.0 ps
Hold buffers                      \-            3,663
================================  ============  ============

Run 20 was stopped in its hold repair. The worst setup paths of run 21 run
from the register request address into the event counters' clock gates and
the read data multiplexer, and from ``scan_in`` ports on the west edge to
the scan inputs of u_bank3, about 500 um away.

Run 25 built the tree on run 18, the flow as it stands. The longer spine
raised the mean latency at SS from 671 to 722 ps, and eight delay cells on
``clk_axi`` left its mean 12.8 ps after that of ``clk``.

::

    clk_axi delay chain 8 cells, mean arrival clk 677.1 ps, clk_axi 689.9 ps at the slow corner
    worst slack max -132.94
    tns max -10849.73
    worst slack min -49.02

Its worst setup paths are the same register paths at the west end, now
133 ps short, and the hold repair left -49.0 ps after 530 buffers.

4 Checks and what was not run
=============================

The floorplan check (``scripts/check_floorplan.py``) passed on run 18 with
all 29 items, among them the channels of 8.64 um, the spine of 120.96 um and
the four chains of 3,180, 3,180, 3,180 and 97 flops. The early sign-off on
the same database passed every check that it runs.

::

    PASS  placement    2 of 2 items passed, 48 s
    PASS  exceptions   3 of 3 items passed, 176 s
    PASS  constrained  19 of 19 items passed, 177 s
    PASS  sdc          21 of 21 items passed, 182 s
    SIGNOFF PARTIAL rsq_top (not signed off): 5 passed; not run: design, bench, ...

The top has not been routed in detail, and has no GDS and no sign-off run.
The partitions' routed views did not exist yet, and no detailed route can be
expected to close while the global route overflows at the spine pins. The
top netlist of these runs predates the latest changes to the output stage.
