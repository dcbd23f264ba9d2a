.. ---------------------------------------------------------------------------
.. cal.rst
.. Micro-architecture of the calendar partition
.. ---------------------------------------------------------------------------

==========================================
Calendar partition rsq_cal: datasheet
==========================================

1 Design
========

The calendar partition files every merged cell under its timestamp, releases
the cells in timestamp order once they are old enough, links the released
cells into packets per context and hands complete packets to the output
walker, which issues one bank read or free per cycle. It holds nine
``fakeregfile_128x64`` macros and about 5,400 flip-flops, most of them in the
copy of the context cell counts that the eviction sweep reads, the packet
FIFO and the bucket bitmap.

The ports and their cycle rules are those of the partition interfaces
document, section 3. Release, reassembly and output follow the interface
datasheet, sections 6 to 8. The partition has one clock, ``clk``, and one
synchronous reset, ``rst_n``. Every input is registered at the edge,
``rst_n`` included, and every output comes from a flip-flop. The partition
therefore enters and leaves reset one cycle after its ``rst_n`` port. The
scan outputs are tied low.

The modules of the partition are listed in this table.

=====================  =====================================================
Module                 Function
=====================  =====================================================
rsq_cal                partition top, edge registers, PLINK, occupancy
rsq_cal_threshold      window maxima, threshold T, clamp event
rsq_cal_walk           insert stages, HT, TAIL and LINK, scan, prefetch, walk
rsq_cal_bitmap         bucket bitmap and summary word, probe, word read,
                       word search
rsq_reasm              release pipeline, CTX, count copy, drop requests
rsq_reasm_fifo         32-entry packet FIFO in gated flip-flops
rsq_owalk              PLINK walk, announce, output credits, requests
rsq_rf_128x64          wrapper of ``fakeregfile_128x64``
=====================  =====================================================

2 Identifiers
=============

A cell id is {bank[1:0], slot[7:0]}. A descriptor is {ctx[7:0], sop, eop},
ten bits, carried with every cell from the insert to the release. Bucket b
of a timestamp t is t[8:0], and the walk time w is a full 16-bit time whose
bucket is w[8:0].

3 Pipeline
==========

3.1 Insert
----------

An insert visible at ``ins_valid`` in cycle n is loaded into the edge
registers in cycle n + 1 and written in cycle n + 3. The stages are given
in this table.

=====  ===============  ======================================================
Cycle  Stage            Work
=====  ===============  ======================================================
n+1    edge register    ahead clamp, filing time, TAIL read
n+2    classify         late test against w, bitmap probe, tail bypass,
                        early bitmap set for an empty bucket, delay
                        against R
n+3    write            late cell placed in the late queue, any other
                        cell written into HT, TAIL and LINK, walk and
                        prefetch bypasses
=====  ===============  ======================================================

The edge stage files the cell under its timestamp less the offset (section
6.2), or under ``time_now`` less the offset when the timestamp is ahead.
Each candidate takes one subtractor from registers and the inputs, and the
choice between them follows, so that the TAIL read address waits for no
chain of adders. No limit check is made there, because the hub merges only
cells that file inside the window. The classify stage takes the delay of the
filing time against the reference time R, less the one cycle by which R has
moved on since the edge stage, the window maxima take it one cycle later,
the larger of the two maxima is registered, and T follows from it in the
next cycle. The horizon, R less T, is registered once more, so a bucket is
released one to three cycles later than the exact rule would allow. The
walk also reads, for the raise wait of section 3.3, the registered larger
maximum and the T of the next cycle, or in the cycle of a window edge the
current window's maximum and the T that follows from it.

The windows of the threshold count the steps of R, not ``clk`` cycles. Each
cycle the window count adds the difference between R and its value one
cycle before, saturating at 65,535, and the window ends once the count
reaches WINDOW - 1, as before. No window ends while R stands still, so T
holds through a stall or hold and the walk's edge R - T does not move past
the heads that wait at the planes. A jump of R, when it follows a cell or
rejoins ``time_now``, ends at most one window.

The classify stage also registers the earliest timestamp of the inserts in
the edge and classify stages, one cycle ahead of its use. This in-flight
time bounds the walk in section 3.3.

3.2 Walk
--------

The walk holds one cell, the one whose LINK row was read at the edge that
started the cycle. In that cycle the cell is released to reassembly and the
next cell is chosen. Only the LINK read data is late in the cycle. The three
LINK macros are read every cycle, and a one-hot select of the eight lanes,
registered with the walk cell and gated by the decision to follow LINK,
takes the read data through a single AND-OR level to the read address. The
source of the next cell is chosen one cycle ahead and registered, as given
in this table.

