.. ---------------------------------------------------------------------------
.. models.rst
.. Murphi models of resequencing and reassembly
.. ---------------------------------------------------------------------------

========================================
Myeik-RSQ egress slice: protocol models
========================================

1 Models
========

Resequencing order is the main job of the slice, so its protocol is checked
in two Murphi models at the smallest sizes at which requests collide. The
message model, ``model/murphi/rsq_cells.m``, follows every cell as a message
from the fabric to the output and treats a message that the receiving state
does not expect as an error. The pipeline model follows the insert, walk and
reassembly pipeline cycle by cycle.

``make model`` runs every model in ``model/murphi`` with rumur, two threads
and a time-out of five minutes, and fails if any model reports an error or
runs out of time. ``make model-bug`` runs each model seven times, each time
with one fault set, and fails unless each run reports a counterexample.
Both targets install rumur when it is missing. For the message model they
run these commands::

    rumur --threads 2 --output build/model/rsq_cells.c model/murphi/rsq_cells.m
    cc -O2 -mcx16 -o build/model/rsq_cells build/model/rsq_cells.c -lpthread
    timeout 300 build/model/rsq_cells

A fault run first sets the constant ``BUG`` to the fault number in a copy of
the model under ``build/model/fault``. The larger copy of the message model
(section 2.2) runs past the time-out, so it is run by hand and is not part
of either target.

2 Message model
===============

2.1 Contents
------------

Time advances one tick at a time. In a tick, a source may put one cell of
either context into the planes, and any cell in the planes may arrive. A
cell that has waited four ticks must arrive unless the merge cannot take it,
which is how the planes reorder cells. An arriving cell is merged into the
first free slot and inserted into the calendar in the same step. Between
ticks, the walk releases every due cell, reassembly links it, eviction runs
when free slots fall below the reserve, and the output sends or frees the
cells of queued packets. Whether the output is ready is chosen anew at every
tick, so the output can be held for any number of ticks.

The messages and the states that accept them are given in this table. Any
other owner at the receiving end stops the run with an error.

================  ===============================  ==============================
Message           Path                             Accepted when the slot is
================  ===============================  ==============================
merge             plane to a free slot             free
insert            slot to the calendar bucket      just merged
release           calendar to reassembly           in the calendar
link or discard   reassembly to a context          held by reassembly
drop or evict     context to the packet FIFO       held by that context
send or free      packet FIFO to the output        held by a queued packet
================  ===============================  ==============================

The calendar follows the interface datasheet, section 6. The threshold is T
= min(MARGIN + max(d0, d1), S - GUARD), and d0 takes the delay of every
merged cell before it is inserted. Buckets are counted from the walk, and a
cell goes to the bucket of its timestamp, lag minus delay. A cell whose
timestamp is behind the walk time is counted late and placed at the read
position, in a list of late cells that the walk empties before the bucket
under it. The list is kept in timestamp order. A source sends at most one
cell per tick, so the order in which cells are sent is their timestamp
order, also for a cell whose age has stopped at its cap in a plane. Each
plane entry therefore counts the waiting late cells that were sent before
it, and an arriving late cell takes that place in the list. The walk
releases the late cells and then that bucket while its age, the lag, is at
least T, and passes an empty bucket under the same condition once no late
cell waits. The merge stalls while the lag exceeds S - GUARD. Once the lag
reaches 3S - GUARD - 1, the walk time moves on by S and keeps its bucket,
as in the Calendar partition datasheet, section 6.2.

Reassembly follows the interface datasheet, section 7. Errored packets pass
through the packet FIFO and are freed without an output credit, so they
leave while the output is held. A release can queue two packets, a dropped
one and a complete one, so the walk holds until the FIFO has two free
entries.

2.2 Sizes
---------

The sizes of the model, of its larger copy and of the design are given in
this table.

================================  ===========================  =============  ===========
Size                              Model                        Larger copy    Design
================================  ===========================  =============  ===========
contexts                          2                            2              256
packets in one run                2, up to 2 in one context    as the model   any
cells per packet                  1 to 3                       1 to 3         any
cells in the planes               3                            4              any
plane delay                       0 to 4 ticks                 0 to 5 ticks   any
passed cell in a plane            capped age at once           capped once    exact age
                                                               due
buffer slots                      4                            4              1,024
RESERVE                           1                            1              64
CELL_LIMIT                        3                            3              512
packet FIFO entries               2                            2              32
buckets S                         4                            4              512
guard                             1                            1              16
MARGIN                            1                            1              16
WINDOW                            2 ticks                      2 ticks        1,024
retime lag 3S - GUARD - 1         10                           10             1,519
time wrap, fault 4 only           8                            8              65,536
================================  ===========================  =============  ===========

