.. ---------------------------------------------------------------------------
.. write_stage.rst
.. The top on the partitions' current views, with and without a write stage
.. ---------------------------------------------------------------------------

======================================================================
The top on the partitions' current views, with and without write stage
======================================================================

1 Starting point
================

The partitions were laid out again on the calendar's hold and rate repairs
(runs 218 and 219, partitions_hold_rate.rst), and the top was still built
on the calendar's views of run 214 (run 217). On run 217 the write
broadcast missed setup by 578.2 ps after routing: its buffers stood about
100 um apart but their nets carried about 400 um of wire each, round the
full horizontal tracks over the hub (calendar_time_limits.rst, section 5).
Run 217 also placed 7 cells in a row piece of 6.5 um with no tap.

Two runs were made in this record. Run 220 takes the top of commit
``6fe37de`` from synthesis on the views of runs 218 and 219, with
``make final-rsq_top THREADS_rsq_top=10``, and was stopped after its global
route. Run 221 takes the write stage of commit ``3d6c9c7`` (Top level
micro-architecture, section 2.8) from synthesis on the same views, at five
threads, to its global route.

2 Write stage
=============

Each bank now has its own copy of the write in the top, and the broadcast
crosses the spine in two cycles. The hub judges each write against the
calendar's announce as it arrives, where it had registered it first, so
that the write, one cycle later at the bank, still avoids the read that the
announce names (Specification, section 10, rule 1). The hub's unit bench
now checks that no write leaves the hub one cycle after the announce of its
bank. On the hub with the announce register it fails (``ERROR cycle 434:
write to bank 0 meets its announced read``, and more), and on the new hub it
passes. The twelve bench runs, the unit benches, ``make top-lint`` and the
four-state run pass. The top's function checks on commit ``3d6c9c7``
(``signoff run signoff/rsq_top.toml --only design,bench,coverage,mutants``)
pass: bench 16 of 16, coverage 99.50% of lines and 99.13% of branches, and
the top draw 27 of 30 and 19 of 20 in control. The draw changed with the
RTL: its survivors are 3, 6 and 7, and 94 in control. Survivor 6 (bit 0 of
a constant inverted in the calendar bitmap's ``INDEX(i) < limit_index``) is
new and has not been analysed.

The copies add 2,340 flip-flops and four clock gates: the top synthesizes to
31,721 cells with 14,437 flops, against 27,109 and 12,100.

The copies are placed by ``flow/guides.tcl`` after the power grid: each
bank's ``wr_`` pins are traced to their driving flops (the stage stops if a pin
has no flop, if a flop drives two banks' pins, or if a bank has other than
585 pins), and the flops are put on legal sites at half density in a column
30 um wide, midway between the hub's centre and the middle of the bank's
pins, from the first row 20 um above the partitions' halo, and fixed. The
place stage's spine script frees them before setup repair. On the netlist of
run 220, which has no copies, the stage stops with ``[ERROR FLW-0121]
u_hub.wr_data\[0\]$_DFF_P_ drives wr_ pins of u_bank0 and u_bank1``.

Guide regions were tried first. Each 30 um column read a negative free area
in global placement (``GPL-0302``, uniform density -0.28), and the placement
diverged (``GPL-0307``) twice, with the columns from the halo up and from
20 um above it.

3 Rows without a tap
====================

The tapless row of run 217 is not made by the tap pass but by the place
stage, which cuts the rows at the keep-outs and removes the taps inside
them. The floorplan stage's check of commit ``3a39023`` therefore found
none on run 220 (``[INFO FLW-0005] 0 rows without a tap removed``), and run
220's placement again put 4 cells in the piece ``ROW_684_0`` (y = 186.84
um, x = 117.288 to 123.768 um). The place stage's spine script
(``flow/lift.tcl``, top only) now removes such pieces after the cut. On run
221 it removed that one piece (``FLW-0119``, ``FLW-0120``), and a scan of
the placed database found no row without a tap.

4 Figures
=========

The stage figures are given in this table, in ps. Run 220 ran at ten
threads, run 221 at five and run 222 at fourteen.

=============================  ==================  ==================  ==================
Stage                          Run 220             Run 221             Run 222
=============================  ==================  ==================  ==================
Write stage                    none                midway to every     midway to the far
                                                   bank, 30 um wide,   banks, over the
                                                   20 um above the     near banks' pins,
                                                   halo, half the      40 um wide, 40 um
                                                   sites               up, a quarter