=============  =============================================================
Source         Next cell
=============  =============================================================
LINK           the LINK row of the current cell
FORWARD        a registered copy of a LINK row written on the edge of its read
END            the current cell is the bucket tail: take the prefetched bucket,
               or the cell inserted behind the tail in this cycle
=============  =============================================================

The walk stays on its cell while the packet FIFO had fewer than ten free
entries in the cycle before, while a drop request takes the release slot,
and while the last cell of a bucket waits for an insert into that bucket
that is one stage away. It also stays while its bucket is not due, the
horizon being before the walk time, or while the raise wait of section 3.3
covers the bucket. That test is registered from the horizon of the next
cycle and the raise wait of this one, and is cleared in a cycle that takes
a bucket, which has passed both tests, so the lane select gains only one
flip-flop input. It also stays while the late queue holds a cell (section
3.5), and for the 128 cycles after reset in which the CTX rows are
cleared.

3.3 Scan and prefetch
---------------------

Two registers run ahead of the walk. The prefetch register holds the next
occupied bucket after the walk bucket, with its head, head descriptor and
tail. The lookup register holds the bucket after that one, whose HT row is
read at the edge that loads it and again at every edge while it waits. When
the walk takes the prefetched bucket, the lookup moves into the prefetch
register and the scan result becomes the new lookup, so a change of bucket
costs no cycle.

The scan register holds a time after the lookup. Every occupied bucket
between the walk and the scan time is the walk bucket, the prefetch, the
lookup or an insert in flight. In each cycle the scan reads the bitmap word
of the scan time, masks the buckets before it, and takes the first occupied
bucket of the rest as the new lookup if the lookup is free. The scan time
then moves to the next bucket of the word. When the word holds no further
bucket, it moves to the first bucket of the next occupied word, in the same
cycle and also while the lookup is full, so a bucket several empty words
ahead is in the lookup at the edge of the bucket change that needs it. The
scan stops while it is S - 16 buckets or more ahead of the walk, because
the word could then reach the walk bucket of the next revolution, and no
timestamp is written that far ahead (section 6.1).

The summary word has one flip-flop per bitmap word, 32 for S = 512. It is
loaded at every edge with the OR of each word's next state, so it changes at
the same edge as the bitmap. The word search takes the summary bits that
follow the scan word, circularly, and masks those at or past the limit word,
the first word that starts S - 16 or more buckets after the walk. Its result
is the distance to the first remaining occupied word, or to the limit word
when none remains, where the scan stops as it would have word by word. The
search starts from the summary, the scan time and the walk time, all
registers, and ends at the scan time register, so it is on neither the LINK
loop nor the HT read address.

An empty bucket filled by the write stage behind the scan time is put into
the queue of prefetch and lookup in time order. When that leaves three buckets for two places,
the last one is dropped and the scan time is set back to it, so the scan
finds it again. A bucket filled at or after the scan time is left to the
scan.

The walk enters the prefetched bucket once it is due, unless the in-flight
time or the guard of an offset switch (section 6.2) is before it. While the
walk holds no bucket, it moves over buckets known to be empty: up to its
edge, the prefetched bucket, or one before the scan time when the queue is
empty, and never past the in-flight time or the guard. The edge is one past
R less T_LIMIT, the clamp of T, and not one past the horizon, because the
walk never moves back and a cell whose delay raises T must still find its
bucket at or after the walk. The walk makes no such move while an offset
request or any of the three switch stages is under way, because the switch
files the earliest waiting head after the walk time that it read.

When the classify stage holds a cell whose delay exceeds the registered
larger maximum and comes within 4 cycles of T (delay + 4 >= T), and T is
below T_LIMIT, the walk enters no bucket at or after that cell's filing
time for the next 4 cycles, and releases no cell from its own bucket if
that bucket lies at or after the filing time. That is the time that the
window maxima, T and the horizon take to follow the cell, so the cell
waits for the T that it raises and cannot leave before the cells that it
must wait for, also when it joins the bucket under the walk. A window edge
drops the larger maximum one cycle later and T two cycles later, before
the cells in the classify stage in the edge cycle and the one after reach
them. The test therefore compares the delay with the current window's
maximum in the edge cycle, and with both the registered T and the T of
the next cycle, each only while below T_LIMIT. The earliest filing time
of such cells in the wait is registered (``raise_time``). Buckets before it hold only cells whose delays T already
covers, so the walk goes on entering them, and with rising delays, where
most cells raise T, the walk keeps its rate. A cell whose delay lies more
than 4 below T is not due before T has followed it and needs no wait.

3.4 Reassembly and output
-------------------------