The larger copy sets ``FLIGHT`` to 4, ``PLANE_DELAY`` to 5 and
``KEEP_PASSED_AGE`` to true, for example::

    sed -E -e 's/^(  FLIGHT +: )3;/\14;/' -e 's/^(  PLANE_DELAY +: )4;/\15;/' \
        -e 's/^(  KEEP_PASSED_AGE +: )false;/\1true;/' \
        model/murphi/rsq_cells.m > build/model/rsq_cells_larger.m

A passed cell then keeps its age until it is due, so late cells can change
places in the planes. Slots and contexts are
scalarsets, so the checker reduces states that differ only in their
numbering. Every field of a free slot, an empty plane entry or an unused
list entry is undefined.

2.3 Checks
----------

The model checks ownership, data, order, lateness, aliasing and deadlock.
The checks are given in this table.

===================================  ==========  ================================================
Check                                Form        Condition
===================================  ==========  ================================================
every slot has exactly one owner     invariant   a slot is free, or held once by a bucket, a
                                                 context or the packet FIFO, which its owner names
message accepted                     assertion   the receiving slot state of section 2.1
late count                           assertion   a cell is counted late exactly when its
                                                 timestamp is behind the walk time
cell released before the walk        assertion   no cell leaves before the walk time reaches its
reached its time                                 timestamp, so no timestamp aliases a bucket
cell released younger than the       assertion   a cell, late or not, leaves only when its age is
threshold                                        at least the current T
younger cell overtakes an older one  assertion   no cell leaves while a cell sent before it in its
                                                 context waits in the calendar
packet data                          assertion   a packet opens with the next source packet of its
                                                 context, holds exactly its cells in order, and
                                                 only the evicted packet loses cells
buffer drains                        liveness    from every state a state with all slots free is
                                                 reachable
no deadlock                          rumur       some rule is enabled in every state
===================================  ==========  ================================================

Late cells keep their timestamps, so the time checks cover them. The
overtaking check compares the send order within a context and has no
exception, so late cells of one context that wait together must leave in
timestamp order. Two cells never share a timestamp, so the merge order of
equal times is left to the pipeline model.

A late cell can still leave its packet out of order, as the interface
datasheet allows, when a later cell of its context left before it arrived.
The packet data checks therefore stop once a cell leaves while a cell sent
before it in its context is still in a plane. Until then they hold after
late cells too, and the other checks hold in every state.

2.4 Results
-----------

The runs in this table were measured with two threads, as ``make model``
and ``make model-bug`` run them. The larger copy was run by hand, also with
two threads. A fault run stops at the first error it finds, and with two
threads that error and the state count vary from run to run.

===========================  ==========  ============  ========  ==================================
Run                          States      Rules fired   Seconds   Result
===========================  ==========  ============  ========  ==================================
no fault                     838,138     1,550,771     80        no error
no fault, larger copy        3,818,401   9,123,359     613       no error
fault 1, threshold at        10,315      16,376        under 1   cell released younger than the
insert                                                           threshold
fault 2, no eviction         607,212     1,151,105     76        buffer drains violated
fault 3, no walk-lag stall   215,540     417,260       5         cell released before the walk
                                                                 reached its time
fault 4, lag read modulo     65,887      133,360       1         late count disagrees with the
the time wrap                                                    walk time
fault 5, late cell at the    6,655       12,273        under 1   younger cell overtakes an older
tail of the bucket under                                         one
the walk
fault 6, late cell at the    107,941     189,940       3         younger cell overtakes an older
end of the late list                                             one
fault 7, late cell at the    296,869     582,072       7         younger cell overtakes an older
end of the late list unless                                      one
sent before all of them
===========================  ==========  ============  ========  ==================================

The state takes 292 bits, and 307 bits in the larger copy. The larger copy
was run to the end with the liveness proof, which took about 435 of its
613 s, while other jobs shared the machine. Under the earlier rule, with its
head time and the exemption of the overtaking check, the model explored
838,649 states and the larger copy 4,274,945. A plane delay of four ticks is
the least at which a late cell arrives between two waiting late cells. With
three ticks, fault 7 runs to the end without an error in 564,848 states
with one thread, while fault 6 fails after 334,820. Two more runs were made
with one thread, on an earlier version of the model with a plane delay of
two ticks. With 8 buckets, a guard of 5 and the threshold check removed,
fault 1 fails on an overtaking cell after 29,545 states, which is the fault
named in the design review, DR-1. With the retime lag lowered to 2S - GUARD,
the model fails on an overtaking cell after 118,682 states.

2.5 What the model leaves out
-----------------------------

