.. ---------------------------------------------------------------------------
.. design_review.rst
.. Faults found in the specification and their fixes
.. ---------------------------------------------------------------------------

=====================================
Myeik-RSQ egress slice: design review
=====================================

1 Review
========

The specification was reviewed against the requirements before design
work. Each finding came with a failing case and is fixed in the
specification, and the run or model check that covers it is named below.

The re-pipelining of the calendar partition (Calendar partition datasheet,
section 9) replaced the bitmap search by a scan and moved the context state
into the CTX macro. A second review of the specification after it gave
DR-14 to DR-18. Faults later seen at the ports of rsq_top in the calendar's
reference time, offset, threshold and walk, each with its failing case, and
their fixes are DR-19 to DR-27, and DR-28 is the top's write stage, found
on the routed top. The reference time and merge window of DR-15 and the
changes of DR-19 to DR-28 alter the architecture of the calendar and the
hub, so they were given the same review. It read the Specification, the
Interface datasheet, the Calendar partition datasheet, Top level
micro-architecture and Partition interfaces and cycle rules for these
mechanisms against the requirements and Resilient Cell Resequencing in
Terabit Routers, section 3, and checked the RTL of the calendar, the hub
and the top against those documents. It gave DR-29 to DR-31. The
mechanisms that it found sound, and what was checked in each, are given in
section 3. The repairs of DR-29 to DR-31 change the walk, the raise test
and the rule by which R follows a cell, so they were read again in the same
way, and section 3 gives those checks as well. The repair of DR-29 places a
late cell at the read position in a late chain, which changes the rule for
late cells (Interface datasheet, section 6.2). The chain was read in the
same way, against the cases of DR-29 and a late cell in each state of the
walk. It gave DR-32, which an insert at the head of the chain repairs, and
the review of that insert gave DR-33. The repair of DR-33 replaces the
chain by a late queue sorted by filing time, which was read in the same
way, and section 3 gives what was checked.

2 Findings
==========

The findings are given in this table. Numbers in parentheses in the fix
column are sections of the Specification. The last column names the runs and
model checks that cover each finding, and states whether they passed or why
the finding is still open. The runs are those of the Verification plan,
section 2, and all twelve passed on the RTL (section 4
there). The model
results are in Protocol models, sections 2.4 and 3.5. DR-29 to DR-33 are
fixed, and their tests, with late_between, late_insert and late_sort for
DR-33, are in the sign-off runs (Verification plan, sections 2 and 4.5).

=====  ======================================  ========  ======================================  ============================================
No.    Failing case                            Severity  Fix                                     Coverage and status
=====  ======================================  ========  ======================================  ============================================
DR-1   With buckets at (timestamp + T) mod S,  high      Buckets are indexed by timestamp mod    threshold run, T1, with T falling at a
       a cell filed while T = 216 waits 216              S. The walk releases a bucket only      window edge inside a 24-cell packet. Message
       cycles. A younger cell of its context,            while its age is at least the current   model rsq_cells.m, order and threshold
       filed after T fell to 26 at a window              T, and a cell behind the walk is filed  checks, and its fault 1 (threshold applied
       edge, leaves 170 cycles earlier. No               there and counted late (3.2).           at insert) reported. Passed.
       cell lands behind the walk, and the
       late count stays at zero.
DR-2   A timestamp one cycle ahead of          high      Delays are signed. A timestamp ahead    threshold run, T3 (cells ahead of time), T5
       time_now reads as a delay of 65,535               of time is taken as time_now and        (clamped cells) and T6 (held output until the
       and holds T at the clamp for two                  counted, T is clamped as one value at   walk lags). Message model, fault 3 (no
       windows. Each clamped cell is filed at            S - 16, and the merge stalls while the  walk-lag stall) reported. Pipeline model
       the walk plus S - 1, in arrival order.            walk lags time by more than S - 16      rsq_pipeline.m, configurations 1 and 2,
                                                         (3.2, 11.4).                            aliasing check. Passed.
DR-3   A reset of rst_n alone clears the       high      The plane links belong to the rst_n     reset_core and reset_axi runs, two resets
       receive queue and pending credits                 domain. The sender holds valid low and  each in traffic with an access in the first
       while the sender keeps or spends its              its credits at zero in reset, and the   cycle after, ingress bus checked through
       credits, and the plane stops or                   receiver grants credits after it. The   both resets. Integration notes, section 3.
       overflows. A reset ending in mid-cell             ingress stages have no reset (5.2).     Passed.
       misaligns the framing. Resetting the
       ingress stages loses the neighbour's
       words.
DR-4   With a free-slot reserve of 64 and 32   high      Reassembly evicts the open context      limits run, L1 to L4 and L7, and buffer_full
       interleaved packets of 128 cells, the             with the most cells when the free       run. Message model, buffer-drains check, and
       buffer fills with 32 cells of each and            slots fall below the reserve. A cell    its fault 2 (no eviction) reported. Passed.
       none completes. Admission at the merge            limit and a timeout close packets in
       cannot help, as a packet's first cell             the same way (3.3).
       may arrive last.
DR-5   A 165-cell packet being sent while 164  high      The packet FIFO has 32 entries, and     limits run, L5 (165-cell packet among single
       single-cell packets complete pushes               the walk holds while fewer than ten     cells) and L6 (output hold), and packet_fifo
       164 entries for one pop. A held output            are free, which covers every push       run (two pushes into a FIFO holding more
       pushes up to 1,024, far beyond a                  still in the release pipeline (3.3).    than 16). Pipeline model, configurations 1
       flip-flop FIFO.                                                                           and 2, FIFO bound check. Passed.
