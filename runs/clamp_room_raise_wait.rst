.. ---------------------------------------------------------------------------
.. clamp_room_raise_wait.rst
.. Rate repairs: room at the clamp and the raise wait
.. ---------------------------------------------------------------------------

===================================================
Rate repairs: room at the clamp and the raise wait
===================================================

1 Faults and repairs
====================

Two losses of sustained rate were seen at the ports of rsq_top on the RTL
of commit ``3ab42e7``. Both are bench runs on the RTL alone. No layout was
run for them, and the calendar's layout and sign-off figures of run 214
and the top's of run 217 are of the RTL before them.

Bursts at the clamp (DR-26). With MARGIN 500 and 16 to 56 equal stamps
every 16 cycles, the planes run at full rate and the merge takes one cell
a cycle. The walk releases no more than one, so every cycle in which it
releases none while cells are due adds to its lag past R - T, on top of
the wait between stamp and merge, and is never made up while the load
lasts. Most such cycles are reassembly's hold for the packet FIFO. The
sizing of DR-22 counted the wait alone, about 70 cycles, against the room
of 104, so the lag passed the stall point within 30,000 cycles. A stall
lasts until the walk leaves its bucket, up to 56 cells, and the planes
stamp nothing meanwhile, so the walk ran out of due cells T cycles later,
and the merge lost more cycles than the walk had been held. The room is
now 168 cycles and the clamp S - 208 = 304.

Raise wait (DR-27). With MARGIN 4, WINDOW 55 and plane delays that drift
by up to 6 cycles a cell, most cells pass both window maxima within 4 of
T, and the walk entered no bucket for 4 cycles after each. It now blocks
only buckets at or after the earliest filing time of the raising cells in
the wait (``raise_time`` in ``rsq_cal_walk.sv``). Earlier buckets hold
cells whose delays T already covers.

2 Room at the clamp
===================

The room was chosen from copies of the RTL with SLACK at 104, 136, 168 and
232, run with the clamp_bursts stimulus and a probe on the walk that is
not part of the bench. The probe counted, over each measured span, the
cycles in which the walk held a bucket but released no cell while it lay
behind R - T, and the largest lag past R - T. With no stall the largest
lag was 65 cycles more than the held cycles of the span on most seeds, and
more where the warm-up had held the walk too, because the walk never ran
out of due cells. Over 32 seeds and 30,000 cycles the
held cycles in the span reached 86 and the largest lag 164, with SLACK
168 and no stall. Over 120,000 cycles on seeds 1 to 4 the results were
these.

=====  ====================  =====================  ================  ===========
SLACK  Cells in per cycle    Cells out per cycle    LAG_STALL         Walk idle
=====  ====================  =====================  ================  ===========
104    0.9966 to 0.9973      0.9970 to 0.9975       320 to 413        106 to 181
136    0.9977 to 0.9989      0.9976 to 0.9986       134 to 242        0 to 118
168    0.9981 to 1.0000      0.9983 to 0.9993       0 to 232          0 to 54
=====  ====================  =====================  ================  ===========

The last column counts the cycles in which the walk held no bucket and
none was due, which a stall causes T cycles later. With SLACK 168 the
stalls came to about the cycles that the output lost, and over 30,000
cycles there was none.

3 Bench figures
===============

The bench figures before and after the repairs are given in this table.
The "before" figures are those of the same bench on commit ``3ab42e7``,
where clamp_bursts also reads THRESHOLD 368 against the new clamp of 304.

============  ==========================================  ===================================
Run           Commit ``3ab42e7``                          Repaired RTL
============  ==========================================  ===================================
clamp_bursts  0.9923 to 0.9945 in, 0.9940 to 0.9966 out,  1.0000 in, 0.9984 to 0.9991 out,
              LAG_STALL 165 to 231, seeds 1 to 4          LAG_STALL 0, longest wait 64
delay_drift   MARGIN 4: 0.9071 and 0.9125 in, LAG_STALL   1.0000 in, 0.9988 to 1.0000 out,
              456 and 526. MARGIN 1: 0.9617 and 0.9633    LAG_STALL 0, every setting and seed
              in, 0.9472 and 0.9511 out. MARGIN 8:
              1.0000 in, 0.9842 and 0.9868 out
delay_rise    pass                                        pass, and with the wait removed
                                                          LATE 10, DISCARD 10, no packet sent
============  ==========================================  ===================================

Lines from the runs, before and after:

::

    bursts of 16 to 56 at the clamp seed 4: 0.9923 cells in and 0.9942 out per cycle, LAG_STALL 231 over 30000 cycles, longest wait 122
    bursts of 16 to 56 at the clamp seed 4: 1.0000 cells in and 0.9991 out per cycle, LAG_STALL 0 over 30000 cycles, longest wait 64
    MARGIN 4, WINDOW 55, delays up to 73 seed 2: 0.9071 cells in and 0.9117 out per cycle, LAG_STALL 526 over 12000 cycles, longest wait 171
    MARGIN 4, WINDOW 55, delays up to 73 seed 2: 1.0000 cells in and 0.9995 out per cycle, LAG_STALL 0 over 12000 cycles, longest wait 108

The lower clamp took four stimuli of the bench over it, which were moved
back under it: the late cells of threshold T4 and errors E5, 300 cycles
old before and 230 now, with the reference model's scenarios, and MARGIN
100 in buckets B6, now 60, because the window maxima still hold the
delays of B5. The unit bench's scan skip run places its last bucket at
T_LIMIT - 16 and lowers MARGIN at T_LIMIT - 6, as it did at 352 and 362,
and still fails on a copy whose limit index has bit 4 cleared.

4 Not checked
=============

Neither change was synthesized, placed or timed. ``raise_time`` adds 16
flip-flops and two 16-bit compares, one of them in the take decision beside
the guard's compare of the same form. The SLACK change alters only
constants. The order theorem's case in which a raising cell joins a bucket
that the walk already holds is not covered by the raise wait, before or
after this change.