The model leaves out the banks, credits, SEC-DED, CRC drops and the beats of
the output. A cell that the walk has passed takes the capped age, so it must
arrive at the next tick at which the merge can take it. Late cells therefore
change places only through cells that the walk has not yet passed. The late
list holds at most one cell per slot, four in all, and the merge does not
stall on it, so the depth and stall of the late queue are left to the
pipeline model. Every source packet is sent
whole, so cells are lost only by lateness, and the cell limit is reached
only through late cells. Delays are ages in ticks, so the 16-bit signed
delay, timestamps ahead of ``time_now`` and waits of 2^15 cycles or more are
not modelled. The timeout is taken only for a packet that can no longer
complete, whose eop has been sent and none of whose cells is still on its
way. A timeout of a packet that would still complete is left out, so that
eviction alone must clear a buffer filled by open packets.

Merge, walk, eviction and output act as often as they can between ticks.
Their rates of one cell per cycle, the two cycles between a merge decision
and its insert, and the stalls and bypasses of the pipeline are left to the
pipeline model. A run has two packets in all, so one context can send two
packets or two contexts one each, not both at once. With three packets the
model explored 21 million states in five minutes without the liveness check
and had not finished. MARGIN is 1, so T is never 0 and the walk never
passes the bucket of ``time_now``.

Ages and the walk lag are taken against ``time_now``, with the stall and
the clamp both at S - GUARD. The reference time of the Interface
datasheet, section 6.3, which stands still during a merge stall, the
cells moved after a stall, and the clamp 168 below the stall are left out.
The calendar unit testbench and the reference model cover them.

2.6 Findings
------------

Before the repair of DR-33, the late list kept a head time, the stamp of
the last cell that had become its head. A late cell stamped before the head
time went to the front, and any other to the end. The larger copy reached
an order fault of that rule in the trace of this table. Packet P of one
context has cells P1 to P3, packet Q of the other context has Q1, and they
were sent in the order P1, Q1, P2, P3. Stamps are given against the walk
time, which stands still while the late cells wait for T.

=====  =====  =====  ==========  ==================  ==================
Tick   Cell   Stamp  Head time   Late list after,    Late list after,
                                 earlier rule        timestamp order
=====  =====  =====  ==========  ==================  ==================
6      P1     -4     -4          P1                  P1
6      P3     -1     -4          P1, P3              P1, P3
7      Q1     -3     -4          P1, P3, Q1          P1, Q1, P3
8      P2     -2     -4          P1, P3, Q1, P2      P1, Q1, P2, P3
=====  =====  =====  ==========  ==================  ==================

Every cell after P1 was stamped after the head time, so it was appended.
P3 then left while P2 waited, and packet P was lost. In timestamp order
every cell of P leaves in turn, and the larger copy now runs to the end
without an error (section 2.4).

Fault 7 keeps the earlier rule with a head time that is always exact, the
stamp of the first waiting cell. It reaches the same fault at the sizes of
the model, with packet P alone, after 544,959 states with one thread. The
trace is given in this table, without the two cells of the other context
that leave before it.

=====  ================================  ==================  ==================
Tick   Event                             Late list after,    Late list after,
                                         fault 7             timestamp order
=====  ================================  ==================  ==================
3      P1 sent
4      P2 sent
5      P3 sent
6      the walk passes the stamps of
       P1, P2 and P3
7      P1 and P3 arrive late             P1, P3              P1, P3
9      P2 arrives late                   P1, P3, P2          P1, P2, P3
=====  ================================  ==================  ==================

P2 was sent after P1, so fault 7 appends it, and P3 leaves ahead of it.

3 Pipeline model
================

3.1 Contents
------------

The pipeline model, ``model/murphi/rsq_pipeline.m``, runs the insert
stages, the walk, the prefetch and lookup, reassembly and the output walker
of the calendar partition cycle by cycle, as the Calendar partition
datasheet, sections 3 to 5, describes them. HT, TAIL, LINK, CTX and PLINK are
tables with registered reads, and a read on the edge of a write returns the
old row. Stored times are kept relative to ``time_now``, so every cycle moves
them and the bucket numbers back by one and rotates the bucket tables.

In every cycle the environment chooses whether the output returns a credit,
the threshold T of the next cycle, which moves by at most one, and one of
three requests: none, a drop request for a context, or the merge of the next
cell with an age of 0 to MAX_AGE cycles and any descriptor. The traffic is
bounded. A run merges exactly CELLS cells, each once, and a cell's merge
number is its id. A drop for an open context is always offered, because
eviction or the timeout closes such a context in the design, and DROPS
further drops may come for any context at any time. The walk holds while
the packet FIFO has fewer free entries than two plus two for each release
in flight. This is the exact need, so the model holds less often than the
design, which holds below a fixed six free entries.

