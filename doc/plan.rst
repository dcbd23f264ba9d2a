.. ---------------------------------------------------------------------------
.. plan.rst
.. Specification of the egress resequencing slice
.. ---------------------------------------------------------------------------

=====================================
Myeik-RSQ egress slice: specification
=====================================

1 Design
========

The slice takes the 64-byte fabric cells of one 400G egress port from four
fabric planes, puts them back in timestamp order, rebuilds the packets of each
source and priority, and sends complete packets on one 512-bit valid/ready
port. It sustains one cell in and one cell out per core cycle, and it carries
the ingress slice's 640-bit cell bus across its die from west to east. The chip
holds eight slices, one per port.

The slice is built in ASAP7 as a top level, rsq_top, with two hardened
partitions. The bank partition rsq_bank is placed four times, as u_bank0 to
u_bank3, one over each plane port. The calendar partition rsq_cal is placed
once, as u_cal, and holds the calendar and reassembly. The core clock closes
at 880 MHz at SS (0.63 V, 100 C) and is raised to 915 MHz by a timing ECO.

The plane receiver in bank partition p assembles a cell from four 128-bit
beats, checks its CRC-32, adds SEC-DED check bits and queues the 576-bit coded
cell. The merge arbiter in the top takes one queued cell per cycle, allocates a
slot in a bank that is not read in that SRAM cycle, broadcasts the cell to the
four banks and sends its descriptor to the calendar. The calendar files the
descriptor in the bucket of its timestamp and releases it once its age reaches
the adaptive threshold. Reassembly links released cells into packets per
context, and the output walker issues one bank read per cycle for complete
packets. The bank corrects the read data and returns 512 bits to the read
crossbar in the top, which feeds the output FIFO and the packet port. The units
and the level that holds each are given in this table.

==============================  ========  ==============================================
Unit                            Level     Function
==============================  ========  ==============================================
Plane receiver                  rsq_bank  beats, CRC-32, SEC-DED encode, queue, credits
Bank store                      rsq_bank  256 slots of 576 bits, correction, free list
Merge arbiter, write crossbar   rsq_top   plane and bank choice, slots, broadcast
Read crossbar and output        rsq_top   return multiplexer, output FIFO, packet port
Ingress bus pipeline            rsq_top   two register stages of the 640-bit bus
Control registers               rsq_top   AXI4-Lite slave, configuration, counters
Calendar                        rsq_cal   insert, occupancy bitmap, walk, threshold
Reassembly and output walker    rsq_cal   context linking, packet FIFO, bank reads
==============================  ========  ==============================================

What is seen at the ports and registers is specified in the Interface
datasheet, and the partition ports and their cycle rules in Partition
interfaces and cycle rules. The threshold is that of the adaptive resequencer
in Resilient Cell Resequencing in Terabit Routers, section 3, applied at
release instead of at insert. The levels are described in the Bank partition
datasheet, the Calendar partition datasheet and Top level
micro-architecture.

2 Cell format and identifiers
=============================

A cell is 64 bytes. Bytes 0 to 4 are the header (timestamp, source, priority,
sop, eop, bytes and sequence number), and bytes 60 to 63 hold a CRC-32 over
bytes 0 to 59. The bit positions are defined in the Interface datasheet,
section 4. The sender numbers the cells of each context modulo 256 across
packet boundaries, so that the output can mark a packet that lost a middle
cell or was joined to the next one (section 3.3). The number stays in the
cell data and is not part of the descriptor. The slice names cells and
packets by the identifiers in this table.

===============  ====  ===========================  ======
Identifier       Bits  Made of                      Values
===============  ====  ===========================  ======
context          8     {source, priority}           256
cell identifier  10    {bank[1:0], slot[7:0]}       1,024
descriptor       10    {context, sop, eop}          \-
bucket           9     timestamp mod CAL_BUCKETS    512
===============  ====  ===========================  ======

Time is the 16-bit input ``time_now``, which counts core cycles. The delay of a
cell is ``time_now`` less its timestamp, taken as a signed 16-bit value.

3 Pipeline
==========

3.1 Merge and write
-------------------

Each plane receiver holds a six-cell receive queue and grants six credits
after reset. It returns one credit for each cell that leaves it, merged or
dropped for a bad CRC.

The hub in the top decides one merge per cycle. It picks a plane round-robin
among those with a queued cell, and a bank that holds a prefetched free slot
and is not read in that SRAM cycle. The output walker announces the bank of
each read one cycle ahead (``deq_ann_bank``), taken from the PLINK data, and
the hub knows the read bank before it commits the write (DR-6). The top's
write stage (section 9.2) uses the whole of that cycle. The hub keeps
at least four prefetched free slots per bank, refilled from the bank's free
list over ``fs_`` with credits. The hub merges a cell only when it files
inside the calendar's window, which the calendar sends as the latest
timestamp that fits (``ins_limit``) and a flag that every timestamp fits
(``ins_open``). Each head is judged at its filing stamp, which is its
timestamp, or ``time_now`` + 8 when the timestamp reads as after that, as a
stamp 2^15 or more cycles old does. The calendar files such a stamp at its
own ``time_now`` less the offset a few cycles later, so the hub never judges
a head earlier than the calendar files it. A head past the window waits in
its receive queue (DR-15). When a head fits but no bank has a free slot
open for the write, the hub sets ``ins_hold`` (DR-19).
The hub registers each bank's receive head at its input, so a decision in
cycle n judges the heads that the banks showed in cycle n - 1, and a plane
sits out the three decisions after it is taken. A merge decided in cycle n
makes ``ins_valid`` visible in cycle n + 1. The top's write stage holds the
write for one cycle, so ``wr_en`` reaches the bank in cycle n + 2 and the
SRAM write takes place at the end of cycle n + 3 (Partition interfaces and
cycle rules, sections 2 and 4).

