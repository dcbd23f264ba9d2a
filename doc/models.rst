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
runs out of time. ``make model-bug`` runs the message model six times and
the pipeline model five times, each time with one fault set, and fails unless
each run reports a counterexample.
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
under it. The list keeps a head time, as the late chain does, which the
first late cell sets. A late cell stamped before the head time goes to the
front of the list and sets the head time, and any other goes to the end.
The head time is not moved when cells leave, so it is then a lower bound.
The walk releases
the late cells and then that bucket while its age, the lag, is at least T,
and passes an empty bucket under the same condition once no late cell
waits. The merge stalls while the lag
exceeds S - GUARD. Once the lag reaches 3S - GUARD - 1, the walk time moves
on by S and keeps its bucket, as in the Calendar partition datasheet,
section 6.2.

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
                                                 context waits in the calendar, unless both are
                                                 late, the older one was stamped at or after the
                                                 head time when it arrived, and the younger one
                                                 waited then
packet data                          assertion   a packet opens with the next source packet of its
                                                 context, holds exactly its cells in order, and
                                                 only the evicted packet loses cells
buffer drains                        liveness    from every state a state with all slots free is
                                                 reachable
no deadlock                          rumur       some rule is enabled in every state
===================================  ==========  ================================================

Late cells keep their timestamps, so the time checks cover them. A source
sends at most one cell per tick, so the order in which cells are sent is
also their timestamp order, and an age capped in a plane does not change
it. The overtaking check compares that order within a context. A plane
entry records whether its cell was sent before the cell that set the head
time, which gives the compare of the late list exactly. Two cells never
share a timestamp, so a late cell stamped at the head time is not reached.

The exemption of the overtaking check is the one case in which the rule
lets a late cell leave after a younger late cell, the known limit DR-33 of
the Design review. The older cell must have been stamped at or after the
head time, and the younger cell must already have waited in the list when
the older one arrived. When such a cell is appended, the model records the
younger cells of its context that wait. While the rule kept a latest time,
the exemption also required a stamp before it, but that excluded no case,
because no waiting cell is younger than a cell stamped at or after the
latest time.

A late cell can also leave its packet out of order, as the interface
datasheet allows, when a later cell of its context left before it arrived.
The packet data checks therefore stop once a cell leaves while a cell sent
before it in its context is still in a plane or waits as a late cell. Until
then they hold after late cells too, and the other checks hold in every
state.

2.4 Results
-----------

The runs in this table were measured with two threads, as ``make model``
and ``make model-bug`` run them. The larger copy was run by hand, also with
two threads. A fault run stops at the first error it finds, and with two
threads that error and the state count vary from run to run.

===========================  ==========  ============  ========  ==================================
Run                          States      Rules fired   Seconds   Result
===========================  ==========  ============  ========  ==================================
no fault                     838,649     1,551,325     114       no error
no fault, larger copy        4,274,945   9,786,736     1,092     no error
fault 1, threshold at        2,995       4,294         1         cell released younger than the
insert                                                           threshold
fault 2, no eviction         607,948     1,151,961     130       buffer drains violated
fault 3, no walk-lag stall   30,726      65,161        2         cell released before the walk
                                                                 reached its time
fault 4, lag read modulo     59,194      117,489       3         late count disagrees with the
the time wrap                                                    walk time
fault 5, late cell at the    964         1,884         under 1   younger cell overtakes an older
tail of the bucket under                                         one
the walk
fault 6, no late cell put    415,866     860,705       19        younger cell overtakes an older
ahead of the late cells                                          one
===========================  ==========  ============  ========  ==================================

The state takes 329 bits, and 343 bits in the larger copy. The larger copy
was run to the end with the liveness proof, which took 791 of its 1,092 s,
while other jobs shared the machine. A plane delay of four ticks is the
least at which a late cell is put ahead of the late list and a late cell
stamped after the head time is overtaken by a younger cell of its context.
With two ticks, a copy without the exemption of section 2.3 and with an
error on every prepend runs to the end in 272,900 states with one thread, so
it reaches neither. Two more runs were made with one thread, on the model
with a plane delay of two ticks and before the latest time was dropped. With
8 buckets, a guard of 5 and the threshold check removed, fault 1 fails on an
overtaking cell after 29,545 states, which is the fault named in the design
review, DR-1. With the retime lag lowered to 2S - GUARD, the model fails on
an overtaking cell after 118,682 states.