The walk releases cells only while the bucket at the walk time is due, by a
test registered from the horizon of the next cycle, and a bucket taken in
one cycle counts as due in the next. T moves by at most one a cycle, so a
bucket once due stays due, and the test holds only late cells that wait at
a walk time that is not yet due.

Late cells follow the late queue of the Calendar partition datasheet,
section 3.5. A late cell writes no TAIL, HT, LINK or bitmap row and takes no
place in the prefetch or lookup. In the write stage it is placed in the
queue behind every entry filed at or before its time. While the queue holds
a cell, the walk stays on its own cell, keeps its LINK read and chooses its
source again in every cycle against its tail register, and the head of the
queue is released in its place. The head waits for the due test, the packet
FIFO and a drop request as the walk does, and also for a late cell in the
write stage that is filed before it, which goes first. The walk time does
not move and no bucket is taken while the queue holds a cell or a late cell
is in the write stage. Once the queue is empty, the walk releases its own
cell in the next cycle, or takes the prefetch if it holds none. While
LATE_STALL or more cells wait, the merge stalls as it does for walk lag.
Queue times that fall more than MAX_AGE + 3 cycles behind ``time_now`` are
held there, because no new late cell can be filed before them, so no
compare changes and the times never wrap.

Every idle field is undefined, so that equal states merge and a read of
stale data stops the run. This covers free table rows, empty pipeline
registers, the time of a released cell, the CTX row of a context that is not
open, and LINK and PLINK read data that the next cycle will not use.

3.2 Configurations and sizes
----------------------------

No single set of sizes covered every collision within the time limit, so
the model has two configurations, selected by the constant ``CONFIG``.
Configuration 1 checks the calendar with one context and one-cell packets.
Configuration 2 checks reassembly and the output walker with two contexts,
packets of any shape and drop requests, on a smaller calendar. ``make
model`` runs both, each from a copy with ``CONFIG`` set, for example::

    sed -E 's/^(  CONFIG +: )[0-9]+;/\12;/' model/murphi/rsq_pipeline.m > build/model/rsq_pipeline_config2.m

The sizes of both configurations and of the design are given in this table.

==============================  ================  ================  ===================
Size                            Configuration 1   Configuration 2   Design
==============================  ================  ================  ===================
buckets S                       8                 4                 512
time wrap                       64                32                65,536
guard                           2                 2                 16
threshold T                     0 to 5            0 to 1            up to S - 16
cell age at merge               0 to 4            0                 any
cells in one run                4                 3                 any
contexts                        1                 2                 256
packets                         one cell each     any sop and eop   any
drop requests                   none              1, and any open   eviction, timeout
                                                  context
packet FIFO entries             4                 4                 32
output credits                  1                 1                 output FIFO
cell limit                      2                 2                 CELL_LIMIT
late queue entries              3                 3                 16
late cells that stall the       1 or more         1 or more         11 or more
merge
long-hold retime lag            20                8                 1,519
==============================  ================  ================  ===================

Configuration 1 needs 8 buckets because an insert in the classify stage can
be nearer than a due prefetch only when the walk lags its own bucket by four
cycles while the merge still runs, and the merge stalls above S - 2. T
goes up to 5, although every collision of section 3.4 is also reached with
T up to 4, because the wider range still runs well within the time limit.
Ages up to 4 let a cell be stamped behind a cell
that is already prefetched. Configuration 2 needs two contexts so that one
context meets itself while the other interleaves, and three cells so that a
packet passes the cell limit.

In the model and in the design alike, the late queue stalls the merge at
its depth less the late cells that can still reach the write stage once
the count has reached the stall point. In the design these are five, one
cycle for the stall to reach the hub and four from a merge decision to the
write stage (Specification, section 11.6), so 16 entries stall at 11. The
model's hub honours the stall in the cycle of the count, and a merge reaches
the write stage two cycles after its decision, so two cells can follow and
3 entries stall at 1. A queue of 3 is the deepest that the four cells of
configuration 1 can overflow, so the overflow check stays meaningful. With
the stall one cell later the queue overflows (section 3.5), and with the
model's stall point it fills exactly. The three cells of configuration 2
cannot overflow it.

3.3 Checks
----------

The checks of both configurations are given in this table.

===================================  ==========  ================================================
Check                                Form        Condition
===================================  ==========  ================================================
release order                        assertion   each released cell heads the reference calendar
                                                 list, which holds the late cells first, in
                                                 filing-time order, and then the other cells by
                                                 timestamp, equal times in merge order in both
