.. ---------------------------------------------------------------------------
.. top_route_eco.rst
.. The partitions signed off again, the GDS rule, and the top's route ECO
.. ---------------------------------------------------------------------------

=====================================================================
The partitions signed off again, the GDS rule and the top's route ECO
=====================================================================

1 Starting point
================

Run 223 routed the top on the current RTL with no router violation, and its
sign-off (top-so4a and top-so4b, write_stage.rst, section 8) left five
checks open: slack (setup -375.7 ps, hold -96.9 ps), electrical (3,697 pins
over the slew limit), clocks (port skew 120.6 ps against 56.8 ps, clock
slew 126.2 ps against 60 ps at TT), placement (13 cells more than 30 um
from a tap) and levels (the partitions' own runs predate the write stage's
change to the top's RTL, which their benches read). The top had no repair
on its routed wires.

This record covers the partitions' sign-off on the current RTL, the GDS
rule, the route ECO stage of the top, and run 228, the top laid out again
from its placement with the taps of commit ``a693909`` and the new stage.

2 GDS rule and the partitions' sign-off
=======================================

The GDS rule of ``mk/pnr.mk`` followed file dates, and ``flow/gds.py``
wrote the time into each record, so a fresh checkout wrote the partitions'
GDS again with new bytes and the same geometry. The rule now follows a
content stamp of the DEF, ``flow/gds.py`` and, at the top, the partitions'
LEF and GDS files, and the records are written with zero times (KLayout's
``gds2_write_timestamps``). The bank's GDS written twice from the same DEF
is identical byte for byte. ``make final-rsq_bank final-rsq_cal`` in the
main build folder then wrote both partitions' GDS once, with no other
stage run.

Both partitions were then signed off on the current RTL and these GDS
files, with ``signoff run -j 3 --record``, side by side:

- bank-so17: ``SIGNOFF PASS rsq_bank``, 27 checks, in 1,643 s; setup
  +8.1 ps, hold +5.1 ps, power 66.8 mW on the top's workload (68.5 mW in
  bank-so15, before the write stage).
- cal-so16: ``SIGNOFF PASS rsq_cal``, 27 checks, in 2,224 s; setup
  +18.0 ps, hold +7.7 ps, power 71.6 mW.

Their figures are in ``runs/signoff.csv``. The calendar's bench figure
``clamp_burst_change_per_cycle`` reads -0.0073, as the function checks on
the write stage's RTL had read.

3 Run 228 to global route
=========================

Run 228 takes the top's netlist and power grid of the main build folder
(``make place-rsq_top``, then ``cts-rsq_top`` and ``global-route-rsq_top``,
all at ``THREADS_rsq_top=8``); the place stage is new because
``flow/lift.tcl`` adds taps to the rows cut at the keep-outs, and the write
stage and power grid were redone since ``flow/guides.tcl`` changed after
run 222's grid.

- placement: 46 taps added, setup -7.5 ps, hold +9.9 ps, 43,852 cells,
  as probe 227;