Synthesized top cells, flops   27,109, 12,100      31,721, 14,437      31,721, 14,437
Placed cells, area (um2)       40,354, 105,434     43,931, 106,091     44,459, 106,152
Placement, WNS / TNS / hold    +5.60 / 0 / +9.91   +10.11 / 0 / +9.96  -0.61 / -0.61 /
                                                                       +9.83
Clock tree buffers             2,821               3,072               3,203
Clock tree, WNS / TNS / hold   -46.64 / -215.71 /  -8.99 / -42.16 /    -8.27 / -21.22 /
                               +10.94              +1.68               -43.72
Global route overflow          765                 19,040 (stopped)    1,339 (stopped)
Global route, WNS / TNS /      -797.05 /           \-                  \-
hold                           -254,186.78 /
                               -95.67
=============================  ==================  ==================  ==================

Run 220's worst paths after global route run from the core reset's
register into u_bank0's ``rst_n`` and the event counters' clock gates. The
register is clocked 757.7 ps after the clock's root against 287.2 ps at
u_bank0's pin, and one inverter on 127.6 fF of the reset's tree takes
647.2 ps. At the clock tree the worst path was the hub's select into the
write data, -46.64 ps, with the hub's registers clocked about 750 ps after
the root. Timed again with ideal clocks on run 220's global route (a
session of its own, not the stage's report), the write broadcast read
-137.6 ps into u_bank3 and -122.4 ps into u_bank0, with four BUFx16f
stages on 33 fF to 69 fF each, and the hub's select into its write data
-4.0 ps. The congestion map (top_congestion_220.png) matches run 217's.

Run 221 placed at +10.11 ps, with the hub's select into its write data as
the worst path, and the clock tree reached -8.99 ps. Its global route then
overflowed 19,040 times after ten rounds and stopped (``FLW-0052``). Summed
over 40 um by 20 um tiles of the congestion report, the overflow lies on
the horizontal layers from y = 180 um to 240 um and x = 200 um to 360 um:
2,680 in the tile at x = 320 um, y = 200 um, 2,297 and 2,150 in the two
tiles at x = 200 um, and 1,812 at x = 320 um, y = 180 um. These hold the
near banks' copies (x = 232 um to 262 um and 310 um to 340 um, from
y = 206.8 um), whose midway columns fell inside the hub, and the banks'
spine pins below them (rsq_top_place_221.png). The far banks' columns, at
x = 171 um to 201 um and 372 um to 402 um, are at the edges of those tiles.

Run 222 moves the near banks' copies over their own pins, so that their
wires to the bank are short and vertical, lifts every copy 40 um above the
halo, away from the foot of the spine where the horizontal tracks were
full, and uses a quarter of the sites, in columns 40 um wide. The columns
of u_bank0 and u_bank1 overlap from x = 187.9 um to 205.7 um, where the
two copies share the rows at half of the sites (rsq_top_place_222.png).
It placed at -0.61 ps and reached -8.27 ps after the clock tree, with hold
at -43.72 ps there. Its global route overflowed 1,339 times after ten
rounds, against 765 on run 220 without the stage, and stopped at the
flow's limit of 1,000 (``FLW-0052``) before its timing was read. The
overflow is horizontal (1,316 of it) and lies in the same tiles round the
hub as run 220's: 163 at x = 200 um, y = 220 um, 145 at x = 240 um,
y = 200 um, and 143 at x = 320 um, y = 220 um, against at most 113 in a
tile on run 220. The copies over the near banks' pins thus cost 574 of
overflow where the midway copies of run 221 cost 18,275, but the foot of
the spine round the hub still has no room for them. Run 217 routed in
detail with no violation from 951 of overflow.

5 Copies over every bank's pins
===============================

Runs 223 to 225 take run 222's power grid (commit ``ccfa79f``) and place
every copy over the middle of its own bank's pins, so that the far banks'
columns leave the tiles beside the hub. Each ran with
``make global-route-rsq_top THREADS_rsq_top=5`` in a build folder of its
own, side by side. Run 224 keeps run 222's columns (40 um wide, a quarter
of the sites, 40 um up), run 225 widens them to 60 um at a sixth of the
sites and lifts them 55 um, and run 223 lifts the 40 um columns to 70 um
above the halo, which is about the middle of the spine's height
(rsq_top_place_223.png). The stage figures are given in this table, in ps.