late cells in filing-time order      assertion   a released head of the late queue was filed at
                                                 or before every other entry and the late cell
                                                 in the write stage
late queue bound and order           invariant   the queue holds at most LATE_DEPTH cells, each
                                                 filed at or before the one behind it
no aliasing                          assertion   every written timestamp lies within S buckets
                                                 ahead of the walk time
tail bypass                          assertion   an append to the walk or prefetched bucket goes
                                                 behind the current tail
ownership                            assertion   every request is for a held cell, and every
                                                 cell is freed once
packet data                          assertion   every request is the next beat of the reference
                                                 packet, with its cell, read or free, sop and eop
announce                             assertion   every announce is followed by the read of the
                                                 same cell, and no read is unannounced
packet FIFO bound                    assertion   no push into a full FIFO
walk and prefetch occupied           invariant   the bucket that the walk holds and the
                                                 prefetched bucket are set in the bitmap
long hold                            assertion   no insert is in flight when the walk time moves
                                                 on by S
drained buffer                       invariant   once every cell has been merged and freed, no
                                                 list entry, FIFO entry, walk or open context
                                                 remains
buffer drains                        liveness    from every state a state with every cell freed
                                                 is reachable
===================================  ==========  ================================================

The reference list keeps the filing time of every late cell, held at the
same floor as the queue's times. The queue has room for every cell of a
run, so that a cell past LATE_DEPTH is seen by the invariant and not lost.
Packets leave in the order in which reassembly completes them, so
a cell cannot overtake another of its context. rumur also checks for
deadlock, but the free choice of T gives every state a successor, so the
liveness check is the one that finds a stuck pipeline.

3.4 Collisions reached
----------------------

Each collision below was shown to be reached by a run of a copy of the
model, with one thread, and an assertion that it never occurs. The copy
failed after the number of states given in this table. For the two rows on
the cycle after the late queue empties, the copy also keeps a flag of that
cycle.

====================================================  =============  ============
Collision                                             Configuration  States
====================================================  =============  ============
two inserts into one bucket back to back              1              1,170
insert one cycle behind the last write                1              3,816
insert into the bucket under the walk                 1              10,645
LINK read of the old tail replaced by FORWARD         1              11,613
insert into the prefetched bucket                     1              4,050
HT lookup read on the edge of an HT write             1              11,202
empty bucket filled nearer than the prefetch          1              7,769
due prefetch not taken, nearer insert classified      1              7,529
last cell waits for an insert one stage away          1              10,391
walk hold at the packet FIFO bound                    1              37,227
merge stall for walk lag with an insert in flight     1              147,091
late cell while the walk holds no bucket              1              258
late cell while the walk holds a bucket               1              25,704
late cell as the walk releases the last cell of its   1              25,704
bucket
late queue held by the due test                       1              2,178
late queue held at the packet FIFO bound              1              15,879
late queue held at the packet FIFO bound while the    1              58,140
walk holds a bucket
late cell placed behind the head of the queue         1              2,196
late cell filed before the head, which stays          1              2,106
late cell filed at the time of a waiting cell         1              2,082
late cell placed as the head leaves                   1              2,082
late cell placed between two waiting cells (DR-33)    1              6,148
late queue full                                       1              15,958
insert into the walk bucket while the walk stays for  1              55,959
late cells, LINK read replaced by FORWARD
walk takes the prefetch in the cycle after the queue  1              5,922
empties
walk releases its own cell in the cycle after the     1              189,354
queue empties
late cell                                             2              400
late queue held by a drop request                     2              3,570
back-to-back cells of one context                     2              70,476
drop request on a CTX row written one cycle before    2              40,660
drop request while the walk holds a cell              2              18,082
sop on an open packet, two FIFO pushes                2              63,796
cell limit passed                                     2              89,674
long-hold retime                                      2              119,808
long-hold retime while late cells wait                2              209,392
====================================================  =============  ============

Every row of configuration 1 is also reached with T up to 4. T moves by at
most one a cycle and the raise wait is left out, so the due test never holds
a bucket that the walk has taken. It holds the late queue only while the
walk holds no bucket, and a copy of configuration 1 that asserts the other
case runs to the end in 209,475 states. A copy that asserts no long-hold
retime while late cells wait runs to the end in configuration 1, whose
retime lag is 20. The packet FIFO never filled in either configuration,
because the hold leaves room for every push in flight.

Two late cells of one context never wait together in configuration 2, nor
in a copy of it without the late stall (242,040 states). Configuration 1
has one context and checks the order of late cells by the release order,
and the message model checks it within packets.

3.5 Results
-----------

