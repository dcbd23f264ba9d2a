.. ---------------------------------------------------------------------------
.. verification.rst
.. Testbench, reference model and runs of the slice
.. ---------------------------------------------------------------------------

=========================================
Myeik-RSQ egress slice: verification plan
=========================================

1 Testbench
===========

The testbench ``rsq_tb`` drives ``rsq_top`` through its ports alone. It is
written from the interface datasheet and the plan, not from the RTL, and it
judges every output beat, every credit, the ingress bus and the register
port in every run. One run is chosen with ``+test=NAME``, and
``+period_ns`` sets the ``clk`` period (1.136 ns by default).

1.1 Clocks, resets and time
---------------------------

``clk`` runs at ``+period_ns``. ``clk_axi`` toggles on every rising edge of
``clk``, so its rising edges fall on every second ``clk`` edge, as the chip
divides it. ``time_now`` counts ``clk`` cycles from a start value that the
workload run places 4,096 cycles before the wrap. Both resets are held low
for the first cycles of every run, and no output is judged before a reset
has acted on it. Power-up counts as a reset that falls in the first cycle,
so the reset rules of the Interface datasheet hold from its third cycle,
and the runs pass from random and all-ones register starts as well. The
RTL's own checks start at the first reset for the same reason.

All ports are driven and sampled in one clocked process on ``clk``. The
register port acts on the ``clk`` edges that are also ``clk_axi`` edges.

1.2 Stimulus
------------

Each plane sender keeps the plane link rules of the interface datasheet
(section 5). It spends a credit with the first beat of a cell, starts a
cell a fixed number of cycles after the credit that allows it (four in the
workload, which is the stated maximum, and one to four elsewhere), may leave
idle cycles between beats, and holds ``planeN_valid`` low and its credits
at zero while ``rst_n`` is low.

Cells come from two sources:

- Directed bursts. Cell k of a burst starts on plane k mod 4 at a chosen
  cycle, with its timestamp a chosen number of cycles before its first beat.
- A stream generator. It creates one cell per cycle while fewer than a set
  number of cells wait at the senders, with its timestamp equal to
  ``time_now`` at creation. Up to 48 streams build packets of 1 to 8 cells
  (16 to 40 in the backpressure run) on contexts drawn from a range, and
  never share a context. Each cell goes to
  the plane with the lowest backlog for its weight, and the weights change
  every 256 cycles, so every plane stays busy while its delay drifts and
  the cells of one packet arrive out of order.

The workload run sets MARGIN to 48, so that a short merge stall in the
design cannot turn the next cells into late ones and reorder their
packets.

Byte 4 of every cell holds its sequence number. The bench numbers the cells
of each context in the order in which it makes them, which is their
timestamp order, across packets and resets, and a cell that it then spoils
or loses keeps its number. Bytes 5 to 8 hold a serial number that names the
cell in the scoreboard. The rest of the payload is a pseudo-random fill, and
bytes 60 to 63 hold the CRC, inverted in one bit for a bad cell.

The errors run adds ``+ram_upsets``, which turns on soft upsets in the
simulation model of ``fakeram_256x64``. Each 32-bit half of a word written
into the model whose top byte is 0xA4, 0xA8 or 0xAC is stored with one, two
or three bits inverted, at the bit numbers held in bits 5:0 of the bytes
below that tag, from the highest down. The bench places tags and bit
numbers only in bytes that it may choose: byte 3 of data words 1 to 7, the
serial number for word 0, and for the check bytes the check byte of word 3,
with the bit numbers in the check bytes of words 2 and 1, which it reaches
by drawing fill bits of those words. In every other cell of the run, and at
every other place in these cells, the tags are kept out. The model acts
only on what is written into it, so the bench still drives the slice
through its ports alone.

1.3 Checks
----------

The scoreboard applies the reassembly table of the interface datasheet
(section 7) to the cells of each context in timestamp order as they are
queued, with the cell limit that the bench has written. This gives, for
each context, the list of packets that must be sent and the counts of
discarded cells and dropped packets. Every output beat must then satisfy
all of the following:

- It is the next cell of the next expected packet of its context, so packets
  of one context leave in order and no cell is lost, sent twice or sent
  from a dropped packet.
- Its data equals the cell as the buffer must return it. The bench codes
  each 64-bit word with the extended Hamming code of the bank datasheet
  (section 2.2), applies the ECC_INJECT flips and the model's upsets to the
  stored words, and decodes them by the correction table of that datasheet
  (section 3.2). Without errors this is the cell as sent, header and CRC
  included.
- ``pkt_err`` is high exactly when a word of the cell is uncorrectable by
  that table, or when this beat or an earlier one of the packet carries a
  sequence number that is not one more than that of the cell before it in
  the expected packet (interface datasheet, section 8.2).
- ``pkt_sop`` and ``pkt_eop`` mark the first and last beat of the packet,
  ``pkt_bytes`` equals the header field, and the beats of one packet are not
  interleaved with another.
- While ``pkt_valid`` is high and ``pkt_ready`` low, no output changes.

The port checks in every run are these:

- Each receiver returns exactly six credits in consecutive cycles, the first
  within four cycles of the first cycle with ``rst_n`` high, and never lets
  a sender hold more than six. At the end every credit is home again.
- ``ibus_out_valid`` equals ``ibus_in_valid`` of two cycles before in every
  cycle from the third, and ``ibus_out_data`` equals the word of two cycles
  before whenever it is valid. The bus carries random words in every run,
  through both resets.
- While ``rst_n`` has been low for a whole cycle, ``planeN_credit`` is
  low. From the third cycle of a reset of any length until 128 cycles after
  ``rst_n`` rises, ``pkt_valid`` is low. A credit or beat in the second
  cycle of a reset of one cycle is void, as in the first. While ``rst_n``
  has been low for three ``clk`` cycles, ``axi_awready``, ``axi_wready``
  and ``axi_arready`` are low. While ``rst_axi_n`` has been low for a
  ``clk_axi`` cycle, every ready and valid output of the register port is
  low.
- A write response or read data without a matching request is an error,
  and one that waits for a late ``axi_bready`` or ``axi_rready`` must hold
  its value until it is taken.

At the end of a run the bench drains the slice and reads all 18 counters and
OCCUPANCY. Each counter must equal the bench's own count, in which every
beat sent adds to ECC_CORR when the decode corrected one of its words, and
to ECC_UNCORR when one was uncorrectable. OCCUPANCY must
equal the cells of packets still open, and CELLS_IN less CELLS_OUT less
OCCUPANCY must equal the cells discarded or held in dropped packets. Where
eviction can act, the bounds of section 3 replace the exact counts. The
bank assertion that no bank sees a read and a write in one cycle (DR-6) is
compiled with ``--assert`` and fails any run in which it fires.

1.4 Reference model
-------------------

``model/rsq_model.py`` implements sections 5 to 10 of the interface
datasheet at the level of cells and packets, with time in cycles but no
pipeline. It covers the threshold with its windows and clamp, release in
timestamp order, late, ahead and walk-lag cells, the reassembly table,
the cell limit, eviction, timeouts, ECC injection, the counters and the
sequence check at the output (``beat_errors``).
``make model-test`` runs its tests, which check each rule on small cases and
replay the directed stages of three runs. The counter vectors of those
stages are written into the testbench, which compares the design's counters
with them. The scenarios are listed in this table.

==================  ===================  ==========================================
Model scenario      Bench stage          Counters, in register order
==================  ===================  ==========================================
scenario_errors     errors, E1 to E5     4 2 1 2 24 8 0 0 0 0 0 0 3 1 1 14 19 1
scenario_threshold  threshold T1 to T5   0 0 0 0 38 4 4 3 0 0 0 0 0 0 0 14 38 0
scenario_limits     limits L1 to L3      0 0 0 0 159 0 0 0 0 1 2 1 7 0 0 7 93 4
==================  ===================  ==========================================

2 Runs
======

The bench has twelve runs, the most that the sign-off bench check takes. A
run names one test or several, separated by commas, and both resets clear
the slice between the tests of one run. ``make bench`` builds the bench
once into ``build/bench/`` and runs the same list from the project root.
Each run prints its own checks and figures and ends with BENCH PASS or
BENCH FAIL. The runs are given in this table.

===  ==========================================================  =============================================
Run  Tests                                                       Options
===  ==========================================================  =============================================
1    workload                                                    \-
2    power_up, reset_core                                        ``+verilator+rand+reset+2 +verilator+seed+29``
3    reset_short, reset_axi                                      ``+verilator+rand+reset+2 +verilator+seed+10``
4    threshold, delay_rise, delay_drift, raise_order             \-
5    limits, clamp_bursts                                        \-
6    power_up, errors                                            ``+ram_upsets +verilator+rand+reset+2``
                                                                 ``+verilator+seed+6``
7    registers, latency, window_edge, hold_window, window_raise  \-
8    buffer_full, packet_fifo, hold_resume, raise_walk,          \-
     late_pair, late_run, late_both, late_order, late_between,
     late_insert, late_sort, late_place
9    power_up, buckets, idle_time                                ``+verilator+rand+reset+2 +verilator+seed+19``
10   backpressure, clamp_rate                                    \-
11   slot_hold, idle_plane, offset_guard, hold_jump              \-
12   hold_total, stale_stamp, offset_walk                        \-
===  ==========================================================  =============================================

The random register start of runs 2, 3, 6 and 9 applies at power-up, which
power_up and reset_short check first. The tests, what each drives and
checks, and the review items that each covers are given in this table.

============  =======================================================  ==================
Test          Drives and checks                                        Review items
============  =======================================================  ==================
workload      Four planes at full rate for 4,000 measured cycles       DR-6, DR-8, DR-9
              after 1,000 of warm-up, senders at the four-cycle
              credit latency, packets of 1 to 8 cells on all 256
              contexts, drifting plane delays and a time wrap.
              Prints cells_in_per_cycle (credits returned per
              cycle) and cells_out_per_cycle (beats per cycle with
              ``pkt_ready`` high). Gives the activity for power.
reset_core    Random traffic with 2% bad cells, beat gaps and          DR-3
              random ``pkt_ready``. Two ``rst_n`` pulses in
              traffic, one ending on a ``clk_axi`` edge and one
              between, each right after a read was accepted. That
              read must complete. An access starts in the first
              ``clk_axi`` cycle after the reset, MARGIN reads its
              reset value, and the senders restart on the credit
              grant. R3: a third ``rst_n`` while context 5 holds
              an open packet of 20 released cells, with a new
              packet of that context in the first credits after
              it. No packet from before the reset may be dropped
              or counted, and 1,000 open cells at a RESERVE of 0
              then show that no slot is handed out twice. R4:
              ``rst_n`` once the output has been held until the
              merge stalls and eight more cells wait at each
              plane, so that every receive queue is full. The
              credits must stop before it, no cell from before
              it may be merged or sent, and each receiver grants
              six credits again. R5: 400 open cells, rising to
              560, while about 2,400 cells pass, so that each
              free list takes every pointer value while it holds
              about 128 slots. Then 1,000 open cells, twice, and
              980 open cells, twice, each with eight bursts of 36
              one-cell packets that enter while the output is
              held. Every cell must leave intact. R6:
              ``rst_n`` after one, two and three beats of a cell
              on every plane. The next cell must be framed from
              beat 0 and arrive whole. R7: a valid beat of random
              data on every plane from the third cycle of a
              ``rst_n`` pulse until it rises, which the receivers
              must discard. R8: ``rst_n`` while every context
              holds an open packet of three cells. Packets of two
              cells and one cell are then opened, and a reserve
              of 1,022 must evict the two-cell packet alone.
reset_short   Powers up with ``rst_n`` low for two cycles and every    DR-3
              register at a random value (``+verilator+rand+reset+2``
              from seed 10), and every counter must then read 0.
              Then ``rst_n`` low for one, two and three cycles with
              four planes at full rate and ``pkt_ready`` high
              throughout, and 12 one-cell packets queued during
              each reset. No cell from before the reset may be
              sent, and the exact counts after each reset must
              hold. Then one-, two- and three-cycle resets while
              the output is held and the merge is stalled by walk
              lag, after which every counter must read 0 and
              STATUS 0.
power_up      Powers up with ``rst_n`` low in the first cycle only     DR-34
              and every register at a random value
              (``+verilator+rand+reset+2`` from seeds 29, 6 and
              19), and every counter must then read 0. Then
              packets of one to six cells on 30 contexts at
              MARGIN 80 for 4,000 cycles with ``pkt_ready`` high,
              with no bad, late or clamped cell and no eviction.
              Every packet must leave whole and the exact counts
              must hold.
reset_axi     Random traffic with a non-default MARGIN, WINDOW and     DR-3
              CELL_LIMIT. Two ``rst_axi_n`` pulses while a write
              waits for its data, which must be abandoned. An
              access starts in the first cycle after the reset,
              the configuration is kept, and the counters count
              through the reset.