- clock tree: setup -2.5 ps, hold +8.8 ps, 3,265 tree buffers, sinks
  from 312.4 to 728.6 ps at SS (the partitions' pins the earliest);
- global route: overflow 375 after ten rounds, setup -308.0 ps (TNS
  -61,847 ps), hold -111.8 ps.

4 Port registers on the routed tree
===================================

The clocks check holds every register on a port path within 5% of the
period (56.8 ps) of their mean arrival, at each corner. On run 223 the
port registers of the core clock fall in a few groups, each under its
own clock gate. At the clock tree stage and on the routed wires they read
(SS, ps):

======================  =========  =============  ==============
Group                   Registers  Clock tree     Routed
======================  =========  =============  ==============
ibus west stage         640        694 (683-704)  649 (644-654)
ibus east stage         640        741 (726-752)  774 (762-781)
output stage pkt_data   506        737 (713-778)  759 (747-783)
AXI request registers   about 60   about 701      about 695
all, with 5 partitions  1,909      721            724
======================  =========  =============  ==============

The two ibus stages, each 20 um wide and 100 um tall at x = 175 um and
x = 376 um, were 46 ps apart at the clock tree stage and 125 ps apart on
the routed wires: the west stage's subtree got 45 ps faster and the east
stage's 34 ps slower. The tree builder balanced both clock gates with
chains of BUFx16f delay buffers (12 on the west gate's path from the root,
13 on the east gate's) on placement estimates at M5's resistance, while the
router put the tree on M4 to M7.

The route ECO stage therefore trims the port registers on the routed
tree (``flow/clock_trim.tcl``). Each port register is taken to the root
of its subtree: its clock gate, or the tree buffer that drives it. A
subtree whose port registers come more than 20 ps ahead of the mean gets
one LVT BUFx4 at its root's clock input, and the arrivals are read again,
up to eight passes. Only delay is added. On run 223's routed database,
with the extracted parasitics and no routing of the new nets (probe
230), seven passes added 16 buffers, of them 5 in front of the west
stage's gate, and took the mean from 725.5 ps to 761.8 ps and the
farthest port register to 32.0 ps from it at SS and 31.7 ps at FF.

5 Slow clock edges
==================

On run 223's routed tree 26 register clock pins read more than 60 ps of
slew at SS, with 137.1 ps the worst (126.2 ps at TT in top-so4a), on
head-copy leaf nets whose sinks the tree builder had clustered over up to
146 um in one row; the worst net carries 208 um of wire, 124 um of it on
M6. The stage splits each leaf net with a register clock pin over 55 ps at
SS: its loads are cut in two along the longer side of their box, and each
half gets a buffer of the leaf's own kind at the half's centre. On run 223
(probe 230) nine nets were split, and no register clock pin other than
three partition clock pins stayed over 55 ps, with the new nets' wires not
yet routed. The partitions' clock pins are not register pins of the top
and the clocks check does not count them; u_bank3's reads 192.6 ps at SS.

6 Repair on the routed wires
============================

The stage then repairs slew and capacitance (``repair_design``, delay
cells barred as in the top's earlier stages), sizes cells on failing
setup paths (no new buffer), puts repeaters on long wires of failing
paths, repairs hold with the two smaller delay cells, and sizes again.
Before this session the stage had not run at the top.

The repeaters answer wires that sizing cannot mend: on run 223 the core
reset's net ran 206 um on M3 and 31 um on M5, and its wire from one buffer
to the next in front of u_bank3 took 308 ps at SS. On every failing path
the wire with the largest delay over 80 ps gets one BUFx12f for each
80 ps, spread evenly along the line from its driver to its load.

Probe 229 ran the stage as it stood before this record, without the
clock steps and repeaters, on run 223: ``repair_design`` inserted 2,972 buffers,
sizing took setup from -375.7 ps to -218.3 ps, and hold repair took hold
from -96.9 ps to -12.1 ps with 3,200 cells, all timed with the extracted
parasitics of the unchanged nets and none for the new ones. Its
incremental global route of 15,905 nets then ran about 47 minutes with
the router's fifty rounds and was stopped. Probe 231 ran the stage with the
clock steps and repeaters up to its detailed route: after sizing -242.6 ps
on the reset into u_bank3, after 13 repeaters -20.2 ps on a plane input of
u_bank1, and hold +8.0 ps after 1,094 cells, again before any new net is
routed; its incremental global route of 14,200 nets ran 44 minutes with
ten rounds and was stopped. The top's stage therefore routes every net
globally again after the repair, as the global route stage does, and the
detailed router routes the nets that have no wires.

Probe 232 ran the stage in that form on run 223, again up to its detailed
route: the same repairs, then the whole global route of about 6 minutes at
four threads (the probe started at 01:40, its repairs took about 11
minutes as in probe 231, and it wrote its database at 01:58). Its
extraction read the 14,200 repaired nets without wires, so its timing
report is not a result.

7 Run 228's route ECO
=====================

Run 228's detailed route took 1 h 55 min at eight threads (30.8 GB peak)
and left no violation; on its extracted wires, before the stage, setup
read -471.0 ps (TNS -121,576 ps) and hold -132.0 ps. The stage was then
run five times on it, each from the routed database:

- The first two runs stopped with ``missing close-bracket`` in the
  repeaters: the line that read a port's pin box nested one bracket too
  many, and only a failing path from or to a port took it, which run 223's
  probes had not met. The first run's change to the names of nets with
  brackets did not touch the fault; the second mended it.
- The third run added a second trim phase for single early registers and
  a lift of late registers. Its clock steps split 10 leaf nets, and the
  trim passes left every subtree within 20 ps of the mean while two
  registers, ``deq_credit`` and ``ev_pkts_out``, stood 91.3 ps after it
  at SS on a split leaf; the lift took them up two levels to 132.6 ps
  ahead of the mean, and the run was stopped.
- The fourth run lifted only where the buffer's input stayed within the
  window: those two registers were lifted once and stood at +52.6 ps at
  SS, and the farthest port register at FF read 61.4 ps from its mean,
  over the 56.8 ps of the check. It was stopped.
- The fifth run lifts where the buffer's input stays within twice the
  window. It made the same lifts as the third run and read the same 132.6
  ps ahead of the mean at SS (82.3 ps at FF): the buffer's input pin at
  744 ps lies at the end of 108 ps of its input net's wire, while the
  lifted clock pin, with no wire of its own yet, is timed at that net's
  driver. The test therefore does not bound the lift, and the figure
  leaves out the new wire, whose length only the reroute gives. The run
  went on: it locked 56,710 cells, rerouted 12,952 nets globally, and its
  detailed route met 98,711 markers at 70% of its first iteration, where
  run 228's whole detailed route had 54,656 after its first iteration and
  none after its tenth. It had not ended when this record was written.

Each run's timing before the reroute, in the third and fourth runs: after
``repair_design`` (3,395 buffers, 377 resized) and sizing, -302.7 ps on
the reset into u_bank3; after 16 repeaters and sizing, -67.4 ps at
``hub_wr_data[148]``; hold +8.0 ps after 1,680 delay cells. The timer warns
that it has no estimated parasitics for the new nets (``EST-0027``), so
these figures leave out every new wire.

8 Every level rebuilt
=====================

Runs 233 to 235 rebuilt every level from synthesis in an empty build
folder, with the commands of ``make`` alone: ``make -j2 signoff-rsq_bank
signoff-rsq_cal abstract-rsq_bank abstract-rsq_cal THREADS=7
SIGNOFF_JOBS=3`` for the partitions, and ``make route-rsq_top
THREADS_rsq_top=8`` for the top once both partitions' views stood. The
partitions repeated runs 218 and 219 stage by stage, as this table shows
(ps).

=============================  ===================  ===================
Stage                          Run 233 (bank)       Run 234 (calendar)
=============================  ===================  ===================
Placement, WNS / TNS / hold    -15.82 / -26.19 /    -2.85 / -7.06 /
                               +9.11                +10.79
Clock tree, WNS / TNS / hold   -0.75 / -1.18 /      -2.79 / -32.94 /
                               +11.40               +12.73
Global route, WNS / hold,      +1.70 / +15.02       +18.32 / +15.09
after repair
Finish, WNS / hold             +12.04 / +5.10       +17.97 / +8.92
=============================  ===================  ===================

Both passed sign-off again on the same RTL, with every figure of
``runs/signoff.csv`` unchanged (bank-so18 and cal-so17, ``SIGNOFF PASS``,
27 checks each). With the bench's raise_order test added to run 4
(Verification plan, section 5) they passed once more (bank-so19 and
cal-so18). The calendar's draw then caught 27 of 30 and 16 of 20, with
survivor 15 caught.

The top repeated run 228 through its clock tree: placement -7.49 ps
(TNS -7.49 ps, hold +9.88 ps, 43,852 cells) and clock tree -2.45 ps
(TNS -5.13 ps, hold +8.78 ps, 107,858 um2). Its global route did not
repeat. It left 376 of overflow against 375 and read -398.2 ps (TNS
-92,466 ps) against -308.0 ps, with hold at -111.7 ps in both. The cause
was not traced; the partitions' global routes on the same machine
repeated exactly. The worst path is now the hub's select into
``hub_wr_data[155]``:

::

    754.18  clock network delay (propagated)       u_hub.head_valid[2]
    255.64  fanout2598/Y (BUFx12f, 9.29 fF)         wire ahead of it
    130.38  wire2540/Y (BUFx12f, 19.19 fF)
    605.99  clock network delay (propagated)       hub_wr_data[155]
   -398.16  slack (VIOLATED)

Its launch register is clocked 148 ps after its capture register, and two
wires ahead of repeaters take about 220 ps and 95 ps.

The detailed route ended with no violation after its ninth iteration
(54,475 markers after the first and 17,663 after the second) in 1 h 30 min
at eight threads, with a peak of 30.7 GB. On its extracted wires the top
reads -495.3 ps of setup (TNS -153,897 ps) and -137.9 ps of hold, against
-471.0 ps and -132.0 ps on run 228. The routed top is drawn in
rsq_top_route_235.png.

9 Route ECO with a whole detailed route
=======================================

The route ECO stage now removes every signal wire of the top before its
detailed route, so the router routes the whole top from the stage's whole
global route, as the route stage does. Run 228's fifth ECO run had met
98,711 markers at 70% of its first iteration with the unchanged nets' wires
kept, while the whole detailed route of the same spine met 54,656 after
its first iteration and ended clean after ten.

The clock trim's lift of a late port register now takes the arrival at the
input pin of the buffer that the register is lifted past, in every
corner, as the register's estimate for the next lift, the mean and the
reported figures. On run 228 the lifted pin, with no wire yet, was timed
at its new net's driver, 132.6 ps ahead of the mean, while the buffer's
input stood 24.8 ps ahead of it.

10 Probe 236 on run 235
=======================

Probe 236 ran the stage as committed on run 235's routed database and its
extracted parasitics, in a folder of its own at eight threads, up to its
detailed route. Its steps read as follows.

- Clock steps: 8 leaf nets split (the worst at 154.1 ps of slew at SS on a
  head copy's leaf of 137 um), then ten trim passes over the 1,846 port
  registers of the core clock in 15 subtrees, with 14 trim buffers. The
  mean rose from 719.6 ps to 758.2 ps at SS and the spread fell from
  223.2 ps to 120.3 ps. Three late registers were lifted one level
  (``deq_credit`` and ``ev_pkts_out`` from 858.9 ps to an estimate of
  820.5 ps, ``ibus_out_valid`` from 791.3 ps to 756.3 ps), and the first
  two once more, to 744.4 ps. With those three at their estimates, the
  farthest port register stands 19.6 ps from the mean at SS and 32.5 ps
  at FF, against the 56.8 ps of the check.
- Repair: ``repair_design`` fixed 3,356 slew and 8 capacitance misses with
  3,419 buffers and 363 resized cells; sizing took setup from -495.3 ps
  (763 failing endpoints) to -245.4 ps (83); 21 repeaters on 15 wires and
  sizing took it to -48.0 ps at ``hub_wr_data[148]``; hold repair put in
  1,683 delay cells for +8.0 ps, and the last sizing left -46.6 ps.
- 7,795 new or resized cells were legalized with 56,697 cells locked
  (largest move 9.4 um), 13,332 nets changed, and the wires of the other
  55,600 nets were removed for the whole detailed route.

Every timing figure after the clock steps leaves out the new nets' wires
(``EST-0027``), so these figures are not results. The whole global route
then took about 20 minutes at eight threads and left 607 of overflow,
against 376 in run 235's own global route. No detailed route was run.

11 Calendar placed with the repairs of DR-29 to DR-31
=====================================================

Run 237 placed the calendar on the RTL with the repairs of DR-29 to DR-31
(``make place-rsq_cal THREADS=7``), to read its list loops against the
700 ps budget with the walk's new due test in the LINK select. The loops
and the placed timing are given in this table (ps).

=========================  ===================  ===================
Figure                     Run 234              Run 237 (repaired)
=========================  ===================  ===================
LINK loop                  720.3                621.9
PLINK loop                 669.2                693.7
WNS / TNS / hold           -2.85 / -7.06 /      -0.31 / -0.31 /
                           +10.79               +9.37
Placed cells, area (um2)   26,913, 6,853        27,277, 6,895
=========================  ===================  ===================

Run 234 repeats run 219, whose LINK loop at placement is over the budget
by 20.3 ps while the calendar meets its clock at sign-off. The loop is a
path through a typical-only macro view, so these figures are estimates.
The placed calendar is drawn in rsq_cal_place_237.png. Taken on through
its clock tree and global route (``make global-route-rsq_cal THREADS=7``),
run 237 read +0.41 ps (hold +13.40 ps) after the tree, and -44.50 ps
before and +19.03 ps after the global route's repair (hold +15.01 ps),
with no overflow, against +18.32 ps and +15.09 ps on run 219. Its detailed
route, finish and sign-off were not run.