Each configuration was run with two threads by ``make model``. A quarter to
a half of each run explores the states, and the rest proves the liveness
property. The results are given in this table.

=================  =========  ===========  ==========  ===========
Configuration      States     Rules fired  State bits  Seconds
=================  =========  ===========  ==========  ===========
1, calendar        209,475    1,090,797    622         57
2, reassembly      209,392    854,168      473         24
=================  =========  ===========  ==========  ===========

With the late chain, the configurations explored 215,245 and 245,592
states. Configuration 2 now explores fewer, because its merge stops while a
late cell waits.

Copies of configuration 1 with other queue sizes were run by hand with one
thread, as given in this table. The first shows that the model's stall point
is the latest that holds. The other two run without an error, so late cells
also leave in filing-time order when the merge goes on while more of them
wait.

==========  ==========  ==========  ===========  ========  ==============================
Depth       Stall at    States      Rules fired  Seconds   Result
==========  ==========  ==========  ===========  ========  ==============================
3           2           36,720      118,544      3         late queue within its depth
                                                           and in filing-time order failed
4           2           266,368     1,461,564    85        no error
4           none        276,748     1,524,830    89        no error
==========  ==========  ==========  ===========  ========  ==============================

``make model-bug`` also runs seven faults of this model in configuration 1.
Each must report a counterexample, and each did, as this table gives. With
two threads the first error found varies from run to run.

===============================  ==========  ==========================================
Fault                            States      Result
===============================  ==========  ==========================================
1, no bypass of an insert into   47,330      release out of calendar order
the bucket under the walk
2, the walk takes the prefetch   15,467      release out of calendar order
past a nearer insert (DR-7)
3, no bypass of an insert into   28,531      append to the prefetched bucket behind a
the prefetched bucket (DR-17)                stale tail
4, a late cell filed at the      9,194       release out of calendar order
tail of the bucket under the
walk
5, a late cell not filed before  12,415      late queue within its depth and in
the head placed at the end of                filing-time order failed
the queue (DR-33)
6, the head released while a     3,228       late cell leaves ahead of a late cell filed
late cell filed before it is                 before it
written
7, no merge stall for late       34,148      late queue within its depth and in
cells                                        filing-time order failed, 4 cells wait
===============================  ==========  ==========================================

3.6 What the model leaves out
-----------------------------

The model leaves out the threshold arithmetic, the delay, the ahead clamp
and the windows, and replaces them by a free choice of T. With them it
leaves out the raise wait, so the walk's due test reads only the horizon.
The in-flight time of the design also keeps the walk from taking the
prefetch while an append to an earlier bucket is in the write stage. The
model leaves that case out, so it takes a bucket in more cycles than the
design. It leaves out the eviction and timeout scans, replaced by the drop
requests of section 3.1, and the circuit of the bitmap search and its
summary word, replaced by a search of the bitmap. Timestamps ahead of
``time_now`` are not modelled. The hub honours ``ins_stall`` at once, so its
stall slack of three cycles is left to the guard derivation of the Calendar
partition datasheet, section 6.1, and to the aliasing assertion in the walk.
As in the message model, the lag is taken against ``time_now``, and the
reference time, the moved cells and the separate clamp are left out.

The late queue has 3 entries and stalls the merge from one waiting cell
(section 3.2), so the merge stops whenever a late cell waits, and late
cells that wait together were merged within three cycles. A late cell
merged while others have waited longer is checked only in the copies of
section 3.5 that stall later or not at all. The five cells of room in the
design and the three-cycle slack of the hub behind them are left to the
Specification, section 11.6, and to the overflow assertion of the walk.
LAG_STALL and the count of held cells are not modelled.

Each cell is merged once, so a slot that is freed and merged again is not
modelled. The banks, the read and write bank rule and the beats of the
output are left out. The output walker's announce is checked only against
its own read.

The two configurations divide the collisions between them. Configuration 1
has one context and one-cell packets, so its reassembly never links two
cells. Configuration 2 merges every cell with age 0 on four buckets, so it
never stamps a cell behind a prefetched one. A run that needs both at once,
such as back-to-back cells of one context of which one is inserted nearer
than the prefetch, is not checked. All sizes above those of section 3.2 are
left out.

3.7 Findings
------------

The full model with free traffic never finished, and its findings M-1 to
M-3 are recorded in the Calendar partition datasheet, section 7.2. The
reduced model reaches each of them again without an error: the long-hold
retime of M-1 and the drop request of M-3 in configuration 2, and the merge
stall with an insert in flight of M-2 in configuration 1. It found no new
fault of the design, and none in the late queue.

