.. ---------------------------------------------------------------------------
.. calendar_time_limits.rst
.. Calendar time limits, order and rate repairs (runs 213 to 217)
.. ---------------------------------------------------------------------------

===============================================================
Calendar time limits, order and rate repairs (runs 213 to 217)
===============================================================

1 Faults and repairs
====================

Nine faults were seen at the ports of rsq_top on the RTL of commit
``d79eb51``, each against a rule of the Interface datasheet or the
Specification on legal input. Seven lay in the calendar's time handling,
one in the hub's judgement of a head, and one in the core reset. Each has a
bench test of its own that failed on that RTL and passes on the repaired
one. The repairs and their reasons are described in the Calendar partition
datasheet, section 6, the Top level micro-architecture, sections 2 and 6,
and the review rows of the Design review.

The causes were these:

- The newest filing time moved only with a cell, so an idle slice read it
  as 2^15 ahead of the walk after 32,500 cycles and stalled. It is now kept
  no earlier than the walk time.
- The horizon was one cycle stale when R rejoined ``time_now``, and after
  more than 2^15 cycles of stand-still the walk was moved to the scan bound
  and the slice stayed stalled. The horizon, walk edge and filing limit now
  load from the new R and w in that cycle.
- The hub judged a head by its raw stamp, while the calendar files a stamp
  2^15 or more cycles old at its own ``time_now``. The hub now judges such a
  head at ``time_now`` plus 8.
- R stood still only for the walk-lag stall, so cells held at the planes by
  a full buffer aged. R now also stops while a fitting head finds no free
  slot (``ins_hold``).
- The offset switch needed a head on all four planes, and the calendar
  could rejoin ``time_now`` past stamps still waiting. The switch now takes
  the planes that show a head, and the calendar does not settle while heads
  wait.
- The walk moved over empty buckets up to R - T + 1, so a cell whose delay
  raised T was late. It now stops T_LIMIT behind R, and no bucket is taken
  for four cycles after a cell that raises T and is due within them.
- At the clamp the walk's backlog of due cells passed the 40 cells of room
  below the stall. The clamp is now S - 144 = 368, 104 below the stall.
- The calendar partition left reset a cycle after the top. The core reset
  is now held for at least three cycles.
- The offset was chosen for a walk time that the walk could pass before
  the first head arrived. The walk now stands during the switch and does not
  pass the chosen filing time until that head is filed.

The bench figures before and after the repairs are given in this table.
The "before" figures are those of the same stimulus on commit ``d79eb51``.

=======================  ======================================  ===========================
Run                      Commit ``d79eb51``                      Repaired RTL
=======================  ======================================  ===========================
idle_time                STATUS 1 from 32,759 cycles, no credit  STATUS 0, merge in 8
                         within 2,000 cycles                     cycles, sent in 50
hold_total               LAG_STALL 35,593 once drained, no       merge 8 cycles after the
                         credit within 2,000 cycles              drain
stale_stamp              alias assertion fired                   0 late, 32 ahead, pass
slot_hold                LATE 224, reordered packets             LATE 0, peak occupancy
                                                                 1,024, in order
idle_plane               LATE 126, CLAMP 3,634                   LATE 0, CLAMP 0
delay_rise               10 packets lost, LATE 20                10 packets out, LATE 0
clamp_rate, bursts       0.862 to 0.891 in at the clamp          within 0.0065 of the rate
                         against 0.990 to 0.996 below it         below the clamp
clamp_rate, planes       0.9895 in (seed 3)                      0.9969 or more
reset_short              counters at 1 after power-up, a         pass, seeds 1 to 16
                         pre-reset cell sent
offset_walk              LATE 157                                LATE 0
=======================  ======================================  ===========================

The sign-off command's function checks on the repaired RTL (commit
``20915ae``): bench 16 of 16 items, coverage 99.49% of lines and 98.96% of
branches, mutants 27 of 30 and 19 of 20 in control (survivors 3, 7, 8 and
94, as before). The idle latency rose from 22 to 25 cycles, because a lone
cell now waits for the T that its own delay sets. The backpressure run's P2
and P4 now count clamped cells (0 and 192), since the cells that wait in
the senders through a hold are filed at R less their age and can pass the
lower clamp with MARGIN 100.