A released cell or a drop request enters the first release stage, which
reads the CTX row of its context. The row holds the whole context state. The
second stage applies the rules of the interface datasheet, section 7.1,
writes the row back and PLINK, and registers at most two entries for the
packet FIFO, which takes them in the next cycle. One cycle after the row,
its cell count is written into a flip-flop copy for the sweeps of section
6.3. The output walker pops an entry, follows PLINK from its head and issues
one request per cycle. Its PLINK loop is built like the LINK loop, with both
PLINK macros read and a one-hot lane select. A read takes an output credit
when it is announced, one cycle before the request, so the announce is never
withdrawn.

3.5 Late cells
--------------

A late cell writes no bucket. It makes no TAIL, HT, LINK or bitmap write
and takes no place in the prefetch or lookup. It is placed in the late
queue instead, whose registers are given in this table.

==============  ============  ==============================================
Register        Bits          Content
==============  ============  ==============================================
``late_valid``  16            entries in use, from entry 0 up
``late_cell``   16 x 10       cell of each entry
``late_desc``   16 x 10       its descriptor
``late_time``   16 x 16       its filing time
==============  ============  ==============================================

The entries are kept in filing-time order, entry 0 first. The late cell
of the write stage is compared with every entry and placed behind each
entry filed at or before its time, and the entries behind that place move
up by one at the same edge. While entry 0 is valid, the walk stays on its
own cell, entry 0 is released in its place, and the entries move down by
one. A late cell filed before entry 0 goes first, so entry 0 stays for
that cycle. When a release and an insert fall in one cycle, only the
entries ahead of the new cell's place move down.

The queue empties under the due test of section 3.2. Its cells wait while
the bucket at w is not due or a raising cell filed at or before w is in its
raise wait, whether or not the walk holds a bucket. The walk time stands
and no bucket is taken while the queue holds a cell. A late cell in the
classify or write stage lies before w, so the in-flight time of section
3.3 also keeps the walk from moving or taking a bucket in those cycles.
Once the queue is empty, the walk releases its own cell in the next cycle,
or takes the prefetched bucket when it holds none.

While the walk stays, its cell and the LINK read of that cell's row are
kept. Inserts into its bucket move the walk tail register, and the source
is chosen again in every cycle, with FORWARD when an append falls on the
edge of the read. The count of held cells takes every cell of the write
stage, late or not.

While 11 or more entries are valid the walk raises ``lag_high``, which
stalls the merge as the walk lag does (Specification, section 11.6). R is
not stopped by it, and its cycles are counted in LAG_STALL.

4 Memories
==========

The nine macros and their lane maps are given in this table.

=======  ======  ===============  =========================  ======================
Table    Macros  Row              Lane                       Lane contents
=======  ======  ===============  =========================  ======================
HT       2       b[7:1]           b[0], 32 bits, macro b[8]  head, head desc, tail
TAIL     1       b[8:2]           b[1:0], 16 bits            tail
LINK     3       slot[6:0]        k % 3, 20 bits, macro k/3  next cell, next desc
CTX      1       ctx[7:1]         ctx[0], 32 bits            head, tail, count,
                                                             discard
PLINK    2       id[8:2]          id[1:0], 16 bits, macro    next cell
                                  id[9]
=======  ======  ===============  =========================  ======================

For LINK, k is {bank, slot[7]} and runs from 0 to 7, so the third macro
holds two lanes. Each write uses the mask of one lane, so one macro takes one
write per cycle. A CTX lane is {discard, count[9:0], tail[9:0], head[9:0]}.
A context is open while its count is not zero, discarding while the discard
bit is set, and idle otherwise. The CTX rows are not defined after power-up,
so they are written to zero during the 128 cycles after every reset, two
contexts a cycle.

The flip-flop copy holds, for each context, the cell count of an open
packet or zero and an open flag (2,816 bits, each context behind its own
clock gate). It is cleared during reset. The timeout marks (256 bits) stay
in flip-flops, because the sweep writes them.

The packet FIFO entry is {evict, errored, count[10:0], head[9:0]}. The FIFO
has 32 entries, each behind its own clock gate, and takes two pushes and one
pop per cycle. Its pushes come from a register, so the write decode starts
from flip-flops.

5 Hazards and bypasses
======================

Every case in which two requests meet on one row, and its outcome, is given
in this table. "Edge" means that the read address and the write of the same
row are taken at one clock edge, where the macro returns the old row.

==============================================  ===============================================
Case                                            Outcome
==============================================  ===============================================
two inserts into one bucket back to back        second takes the first as tail from the write
                                                stage, or from the last-write register
insert into the bucket under the walk           walk tail register updated; a LINK read of the
                                                old tail on the edge is replaced by FORWARD
insert into the prefetched bucket               prefetch tail updated
cell that raises T joins the bucket under the   walk stays on the bucket until it is due at the
walk                                            raised T
late cell while the walk holds a bucket         placed in the late queue, the walk stays on
                                                its cell until the queue is empty