2.5 What the model leaves out
-----------------------------

The model leaves out the banks, credits, SEC-DED, CRC drops and the beats of
the output. A cell that the walk has passed takes the capped age, so it must
arrive at the next tick at which the merge can take it. Late cells therefore
change places only through cells that the walk has not yet passed. The trace
of section 2.6 needs four cells in the planes, so only the larger copy of
section 2.2 reaches it, while the limit that it shows is also reached with
three. Every source packet is sent whole, so cells are lost only by
lateness, and the cell limit is reached only through late cells. Delays are
ages in ticks, so the 16-bit signed delay, timestamps ahead of ``time_now``
and waits of 2^15 cycles or more are not modelled. The timeout is taken only
for a packet that can no longer complete, whose eop has been sent and none
of whose cells is still on its way. A timeout of a packet that would still
complete is left out, so that eviction alone must clear a buffer filled by
open packets.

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

The larger copy reaches an order fault of the rule in this trace. Packet P
of one context has cells P1 to P3, packet Q of the other context has Q1,
and they were sent in the order P1, Q1, P2, P3. Stamps are given against
the walk time, which stands still while the late cells wait for T. The
trace is given in this table.

=====  =====  =====  ==========  ==================
Tick   Cell   Stamp  Head time   Late list after
=====  =====  =====  ==========  ==================
6      P1     -4     -4          P1
6      P3     -1     -4          P1, P3
7      Q1     -3     -4          P1, P3, Q1
8      P2     -2     -4          P1, P3, Q1, P2
=====  =====  =====  ==========  ==================

Every cell after P1 is stamped after the head time, so it is appended. P3
then leaves while P2 waits, and packet P is lost. This is the known limit
DR-33 of the Design review, which is not repaired. The overtaking check
exempts it (section 2.3), and F-7 of section 5 expects the loss. The same
limit is reached at the sizes of the model with P1, P3 and P2 alone. A copy
of the model without the exemption fails on the overtaking check after
544,887 states with one thread, on P3 leaving ahead of P2.

The amendments before the calendar walk of commit d8ad6cb also kept a
latest time, and put a late cell ahead of the list only when it was stamped
before the latest time as well as before the head time. That register was
dropped because it never decided. A prepend sets the head time only below
the latest time, and the latest time only rises, so the head time never
lies after it. A copy of the message model that asserted this at every late
insert ran to the end without an error (839,090 states), and so did a copy
of pipeline configuration 1 with the same invariant on the walk and the
reference list (229,128 states). Both copies were run on the models that
still held the latest time.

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
bucket once due stays due, and the test holds only a late chain that starts
at a walk time that is not yet due.

Late cells follow the late chain of the Calendar partition datasheet. A
late cell writes no TAIL, HT or bitmap row and takes no place in the
prefetch or lookup. The first one becomes the walk cell at the next edge,
with the source ``FROM_SAVED``, and the walk's place in its bucket, the
first cell that has not left, is parked in the resume register. Later late
cells are linked behind ``late_tail`` with one LINK write, and a LINK read
of that cell on the edge of the write is replaced by FORWARD. The walk keeps
``late_head_time``, and a late cell filed before it is put ahead of the
head instead. The walk stays for that cycle, the new cell's LINK row is
written with the old head, and the new cell becomes the walk cell with the
source ``FROM_FORWARD`` while FORWARD holds the old head. The head time is
set only at the chain's start and on such a prepend, so it is a lower bound
once heads have left. A head time that falls more than MAX_AGE + 3 cycles
behind ``time_now`` is held there, because no new late cell can be filed
before it, and so it never wraps. When the last cell of the chain leaves,
the walk goes on at the parked cell. With nothing parked, it ends as at the
end of a bucket, without clearing a bitmap bit, and may take the prefetch
in the same cycle. A late cell that finds the walk without a bucket starts
it at the walk time. A late insert in the classify
or write stage keeps the walk from taking a bucket or moving its time, as
an insert before the prefetch does, so a parked cell always belongs to the
bucket that the walk holds.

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

3.3 Checks
----------

The checks of both configurations are given in this table.

