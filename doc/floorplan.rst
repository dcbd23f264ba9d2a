.. ---------------------------------------------------------------------------
.. floorplan.rst
.. Outlines, macros, pins, power grid and placement
.. ---------------------------------------------------------------------------

=================================
Myeik-RSQ egress slice: floorplan
=================================

1 Design
========

The slice is floorplanned bottom up. Each partition, rsq_bank and rsq_cal, is
floorplanned and placed alone from its synthesized netlist, and its placed
database gives a LEF abstract and one Liberty view per corner. The top,
rsq_top, is then floorplanned with the partitions as blocks in one row along
its south edge and the spine above them, placed, and globally routed to size
the spine.

Every level runs the same stage scripts, each in a session of its own, with a
checkpoint database after each stage. The stages are given in this table.

=========  =========================  ========================  ============================================
Stage      Script                     Checkpoint                Work
=========  =========================  ========================  ============================================
floorplan  ``flow/floorplan.tcl``     ``2_1_floorplan.odb``     scan swap, outline, macros, taps, pins
pdn        ``flow/pdn.tcl``           ``2_floorplan.odb``       power grid
row ends   ``flow/pdn_edges.tcl``     ``2_floorplan.odb``       calendar only: strap pairs at far row ends
guides     ``flow/guides.tcl``        ``2_floorplan.odb``       top only: write stage copies placed
place      ``flow/place.tcl``         ``3_place.odb``           placement, scan stitch, repair, legalization
cts        ``flow/cts.tcl``           ``4_cts.odb``             clock tree, timing repair
global     ``flow/global_route.tcl``  ``5_1_global_route.odb``  global route, two repair rounds
repair     ``flow/repair_route.tcl``  ``5_1_global_route.odb``  top, with TOP_REPAIR_ROUTE=1 only
route      ``flow/route.tcl``         ``5_route.odb``           detailed route
finish     ``flow/finish.tcl``        ``6_final.odb``           threshold swaps, fill, netlist, extraction
abstract   ``flow/abstract.tcl``      LEF and Liberty           partition views for the top
abstract   ``flow/abstract_top.tcl``  LEF and Liberty           top views for the chip, from ``6_final.odb``
grt        ``flow/grt.tcl``           ``4_grt.odb``             top congestion study and spine cuts
=========  =========================  ========================  ============================================

At the top the global route stage only routes, and its checkpoint goes on
to detailed route as it is. With ``TOP_REPAIR_ROUTE=1`` it is kept as
``5_1_0_global_route.odb``, and the repair stage runs two rounds on it. On
run 217 the rounds took setup from -548.8 ps to -349.4 ps, but the
overflow from 951 to 2,962 and hold from -83.0 ps to -249.0 ps, so they are
off by default.
In each, the routed nets keep their global-route parasitics as fixed
values, the nets that slew, capacitance and setup repair change take
placement estimates, every unchanged cell stays locked while the new ones
are legalized, and the whole design is routed again. The form was measured
on one clock tree in run 209 (-428.3 ps to -325.3 ps of setup, TNS
-49,425 ps to -18,062 ps); the stage itself has not yet run on a top.

The partitions' global route repairs setup to a margin of 20 ps, then slew
and capacitance with a margin of 20%, then hold with 15 ps, and steps hold
cells on paths within 50 ps of setup down to smaller delay cells, in two
rounds with legalization and an incremental route after each. The finish
stage reads the routed parasitics and moves each cell on a functional path
within 10 ps of setup one step to a faster threshold flavour, R to L to SL,
unless that takes hold below 5 ps. The flavours share footprint and pin
shapes, so the routed wires stay as they are. The top runs the same global
route, route and finish stages on M2 to M7, with a quarter of every layer's
tracks held back as in its congestion study, and its GDS takes the
partitions' own layouts through their LEF views. These stages have not yet
run on the top, whose global route still overflows (section 8.1).

``make place`` runs the first three stages of all levels, and the targets
``floorplan-LEVEL``, ``place-LEVEL`` and ``grt-rsq_top`` run part of the flow.
A stage reruns only when the content of its inputs changes. Libraries,
corners and the constraints are read by ``flow/common.tcl`` in every stage.
The runs are pinned to the thread count ``THREADS``, because placement and
repair change with it. The figures below were made with ``THREADS=6``.

2 Outlines
==========

2.1 Derivation
--------------

Utilization is standard-cell and macro area over core area at floorplan, with
the flip-flops already swapped for their scan twins. Both partitions keep the
planned height of 182 um, so that they stand in one row at the top, and take
their width from the area at the specification's starting utilization. The
core is 656 rows (177.12 um) high and its width is rounded up to 0.432 um.
The die adds a margin of 2.16 um on every side. The outlines that the first
synthesized netlists gave are in this table.