DR-6   The read request sits in the            high      The output walker announces the bank    bank assertion, compiled into all twelve
       calendar's edge register in cycle 1,              of each read one cycle ahead, from the  runs, none of which fires it. Pipeline
       when the write bank must already be               PLINK data (3.1).                       model, configuration 2, announce check.
       chosen. One write in four lands on the                                                    Passed.
       bank being read.
DR-7   The walk at bucket 200 has prefetched   high      The scan behind the prefetch finds      buckets run, and threshold run, T2 (insert
       bucket 240. An insert into the empty              every occupied bucket in time order,    40 cycles nearer than the next occupied
       bucket 216 is neither under the walk              and an insert nearer than the prefetch  bucket). Pipeline model, configuration 1,
       nor prefetched, and it waits a full               replaces it (3.2).                      release order check, and its fault 2
       revolution.                                                                               (prefetch taken past a nearer insert)
                                                                                                 reported. Passed.
DR-8   With one prefetched free slot per bank  high      The hub keeps at least four prefetched  workload run, cells_in_per_cycle 1.0000
       and a four-cycle refill loop, the hub             slots per bank, refilled over ``fs_``   against 0.995, and buffer_full run. Passed.
       stalls whenever that bank is read, at             with credits (11.2).
       about 0.86 cells per cycle.
DR-9   Four credits against a plane loop of    medium    Six credits and a six-cell receive      workload run, senders at the stated limit of
       about 19 cycles, with the round-robin             queue, with the sender latency stated   four cycles, cells_in_per_cycle 1.0000.
       wait and far-bank stages, give a plane            in the Interface datasheet, section     Passed.
       16/19 of full rate.                               5.2 (11.1).
DR-10  With bank pins spread along the edge    high      West banks R0 and east banks MY, with   top-level global route with the
       and a pair multiplexer above the                  spine pins packed at the hub end. The   partitions as blocks (Top placement,
       channel, the cut above u_bank1 carries            spine starts at 80 um and is set from   spine route and clock tree). At 82 um the
       about 3,400 tracks against 2,448 in a             a top-level global route (7.2).         worst cut had 5,457 placed nets on 5,097
       72 um spine.                                                                              tracks, so the spine is 120 um. Open: ten
                                                                                                 rounds of the current netlist left 17,316
                                                                                                 of overflow with the bank pins packed in
                                                                                                 72 um and 6,707 with them spread over 100
                                                                                                 um (runs 158 and 156), and 41,154 on the
                                                                                                 rebuilt partitions' views after the place
                                                                                                 stage gained the clock pin latency and a
                                                                                                 slew limit (run 169). A spine of 140 um
                                                                                                 did not lower it (runs 164 and 166), and
                                                                                                 a placement density of 0.35 took a third
                                                                                                 off (run 167). Cause: that limit's repair
                                                                                                 buffers hold the spine nets' trunks in
                                                                                                 the spine's first 12 um (5,399 without
                                                                                                 it, run 171). With the buffer trees
                                                                                                 lifted over the lower 60 or 90 um, 172
                                                                                                 and 34 remain (runs 177 and 178), 200
                                                                                                 and 51 with only the trees on a
                                                                                                 partition's pin lifted (runs 179 and
                                                                                                 180). The place stage now lifts those
                                                                                                 trees and puts back any whose slack the
                                                                                                 lift takes below 0 ps: the top placed at
                                                                                                 +8.1 ps (run 185), and its global route
                                                                                                 on the clock tree's database left 655
                                                                                                 after ten rounds (run 188), which the
                                                                                                 detailed router is left to take. The
                                                                                                 top routed in detail with 0 violations
                                                                                                 after ten rounds that left 926 (run
                                                                                                 199, First full pass). Passed for
                                                                                                 routing on that RTL; the spine nets'
                                                                                                 timing is DR-11's. With the hub's
                                                                                                 receive head stage ten rounds left 1,019
                                                                                                 at the foot of the spine above the
                                                                                                 calendar, above the stage's stop of
                                                                                                 1,000 (run 212), so the case is open
                                                                                                 again.

DR-11  A register stage every 200 um adds a    high      Stages follow the measured reach of     latency run, idle_latency_cycles 25
       stage each way to the far banks and               one cycle at 915 MHz, the output        against 48, passed. Placed top (Top
       takes the dequeue path to ten cycles.             register bypasses an empty FIFO, and a  placement, spine route and clock tree):
                                                         far-bank stage uses the ninth cycle     u_bank3's rx_valid into the hub's insert
                                                         (3.4, 9.2).                             registers -51.9 ps, most of it in a
                                                                                                 buffer chain on the 576-bit select. On
                                                                                                 the routed partitions' views it keeps
                                                                                                 +66.6 ps (run 146) and missed by 7.0 ps
                                                                                                 on another placement (run 145). It met on
                                                                                                 the rebuilt partitions' views (run 169)
                                                                                                 and with the banks' pins spread (runs 164
                                                                                                 and 166), and missed by 59.5 ps with the
                                                                                                 pins packed on the clock-tree views (run
                                                                                                 163). On the routed top it missed by
                                                                                                 240.9 ps on the views and 535.3 ps in
                                                                                                 flat timing, through u_bank3's output
                                                                                                 buffer and 78 fF of top wire (run 199,
                                                                                                 First full pass, section 3.1). The hub
                                                                                                 now registers the receive heads at its
                                                                                                 input (Top level micro-architecture,
                                                                                                 section 2.7), which the credit margin of
                                                                                                 DR-9 covers; not yet placed. Open.
