.. ---------------------------------------------------------------------------
.. cal_reference_time.rst
.. Calendar placement with the reference time
.. ---------------------------------------------------------------------------

==========================================
Calendar placement: reference time (22-24)
==========================================

1 Cause
=======

The calendar measures ages, delays and the walk lag against a reference
time that stands still during a merge stall, and it files cells stamped
after such a stall under a moved time (Calendar partition datasheet,
section 6.2). Runs 22 to 24 place the partition with that logic at
1.136 ns, four threads and the constraints of the functional mode. Run 22
used the flow of the last commit, and runs 23 and 24 the flow of the
working tree of the same day. The netlist of the last commit, placed with
the committed flow in the same session, repeated run 10 exactly (worst
slack -3.77 ps, LINK loop 680.8 ps).

In run 22 the insert edge stage chained about eight adders in front of the
reference time, the flight time, the threshold sample and the TAIL read
address. The report lists these endpoints first.

::

    worst slack max -703.17
    tns max -42467.88
    u_walk.reference[14]$_DFF_P_/D    1073.70 1776.87 -703.17 (VIOLATED)
    u_walk.flight_time[9]$_DFF_P_/D   1079.07 1541.58 -462.51 (VIOLATED)
    u_threshold.delay[11]$_SDFF_PN0_/D 1072.89 1487.98 -415.09 (VIOLATED)
    LINK  loop 658.2 ps (arrival 608.2 ps, setup 50.0 ps), budget 700 ps

2 Fix
=====

For run 23 every filing candidate of the edge stage takes one adder from
registers and the inputs, in parallel, and the choice follows. The filing
limit and the restart time come from registers one cycle old. For run 24
the threshold sample and the followed time are taken from the classify
stage, the catch-up decision is registered, and the flight time compares
each candidate with the classify stage on its own.

3 Results
=========

The three runs are compared in this table.

==========  ========  ========  ======  =========  ==========  ===========
Run         WNS (ps)  TNS (ps)  Cells   LINK (ps)  PLINK (ps)  Endpoints
==========  ========  ========  ======  =========  ==========  ===========
10, before  -3.8      -6.6      22,610  680.8      660.0       2
22          -703.2    -42,468   25,436  658.2      628.0       249 or more
23          -171.5    -7,912    25,340  671.1      686.6       \-
24          -18.1     -286      25,324  638.1      658.8       22
==========  ========  ========  ======  =========  ==========  ===========

In run 24 the flight time fails by up to 18 ps, the TAIL read address by
14 ps and one scan output by 8 ps. The run meets the placement target of
-57 ps, and the loops keep 62 ps and 41 ps of their budget.

4 Not checked
=============

Run 24 was made before a one-cycle correction of the sampled delay, a
constant in one subtraction. The synthesized count of the corrected RTL is
25,716 cells. No run has routed the partition, and the hold figures are
from placement only. The endpoint count of run 23 was not taken.

5 Order after long holds
========================

The backpressure run of the testbench reordered cells after its long
output holds (DR-15). A traced run of it gave the cause. In
the first 1,000-cycle hold the merge stalled at a walk lag of 475, and the
planes went on stamping for 76 cycles after the stall while their queues
refilled to 64 cells. When the merge resumed, the oldest waiting stamps lay
up to 45 buckets past the filing limit, because the stall point and the
freeze leave only 16 to 24 buckets between the reference time and that
limit. One of those old cells started an offset, the first cell stamped
after the hold set a second one, and cells of four contexts were then
filed behind newer cells of the same context.

Three changes were tried on a copy of the calendar and dropped. A new
offset taken at the filing limit reordered the long packets of the same
run. A stand-still of
2^15 - S cycles in place of 2^14 removed the late cells of the 20,000-cycle
hold and gave the same reordering as the shorter holds. An earlier merge
stall with a wider offset lowered the clamp run to 0.998 cells per cycle.

No offset rule inside the calendar can file a cell that has no legal
position, so the fix needs one of two changes to the architecture. Either
the merge takes a cell only when it files inside the window, and a far cell
waits at the head of its plane queue (the calendar then sends its window to
the hub), or the specification bounds how long a plane may stamp after its
credits stop, and the stall point leaves that much room. Order across a
hold of 2^16 - S cycles or more needs information beyond the 16-bit stamp
in either case.