3.2 Calendar
------------

The calendar has S buckets (``CAL_BUCKETS``, 512), and a cell is filed in
bucket timestamp mod S. The threshold T follows the Interface datasheet,
section 6.1. It is updated from each arriving cell before the cell is filed,
and it is applied at release. The walk releases a bucket only while the
bucket's age, the reference time R less the bucket's time, is at least the
current T. A falling T therefore releases the oldest cells first (DR-1).
The test applies to the bucket under the walk as well, so a cell that joins
it and raises T holds the rest of the bucket until its age reaches the
raised T (DR-29).

A timestamp ahead of ``time_now`` is taken as ``time_now`` and counted. T is
clamped as one value at S - 208. A cell whose filing time is behind the
walk is counted late and placed at the read position, ahead of the cells of
the walk's bucket that have not left, and it leaves under that bucket's due
test (DR-29). Late cells that wait together leave in the order of their
filing times, and equal times in merge order (DR-32, DR-33). When the walk lags R by more than S - 40, or a moved
cell (below) was filed more than S - 40 after the walk, ``ins_stall`` stops
the merge, and no cell is filed more than S - 16 after the walk, so no
timestamp can alias onto an older bucket (DR-2). The clamp lies 168 below
the stall, so that a walk that releases cells at the clamp can fall behind
by its backlog of due cells without stopping the merge (DR-18, DR-22,
DR-26).

The walk enters each bucket once it is due. While it holds no bucket it
moves over empty buckets only up to one past R less the clamp of T, not R
less T, because the walk never moves back and a cell whose delay raises T
must still find its bucket at or after the walk. When a merged cell's delay
exceeds both window maxima and comes within 4 cycles of T, and T is below
the clamp, the walk enters no bucket at or after that cell's filing time
for 4 cycles, the time that the maxima and the horizon take to follow the
cell. T therefore already holds the cell's own delay when its bucket comes
up, and a cell that raises T is neither late nor released before the cells
it must wait for (DR-21). The walk also releases no cell of its own bucket
in those cycles when the bucket lies at or after that filing time.
Earlier buckets hold only cells whose delays T already covers, and the
walk goes on entering them, so rising delays, with which most cells raise
T, cost no rate (DR-27). A window that ends drops the larger maximum
before the delays of the cells merged around the edge reach it, so the
test takes the maximum and T that hold after the edge in the cycle of the
edge and the one after it (DR-30).

R equals ``time_now`` until the hub holds the merge with ``ins_hold``, or
the merge has been stalled for walk lag for 8 cycles. It then stands still
while the stall or hold lasts, so that a long output hold adds nothing to
the delays of the cells that wait at the planes, and none of them is passed
by the walk or made late (DR-15, DR-19, DR-24). The windows of the
threshold count the steps of R, so T does not fall while R stands (DR-25).
R follows a cell filed after it, unless a plane shows a waiting head with
an earlier stamp, which the hub sends with every decision. A cell stamped
during a hold and merged ahead of older heads would otherwise add the hold
to their delays (DR-31). Once the calendar has been empty for 16
cycles it is set to ``time_now`` again, with the walk time moved on by the
same amount, unless ``ins_hold`` was high, an offset request or switch was
under way or the guard below was set in any of those cycles, or an insert
has just arrived, because the walk would then pass stamps still waiting at
the planes (DR-20, DR-24). The horizon (R - T), the walk's edge and the filing limit are
loaded from the new R and walk time in that same cycle. The newest filing
time is kept no earlier than one before the walk time, so that an idle
slice, whose R steps with ``time_now``, never reads it as 2^15 ahead of the
walk.

Every cell is filed under its timestamp less an offset, zero after reset,
and the hub merges it only when that time is at most S - 16 after the walk.
The cells stamped while R stands still wait at the heads of the receive
queues until the walk has moved on. When the planes stop stamping during a
hold, the cells stamped after it cannot fit. Once at least one plane shows
a head and no head shown fits, the hub sends the earliest filing stamp of
those heads to the calendar, which sets a new offset that files it at R
less its delay, or just after the newest filed cell. A plane without a head
gives no stamp, because its later cells file at R less their own delay
under the new offset. Every later cell takes that offset, so the order of
the stamps is kept across the hold. While the request and the three switch
stages are under way the walk does not move over empty buckets. Once the
offset is loaded, the chosen filing time is kept as a guard, which the walk
does not pass until a cell filed at or before it, or a cell whose stamp
reads as ahead, reaches the calendar's classify stage, so the earliest head
is never filed behind the walk (DR-20, DR-23). The rules are given in the
Interface datasheet, section 6.3, and the circuit in the Calendar partition
datasheet, section 6.2, and the Top level micro-architecture, section 2.5.
Should R stand still for 2^15 - 1,024 cycles, it runs on, and once the lag
reaches 3S - 17 (1,519 cycles) the walk time and the filing limit move on
by S without a change of bucket or of any release decision.

An insert is written three cycles after ``ins_valid`` is visible. The walk
issues a LINK read in each cycle, and the cell it returns is the next read
address. At the end of a bucket the next address is the prefetched head of the
next occupied bucket, and a bucket change costs no cycle. Behind the prefetch
a lookup register holds the occupied bucket after it. The occupancy bitmap has
one flip-flop per bucket, in 32 words of 16 bits, and a summary word with one
flip-flop per bitmap word, set while that word holds an occupied bucket. A
scan ahead of the walk reads one bitmap word per cycle and fills the lookup.
When it leaves a word, the summary takes it in the same cycle to the next
occupied word, up to its stop S - 16 buckets ahead of the walk, and empty
buckets cost the scan no cycle. An insert into the bucket under the walk is
bypassed into the walk's tail register, and an insert into
the prefetched bucket into the prefetch's tail register, also when the
lookup becomes the prefetch in that cycle (DR-17). An insert into an
empty bucket nearer than the prefetch becomes the prefetch, and a bucket
filled behind the scan is put in time order into the prefetch and lookup
(DR-7). A late cell writes no bucket. It is placed in a late queue of 16
registers, sorted by filing time (section 11.6). While the queue holds a
cell the walk stays on its own cell and releases the head of the queue
instead. The circuit is given in the Calendar partition datasheet, section
3.5.