DR-12  The top's ingress stages, hub           medium    Nothing is padded or cut. The first     First synthesis: cell counts and
       registers and output FIFO hold                    synthesis counts each level,            CAL_BUCKETS, sections 1 and 3. The top has
       thousands of flip-flops, and the top              CAL_BUCKETS is set by its rule, and     23,782 cells, the slice 110,915, and
       will come out near 16,000 cells, not              the planned sizes are corrected (6).    CAL_BUCKETS stays at 512. Passed.
       13,000. CAL_BUCKETS moves the total by
       only about 600 cells.
DR-13  With the counters on clk_axi, a         high      The counters run on clk and are read    errors run, with bad cells on all planes in
       one-cycle event pulse from clk is                 over the synchronous crossing (5.1).    one cycle and eight late cells back to back,
       caught only on every second edge, and                                                     threshold run, T4 and T6, and registers run.
       half of the late cells and CRC drops                                                      Every counter equals the bench's count.
       go uncounted.                                                                             Passed.
DR-14  A packet of three cells loses its       high      The sender numbers the cells of each    errors run, E3 and E6: a lost middle cell,
       middle cell to a CRC error, and                   context in byte 4 of the header,        and a lost last cell followed by a lost
       reassembly sends the other two as a               across packets. The output stage        first cell, beside a clean context. Model
       good packet. A packet that loses its              compares each cell after the first of   tests of these, a late cell out of order and
       last cell, followed by one of its                 a packet with the one before, and on a  the wrap at 256, and the read unit bench
       context that loses its first, goes out            gap asserts pkt_err to the end of the   with random gaps and wraps. Passed.
       as one good packet. Neither header nor            packet (2, 3.3).
       descriptor numbers the cells.
DR-15  pkt_ready is held for 1,500 cycles at   high      Ages, delays and the lag are taken      Calendar unit bench, backpressure runs with
       full load with T under 100. Time runs             against a reference time that stands    the planes stamping through the hold and
       on while the merge is stalled, and                still during a merge stall, follows     with stamping stopped at 64 waiting cells:
       after the hold the walk moves to                  cells filed after it and rejoins        LATE 0, all packets whole and in order, 30
       time_now - T. Every cell that waited              time_now once the calendar is empty.    of 30 seeds (3,745 late cells and 4,192
       at the planes is then late and leaves             Every cell is filed under its           errors before). Top-level backpressure run,
       in merge order, so packets of one                 timestamp less an offset, and the hub   P3 and P4: LATE 0, all packets in order
       context are reordered.                            merges only cells that file inside the  (15 errors before). Hub unit bench,
                                                         window. When the planes show heads and  window run. Model tests. Passed, seeds 1
                                                         none fits, the offset is set so that    to 22.
                                                         the earliest head files next (3.1,
                                                         3.2, 11.4).
DR-16  pkt_ready is held with 20 complete      high      Eviction waits while a complete or      Calendar unit bench, held buffer run: EVICT
       packets of 40 cells queued and four               errored packet is queued or being       0, TIMEOUT 0, all 24 packets read (EVICT 1,
       packets of 60 cells open. The free                read. The timeout counts only cycles    TIMEOUT 3 and 244 errors before), and the
       slots fall below RESERVE and the                  without backpressure on the merge, the  eviction run still evicts. Top-level
       largest open packet is evicted,                   release or the output walker (3.3).     backpressure run, P2. Model tests. Passed.
       although the queued packets would free
       800 slots. A timeout of 1,000 cycles
       also expires during the hold.
DR-17  Bucket 20 holds cell A and is           low       The design already updates the          Calendar unit bench, prefetch append run: B
       prefetched with tail A. Cell B with               prefetched tail, corrects an HT read    inserted 30 to 46 cycles after A, into the
       the same timestamp is inserted before             in flight and forwards a LINK row       prefetched bucket and the one behind it,
       the walk takes it. The plan bypasses              written on the edge of its read. The    every cell read in order. With the bypass
       an insert only into the bucket under              plan now names the bypass (3.2).        removed it fails with 22 errors. Pipeline
       the walk or into an empty one, so the                                                     model fault 3 reported. Passed.
       walk would leave after A and lose B.
DR-18  T is clamped at S - 16 = 496 and the    high      T is clamped at S - 208 = 304 and the   Calendar unit bench, clamp run: T 304, 1.004
       merge stalls above the same lag. A                merge stalls above a lag of S - 40 =    cells in per cycle, LAG_STALL 0 (0.050 and
       bucket is due only at age 496, so a               472, so the walk can fall 168 cells     5,721 before). Top-level backpressure run,
       bucket of four cells puts the walk                behind at the clamp (3.2, 11.4, DR-22   P1: 1.0000 cells in and 0.9984 out per cycle
       three cycles past the stall point.                and DR-26). The tolerated skew falls    at the clamp. Passed.
       With four cells on every fourth                   to 304 cycles.
       timestamp the merge stalls on every
       bucket and takes 0.05 cells per cycle.
