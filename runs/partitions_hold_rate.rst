.. ---------------------------------------------------------------------------
.. partitions_hold_rate.rst
.. Partitions laid out on the hold and rate repairs
.. ---------------------------------------------------------------------------

================================================
Partitions laid out on the hold and rate repairs
================================================

1 Starting point
================

The build folder was lost with its machine again, so no database of runs
213, 214 or 217 was left. The calendar's RTL changed twice since run 214:
R stands from the first cycle of a slot hold and the threshold's windows
count the steps of R (DR-24 and DR-25), and the room below the stall at the
clamp grew from 104 to 168 cycles, with a wait after a raise of T that
blocks only the buckets at or after the raising cell (DR-26 and DR-27,
clamp_room_raise_wait.rst). Both sets of repairs were made apart and
merged in commit ``9693310``, on which the twelve bench runs, the unit
benches, the model tests and lint pass. The bank's RTL did not change.

The floorplan stage now removes every row that the tap pass leaves without
a tap (commit ``3a39023``). Run 217 had placed seven cells in such a row of
6.5 um over the channel between u_bank0 and u_bank1, which failed the
top's placement check. The bank has no such row, and its floorplan log
reads ``[INFO FLW-0005] 0 rows without a tap removed.``

2 Runs 218 and 219
==================

Run 218 rebuilt the bank from synthesis with ``make final-rsq_bank
abstract-rsq_bank THREADS=7``, in 42 minutes. Run 219 laid out the calendar
of commit ``9693310`` the same way, at seven threads beside the bank's
sign-off. The stage figures are given in this table, in ps.

=============================  ===================  ===================
Stage                          Run 218 (bank)       Run 219 (calendar)
=============================  ===================  ===================
Synthesized cells              15,966               26,920
Placed cells, area (um2)       18,668, 10,149       26,913, 6,853
Placement, WNS / TNS / hold    -15.82 / -26.19 /    -2.85 / -7.06 /
                               +9.11                +10.79
Clock tree, WNS / TNS / hold   -0.75 / -1.18 /      -2.79 / -32.94 /
                               +11.40               +12.73
Global route, WNS / hold,      -20.58 / +5.18       -37.09 / +5.70
before repair
Global route, WNS / hold,      +1.70 / +15.02       +18.32 / +15.09
after repair
Detailed route violations      0                    0
Detailed route time            32 min               1 h 12 min
Finish, WNS / hold             +12.04 / +5.10       +17.97 / +8.92
Sign-off, setup / hold         +8.1 / +5.1          +18.0 / +7.7       
=============================  ===================  ===================

The bank's placement and clock tree read the same as in run 213, and its
global route came out 18 ps worse after repair (+1.70 ps), with the same
hold. The calendar placed 446 more cells than run 214 (26,913 against
26,467), for the threshold's R step and window count and the raise time.
Its worst placed path is the link macro's loop (``u_walk.g_link[2]``), and
the five worst paths of the finish stage run from the insert stage's bucket
(``u_walk.s1_bucket``) into the bitmap's summary word, so none of the new
terms is among them. The detailed route
of the calendar left 10,265, 1,454, 1,121, 55, 3 and 1 markers and none
after its seventh pass, at a peak of 14.4 GB. Neither finish stage made a
threshold swap. The layouts are drawn in rsq_bank_final_218.png and
rsq_cal_final_219.png.

3 Sign-off
==========

``make signoff-rsq_bank SIGNOFF_JOBS=4`` passed on run 218 (bank-so15), in
1,171 s of checks::

    SIGNOFF PASS rsq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its worst setup path is the read data output ``rd_data[435]`` at SS
(+8.1 ps), and its worst hold is +5.1 ps at FF. The static drop is 0.44%
on VDD and 0.57% on VSS, power 68.5 mW at TT. The bank's draw caught 30 of
30 mutants and 18 of 20 in control, with survivors 94 and 104 as before.

``make signoff-rsq_cal SIGNOFF_JOBS=12`` on run 219 (cal-so14) passed
every check but record, whose list of figures in ``runs/signoff.csv`` did
not yet hold the new tests' figures and held clamp_rate's burst change of
-0.0065 from commit ``bae248a``, against -0.0032 now::

    SIGNOFF FAIL rsq_cal (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The same run with ``SIGNOFF_FLAGS=--record`` (cal-so15) wrote them and
passed, and the bank was run again with the flag (bank-so16), so that the
figures file holds both partitions' current figures. With the flag the
record check does not apply. The figures of both runs are those of
cal-so14 and bank-so15::

    SIGNOFF PASS rsq_cal: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rsq_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The calendar's worst setup path runs from the insert stage's bucket into
the bitmap's summary word (+18.0 ps at SS), and its worst hold is +7.7 ps
at FF. The static drop is 0.79% on VDD and 0.91% on VSS, power 71.6 mW at
TT (typical-only macro views: estimates). Coverage of the calendar's own
code is 99.16% of lines and 98.50% of branches. The partition's draw
caught 26 of 30 mutants and 16 of 20 in control. Its survivors are 1, 15,
19 and 23, and 91, 98, 101 and 106 in control. The draw is new with this
RTL, and the survivors have not been analysed. Survivor 15 holds bit 13 of
``raise_time`` at 0 in the raise wait's compare of DR-27, so no run shows a
raise time that the walk compares wrongly, and it is listed as a
weakness.

The top's function checks ran on commit ``9693310`` alone (``signoff run
signoff/rsq_top.toml --only design,bench,coverage,mutants``): bench 16 of
16 items, coverage 99.50% of lines and 99.13% of branches, and the top's
draw 27 of 30 and 19 of 20 in control, with survivors 3, 7, 8 and control
94, the same mutants as on commit ``64b6f6c``.

4 Not done
==========

The top was not laid out again on these views, so its sign-off figures
remain those of run 217, whose calendar views come from run 214. The
removal of tapless rows has not been seen on the top's floorplan. The
whole ``signoff run`` of the top, its hand-off views and the 915 MHz ECO
were not run.