6 Merge window
==============

The first of those two changes was made. The calendar sends the hub its
filing limit in stamp time (``ins_limit``, with ``ins_open`` when every
stamp fits), and the hub merges only a head that files inside it. The
cells stamped after the stall wait at the heads of their receive queues
until the walk has moved on. When all four planes show a head past the
window, the hub sends the earliest stamp (``ins_far``), and the calendar
sets one new offset that files it at R less its delay, or just after the
newest filed cell. The current and previous offsets, the offset taken at
the edge stage and the catch-up of R were removed, and R now stands still
for up to 2^15 - 1,024 cycles. The results on the same testbench, seed 1,
are given in this table.

==========================  ============================  ============================
Run                         Before                        After
==========================  ============================  ============================
backpressure P3             88 late, 387 clamped, 2       0 late, 0 clamped, in order
                            packets out of order
backpressure P4             4 packets out of order, 111   in order, none clamped
                            clamped
backpressure, seeds 1-22    not run                       22 of 22 pass
calendar unit, 30 seeds     29 pass (as recorded)         30 pass
rsq_cal synthesis cells     25,814 (5,398 flip-flops)     25,211 (5,455 flip-flops)
rsq_top synthesis cells     23,842 (9,646 flip-flops)     24,216 (9,667 flip-flops)
==========================  ============================  ============================

The margin to the clamp is small after a hold. The cells stamped after it
wait at the planes behind the drain of the calendar, and two earlier forms
of the hub, which applied the window after the plane choice, failed seed 2
and seed 10 on CLAMP in P4, with delays of up to 357 and 336 cycles
against R, where a MARGIN of 100 leaves 332. The testbench lines of seed 1
before and after were these.

::

    before  backpressure P3: 88 late and 387 clamped cells, 88 waited at the planes
    before  ERROR cycle 51047: backpressure: CLAMP reads 17649, expected 17538
    after   backpressure P3: 0 late and 0 clamped cells, 88 waited at the planes
    after   BENCH PASS

The sign-off run of lock, design, bench, coverage and mutants on the
changed tree passed every check: all twelve runs, 99.2% of lines and 98.5%
of branches, and 28 of 30 mutants with 18 of 20 in control logic. Its
survivors are mutants 2, 7, 91 and 94 (Verification plan, section 5).

The protocol models, which leave the reference time out, were not changed.

The partition was placed before and after the change with the same flow,
at 1.136 ns, three threads and the constraints of the functional mode, in
which the new ports take the budgets of the other insert ports. After the
change only four scan outputs fail, on the wire from the last flip-flop of
a chain to the port, and the loops keep their budget. Before it, two scan
outputs and the TAIL read address failed, the last by 2.1 ps. The placed
figures are given in this table.

====================  ========  ========  =======  =========  ==========  ======
RTL                   WNS (ps)  TNS (ps)  Hold     LINK (ps)  PLINK (ps)  Cells
====================  ========  ========  =======  =========  ==========  ======
before the change     -5.3      -11.8     +9.5     673.9      613.9       25,435
merge window          -33.3     -56.3     +10.9    672.9      627.9       24,456
====================  ========  ========  =======  =========  ==========  ======

::

    worst slack max -33.33
    tns max -56.28
    LINK  loop 672.9 ps (arrival 622.9 ps, setup 50.0 ps), budget 700 ps
    PLINK loop 627.9 ps (arrival 577.9 ps, setup 50.0 ps), budget 700 ps

The worst of the four, ``scan_out[6]``, misses by 33.3 ps, within the
placement target of -57 ps. The top level was not placed. The hub
registers its head compares, so the plane choice reads one more flip-flop.
A synthesis of the hub alone, timed at SS with an ideal clock and inputs
at time zero, gives a latest register input of 490 ps before and 580 ps
after, and 574 ps with the window logic present but kept out of the plane
choice, so most of the rise comes from the mapping of the larger module.
The three switch stages of the calendar load from registers and feed
neither the LINK nor the PLINK loop.