3.3 Reassembly and output
-------------------------

Reassembly reads and writes the context state in the CTX macro once per
released cell, with a bypass for back-to-back cells of one context. The
context states are given in the Interface datasheet, section 7.1. A completed
packet is pushed into a 32-entry packet FIFO in flip-flops, and the output
walker follows PLINK from its head. PLINK takes at most one write per cycle,
and completing a packet needs no second PLINK write. A release can push two
entries (a dropped packet and a new one), and up to five releases are still in
the pipeline when the free count is sampled, so the walk holds while fewer
than ten entries are free (DR-5). Output backpressure then reaches the merge
through the free-slot count.

The first cell of a packet may arrive last, and admission cannot be decided at
the merge. Buffer deadlock is avoided by eviction in reassembly instead
(DR-4). When the free slots fall below RESERVE, and no complete or errored
packet waits in the packet FIFO or is being read, the open context that
holds the most cells is closed as an errored packet. A waiting packet frees
its slots once the output runs, so output backpressure alone evicts nothing
(DR-16). The candidate comes from a
sweep of four contexts per cycle, 64 cycles per sweep. A packet over
CELL_LIMIT, or open past TIMEOUT, is closed in the same way. The timeout
counts only cycles in which neither the merge nor the release nor the
output walker is held by backpressure. Calendar cells
become due within S cycles, and the buffer always drains. The output walker
frees the slots of errored packets without sending them.

Reassembly cannot see a lost middle cell, or a lost last cell followed by a
lost first cell, because the descriptor carries no cell number. The output
stage in the top therefore checks the sequence number of every returned
cell that does not start a packet against the cell before it, and on a gap
asserts ``pkt_err`` from that cell to the end of the packet (Interface
datasheet, section 8.2). The cells of a packet return back to back, so one
8-bit register and a gap flag are enough. The check is placed behind the
return register rather than in front of it, because the return multiplexer
already takes most of its cycle with the wires from the banks, while the
compare from the return register to the FIFO inputs is short.

After ``rst_n`` rises the CTX rows, whose contents are not defined at
power-up, are cleared two contexts per cycle. For those 128 cycles cells are
merged and filed, but the walk releases none.

3.4 Read path
-------------

The cycles from the dequeue decision to the first output beat are given in
this table. Each row names the work of one cycle, and its result is visible in
the next cycle in the sense of Partition interfaces and cycle rules, section 1.

=====  ======================================================  ========
Cycle  Work                                                    Level
=====  ======================================================  ========
0      output walker commits the first cell, announce loaded   rsq_cal
1      read request loaded into the edge register              rsq_cal
2      hub register, aligned with the write schedule           rsq_top
3      bank input register                                     rsq_bank
4      address and enable to the nine macros                   rsq_bank
5      SRAM data out, SEC-DED correction, return register      rsq_bank
6      read crossbar register                                  rsq_top
7      output register, bypassing an empty output FIFO         rsq_top
8      first beat valid at ``pkt_data``                        rsq_top
=====  ======================================================  ========

The limit is nine cycles (Interface datasheet, section 13). The ninth is kept
for a register stage to a far bank, should placement need one (DR-11).

4 Memories
==========

All 49 macros are fakeram and fakeregfile views of the ASAP7 platform, each
behind a wrapper (``rsq_sram_256x64``, ``rsq_rf_128x64``, ``rsq_rf_64x64``)
that also disables it in scan shift. The cell store uses single-port macros,
and a bank reads or writes in a cycle, not both. The other tables use 1R1W
macros with one read and one write per cycle, and the write mask packs several
entries in a row. The tables are given below, with capacity as macros x rows
x entries per row.

==========  ==================  ======  ====  =======  ========  ============
Table       Macro               Count   Bits  Per row  Capacity  Needed
==========  ==================  ======  ====  =======  ========  ============
Cell store  fakeram_256x64      9/bank  576   1        256       256 slots
Free list   fakeregfile_64x64   1/bank  8     8        512       256 slots
HT          fakeregfile_128x64  2       30    2        512       512 buckets
TAIL        fakeregfile_128x64  1       10    4        512       512 buckets
LINK        fakeregfile_128x64  3       20    3        1,152     1,024 cells
CTX         fakeregfile_128x64  1       32    2        256       256 contexts
PLINK       fakeregfile_128x64  2       16    4        1,024     1,024 cells
==========  ==================  ======  ====  =======  ========  ============

A cell-store row holds one coded cell as eight (72,64) codewords. An HT entry
is {head, head descriptor, tail} for the walk, and TAIL repeats the tail for
the insert path. A LINK entry is {next cell, next descriptor}, and a CTX entry
{discard, cell count, tail, head}, where a context is open while its count is
not zero. The eviction sweep reads a flip-flop copy of the counts, and the
timeout marks stay in flip-flops. The third LINK macro uses two of its three
lanes, so LINK holds exactly the 1,024 cells. S = 1,024 would need two more HT macros
and one more TAIL macro, outside the 49-macro set. The macros have only a
typical Liberty view (0.7 V, 25 C), which all corners use, and each figure here
that rests on macro timing or power is an estimate.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

Both clocks are created on their ports in the SDC with aligned rising edges.
The chip divides ``clk_axi`` from ``clk``, and no crossing is asynchronous.
The clocks are given in this table.