late cell while the walk holds no bucket        placed in the late queue, the walk time held
                                                by the in-flight time and then by the queue
late cell while late cells wait                 placed behind every entry filed at or before
                                                its time
late cell as the head of the queue leaves       placed among the entries that stay
late cell filed before the head of the queue    placed first, the head stays for that cycle
insert into the bucket while the walk stays     walk tail register updated, FORWARD when the
for late cells                                  write is on the edge of the read
HT lookup read on the edge of an HT write       read corrected from the last-write register,
                                                then from the write stage
empty bucket filled nearer than the prefetch    becomes the prefetch, old prefetch the lookup,
                                                old lookup found again by the scan
empty bucket filled behind the scan time        put in order after the prefetch or lookup,
                                                or the scan time set back to it
empty bucket filled during the classify stage   bit and summary set one stage early, so the
                                                scan sees the bucket in the write stage, or
                                                has passed it and queues it there
insert for time t <= w in flight to the walk    last cell of the walk bucket waits one cycle
bucket
insert in flight nearer than the prefetch       the walk does not take the prefetch this cycle
walk moving over empty buckets                  never past a known cell, an insert in flight or
                                                the guard of an offset switch
back-to-back cells of one context               CTX row bypassed from the last CTX write
sweep reading a count written in this cycle     the count is one or two cycles old
drop request and a released cell                one release slot, the walk stays for the drop
open packet, sop with eop                       two FIFO pushes, dropped packet first
==============================================  ===============================================

6 Limits
========

6.1 Walk lag, filing limit and clamp
------------------------------------

The sizes of this section are given in this table, for S = 512.

==========  =====  ======  ================================================
Name        Value  Cycles  Use
==========  =====  ======  ================================================
GUARD       16     \-      filing limit S - GUARD = 496 after w
AHEAD       16     \-      cells filed after R
FREEZE      8      \-      walk-lag stall cycles before R stops
LAG_LIMIT   \-     472     ``ins_stall`` while R - w exceeds it
SLACK       168    \-      room between the clamp and the stall
T limit     \-     304     clamp of T, LAG_LIMIT - SLACK
RAISE_LEAD  4      \-      cycles after a raise of T in which the walk enters
                           no bucket at or after the raising cell
==========  =====  ======  ================================================

No cell is filed more than 496 buckets after w, as seen in the edge stage,
and w only moves forward before the write. The scan stops 496 buckets
ahead of w (section 3.3), so it never reads a word that reaches the walk
bucket of the next revolution, and an assertion in the walk checks that no
written time aliases an older bucket. R never passes the filing limit
either. ``ins_stall`` is set when R - w exceeds 472, and also when the
newest filing time is more than 472 after w, which a moved cell can be
(section 6.2). R runs on for the first 8 cycles of a stall for R - w, and a
cell may be filed up to 16 after R, which the filing limit bounds in any
case. The hub merges a cell only when its filing time is at or before the
limit (section 6.2). The limit that it sees is three cycles old, which only
holds a cell back, because w does not move back.

T is clamped at 304, 168 below the stall. At the clamp the walk releases
one cell a cycle and the merge takes at most one, so the walk's lag past
R - T reaches the longest wait of a cell between its stamp and its merge,
plus the cycles since it last had no cell due in which it released none,
mostly cycles in which reassembly held it for the packet FIFO
(Specification, section 11.4). With the walk idle at its edge, one past
R - 304, the filing limit lies S - 16 - 304 + 1 = 193 after R.

6.2 Reference time and merge window
-----------------------------------

R equals ``time_now`` until the merge is held by the hub with
``ins_hold``, or stalled for R - w. ``ins_hold`` is registered at the edge
like the other inputs. R stands in every cycle in which that register is
high, and after FREEZE cycles of a stall, or of a hold and a stall back to
back, and it stays while the stall or hold lasts. The cells that wait at
the planes therefore keep the delays that they would have had if merged in
the first held cycle, and are not passed by the walk. Outside a stall or
hold R moves on by one a cycle. It moves to the filing time of a cell filed
after it, taken from the classify stage, up to the filing limit, and it
never passes ``time_now`` less the offset. It does so only when
``ins_far_ts`` of that cycle, the earliest stamp of the heads in the cell's
merge decision, less the offset, is not before the cell's filing time. A
cell stamped during a hold and merged ahead of older heads would otherwise
move R past them, and their delays would take the hold in.

Every cell is filed under its timestamp less the offset. The partition
sends the hub its window in stamp time, as given in this table. Both are
registered twice, in the walk and at the partition edge.