Writing it needed two decisions. The first run with bounded traffic failed
the liveness check in 238,985 states, because a packet opened by the last
cell of a run had no eop left to close it. The design closes such a packet
by its timeout, so a drop for an open context is now always offered. The
threshold must also keep a free choice, because with T fixed every rule
leads from the final, drained state back to itself, which rumur reports as
a deadlock.

Each fault run is also a testbench case, given as stimulus and expected
outcome in this table.

=====  ========================================  ================================================
No.    Stimulus                                  Expected outcome
=====  ========================================  ================================================
P-1    MARGIN 0, calendar empty, cells A, B and  release order A, C, B, LATE 0, every cell read
       C of one context merged in consecutive    once
       cycles with timestamps t, t + 1 and t,
       C written while the walk holds A
P-2    MARGIN 0, calendar empty, cells A, B and  release order A, C, B, LATE 0, every cell read
       C merged in cycles t, t + 2 and t + 3     once
       with timestamps t, t + 2 and t + 1, so
       C fills bucket t + 1 while bucket t + 2
       is prefetched
P-4    MARGIN 30, WINDOW 64, calendar empty, a   LATE 1, A leaves before B, the packet is sent
       single-cell packet stamped t and sent,    whole, DISCARD 0
       then cell B (eop) of a context stamped
       t, whose delay raises T, and cell A
       (sop) of that context stamped t - 1,
       merged after B
P-5    calendar empty, T rising, late cells A,   LATE 3, release order B, C, A, every cell read
       B and C merged in consecutive cycles      once
       with filing times t, t - 1 and t - 1,
       all behind the walk time while the
       bucket at w is not due
P-6    calendar empty, late cells A and B        LATE 2, release order B, A, every cell read
       merged in consecutive cycles with filing  once
       times t and t - 1, both behind the walk
       time while the bucket at w is due
P-7    calendar empty, T rising, late cells      LAG_STALL counts from the eleventh waiting
       merged in every cycle while the bucket    cell, at most 16 wait, every cell leaves in
       at w is not due                           filing-time order and is read once
=====  ========================================  ================================================

In P-1 the walk left bucket t at its old tail, and B was released before C.
In P-2 the walk entered the prefetched bucket t + 2, and C was released
after B. The run of fault 2 in section 3.5 failed on that order, and a run
with one thread fails on aliasing after 19,321 states. There T was 4 and a
second cell, stamped one cycle before A, was still in the classify stage
when the walk entered the bucket of A, so it was written behind the walk. In the runs of fault 4, a late cell reached
the write stage while the walk held, or was about to take, the bucket at
the walk time, and was linked behind its cell, which left first. P-4 is the
same case with the bucket held back by a raised T. With one thread, fault 5
fails after 6,245 states. Three late cells waited for a rising T. The
second was filed before the first and went ahead of it, and the third,
filed at the time of the second, went to the end, behind the first. Fault
6 fails after 2,106 states, on a late cell that reached the write stage
filed before the only cell of the queue, which left in that cycle. Fault 7
fails after 40,670 states. Four late cells with one filing time were merged
in consecutive cycles while T rose, and the fourth overflowed the queue.
P-5 to P-7 are these cases.

4 Decisions
===========

The model needed the decisions below, which belong in the specification.

- A late cell is placed at the read position, ahead of every cell of the
  bucket at the walk time that has not left. Late cells that wait together
  leave in filing-time order, and equal times in merge order, so a late
  cell filed before the head of the queue goes first and the head stays
  for that cycle. A rule that compares a new late cell with the head alone
  loses a packet whose later cell arrives first (DR-33). Late cells leave
  under that bucket's due test, or, while the walk holds no bucket, once a
  bucket at the walk time would be due. Behind the cells of that bucket
  they would leave after cells that wait for a T raised by one of them, and
  their packets would be lost.
- The merge must stall while the late queue holds its depth less the late
  cells that can still reach the write stage once the stall is raised.
  With the stall one cell later the model's queue overflows.
- The retime must leave the merge stalled, so the lag after a move of S
  must still exceed S - 16. The model fails with the retime at 2S - GUARD
  and passes above it, but its walk releases faster than the design's. For
  a walk of any speed, every cell inserted before the hold must have left
  before the merge resumes, so the retime lag must be at least 2S - 16 plus
  the farthest distance ahead of the walk at which a cell is written. That
  distance is S - 12 in the design, which gives 1,508 cycles. The retime at
  3S - 17, 1,519 cycles, meets both bounds.
- A packet whose first cell arrives late, after its other cells were
  discarded, stays open. Without later traffic in its context, only the
  timeout closes it, and only then can the buffer drain.