threshold     T1: a 200-cycle delay raises T, which falls at a         DR-1, DR-2, DR-7,
              window edge inside a 24-cell packet. The lead cell       DR-13, DR-18,
              that raises T must not be late. T2: an insert 40         DR-21
              cycles nearer than the walk's next occupied bucket,
              in one packet with that bucket's cell. T3: four
              cells ahead of time, after which THRESHOLD must
              equal MARGIN. T4: four late cells in one cycle. T5:
              three clamped cells, THRESHOLD at 304. T6:
              ``pkt_ready`` held low for 900 cycles in traffic until
              the walk lags, a counter clear in a cycle with an
              event, and LAG_STALL against the stall seen in STATUS.
              T7: one-cell packets 150 cycles old, one every four
              cycles, before and after a hold that stalls the
              merge for about 80 cycles, and again once the
              calendar has drained and stayed empty. The two lead
              cells of each stream raise T and must not be late.
              T8: 400 one-cell packets merge with the output held
              until the merge stalls for walk lag. The last cell
              of an open packet whose first cell is in the
              calendar is then stamped at least 60 cycles after R
              stood still, on a stamp of 31 modulo 64, so that it
              files more than S - 16 after the walk time. It must
              wait at its plane and leave after the first cell.
delay_rise    MARGIN 30 and WINDOW 64. Ten pairs, 400 idle cycles      DR-21
              apart, so that THRESHOLD reads 30 before each. The
              last cell of a two-cell packet starts on plane 0,
              stamped d - 1 cycles before, with d from 100 to 250.
              Five cycles later the first cell starts on plane 1,
              stamped one cycle earlier, so its delay is 6
              larger, which meets the order condition of the
              threshold. Every packet must leave whole and in
              order, with no cell late or discarded. Prints
              delay_rise_late_cells and delay_rise_packets_out.
delay_drift   MARGIN 4, 1 and 8 with WINDOW 55, 63 and 64, and         DR-27
              senders that start each cell four cycles after its
              credit. Each plane stamps a cell whenever its queue of
              eight has room, on 16 contexts of its own with packets
              of 1 to 8 cells, at ``time_now`` less a delay that
              moves by -6 to +6 cycles from one cell to the next,
              between 0 and 73, 34 or 53, and never below the plane's
              previous stamp, so that many cells raise T. Over 12,000
              cycles after 3,000 of warm-up, on seeds 1 and 2 for
              each setting, the rate must reach 0.995 cells in and
              out per cycle, with no cell late or clamped and every
              packet whole and in order. Prints
              delay_drift_lowest_per_cycle, the least rate in or out.
raise_order   MARGIN 30 and WINDOW 64. Two pairs of delay_rise, the    DR-21, DR-27
              second starting two cycles after the first on planes
              2 and 3 and stamped 40 to 80 cycles earlier, so that
              both last cells raise T within one raise wait and
              the second is older than MARGIN plus the first
              cell's delay when its bucket comes up. One round at
              each multiple of 4,096 of the timestamp, 16 in all,
              with the two pairs on either side of it, the wrap
              included, and THRESHOLD at 30 before each. Every
              packet must leave whole and in order, with no cell
              late or discarded. Prints raise_order_late_cells.
limits        L1: cell limit 8 with packets of 10, 8, 9 and 2          DR-4, DR-5
              cells. L2: a 200-cycle timeout within its bound. L3:
              eviction of the fullest of four open packets at a
              raised reserve. L4: 24 interleaved 64-cell packets
              that fill the buffer. L5: a 165-cell packet among
              single cells, with 200 more completing while it is
              sent. L6: a 250-cycle output hold in traffic. L7:
              one open cell on each of 254 contexts beside an open
              40-cell packet, with a 60-cell packet released last
              and sent, then a reserve that forces one eviction,
              which must drop the 40-cell packet. L8: traffic on
              all contexts with TIMEOUT at 48, so that packets time
              out while they are built and every packet is sent
              whole or not at all. L9: a one-cell packet opened
              alone on every context, four cycles apart, with
              TIMEOUT at 200. TIMEOUT must rise by exactly 256,
              none before 200 cycles and all within the bound.
              L10: four one-cell packets opened just before an
              output hold of 2,400 cycles, in which TIMEOUT falls
              from its default to 2,000 after 2,600 cycles at the
              default. They close 600 cycles after the hold, and
              none may time out.
errors        Bad cells on all planes in one cycle and on two          DR-13, DR-14
              planes beside good ones, packets that lose their
              first, a middle and their last cell, single and
              double ECC injection, and eight late cells merged
              back to back. E6: a four-cell packet that loses a
              middle cell, and a packet that loses its last cell
              followed by one of its context that loses its
              first. Both are sent with ``pkt_err`` from the beat
              after the hole, and a clean packet between them
              without it. E7: soft upsets of the cell-store model
              (``+ram_upsets``) in 600 one-cell packets. Single
              upsets walk each data bit of each word eight times,
              and each check bit of each word is upset once.
              Double upsets in data, check or both, and triple
              data upsets in words 2 to 7, half of them with a
              syndrome of 72 or more. Data, ``pkt_err``,
              ECC_CORR and ECC_UNCORR follow the correction
              table of the bank datasheet.
registers     Reset values, field widths, byte strobes, writes to      DR-13
              read-only registers, SLVERR on ten unmapped
              addresses, a write and read ready in one cycle,
              counter clears with any strobes, ECC_INJECT clearing
              when used, THRESHOLD at the clamp, OCCUPANCY and
              STATUS with the output held, and responses that wait
              six ``clk_axi`` cycles for a late ``axi_bready`` or
              ``axi_rready`` and must hold until taken.
latency       One single-cell packet per plane to an idle slice        DR-11
              with MARGIN at zero. Prints idle_latency_cycles, the
              largest number of cycles from the last beat at the
              plane port to the beat at ``pkt_data``, which must be
              at most 48.
buffer_full   RESERVE at 0, so that nothing is evicted. Ten open       DR-4, DR-8
              100-cell packets hold 1,000 slots (OCCUPANCY read),
              then close, and ten 10-cell packets refill the
              buffer while it drains. Run twice. Every cell must
              leave intact, so freed slots are handed out again
              correctly while the buffer is nearly full.
packet_fifo   ``pkt_ready`` low while 22 to 32 single-cell packets     DR-5
              complete, with every fifth one opening a packet on a
              context that already has one open. That drops the
              open packet and completes the new one in one cycle,
              so two entries enter the packet FIFO together while
              it holds more than 16. Three rounds. Then 40 such
              pairs with the output free and a single packet
              before every fifth, so that the second of two
              pushes lands on each of the 32 entries.
buckets       B1: MARGIN at 6, 5, 4, 3 and 2. In each stage 150        DR-7, DR-17
              packets of four cells on 32 contexts, one cell per
              cycle with a fixed delay, fill consecutive buckets a
              few cycles before each is due, over more than one
              revolution of the calendar. A bucket that the walk
              misses reorders its packet. B2: a two-cell packet
              whose cells share a timestamp, the second 1 to 30
              cycles after the first, while the first waits alone
              as the walk's next occupied bucket. B3: 120 such
              pairs eight cycles apart. B4: MARGIN at 0, 1 and 2,
              so that the second cell reaches the bucket within a
              few cycles of its release. B5: ten cells of one
              timestamp, and an eleventh timed from THRESHOLD to
              arrive while the walk releases them. B6: a
              three-cell packet whose first cell comes 1 to 24
              cycles after the other two, into an empty bucket
              nearer than the prefetch while the lookup is held.
              B7: the middle cell of such a packet last, timed
              from THRESHOLD to arrive within 12 cycles of the
              release of the first, with the last cell stamped 30
              cycles after the first. B8: MARGIN at 0, with T
              set by one lead cell once THRESHOLD has fallen to
              MARGIN. 40 pairs of one-cell packets, the second
              merged one cycle after the first, stamped 1 to 7
              cycles earlier and with the delay of the lead
              cell, so that it lands on the bucket that the walk
              is due to pass while the first is still in
              flight. No cell may be late, THRESHOLD must not
              change, and each context is used again within one
              revolution of the calendar.
idle_time     MARGIN 30. Three single-cell packets on planes 0, 1      \-
              and 2, 34,000 cycles apart, so that the second comes
              more than 2^15 and the third more than 2^16 cycles
              after the first. STATUS is read through both gaps
              and must read 0. Each cell's credit must return
              within 16 cycles of its last beat, and its beat must
              leave within 48 + MARGIN. Prints idle_merge_cycles
              and idle_out_cycles, the worst of the three.
backpressure  P1: full load on all contexts with MARGIN at 600, so     DR-15, DR-16,
              that T stays at its clamp. Prints                        DR-18
              clamp_cells_in_per_cycle and
              clamp_cells_out_per_cycle over 16,000 cycles, each
              at least 0.995. P2: packets of 16 to 40 cells on three
              contexts at a time, TIMEOUT at 300 and a 1,700-cycle
              output hold that fills the buffer, with no eviction
              or timeout. P3: full load with the output held for
              20,000 cycles, longer than the first stand-still of
              the reference time of 2^14 cycles. P4: the output
              held for 1,000 and 2,000 cycles at full load. In P2
              and P4 no cell may be late, and CLAMP may count no
              more than the cells merged from the first hold of
              the phase on, because the cells that waited in the
              senders through a hold are filed at R less their
              age and can take T over the clamp. In every phase each
              packet must leave whole and in order, and the
              planes stop stamping once 64 cells wait at them.
clamp_rate    T at its clamp with MARGIN 500, and senders that start   DR-22
              each cell four cycles after its credit. Bursts:
              every 16 cycles 0 to 40 cells are stamped with the
              current time, round robin over the planes whose
              queues hold fewer than 16, on 64 contexts with
              packets of 1 to 8 cells, over 20,000 cycles on
              seeds 1 to 4. They offer a little less than one
              cell a cycle, so each seed must come within 0.01,
              in and out, of its own rate at MARGIN 100, below
              the clamp. Planes: each plane stamps a cell whenever
              its queue of eight has room, over 12,000 cycles on
              seeds 1 to 4, and must reach 0.995 cells in and out
              per cycle. THRESHOLD must read 304. Prints
              clamp_burst_change_per_cycle, the least rate of the
              bursts at the clamp less their rate below it, in or
              out, and clamp_room_lowest_per_cycle, the least
              rate of the planes.
clamp_bursts  T at its clamp with MARGIN 500, and senders that start   DR-26
              each cell four cycles after its credit. Every 16 cycles
              16 to 56 cells are stamped with the current time, round
              robin over the planes whose queues hold fewer than 16,
              more than the planes take, on 64 contexts with packets
              of 1 to 8 cells. Over 30,000 cycles after 3,000 of
              warm-up, on seeds 1 to 4, the rate must reach 0.995
              cells in and out per cycle, and LAG_STALL must not
              count. THRESHOLD must read 304. Prints
              clamp_bursts_lowest_per_cycle, the least rate in or
              out, and clamp_bursts_longest_wait_cycles, the longest
              time from a cell's stamp to its last beat.
slot_hold     MARGIN 40, CELL_LIMIT 1,023 and RESERVE 64. One          DR-19
              context with packets of 55 to 65 cells, four planes
              that stamp a cell whenever their queue of eight has
              room, and senders 1 to 4 cycles after the credit.
              The output is held four times for 4,500 cycles,
              1,500 cycles apart, so that the buffer fills while
              the packet FIFO holds few packets and the merge
              stops for want of a free slot before the walk lags.
              OCCUPANCY must reach 1,000, every packet must leave
              whole and in order, and no cell may be late. Prints
              slot_hold_peak_occupancy, slot_hold_late_cells,
              slot_hold_clamped_cells and
              slot_hold_lag_stall_cycles.
idle_plane    MARGIN 60. Planes 0 to 2 stamp a cell whenever their     DR-20
              queue of eight has room, and plane 3 carries no
              cell, on two contexts with packets of 1 to 4 cells.
              The output is held three times for 5,000 cycles,
              3,000 cycles apart, and the merge must stall in each
              hold. Every packet must leave whole and in order,
              with LATE and CLAMP at 0. Prints
              idle_plane_late_cells, idle_plane_clamped_cells and
              idle_plane_lag_stall_cycles.
hold_total    MARGIN 60, four planes that stamp a cell whenever        \-
              their queue of eight has room, 48 contexts, packets
              of 1 to 4 cells. Three output holds of 11,500
              cycles, 3,000 cycles apart with traffic running, so
              that the calendar never empties and R lags
              ``time_now`` by more than 2^15 cycles when it
              drains. Once drained, STATUS must read 0 for 1,500
              cycles with LAG_STALL unchanged, and a single-cell
              packet must be merged within 16 cycles of its last
              beat and sent within 48 + 304. Prints
              drained_merge_cycles.
stale_stamp   MARGIN 60, four planes as in hold_total on 32            \-
              contexts. The output is held from cycle 3,500 for
              34,000 cycles. Once the merge stalls, 32 single-cell
              packets on contexts of their own are stamped and
              wait at the planes through the hold, so that they
              reach the merge more than 2^15 cycles after their
              stamps. LATE, AHEAD and CLAMP may each rise by at
              most those 32 cells, every cell must leave, and the
              walk's aliasing assertion must not fire. Prints
              stale_late_cells.