========  =========  ==========  ===========  ==============  ================
Level     Cell area  Macro area  Utilization  Core (um)       Die (um)
          (um2)      (um2)
========  =========  ==========  ===========  ==============  ================
rsq_bank  3,154      6,554       50%          109.7 x 177.1   114.0 x 181.4
rsq_cal   5,480      2,528       52%          87.3 x 177.1    91.6 x 181.4
========  =========  ==========  ===========  ==============  ================

Both partitions came out wider than planned. The calendar netlist holds
42,650 cells where 18,000 were estimated, and the bank's scan flip-flops add
397 um\ :sup:`2` to the 2,756 um\ :sup:`2` that synthesis reports.

2.2 Top
-------

The top die is the partition row plus the spine. Its width is four banks, the
calendar partition, four channels of 8.64 um and the margins, rounded up to
0.432 um. Its height is a band of 2.16 um under the partitions, the partition
height, the spine of 120 um and the margins, rounded up to 2.16 um. Section
8.1 derives the spine height. The channels hold rows for the top's cells,
taps and supply straps, and stay under the specification's 12 um.

Every port of the top needs a buffer of its own, and the plane ports join the
banks' pins straight above them. The band holds those 520 buffers, each under
the pin that it serves, in eight rows. With the current abstracts the top die
is 578.880 x 308.880 um, an aspect ratio of 1.87.

3 Macro placement
=================

3.1 Grid
--------

Macros are placed by script on fixed positions found by query. Every origin
lies on the site grid (0.054 um) in x and on a multiple of 2.16 um in y. That
step is a whole number of rows (0.27 um) and of M4 tracks (0.048 um), so the
macros' M4 pins land on tracks. Each macro carries a halo of 1.08 um, and the
rows are cut at the halo so that no cell stands in it. The halo is kept small
on purpose, because the fakeram inputs need about five hold buffers each and
those must stand next to the pins.

3.2 Bank
--------

The nine fakeram_256x64 macros stand in three columns of three. All pins of
the macro are on its left edge on M4, so each column is oriented to face a
logic channel, as this table gives.

==========  ======================  ===========  =======================================
Column      Macros                  Orientation  Pins face
==========  ======================  ===========  =======================================
A, west     ``g_macro[0]`` to [2]   MY           the 14 um channel between A and B
B           ``g_macro[3]`` to [5]   R0           the same channel
C           ``g_macro[6]`` to [8]   MY           the main logic area in the east
==========  ======================  ===========  =======================================