=============================  ==================  ==================  ==================
Stage                          Run 224             Run 225             Run 223
=============================  ==================  ==================  ==================
Columns                        40 um, a quarter,   60 um, a sixth,     40 um, a quarter,
                               40 um up            55 um up            70 um up
Placed cells, area (um2)       43,747, 106,231     43,673, 106,203     43,852, 106,239
Placement, WNS / TNS / hold    +2.93 / 0 / +9.84   +6.29 / 0 / +9.82   +2.30 / 0 / +9.88
Clock tree buffers             3,233               3,239               3,251
Clock tree, WNS / TNS / hold   -19.01 / -86.00 /   -14.41 / -57.75 /   -10.01 / -21.91 /
                               +9.48               -12.88              +9.89
Global route overflow          984 (962            1,130 (stopped)     343 (336
                               horizontal)                             horizontal)
Global route, WNS / TNS /      -376.36 /           \-                  -257.00 /
hold                           -78,366.08 /                            -56,079.95 /
                               -82.72                                  -77.39
=============================  ==================  ==================  ==================

Summed over 40 um by 20 um tiles, run 224's overflow stands where run
222's did (160 at x = 200 um, y = 220 um and 137 at x = 320 um, y = 220 um),
since the near banks' columns are the same. Run 225's wider columns reach
into those tiles and overflowed more (191 and 185 at y = 240 um). Run 223's
largest tile holds 44 (x = 200 um, y = 260 um), against 113 on run 220,
and its whole overflow is less than half of run 220's, which has no write
stage.

Run 223's worst setup paths at its global route are the core reset into
u_bank3 and u_bank2 (-257.0 ps and -205.7 ps), the output stage's count
into ``pkt_data`` (-211.9 ps) and the hub's select into ``hub_wr_data``
(-199.2 ps). No path of the write from the hub's register to a copy, or
from a copy to its bank, is among them. The reset leaves its register
726.3 ps after the clock's root and crosses four BUFx16f wire buffers, the
last of which takes 301.6 ps on 26.3 fF. The hub's select reaches the
write data through two fanout buffers (BUFx2 at 22.1 fF, 324.6 ps) and
two hold cells (HB4xp67, 114.7 ps and 89.2 ps), and the write register is
clocked 60.5 ps before the hub's heads. On run 224 the same select path
is the worst at -376.4 ps. The top is not repaired after its global route
(``flow/global_route.tcl``), so these paths go to the detailed route as
they stand.

The comments of ``flow/guides.tcl`` were rewritten for the committed
columns after run 223 was placed, and its dead midway branch removed. Run
again on run 223's power grid, in a session of its own, the script wrote a
database byte for byte equal to run 223's, so its new content stamps the
same result.

6 Route of run 223
==================

Run 223 went on from its global route with ``make final-rsq_top
THREADS_rsq_top=10``. The detailed route ended with no violation after
eight iterations, five of optimization, two on guide tiles and one on
stubborn tiles (55,505, 17,152, 17,129, 607, 54, 21, 21, then 0), in
1 h 26 min at ten threads and 31.4 GB at its
peak, with 2,524 mm of wire. The finish stage's report on the extracted
parasitics reads:

::

    worst slack max -375.69
    tns max -93641.74
    worst slack min -96.85
    tns min -39048.14

The setup paths are those of the global route, each longer on its routed
wire. The core reset reaches u_bank3's ``rst_n`` through a BUFx16f wire
buffer at x = 370.9 um that takes 436.0 ps on 29.9 fF, and u_bank2's
through a BUFx2 fanout buffer. The output stage's count reaches
``pkt_data`` through a chain of BUFx2 fanout buffers on up to 63.5 fF, with
slews of 312 ps and 254 ps. The hold paths are scan paths from the write
copies' flops into the output stage's ``entry`` registers (``SI``, -84.6
ps at FF), which are clocked 201 ps after the copies.

A probe on the routed database, with its extracted parasitics held (a
session of its own, not a flow stage), resized the four BUFx2 buffers of
the count's tree to BUFx12f and BUFx6f. The path into ``pkt_data[13]``
went from -368.9 ps to -105.5 ps, while the reset path stayed the worst at
-375.7 ps. A sizing round on the routed wires would therefore take most of
the count's loss, and the reset needs a buffer near u_bank3's pin or a tree
of its own.

The sign-off command then ran on the final database and GDS in two runs
of ``--only``, side by side: top-so4a with the logic, layout and timing
checks at nine cores, and top-so4b with drc and lvs at five. The results
are given in this table.