2 Runs 213 and 214: partitions on the repaired RTL
==================================================

The build folder was lost with its machine again. Run 213 rebuilt the bank
with ``make final-rsq_bank THREADS=6``; its netlist is the same as run
210's, whose RTL did not change, but its detailed route ran at six threads
against seven and differs. ``make signoff-rsq_bank`` with ``--record``
passed (bank-so14)::

    SIGNOFF PASS rsq_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Run 214 is the calendar on the repaired RTL, at eight threads. Its first
start stopped at placement on ``check_setup``, because the new input
``ins_hold`` had no input delay; the partition's SDC now gives it the
insert port's budget. The stage figures are given in this table, in ps.

=============================  ===================  ===================
Stage                          Run 213 (bank)       Run 214 (calendar)
=============================  ===================  ===================
Synthesized cells              15,966               26,584
Placement, WNS / TNS / hold    -15.82 / -26.19 /    -2.56 / -2.56 /
                               +9.11                +9.78
Clock tree, WNS / TNS / hold   -0.75 / -1.18 /      -7.57 / -53.87 /
                               +11.40               +12.90
Global route, WNS / hold       +20.11 / +15.02      +20.07 / +15.00
Detailed route violations      0                    0
Finish, WNS / hold             +10.19 / +6.16       +24.29 / +6.38
Sign-off, setup / hold         +9.9 / +6.2          +24.5 / +2.2
=============================  ===================  ===================

Run 214's detailed route ended with no violation after 1 h 20 min, and
its finish stage read +24.29 ps of setup and +6.38 ps of hold. ``make
signoff-rsq_cal`` with ``--record`` passed (cal-so13), with static drop of
0.76% on VDD and 0.84% on VSS, coverage of 99.16% of lines and 98.18% of
branches, and the partition's mutant draw at 26 of 30 and 15 of 20 in
control::

    SIGNOFF PASS rsq_cal: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The worst hold is now +2.2 ps at SS on a scan input (``scan_in[3]`` to
``u_reasm.count_array[336]``), against +7.5 ps in run 211. Mutant 28 of the
draw, which inverts the condition that clears the offset switch's guard,
survives: no run shows a port effect of a guard that clears at once or
late, and it is listed as a weakness. The other survivors (1, 18, 22, and
control 91, 96, 99, 104 and 109) change reset values or the walk's
compares in ways the Verification plan, section 5, discusses for the
earlier draw.

3 Probe 215: head copies beside their banks
===========================================

The top's global route overflowed at the foot of the spine in run 212,
where the hub's receive head copies sit beside its select. A probe placed
the top of the repaired RTL (26,761 synthesized cells) on run 213's bank
views and views of run 214's clock tree, with an uncommitted copy of the
floorplan stage that guides each bank's 577 copy cells into a box 40 um
high above that bank's receive pins, clear of the ingress stage regions.
Global placement diverged (``GPL-0307``) after 300 iterations, with the
density overflow of the four boxes at 1.33 to 2.16, and a first version
whose boxes overlapped the ingress stage regions diverged the same way.
The boxes held 1,203 um2 (the first version) and about 1,200 to 2,000
um2, while the place stage's soft blockages over the pin stretches and
channels take several thousand um2, and the placer counts that blocked
area against every region (the place stage's note on runs 69, 70, 114 and
115). The ingress stage regions, of 4,795 um2 each, converge beside them.
A third version with boxes of 5,000 um2 (50 um wide at least, up to 110
um high) let each head region converge in the floorplan stage's global
placement by iteration 314, but the placement of the rest of the top then
diverged at iteration 1,900 (``GPL-0305``, an invalid step length), where
the stage without the boxes converges. The copies may need to be kept by
other means than a region, such as placing them by script after global
placement. The top was not placed on the repaired RTL.

4 Run 216: the top placed on the repaired RTL
=============================================