offset_walk   MARGIN 500, so that T is at its clamp. Four planes as    DR-23
              in hold_total on 48 contexts, with 0 to 8 cycles
              from stamp to send. O1: after 2,000 cycles the
              output is held for 5,849 cycles. O2: four more
              holds of 5,849 cycles, with the packets finished
              before each. After each of them plane 3 stamps
              nothing until 95, 105, 115 and 125 cells of the
              backlog are left to send, so that the offset switch
              meets the end of the calendar's backlog at several
              distances. No cell may be late, every packet must
              leave in order, and every cell counts in CLAMP.
              Prints offset_late_cells.
offset_guard  Four rounds at the default MARGIN. 48 one-cell           \-
              packets merge with the output held until the merge
              stalls for walk lag. 300 cycles later four one-cell
              packets are stamped one cycle apart, the earliest
              on plane r in round r, and wait at the planes for
              1,200 cycles more. Once the backlog has left, no
              head fits, and the offset switch files the earliest
              at the walk time of the empty calendar, while the
              hub merges a later head first in rounds 1 to 3. No
              cell may be late. Prints guard_late_cells.
window_edge   Four rounds at the default MARGIN. 48 one-cell           \-
              packets stamped X, 24 stamped Y = X + 32 and the
              first cells of four two-cell packets stamped Y + 40
              merge with the output held, so that the walk stops
              in bucket X and the merge stalls for walk lag. The
              last cells, stamped Y + S + 5k on plane k, then
              wait at the planes. Once the output runs, the walk
              enters Y with 24 cells to send, and the stall ends
              with those heads 16 to 31 past the window's edge.
              Y falls on 8, 24, 40 and 56 modulo 64. No cell may
              be late or discarded, and every packet must leave
              whole and in order. Prints window_discarded_cells.
hold_resume   MARGIN 0 and CELL_LIMIT 1,023. Two contexts with         DR-24
              packets of 55 to 65 cells, senders four cycles
              after the credit, and planes that stamp a cell
              whenever they hold none waiting. The output is held
              four times for 2,500 to 3,500 cycles, 1,500 cycles
              apart, so that the buffer fills, the merge stops
              for want of a free slot and the calendar empties
              while heads wait. OCCUPANCY must reach 1,000, LATE
              and CLAMP must stay 0, and every packet must leave
              whole and in order. Prints resume_peak_occupancy,
              resume_late_cells and resume_clamped_cells.
hold_window   WINDOW 1,024, CELL_LIMIT 1,023 and RESERVE 64. One       DR-25
              context with packets of 55 to 65 cells, four planes
              that stamp a cell whenever their queue of eight has
              room, and 0 to 8 cycles from stamp to send. Output
              holds of 4,500 cycles, 1,500 apart, stop the merge
              for want of a free slot for more than two windows.
              H1: MARGIN 40, four holds. H2: plane 0 sends each
              cell 40 cycles later, MARGIN 40 for 1,000 cycles
              and then the default, two holds, so that the head
              waiting at plane 0 is older than MARGIN. OCCUPANCY
              must reach 1,000 in each phase, LATE and CLAMP must
              stay 0, and every packet must leave whole and in
              order. Prints window_hold_late_cells and
              window_hold_clamped_cells.
============  =======================================================  ==================

The tests written for the third review (Design review, DR-29 to DR-31)
and for the late queue of DR-33 are given in this table. raise_walk,
late_pair, late_run, late_both, late_order, late_between, late_insert,
late_sort and late_place run in run 8, window_raise in run 7 and hold_jump
in run 11.

============  =======================================================  ==================
Test          Drives and checks                                        Review items
============  =======================================================  ==================
raise_walk    MARGIN 30 and WINDOW 64, T at 30 after 400 idle cycles.  DR-29
              In each of twelve rounds 32 one-cell packets are sent
              at once with one stamp, eight back to back on each
              plane. The last cell B of a two-cell packet, stamped
              t, starts on plane 0 62 to 92 cycles after t, and its
              first cell A five cycles later on plane 1, stamped
              t - 1 with a delay 6 larger. In rounds 0 to 5 the 32
              cells are stamped t, so that B joins the bucket under
              the walk and A is merged after the walk has entered
              it, and in rounds 6 to 11 they are stamped t - 20.
              In each round A must leave before B, no cell may be
              discarded or sent with ``pkt_err``, and OCCUPANCY must
              return to its value before the round. LATE must rise
              by one in rounds 0 to 5 and stay in rounds 6 to 11.
              Prints raise_walk_late_cells and
              raise_walk_packets_lost.
late_pair     MARGIN 30 and WINDOW 64, T at 30 after 400 idle cycles.  DR-29
              In each of eleven rounds a single-cell packet C
              stamped t leaves first, and the walk time stays at t.
              The last cell B of a two-cell packet, stamped t,
              starts 60 to 160 cycles after t in steps of 10, so
              that it files at the walk time into the released
              bucket and raises T. Its first cell A starts five
              cycles later, stamped t - 1 with a delay 6 larger,
              and is late. C must have left before B starts. The
              checks of raise_walk apply, with LATE rising by one in
              each round. Prints late_pair_late_cells and
              late_pair_packets_lost.
late_both     As late_pair, with B stamped t - 1 and A t - 2, so that  DR-29
              both cells are late and LATE must rise by two in each
              round. Prints late_both_late_cells and
              late_both_packets_lost.
late_run      MARGIN 30 and WINDOW 64, T at 30 after 400 idle cycles.  DR-29
              The four cells of one packet start back to back on
              plane 0, stamped t - 13, t - 9, t - 5 and t - 1, so
              that their delays are equal and only the first raises
              T. In rounds 0 to 2 they start 60, 110 and 160 cycles
              after t, once a single-cell packet stamped t has left,
              and in rounds 3 to 5 they start 70, 76 and 82 cycles
              after t, while the walk releases 32 one-cell packets
              stamped t. All four cells are late and must leave in
              their order, with the checks of raise_walk and LATE
              rising by four in each round. Prints
              late_run_late_cells and late_run_packets_lost.
late_order    MARGIN 30 and WINDOW 64, T at 30 after 400 idle cycles.  DR-29
              In each of twelve rounds the 32 cells of raise_walk
              are stamped t. The first cell of a late packet starts
              64 to 82 cycles after t, while the walk releases
              bucket t, and raises T. The other cells start five
              cycles apart, each on its own plane. In rounds 0 to
              3, B stamped t - 1 starts before A stamped t - 2. In
              rounds 4 to 7, three cells stamped t - 2, t - 1 and
              t - 3 start in that order, and in rounds 8 to 11
              three stamped t - 1, t - 2 and t - 3. Every cell is
              late. The packet must leave whole and in order, LATE
              must rise by its cells, and some cells of bucket t
              must leave after it, with the other checks of
              raise_walk. Prints late_order_late_cells,
              late_order_packets_lost and
              late_order_fewest_cells_behind.
late_between  MARGIN 30 and WINDOW 64, T at 30 after 400 idle cycles.  DR-29, DR-33
              The cells P1, P2 and P3 of one packet are stamped
              t - 4, t - 2 and t - 1, and a one-cell packet Q1 of
              another context t - 3. They start five cycles apart
              in the order P1, P3, Q1, P2, so that all four are
              late and P1 and P3 wait when Q1 and P2 arrive, each
              to be placed between them. In rounds 0 and 1 the walk
              holds the 32 cells of raise_walk and P1 starts 64 and
              76 cycles after t. In rounds 2 and 3 a single-cell
              packet has left as in late_pair, and P1 starts 60
              and 100 cycles after t. P must leave whole and in
              order, with the checks of raise_walk and LATE rising
              by four in each round. Prints
              late_between_late_cells,
              late_between_discarded_cells and
              late_between_packets_lost.
late_insert   MARGIN 30 and WINDOW 64, T at 30 after 400 idle cycles.  DR-33
              A single-cell packet C stamped t leaves 53 cycles
              after t, and the walk time stays at t. In each of six
              rounds a single-cell packet H of another context,
              stamped t - 20, starts on plane 3 54 to 154 cycles
              after t in steps of 20. It is late and waits for the
              T that it raises. The last cell B of a two-cell
              packet, stamped t - 1, starts six cycles after H on
              plane 0, and its first cell A, stamped t - 2, five
              cycles later on plane 1. All three are late, and A is
              filed between H and B. The packet must leave whole,
              LATE must rise by three and DISCARD stay 0 in each
              round, and the late cells must reach ``pkt_data``
              within the bounds of section 3. Prints
              late_insert_late_cells,
              late_insert_discarded_cells and
              late_insert_packets_lost.
late_sort     MARGIN 30 and WINDOW 200. As in late_insert, C leaves    DR-33
              first, and H, stamped t - 40, raises T. In a first
              wave, three packets of three, two and two cells and
              two single cells, stamped between H and t, start on
              drawn planes in a drawn order within nine cycles. A
              second wave, started once the first has been merged,
              brings single cells, a cell filed before H and two
              packets in stamp order on one plane, so the merge
              stall never splits a packet that arrives out of
              order. There are rounds of 10 and 11 late cells, four
              of 25 with H 56 to 74 cycles after t, one of 57 at
              MARGIN 10 with the output held from 56 to 280 cycles
              after t, and one of 40 at MARGIN 300, where T stays
              at its clamp and every merged cell counts in CLAMP.
              Every packet must leave whole and in order, LATE must
              count every late cell, DISCARD must stay 0 and CLAMP
              rise only at MARGIN 300, and every cell must be sent.
              LAG_STALL and the late cells merged before the
              earliest release must keep the bounds of section 3,
              and in the round of 11 all 11 must be seen waiting
              together. Prints late_sort_late_cells,
              late_sort_packets_lost, late_sort_most_waiting and
              late_sort_lag_stall_cycles.
late_place    MARGIN 30 and WINDOW 64, T at 30 after 400 idle cycles.  DR-33
              As in late_insert, C leaves first and H, stamped
              t - 40, raises T. 15 one-cell packets of their own
              contexts, stamped t - 2 to t - 16, start back to back
              on the four planes, in ascending stamp order, in
              descending order and in two drawn orders, so that the
              queue fills and each cell enters it at another place.
              Every cell must be sent and LATE must rise by 16 in
              each round. Every pair of late cells credited more than
              29 cycles before the first late cell reaches pkt_data
              waited together, and must leave in stamp order. At
              least 11 must be such cells. Prints
              late_place_most_waiting and
              late_place_pairs_out_of_order.
window_raise  MARGIN 8 and WINDOW 64. 64 rounds 705 cycles apart, so   DR-30
              that the window edge falls in each place against the
              pair once. A single-cell packet with a delay of about
              110, and 96 cycles later the last cell B of a two-cell
              packet with a delay of about 50, its first cell A five
              cycles later, stamped one earlier with a delay 6
              larger. Every packet must leave whole and in order, and
              no cell may be late. Prints window_raise_late_cells and
              window_raise_packets_lost.
hold_jump     CELL_LIMIT 1,023, one context with packets of 55 to 65   DR-31
              cells on planes 0 to 2, each stamping a cell whenever
              its queue of 40 has room, so that delays are about 175.
              Four output holds of 4,500 cycles, two at MARGIN 40 and
              two at MARGIN 8, fill the buffer and stop the merge for
              want of a free slot. In the second hold of each pair,
              plane 3 sends one single-cell packet stamped 200 cycles
              after the buffer fills. OCCUPANCY must reach 1,000,
              LATE and CLAMP must stay 0, and every packet must leave
              whole and in order. Prints hold_jump_late_cells and
              hold_jump_clamped_cells.
============  =======================================================  ==================

3 Bounds where timing is open
=============================

Where the specification leaves the cycle of an outcome open, the bench
checks the bound that it gives, or a bound that follows from the ports. The
bounds are given in this table.

======================================  ==================================================
Outcome                                 Check
======================================  ==================================================
timeout of an open packet (limits L2)   TIMEOUT reads 0 until 200 cycles after the first
                                        beat of the first cell, and 1 by 1,520 cycles after it
timeouts on every context (limits L9)   TIMEOUT never rises by more than the packets whose
                                        first beat is 200 cycles old, and has risen by 256
                                        by 1,520 cycles after the first beat of the last
timeout through an output hold (limits  the cycles outside the hold, fewer than 1,000,
L10)                                    stay below TIMEOUT, so TIMEOUT must not rise
eviction after ``rst_n`` (reset_core    the reserve is raised 400 cycles after the last
R8)                                     cell was sent, once the CTX rows are cleared and
                                        two sweeps have read the new counts
eviction and timeouts in traffic        every packet is sent whole or not at all, EVICT
(limits L4 and L8)                      (TIMEOUT in L8) rises, PKTS_DROP equals the
                                        reference drops plus the packets not sent,
                                        EVICT + LIMIT + TIMEOUT lies between the closes
                                        that must happen and those that may, and DISCARD
                                        lies between the reference count and that count
                                        plus the cells of packets not sent