=======  ===========================  ==========  ===========  ===========
Clock    Functional period            Scan shift  Setup        Hold
                                                  uncertainty  uncertainty
=======  ===========================  ==========  ===========  ===========
clk      1.136 ns (880 MHz)           10 ns       34.1 ps      8 ps
clk_axi  2.272 ns (clk divided by 2)  10 ns       68.2 ps      8 ps
=======  ===========================  ==========  ===========  ===========

Setup uncertainty is 3% of the period, and hold is checked at SS and FF. The
event counters run on ``clk``, so that no single-cycle event is lost, and are
read over the synchronous crossing (DR-13).

5.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``rst_axi_n`` the ``clk_axi`` domain.
Both are active low and synchronous to their clock, and each can be asserted
alone. Their effect at the ports is specified in the Interface datasheet,
section 11, and on each part of the slice in this table.

================================  ===========================  ==================
Part                              ``rst_n`` alone              ``rst_axi_n`` alone
================================  ===========================  ==================
Plane receivers                   cleared, credits held back   run on
Store, calendar, reassembly       cleared, all slots free      run on
Output FIFO and packet port       cleared, ``pkt_valid`` low   run on
Configuration and counters        reset values                 kept, counting
AXI4-Lite slave                   ready signals held low       reset
Ingress bus stages                not reset                    not reset
================================  ===========================  ==================

The plane links belong to the ``rst_n`` domain of the chip, and cell framing
restarts on beat 0 after each reset (DR-3). The ingress stages follow
``ibus_in_valid`` in any reset state, and the neighbouring slice loses no
word. The AXI4-Lite slave is the only logic on ``clk_axi``, and the
configuration registers and counters belong to the ``rst_n`` domain.

``rst_n`` is registered once at the top port and reaches every ``clk``
register of the top and the banks one cycle later. The calendar partition
registers it again at its edge. The plane credits and ``pkt_valid`` are
flip-flops behind that stage, so they are low from the third cycle of a
reset, and a credit or beat shown in the first two cycles is void. The top
register holds the core reset for three cycles after the last low sample of
``rst_n``, because the calendar's outputs are cleared only one cycle after
the rest of the slice. It counts samples of ``rst_n`` alone, since its own
power-up state can look like a reset already held. After a reset of any
length a bank sends the first of its six credits four cycles after the first
cycle with ``rst_n`` high, inside the four cycles of the Interface
datasheet, section 5.2. The calendar holds its releases for 128 cycles after
reset while the CTX rows are cleared (section 3.3), so a cell merged just
after a reset leaves up to 128 cycles later than in a running slice.

5.3 Modes, scan and clock gating
--------------------------------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 by case
analysis, and capture is timed in ``func``. All registers are on scan chains.
Each bank and u_cal hold eight chains and the top four, 44 in all. Each chain
stays within one clock domain, and no lockup latch is needed. The top has
three chains on ``clk`` and one on ``clk_axi``, which holds the AXI4-Lite
slave alone. The chains are not balanced between levels. The top's 9,637
flip-flops at synthesis give its ``clk`` chains about 3,200 each, against
about 680 in a bank chain (Floorplan, section 7.1), and they set the shift
time.

Clock gates are ICG cells behind ``rsq_clock_gate``, with the test enable on
``scan_en``. Wide register groups are gated by their load: the ingress bus
stages by the valid bit, the hub payload by the merge decision, the receive
queue entries and assembly lanes, the return and output registers, each entry
of the output FIFO and the packet FIFO, the count copy of each context, the
configuration and each counter. Synthesis gives 35 gates in the top, 10 in
each bank and 288 in the calendar partition.

6 Hierarchy and sizes
=====================

The levels and their planned sizes are given in this table. The instance names
are fixed for the flow and for sign-off. The planned cell counts were
estimates, and the first synthesis corrected them (DR-12). The synthesized
counts are mapped cells before scan and placement.

========  ==================  =======  =================  =======
Level     Instances           Planned  First synthesis    Macros
========  ==================  =======  =================  =======
rsq_bank  u_bank0 to u_bank3  21,000   15,953 each        10 each
rsq_cal   u_cal               18,000   23,321             9
rsq_top   top level           13,000   23,782             0
Total                         115,000  110,915            49
========  ==================  =======  =================  =======

The top's own logic is far over its plan. Its 12-beat output stage holds
6,180 flip-flops, its ingress stages 1,282 and its hub 766, 9,637 in all.
The hub's receive head copies (section 9.2) add 2,248 flip-flops, and the
top then synthesizes to 26,501 cells.
The calendar figure is that of the re-pipelined partition, whose context
state lives in the CTX macro.

``CAL_BUCKETS`` is the sizing parameter. After the first synthesis each level
is counted, and the parameter is set between 256 and 512 to bring the total
nearest to 115,000. Nothing is padded or cut to reach the figure. With 256
buckets the calendar synthesizes to 21,128 cells and the slice to 108,722,
further from the plan than 110,915 at 512, so S stays at 512. S also sets the
clamp, the lag limit and the tolerated skew (section 11.4), which the
Interface datasheet states for S = 512. A bank learns its number from the tied input ``bank_id``.

7 Floorplan
===========

7.1 Arrangement
---------------

The die is a rectangle of about 2:1. The four banks and the calendar partition
stand in one row along the south edge, from west to east u_bank0, u_bank1,
u_cal, u_bank2 and u_bank3, each bank above its plane port. The west banks are
placed R0 and the east banks MY, and the spine pins of each bank are packed at
the end of its north edge that faces the hub. The top spine runs the full
width along the north edge. It holds the ingress bus with its stages at about
one third and two thirds of the width, the hub above u_cal, the output FIFO
beside the packet pins, and the control registers at the west end. The
channels between partitions are plain and at most 12 um wide. The port edges
are listed in Integration notes, section 8, and the placement scripts are
described in Floorplan.