DR-19  One context with packets of 55 to 65    high      The hub sets ins_hold when a head fits  slot_hold run: OCCUPANCY 1,024, LATE 0,
       cells on four planes at full rate,                but no bank has a free slot open. R     CLAMP 0, LAG_STALL 0, every packet in order
       MARGIN 40, and pkt_ready low for 4,500            stops after 8 cycles of it or of the    (LATE 224 and a packet reordered before).
       cycles four times. The buffer fills               walk-lag stall and stays while either   Calendar unit bench, merge hold run: delay
       while the packet FIFO holds a few                 lasts, and the calendar does not        48 in T through a 300-cycle hold. Hub unit
       packets, so the walk never lags and               rejoin time_now while it is high (3.1,  bench, ins_hold against a model. Passed.
       the merge stops for want of a free                3.2).
       slot. R runs on, the waiting cells
       merge with delays of about 3,500
       cycles, and sequence 177 leaves after
       187 (LATE 224).
DR-20  Planes 0 to 2 at full rate with plane   high      The hub asks for an offset when at      idle_plane run: LATE 0, CLAMP 0, every
       3 idle, MARGIN 60, and pkt_ready low              least one plane shows a head and no     packet in order (LATE 126 and CLAMP 3,634
       for 5,000 cycles three times. No                  head shown fits, with the earliest      before). Hub unit bench, ins_far and
       offset is set, because plane 3 shows              filing stamp of those heads. The        ins_far_ts against a model with sparse
       no head. Once the calendar drains, R              calendar does not rejoin time_now       heads. Passed.
       rejoins time_now and the walk moves on            while ins_hold is high, a request or
       past the stamps that wait at the                  switch is under way or the guard of
       planes, which then merge late (LATE               DR-23 is set (3.2).
       126, CLAMP 2,964) and out of order.
DR-21  MARGIN 30 and WINDOW 64 after 400 idle  high      While it holds no bucket the walk       delay_rise run: LATE 0, ten packets sent
       cycles, so T is 30. The last cell B of            moves over empty buckets only up to     (all ten lost, LATE 20 and DISCARD 10
       a packet arrives with a delay of 100              one past R less the clamp of T. After   before). Threshold run, T1 and T7: the cells
       to 250 cycles, and its first cell A               a cell whose delay passes both window   that raise T are not late. Model test of a
       follows five cycles later, stamped one            maxima and comes within 4 of T, with T  cell that raises T. Passed.
       earlier with a delay 6 larger, which              below the clamp, the walk enters no
       meets the order condition. The walk               bucket at or after that cell's filing
       already stands at one past R - T, so B            time for 4 cycles (3.2, 11.4, DR-27).
       is filed behind it, counted late and
       released at once. B is discarded and A
       opens a packet that never completes.
DR-22  MARGIN 500, so T is at its clamp of     medium    T is clamped further below the stall    clamp_rate run: bursts at the clamp within
       432. Every 16 cycles 0 to 40 cells are            than the longest wait between stamp     0.0032 of their rate below it, planes at
       stamped at once, and the walk releases            and merge, up to about 100 cycles with  0.9988 or more cells in and out per cycle,
       one cell a cycle. Its backlog of due              senders that queue 8 to 16 cells per    LAG_STALL 0 (bursts at 0.8576 to 0.9040 and
       cells passes the 40 cycles of room                plane. DR-26 sizes the room at 168      planes at 0.9895 before). Passed.
       below the stall, and each stalled                 cycles, with T at S - 208 = 304
       merge cycle is lost, because the                  (11.4).
       planes supply no more than one cell a
       cycle. The merge takes 0.87 to 0.88
       cells per cycle.
DR-23  MARGIN 500 and a hold of 5,849 cycles   high      The walk makes no move over empty       offset_walk run: LATE 0, every packet in
       at full load. Once the backlog has                buckets while the request and the       order (LATE 157 before). Passed.
       drained, a new offset files the next              switch stages are under way. The
       eight cells at 60,076 to 60,083, while            chosen filing time is kept as a guard,
       the walk, holding no bucket, has moved            which the walk does not pass until a
       on to 60,085 during the request and               cell filed at or before it, or one
       the three switch stages. The eight                whose stamp reads as ahead, reaches
       cells are late.                                   the classify stage (3.2).
DR-24  MARGIN 0 and CELL_LIMIT 1,023, two      high      ins_hold, an offset request or switch,  hold_resume run: LATE 0, CLAMP 0, every
       contexts with packets of 55 to 65                 and the guard restart the count of      packet in order (LATE 112, CLAMP 4,960 and
       cells, planes that stamp a cell                   empty cycles, and R does not rejoin     14 beats out of order before, and with R
       whenever they hold none waiting, and              time_now in a cycle with an insert at   running 8 cycles into each hold LATE 1 on
       pkt_ready low for 2,500 to 3,500                  the calendar's edge. R stands from the  five of eight seeds and a packet reordered
       cycles four times. The merge stops for            first cycle of a hold, and after 8      on two). Calendar unit bench, merge hold
       want of a free slot and the walk                  cycles of a walk-lag stall (3.2).       run: delay 40 in T through a 300-cycle hold
       releases every filed cell, so the                                                         (48 before). Passed.
       calendar is empty while heads wait.
       ins_hold falls in the cycle in which
       the first held head's insert arrives,
       the registered count of empty cycles
       still reads 16, and R rejoins time_now
       past the waiting stamps (LATE 112). R
       also runs for 8 cycles into every
       hold, so at MARGIN 0 a waiting head
       ages past T.