===================================  ==========  ================================================
Check                                Form        Condition
===================================  ==========  ================================================
release order                        assertion   each released cell heads the reference calendar
                                                 list, which holds the late cells first, each
                                                 placed ahead of them or behind them by its own
                                                 head time, and then the other cells by
                                                 timestamp and merge order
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

The reference list keeps its own head time. A late cell that
reaches the write stage in the cycle in which the chain's last cell leaves
is filed against the open chain and its lower-bound head time, as the walk
files it. Packets leave in the order in which reassembly completes them, so
a cell cannot overtake another of its context. rumur also checks for
deadlock, but the free choice of T gives every state a successor, so the
liveness check is the one that finds a stuck pipeline.

3.4 Collisions reached
----------------------

Each collision below was shown to be reached by a run of a copy of the
model, with one thread, and an assertion that it never occurs. The copy
failed after the number of states given in this table, on this model and
on the model that still held ``late_latest_time``. Up to 3,138 states,
configuration 1 explores the same states on both, so the rows with fewer
states are the same. Beyond that, states that differed only in the latest
time merge, and the rows that were measured again fail earlier. The rows
marked as not measured were not run again on this model. They are still
reached, because no collision reads the latest time and that register
never decided a placement (section 2.6). Configuration 2 explores the same
245,592 states on both, so its rows are unchanged.

==================================================  =============  ============  ============
Collision                                           Configuration  States        With latest
==================================================  =============  ============  ============
two inserts into one bucket back to back            1              594           594
insert one cycle behind the last write              1              2,364         2,364
insert into the bucket under the walk               1              not measured  10,660
LINK read of the old tail replaced by FORWARD       1              2,598         2,598
insert into the prefetched bucket                   1              2,598         2,598
HT lookup read on the edge of an HT write           1              not measured  11,027
empty bucket filled nearer than the prefetch        1              not measured  7,764
due prefetch not taken, nearer insert classified    1              not measured  7,524
last cell waits for an insert one stage away        1              not measured  10,610
walk hold at the packet FIFO bound                  1              not measured  76,069
merge stall with an insert in flight                1              not measured  184,883
late cell starts the walk without a bucket          1              258           258
late cell linked behind the chain tail              1              1,230         1,230
LINK read of the chain tail replaced by FORWARD     1              1,482         1,482
late chain held by the due test                     1              1,374         1,374
late chain ends and the walk takes the prefetch     1              not measured  5,934
late chain without a bucket ahead of a cell filed   1              not measured  5,934
at the walk time
late chain held at the packet FIFO bound            1              34,479        41,915
late cell parks the walk's place in its bucket      1              48,278        56,832
walk resumes at the parked cell with an insert      1              not measured  93,813
into its bucket
late cell put ahead of the chain's head             1              2,490         2,490
late cell put ahead of a chain of one cell          1              2,490         2,490
late cell put ahead of a head read from FORWARD     1              11,830        14,962
late cell put ahead while the walk holds or waits   1              3,138         3,138
for the due test
late cell filed at or after the head time and       1              14,962        not measured
appended behind a later-filed cell (DR-33)
late cell appended as the chain's last cell leaves  1              2,346         2,346
late cell                                           2              400           400
back-to-back cells of one context                   2              127,756       127,756
drop request on a CTX row written one cycle before  2              66,428        66,428
drop request while the walk holds a cell            2              3,570         3,570
sop on an open packet, two FIFO pushes              2              116,308       116,308
cell limit passed                                   2              148,858       148,858
long-hold retime                                    2              178,644       178,644
==================================================  =============  ============  ============

The DR-33 row was measured in a copy that also keeps the filing time of
every waiting late cell, which the model itself does not hold. A copy of
configuration 2 with the same assertion ran to the end in 245,592 states,
so only configuration 1 reaches that limit.

A copy that asserted that a late cell never parks the head of a bucket
taken in its own cycle ran to the end without an error, and so did a copy
that asserted that no late cell is put ahead of the head while the walk's
place is parked (229,128 states each, on the model with the latest time).
That prepend is not checked.

The packet FIFO never filled in either configuration, because the hold
leaves room for every push in flight.

3.5 Results
-----------

Each configuration was run with two threads by ``make model``. A quarter to
a half of each run explores the states, and the rest proves the liveness
property. Configuration 1 gave the same state count with one thread, in
95 s. The results are given in this table.