walk-lag stall (threshold T6)           LAG_STALL after its clear is at least the cycles
                                        for which the output was still held, less 12, and
                                        at most the cycles since the clear, since the merge
                                        may stall again while the held cells drain. Once
                                        they have drained it holds for 100 cycles
clear in a cycle with an event          LAG_STALL written and read in one cycle during a
                                        stall reads 1 to 6
OCCUPANCY with the output held          between n less OUT_CREDITS and n for n cells in
(registers, reset_core R5)              the buffer (40, and 1,016 in R5), since cells in
                                        the output FIFO have left the buffer
late cells at MARGIN zero (latency)     LATE is 0 to 4, because with MARGIN at zero a
                                        cell is due once it is filed, and the pipeline
                                        decides
late cell at the release of a bucket    LATE rises by 0 to 48 over the 48 pairs of B4, by
(buckets B4, B5 and B7)                 0 to 13 over the 13 cells of B5, and by 0 to 24
                                        over the 24 middle cells of B7
walk-lag stall in a long hold           LAG_STALL is not compared, and STATUS bit 0 must
(backpressure)                          be seen high in the holds of P3 and P4
cells that waited through a hold of     LATE rises by at most the cells waiting at the
20,000 cycles (backpressure P3)         planes when the output is released, and CLAMP by
                                        at most the cells merged from the hold on and
                                        those waiting
cells that waited in the senders        LATE does not rise, and CLAMP rises by at most
through a hold (backpressure P2 and     the cells merged from the hold on, in P4 from the
P4)                                     first hold on
cells merged 2^15 or more cycles after  LATE, AHEAD and CLAMP each rise by at most the 32
their stamps (stale_stamp)              cells that waited, and all leave in any order
rate of bursts at the clamp             at least the rate of the same seed at MARGIN 100
(clamp_rate)                            less 0.01, in and out, because the bursts offer
                                        a little less than one cell a cycle
walk-lag stall with bursts of 16 to     LAG_STALL 0 in each span of 30,000 cycles. The
56 equal stamps at the clamp            cells wait 64 cycles from stamp to last beat,
(clamp_bursts)                          and on seeds 1 to 4 the release, which the bench
                                        cannot see, waits for the packet queue for fewer
                                        cycles than the rest of the room (interface
                                        datasheet, section 6.2)
merge and send of a single cell         credit within 16 cycles of its last beat, beat
(idle_time, hold_total)                 at ``pkt_data`` within 48 + MARGIN, or within
                                        48 + 304 once drained after the holds of
                                        hold_total
THRESHOLD after a short stall           at least T before the stall less the LAG_STALL
(threshold T7)                          cycles of the stall, and at most 16 above that,
                                        because R stands still for all but the first 8
                                        cycles of the stall. Once the calendar has
                                        drained and stayed empty, equal to T before it
late cells behind a raised T            none at ``pkt_data`` before the age of bucket t
(late_insert)                           reaches MARGIN plus the least delay of H, taken
                                        one cycle after its last beat. H within 48 +
                                        MARGIN + 20 cycles of its last beat, the latency
                                        bound of a lone cell plus its own 20 cycles before
                                        t, and B within 3 more
late cells waiting together and the     a credit bounds its cell's merge, and the cell is
merge stall (late_sort)                 in the queue five cycles later. No late cell
                                        leaves before MARGIN plus its own least delay, nor
                                        before MARGIN plus that of a late cell credited
                                        earlier. At most 16 late cells are credited before
                                        that release. With 11 or more queued by then,
                                        LAG_STALL rises by at least the cycles from the
                                        eleventh to that release less 2, and in every
                                        round by at most the cycles from the eleventh late
                                        cell's last beat to the last late beat
======================================  ==================================================

While it holds no bucket the walk stays at most one past R less the clamp
of T (interface datasheet, section 6.2), so a cell that raises T after a
quiet spell finds its bucket ahead of the walk. The 200-cycle cell of threshold T1 and the two
lead cells of each T7 stream are therefore not late, and delay_rise checks
that the cell that raises T also waits for the raised T. The two lead cells
of T7 are sent 100 cycles apart, so that T stays raised, whatever the window
phase, until the stream starts. The buckets run sends one cell at the
default MARGIN before it lowers MARGIN, so that the window maximum already
holds the delay of its stream and T does not change in its stages.

The late bounds rest on the due test of the bucket at the walk time, under
which every late cell leaves, and on T holding the delay of every late cell
merged before a release (interface datasheet, section 6.2). WINDOW 200
keeps each delay in T for the whole wait of a late_sort round. The wait of
a late cell behind a raised T has no upper bound of its own, so late_sort
checks only that every cell is sent. In its round at the clamp no cell
raises T and the queue drains while cells arrive, but a late cell filed
before the queue's head takes the release of its cycle (Calendar partition
datasheet, section 3.5), so the queue can still fill there and only the
upper bound of LAG_STALL is checked.

4 Results
=========

4.1 Runs
--------

All twelve runs pass on the current RTL, and the sign-off bench check
passes in the bank's and the calendar's sign-off runs bank-so21 and
cal-so21, which ran them before late_place joined run 8.
The length of each run is given in this table, in ``clk`` cycles as the run
prints them.

===  ==========================================================  ========
Run  Tests                                                       Cycles
===  ==========================================================  ========
1    workload                                                    5,593
2    power_up, reset_core                                        31,975
3    reset_short, reset_axi                                      13,055
4    threshold, delay_rise, delay_drift, raise_order             173,119
5    limits, clamp_bursts                                        154,341
6    power_up, errors                                            7,181
7    registers, latency, window_edge, hold_window, window_raise  95,739
8    buffer_full, packet_fifo, hold_resume, raise_walk,          84,491
     late_pair, late_run, late_both, late_order, late_between,
     late_insert, late_sort, late_place
9    power_up, buckets, idle_time                                99,423
10   backpressure, clamp_rate                                    279,663
11   slot_hold, idle_plane, offset_guard, hold_jump              93,383
12   hold_total, stale_stamp, offset_walk                        128,427
===  ==========================================================  ========

The cycles are those of the current RTL and bench, which a bench built
at -O0 prints as the ``make bench`` build does. With the ``make bench``
build, on commit ``e4835f3`` before power_up and late_place joined, the
whole command took 41.7 s, and the least and most of three timings on a
machine shared with other jobs were 9.22 to 11.04 s for run 10, 5.05 to
6.49 s for run 5, 4.69 to 5.57 s for run 4 and 1.77 to 3.19 s for run 8.
Run 10 therefore takes longer than the six seconds that design.json gives
each run, and run 5 did so in one timing of three. Neither holds a late
test, and run 10 took 9.33 to 12.76 s without the late tests as well.

The figures that the runs print are given in this table, with the bound
that each run checks.

================================  ===  ========  ======================
Figure                            Run  Measured  Bound
================================  ===  ========  ======================
cells_in_per_cycle                1    1.0000    at least 0.995
cells_out_per_cycle               1    0.9962    at least 0.995
delay_rise_late_cells             4    0         0
delay_rise_packets_out            4    10        10
delay_drift_lowest_per_cycle      4    0.9992    at least 0.995
raise_order_late_cells            4    0         0
clamp_bursts_lowest_per_cycle     5    0.9975    at least 0.995
clamp_bursts_longest_wait_cycles  5    64        \-
idle_latency_cycles               7    25        at most 48
window_discarded_cells            7    0         0
window_hold_late_cells            7    0         0
window_hold_clamped_cells         7    0         0
window_raise_late_cells           7    0         0
window_raise_packets_lost         7    0         0
resume_peak_occupancy             8    1,024     at least 1,000
resume_late_cells                 8    0         0
resume_clamped_cells              8    0         0
raise_walk_late_cells             8    6         6
raise_walk_packets_lost           8    0         0
late_pair_late_cells              8    11        11
late_pair_packets_lost            8    0         0
late_run_late_cells               8    24        24
late_run_packets_lost             8    0         0
late_both_late_cells              8    22        22
late_both_packets_lost            8    0         0
late_order_late_cells             8    32        32
late_order_packets_lost           8    0         0
late_order_fewest_cells_behind    8    10        at least 1
late_between_late_cells           8    16        16
late_between_discarded_cells      8    0         0
late_between_packets_lost         8    0         0
late_insert_late_cells            8    18        18
late_insert_discarded_cells       8    0         0
late_insert_packets_lost          8    0         0
late_sort_late_cells              8    218       218
late_sort_packets_lost            8    0         0
late_sort_most_waiting            8    16        at most 16
late_sort_lag_stall_cycles        8    815       section 3
idle_merge_cycles                 9    8         at most 16
idle_out_cycles                   9    50        at most 78
clamp_cells_in_per_cycle          10   1.0000    at least 0.995
clamp_cells_out_per_cycle         10   0.9984    at least 0.995
clamp_burst_change_per_cycle      10   -0.0018   at least -0.01
clamp_room_lowest_per_cycle       10   0.9986    at least 0.995
slot_hold_peak_occupancy          11   1,024     at least 1,000
slot_hold_late_cells              11   0         0
slot_hold_clamped_cells           11   0         \-
slot_hold_lag_stall_cycles        11   0         \-
idle_plane_late_cells             11   0         0
idle_plane_clamped_cells          11   0         0
idle_plane_lag_stall_cycles       11   13,739    \-
guard_late_cells                  11   0         0
hold_jump_late_cells              11   0         0
hold_jump_clamped_cells           11   0         0
drained_merge_cycles              12   8         at most 16
stale_late_cells                  12   0         at most 32
offset_late_cells                 12   0         0
================================  ===  ========  ======================

The latency run took 25 cycles from the last beat to ``pkt_data`` on every
plane. Each cell of idle_time was merged 8 cycles after its last beat and
sent after 50, and the cell sent once hold_total had drained was merged
after 8 cycles and sent after 80. In delay_rise each pair left in order,
169 to 307 cycles after its stamps. In delay_drift every setting and seed
took 1.0000 cells in and 0.9992 to 1.0000 out per cycle, and LAG_STALL
stayed at 0. Run alone from seeds 1 to 64 of the random start and from
all-zero and all-one starts, power_up passed every time.

In the backpressure run, P1 printed 1.0000 cells in and 0.9984 cells out
per cycle with T at its clamp of 304, and LAG_STALL stayed at 0. None of
the 88 cells that waited at the planes through the 20,000-cycle hold of P3
was late, and CLAMP counted 0 cells in P2, 426 in P3 and 0 in P4. Every
packet left whole and in order, and every cell was sent. In clamp_rate the
bursts at the clamp took 0.9905 to 0.9978 cells in and 0.9895 to 0.9977
out per cycle over the four seeds, against 0.9910 to 0.9963 and 0.9913 to
0.9964 below it, and the planes took 1.0000 in and 0.9986 to 1.0000 out.
LAG_STALL stayed at 0 in every span. In clamp_bursts the four seeds took 1.0000 cells in and 0.9975
to 0.9990 out per cycle with LAG_STALL at 0, and no cell took more than 64
cycles from its stamp to its last beat. In stale_stamp the 32 cells that
waited were all counted in AHEAD, and none was late or clamped.

In run 8, late_insert's H reached ``pkt_data`` 126 to 226 cycles after t,
72 cycles after it started, and A and B two and three cycles after H in
every round. In late_sort the round of ten late cells left LAG_STALL at 0.
In the round of eleven all eleven were seen waiting together, and LAG_STALL
rose by 63 against bounds of 51 and 95. The four rounds of 25 saw 16 late
cells waiting together and stalled for 145 to 152 cycles, the round with
the output held for 152 and the round at the clamp for 8.

4.2 Directed cases of DR-14 to DR-27
------------------------------------

The cases of DR-14 to DR-18, and the reset of section 3.3 of the
specification with a context left open, were run on the RTL as it stood
before their changes and on the RTL now, with the same testbench. The tests
of DR-19 to DR-27 were written on the RTL before their changes and failed
there. The clamp_rate test then held bursts of 8,000 cycles to 0.995, and
now holds bursts of 20,000 cycles to the rate of the same seed below the
clamp. The results are given in this table.

=========  ==================  ==============================================  ==================================
Finding    Run and stage       RTL before the changes                          RTL now
=========  ==================  ==============================================  ==================================
DR-14      errors E3 and E6    fail: ``pkt_err`` low after a hole (beats 16,   pass
                               19 and 40 to 45), and 24 and 34 such beats in
                               reset_core and reset_axi
DR-15      backpressure P3     fail: 242 late and 699 clamped cells, packets   pass: LATE 0 after the holds,
           and P4              reordered, 17 never sent                        every packet in order
DR-16      backpressure P2     fail: EVICT 1, TIMEOUT 4, 5 packets dropped     pass
DR-17      buckets B2 to B7    pass                                            pass
DR-18      backpressure P1     fail: no cell taken after the first 463, so     pass: 1.0000 in, 0.9984 out
                               0.0000 cells per cycle, 36 packets timed out
DR-19      slot_hold           fail: LATE 224, cells reordered within a        pass: LATE 0, CLAMP 0, LAG_STALL 0,
                               packet                                          OCCUPANCY 1,024