DR-25  MARGIN 40 and WINDOW 1,024, one         high      The windows count the steps of R, so    hold_window run, H2 with plane 0 sending 40
       context with packets of 55 to 65 cells            no window ends while R stands and T     cycles late at the default MARGIN: LATE 0,
       on four planes at full rate, and                  holds through every stall and hold. A   every packet in order (LATE 1 and 4 beats
       pkt_ready low for 4,500 cycles four               jump of R ends at most one window       out of order with the changes of DR-24
       times. R stands through each slot                 (3.2).                                  alone, LATE 168, CLAMP 4,474 and 5 cells
       hold, but the windows end in clk                                                          discarded on the RTL before both). Model
       cycles, so T falls to MARGIN during                                                       test of T through a stand of R. Passed.
       the hold. The walk's edge R - T then
       passes heads that wait at the planes
       with ages between MARGIN and the old
       T, and sequence 177 leaves after 181.
DR-26  MARGIN 500, so T is at its clamp of     medium    T is clamped at S - 208 = 304, 168      clamp_bursts run: 1.0000 cells in and 0.9975
       368. Every 16 cycles 16 to 56 cells               below the stall. The room takes the     or more out per cycle, LAG_STALL 0, seeds 1
       are stamped at once, more than the                wait of about 70 cycles, one bucket of  to 4 (0.9923 to 0.9945 in and LAG_STALL 165
       planes take, from senders that queue              56 cells, so that a stall does not      to 231 before). clamp_rate run and calendar
       16 cells per plane. The walk releases             leave the walk idle, and 42 cycles of   unit bench, clamp run. Passed.
       one cell a cycle and the merge takes              held release (11.4). The tolerated
       one, so each cycle in which reassembly            skew falls to 304 cycles. The
       holds the walk for the packet FIFO                Interface datasheet, section 6.2,
       adds to its lag, on top of the wait of            gives the lag as the wait plus the
       about 70 cycles, and is not made up.              cycles in which the walk released no
       Within 30,000 cycles the lag passes               cell while cells were due.
       the 104 cycles of room. Each stall
       lasts until the walk leaves a bucket
       of up to 56 cells, and the planes
       stamp nothing meanwhile, so the walk
       later runs out of due cells. The merge
       takes 0.9923 to 0.9945 cells per
       cycle, with LAG_STALL 165 to 231.
DR-27  MARGIN 4 and WINDOW 55. Each plane      medium    The walk enters no bucket at or after   delay_drift run: MARGIN 4, 1 and 8 with
       stamps a cell whenever its queue of               the filing time of such a cell for 4    WINDOW 55, 63 and 64, 1.0000 cells in and
       eight has room, with a delay that                 cycles, and keeps the earliest such     0.9988 or more out per cycle, LAG_STALL 0
       moves by -6 to +6 cycles a cell                   time while the wait lasts. The buckets  (0.9071 to 0.9633 in and 0.9117 to 0.9868
       between 0 and 73. Most cells pass both            before it hold only cells whose delays  out before). delay_rise passes, and fails
       window maxima and come within 4 of T,             T already covers, and the walk goes on  with the wait removed (LATE 10, DISCARD 10).
       and after each the walk enters no                 entering them (3.2).                    raise_order run: a second raising cell in
       bucket for 4 cycles (DR-21). The walk                                                     the wait, filed earlier, waits for its
       falls more than S - 40 behind R, and                                                      first cell (LATE 0). Passed.
       the merge takes 0.91 cells per cycle,
       with LAG_STALL 456 and 526 in 12,000
       cycles.

DR-28  Routed top, run 217: the write          high      Each bank has its own copy of the       Hub unit bench: no write leaves the hub
       broadcast from the hub's register                 write in the top, between the hub and   one cycle after the announce of its bank;
       into u_bank3 and u_bank0 misses setup             the bank, and the hub judges each       fails on the hub with the announce
       by 578.2 ps, on wires of about 400 um             write against the announce of its own   register, passes. Twelve bench runs pass.
       for stages of 100 um round the full               cycle, so the write, one cycle later    Placed top +10.1 ps and -0.6 ps (runs 221
       horizontal tracks over the hub.                   at the bank, still avoids the read      and 222); global route overflow 19,040
                                                         (9.2, 10).                              and 1,339 against 765 without the stage.
                                                                                                 With the copies over their banks' pins,
                                                                                                 70 um up, 343 (run 223), routed with no
                                                                                                 violation, and no write path among the
                                                                                                 worst at sign-off (The top on the
                                                                                                 partitions' current views, with and
                                                                                                 without write stage, sections 5 and 6).
                                                                                                 Open: the top misses timing elsewhere.

DR-29  MARGIN 30 and WINDOW 64 after an idle   high      The walk releases a cell of its bucket  raise_walk, late_pair and late_run tests,
       spell, so T is 30. 32 one-cell packets            only while the bucket is due at the     run 8: A before B and every packet whole in
       stamped t raise T to about 70, and the            current T and no raising cell filed at  the twelve rounds of raise_walk (LATE 6) and
       walk holds bucket t for about 32                  or before it is in its raise wait,      the eleven of late_pair (LATE 11), and each
       cycles. The last cell B of a two-cell             from a registered test. A late cell     late four-cell packet of late_run leaves in
       packet, stamped t, is merged 65 to 95             writes no bucket. It is placed at the   order, behind a released bucket and while
       cycles after t, with a delay above                read position, in a late chain that     the walk holds one (LATE 24). Before the
       both window maxima. Its first cell A              the walk reads ahead of the rest of     late chain raise_walk lost six packets (LATE
       follows five cycles later, stamped one            its bucket, under the same due test     6, DISCARD 6) and late_pair eleven. Run 8
       earlier with a delay 6 larger, which              (3.2).                                  passes on commit f0c598f. Passed.
       meets the order condition. B joins the
       bucket under the walk and leaves at
       once, because T is tested only when
       the walk enters a bucket, and the
       raise wait of DR-21 only keeps the
       walk from entering one. A is late, B
       is discarded and A opens a packet that
       never completes. The same pair is lost
       when a lone cell stamped t has left
       and B files into its emptied bucket,
       where B waits for the T that it raises
       and the late A is linked behind it.