Columns B and C stand back to back, 2.16 um apart, so no cells stand between
them. The stack starts 8.64 um above the core's south edge, and the macros of
a column are 45.36 um apart, which leaves 3.36 um for horizontal wiring
between them. The rows are cut across these gaps, since a rail there gets no
via to the M5 straps. In the first routed bank the gaps held four rows of
cells, and a VSS rail in them ran 50 um unfed and dropped 13.6 mV (1.94%
of the supply, against the partition's share of 1.0%). The free-list fakeregfile_64x64 stands at the east edge,
oriented R0 to face west into the main area, level with the stack top and
below the east end of the spine pins.

The stack stands low because every large bus of the bank runs north to the
spine pins: the receive queue's head, the write broadcast into the edge
registers and the corrected read data. A first placement held the plane
receiver in a 30 um band under the stack, as planned. Its 576-bit queue output
then crossed the macro row, and a global route of that placement overflowed
22,934 times, mostly on M3 and M5. With the stack low and the receiver free,
the receiver lands in the north band beside the spine pins, and the same route
overflowed 22 times. Section 8.2 gives both routes.

3.3 Calendar
------------

The nine fakeregfile_128x64 macros stand in two columns at the west and east
edges of the core, facing the central channel that holds the calendar and
reassembly logic. Five macros fill the west column at a pitch of 34.56 um, so
their halos overlap and the column acts as one block. The macros are found by
instance name and placed as this table gives, from the north.

=====  ======================  ======================
Row    West column, MY         East column, R0
=====  ======================  ======================
1      PLINK 0                 PLINK 1
2      LINK 0                  LINK 2
3      LINK 1                  HT 1
4      HT 0                    CTX
5      TAIL
=====  ======================  ======================

LINK and HT take the middle rows, next to the walk logic between the columns.
PLINK stands at the top, next to the output walker and the dequeue pins. A
placement with the three LINK macros stacked in the west column measured the
LINK loop at 870 ps, against 795 ps with LINK 2 across the channel, so the
arrangement above was kept. The flow stops with an error if a name pattern
(``*u_*plink*``, ``*u_*link*`` without PLINK, ``*u_*ht*``, ``*u_*tail*``,
``*u_*ctx*``) finds another number of macros than planned.

3.4 Top
-------

The partitions stand in one row on the band above the top's core edge, from
west to east u_bank0, u_bank1, u_cal, u_bank2 and u_bank3. The west banks are R0 and the
east banks MY, so that every bank has its spine pins at the end of its north
edge that faces the hub. A partition placed R0 sits on a multiple of 0.144 um,
so that its M3 and M5 pins lie on the top's tracks. A mirrored partition is
placed so that its right edge, less 18 nm, falls on a multiple of 0.144 um;
its mirror axis then takes the M3 tracks (9 nm + 36 nm steps) and the M5
tracks onto the top's own. For that, every level lays its M5 tracks at
9 nm + 48 nm steps, in place of the platform's 12 nm offset: with the
platform's tracks the M3 and M5 grids have no mirror axis in common, a
mirrored bank's M5 pins sat 6 nm off the top's tracks, and the detailed
router found no access point on them, since the M5 width table has no
width between 24 nm and 120 nm to reach into the pin. The floorplan check
of the top holds every partition pin shape to the top's track of its
layer.

The ingress stages and the control registers are guided into regions of
the spine by instance name. In global placement the cells of a region stay
inside it, and other cells may still use the room. The regions are removed
before legalization (section 6). The regions are given in this table.

=========  ==========================================  =================================
Region     Instances                                   Box
=========  ==========================================  =================================
control    ``u_axi``, ``u_regs``                       west end, 60 um wide
ibus_west  ``u_ibus_west``                             one third of the width, 40 um wide
ibus_east  ``u_ibus_east``                             two thirds of the width, 40 um wide
=========  ==========================================  =================================

Without the ingress regions the two stages could stand anywhere on the line
from the west to the east pins at the same wire length. The hub, the read
crossbar and the output stage have no region, because their buses draw them
above u_cal. A hub region crowded its cells against its edges, where the
global route overflowed (section 8.1).

The write stage copies (Top level micro-architecture, section 2.8) have the
same freedom, but regions did not serve them: a 30 um region of one copy
read a negative free area in global placement, which diverged (run 221).
``flow/guides.tcl`` therefore places them after the power grid. It traces
each ``wr_`` pin of a bank back to its driving flop, and stops if a pin has
none, if a flop drives the pins of two banks, or if a bank has other than
585 such pins. It puts each copy on legal sites, at a quarter of them, in a
column 40 um wide over the middle of the bank's pins, from the first row
70 um above the partitions' halo. The flops are fixed for global placement
and freed by the place stage before setup repair. The first cycle of the
write then carries the wire from the hub, and the second drops straight
down to the bank. The global route's overflow after ten rounds is given in
this table for the columns tried (The top on the partitions' current views,
with and without write stage, sections 4 and 6).

=====  ==========================================================  ========
Run    Columns                                                     Overflow
=====  ==========================================================  ========
220    none (no write stage)                                       765
221    midway from the hub to every bank, 20 um up, half the       19,040
       sites
222    midway to the far banks, over the near banks' pins, 40 um   1,339
       up
224    over every bank's pins, 40 um up                            984
225    over every bank's pins, 60 um wide at a sixth of the        1,130
       sites, 55 um up
223    over every bank's pins, 70 um up                            343
=====  ==========================================================  ========

Midway columns put the near banks' copies inside the hub (run 221). Every
overflow of these runs lies on the horizontal layers in the lower half of
the spine beside the hub, and the columns at 70 um leave that band to the
spine's buses.

4 Pins
======

Pins are placed after a rough placement of the cells, so that each lands near
its logic, at two-track spacing on the layers given below. The bank's pins
are given in this table.

=========================================================  ======  =======  ============================
Ports                                                      Edge    Layers   Span
=========================================================  ======  =======  ============================
``plane_*``                                                south   M3, M5   whole edge
``rx_*``, ``wr_*``, ``rd_*``, ``fs_*``, ``ev_*``           north   M3, M5   east 72 um, 1,721 pins
``clk``, ``rst_n``, ``scan_*``, ``bank_id``
=========================================================  ======  =======  ============================

On M3 and M5 at two-track spacing the edge holds 13.9 and 10.4 pins per um.
Every port of the calendar partition is on its north edge, on M3 and M5,
and its scan ports stand together in the last 12 um at the east end, so
that each chain, which ends near its scan input, also ends near its scan
output. The top's pins are given in this table.

=================================================  ======  =======  ======================================
Ports                                              Edge    Layers   Span
=================================================  ======  =======  ======================================
``planeN_*``                                       south   bank's   under the plane pins of u_bankN
``pkt_*``, ``clk``, ``rst_n``, ``time_now``        north   M3, M5   120 um over the hub, evenly in order
``ibus_in_*``                                      west    M4, M6   spine, above the lowest 20 um
``axi_*``, ``clk_axi``, ``rst_axi_n``, ``scan_*``  west    M4, M6   lowest 20 um of the spine
``ibus_out_*``                                     east    M4, M6   spine
=================================================  ======  =======  ======================================

Each top plane pin is placed at the x of its bank pin and on the same layer,
so that the link is one straight wire of 2.16 um. M6 joins M4 on the side
edges, because M4 alone holds 10.4 pins per um and the west edge carries 841
pins in the spine.

5 Power grid
============

5.1 Straps
----------

Partitions route on M1 to M6 and bring their supply pins out on M6. The top
routes to M7 and joins every partition from its M7 straps to the partition's
M6 pins. The grid is given in this table.

=====  ========  ==========  ========  ==========  ==========================================
Layer  Width     Spacing     Pitch     Levels      Use
=====  ========  ==========  ========  ==========  ==========================================
M1     0.018 um  \-          0.54 um   all         cell rails
M2     0.018 um  \-          0.54 um   all         cell rails
M5     0.120 um  0.072 um    5.4 um    all         straps, joined to the macros' M4 pins
M6     0.288 um  0.096 um    5.4 um    all         straps, the partitions' supply pins
M7     0.544 um  4.496 um    10.08 um  top         straps over the whole die, supply pins
=====  ========  ==========  ========  ==========  ==========================================

The memory supply pins are horizontal M4 bars, tied to the M5 straps that
cross them. The M6 to M7 via arrays get a cut pitch of 0.34 by 0.08 um,
because pdngen otherwise packs the V6 cuts 34 nm apart where the rules ask
for 45.

5.2 IR budget
-------------

The specification's static IR-drop limit of 3% per rail is shared out between
the levels, since the drop inside a partition adds to the drop in the top, as
this table gives.

========  =====  ==========  ===========================================
Level     Share  At 0.63 V   Fed from
========  =====  ==========  ===========================================
rsq_bank  1.0%   6.3 mV      its M6 supply pins
rsq_cal   1.0%   6.3 mV      its M6 supply pins
rsq_top   2.0%   12.6 mV     points on the M7 straps, 40 um apart
========  =====  ==========  ===========================================

The top takes the larger share because its straps carry the current of all
five partitions.

The M5 pitch was set from a vectorless estimate on a placed bank, with an
activity of 0.2 at the inputs, ideal clocks, the slow corner and the supply
pins as sources. It is an estimate, since the workload's activity and the
clock tree were not in it, and the macros drew their typical-view power. The
worst drop sat under the CRC and check-bit trees of the plane receiver, where
the XOR cells draw 20 to 40 uW each, as this table gives.

=========  =========  ==========  ==========
M5 pitch   M6 pitch   Worst drop  Share used
=========  =========  ==========  ==========
5.4 um     5.4 um     11.3 mV     1.80%
2.7 um     5.4 um     5.2 mV      0.82%
2.7 um     2.7 um     5.1 mV      0.81%
=========  =========  ==========  ==========

The drop lay half in the rails between straps and half in the straps, so the
M5 pitch was first halved and the M6 pitch kept. The first routed bank's
sign-off run, on the workload's activity, then read at most 0.4 mV away from
the stack gaps (section 3.2), against 5.2 mV in the estimate, whose activity
of 0.2 at every input lies far above the workload's. At 2.7 um the M2 to M5
via stacks stood every 1.35 um along each rail, and the detailed route of
that bank took 2 h 40 min (section 8.2). The M5 pitch is therefore 5.4 um
again. No estimate was made of the top's share before its first sign-off
run (section 5.3).

5.3 Edges of the partition row
------------------------------

The top's first routed database read 4.09% of static drop on VDD and 4.63%
on VSS at sign-off, against its 2% share (run 199), and the drop lay at the
two edges of the partition row, not in the spine (under 0.6%):

- The band of port buffers under the partitions is four rows clear of their
  halos. With the M6 pair at an offset of 0.513 um its VDD strap met the
  halo, pdngen kept 32 nm of it and placed none of its M5 to M6 vias (90
  ``PDN-0110`` warnings at y 2.304 um), and the band's VDD rails were fed
  along M1 and M2 from the channels only. The top lays its M6 pair at an
  offset of 0.413 um, which keeps both straps whole in the band; pdngen
  then warns of no missing via.
- The first row above a partition's halo has its VSS rail on the halo's
  edge, at 186.84 um, and the spine's M5 VSS straps start at 187.357 um, so
  that rail had no via. The power grid stage blocks that row over each
  partition and its halo, and the place stage keeps the block and cuts the
  row there.

On placed databases, with placement parasitics, an input activity of 0.2
and the partitions' power left out (an estimate), the flow's own drop
analysis read 1.90% on VDD and 3.24% on VSS with the old grid (run 199's
placement) and 0.92% and 0.98% with the new one (run 207's), whose worst
points lie in the hub.

5.4 Row ends in the calendar
----------------------------

Between two M5 straps of its net a rail is fed from both sides, so no cell
stands more than 2.7 um from a strap. Where a row ends at a macro's halo or
at the core's edge, the rail past the last strap is fed from one side only,
and a rail that ends L past its strap drops as much as an interior span of
2 L. The calendar's width follows its cell area (section 2), and on the
current RTL the core is 74.304 um wide. Its east macro column then stands
at 68.094 um, the rows beside it end at 67.014 um, and their last straps
stand at 61.920 um (VSS) and 62.112 um (VDD): 5.2 um and 4.9 um of rail fed
from one side. The leaf clock buffers that drive the macros' clock pins
stand at those ends. With the core grid alone, a clean checkout of commit
``daf6d7b`` read 1.21% of static drop on VDD and 1.26% on VSS at
``clkbuf_leaf_4_clk`` (66.474, 125.01) at sign-off, against the 1% limit.

The row-end stage (``flow/pdn_edges.tcl``) runs after the grid, for the
calendar only. It measures, for every row and for both nets, how far each
end of the row lies past the last strap that reaches it. Where that is more
than 2.7 um, it adds a VSS and VDD pair of the core grid's width and
spacing, 42 nm inside the end, over the run of rows that end there, and
pdngen joins the pair to the M2 rails and the M6 straps as an existing
grid. The stage then measures again and stops if an end is still farther
than 2.7 um from a strap. On the current RTL it adds two pairs, beside the
east column from 39.96 um to 179.28 um and at the core's east edge below
it, where the rows ended 3.8 um past their last strap, and leaves every end
within 1.84 um of a strap of both nets. Run 245 signed off with them at
0.79% on VDD and 0.75% on VSS (cal-so19). The worst point is now the supply
pin of HT 1 in the east column (5.50 mV at 72.274, 92.544 um), whose
current is the macro's own 2 mW estimate; the worst cell reads 4.02 mV, at
``clkbuf_leaf_2_clk`` by the west column, whose rows end 1.84 um past their
last strap, and ``clkbuf_leaf_4_clk`` 2.2 mV. The calendar's figures rest
on a typical-only macro view and the macro power of the specification, and
are estimates.

The bank is not given the stage, so that its signed-off layout (bank-so20)
stands. On its floorplan the stage, run with ``REPORT_ONLY=1``, finds rows
that end up to 4.27 um past their last strap at three edges, and the
bank's drop at sign-off is 0.43% on VDD and 0.56% on VSS.

6 Placement
===========

The place stage runs these steps.

1. The synthesis buffers are removed, and every port gets a BUFx2 buffer.
   The buffer of ``scan_en`` is taken out again.
2. Global placement at a target density of 0.55, timing-driven, in the
   partitions, and at 0.35 without timing at the top. At the top, the band over u_cal and the upper 40 um of the
   channels are soft blockages at a density of 20% during global
   placement, and 48 rows above that band at 50%. The spine regions and
   soft blockages are then removed, the channels and a 4.32 um band above
   the partitions' spine pins are blocked, the rows and taps inside them
   are cut out, and the cells are legalized out of them with 2 sites of
   padding on each side.
3. Scan chains stitched by location (``flow/scan_stitch.tcl``). Each
   chain runs out over every second flop of its bands and back over the
   others, so that it ends near its scan input, with a buffer at its
   ``scan_out`` port and one beside its last flop. A chain whose last flop
   is more than 20 um from its ``scan_out`` ends on its domain's flop
   nearest that port instead. A scan input without a buffer gets one at
   its port. The ``scan_en`` buffer is inserted beside its port.
4. ``check_setup``, which must be clean once the chains are stitched.
5. ``repair_design``, with fanout held to 32 in the calendar and the top,
   and at the top with a slew limit of 320 ps on every pin and the HB
   delay cells barred until hold repair. At the top, the buffers that
   this repair put at the partitions' edge are then lifted into the spine
   (``flow/lift.tcl``): the buffers from 10 um below the partitions' top
   edge to 15 um above the pin band are joined into trees by the nets
   between them; each tree that reaches a partition's pin and has at most
   eight loads outside it is moved, whole, to a height of its own, the
   trees being sorted by their mean x and dealt round the lower 60 um of
   the spine in steps of two rows; a tree whose setup slack is then below
   0 ps goes back where repair put it; and the cells are legalized.
   Before the lift, the same script adds a tap to every row wherever a
   site lies more than 25 um from one, since the cut at the keep-outs
   leaves pieces with no tap (one of 6.5 um over the channel between
   u_bank0 and u_bank1 held 4 cells on run 220) and pieces whose nearest
   tap is far off (13 cells of run 223 over 30 um from a tap, up to
   40.7 um, in the first rows above the halo). A piece too short for a tap
   is removed. The last legalization moves the cells off the new taps.
   Then
   ``repair_timing`` for setup on the worst tenth of the failing endpoints
   and for hold with a 10 ps margin, with the slow and fast corners
   loaded. At the top, setup is repaired and
   reported with the partitions' clock pins set where the balanced tree
   will clock them (section 7.2).
6. Detailed placement, ``check_placement`` and ``check_power_grid``.

The synthesis buffers go first, because with the calendar's 7,639 of them the
placer's rebuffering pass made no progress in ten minutes. A net that a port
drives gets no repair, and the top's ports run hundreds of um, so every port
is buffered. In the first routed bank 84 ports met logic without a buffer.
``buffer_ports`` leaves the ``scan_out`` ports alone while a tie drives them,
so the stitch adds their buffers. Without the one beside the last flop, two
chains ended on ``rd_data`` flops whose QN drove 70 um of wire to the port,
and those outputs missed setup by 35 ps after the clock tree. The plane ports' buffers stand in the band under the
banks (section 2.2). The buffer of ``scan_en`` drives 9,677 pins, and the
placer's rebuffering stopped on it with RSZ-2008, so it is inserted only after
global placement and left to ``repair_design``.

The top is placed without the timing-driven mode. Its rebuffering stopped
with RSZ-2008 on a long spine net that it had buffered itself, and every path
of the top into a partition starts at a flip-flop, so the top relies on the
repair that follows. The spine regions guide global placement only. With them kept, the
legalizer had not finished the top after 15 minutes. Without them it took
39 s and moved no cell more than 36 um.

The slow corner reads the SS views and the fast corner the FF views of the
RVT, LVT and SLVT cells. The macros have a typical view only, which both
corners read, with the 10% derate that the constraints add. The platform bars
every cell with ``xp`` in its name, which also bars the HB delay cells. The
flow frees them again, because the fakeram inputs need about 50 ps of hold at
both corners.

Scan enable is left free in the constraints, so that the shift paths get
their hold repair as well. Setup is repaired and reported in the functional
mode, with ``scan_en`` at 0. With it free, the top's setup repair worked for
20 minutes on a path from ``scan_en`` into the calendar's view that the
functional mode does not have. Setup repair is limited to the worst tenth of
the failing endpoints, because the calendar's first netlist fails at 4,857
endpoints by up to 2.1 ns.

A stage stops with an error on a constraint that matches nothing, an
unconstrained endpoint, an illegal cell or macro, or a supply pin left
unconnected.

7 Placed results
================

7.1 Partitions
--------------

Placed timing is taken at SS with ideal clocks, the scan cells, the clock
gates, 5% OCV and the uncertainties, and must come within 5% of the
1.136 ns period (no worse than -57 ps). The results of the flow as it stands
are given in this table, from the second pass (runs 45 and 54), both with
four threads. The calendar is that of the merge window.

=============================  ==============  ==============
Figure                         rsq_bank        rsq_cal
=============================  ==============  ==============
Worst setup slack, SS          -1.8 ps         -24.9 ps
Total negative slack, SS       -2.3 ps         -53.3 ps
Worst hold slack, SS and FF    +9.6 ps         +10.4 ps
Utilization at floorplan       50.0%           51.8%
Utilization placed             52.2%           52.6%
Placed cells                   18,630          24,629
SLVT share                     7.7%            6.6%
LINK loop (budget 700 ps)      \-              640.5 ps
PLINK loop (budget 700 ps)     \-              587.5 ps
Scan chains                    8 of 680, 681   8 of 681, 682
=============================  ==============  ==============

The figures count every placed cell except taps, and the loops are the read
clock to read address delay plus the address setup time. Placement times are
estimates, since the clocks are ideal and the macros have a typical view only.

Both partitions meet the target. The bank's worst paths are ``rd_data``
outputs, and the calendar's run between its LINK memories, within the loop
budget. In the first pass the worst paths of both ran from the last flop of
a scan chain to its ``scan_out`` port, because a chain ended where its flops
lay and not beside its pin. The chains now run out and back (section 6),
and the calendar's scan ports stand together. The calendar's first netlist
missed by 1.92 ns and was re-pipelined (runs/cal_timing.rst).

7.2 Top
-------

The top is placed with the partitions as blocks, read through their LEF
abstracts and the timing views of their routed databases. The top's clocks
are ideal at placement, and the timer takes each partition's own tree out
of its arcs, the view's maximum clock tree path from an output and its
minimum from an input check. The top's tree will be balanced to the mean
of the rising and falling maximum paths, which clocks a partition's
registers 9 to 86 ps ahead of the top's at SS. For setup, the place stage
therefore sets that difference as a latency on each partition's clock pin,
early for its inputs and late for its outputs (Top placement, spine route
and clock tree, section 8). Hold keeps the timer's own treatment. The
partitions' views set no slew limit on their inputs, so the top gives every
pin the cells' 320 ps.

The results of the flow with the spine of 120 um are given in this table
(run 18).

===================================  ==============
Figure                               rsq_top
===================================  ==============
Worst setup slack, SS                -51.9 ps
Total negative slack, SS             -3,122 ps
Worst hold slack, SS and FF          +10.2 ps
Placed cells                         35,015
SLVT share                           5.5%
Utilization, partitions counted      59.9%
Buffers from ``repair_design``       10,285 on 3,834 nets
===================================  ==============

The worst paths run from a bank's ``rx_valid`` through the hub's plane
choice into the insert descriptor registers (``ins_ts``, ``ins_ctx``). The
choice also selects the 576-bit write multiplexer, and ``repair_design``
splits that select net into a chain of about 30 load buffers, which the path
passes through. Before legalization the setup repair had reached +0.7 ps.
Legalization then moved cells by up to 20 um, 0.9 um on average, many of
them off the north edge of the partitions, where the spine pins draw them.
The figures are estimates, because the partitions are read through views of
their clock tree stage and the macros have a typical view only.

The runs that led to this flow are given in this table, and
runs/top_spine.rst gives the tool's lines.

===  ==============================================  ==============================================
Run  Flow                                            Outcome
===  ==============================================  ==============================================
13   views written from placement                    repair from -5.8 ns did not converge
14   timing-driven global placement                  stopped with RSZ-2008 on a buffer it had added
15   spine regions kept through legalization         legalizer not finished after 15 minutes
16   spine of 82 um                                  -64.6 ps, TNS -3,210 ps, hold +10.1 ps
18   spine of 120 um                                 -51.9 ps, TNS -3,122 ps, hold +10.2 ps
===  ==============================================  ==============================================

7.3 Top clock tree
------------------

The top's tree is built by the partitions' clock tree stage
(``flow/cts.tcl``). Each partition's clock pin is a sink whose insertion
delay its view gives (273 to 276 ps at SS), and the tree builder balances the
top's registers against the partitions' registers behind those pins.

``clk_axi`` has a tree of its own for its 97 registers, which reached them at
about 109 ps at SS, against 672 ps for the core tree. Paths between the two
clocks are timed as synchronous, and with that lag the crossing missed setup
by 272 ps and hold by 543 ps (run 20). After the tree is built, the stage
therefore puts a chain of BUFx4 LVT buffers, the tree's own kind of cell,
at the ``clk_axi`` port, one at a time, until the next would take the mean
arrival of ``clk_axi`` at its registers past that of ``clk`` by more than
half a cell. The means are those of the sign-off's ``mean_clock_arrival``,
at SS. Up to run 185 the chain was of HB4xp67 delay cells, which balanced
SS (seven cells, 626.9 ps against 626.6 ps in run 21) but left ``clk_axi``
up to 140 ps early at FF, since a delay cell slows down from FF to SS by
more than twice and the tree's buffers by about one and a half; in run 185
hold repair could not then mend the AXI read-data registers (-61.3 ps). In
run 187, 23 buffers brought ``clk_axi`` to 650.8 ps against 646.7 ps at SS
and to 380.9 ps against 389.9 ps at FF (Top placement, spine route and clock
tree, section 12.2).

The results of the stage on the placements with the spines of 82 um (run 21)
and 120 um (run 25) are given in this table.

=====================================  ======================  ======================
Figure                                 Run 21, 82 um           Run 25, 120 um
=====================================  ======================  ======================
Worst setup slack, SS                  -88.6 ps                -132.9 ps
Total negative slack, SS               -4,545 ps               -10,850 ps
Worst hold slack, SS and FF            -35.0 ps                -49.0 ps
Clock tree cells                       2,221                   2,344
Hold buffers                           3,663                   530
Delay cells on ``clk_axi``             7                       8
Latency at SS, partition pins counted  361 to 735 ps           398 to 770 ps
Mean latency at SS and FF              671 and 408 ps          722 and 441 ps
=====================================  ======================  ======================

Before repair, about 11,000 endpoints missed hold by up to 145 ps, because
the top's registers spread over about 140 ps. The worst setup paths after
repair run from the register request address into the event counters' clock
gates and clear logic, and from ``scan_in`` ports on the west edge to the
scan inputs of u_bank3, 500 um away. In run 25 the hold repair added 530
buffers and left a hold TNS of -861 ps (RSZ-0064).

8 Spine and routing
===================

8.1 Spine height
----------------

The spine is sized from its worst vertical cut. The top's global route
(``flow/grt.tcl``) uses M2 to M7 with a quarter of every layer's tracks held
back, runs ten rounds of rip-up and reroute, and is kept when it overflows.
Every gcell column is then a cut through the spine, whose demand is the usage
of the horizontal layers M2, M4 and M6 in the spine, against all their
tracks. The script also counts, every 5 um, the nets with pins on both sides
of a cut, which is a lower bound on the demand there. The spines that were
placed and routed are compared in this table (runs 16 to 19 and 26).

=================================  ===================  ===================  ===================
Figure                             82.1 um, 2 rounds    121.0 um, 2 rounds   121.0 um, 10 rounds
=================================  ===================  ===================  ===================
M2, M4 and M6 tracks               5,097                7,540                7,540
Most nets across a cut, placed     5,457 at 225 um      5,599 at 345 um      5,599 at 345 um
Worst routed cut                   7,339 at 343 um      9,551 at 343 um      10,058 at 343 um
Worst routed cut over tracks       144%                 127%                 133%
Overflow                           127,523 or more      118,796 or more      45,108
Gcells over capacity               20,000 or more       20,000 or more       13,426
=================================  ===================  ===================  ===================

With the spine of 82 um the placed nets alone outnumber the tracks, so the
spine was raised. At 62 tracks per um, 120 um is the least height at which
the worst placed cut fits in the three quarters of the tracks that the
router uses (5,599 nets in 7,465 tracks). The spine height is therefore set
to 120 um.

The route at that height still overflows, and the spine is not closed. After
two rounds much of the overflow lies over the north part of the partitions,
beside their spine pins (runs/rsq_top_congestion_82um.png). After ten rounds
the wires have left the partitions, and the overflow stands in two columns
at the edges of the hub region, x = 224 and 344 um, over the spine pins of
u_bank1 and u_bank2 (runs/rsq_top_congestion_121um.png). The rest of the
spine uses 50 to 80% of its tracks away from the hub and 80 to 100% beside
it. At the worst cut the route uses 144% of the M2 tracks and 137% of the M4
tracks, and its demand is 1.8 times the nets that cross there. Every bus of
the four banks ends in the hub region, 120 um wide, so the wiring converges
there. The worst cuts lie at the spine pins of the inner banks, and not
above u_bank1 as the Specification, section 7.2, expects.

With the hub region twice as wide (runs 33 and 34), the placement lost
22 ps and the route after two rounds overflowed as much as before, with a
column at the region's new west edge. Without the hub region (runs 35 and
36), placed timing came within 5.2 ps, and the worst cut fell to 84% of the
tracks after two rounds. The columns follow the edges of the hub region,
where its cells crowd, so the hub region is the next part of the floorplan
to change. Its ten-round route has not been run.

8.2 Bank global route
---------------------

The bank's placement was routed globally on M2 to M6 with three rounds of
congestion repair, before and after the stack was moved, with the results in
this table.

=================================  =========  ========  ========  ==============
Placement                          Overflow   M3 usage  M5 usage  Wire length
=================================  =========  ========  ========  ==============
Receiver under the stack           22,934     62.7%     52.9%     518,377 um
Stack low, receiver free           22         43.9%     33.0%     324,620 um
=================================  =========  ========  ========  ==============

9 Floorplan check
=================

``scripts/check_floorplan.py`` reads a placed database in ``openroad
-python`` and holds it, and the settings that the flow stored in it, to the
floorplan and scan targets. It runs on every landing after the place stage,
as ``make check-floorplan-LEVEL``, and fails on any item in this table.

=====================  ==============================================================
Item                   Rule
=====================  ==============================================================
utilization            at floorplan 50% for rsq_bank and 52% for rsq_cal, within 1 point
halo                   at least 1.0 um on every side, with no cell inside
orientation            memories R0 or MY, partitions as planned in section 3.4
pins face logic        a 2 um strip beside the pin edge lies in the core, free of macros
placement grid         macros on the site grid, their pins on the M4 tracks
pin side               every port on the edge of its interface (section 4)
spine pins packed      bank spine pins within 76 um of the east end
channels, spine        channels at most 12 um, spine at least 80 um high
layers                 signal and clock layers up to M6 in partitions and M7 at the top
supply pins            on M6 in partitions and M7 at the top, no grid above them
chains                 the chain count of ``rsq_pkg``, every scan flop on a chain,
                       chain lengths within one flop in each clock domain
=====================  ==============================================================

``tests/cases/check_floorplan_bad.py`` writes a bank outline with the west
column turned R0, so that its pins face the core edge, a macro off the site
grid, plane pins on the north edge, no halos and no cells, into
``build/tests``. ``make check-floorplan-bad`` runs the check on it and passes
only when the check fails. The check fails on it with 24 items, among them
the orientation, grid and pin-side items.