On run 213's and run 214's final views, ``make cts-rsq_top THREADS=6``
placed the top of the repaired RTL. Its first placement read -365.2 ps,
from the ``time_now`` port through the hub's judge time (``time_now`` + 8)
and the search for the earliest head into ``ins_far_ts``: the port's
budget of 340.8 ps and the adder came before four compares in series. The
judge time is now registered from the port one cycle ahead, with the same
value in every cycle, and the bench and the hub's unit bench pass
unchanged. Placed again, the top read:

::

    worst slack max -160.10
    tns max -2493.16
    worst slack min 9.71
    Placed cells        41566

The five worst paths run from the head copies (``u_hub.g_head[0]``)
through the judge compare of each plane and the three compares of the
earliest-head search to ``ins_far_ts``, one compare more than in run 212,
which placed at +8.3 ps. The judged stamps are to be registered per plane
before the search; that moves the judgement of ``ins_far_ts`` by a cycle,
so the hub's unit bench model must follow it. The clock tree stage was
stopped when this record was made. The placement is drawn in
rsq_top_place_216.png, and the calendar's final layout of run 214 in
rsq_cal_final_214.png.

5 Run 217: the top on the registered judged stamps
==================================================

The hub now registers each head copy's judged filing stamp with its valid
bit, and searches the registered stamps for the earliest in the next cycle
(Top level micro-architecture, section 2.5). ``ins_far`` comes a cycle
later, the hub's unit bench model follows, and the unit bench fails on the
RTL before the change. The twelve bench runs pass.

The first bench runs on this RTL failed in stale_stamp, with two cells of
one context swapped at the output. Both carried the same stamp, on planes
0 and 3. Every test that called ``start_fill`` forked a new filler, so the
second test of a run had two fillers and the third had three, and two of
them could give one context a cell each in one cycle. Such a pair breaks
the order rule of the Interface datasheet, section 6.2, and its order is
the merge order. One filler now serves the whole run, and a stimulus
self-check on each context's stamps fails on the doubled filler (in
stale_stamp, at cycles 47,934 and 51,440 of its run).

Run 217 took the top from synthesis through global route with
``make global-route-rsq_top THREADS=8`` on the views of runs 213 and 214,
with these figures, in ps.

=================================  ===================
Stage                              Run 217
=================================  ===================
Synthesized top cells              27,074 (12,100 flops)
Placed cells, area                 39,870, 105,398 um2
Placement, WNS / TNS / hold        +5.26 / 0 / +9.70
Clock tree, WNS / TNS / hold       -6.20 / -10.96 / +2.96
Clock tree buffers                 2,870
Global route overflow              951
Global route, WNS / TNS / hold     -548.79 / -53,803.55 / -83.00
After two repair rounds            -349.41 / -45,141.20 / -248.96
Overflow after the repair rounds   2,962
=================================  ===================

The judge and the search are now off the worst paths. At placement the
worst path ran from the register request address (``clk_axi``) into an
event counter's value (``clk``), with +5.26 ps. On the global route the worst setup path is the write
broadcast, from ``ins_ctx[1]`` to ``u_bank3/wr_data[17]``. Its four wire
buffers stand about 100 um apart along the foot of the spine, but each
net carries 70 to 73 fF, about 400 um of wire, and each stage takes 280 ps
to 458 ps. The global route guides of three of those nets cover 235 um to
318 um of the vertical layers M3, M5 and M7, for pins that lie within 30 um
of each other in y. The horizontal layers are full at the foot of the
spine over the hub's cells, and the guides suggest that the router
climbs the spine to find horizontal tracks higher up. The hub's own
select path into ``wr_data`` reads -408.1 ps, with 352 ps in one buffered
fanout stage to the write data's multiplexers. The congestion map
(top_congestion_217.png) shows the demand over the full height of the
spine from x = 200 um to 350 um, and the placement
(rsq_top_place_217.png) shows the hub's cells packed above the calendar
there.

The two repair rounds of ``flow/repair_route.tcl`` took setup to
-349.41 ps, but changed 3,611 and 800 cells (new or resized), and the
global route after them left 2,962 of overflow, so the stage stopped
(``FLW-0054``). Hold fell to -248.96 ps. The rounds are now off unless
``TOP_REPAIR_ROUTE=1`` is given, and the first global route goes on to
detailed route as it is.