DR-20      idle_plane          fail: LATE 126, CLAMP 3,634                     pass: LATE 0, CLAMP 0
DR-21      delay_rise          fail: all ten packets lost, LATE 20, DISCARD    pass: LATE 0, ten packets sent
                               10
DR-22      clamp_rate          fail: bursts at 0.8576 to 0.9040 cells per      pass: bursts within 0.0032 of the
                               cycle, planes at 0.9895 in with seed 3          rate below the clamp, planes at
                                                                               0.9988 or more
DR-23      offset_walk         fail: LATE 157 in O2, LATE 0 in O1 alone        pass: LATE 0
DR-24      hold_resume         fail: LATE 112, CLAMP 4,960, 14 beats out of    pass: LATE 0, CLAMP 0, OCCUPANCY
                               order                                           1,024
DR-25      hold_window         fail: LATE 168, CLAMP 4,474, 5 cells            pass: LATE 0, CLAMP 0
                               discarded, beats out of order, and with the
                               changes of DR-24 alone LATE 1 in H2 with 4
                               beats out of order
DR-26      clamp_bursts        fail: 0.9923 to 0.9945 cells in and 0.9940 to   pass: 1.0000 in, 0.9975 to 0.9990
                               0.9966 out per cycle, LAG_STALL 165 to 231,     out, LAG_STALL 0
                               THRESHOLD 368 against the clamp of 304
DR-27      delay_drift         fail: 0.9071 to 0.9633 cells in and 0.9117 to   pass: 1.0000 in, 0.9992 to 1.0000
                               0.9868 out per cycle, LAG_STALL up to 526       out, LAG_STALL 0
reset      reset_core R3       pass, because the walk already waited for the   pass
                               CTX rows to be cleared
=========  ==================  ==============================================  ==================================

The DR-15 and DR-16 results before the changes are from the holds of P4
and from P2, each run alone, because P1 stops that RTL first. With the
reference time alone, P3 sent two packets and P4 four packets out of order,
and P4 counted 111 clamped cells. The planes go on stamping for about 76
cycles after the merge stalls, and the calendar then moved these cells by
an offset of its own. With the merge window of the interface datasheet,
section 6.3, they wait at the planes instead, and one offset, set from the
earliest waiting head, moves every cell stamped after the hold.

The backpressure run passed with seeds 1 to 22 on the RTL before the
clamp of T was lowered to 304, and the sweep has not been repeated since.
The cells stamped after a hold wait at the planes behind the drain of the
calendar, and their delays can pass the 204 cycles that a MARGIN of 100
leaves below the clamp. In that sweep, with five of the seeds CLAMP counted 296 to 467 cells in P3 and
171 to 731 in P4, all within their bounds, and no cell was late in P3 with
any seed. Two earlier forms of the hub, which applied the window after the
plane choice, each failed one seed on CLAMP in P4. With seed 2, 81 cells
were merged within two WINDOW lengths of P3 cells with delays of up to 357
cycles, and with seed 10, 460 cells followed P4 cells with delays of up to
336 cycles.

4.3 Coverage
------------

Line and branch coverage is measured by the sign-off coverage check, which
needs every run to pass. It was therefore measured with P3 and P4 of the
backpressure run left out, on a copy of the tree. The figures are given in
this table.

=======================================================  ========  ========
Bench and RTL                                            Lines     Branches
=======================================================  ========  ========
eleven runs before section 4.2, RTL before its changes   97.6%     96.5%
twelve runs without backpressure P3 and P4, RTL then     98.9%     98.3%
eleven runs with T7, no backpressure, commit 8912fc6     98.4%     97.6%
twelve runs, merge window, sign-off coverage check       99.2%     98.5%
twelve runs, the stages of section 5, coverage check     99.2%     98.7%
twelve runs, hub head copies, coverage check             99.2%     98.7%
twelve runs, DR-24 to DR-27, coverage check              99.5%     99.1%
twelve runs, DR-29 to DR-31, coverage check              99.5%     99.1%
=======================================================  ========  ========

On the RTL of DR-24 to DR-27 (commit ``9693310``) 1,389 of 1,396 lines and
573 of 578 branches are reached. With the repairs of DR-29 to DR-31 and
window_raise and hold_jump in runs 7 and 11, 1,399 of 1,406 lines and 581
of 586 branches are reached. The points left are the saturation of the
window count, a lookup read corrected by the write of an empty bucket, a
case default, a room time capped at the filing limit and a drop request
for a context that is neither evicted nor marked. The top level's draw then
catches 26 of 30, the bar, and 19 of 20 in control logic, with 90 and 100
set aside and mutants 3, 6, 7, 27 and 94 left (section 5). The top level's draw catches 27 of 30 and
19 of 20 in control logic, with mutants 3, 7, 8 and 94 left.

With the hub's head copies, 1,323 of 1,333 lines and 539 of 546 branches
are reached, against 1,316 of 1,326 and 537 of 544 on the RTL before them.
The mutants check draws the same mutants on both and catches 27 of 30 over
all modules and 18 of 20 in control logic, with 90 and 101 set aside and
mutants 3, 7, 8, 91 and 94 left.

Eight points stay uncovered. The end of the stand-still of the reference
time after 2^15 - 1,024 cycles and the move of the walk time by S (four
points) lie beyond every hold of the bench. A room time capped at the filing
limit, a timeout sweep that waits for the release slot, a lookup read
corrected by the write of an empty bucket and a case default were not
reached. Buckets B8 leaves both figures and the eight points unchanged.
With the stages written for the calendar partition's draw (section 5),
1,290 of 1,300 lines and 529 of 536 branches are reached. The timeout sweep
that waits for the release slot is now reached, and the other seven points
stay uncovered.

4.4 Checks shown to fail
------------------------

Each new check was seen to fail, on the RTL before its change or on a copy
of the RTL with the fault put back by hand. The copies are not kept. The
faults and failures are given in this table.

==========================================  =============================================
Fault put back                              Failure
==========================================  =============================================
prefetch tail not updated by an insert      buckets B2, first pair: the second cell never
                                            leaves, run ends at the watchdog
walk free while the CTX rows are cleared    reset_core: packets of a context start
                                            without their first cell from cycle 357
``axi_rvalid`` cleared without              registers: read data changed before it was
``axi_rready``                              taken
no sequence check at the output (RTL        errors E3 and E6: ``pkt_err`` low after a hole
before its change)
reference time catching up with no offset   threshold T7: THRESHOLD reads 173 after a stall
set (mutant 2)                              of 83 cycles, expected 90 to 106
reference time never rejoining              threshold T7: THRESHOLD reads 97 once the
``time_now`` (mutant 107)                   calendar has drained, expected 173
hub merging a head past the window          hub unit bench, window run: stamps merged
                                            past ``ins_limit`` from cycle 7,567
hub sending the first plane's stamp in      hub unit bench, window run: ``ins_far_ts``
``ins_far_ts``                              differs from the model from cycle 7,583
offset request sent one cycle after the     hub unit bench, window run: ``ins_far`` high
heads, without their register               in cycle 7,582, where the model has it low
offset request sent although the cycle      hub unit bench, window run with stalls:
after the heads was stalled                 ``ins_far`` high in cycle 10,140, model low
in-flight time taken from the later of two  calendar unit bench, in-flight run: the
inserts (mutant 2)                          aliasing assertion of the walk fires
the same fault, top-level bench             buckets B8: the aliasing assertion of the
                                            walk fires in the first pair. Without
                                            assertions the run passes (section 5)
model offset switch from the latest head,   model test of the offset switch fails in
room of 9 after the newest cell, an offset  each case
that may fall, or no filing at R less its
delay
walk's stall count not started by           calendar unit bench, merge hold: delays of
``ins_hold`` (RTL before its change)        141 and 321 in T, so R moved on by 180
calendar settling while ``ins_hold`` is     calendar unit bench, merge hold: delays of
high                                        140 and 320, LATE 2 against 0
newest filing time not kept within the      idle_time: STATUS reads 1 32,759 cycles after
walk (RTL before its change)                the first cell left, and the second cell gets
                                            no credit within 2,000 cycles
horizon and filing limit one cycle stale    hold_total: STATUS reads 1 ten cycles into the
when R rejoins ``time_now`` (RTL before     drained watch, LAG_STALL rises by 1,510 in
its change)                                 1,500 cycles, and the new cell gets no credit
                                            within 2,000 cycles
hub judging a stamp 2^15 or more cycles     stale_stamp: the walk's aliasing assertion
old at the stamp (RTL before its change)    fires (time 37655, walk 5851)
R running for 8 cycles into a slot hold,    hold_resume run alone on seeds 1 to 8: LATE 1
with the quiet count and windows of DR-24   on seeds 1, 4, 6, 7 and 8, and a packet
and DR-25                                   reordered on seeds 6 and 8
R running for 8 cycles into ``ins_hold``    calendar unit bench, merge hold: delay 48 in
(RTL before its change)                     T, expected 40 to 44
windows ending in ``clk`` cycles, with the  hold_window H2: LATE 1 and 4 beats out of
changes of DR-24                            order. Run alone on seeds 1 to 4: LATE 1 and
                                            3 or 4 beats out of order on each
windows ending in ``clk`` cycles in the     model test of T through a stand of R: T reads
reference model (model before its change)   16, expected 66
==========================================  =============================================

The stages R4 to R7 of reset_core and E7 of errors were seen to fail on
copies of the bench with one expectation changed, on mutants of the bank
partition's draw (section 5) and on a copy of the RTL. The bad inputs and
failures are given in this table.

==========================================  =============================================
Bad input                                   Failure
==========================================  =============================================
errors run without ``+ram_upsets``          E7 fails at once, because it needs the upsets
upsets of the check bytes left out of the   E7b and E7c: 12 cells differ from the
bench's read-back                           expected data
one more upset planned in word 0 of a cell  E7d: the stimulus self-check names the cell
than its bytes carry
mutants 13, 22, 23 and 25 of the bank       E7: data mismatch on cells with upsets, the
partition                                   first in cycle 1,985 (13 and 25), 2,037 (22)
                                            and 2,032 (23)
mutant 17 of the bank partition             E7d: ``pkt_err`` low on a cell with a triple
                                            upset, ECC_UNCORR 53 against 54
mutant 7 of the bank partition              R5: beats out of order from cycle 8,518, in
                                            the stream past the half-full lists
credits expected during the R4 stall        R4: no credit came in 60 cycles of the stall
a credit expected at each sender before     R4: the self-check names all four planes
the R4 reset
OCCUPANCY one above the open cells in R5    R5: OCCUPANCY reads 560, expected 561
planes 1 to 3 expected one beat further     R6: the self-check names planes 1 to 3 after
than plane 0 in R6                          each of the three resets
RTL copy without the reset of the plane     reset_core: packets broken from cycle 1,724,
receiver's beat register                    after the first ``rst_n`` in traffic. R6 run
                                            alone: after each of its three resets the
                                            first cell of every plane is dropped for its
                                            CRC (CRC_DROP0 to CRC_DROP3 read 1)
==========================================  =============================================

R7 has not been seen to fail. On that copy of the RTL the run stops at the
watchdog in R6, before R7, and no mutant of either draw changes what R7
sees.

The THRESHOLD checks of buckets B8 were seen to fail on a copy of the bench,
each with one stimulus value changed. With the second cells one cycle older,
THRESHOLD read 16 during the pairs against 15, and one of them was late.
With a lead cell 37 cycles older, THRESHOLD read 52 at a MARGIN of 0, above
the bound of 47, and the lead cell was itself late (LATE 19 against 18).
With WINDOW at 65,535, THRESHOLD still read 154 after 4,000 cycles where it
must fall to MARGIN.

The hub unit bench's checks of ``ins_far``, ``ins_far_ts``, ``ins_valid``
and ``ins_hold`` were seen to fail on copies of the bench, each with one
line of its model changed. With an offset request only when all four
planes show a head, ``ins_far`` differed in cycle 9,779, and with the
earliest stamp taken over planes without a head, ``ins_far_ts`` differed in
cycle 9,786. Heads judged at their stamps, or with only stamps up to 1,023
ahead judged at ``time_now`` + 8, merged past the window from cycle 7,573,
and a lead of 7 put ``ins_far_ts`` one below the design's. A hold model that
ignores ``ins_stall``, counts the bank announced for a read as free, ignores
the fit of the head, or is not registered failed from cycles 24,711, 24,717,
26,711 and 23,492. Eligibility from the present compare rather than the
registered fit failed on ``ins_valid`` in cycle 7,572.

The stages T8 of threshold, L9 and L10 of limits, the last stage of
packet_fifo and raise_order were seen to fail on mutants of the calendar
partition's draw (section 5), each run alone on the check's mutated RTL or
in the check itself. The mutants and failures are given in this table.

==========================================  =============================================
Bad input                                   Failure
==========================================  =============================================
mutant 16: filing limit sent to the hub     T8: the last cell leaves before the first, is
read up to 32 buckets late                  discarded, and the packet stays open (DISCARD
                                            1, OCCUPANCY 1, both expected 0)