===========  ===================================================================
Output       Value
===========  ===================================================================
ins_limit    filing limit plus the offset, from the filing limit register
ins_open     ``time_now`` + 8 is not after ``ins_limit``, so every stamp fits
===========  ===================================================================

The eight cycles of ``ins_open`` cover the age of the window at the hub
and the insert pipeline, because a cell ahead of ``time_now`` is filed at
``time_now`` of the edge stage. For the same reason the hub judges a head
whose stamp reads as after its ``time_now`` + 8, as a stamp 2^15 or more
cycles old does, at ``time_now`` + 8 (Top level micro-architecture, section
2.5). The window never moves back. The walk and the offset only move
forward, and when R rejoins ``time_now`` the walk moves on by ``time_now``
less R, which is at least the offset that is cleared.

After a long hold the planes stop stamping, and the first cells stamped
after it lie far past the window. When at least one plane shows a head and
no head shown fits, the hub sends the earliest filing stamp of the planes
that show a head with ``ins_far``. The switch takes three stages, as given
in this table.

=====  =================================================================================
Stage  Work
=====  =================================================================================
1      stamp clamped to ``time_now``, and its filing time at R less its delay,
       taken as the stamp less ``time_now`` - R
2      chosen filing time, the later of that time and the room time, which is one
       after the newest filing time, w if that is earlier, at most the filing limit,
       and the new offset, the stamp less the chosen filing time
3      offset loaded if it is larger than the current one, and the chosen filing
       time kept as the guard
=====  =================================================================================

A switch is dropped when an insert is in the edge, classify or write stage
during any of the three stages, when R rejoins ``time_now``, or when the
walk moves on by S, because the newest filing time would then be stale. The
hub asks again while its heads still do not fit. Every later cell takes the
new offset, so the cells merged after the hold keep their timestamp order
and follow every cell filed before. While ``ins_far`` is high or a switch
stage is busy, the walk does not move over empty buckets.

The guard keeps the earliest waiting head from being filed behind the walk.
The walk does not move past the guard time or enter a bucket after it
until a cell filed at or before it, or a cell whose stamp reads as ahead,
reaches the classify stage. The guard is also cleared when R rejoins
``time_now`` and when the walk moves on by S.

The newest filing time follows each cell filed after it and is kept no
earlier than w - 1. An idle slice never files a cell, and R steps with
``time_now``, so without that floor the newest filing time would fall 2^15
behind the walk and read as ahead of it.

Once the calendar has been empty for 16 cycles, with no insert in flight,
no stall, ``ins_hold`` low and no offset request, switch or guard in any of
them, R is set to ``time_now`` and the offset to zero, and the walk time and
scan time move on by the same amount, so that R - w does not change. The
horizon (R - T), the walk's edge and the filing limit are loaded from the
new R and w in the same cycle. A hold or a request means that a head waits
at a plane, and the walk would pass its stamp. The count therefore restarts
on them, because the insert of a held head reaches the edge register in the
same cycle in which ``ins_hold`` falls there. The step is also not taken in
a cycle with an insert in the edge stage, which is filed under the old
offset.

R stands still only while ``time_now`` less the offset lies less than
2^15 - 1,024 cycles ahead of it (bits 15 to 10 of the difference,
registered), so that no stamp compared with the window wraps. It then runs
on, and once the lag reaches 3S - 17 (1,519 cycles), every bucket is
overdue by at least S + T, and the walk time, prefetch time, lookup time
and filing limit move on by S. Bucket numbers do not change, and no
release decision changes. No insert is in flight then, which an assertion
checks.

6.3 Eviction and timeout
------------------------

The eviction candidate comes from a scan of four contexts per cycle, 64
cycles per sweep, and is the open context with the most cells at the end of
the last sweep. The four counts are read from the flip-flop copy into a
register and compared in the next cycle. A request is made when the free
slots are below RESERVE, no eviction is pending, a candidate is ready, and
no complete or errored packet is in the packet FIFO, in its push register or
being read by the output walker. Such a packet frees its slots without an
eviction once the output runs. The pending flag clears when
the walker has freed the last cell of the evicted packet, or when the
request finds the context no longer open.

The timeout sweep visits one context per cycle and starts TIMEOUT cycles
after the previous sweep ended. The sweep and its cycle count stand still
in every cycle after one in which the merge was stalled for walk lag or
the output walker waited for a credit, and while the walk waits for the
packet FIFO, because the missing cells of an open packet cannot arrive
then. An open context is marked on its first
visit and dropped on the next, if its mark still stands. A new packet
clears the mark. The sweep reads the open flag of the flip-flop copy, which
can be two cycles old. A mark set on a packet that has just ended does no
harm, because the second release stage checks the drop against the CTX row
and the mark again. A packet is therefore dropped after at least TIMEOUT
counted cycles and at most 2 x TIMEOUT + 768, plus one cycle for every drop
that waits for the release slot.