``make final-rsq_top THREADS=11`` then routed that global route in detail.
The router's passes left 57,380, 22,720, 22,520, 1,639 and 279 markers,
and none after its thirteenth pass, in 1 h 31 min at a peak of 32.4 GB.
The finish stage read the extracted wires as follows and left the
threshold swaps out, as it does for a level that misses by more than they
can mend. The GDS was merged, and the layout is drawn in
rsq_top_final_217.png.

::

    worst slack max -578.24
    tns max -105301.41
    worst slack min -100.72
    Threshold swaps     none, worst setup slack -578.2 ps

The worst setup paths are those of the global route: the write broadcast
into u_bank3 and u_bank0, and the hub's select into ``wr_data``. Setup
lost 29 ps from the global route's parasitics to the extracted ones, and
hold 18 ps.

The sign-off command then ran on the final database and GDS in two runs
of ``--only``, side by side: top-so3a with the logic, layout and timing
checks at ten cores, and top-so3b with drc and lvs at five. The function
checks had run on the same RTL and bench (commit ``64b6f6c``), and
gatesim, equiv and rtl were left out for time. The results are given in
this table.

=============  ======  ===================================================
Check          Result  Figures
=============  ======  ===================================================
size           pass
structure      pass    2 constant outputs and 18 unread inputs, as listed
crossings      pass
power          pass
grid           pass
parasitics     pass
corners        pass
ir             fail    1.74% on VDD, 1.72% on VSS (12.2 mV and 12.0 mV),
                       against 2%; failed only on its pending row, which
                       asked to be removed and is now gone
lvs            pass    GDS metal and vias traced to the cells' pins
placement      fail    7 cells in the row of 6.5 um at y = 186.84 um over
                       the channel between u_bank0 and u_bank1, which has
                       no tap cell
electrical     fail    4,613 pins over 320 ps of slew at SS (up to 1.197
                       ns), 36 head-copy outputs over 46.08 fF
slack          fail    setup -578.2 ps at SS (966 of 27,328 endpoints),
                       output setup -206.1 ps, hold -92.5 ps at SS and
                       -100.7 ps at FF (2,515 endpoints)
clocks         fail    port skew 117.3 ps at SS against 56.8 ps (75 of
                       1,849 port registers), clock slew 210.3 ps at TT
                       against 60 ps on 25 head copies
macros         pass
exceptions     pass
constrained    pass
sdc            pass
routing        pass
levels         fail    bank-so14 and cal-so13 passed, but predate the
                       changes to ``rtl/rsq_hub.sv`` (and, for the bank's,
                       ``rtl/rsq_cal_walk.sv``)
goals          error   the bench figures come from the function checks,
                       which ran apart
drc            pass    the kit's deck on the merged GDS, in 6,882 s
=============  ======  ===================================================

Power on the workload is 396 mW at TT. The static drop of run 199 was
4.09% and 4.63%; with the grid stage's fix
of the port-buffer band and the first row above the halos it is under the
top's limit. The tapless row is new. It sits where the channel between
the two western banks meets the first row above their halos, and its twin
over the channel between the eastern banks holds a tap.

6 Tests for two calendar mutants
================================

Mutant 28 of the calendar's draw (the guard's clear inverted) survived
cal-so13. The bench test offset_guard now fails on it (6 late cells over
four rounds) and passes on the RTL. With the single filler, mutant 16 of the
same draw (bit 5 of the window limit stuck at 1) survived as well, since
the threshold run's T8, which had caught it, resumes the merge with a
head 47 past the limit, beyond the mutant's reach of 32. The bench test
window_edge now fails on it (the alias assertion fires, and with the
assertion's stop lifted two cells are discarded) and passes on the RTL.
Both tests are described in the Verification plan, sections 2 and 5.

7 Not run
=========

- The head copies kept beside their banks by other means than a region.
- A whole ``signoff run`` of the top on run 217, and its gatesim, equiv
  and rtl checks.
- The top's LEF and Liberty views from run 217 (``make abstract-rsq_top``).
- A repair of the top on its routed wires, and the tap of the row over the
  channel between u_bank0 and u_bank1.