mutant 20: count copy of one context not    L9: TIMEOUT rose by 255, 1,522 cycles after
written with its row                        the first beat of the last packet, against 256
mutant 29: timeout sweep started while the  L10: all four packets timed out after the
timeout stands still                        hold (TIMEOUT 274 against 270)
mutant 102: entry 21 of the packet FIFO     packet_fifo: a one-cell packet is never sent,
not loaded by a second push                 and the run does not drain in 20,000 cycles
mutant 15 of the current draw: the kept     raise_order: in the 8 rounds whose first
raise time not replaced by an earlier       raise time has bit 13 set, the second pair's
raising cell while its bit 13 is set        packet is not sent (LATE 8, DISCARD 8, 48 of
                                            64 cells sent)
==========================================  =============================================

R8 of reset_core passes on the mutant that it was written for (section 5).
It fails on mutant 106 of the same draw, in which no drop request is ever
made. R1 to R7 then pass, and R8 reads OCCUPANCY 3 after the reserve is
raised, against 1.

4.5 Cases of the third review
-----------------------------

The tests of DR-29 to DR-31 were run on the RTL before their repairs and on
the RTL now, each as a run of its own, and raise_walk, window_raise and
hold_jump also in runs 8, 7 and 11. The results are given in this table.

============  ================================  =========================================
Test          RTL before the repairs            RTL now
============  ================================  =========================================
raise_walk    BENCH FAIL. None of the six       BENCH PASS, LATE 6, all twelve packets
              packets is sent when B joins the  sent (table below).
              bucket under the walk, and all
              six are sent when B files into
              an empty bucket. LATE 6 and
              DISCARD 6.
window_raise  BENCH FAIL. The packets of        BENCH PASS, all 64 packets sent, LATE 0.
              rounds 4 and 5 are lost, where B  It also passes with the repair of DR-30
              reaches the window edge, and the  alone.
              other 62 are sent. LATE 2,
              DISCARD 2 and TIMEOUT 2.
hold_jump     BENCH FAIL. CLAMP 926 at MARGIN   BENCH PASS, LATE 0 and CLAMP 0 in every
              40 and 1,032 at MARGIN 8 in the   hold. THRESHOLD reads 207, 45, 8 and 8
              holds with the plane 3 cell, and  after the four holds, because after hold
              0 in the holds without it.        1 the offset switch files the first head
              THRESHOLD reads 270 and 201       one after the plane 3 cell (Design
              2,000 cycles after those holds,   review, DR-31).
              against 207 and 185. LATE 0,
              every packet in order.
============  ================================  =========================================

The tests of the late chain, which repaired DR-29 in the walk, were run on
the RTL with the due test alone (commit ``ca31b7f``) and on the RTL with the
late chain, each as a run of its own with the same testbench. The results
are given in this table.

==========  ======================================  ======================================
Test        RTL with the due test alone             RTL with the late chain
==========  ======================================  ======================================
raise_walk  BENCH FAIL. The six packets of rounds   BENCH PASS, LATE 6, all twelve packets
            0 to 5 are lost. The 32 cells and B     sent. In rounds 0 to 4 the 32 cells
            wait for the T that B raises, A is      leave 84 to 150 cycles after t, A 151
            late and is linked behind B, so B       and B 152. Rounds 6 to 11 are
            leaves first and is discarded, and A    unchanged.
            opens a packet that stays open. LATE
            6, DISCARD 6, OCCUPANCY 6. Rounds 6 to
            11 pass.
late_pair   BENCH FAIL, all eleven packets lost     BENCH PASS, LATE 11, all eleven packets
            in the same way. LATE 11, DISCARD 11.   sent, A 59 and B 60 cycles after B
                                                    starts.
late_both   BENCH FAIL, all eleven packets lost.    BENCH PASS, LATE 22, all eleven packets
            LATE 22, DISCARD 11.                    sent, A 60 and B 61 cycles after B
                                                    starts.
late_run    BENCH PASS, LATE 24, all six packets    BENCH PASS, LATE 24, all six packets
            whole and in order.                     whole and in order.
==========  ======================================  ======================================

A late cell that arrived while the late chain waited was put ahead of the
chain's head when it was filed before both the head and the latest filing
time in the chain. Every other late cell was appended at the tail. In
late_both, B was late on arrival and started the chain, and A, filed one
earlier, went ahead of it, so the pair left in order.

late_order and late_between were written for that rule and run on the RTL
with the late chain, each as a run of its own. Their results are given in
this table.

============  ================================================================
Test          RTL with the late chain
============  ================================================================
late_order    BENCH PASS, LATE 32, all twelve packets whole and in order. The
              pair leaves 60 and 61 cycles after its first cell starts, and
              each triple 67 to 69 cycles after. 28 of the 32 cells of bucket
              t leave after the packet when its first cell starts 64 cycles
              after t, and 10 when it starts 82 cycles after t.
late_between  BENCH FAIL, all four packets P lost. P1 leaves 70 cycles after
              it starts and P3 one cycle later, with ``pkt_err`` on P3. P2 is
              never sent and is counted in DISCARD. Every Q1 is sent. LATE
              16, DISCARD 4.
============  ================================================================

late_between marked the limit of the late chain, which held no order
between its head and its tail (DR-33). P1 started the chain and P3 was
appended behind it. Q1 and P2 were filed after the head and before P3, so
each was appended at the tail, and P3 left before P2, although the cells
of P meet the order condition of the threshold.

The late queue replaces the chain (DR-33). Its cells wait in filing-time
order in 16 entries, and the merge stalls while 11 or more wait.
late_between and two tests written for the queue, late_insert and late_sort,
were run on the RTL with the late chain (commit ``b2c9c08``) and on the RTL
with the queue (commit ``e4835f3``), each as a run of its own with the same
testbench. The results are given in this table.

============  ================================  =========================================
Test          RTL with the late chain           RTL with the late queue
============  ================================  =========================================
late_between  BENCH FAIL, all four packets P    BENCH PASS, LATE 16, all four packets P
              lost as above. LATE 16, DISCARD   whole and in order, P1 to P3 72 to 74
              4.                                cycles after P1 starts.
late_insert   BENCH FAIL, all six packets lost  BENCH PASS, LATE 18, DISCARD 0, all six
              (21 errors). H leaves 72 cycles   packets sent. H leaves at the same
              after it starts, 126 to 226       cycles, A two and B three cycles after
              cycles after t. A is appended     it. The bounds of section 3 allow H 17
              behind B, so B is released first  cycles earlier and 29 cycles later.
              and discarded, and A opens a
              packet that never completes.
              LATE 18, DISCARD 6, OCCUPANCY 6.
late_sort     BENCH FAIL (72 errors). Rounds 0  BENCH PASS, LATE 218, no packet lost.
              to 6 lose 17 packets. Rounds 2    Rounds 2 to 5 see 16 late cells waiting
              to 5 merge all 25 late cells      together, and LAG_STALL counts 800
              before the earliest release, and  cycles over the test.
              LAG_STALL stays 0 where rounds 1
              to 5 need at least 39 to 66
              cycles.
============  ================================  =========================================

On the RTL with the queue, raise_walk, late_both, late_run and late_order
print the same cycles as on the RTL with the chain, and late_pair's pair
leaves one cycle later, A 60 and B 61 cycles after B starts.

5 Mutants
=========

A mutant of the sign-off mutants check that no run catches is answered by a
new check, or is shown here to be out of reach of the ports. The mutants
that survived the eight runs of section 2 before buffer_full, packet_fifo,
buckets and limits L7 were added are given in this table, with the number
that the check's draw gives them.

======  ===========================================  ==========================
Number  Change                                       Answer
======  ===========================================  ==========================
2       the signed compare of ``earlier`` inverted   walk assertion in buckets
        in the in-flight time of the insert          B8 and the calendar unit
        (``insert_first``)                           bench only, see below
7       ``syndrome[2]`` held at 1 in the decoder's   out of reach, see below
        ``syndrome < 72`` (bank 2, word 0)
9       bucket 425 (word 26, bit 9) never set by     caught by buckets
        the classify stage of the calendar insert
28      count copy at index 36 loaded in every       caught by limits L7
        cycle, not only when its row is written
91      free-list read taken from the macro even     caught by limits L4 once
        when it is the row being filled (bank 1)     the model reads X, see
                                                     below
94      eviction sweep group reset to 8 instead of   out of reach, see below
        0
96      entry 16 of the packet FIFO loaded by every  caught by packet_fifo
        second push except its own
107     ``quiet[4] && !walking && !pre_valid``       caught by threshold T7
        held at 0 in the settle condition
======  ===========================================  ==========================

Mutant 107 survived all runs but backpressure on the RTL with the first
reference time of the interface datasheet (section 6.3). It never rejoins
``time_now`` once the calendar has drained, so a later stream gets a
smaller delay and T stays low, which threshold T7 checks. Before the merge
window, number 2 of the draw was a bit of the offset in a catch-up rule
that no longer exists, and T7 caught it as well.

With the merge window and all twelve runs, buckets B8 included, the mutants
check caught 28 of 30 mutants over all modules and 18 of 20 in control
logic, two (90 and 100) being set aside by its rules, and left mutants 2, 7,
91 and 94. Mutant 2 makes the in-flight time the later of the inserts in the
edge and classify stages, so the walk can move over the bucket of the
earlier one. This needs a cell whose delay equals T, which only a MARGIN of
zero brings to the walk, merged one cycle after a cell with a later stamp.
Buckets B8 sends 40 such pairs. On a copy of the RTL with the compare
inverted, the aliasing assertion of the walk fires in the first pair, and a
trace of the walk shows why no port sees it. The second cell of the pair was
filed at 24,746 and the first at 24,753. While the second was in the
classify stage, the walk moved from 24,746 to 24,747, one past the horizon,
which was as far as that RTL let it move over empty buckets. In the write
stage the bucket filled behind the walk entered the prefetch register and
was already due, so the walk took it, returning to 24,746, and released the
cell before the one filed at 24,753. Without assertions, as the mutants
check simulates, the run passes with LATE at 0, THRESHOLD steady at 15 and
every packet in order. The in-flight run of the calendar unit bench behaves
in the same way on that copy. Its assertion fires with a cell filed at 132
and the walk at 133, and without assertions the bench passes with all 81
cells read and LATE at 0.

The mutant can reach a port only when the horizon moves on by more than one
bucket, as when T falls at a window edge or on a MARGIN write, in the one
cycle in which the two inserts stand in the classify and edge stages. The
walk can then take a later bucket that is due before the second cell is
written, and the cell may then leave after a later cell of its context. A
stage for this case would have to check the order of a pair only where LATE
did not rise, and the bench has no such stage. Mutant 2 therefore stays a
survivor of the sign-off check, which reads only the top-level bench and
simulates without assertions. The walk's assertion catches it in buckets B8
and in the in-flight run of the calendar unit bench. This account rests on
the walk's former edge, one past the horizon. The walk now moves over empty
buckets only up to one past R less the clamp of T, and the trace and the
catch by the assertion have not been repeated on that walk.

Mutant 7 does not change the decoder. Forcing bit 2 of a 7-bit syndrome to
1 moves a value below 72 to at most 71 and leaves a value of 72 or more at
72 or more, so ``syndrome < 72`` has the same value for all 128 syndromes.
No memory error, at any bit, can show it.

Mutant 91 is reached in the limits run, where the list row being filled in
bank 1 is read and written in one cycle 12 times. While the simulation
model of the 64x64 macro returned the old row on a same-edge write, the
ports did not show it. The slot being read was always written in an
earlier cycle, so the macro gave the same slot as the mirror register. The
mirror exists for the real macro, whose read of a row that is written on
the same edge is not defined, and the model now returns X for that read,
which catches the mutant (see the end of this section). The assertion in
the free list that the row being filled is never read from the macro fires
on this mutant when the RTL is changed by hand, but the mutants check
simulates without assertions.

Mutant 94 starts the eviction sweep eight groups later after ``rst_n``, so
every later sweep runs eight cycles earlier than in the design. The
interface datasheet (section 7.2) leaves the phase of the sweep open and
allows a count up to one sweep old, so no outcome that it states depends on
the phase, and a check that did would test the RTL rather than the
specification.

A mutant that inverts the condition clearing the guard of the offset
switch, so that ``guard_valid`` falls in every cycle in which the classify
stage holds no cell stamped ahead or filed at or before the guard time,
passed all twelve runs as they stood before offset_guard was added. On a
copy of the RTL with it, offset_guard counts 3, 2 and 1 late cells in
rounds 1 to 3, and none in round 0, where the earliest head is merged
first. A trace of the walk in round 1 shows the guard set at 2,396, the
walk time of the empty calendar, and cleared two cycles later. The walk
stood still while the switch stages were busy. In the first cycle after
them, with only the latest head in flight, filed at 2,399, it moved to
2,399, and the three earlier heads were filed behind it.