DR-30  MARGIN 8 and WINDOW 64. A cell with a   high      In the cycle of a window edge the       window_raise test, run 7: LATE 0, all 64
       delay of about 110 in one window, none            raise test takes the maximum of the     packets sent (LATE 2, DISCARD 2 and TIMEOUT
       in the next, and at the end of that               current window, and in every cycle it   2 before). It passes with this fix alone.
       window the last cell B of a packet                takes the T of the next cycle beside    Passed.
       with a delay of about 50. Its first               the present one, so a cell classified
       cell A follows five cycles later,                 in the edge cycle or the one after
       stamped one earlier with a delay 6                waits for the T that holds its delay
       larger. When B reaches the classify               (3.2).
       stage in the cycle of the window edge
       or the one after, the raise test
       compares it with the larger maximum or
       T of the cycle before the edge (110 or
       118), so the walk does not wait, while
       T falls to 8 for one or two cycles
       before it holds the delay of B. The
       walk releases B at once, A is late, B
       is discarded and the packet of A times
       out.
DR-31  CELL_LIMIT 1,023, one context with      medium    R follows a cell filed after it only    hold_jump test, run 11: LATE 0 and CLAMP 0
       packets of 55 to 65 cells on planes 0             when the earliest stamp of the heads    in all four holds, every packet in order
       to 2 with delays of about 175 cycles,             of the cell's merge decision, which     (CLAMP 926 and 1,032 before). THRESHOLD
       and the output held for 4,500 cycles              the hub sends in ins_far_ts in every    reads 207, 45, 8 and 8 2,000 cycles after
       until the merge stops for want of a               cycle, is not before the cell's filing  the four holds (207, 270, 185 and 201
       free slot, so R stands. Plane 3 idles             stamp (3.2).                            before). After hold 1 the offset switch
       and, 200 cycles after the buffer                                                          files the first head one after the plane 3
       fills, sends one single-cell packet                                                       cell, 207 cycles later than R less its delay
       stamped with time_now. It files about                                                     (Interface datasheet, section 6.3), so later
       200 after R, inside the window, and R                                                     delays are taken against that cell, and hold
       follows it when it is merged after the                                                    2 starts in that state. Passed.
       hold, so every head that waited at
       planes 0 to 2 takes about 200 cycles
       of the hold into its delay. T goes to
       its clamp, and 2,000 cycles after the
       hold it still reads 270 at MARGIN 40,
       against 207 without the plane 3 cell.
DR-32  MARGIN 30 and WINDOW 64 after an idle   high      A late cell filed before every late     late_both and late_order tests, run 8: A
       spell, so T is 30. A one-cell packet              cell that the chain has held is linked  before B and every packet whole in all
       stamped t leaves on its own, and the              at the head of the chain, ahead of the  eleven rounds of late_both, LATE 22 (all
       walk time stays at t. The last cell B             walk cell, which stays for that cycle   eleven lost without the head insert, LATE
       of a two-cell packet, stamped t - 1,              (3.2).                                  22, DISCARD 11), and pairs and triples in
                                                                                                 reverse order while the walk holds its
                                                                                                 bucket in late_order, LATE 32. Run 8 passes
                                                                                                 on commit f83a16c, whose release order is
                                                                                                 that of d8ad6cb. Passed.
       starts 60 to 160 cycles after t with a
       delay above both window maxima. Its
       first cell A, stamped t - 2 with a
       delay 6 larger, starts five cycles
       later, which meets the order
       condition. Both are late. B is the
       first cell of the late chain and waits
       there, under the due test of bucket t,
       for the T that it raises. A is linked
       behind it, so B leaves first and is
       discarded, and A opens a packet that
       never completes.
DR-33  MARGIN 30 and WINDOW 64 after an idle   high      Late cells wait in a queue of 16        late_between, late_insert and late_sort
       spell, so T is 30. A one-cell packet              registers that hold each cell's filing  tests, run 8. late_insert is this row's case
       stamped t leaves on its own, and the              time, sorted by filing time with equal  in six rounds 20 cycles apart, and late_sort
       walk time stays at t. A one-cell                  times in merge order, and the walk      brings up to 57 late cells of many contexts
       packet H of another context, stamped              releases the queue's head in place of   in drawn order, with up to 16 waiting and
       t - 20, is merged 60 cycles after t.              its own cell under the due test of the  the stall seen. On commit b2c9c08
       It is late and starts the late chain,             bucket at w (3.2). The merge stalls     late_insert loses all six packets (LATE 18,
       where it waits for the T that it                  while 11 or more late cells wait        DISCARD 6), late_between four of four and
       raises. The pair of DR-32 follows, B              (11.6).                                 late_sort 17. On commit e4835f3 all three
       stamped t - 1 merged six cycles after                                                     pass with every packet whole. The message
       H and A stamped t - 2 merged after B                                                      model's fault 7 and the pipeline model's
       while H still waits. B is appended                                                        fault 5, the rule before the repair, are
       behind H. A is filed after H, so it is                                                    reported by make model-bug (Protocol
       appended behind B, although it is                                                         models). Passed.
       filed before B. B leaves first and is
       discarded, and A opens a packet that
       never completes.
