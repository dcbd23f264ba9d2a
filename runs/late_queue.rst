.. ---------------------------------------------------------------------------
.. late_queue.rst
.. Late queue, core reset, and every level laid out again
.. ---------------------------------------------------------------------------

==========================================================
Late queue and core reset: the levels laid out and signed
==========================================================

1 Starting point
================

Two faults were seen at the ports of rsq_top on the RTL of commit
``b2c9c08``. A late cell filed after the late chain's head but before a
later-filed late cell that still waited was appended behind that cell,
so a late pair of one packet behind a late cell of another context left
out of order and the packet was lost (DR-33). A one-cycle ``rst_n`` at
power-up released the core after two cycles from some power-up states,
while the calendar still held events from before the reset, and a
counter read 1 with no event (DR-34). Both repairs change the RTL of
laid-out levels: the late queue the calendar's, the reset stretch the
top's. The bank's RTL is unchanged, but its build folder held only its
floorplan, so it was rebuilt from synthesis.

2 Repairs
=========

The calendar keeps late cells in a queue of 16 registers sorted by filing
time (commit ``e4835f3``, Calendar partition datasheet, section 3.5). The
late chain in LINK, its resume register and the SAVED source are gone.
The merge stalls while 11 or more late cells wait (Specification, section
11.6). The core reset rises only with the third high sample of ``rst_n``
in a row (commit ``fbd1251``), so it is held for three cycles after the
last low sample from any power-up state.

The tests that fail before the repairs and pass after them are in the
sign-off bench: late_between, late_insert and late_sort in run 8, and
power_up at the head of runs 2, 6 and 9 (Verification plan, section 2).
On commit ``b2c9c08`` late_insert lost all six packets (LATE 18, DISCARD
6), late_between four of four and late_sort 17. A copy of the RTL with an
occupancy counter saw at most eight late cells waiting in the twelve runs
before late_sort was added, and late_sort brings 16.

Synthesis of the calendar gives 28,371 logic cells against 28,247, and
the queue holds 592 flip-flops. Its cell area widens the calendar from
78.624 um to 83.808 um (Floorplan, section 2.1).

3 Bank, run 247
===============

``make final-rsq_bank abstract-rsq_bank THREADS=7`` rebuilt the bank from
its synthesis stamp, which matched, through its views. It repeats run 238
stage for stage: placement -15.8 ps, clock tree -0.8 ps, global route
+1.7 ps after repair, detailed route 0 violations in 39 minutes, finish
+12.0 ps setup and +5.1 ps hold, 10,905 um2, 310,481 um of wire.

4 Calendar, run 248
===================

``make final-rsq_cal abstract-rsq_cal THREADS=8`` laid the calendar out on
the RTL of commit ``e4835f3``. The figures are given in this table (SS,
5% OCV, ps).

==============================  ======================================
Stage                           Result
==============================  ======================================
Die, core                       83.808 x 181.440 um, 79.488 x 177.120 um
Placement, WNS / TNS / hold     -7.75 / -15.62 / +9.70
Placed cells, utilization       31,376, 52.5% (design area 7,392 um2)
LINK and PLINK loops, placed    644.8 ps and 580.5 ps (budget 700 ps)
Clock tree                      +2.09 / 0 / +12.64
Global route, after repair      +20.11 / 0 / +15.01, overflow 0
Detailed route                  0 violations, 1 h 29 min
Finish                          +25.53 / 0 / +6.20, 8,236 um2
Wire length                     229,677 um
==============================  ======================================

The row-end step (Floorplan, section 5.4) measured every row end within
1.842 um of a strap after its pairs on the wider core. The LINK loop
takes 11.3 ps more than in probe 244 and the PLINK loop 33.1 ps more,
both inside the budget (typical-only macro view: estimates). The routed
layout is ``rsq_cal_final_248.png``.

5 Top, run 249
==============

The top was synthesized on the RTL with the reset repair and laid out on
the views of runs 247 and 248 (``make place-rsq_top cts-rsq_top
global-route-rsq_top THREADS_rsq_top=8``). The die grows to 578.880 x
308.880 um with the wider calendar.

=========================  ==============================================
Stage                      Result
=========================  ==============================================
Placement                  +11.68 ps, hold +9.81 ps, 44,009 cells, 61.4%
Clock tree                 -10.47 ps (TNS -45.4 ps), hold +12.77 ps
Global route               -293.21 ps (TNS -54,008 ps), hold -124.90 ps,
                           overflow 356 after ten rounds, 2,737,770 um
=========================  ==============================================

The global route repeats the pattern of runs 228 and 235 (-308.0 ps and
-398.2 ps there). The worst path runs from a head copy to ``far_found``
in the hub, launched at 818.5 ps and captured at 661.6 ps, so 157 ps of
it is clock skew, and the head copy's scan flop drives 38.5 fF at 508 ps
of slew. The report lists 2,640 pins over the 320 ps slew limit, up to
915 ps, because the top is not repaired on its global-route wires. The
congestion sits over the hub in the middle of the spine
(``rsq_top_congestion_249.png``). The detailed route was not started,
because its timing is far from met at global route.

6 Sign-off
==========

The bank passes on the current RTL with ``--record`` (bank-so21, on commit
``39053f2``), and again with every figure compared with that record
(bank-so22), with every figure of bank-so20 unchanged::

   SIGNOFF PASS rsq_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rsq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup +8.1 ps, hold +5.1 ps, 66.8 mW, static drop 0.43% on VDD and 0.56%
on VSS, mutant survivors 94 and 104 of the control draw.

The calendar's first run on run 248 (cal-so21) failed only its mutant
draw::

   FAIL  mutants      1 of 2 items passed, 3418 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Its configuration reads its bench runs from ``designs/rsq_cal.json``,
whose list still had run 8 without the late tests and no power_up, so no
run of the draw put more than eight cells in the queue, and survivors 11,
16 and 90 sit in the queue's writes. A run of the draw alone after
late_place joined the top's list caught the same 25, because the
calendar's list did not hold it either. The calendar's list was then made equal to the top's (commit ``e30abd8``),
and the whole run passes with ``--record`` (cal-so23)::

   SIGNOFF PASS rsq_cal: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ==========================  ==========================
Figure                      cal-so20 (run 245)          cal-so23 (run 248)
==========================  ==========================  ==========================
Setup, hold                 +13.4 ps, +7.2 ps           +14.5 ps, +1.1 ps
Power                       71.8 mW                     72.9 mW
Static drop, VDD and VSS    0.79%, 0.75%                0.83%, 0.79%
Die                         78.624 x 181.440 um         83.808 x 181.440 um
Cells at synthesis          28,247                      31,625
Wire                        209,557 um                  229,677 um
Coverage, lines, branches   99.19%, 98.11%              99.55%, 99.14%
Draw, control draw          26 of 30, 16 of 20          26 of 30, 15 of 20
==========================  ==========================  ==========================

The worst drop is at HT 1's supply pin (5.78 mV), whose current is the
macro's Liberty power plus the specification's 2 mW, so the drop figures
are estimates. The draw now catches mutants 16 and 90. Survivors 11 (all)
and 101 (control) stay in the queue, with their answer in the Verification
plan, section 5. Hold at FF is +1.1 ps, against +6.2 ps in the finish
stage's report.

A second run without ``--record`` compares every figure with that record
and passes (cal-so24)::

   SIGNOFF PASS rsq_cal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  record       74 of 74 items passed