6.4 Decisions within the interface rules
----------------------------------------

The rules below fill gaps that the interface datasheet leaves open.

- A late cell leaves when the walk may release the bucket at w, or, while
  the walk holds no bucket, when a bucket at w would be due. It is not
  released at once, although it is older than T.
- A cell dropped at the cell limit is counted in DISCARD as well as LIMIT.
- A single discarded cell is queued as a one-cell errored packet, so every
  free passes through the output walker.

7 Pipeline model
================

7.1 Scope
---------

The Murphi model of this pipeline is in ``model/murphi/rsq_pipeline.m``.
It runs the insert stages, the walk, the prefetch and lookup, reassembly and
the output walker cycle by cycle, with HT, TAIL, LINK, CTX and PLINK as
tables with registered reads. It runs in two configurations, one for the
calendar and one for reassembly and the output walker, and both finish in
about a minute. The Protocol models document, section 3, gives its sizes,
checks, results and what it leaves out.

7.2 Findings
------------

Each finding below is also a testbench case, given as stimulus and
expected outcome.

=====  ====================================  ============================================
No.    Stimulus                              Expected outcome
=====  ====================================  ============================================
M-1    cells in the calendar, output held    no release before its age reaches T, every
       until the lag passes 1,519 cycles,    cell released in order after the hold, walk
       then released                         time moved on by whole revolutions
M-2    full-rate merge with the output held  ``ins_stall`` set, no timestamp aliases an
       until the merge stalls                older bucket (assertion in the walk)
M-3    a cell opens a context, and a drop    the drop frees the open packet from the head
       request for that context follows in   written one cycle before, taken from the CTX
       the next cycle                        bypass
=====  ====================================  ============================================

M-1 was found with time modulo 8: the walk lagged by four cycles, the due
test read the lag as negative, and the walk moved over a due bucket. M-2 was
found with four buckets and a guard of three, where a cell decided before
the stall was written S buckets ahead of the walk. M-3 was an error of the
model's own CTX read stage. The held-output runs of the unit testbench
cover M-2. The retime of M-1 is now reached only after the reference time
has stood still for 2^15 - 1,024 cycles (section 6.2), and no run reaches
it. M-3 is not yet a directed case of the unit testbench.

8 Verification
==============

The unit testbench ``tb/unit/rsq_cal_tb.sv`` drives ``ins_`` with packets of
eight contexts whose cells arrive out of order, returns output credits like
the output FIFO, and checks every request against its own list of the
packets it sent. It checks the announce rule, ownership of every cell id,
beats back to back in cell order with sop and eop, packet order within a
context, the output credit bound and the occupancy after each run. ``make
cal-sim`` builds and runs it. The runs and their results are given in this
table.

The out rate of the random run includes the 128 cycles after reset in
which the CTX rows are cleared and the walk is held.

====================  ===================================================  ========
Run                   Check                                                Result
====================  ===================================================  ========
random, 6,000 cycles  every packet read whole and in order, no free-only   pass
                      request, no late cell, 1.000 cells in and 0.976
                      out per cycle
cell limit of 3       packet of 5 dropped, LIMIT 1, DISCARD 2              pass
lost first cell,      DISCARD 2, PKTS_DROP 1, new packet read whole        pass
lost last cell
late and ahead        a cell read first, then one stamped 60 before it     pass
                      and one 40 ahead: LATE 1, AHEAD 1, all three read
merge hold            ``ins_hold`` for 300 cycles, cells stamped 40        pass
                      before it: delay 40 in T, the same 100 and 280
                      cycles into the hold, 41 more 40 cycles after it,
                      LATE 0
held output           merge stalls, all cells read                         pass
open packet           TIMEOUT 1 with TIMEOUT = 200                         pass
free slots below      EVICT at least 1                                     pass
RESERVE
output held 1,500     planes with delays of 0, 12, 24 and 36 cycles        pass
cycles at full load,  stamping one cell a cycle through the hold: LATE 0,
planes stamping       every packet whole and in order
output held, 64       as above, with stamping stopped while 64 cells       pass
cells waiting         wait: LATE 0, every packet whole and in order
T at the clamp        MARGIN 1,000, four cells on every fourth             pass
                      timestamp: T 304, 1.004 cells in per cycle, no
                      walk-lag stall
output held with      20 packets of 40 cells queued, four of 60 open,      pass
packets queued        TIMEOUT 1,000, 4,000 cycles held: EVICT 0,
                      TIMEOUT 0, all 24 packets read