DR-34  At power-up rst_n is low in the first   high      The core reset rises only with the      power_up test, first in runs 2, 6 and 9 from
       cycle only. core_rst_n and its history            third high sample of rst_n in a row     seeds 29, 6 and 19 of the random start. The
       register power up low, u_cal's own                and reads no state of its own, so from  three runs fail on commit 2033de6 (EVICT,
       reset register powers up high, and its            any start it is held for three cycles   CLAMP, AHEAD, LAG_STALL and PKTS_DROP at 1)
       reassembly stage holds an eviction.               after the last low sample. Every reset  and pass with the fix, with every counter at
       The stretch counts the power-up values            lasts two cycles longer inside the      0 after the reset and every packet whole.
       as two cycles of reset already held               slice, and the first credit comes four  Seeds 1 to 64 gave 6 failures before the fix
       and releases the top after two cycles,            cycles after rst_n rises (5.2).         and none after. reset_core and reset_short
       while u_cal is in reset for two cycles                                                    pass with the credits four cycles after
       only. The event register, which has no                                                    rst_n rises. Passed.
       reset, takes the eviction, and EVICT
       and PKTS_DROP read 1 with no eviction.
       6 of 64 random power-up starts counted
       an event.

=====  ======================================  ========  ======================================  ============================================

3 Mechanisms found sound
========================

The mechanisms of DR-15 and DR-19 to DR-28 that the third review found
sound, and the repairs of DR-29 to DR-31, are given in this table, with
what was checked in each. The checks are readings of the documents and the
RTL, with the runs named. The twelve runs of the Verification plan, section
2, pass on the RTL of commit 645c119, with window_raise and hold_jump among
them. The late queue was read on the RTL of commit e4835f3.

======================  ==========================================================
Mechanism               Checked
======================  ==========================================================
Merge window            DR-15. The hub's fit compare, a signed compare of the
                        filing stamp with ``ins_limit`` and a stamp that reads as
                        ahead judged at ``time_now`` + 8, never admits a head
                        later than the calendar files it. ``ins_limit`` and
                        ``ins_open`` only move forward, because the walk and the
                        offset only grow and the step back to ``time_now`` moves
                        the walk by ``time_now`` - R, which is at least the offset
                        that it clears.
R at a slot hold        DR-19 and DR-24. The partition registers ``ins_hold`` of
                        decision n in cycle n + 2, and R stands in every cycle in
                        which that register is high, as Partition interfaces and
                        cycle rules, section 3, gives. The count of empty cycles
                        restarts on a hold, a request, a switch stage, the guard
                        and a stall, and the step back to ``time_now`` is not
                        taken with an insert at the edge, so R does not rejoin
                        ``time_now`` while a head waits. DR-31 concerns R
                        following a cell, not its stand.
Offset switch, guard    DR-20 and DR-23. The hub's request follows the partition
                        rule cycle by cycle (heads of cycle n - 1, stamps judged
                        in n + 1, ``ins_far`` in n + 3). A merge decided in cycle
                        n to n + 2 reaches the edge, classify or write stage
                        during the switch and cancels it, the offset is loaded
                        only when it grows, and the walk neither moves past the
                        guard nor enters a bucket after it until a cell filed at
                        or before it reaches the classify stage.
Walk's idle edge        DR-21. Over empty buckets the walk moves at most to one
                        past R - 304 of the cycle before, so a cell whose delay
                        against R is below the clamp of 304 is never filed behind
                        it, and with the walk at that edge the filing limit lies
                        193 after R, as the Specification, section 11.4, gives.
                        The raise wait of DR-21 and DR-27 gave DR-29 and DR-30.
Windows in steps of R   DR-25. Each cycle adds the step of R to the window count,
                        saturating at 65,535, and at most one window ends in a
                        cycle. With WINDOW at 2 or more none ends while R stands,
                        so T holds through every stand. With WINDOW at 1 the count
                        meets its end in every cycle, also while R stands, and no
                        run has tried that setting.
Clamp of T              DR-26. The constants of ``rsq_pkg`` give a stall at a lag
                        of 472 and a clamp of 304, 168 below it, as the
                        Specification, section 11.4, and the Calendar partition
                        datasheet, section 6.1, state, and the clamp is applied
                        once to MARGIN plus the larger maximum.
Write stage             DR-28. A write decided in cycle n reaches its bank in
                        cycle n + 2, and the read announced in cycle n reaches its
                        bank as ``rd_en`` in the same cycle, so the hub's use of
                        the announce as it arrives keeps rule 1 of the
                        Specification, section 10. The top's assertion against a
                        read and a write of one bank holds in all twelve runs. The
                        earliest read of a merged cell reaches its macro many
                        cycles after the write at the end of cycle n + 3 (rule 2).