- When two open contexts hold equally many cells, eviction may take either.
- The walk holds while the packet FIFO has fewer free entries than the
  releases in progress can queue, two for each released cell.

5 Counterexamples
=================

Each counterexample found while the model was written, and each fault run,
is also a testbench case, given as stimulus and expected outcome.

=====  ========================================  ================================================
No.    Stimulus                                  Expected outcome
=====  ========================================  ================================================
C-1    a 3-cell packet after a quiet period,     LATE 1, DISCARD 2, the second and third cells
       its first cell delayed by more than T,    are discarded, the first opens a packet that the
       the others on time, then a new packet     new sop drops, PKTS_DROP 1, the new packet is
       of the same context                       sent whole
C-2    as C-1, with no later traffic in that     TIMEOUT 1 and PKTS_DROP 1 within 2 x TIMEOUT +
       context                                   1,024 cycles, OCCUPANCY returns to 0
C-3    cells of one context in the calendar,     LAG_STALL counts while the new cells wait, the
       ``pkt_ready`` low for 40,000 cycles with  packets merged before the hold leave first,
       the planes idle, new cells of that        whole and in order, no cell leaves before its
       context offered in its last 1,000         age reaches T, OCCUPANCY returns to 0
       cycles, then ``pkt_ready`` high
C-4    cells P1, Q1, P2 and P3 of two contexts   LATE 4, P2 leaves before P3, both packets are
       sent in that order, merged late as P1     sent whole
       and P3, then Q1, then P2, while T holds
       the late cells
F-1    a cell of one context merged with delay   that cell leaves no earlier than its age
       0, then a cell of another context         MARGIN + D plus the fixed latency
       merged with delay D, which raises T
F-2    packets of two contexts interleaved       EVICT counts, PKTS_DROP counts, the other
       until open packets fill the buffer        packets are sent whole, OCCUPANCY returns to 0
F-3    ``pkt_ready`` low with cells in the       LAG_STALL counts, STATUS bit 0 is set, no cell
       calendar until the lag exceeds S - 16,    leaves before its age reaches T, packets keep
       planes at full rate                       their order
F-5    a single-cell packet delayed past the     LATE 1, the single-cell packet is sent first,
       walk time, then the first cell of the     both packets are sent whole and in order
       next packet of its context on time,
       filed at the walk time while that
       bucket is not yet due
F-6    cells A (sop) and B (eop) of one          LATE 2, A leaves before B, the packet is sent
       context, both delayed past the walk       whole
       time, B merged first and held by T, A
       merged one tick later
F-7    cells P1, P2 and P3 of one packet, P1     LATE 3, P1, P2 and P3 leave in that order, the
       and P3 merged late together, then P2      packet is sent whole
       merged late while T holds the late
       cells
=====  ========================================  ================================================

C-1 was the first error of the model. Two later cells of a packet left while
its first cell was still in a plane, and the data check failed on a cell
without sop reaching an idle context. The interface datasheet allows this
for a late cell, so the data checks now stop once a cell leaves while a cell
sent before it in its context is still in a plane. C-2 was the first failure
of the liveness check, on the packet that C-1 leaves open. It led to the
timeout of section 2.5. C-3 is fault 4, which reads the lag as the
difference of a 16-bit walk time and ``time_now``. The lag then wraps during
a long hold, the merge resumes, and cells that are not behind the walk time
are counted late and released ahead of older cells. The Calendar partition
datasheet, section 7.2, records the same fault as M-1. C-4 is the trace of
section 2.6 that the larger copy found against the rule before the repair
of DR-33.

F-1 is fault 1, the threshold applied at insert. A cell inserted while T was
low left when its bucket came up, although a later cell had raised T. With 8
buckets the same fault lets a younger cell of a packet overtake an older one
that arrived later with a larger delay. F-2 is fault 2, the deadlock of the
design review, DR-4, in which two 3-cell packets hold two slots each of the
four. F-3 is fault 3, in which a cell merged while the lag was S wraps onto
the bucket under the walk and leaves at once. F-5 is fault 5, which files a
late cell at the tail of the bucket under the walk. The first cell of the
next packet then left ahead of it, and the overtaking check failed. P-4 of
section 3.7 is the same fault within one packet. F-6 is fault 6, which
places every late cell at the end of the late list, so a late cell stamped
before a waiting one left after that younger cell of its context. F-7 is
fault 7, the rule before the repair of DR-33 with an exact head time, which
loses packet P at the sizes of the model (section 2.6). P-5 is the same
fault in the pipeline model.

One error of the model itself was also found. While the ages of cells in the
planes stopped at S, a cell that the walk had passed during a hold was not
seen as late, and the data check failed on a correct design. The ages now
stop above the retime lag.