A later draw of the top level has a mutant that turns the constant 29 into
28 in the limit compare of the bitmap's word search, so that word 29 counts
as before the limit word when the limit word is 29 itself. It survived all
twelve runs, and no input can show it. The compare changes only for that
limit, where it adds word 29 to the low half of the search order when the
limit does not wrap and to the high half when it does. In both halves word
29 is then the last place, because words 30 and 31 are never before limit
word 29. The added word is therefore found only when no other word is, and
it then gives word 29 with the wrap of the limit, which is what the search
returns when no word remains (Calendar partition datasheet, section 3.3).
The limit word is 29 for 16 walk times in every revolution, so the compare
does change, but the next scan word is the same for every summary, scan
word and walk time. A Yosys equivalence check of the bitmap against a copy
with the constant changed proves their outputs equal from any state. The
same check fails on bit 0 of the next word index when 28 is made 29
instead, which drops word 28 from the search.

The draw on the repaired RTL of DR-29 to DR-31 has two new survivors.
Mutant 27 holds bit 12 of the difference in a time compare of the walk's
due test at 1. The compare reads only the sign, bit 15, of that
difference, so no input can show the mutant, and the check did not decide
it within its time. Mutant 6 inverts bit 0 of a word number in the
bitmap's compare with the limit word, a change of the kind of the constant
29 mutant above. The check does not name the word, and it was not traced
further.

The bank partition has a draw of its own, made in the first bank
(``u_bank0``) and judged by the eight runs that the bank's design file
lists. Its survivors before the stages R4 to R7 of reset_core and E7 of
errors were added are given in this table, with the answer to each.

======  ===========================================  ==========================
Number  Change                                       Answer
======  ===========================================  ==========================
7       write pointer bit 7 held at 0 in the free    caught by reset_core R5
        list's same-row compare
13      decoder of word 6: one data bit's position   caught by errors E7
        compare held at 1
17      decoder of word 2: the uncorrectable flag    caught by errors E7d
        held at 0 when the word parity fails
22      decoder of word 1: the word parity inverted  caught by errors E7
        in the correction of a data bit
23      decoder of word 3: bit 4 of one data bit's   caught by errors E7
        position inverted
25      decoder of word 7: as mutant 13              caught by errors E7
94      ``beat_valid`` of the plane receiver not     out of reach, see below
        reset
104     one lane of the free list's copy of the      survives, see below
        row being filled written by every free but
        its own
======  ===========================================  ==========================

With these stages the bank partition's draw caught 30 of 30 mutants over
all modules and 18 of 20 in control logic, against bars of 85% and 70%,
and left mutants 94 and 104. The top level's draw is unchanged by them: 28
of 30 and 18 of 20, two set aside, with the same survivors 2, 7, 91 and 94.
The sign-off bench check ran the twelve runs in 10.7 s together, against
the 40 s that it allows.

Mutant 94 removes the reset of ``beat_valid`` alone. The beat count is
still reset, and its reset lasts three cycles longer than any beat shown
while ``rst_n`` is low, so such a beat is still dropped, as reset_core R7
checks. The top holds the core reset until the third high sample of
``rst_n``, and the receiver's reset therefore ends three cycles after
``rst_n`` rises. The mutant counts only a beat shown in the third cycle
with ``rst_n`` high. No sender can show one there, because it starts a
cell only on a credit that it holds (interface datasheet, section 5.2),
and the first credit after a reset comes two cycles after that one (bank
datasheet, section 2.4). No port can therefore show the mutant.

Mutant 104 gives a wrong slot only when the free list of the first bank
hands out a slot of that lane from the copy of the row, which happens
only while the list holds fewer than eight slots, all in the row being
filled. The wrong slot is then the last one freed into another lane, and a
cell that is written into it while another still holds it is lost. The
bursts of reset_core R5 were written to reach this: 36 one-cell packets
enter a buffer that holds 980 open cells while the output is held, so
that every list hands out its last few slots back to back. The mutant
survives them, as it survives the fills to 1,000 cells, and the cause was
not found. The ports do not show how many slots each list holds or which
lane is read, so it is not known whether these stages read that lane from
the copy at all.

The calendar partition has a draw of its own, made in ``u_cal``. Its design
file first listed eight of the runs, with the errors run lacking
``+ram_upsets``, so that run failed with no mutant on and the check judged
none. With the twelve runs of the top level the draw caught 23 of 30
mutants over all modules and 14 of 20 in control logic. On the repaired RTL
of the calendar's time limits the sign-off run cal-so13 caught 26 of 30 and
15 of 20. With offset_guard and window_edge, a run of the mutant check
alone on commit ``64b6f6c`` caught 27 of 30 and 15 of 20, with survivors
1, 18 and 22, and 91, 96, 99, 104 and 109 in control. The survivors of the
draws and the answer to each are given in this table.

======  ===========================================  ==========================
Number  Change                                       Answer
======  ===========================================  ==========================
1       next state of the eviction pending flag      survives, see below
        inverted in every cycle
16      bit 5 of the filing limit held at 1 where    caught by window_edge,
        it leaves the walk for the hub               see below
19      the count copy at index 119 not cleared by   out of reach, see below
        ``rst_n``
20      the count copy at index 62 loaded in the     caught by limits L9
        cycles without a write of its row, and not
        with one
23      next state of the eviction candidate flag    survives, see below
        inverted in every cycle
24      bit 3 of the walk-lag stall count set at     equivalent, see below
        every step
29      start of the timeout sweep not held while    caught by limits L10
        the timeout stands still
======  ===========================================  ==========================

With threshold T8, limits L9 and L10, reset_core R8 and the last stage of
packet_fifo, the draw caught 26 of 30 mutants over all modules and 15 of 20
in control logic, against bars of 85% and 70%. The last stage of
packet_fifo caught mutant 102 of the control draw, which kept entry 21 of
the packet FIFO from taking a second push. The other control survivors are
given in the second table below.

Mutant 24 sets bit 3 of the stall count whenever it counts up. The count
starts at 0 when the merge stalls for walk lag and stops at FREEZE, 8, and
it is read only by the compare with 8. With the mutant it runs 0, 9, 10 and
so on to 15, and then 8, where it stops. It reaches 8 after the same eight
steps, and every value before that differs from 8, as in the design. No
input can therefore tell the two apart. The proof of the check did not
finish in its time.

Mutant 19 leaves a count from before the reset in the copy of one context.
The first eviction after ``rst_n`` then names that context, whose row has
been cleared, so the request finds no open packet and is dropped. The
context stage writes that row back and the copy with it, so the next sweep
reads zero and names the fullest open packet. The mutant therefore delays
the first eviction after a reset by one sweep of 64 cycles. The interface
datasheet (section 7.2) allows a count one sweep old and leaves the phase
of the sweep open, so no port can show the delay. Reset_core R8, written
for this mutant, passes with it.

Mutant 1 inverts the next state of the pending flag in every cycle, so the
flag alternates while no eviction is in flight and falls in the cycle after
a request. A second request still needs a candidate, which the first one
clears until the next sweep ends, and no packet at the output, which holds
from the cycle in which the evicted packet enters the packet FIFO until its
last cell is freed. The mutant can therefore add a request only when a
sweep ends within the three cycles after a request. That request names the
context just evicted, unless another context has overtaken it within one
sweep, and its row is already closed, so the request is dropped. Only a new
packet of that context, opened in those cycles, could be evicted by it, and
the ports show neither the phase of the sweep nor the cycle of the request.

Mutant 23 inverts the next state of the candidate flag, so the flag
alternates while the design would hold it. A request for a candidate with
no open packet is dropped. After an eviction the mutant repeats the request
for the same context before the next sweep ends, and that request is
dropped in the same way, unless the context has opened a new packet in the
cycles between the drop and the freeing of its cells. Either packet may
then be evicted under the interface datasheet, which allows a count one
sweep old, and no check from the ports can tell the two apart without the
phase of the sweep.

Mutant 16 lets the hub merge a head filed up to 32 buckets after
w + S - 16 whenever bit 5 of the limit is 0. Threshold T8 caught it on
earlier RTL, but it passed all twelve runs as they stood before
window_edge was added, with the walk's assertions on. A trace of T8 on a
copy of the RTL with it shows why. The merge resumed with a limit of
10,992, whose bit 5 is already set, and the head, stamped 11,039, lay 47
past it, so the hub asked for an offset and the head was filed inside the
window. In window_edge the walk stays in bucket Y for its 24 cells while
the stall ends, so the hub reads the limit Y + S - 16 with the four heads
16 to 31 past it. On the RTL the calendar takes an offset of 317 with the
walk at Y in every round. On the mutated copy the hub merges all four
heads in rounds 1 and 2, where bit 5 of Y + S - 16 is 0, and the aliasing
assertion of the walk fires at the first (time 1,757, walk 1,240, limit
read as 1,768, with window_edge run alone). With its stop lifted, the head
stamped Y + S joins bucket Y under the walk, leaves before the first cell
of its packet and is discarded. The test then prints
window_discarded_cells 2, and DISCARD and OCCUPANCY read 2 against 0.
Rounds 0 and 3, where the bit is already 1, pass.

The survivors of the control draw are given in this table.

======  ===========================================  ==========================
Number  Change                                       Answer
======  ===========================================  ==========================
91      the ahead test at the insert true also for   out of reach, see below
        a timestamp equal to ``time_now``
96      bit 3 of the followed time held at 1 when R  survives, not reached
        follows a cell filed after it
99      one bit of the word search result inverted   survives, not reached
        for one word position
104     bit 0 of the quiet count set by ``rst_n``    survives, see below
109     the filing limit test of the frozen          survives, not reached
        reference time always true
======  ===========================================  ==========================

Mutant 91 counts a cell in AHEAD, and files it at ``time_now``, when its
timestamp equals ``time_now`` of the cycle after its merge. It is filed at
the same time either way. The ports show the cycle of neither the merge nor
that compare, so a stamp one cycle later than the boundary cannot be placed
from them. Mutant 104 starts the count of quiet cycles at 1 after
``rst_n``, so the first settle after a reset comes one cycle earlier. At
that point R and the offset already hold the values that the settle loads,
and only the newest filing time is loaded a cycle early. Whether a cell
merged in that cycle can show the difference was not worked out. Mutants 96
and 109 need a cell filed within a few buckets of the filing limit while R
follows it, and mutant 99 a scan whose first occupied word lies at one word
position. No run was shaped for them.

With every stage of this section in the bench, the top level's draw caught
27 of 30 mutants over all modules and 18 of 20 in control logic, two set
aside, and the bank partition's draw 30 of 30 and 18 of 20, with its
survivors 94 and 104 as above. The sign-off bench check ran the twelve
runs in 8.5 s together. With the read return's select copies (Top level,
section 3.1) the draw numbers the mutant of ``insert_first`` 3 instead of
2 and the decoder mutant of ``syndrome < 72`` 8 instead of 7, and its
number 7 is a constant of the word search's limit compare in the bitmap.
It caught 27 of 30 and 18 of 20, and left these three and, in control
logic, the free list's same-row compare and the reset value of the
eviction sweep's group (numbers 91 and 94 above).

Mutant 7 of that draw compares word 29 of the word search as if it were
word 28, so that word's limit test reads ``28 < limit_index``. The search
masks every word at or past the limit word, and it returns the limit word
when no occupied word remains (Calendar partition datasheet, section 3.3).
The mutant differs from the design only while the limit index is 29, and it
then counts the limit word itself as lying before the limit. The limit word
is the last word that the search can take in its order. Without a wrap,
every word after it is masked and no wrapped word takes part, and with a
wrap it is the last of the wrapped words. The mutant therefore takes the
limit word only when no other occupied word remains, and it then returns
the limit word with the wrap of the limit, which is what the design returns
when it finds no word. ``next_index`` and ``next_wrap`` are the same for
every summary, scan word and limit, and no other output of the bitmap reads
the compare, so no port can show the mutant. A SAT proof in Yosys of the
bitmap module against a copy with this compare, with the registers of both
taken as free inputs, found no input that tells them apart. The same proof
fails, as it must, on a copy in which word 28 is compared as word 29,
because that copy masks the last word before the limit. Its counterexample
has word 28 occupied and the limit at 29.

The simulation model of ``fakeregfile_64x64`` now returns X for a read of
the row that is written on the same edge, because the macro leaves that
read undefined (Bank partition datasheet, section 4.2). The free list never
makes such a read, so the twelve runs kept their cycle counts, the bank
partition's bench passed, the four-state simulation saw no unknown output
and the lint targets stayed clean. Mutant 91 reads the row being filled
from the macro and is now caught in limits L4. In cycle 3,870 beat 16 of a
64-cell packet carried a cell of another packet, and later cells were sent
twice. The catch depends on the value that the simulator gives the X, which
the mutants check chooses. The draws before and after the change are given
in this table, with the time of the twelve runs in the sign-off bench
check.

==============  ===========  =============  ==================  ===========
Same-edge read  All modules  Control logic  Survivors           Twelve runs
==============  ===========  =============  ==================  ===========
old row         27 of 30     18 of 20       3, 7, 8, 91 and 94  13.2 s
X               27 of 30     19 of 20       3, 7, 8 and 94      11.6 s
==============  ===========  =============  ==================  ===========