reset with an open    ``rst_n`` while context 5 holds 20 linked cells,     pass
context               then a new packet of context 5 at MARGIN 0:
                      PKTS_DROP 0, no cell freed twice
insert into the       cell B of a packet inserted 30 to 46 cycles after    pass
prefetched bucket     cell A, into A's bucket or the one after it: every
                      packet read whole and in order
cells in flight out   MARGIN 0, 40 pairs merged back to back, the second   pass
of order              filed 7 before the first with a delay equal to T:
                      LATE 0, all 81 cells read
scan skip             one-cell buckets 0, 4, 8, 78, 148 and 288 buckets    pass
                      after the first, made due at once by MARGIN 400
                      to 0, in eight places 64 buckets apart: each in
                      the lookup at the edge of the bucket change that
                      needs it (0 cycles), the six cells read in six
                      cycles
behind the scan       a late cell 400 cycles old takes T to its clamp of   pass
                      304 while the scan waits at its stop, then 12
                      buckets over 15 words are filled behind it, one a
                      cycle and out of order: read in timestamp order,
                      none older than T + 24
sparse                1,500 one-cell packets 3 to 40 cycles apart, delay   pass
                      8, MARGIN 64: read in timestamp order, none older
                      than T + 24
====================  ===================================================  ========

The six runs from the output hold at full load to the insert into the
prefetched bucket were written for the second review of the specification
(Design review, DR-15 to DR-18). On the RTL before it, the two held-output
runs ended with 3,745 and 159 late cells and reordered packets, the clamp
run took 0.050 cells per cycle with 5,721 stall cycles, and the run with
packets queued evicted one packet and timed out three. The reset and
prefetch runs passed there as well. They fail on a design that does not
hold the walk while the CTX rows are cleared, where an assertion in
reassembly also fires, or that does not bypass an insert into the
prefetched bucket. The plane model of the bench holds a head past the
window and asks for an offset as the hub does, and it sends the earliest
stamp of the heads shown in ``ins_far_ts`` in every cycle. With the merge window of
section 6.2 the run with 64 waiting cells passes with all 30 seeds, where
it failed with seed 28 when the calendar moved cells by itself. The run
with cells in flight out of order fails when the in-flight time takes the
later of two inserts, where the aliasing assertion of the walk fires.

The last three runs cover the summary word. On the RTL before it, the scan
skip run filled the lookup 0, 4, 7 and 15 cycles after the bucket changes
and read the six cells over 25 cycles, in every place. The scan skip run
also fails when the word search masks against a limit index with bit 4
cleared, where the last cell is read a revolution late in four of the
eight places. The sparse run fails when the summary is
loaded from the present bitmap rather than its next state, with 23 cells
read a revolution late and out of order. The run behind the scan fails when
a bucket filled behind the scan is queued only for a late cell (a cell read
at age 922 with T 401), and when such a bucket is never put before the
prefetch (cells out of order, with the assertions of the walk turned off).

9 Timing closure
================

9.1 Changes
-----------

The first placement of the partition at SS with 5% OCV missed the 1.136 ns
clock by 1,922 ps. Its worst path ran from the prefetch valid flag through
the bucket search, the ordering of the prefetch list and the walk time
adders to the walk time, about 120 cells. The packet FIFO entries, the
bitmap and the context state in flip-flops held most of the other failing
endpoints. The partition was re-pipelined as follows, with the cycle rules
of the partition interfaces document, section 3, unchanged.

- The search of the whole bitmap is replaced by the scan of section 3.3,
  which reads one word a cycle from a register, and by the ordered insert of
  filled buckets behind it.
- The walk time moves over empty buckets from registered bounds, and the
  in-flight time is registered a cycle ahead.
- The context state and count moved into the CTX row. Only a copy of the
  counts and open flags, written a cycle later, and the timeout marks stay
  in flip-flops.
- The packet FIFO pushes and the walk hold are registered, and the hold
  threshold grew from six to ten free entries to cover the two added stages.
- The eviction sweep registers its four counts before it compares them.
- The threshold registers the larger window maximum before it adds the
  margin. T reaches the walk in the same cycle as before.
- The LINK and PLINK loops take their lane select one-hot from a register.
- ``rst_n`` is registered at the partition edge.

9.2 Placement runs
------------------

The placement runs are given in this table. Each was made with the
project's flow at 1.136 ns, four threads, and the constraints of the
functional mode.

=========================  ===========  =============  ==========  ===========  ===========
Run                        WNS (ps)     TNS (ps)       Cells       LINK (ps)    PLINK (ps)
=========================  ===========  =============  ==========  ===========  ===========
first RTL                  -1,921.8     -1,937,407     45,489      795.1        714.6
re-pipelined               -32.1        -31,314        22,873      678.7        672.4
reset registered           -3.8         -6.6           22,610      680.8        660.0
reference time, first      -703.2       -42,468        25,436      658.2        628.0
edge stage in parallel     -171.5       -7,912         25,340      671.1        686.6
reference time, final      -18.1        -286           25,324      638.1        658.8
=========================  ===========  =============  ==========  ===========  ===========