7.2 Spine height
----------------

The partitions own M1 to M6 and M7 is vertical, and the top's horizontal
wiring runs on M2, M4 and M6 in the spine. The spine height is set by its
worst cut, the one above u_bank1, which carries the buses of u_bank0 while the
pins of u_bank1 lie beyond it at the hub end. The tracks it needs are given in
this table.

=================================================  ============
Wires across the cut above u_bank1                 Tracks
=================================================  ============
queued cell of u_bank0 (``rx_data``)               576
write broadcast (``wr_data``)                      576
read return of u_bank0 (``rd_data``)               512
ingress bus with its valid bit                     641
control, slot, event, configuration and scan       about 230
Total                                              about 2,530
=================================================  ============

At their pitches M2, M4 and M6 offer about 64 tracks per um, and a spine with
logic and power straps leaves about 34. The cut needs about 75 um. The spine
height is set from the worst cut of a top-level global route with the
partitions as blocks (DR-10), and is 120 um, the least height at which the
worst placed cut fits in the three quarters of the tracks that the router
uses (Floorplan, section 8.1). Bank pins spread along the edge, or a pair
multiplexer above the channel, would raise the cut to about 3,400 tracks.

The top cannot route over u_bank0 either, and its west pins (the ingress bus
input, AXI4-Lite, scan, ``clk_axi`` and ``rst_axi_n``, about 840) sit in the
120 um of the west edge that the spine owns. At two-track spacing on M4 and
M6 that edge holds about 2,190 pins.

7.3 Outlines
------------

Utilization is standard-cell and macro area over core area at floorplan, with
the flip-flops swapped for their scan twins. Both partitions keep a core of
656 rows (177.1 um) and take their width from their area at the
specification's starting utilization, with a margin of 2.16 um on every side.
The outlines that the flow derived from the first synthesized netlists are
given in this table (Floorplan, section 2.1).

========  =========  ==========  ===========  =============  =============
Region    Cell area  Macro area  Utilization  Core (um)      Die (um)
          (um2)      (um2)
========  =========  ==========  ===========  =============  =============
rsq_bank  3,154      6,554       50%          109.7 x 177.1  114.0 x 181.4
rsq_cal   5,480      2,528       52%          87.3 x 177.1   91.6 x 181.4
========  =========  ==========  ===========  =============  =============

The calendar outline was derived from its first netlist of 42,650 cells,
and the re-pipelined netlist of 23,321 cells gave a narrower u_cal. The
outlines reached at RTL freeze, the top's die among them, are given in
section 7.4.

In a bank, the nine cell-store macros stand in three columns of three, from
8.64 um above the core's south edge at a pitch of 45.36 um, and fill about
133 um of the core height. Their pins, all on the left edge on M4, face a logic channel,
with the west column placed MY, the middle one R0 and the east one MY. The
plane receiver is placed in the north band beside the spine pins, because its
576-bit queue output goes north, and a first placement that held it under the
stack overflowed the global route (Bank placement: macro stack and route).
The spine pins of a bank, 1,721 for the queue, broadcast, read, prefetch and
event buses, take the 72 um of the north edge nearest the hub. On M3 and M5 at
two-track spacing the edge holds 13.9 and 10.4 pins per um, and 1,721 pins
need 71 um.

In u_cal, the nine 1R1W macros stand in two columns facing a central channel,
with LINK and HT in the middle rows next to the walk logic and PLINK at the
top next to the output walker. Five macros of 33.6 um fill the west column at
a pitch of 34.56 um. Macros sit on the placement grid, with halos of 1.08 um
that leave room for hold buffers at their inputs.

7.4 RTL freeze and outline
--------------------------

The RTL is frozen at the tree of commit ``0853d6b``: ``rtl/``, ``design.json``
and ``designs/``, which every run of the first full pass used. A later change
to them needs a reason from a report, a review or a failing test, named in
its commit. The first full pass called for no change of the RTL: the top's
misses there are long routed wires without repeaters, clock skew on the
routed clock nets and two gaps in its power grid (First full pass, section
2), which are the flow's. Where the repaired top still misses on a path
that the RTL sets, such as the core reset's one-cycle fanout to the five
partitions or the hub's write data to the four banks, the change will cite
that report line.

The outline reached at the freeze is the die-area goal. The figures are
``scripts/outline.py`` on runs 196, 197 and 199:

========  =================  ==============  =================  ===========
Level     Die (um)           Die area (um2)  Core (um)          Utilization
========  =================  ==============  =================  ===========
rsq_bank  114.048 x 181.440  20,693          109.728 x 177.120  50.0%
rsq_cal   76.032 x 181.440   13,795          71.712 x 177.120   51.9%
rsq_top   571.104 x 308.880  176,403         566.784 x 304.560  \-
========  =================  ==============  =================  ===========

Utilization is at floorplan, against targets of 50% and 52%. The top holds
four banks and the calendar partition in one row, four channels of 8.64 um,
the band of port buffers under them and the spine of 120 um above them, for
an aspect ratio of 1.85. Of its 176,403 um\ :sup:`2` the partitions take
96,567 um\ :sup:`2`.

8 Power grid
============

Partitions route on M1 to M6 and bring their supply pins out on M6. The top
routes to M7 and joins the partitions from M7 straps, fed at points 40 um
apart. The drop inside a partition adds to the drop in the top, and the
specification's static IR-drop limit of 3% per rail is split between the
levels as this table gives.

========  =====  =========  =======================
Level     Share  At 0.63 V  Macro power, estimate
========  =====  =========  =======================
rsq_bank  1.0%   6.3 mV     29 mW each
rsq_cal   1.0%   6.3 mV     18 mW
rsq_top   2.0%   12.6 mV    134 mW, all partitions
Sum       3.0%   18.9 mV
========  =====  =========  =======================