Walk due test           DR-29. The test is registered from the horizon of the next
                        cycle, so it is exact while the walk stays in its bucket,
                        and from the raise wait of the present cycle, one cycle
                        old. A raising cell in the classify stage in cycle n can
                        be the walk cell in cycle n + 2 at the earliest, and the
                        wait holds the bucket in cycles n + 2 to n + 5, while T
                        holds the cell's delay from n + 3 and the horizon from
                        n + 4. A bucket taken in a cycle releases its first cell
                        in the next at the horizon of the take, one cycle old, as
                        before the repair, and that cell's delay is in T or in the
                        raise wait that the take checks. A stopped bucket is not
                        due, like a bucket that the walk has not entered, so a
                        full buffer with R standing is no new case. At the clamp T
                        is constant and the bucket under the walk stays due:
                        clamp_bursts takes 1.0000 cells in and 0.9975 to 0.9990
                        out per cycle with LAG_STALL 0. Over an idle spell the
                        walk holds no bucket, and after a hold past 2^15 - 1,024
                        cycles R runs on and the retime moves the walk time by S,
                        so the bucket stays overdue. The compares are signed
                        16-bit differences of times less than S apart, so a time
                        wrap changes none of them.
Raise test at an edge   DR-30. In the edge cycle the current window's maximum
                        stands in for the larger maximum of the next cycle, which
                        also holds the cell in the sample register, so the test
                        can only start more waits. The T of the next cycle covers
                        the cycle after an edge, in which the registered T is
                        still the old one, the T two cycles on is at least that
                        bound, and three cycles on T holds the cell's delay. With
                        MARGIN at or above the clamp both bounds read T_LIMIT and
                        no wait starts. delay_drift, with MARGIN 4, 1 and 8 and
                        WINDOW 55, 63 and 64, takes 1.0000 cells in and 0.9992 to
                        1.0000 out per cycle with LAG_STALL 0, and clamp_rate's
                        planes at the clamp 1.0000 in and 0.9986 or more out. A
                        fall of MARGIN by a register write is taken by the bound
                        of the next cycle only. A WINDOW of 1, which ends a window
                        in every cycle, was not run.
R following a cell      DR-31. In the cycle in which a cell is in the classify
                        stage, ins_far_ts holds the heads of the cell's own
                        decision cycle, the cell included, so a cell never blocks
                        itself. A plane taken in the three decisions before still
                        shows the head that it gave, whose stamp is at most that
                        of its next head, so it can only block a follow. A blocked
                        follow leaves R stepping by one, so cells filed after R
                        wait longer and no cell ages. The stamp and the filing
                        time carry the same offset, which no switch changes while
                        an insert is in flight. A stamp that reads as ahead, as
                        one 2^15 or more cycles old does after a long hold, is
                        judged at time_now + 8 by the hub and filed at time_now of
                        the edge stage, so it blocks no follow of its own
                        decision. In a trace of hold_jump the follow was blocked
                        in 5,437 cycles, mostly by one to three cycles in the
                        merge after the holds.
Late queue              DR-29, DR-32 and DR-33. The Interface datasheet, section
                        6.2, the Calendar partition datasheet, section 3.5, the
                        Specification, section 11.6, and the walk of commit
                        e4835f3 were read for a late cell in each state of the
                        walk and of the queue. A late cell writes no TAIL, HT,
                        LINK or bitmap bit and takes no place in the prefetch or
                        lookup, and the held count takes every cell of the write
                        stage, so the cell is counted and released once. It lies
                        before the walk time, so the in-flight time blocks every
                        move and take while it is in the classify or write stage,
                        and the queue blocks them from the next edge until it is
                        empty. The walk time therefore does not change from the
                        classify stage of the first late cell to the last cycle of
                        the queue, and every entry stays before it. While the
                        queue holds a cell the walk stays, as under a hold. Its
                        cell, source and LINK read are kept, an insert into its
                        bucket moves the tail register, and the source is chosen
                        again each cycle, with FORWARD when an append falls on the
                        edge of the read, as the hold cases of section 5 of that
                        datasheet already do. When the walk releases the last cell
                        of its bucket in the cycle in which a late cell is
                        written, the bucket ends and the queue is emptied with the
                        walk idle at w. A release and an insert in one cycle move
                        only the entries ahead of the new cell's place, and a cell
                        filed before the head keeps the head for that cycle, so
                        the place is never the head's in a release cycle. Equal
                        times go behind, so merge order holds among them. Every
                        entry lies within 2^15 of the walk time, because a stamp
                        2^15 or more cycles old reads as ahead and is filed at
                        time_now, so the signed compares order the queue. A cell
                        filed under a new offset lies after the newest filed time,
                        so it goes behind every entry of the old offset. The stall
                        is raised from the count of the cycle, reaches the hub a
                        cycle later, and a merge decided then reaches the write
                        stage four cycles after that, so five cells can follow it
                        and 11 + 5 fill the 16 entries. An assertion in the walk
                        checks that no late cell is written into a full queue. The
                        stall does not stop R, because the queue drains only once
                        the bucket at w is due. During an output hold that falls
                        while 11 or more late cells wait, the heads at the planes
                        therefore age until the walk lag stops R, and the cells
                        merged after the hold raise T by the cycles that R ran on.
                        No cell is made late by it, because the walk time stands
                        while the queue holds a cell. The lane select takes the
                        queue's first valid bit, a flip-flop, and no longer the
                        head-insert compare. The cycle in which the queue empties
                        takes no bucket, so a walk that holds none takes the
                        prefetch one cycle later than with the chain. The retime
                        moves the walk time but no entry, which stays a filing
                        time of a cell, as those of later late cells are. The step
                        back to time_now needs an empty calendar, and so an empty
                        queue.
======================  ==========================================================

Two sentences still gave the write timing from before DR-28, the
Specification, section 3.1, and the insert rule of Partition interfaces and
cycle rules, section 3. No port shows the difference, so they are not
numbered findings, and both now follow Top level micro-architecture,
section 2.1.