In the second run, 2,300 endpoints failed by up to 32 ps, all reached from
the ``rst_n`` port, whose input budget leaves 35% of the cycle for a reset
tree of 5,200 flip-flops. In the third run only ``scan_out[0]`` and
``scan_out[1]`` fail, by 3.8 ps and 2.8 ps, on the wire from the last
flip-flop of a chain to the port. The worst path inside the partition then
ends at the walk source register with 53 ps of slack.

The first RTL with the reference time of section 6.2 chained about eight
adders from the insert inputs to the reference time, the flight time, the
threshold sample and the TAIL read address, and at least 249 endpoints
failed by up to 703 ps. In the fifth run every filing candidate takes one
adder in parallel, and the filing limit and restart time come from
registers. In the last run the threshold sample and the followed time are
taken from the classify stage, the catch-up decision is registered, and the
flight time compares each candidate with the classify stage on its own.
Then 22 endpoints fail by up to 18 ps: the flight time, the TAIL read
address and one scan output. This meets the placement target of the
Specification, section 9.4, a worst slack of -57 ps, and the loops keep
62 ps and 41 ps of their budget. The last run was made before the one-cycle
correction of the sampled delay (section 3.1), a constant in one
subtraction.

Synthesis gave 23,321 cells, of them 5,247 flip-flops and 288 clock gates.
The reference time and the changed eviction and timeout rules of section 6
raise this to 25,716 cells and 5,398 flip-flops. The new logic lies in the
insert edge stage, in registers of the walk and in the sweeps, and none of
it is on the LINK or PLINK loop. The merge window of section 6.2 replaces
the choice among four filing candidates by one subtraction and adds the
three switch stages and the window registers. The same synthesis flow gives
25,814 cells with 5,398 flip-flops before that change and 25,211 cells with
5,455 flip-flops after it. The new registers load from the walk time, R,
the offset and the newest filing time, and feed only the offset, the window
outputs and the frozen test, so they stay off both loops. Placed at 1.136 ns
with three threads, the changed partition fails only at four scan outputs,
by up to 33.3 ps, and the LINK and PLINK loops take 672.9 ps and 627.9 ps.
The same placement of the RTL before the change failed at two scan outputs
and at the TAIL read address, by up to 5.3 ps.
The loop figures are the placed arrival at the read address plus the setup
of the macro, against a budget of 700 ps. The AND-OR of each loop is mapped
as a chain of five cells, so the loops keep about 20 ps and 40 ps of that
budget.

The summary word and word search of section 3.3 add 32 flip-flops.
Synthesis gives 26,061 cells with 5,487 flip-flops, against 25,211 cells
with 5,455 flip-flops before. The floorplan keeps its utilization, so the
partition grows from 75.168 um to 76.032 um in width. Both netlists were
placed at 1.136 ns with three threads, and the one before repeats the
figures of its earlier placement at four threads exactly. The figures are
given in this table.

=====================  ===========  ===========
Figure                 Before       After
=====================  ===========  ===========
Placed cells           24,629       25,409
WNS (ps)               -24.9        -39.0
TNS (ps)               -53.3        -129.5
Hold (ps)              +10.4        +10.7
Failing endpoints      3            6
LINK loop (ps)         640.5        655.1
PLINK loop (ps)        587.5        684.2
=====================  ===========  ===========

Every failing endpoint is a scan output, on the wire from the last
flip-flop of a chain to the port, and the worst slack stays within the
placement target. The worst path inside the partition has
44.7 ps of slack, against 6.9 ps before. The path from the summary word
through the word search to the scan time arrives at 883.7 ps and keeps
193.5 ps. The PLINK loop logic is unchanged, but its five AND-OR cells were
placed further apart, so the loop keeps only 15.8 ps of its budget. The
loop figures rest on the typical-only macro view and are estimates.

The repairs of DR-29 to DR-33 (Design review) add the walk's due test, the
late queue of section 3.5 with 592 flip-flops, the bounds of the raise test
at a window edge and the compare of a followed cell with the earliest
waiting head. The new logic ends at registers, among them the raise wait,
the due test, R, the queue and the walk cell with its source and place.
The lane select gains the due test and the queue's first valid bit, two
flip-flops. The select and the other
cell are kept as nets in synthesis, because synthesis takes every input as
arriving at once and would otherwise fold the cell choice in behind the
LINK read data. The layout figures of the partition on this RTL are given
in the README, under Status.