=================  =========  ===========  ==========  ===========
Configuration      States     Rules fired  State bits  Seconds
=================  =========  ===========  ==========  ===========
1, calendar        215,245    1,244,928    589         82
2, reassembly      245,592    1,033,800    455         48
=================  =========  ===========  ==========  ===========

Configuration 1 explores fewer states than with ``late_latest_time``
(229,128), because states that differed only in that register merge.

``make model-bug`` also runs five faults of this model in configuration 1.
Each must report a counterexample, and each did, as this table gives. With
two threads the first error found varies from run to run.

===============================  ==========  ==========================================
Fault                            States      Result
===============================  ==========  ==========================================
1, no bypass of an insert into   74,090      release out of calendar order
the bucket under the walk
2, the walk takes the prefetch   53,206      timestamp aliases an older bucket
past a nearer insert (DR-7)
3, no bypass of an insert into   27,720      append to the prefetched bucket behind a
the prefetched bucket (DR-17)                stale tail
4, a late cell filed at the      5,652       release out of calendar order
tail of the bucket under the
walk
5, no late cell put ahead of     9,667       release out of calendar order
the chain's head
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
fault of the design.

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
P-5    as P-4, with B stamped t - 1 and A        LATE 2, A leaves before B, the packet is sent
       stamped t - 3, both behind the walk       whole, DISCARD 0
       time, A merged while B waits for T
=====  ========================================  ================================================

In P-1 the walk left bucket t at its old tail, and B was released before C.
In P-2 the walk entered the prefetched bucket t + 2, and C was released
after B. Both runs of fault 2 in section 3.5 failed on aliasing instead. In
the second, T was 4 and a second cell, stamped one cycle before A, was
still in the classify stage when the walk entered the bucket of A, so it
was written behind the walk. In the runs of fault 4, a late cell reached
the write stage while the walk held, or was about to take, the bucket at
the walk time, and was linked behind its cell, which left first. P-4 is the
same case with the bucket held back by a raised T. In the runs of fault 5, a
late cell filed before the only cell of a waiting chain was linked behind
it and left second. P-5 is that case.

4 Decisions
===========

The model needed the decisions below, which belong in the specification.

- A late cell is placed at the read position, ahead of every cell of the
  bucket at the walk time that has not left. Among the late cells that
  have not left, it goes first when it is filed before the head time, and
  last otherwise. The head time is exact only when a cell becomes the
  head, so a cell filed after it but before a late cell that waits goes
  last and can leave after that cell (DR-33). A late cell that reaches the
  write stage as the chain's last cell leaves joins that chain. It leaves under that bucket's due
  test, or, while the walk holds no bucket, once a bucket at the walk time
  would be due. Behind the cells of that bucket it would leave after cells
  that wait for a T raised by one of them, and its packet would be lost.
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
F-7    the trace of section 2.6, cells P1, Q1,   LATE 4, P3 leaves before P2 and P is lost, the
       P2 and P3 sent in that order, merged      known limit DR-33 of the Design review
       late as P1 and P3, then Q1, then P2,
       while T holds the late cells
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
datasheet, section 7.2, records the same fault as M-1.

F-1 is fault 1, the threshold applied at insert. A cell inserted while T was
low left when its bucket came up, although a later cell had raised T. With 8
buckets the same fault lets a younger cell of a packet overtake an older one
that arrived later with a larger delay. F-2 is fault 2, the deadlock of the
design review, DR-4, in which two 3-cell packets hold two slots each of the
four. F-3 is fault 3, in which a cell merged while the lag was S wraps onto
the bucket under the walk and leaves at once. F-5 is fault 5, which files a
late cell at the tail of the bucket under the walk. The first cell of the
next packet then left ahead of it, and the overtaking check failed. P-4 of
section 3.7 is the same fault within one packet. F-6 is fault 6, in which a
late cell stamped before the head time of the late list was placed at its
end and left after a younger cell of its context. P-5 is the same fault in
the pipeline model. F-7 is the trace of section 2.6, which the larger copy
found. The rule allows it as the known limit DR-33, so the testbench must
expect the lost packet until that limit is repaired.

One error of the model itself was also found. While the ages of cells in the
planes stopped at S, a cell that the walk had passed during a hold was not
seen as late, and the data check failed on a correct design. The ages now
stop above the retime lag.