For IR analysis each 256x64 macro draws 3 mW and each 1R1W macro 2 mW, and
standard-cell activity comes from the workload run. The top has no macros, but
its grid carries the current of all five partitions, and it takes the larger
share.

9 Timing budgets
================

9.1 Ports
---------

The outside of the slice takes a share of the period at each port, counted
from the mean clock arrival at the port registers. The time left inside,
before uncertainty, is given in this table for both revisions.

======================  ==============  =========  =========
Interface               Outside share   880 MHz    915 MHz
======================  ==============  =========  =========
Plane ports, credits    55% of clk      511 ps     492 ps
Packet output, ready    40% of clk      682 ps     656 ps
Ingress bus, each end   45% of clk      625 ps     601 ps
AXI4-Lite               45% of clk_axi  1,250 ps   1,202 ps
======================  ==============  =========  =========

Each port is driven by a BUFx4_ASAP7_75t_R and loaded with 10 fF in the SDC,
which is described in Constraints.

9.2 Partition crossings
-----------------------

Each partition input and output is registered inside the partition. The top
adds a register stage only where the buffered wire delay at SS needs one. The
first placement measures how far one cycle reaches at 915 MHz, expected at
300 um or more on M4 to M7. The farthest bank pin, at the west end of the pin
group of u_bank0, lies about 270 um by Manhattan distance from the centre of
the hub, and no far-bank stage is expected. A far bank that needs one uses the
ninth cycle of the read path, and the write scheduler allows for the same
stage. The routed top missed setup on the gather of the receive heads
(-535.3 ps in flat timing on run 199), so the hub registers ``rx_valid`` and
``rx_data`` of every bank at its input (Top level micro-architecture,
section 2.7). That stage takes one of the two cycles that the plane credit
margin holds for such stages (section 11.1). Every other wire from a bank is
given a whole cycle. The routed top then missed setup by 578.2 ps on the
write broadcast to the far banks (run 217), whose wires ran round the full
horizontal tracks over the hub, so the top holds every bank's write for one
cycle in a copy between the hub and the bank (Top level micro-architecture,
section 2.8). The write scheduler allows for it: the hub judges each write
against the announce of the same cycle, and rule 1 of section 10 holds as
before. The stage is on the write side only, so the read path keeps its
eight cycles and the ninth stays free. The ingress bus keeps its two fixed
stages, which cut the die width into segments of about 196 um.

9.3 List walks
--------------

The two list walks, LINK in the calendar and PLINK at the output, are
single-cycle loops through a macro, in which the read data gives the next read
address. The loop is budgeted at 700 ps to close at 915 MHz after placement.
Its parts are given in this table, and the macro figures are estimates.

=============================================  ======
Part of the loop                               ps
=============================================  ======
clock to read data, typical view               218
allowance for the typical-only view, 10%       22
read address setup, typical view               50
lane and next-address multiplexers, wire       410
Budget                                         700
=============================================  ======

The 915 MHz period less setup uncertainty is 1,060 ps. The 360 ps above the
budget is held for clock skew, OCV derating and the detours of placement.
Each loop selects its lane one-hot from a register, through a single AND-OR
level. Placed at SS with ideal clocks, the calendar with the reference time
measured 638.1 ps for the LINK loop and 658.8 ps for the PLINK loop, read
address setup included (Calendar placement: reference time, section 3).
These figures rest on the typical-only macro views and are estimates.

9.4 Placement
-------------

Placed timing at SS, with scan cells, clock gates, 5% OCV and the
uncertainties of section 5.1, must come within 5% of the period before routing
starts, a worst slack of -57 ps at 880 MHz. SLVT cells make up at most 32% of
the cells of each level. The placed results so far are given in this table,
at 1.136 ns with ideal clocks (Implementation runs, runs 7, 24 and 212).

========  ==========  ==========  ============  ======
Level     WNS (ps)    TNS (ps)    Placed cells  SLVT
========  ==========  ==========  ============  ======
rsq_bank  -25.6       -45.6       18,097        7.8%
rsq_cal   -18.1       -286        25,324        6.8%
rsq_top   +8.3        0           38,363        \-
========  ==========  ==========  ============  ======

Both partitions meet the placement target. The bank's worst paths end at
``scan_out`` ports, and the calendar's at its flight time and TAIL read
address, in the insert edge stage. The top, placed with the partitions as
blocks, meets the target as well, and its SLVT share was not recorded at
placement.

10 Hazards and rules
====================

The following rules hold in all traffic. Resets follow section 5.2.

1. The write of a cycle goes to a bank other than the one read in that SRAM
   cycle. If no other bank has a prefetched slot, the merge stalls and the
   credits wait. Each bank, and the testbench, asserts the rule.
2. A cell is released only after its bank write has been committed, even with
   MARGIN at zero.
3. Back-to-back inserts into one bucket, an insert into the bucket under the
   walk or nearer than the prefetch, back-to-back late cells, and back-to-back
   cells of one context are bypassed, and the merge is not stalled for them. The walk waits one cycle
   when an insert one stage away belongs to its bucket or lies nearer than
   the prefetch.
4. Timestamps wrap at 2^16, bucket indices at S and windows at WINDOW. Delays
   are signed, and the event counters saturate.
5. Order is kept across a window edge for cells whose delays differ by no more
   than MARGIN, as long as MARGIN is not larger than WINDOW (Resilient Cell
   Resequencing in Terabit Routers, section 3). A larger spread of delays can
   make cells late.

11 Sizes and margins
====================

11.1 Plane credits
------------------

A credit is spent with the first beat of a cell, and it can be spent again
once the cell has been merged and the credit has come back. The parts of that
loop are given in this table, with the sender at the limit of the Interface
datasheet, section 5.2, and the receiver and hub as built (Bank partition
datasheet, sections 2.1 and 2.4, and Top level micro-architecture, section
2.1).