In both draws mutants 90 and 101 of the control draw were set aside.
Mutants 3, 7, 8 and 94 stay survivors for the reasons given above. The
bank partition's draw, made again with the X model, caught 30 of 30 and 18
of 20 with the same survivors 94 and 104. Neither of them changes which
rows are read from the macro.

The calendar partition's draw on the current RTL, with the raise wait of
DR-27 and the top's write stage, caught 26 of 30 mutants over all modules
and 16 of 20 in control logic before raise_order was added. Its survivors
are given in this table. Mutant 15 is new, and each of the others makes
the change of a survivor of the earlier draws, whose number is given with
it. The reassembly RTL and the insert stage's ahead test have not changed
since those draws.

======  ===========================================  ==========================
Number  Change                                       Answer
======  ===========================================  ==========================
1       next state of the eviction pending flag      survives, as mutant 1
        inverted in every cycle                      above
15      bit 13 of the kept raise time read as 0      caught by raise_order,
        where a new raising cell is compared with    see below
        it
19      the count copy at index 119 not cleared by   out of reach, as mutant 19
        ``rst_n``                                    above
23      next state of the eviction candidate flag    survives, as mutant 23
        inverted in every cycle                      above
91      the ahead test at the insert true also for   out of reach, as mutant 91
        a timestamp equal to ``time_now``            above
98      bit 3 of the followed time held at 1 when R  not reached, see below
        follows a cell filed at the filing limit     (mutant 96 above)
101     bit 3 of the word search result cleared at   not reached, see below
        word 8 after the wrap                        (mutant 99 above)
106     bit 0 of the quiet count set by ``rst_n``    out of reach, see below
                                                     (mutant 104 above)
======  ===========================================  ==========================

On the RTL with the repairs of DR-29 to DR-31 and window_raise and
hold_jump in runs 7 and 11, the same draw catches 27 of 30 and 16 of 20,
one more mutant being proved equivalent. Mutant 15 is caught by
raise_order, and the survivors are 1, 19, 23, 91, 98, 101 and 106 as in
the table. The calendar's sign-off coverage check reaches 839 of 846 lines
and 336 of 341 branches, and its twelve runs took 33.0 s together.

On the RTL with the late chain (commit ``69b6dd8``), the same draw catches
26 of 30, one more being proved equivalent, and 16 of 20. Mutants 22 and
26 make the changes of mutants 19 and 23 above, and the control survivors
are 91, 98, 101 and 106 as in the table. Mutant 0 is new. It inverts bit 9
of the appended cell in the compare that gives the next walk cell the
source SAVED, which decided only when a late cell was appended in the cycle
in which the last cell of the chain left. No run reached that cycle (the
branch at ``rsq_cal_walk.sv`` line 490 was uncovered), so the mutant
survived unreached. The calendar's coverage check reached 860 of 867 lines
and 364 of 371 branches. The late queue of DR-33 (commit ``e4835f3``)
removes the chain, the source SAVED and that branch.

On the late queue, with the calendar's own run list still that of run 8
before the late tests, the draw caught 25 of 30 (cal-so21). Survivors 11,
16 and 90 were in the queue's writes, which no run of that list reaches
with more than eight cells. late_place and the late tests of run 8 were
then added to the calendar's list, and the draw catches 26 of 30, one more
proved equivalent, and 15 of 20 (cal-so23). Mutants 16 (an entry's move up
written one place off) and 90 (a new cell's time not written) are caught.
The survivors are given in this table.

======  ===========================================  ==========================
Number  Change                                       Answer
======  ===========================================  ==========================
1       next state of the eviction pending flag      survives, as mutant 1
        inverted in every cycle                      above
11      bit 3 of the write address of one of the     open, see below
        queue's time writes inverted
23      the count copy at index 119 not cleared by   out of reach, as mutant 19
        ``rst_n``                                    above
27      next state of the eviction candidate flag    survives, as mutant 23
        inverted in every cycle                      above
92      the ahead test at the insert true also for   out of reach, as mutant 91
        a timestamp equal to ``time_now``            above
99      bit 3 of the followed time held at 1 when R  not reached, as mutant 98
        follows a cell filed at the filing limit     above
101     the place of a cell inserted in a release    open, see below
        cycle never taken by one entry
104     bit 0 of the word search result inverted     open, not traced
109     bit 0 of the quiet count set by ``rst_n``    out of reach, as mutant
                                                     106 above
======  ===========================================  ==========================

Mutant 11 sends one of the time writes of the queue to the entry eight
places away. The time of an entry is read only by the compares that place
a later cell, so the fault shows only when a cell is placed against the
stale time before that entry is written again. late_place fills all 16
entries in four stamp orders and does not catch it, and which of the 48
time writes the mutant changes has not been traced. Mutant 101 drops a cell
placed at one entry in a cycle with a release. The cell is then lost, which
every run would see, so no run places a cell at that entry in such a
cycle. Both stay open for a test that places a cell at each entry in a
release cycle.

The cases of the late queue were counted by counters added to a copy of the
RTL of commit ``e4835f3`` outside the tree, run on the twelve runs of
section 2. The copy is not kept. Without late_between, late_insert and
late_sort, at most eight late cells wait at once (run 6), so the merge never
stalls for them. Those runs place late cells into an empty queue and at its
tail (runs 4, 6 and 8), and ahead of its head in cycles in which the head is
held anyway (run 8). No cell goes between two waiting cells, none goes ahead
of the head in a cycle that would release it, and no cell is placed in a
cycle with a release. With the three tests in run 8, 130 cells go between
waiting cells, 17 go ahead of a head that would have left, and 29 are placed
in a cycle with a release, 13 of them becoming the new head, 14 going
between and 2 to the tail. The queue fills its 16th entry 8 times and holds
16 cells for 334 cycles, and LAG_STALL counts the 815 cycles with 11 or more
waiting. One case stays unreached, a cell placed with a release while all 16
entries are valid. The stall at 11 lets at most five more cells arrive, so
no cell is in flight once the 16th entry is filled.

The counts of the probes below come from counters added to a copy of the
RTL outside the tree and run on the twelve runs. The copy is not kept.

Mutant 15 changes only the compare that keeps the earliest filing time of
the cells that raise T during the raise wait. While bit 13 of the kept
time is 1, the compare reads that time as 8,192 cycles earlier, so a
second raising cell filed before the first in the same wait does not
replace it. The walk can then enter the second cell's bucket while it is
due at the old T, before T includes that cell's delay, which the Interface
datasheet (section 6.2) rules out. This needs the second cell to be older
than MARGIN plus the first cell's delay, because the first raise holds it
otherwise. A probe found one second raising cell filed before a kept time
with bit 13 set in the other tests of run 4, and the mutant changed no
outcome there.

The raise_order test was written from that rule of the datasheet. Each
round sends two pairs of delay_rise two cycles apart, the second pair
stamped 40 to 80 cycles earlier, and the rounds lie at each multiple of
4,096 of the timestamp, because the walk compares times modulo 2^16. On the RTL every
packet leaves whole and in order with LATE at 0. Run alone, the last cell
of each second pair left 62 cycles after its round started, once its age
had reached the T that it raised. On a copy of the RTL with the compare
changed by hand, the test fails in the eight rounds at 8,192, 12,288,
24,576, 28,672, 40,960, 45,056, 57,344 and 61,440, in which the first
raise time has bit 13 set, and passes in the other eight. In each failing
round the second pair's packet is not sent, its last cell being discarded
and its first cell late. The test reads LATE 8, DISCARD 8 and TIMEOUT 4,
and 48 of the 64 cells are sent.

Mutant 98 changes R only in a cycle in which the cell in the classify stage
is filed at the filing limit w + S - 16, as the walk held it one cycle
before, while R lies more than one behind that cell. R then follows it to
the limit with bit 3 set, up to 8 past the limit at which the Interface
datasheet (section 6.3) stops it. The hub merges a cell only at or before
the limit that it read, so the cell must be filed exactly at the limit
with the walk unmoved since, and R must stand behind ``time_now`` less the
offset, as it does after a stall or hold. The probe counted no cycle in
which the mutant changes R. No stage was written for it, because the bench
would have to place a filing time exactly at w + S - 16, and the ports
show neither w nor the offset.

Mutant 101 clears bit 3 of the word search result at position 40 of its
order, which is word 8 after the wrap. The search then returns word 0 of
the next revolution where the design returns word 8 of it, and it does so
only when no other occupied word comes first in its order. Every word
between them is then empty. In the next cycle the scan reads word 0, finds
it empty and searches again from it, which returns word 8, and the walk's
bound, one before the scan time, stays behind every occupied bucket. The
mutant therefore delays the scan by one cycle, which only the timing of a
release can show, and the bench bounds latency and rate without timing a
release to the cycle. The probe counted no search in the twelve runs that
gave the scan word 8 after the wrap.

Mutant 106 starts the quiet count at 1 after ``rst_n``. The count is read
only by the settle condition, which also needs R to lie behind
``time_now``. The top holds the calendar's reset for at least three cycles
(Interface datasheet, section 11), so in the first cycle after it the
filing limit has been loaded from the reset walk time, and R equals
``time_now`` and steps with it. R leaves ``time_now`` only when it follows
a cell, when a hold or stall stops it, or when it reaches the filing limit,
and each of these clears the count in the same cycle, after which the
design and the mutant count alike. Until then the settle condition is
false in both, so no input at the slice's ports can show the mutant. The
probe counted no cycle in which the two settle conditions differ, and the
check's own proof did not finish in its time.

Mutant 91 files the cell at the same time as the design, and the probe
counted no insert with a timestamp equal to ``time_now`` in the twelve
runs. The reasons given above for mutants 1, 19, 23 and 91 stand.

With raise_order the draw caught 27 of 30 mutants over all modules and 16
of 20 in control logic, against bars of 85% and 70%, and left mutants 1,
19 and 23, and 91, 98, 101 and 106 in control logic. Mutant 15 failed in
run 4, where raise_order read LATE 8, DISCARD 8 and TIMEOUT 4 with 48 of
its 64 cells sent. The sign-off bench check then passed all twelve runs,
whose own wall times add up to 26.3 s against the 40 s that the check
allows, 4.1 s of them in run 4.

6 Four-state reset simulation
=============================

The four-state simulation runs ``rsq_top`` with the macro models of
``sim/`` in Icarus Verilog, where every register starts unknown, and checks
that no control output is unknown after a reset. ``make fourstate`` builds
and runs ``tb/fourstate/rsq_fourstate_tb.sv``. Both resets are held for 12
cycles at power-up. The slice then idles for 300 cycles, ID is read, and a
batch of 24 cells in twelve packets of one to three cells, numbered as the
Interface datasheet requires, is sent with ``pkt_ready`` low in every fifth
cycle. ``rst_n`` alone is then asserted for eight cycles in mid-traffic,
followed by 300 idle cycles and a second batch. Last, ``rst_axi_n`` alone
is asserted, followed by a write and a read of MARGIN. Each batch must
leave whole as 24 beats in 12 packets, and the registers must read back.

The outputs are sampled at every falling edge of ``clk`` from the first
cycle after each reset, as this table gives.

====================================================  ================================
Outputs                                               Must be known
====================================================  ================================
``planeN_credit``, ``pkt_valid``, ``ibus_out_valid``  in every cycle
``axi_awready``, ``axi_wready``, ``axi_arready``      in every cycle
``axi_bvalid``, ``axi_rvalid``, ``scan_out``          in every cycle
``pkt_data``, ``pkt_bytes``                           while ``pkt_valid`` is high
``pkt_sop``, ``pkt_eop``, ``pkt_err``                 while ``pkt_valid`` is high
``ibus_out_data``                                     while ``ibus_out_valid`` is high
``axi_bresp``                                         while ``axi_bvalid`` is high
``axi_rdata``, ``axi_rresp``                          while ``axi_rvalid`` is high
====================================================  ================================

``pkt_sop``, ``pkt_eop``, ``pkt_err`` and ``pkt_bytes`` describe the beat,
so they are judged with ``pkt_data``. ``ibus_out_valid`` has no reset and
repeats ``ibus_in_valid``, which the simulation drives from time zero.

``make fourstate-bad`` shows that the check can fail. It writes a copy of
the plane receiver without the reset of its pending-credit count
(``tests/cases/fourstate_bad.py``) and runs the same simulation on it. The
target passes only when the simulation exits with an error, reports
FOURSTATE FAIL and names an unknown ``planeN_credit``.

Icarus 13 reads the RTL with ``-g2012``. It reports every constant
part-select in an ``always_comb`` block as not fully supported and makes
the block sensitive to the whole vector, which changes no result. One
assignment of an enumerated value from a conditional operator in the
calendar walk is written as an if statement, because Icarus asks for a
cast there.

On the RTL, 1,469 cycles were checked without an unknown output, and 48
beats left the slice. On the bad copy, ``plane0_credit`` to
``plane3_credit`` were unknown from the first checked cycle, and no batch
left the slice.