=============  ======  ===================================================
Check          Result  Figures
=============  ======  ===================================================
size           pass    31,716 synthesized cells
structure      pass    2 constant outputs and 18 unread inputs, as listed
crossings      pass
grid           pass
placement      open    13 cells more than 30 um from a tap in their row,
                       up to 40.716 um (section 7)
power          pass    46.2 mW of the top's own cells on the workload at
                       TT (estimate)
macros         pass
parasitics     pass
electrical     open    3,697 pins over 320 ps of slew at SS (up to 0.993
                       ns), 4 head-copy outputs over 46.08 fF
slack          open    setup -375.7 ps at SS (764 of 32,006 endpoints),
                       output setup -167.3 ps, hold -96.9 ps at SS and
                       -84.6 ps at FF (2,427 endpoints), output hold
                       -1.0 ps at FF on ``plane0_credit``
corners        pass
exceptions     pass
clocks         open    port skew 120.6 ps at SS against 56.8 ps (650 of
                       1,848 port registers), clock slew 126.2 ps at TT
                       against 60 ps on 8 head copies
constrained    pass
sdc            pass
ir             pass    static drop 0.45% on VDD and 1.28% on VSS
                       (typical-only memory views: estimate)
routing        pass
levels         open    see below
lvs            pass    GDS metal and vias traced to the cells' pins
drc            pass    the kit's deck on 360 of the die's 1,798 windows,
                       in 6,763 s; 216,882 markers in 15 rules that stock
                       blocks break are not judged
=============  ======  ===================================================

The levels check first found no partition run on the partitions' GDS.
The GDS rule of ``mk/pnr.mk`` follows file dates, and in this run's build
folder the partitions' GDS were written again from their unchanged DEF,
since ``flow/gds.py`` is newer in a fresh checkout. The new files differ
from the signed-off ones only in the write times of their library and
cell records (1 and 131 records of the bank's, 1 and 193 of the
calendar's, by a record-by-record comparison), so the top's GDS holds the
same geometry. With the signed-off files put back, levels reads that the
partitions' runs (bank-so15 and cal-so15) predate the write stage's
changes to ``rtl/rsq_top.sv`` and ``rtl/rsq_hub.sv``, which they read
through the top's bench. Both partitions are to be signed off again on the
current RTL. Gatesim, equiv, rtl, rebuilt, goals, faults and record were
not run.

A second probe (run 226) ran the top's two repair rounds of
``flow/repair_route.tcl`` on run 223's global route, each with a whole
global route after it, at four threads in a folder of its own. The rounds
changed 4,573 and 931 cells and took setup from -257.0 ps to -230.7 ps and
then -238.6 ps, and the TNS from -56,080 ps to -18,447 ps, but hold went
from -77.4 ps to -134.6 ps and the overflow from 343 to 608. The rounds
have no hold repair, and were not taken further.

7 Taps in the cut rows
======================

Sign-off's placement check on run 223 (section 6) found 13 cells more
than 30 um from a tap in their row, the worst ``_28116_`` at x = 410.508 um,
y = 187.11 um, 40.716 um from the tap at x = 451.224 um. The rows from
the partitions' halo up through the pin band keep only the taps that stood
outside the keep-outs, and in the row at y = 187.11 um these are at
x = 151.8 um, 451.2 um, 551.0 um and the row's ends. The place stage's
spine script now adds a tap wherever a site of a row lies more than 25 um
from one, and removes only pieces too short for a tap. Probe 227 placed
run 223's power grid again with it, at four threads: 46 taps were added,
the farthest cell from a tap in its row stands 24.9 um away (a scan of the
database by the same measure found 40.716 um on run 223), and placement
reads -7.49 ps against +2.30 ps, after the legalizer moved the cells off
the new taps.

8 Not run
=========

- The timing of run 222's global route, which the overflow limit stopped,
  and of run 225's.
- Detailed route of runs 220, 221, 222, 224 and 225.
- A sizing and buffering round on run 223's routed wires, and a tree of its
  own for the core reset. The probe of section 6 resized cells with the
  parasitics held, and no wire was routed again.
- Hold repair of the scan paths from the write copies into the output
  stage.
- The sign-off command's gatesim, equiv, rtl, rebuilt, goals, faults and
  record checks on run 223, and its function checks, which ran on the same
  RTL as fn18.