======================================================  ========
Part of the credit loop                                 Cycles
======================================================  ========
sender, credit at the port to first beat                4
first beat to last beat                                 3
plane receiver, last beat to ``rx_valid``               3
hub head copy                                           1
round-robin wait among four planes                      0 to 3
hub take, queue pop and credit register                 3
Loop                                                    14 to 17
======================================================  ========

Six credits carry 6 x 4 = 24 cycles of beats, seven more than the longest
loop, and each plane sustains one beat per cycle. The margin was set to
cover a far-bank stage on ``rx_valid`` and on ``rx_take``, up to two cycles.
The hub's head copy is the first of them, and the margin still covers a
stage on ``rx_take``. Four credits would carry only 16 cycles, less than
the loop (DR-9). The receive queue holds six cells, one per credit.

11.2 Free-slot prefetch
-----------------------

A slot that the hub takes in decision cycle n sends ``fs_credit`` in cycle
n + 1. The bank answers with ``fs_valid`` three cycles after the credit is
visible (Bank partition datasheet, section 4.3), and the new slot
enters the hub's queue at the end of that cycle, ready for decision n + 5.
Four prefetched slots per bank (FS_CREDITS) therefore let one bank take four
writes in any five cycles. The hub rotates its writes over the open banks
(Top level micro-architecture, section 2.3), so each queue has about four
cycles to refill. The hub testbench keeps one merge per cycle for a bank answer of up to 11 cycles.
With one slot per bank the merge would stall whenever that bank is read and
fall to about 0.86 cells per cycle (DR-8).

11.3 Output credits and FIFO
----------------------------

A read needs an output credit, which comes back when its beat leaves the
slice. The loop from the commit that spends a credit to the first commit that
can use it again is given in this table.

=========================================================  ========
Part of the output credit loop                             Cycles
=========================================================  ========
commit to first beat valid at ``pkt_data`` (section 3.4)   8 to 9
``deq_credit`` register in the top, as the beat leaves     1
input register in rsq_cal                                  1
Loop                                                       10 to 11
=========================================================  ========

Twelve credits (OUT_CREDITS) keep one read per cycle going with at least one
cycle to spare. The output register and the output FIFO hold 12 beats
together, one per credit, and each beat in flight when ``pkt_ready`` falls
finds a place.

11.4 Buckets, stall and clamp
-----------------------------

The calendar limits are derived from S as this table gives, for S = 512.

=========================================================  ===================  =======
Limit                                                      Rule                 Buckets
=========================================================  ===================  =======
filing limit, latest filing time after the walk            S - 16               496
reference time may run on at the start of a stall          8                    \-
cells filed after the reference time                       16                   \-
walk-lag stall, R - w above                                S - 40               472
room between clamp and stall                               168                  \-
clamp of T                                                 S - 208              304
walk's edge over empty buckets, before R                   S - 209              303
filing limit after R with the walk at its edge             S - 16 - 303         193
=========================================================  ===================  =======

No cell is filed more than S - 16 after the walk time, because the hub
merges only cells that file inside the window, and the window that it
uses is at most three cycles old while the walk only moves forward. Every
filed time therefore stays 16 buckets short of the walk bucket of the next
revolution. The scan stops at
the same distance. This bound no longer rests on the hub's two cycles of
merges after ``ins_stall`` (Partition interfaces and cycle rules, section 3),
because the reference time stands still while the merge is stalled, and a
cell filed after it moves it no further than the filing limit. The stall
point leaves 8 buckets for the reference time to run on during the first
cycles of a stall and 16 for cells filed after it. An assertion in the walk
checks that no filed time aliases an older bucket.

T is clamped 168 below the stall. At the clamp a bucket becomes due at age
T, and the walk releases one cell a cycle, so a bucket of k cells leaves
the walk k - 1 cycles behind. Cells that share a timestamp reach the merge
over the cycles that they wait between stamp and merge, and are all due at
once. The merge takes no more than one cell a cycle, so from the last cycle
with no cell due, the walk's lag past R - T is at most the longest such
wait plus the cycles since then in which the walk released no cell, mostly
cycles in which reassembly held it for the packet FIFO. Under a full load
those cycles are never made up, and their count grows until the merge
stalls. Each cycle of a stalled merge is lost, because the planes supply no
more than one cell a cycle. A stall lasts until the walk leaves its bucket,
which can hold all the cells of one timestamp, and the planes stamp no
cells meanwhile. A stall longer than the lag left above the wait therefore
leaves the walk with no cell due T cycles later, and the output loses those
cycles too.

The room is sized for bursts of up to 56 equal stamps every 16 cycles from
senders that queue 16 cells per plane, as in the clamp_bursts run of the
Verification plan. It takes the wait of about 70 cycles, one bucket of 56
cells, so that a stall does not leave the walk idle, and 42 cycles of held
release. Over the 30,000 cycles of that run the merge does not stall.
Under a longer full load the held cycles add up past the room, and the
stalls that follow take about as many cycles as the walk was held. With
104 cycles of room the wait left about 34 for the held cycles, the merge
stalled within 30,000 cycles with most seeds, and the bursts took 0.992 to
0.995 cells per cycle (DR-26). With 40 cycles of room the rate at the clamp
fell to 0.86 to 0.90 cells per cycle on bursts of equal stamps (DR-22).
With the clamp equal to the stall, as first planned, the merge stalled on
every bucket of more than one cell at the clamp, and the merge rate fell
to 0.05 cells per cycle (DR-18).

While it holds no bucket the walk moves over empty buckets up to one past R
less the clamp, whatever T is, so with the walk at that edge the filing
limit lies 193 after R. A cell whose delay is below the clamp therefore
finds its bucket at or after the walk unless a later bucket has been
released.

In a long output hold the reference time stands still, so the lag stays
near the stall point. Only once ``time_now`` less the offset lies 2^15 -
1,024 cycles ahead of it does the reference time run on, so that no stamp
compared with the window wraps, and once the lag then reaches 3S - 17
(1,519 cycles) the walk time moves on by S, when every bucket is overdue by
at least S + T. The merge is still stalled after the move, and every cell
filed before it has left before the merge resumes, because 1,519 is above
2S - 16 plus the filing limit (1,504 cycles, Protocol models, section 4).

The clamp bounds the delay spread, and with it the plane skew, that the slice
resequences. With S = 512 the bound is 304 cycles (345 ns at 880 MHz), and with
S = 256 it is 48 cycles (55 ns).

11.5 Latency
------------

A single-cell packet sent to an idle slice must reach ``pkt_data`` within 48
cycles of its last beat (Interface datasheet, section 13). The bound is split
between the steps of the pipeline as this table gives, and the budgets
bind the micro-architecture of each level.

==========================================================  ======  ========
Step                                                        Budget  Level
==========================================================  ======  ========
last beat at ``planeN_data`` to ``rx_valid``                5       rsq_bank
head copy and merge decision to ``ins_valid``               2       rsq_top
insert, ``ins_valid`` to the cell filed in its bucket       6       rsq_cal
release of a due or late cell by the walk                   6       rsq_cal
reassembly, to the packet FIFO                              5       rsq_cal
packet FIFO to the output walker's commit                   2       rsq_cal
commit to first beat at ``pkt_data`` (section 3.4)          9       all
Total                                                       35
==========================================================  ======  ========

The budgets leave 13 cycles of the bound in hand. As built, the receiver takes
3 cycles, the head copy and the merge 2, the insert 3 and the read path 8.
The latency run of the Verification plan measures 25 cycles from the last
beat to ``pkt_data`` on every plane. A lone cell raises T to MARGIN plus its
own delay, so it waits for MARGIN after its merge, and the walk enters no
bucket in the 4 cycles that T takes to follow it (section 3.2).

11.6 Late queue
---------------

A late cell waits in the calendar's late queue until the bucket at the walk
time is due, so the queue fills only while that bucket waits for a raised T
or the output is held. Its 16 entries each hold a cell, its descriptor and
its filing time. A new late cell is placed behind every entry filed at or
before its time, and the head leaves first.

The merge stalls while 11 or more late cells wait. The stall reaches the
hub one cycle after the count, and a merge decided in cycle n reaches the
calendar's write stage in cycle n + 4, so up to five more late cells can
arrive once the stall is raised, which fills the 16 entries exactly. The
stall does not stop R, so the bucket at the walk time still becomes due
and the queue drains. Before the tests of the late queue joined them, at
most eight late cells waited at once in the twelve sign-off runs, and
late_sort and late_place now fill all 16 entries.

12 Verification and sign-off
============================

12.1 Models
-----------

Resequencing and reassembly are model-checked in Murphi with rumur, as
Protocol models describes. The message model ``rsq_cells.m`` follows every
cell from the planes to the output and checks slot ownership, order,
lateness, aliasing, packet data and that the buffer drains. The pipeline model
``rsq_pipeline.m`` runs the insert, walk, reassembly and output walker cycle
by cycle with all five tables, in configuration 1 for the calendar and
configuration 2 for reassembly and the output walker. ``make model`` runs all
three, and each finishes without an error within the five-minute limit. Every
fault that ``make model-bug`` sets is reported with a counterexample.

The models fixed these rules of the specification:

- A late cell is placed at the read position, ahead of the cells of the
  walk's bucket that have not left, and leaves under that bucket's due test
  (section 3.2). Late cells that wait together leave in filing-time order.
- The walk time moves on by S at a lag of 3S - 17 (section 11.4).
- A packet whose first cell arrives late, after its other cells were
  discarded, stays open until a new packet of its context, its timeout or an
  eviction closes it.
- Of two open contexts with equal cell counts, eviction may take either.
- The walk holds while the packet FIFO cannot take every push still in the
  release pipeline (section 3.3).

12.2 Testbench and sign-off
---------------------------

The self-checking testbench ``rsq_tb`` drives ``rsq_top`` at its ports
against the reference model ``model/rsq_model.py``. Its twelve runs, the
most that the sign-off bench check takes, group 40 tests, and both resets
clear the slice between the tests of one run. All twelve pass on the RTL,
the output holds of up to 20,000 cycles at full load and one of 34,000
cycles included (Verification plan, sections 2 and 4). The workload run
measured 1.0000 cells in and 0.9962 cells out per cycle against the required
0.995, and with T at its clamp the planes kept at least 0.9969 in and out.
Sign-off is the installed ``signoff`` command, with one configuration per
level. The project's own scripts cover flat timing, the scan shift and
four-state reset simulations, utilization, channel widths, the SLVT share
and the sum of the IR drops of section 8. Each check that cannot pass yet is
listed with its figure in ``signoff/pending``. The RTL behind each level's
routed layout, views and sign-off result, and whether the current RTL is
routed and signed off, are given in the Integration notes, section 1.

13 Timing ECO
=============

After sign-off at 880 MHz the netlist is frozen, and the 915 MHz revision
(1.0929 ns, 4.0% faster) is made by scripted ECO rounds on the routed
databases. RTL function, outlines, macros, pins, power grid and clock tree
stay as they are. Over all rounds each level may take at most 2% added cells
and 6% resized or moved cells, which for a bank of 18,097 placed cells is
about 360 and 1,090 cells. Each round is proved equivalent to the frozen netlist,
signed off against the same limits with a separate configuration, a ``[frozen]``
table and the 915 MHz period as its target, and logged with its change
counts.
