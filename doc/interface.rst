.. ---------------------------------------------------------------------------
.. interface.rst
.. Ports, protocols and registers of rsq_top
.. ---------------------------------------------------------------------------

===========================================
Myeik-RSQ egress slice: interface datasheet
===========================================

1 Overview
==========

The slice receives 64-byte fabric cells on four plane ports, puts them back
in timestamp order, rebuilds packets for each source and priority, and sends
complete packets on one 512-bit valid/ready port. It also carries the ingress
slice's 640-bit cell bus from its west edge to its east edge. Configuration
and event counters are reached over a 32-bit AXI4-Lite port.

Everything visible at the ports is given here. Timing inside the slice is
given only where a port shows it. A sequence or number stated here is a
requirement that the testbench may check.

2 Ports
=======

The top-level ports are listed below. Every port is synchronous to the clock
named in its row, sampled or launched on the rising edge.

=========================  =======  ======  =======  ==========================================
Port                       Dir      Width   Clock    Description
=========================  =======  ======  =======  ==========================================
clk                        in       1       \-       core clock, 880 MHz
clk_axi                    in       1       \-       register clock, clk divided by 2
rst_n                      in       1       clk      core reset, active low, synchronous
rst_axi_n                  in       1       clk_axi  register interface reset, active low
time_now                   in       16      clk      time base, core cycles
planeN_data (N = 0..3)     in       128     clk      plane beat
planeN_valid               in       1       clk      beat valid
planeN_credit              out      1       clk      one credit returned to the sender
pkt_data                   out      512     clk      output beat, one whole cell
pkt_valid                  out      1       clk      beat valid
pkt_ready                  in       1       clk      beat accepted
pkt_sop                    out      1       clk      first beat of a packet
pkt_eop                    out      1       clk      last beat of a packet
pkt_err                    out      1       clk      uncorrectable memory error or sequence gap
pkt_bytes                  out      6       clk      bytes field of the beat's cell header
ibus_in_valid              in       1       clk      ingress bus word valid
ibus_in_data               in       640     clk      ingress bus word
ibus_out_valid             out      1       clk      ingress bus word valid, two cycles later
ibus_out_data              out      640     clk      ingress bus word, two cycles later
axi_awvalid, axi_awready   in/out   1       clk_axi  write address handshake
axi_awaddr                 in       12      clk_axi  write byte address
axi_wvalid, axi_wready     in/out   1       clk_axi  write data handshake
axi_wdata                  in       32      clk_axi  write data
axi_wstrb                  in       4       clk_axi  write byte strobes
axi_bvalid, axi_bready     out/in   1       clk_axi  write response handshake
axi_bresp                  out      2       clk_axi  write response
axi_arvalid, axi_arready   in/out   1       clk_axi  read address handshake
axi_araddr                 in       12      clk_axi  read byte address
axi_rvalid, axi_rready     out/in   1       clk_axi  read data handshake
axi_rdata                  out      32      clk_axi  read data
axi_rresp                  out      2       clk_axi  read response
scan_en                    in       1       \-       scan shift enable, 0 in functional mode
scan_in                    in       44      \-       scan chain inputs
scan_out                   out      44      \-       scan chain outputs
=========================  =======  ======  =======  ==========================================

3 Clocks and time base
======================

``clk_axi`` is made by the chip from ``clk`` by division by two, and its
rising edges are aligned with every second rising edge of ``clk``. The two
clocks are therefore synchronous, and signals pass between them as ordinary
timed paths.

``time_now`` must count core cycles: it increases by exactly one (modulo
2^16) in every cycle of ``clk`` while ``rst_n`` is high. The value in a
cycle is the time of that cycle, and it must also be valid while ``rst_n``
is low, because the walk time is loaded from it during reset. A cell's
fabric delay is ``time_now - timestamp`` in the cycle after its merge,
taken as a signed 16-bit difference. A cell that reaches the merge 2^15
cycles or more after its timestamp has its delay misread as negative.

4 Cell format
=============

A cell is 64 bytes. Byte n of a cell is bits 8n+7 to 8n of the 512-bit cell
word. Bytes 0 to 4 are the header, bytes 5 to 59 the payload and bytes 60
to 63 the CRC. The header fields are given in this table.

==========  ======  ======================================================
Field       Bits    Meaning
==========  ======  ======================================================
timestamp   15:0    fabric entry time, in core cycles
source      21:16   ingress port
priority    23:22   traffic class
sop         24      first cell of a packet
eop         25      last cell of a packet
bytes       31:26   valid bytes in the last cell, passed through unread
sequence    39:32   cell number within the context, modulo 256
==========  ======  ======================================================

A context is {source, priority}, eight bits with source in the upper six.
The sender numbers the cells of each context in the sequence field. The
number rises by one, modulo 256, from each cell of a context to the next
cell that the sender sends on it, across packet boundaries. A cell that is
lost on the way, for example to a CRC error, still takes its number. The
numbering need not restart after a reset, because only the cells of one
packet are compared (section 8.2).
The CRC is the CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320,
initial value 0xFFFFFFFF, final complement) over bytes 0 to 59, stored with
its least significant byte in byte 60. A cell is good when the CRC-32 of
all 64 bytes, without the final complement, equals 0xDEBB20E3.

5 Plane receive ports
=====================

5.1 Beats
---------

A cell crosses a plane port in four beats. Beat k carries bytes 16k to
16k+15, with byte 16k+j on ``planeN_data[8j+7:8j]``. A beat is taken in
every cycle in which ``planeN_valid`` is high. The sender may leave idle
cycles between the beats of a cell, and the receiver counts beats, so a
cell ends with every fourth beat after reset.

The cells of one plane may arrive in any timestamp order, except after a
long output hold. The order of the cells stamped after such a hold rests on
each sender sending its plane's cells in timestamp order (section 6.3). The
slice does not check this.

5.2 Credits
-----------

Credits count cells. A sender may start a cell only while it holds a
credit, and spends the credit with the first beat. One cycle of
``planeN_credit`` high returns one credit. After ``rst_n`` rises, each
receiver returns six credits, in six consecutive cycles starting within
four cycles of the first cycle with ``rst_n`` high. A receiver then returns
one credit for every cell that leaves it: merged into the buffer, or
dropped for a bad CRC.

The six credits cover a credit loop of 24 cycles. A sender must therefore
start the cell that a returned credit allows within four cycles: when
``planeN_credit`` is high in cycle n and the sender has a cell waiting and
no other credit, the first beat of that cell is valid at the port in cycle
n + 4 or earlier. With that sender, each plane sustains one beat in every
cycle.

5.3 Reset of the plane link
---------------------------

The plane links belong to the ``rst_n`` domain. While ``rst_n`` is low, a
sender holds ``planeN_valid`` low and its credit count at zero, and the
receiver discards any beat. The reset reaches the receivers through two
register stages, so ``planeN_credit`` is low from the third cycle with
``rst_n`` low until the credits of section 5.2 are granted. A credit pulse
in the first two cycles of a reset is void. Cell framing therefore restarts
on beat 0 after every reset.

5.4 Bad cells
-------------

A cell whose CRC is bad is dropped when its last beat arrives, counted in
the plane's CRC_DROP counter, and its credit is returned. The slice does
not repair the packet that lost the cell (section 7.3).

6 Resequencing
==============

6.1 Threshold
-------------

Every good cell is merged into the buffer, one cell per cycle over all
planes. A timestamp ahead of ``time_now`` is counted in AHEAD, and the cell
is treated as if its timestamp were ``time_now``. At the merge the cell is
filed under its timestamp less the current offset (section 6.3), which is
zero outside long output holds, and its delay is the reference time R less
that filing time, or zero if that is negative. R equals ``time_now``
except after a merge stall or hold (section 6.3).

The slice keeps two window maxima, d0 for the current window and d1 for the
previous one. Windows follow each other from the end of ``rst_n`` and are
measured in steps of R, not in ``clk`` cycles. A window ends once R has
moved on by WINDOW since the window began, as WINDOW stands then, so a
lowered WINDOW can end the running window at once. While R stands still
(section 6.3) no window ends, so T does not fall while cells wait at the
planes. When R moves on by more than one in a cycle, the steps count in
full, but at most one window ends in a cycle. Outside stalls and holds R
steps with ``time_now``, and a window lasts WINDOW cycles. Every merged
cell sets d0 to the larger of d0 and its delay. At the end of each window
d1 takes the value of d0 and d0 becomes zero. The release threshold is::

    T = min(MARGIN + max(d0, d1), S - 208)

where S is the number of calendar buckets (512), so that T is at most 304.
A merged cell for which MARGIN + max(d0, d1) exceeds S - 208 is counted in
CLAMP. The current T is readable in the THRESHOLD register.

6.2 Release
-----------

The calendar releases cells in timestamp order. It keeps a walk time w,
which only moves forward. Every cell with a filing time t at or after w is
held until its age, R - t, is at least the current T, and is then
released. This holds in the bucket that is being released too. When a cell
that joins it raises T above the bucket's age, the rest of the bucket waits
until its age reaches the raised T. Cells with equal timestamps are
released in the order in which they were merged. Because T is applied at
release, a fall of T at a window edge releases the oldest cells first and
never lets a younger cell of one context overtake an older one. A cell
merged in the cycles around a window edge waits for a T that holds its own
delay, also when T falls at that edge.

w moves to each bucket that the calendar releases. Between them it moves
over empty buckets only up to R - 303, one after R less the largest T, so
that a cell whose delay raises T still finds its bucket at or after w. A
cell whose delay is below the clamp of T is therefore late only when the
calendar has already released a bucket after its filing time. A cell that
raises T after a quiet spell is not late, and a raise of MARGIN makes no
cell late. When the bucket of the cell that raised T comes up, T already
includes that cell's delay, so the cell waits until its age reaches the
raised T.

A cell merged with a filing time older than w is late and is counted in
LATE. It is placed at the read position, ahead of every cell filed at w
that has not yet left. Late cells that wait together leave in the order of
their filing times, and late cells with equal filing times in merge order.
At most 16 late cells wait at once. While 11 or more wait, the slice stops
merging cells and counts each stalled cycle in LAG_STALL, so no late cell
is dropped. A late cell can still leave after cells of its packet that left
before it was merged, and the packet is then marked at the output (section
8.2).

When the walk time lags R by more than S - 40 cycles, for example because
the output is held, or when a cell moved by section 6.3 was filed more than
S - 40 after the walk time, the slice stops merging cells and counts each
stalled cycle in LAG_STALL. The plane credits then stop. No cell is filed
more than S - 16 after w, so no filing time can alias onto an older bucket.
T is clamped 168 below the stall. At the clamp the calendar releases one
cell a cycle and the merge takes at most one, so the lag of w behind R - T
grows to the longest wait of a cell between its timestamp and its merge,
plus every cycle since the calendar last had no cell due in which it
released none, such as a cycle in which the release waits for the packet
queue (section 7.2). The merge does not stall while that sum stays below
168 cycles. Under a sustained load of one cell a cycle those cycles are not
made up, and the merge then stalls now and then for walk lag, so that the
rate in follows the rate out. While a held output is released, the merge
can stall and resume several times until the cells held in the calendar
have drained.

6.3 Reference time
------------------

The reference time R follows ``time_now`` by the rules in this table, so
that the time the merge spends stalled is not counted in the cells' ages
and delays. The first row that applies gives R in the next cycle.

=================================================  ===========================================
Case                                               R in the next cycle
=================================================  ===========================================
calendar empty, and no merge, no stall and no      ``time_now``, with w moved on by the same
head waiting at a plane for a free slot or for     amount and the offset cleared
a new offset, for 16 cycles
merge held for want of a free slot                 unchanged until the hold ends
merge stalled for R - w, or held, for 8 cycles     unchanged until the stall ends
or more
a cell filed after R, and no waiting head at a     that filing time, at most w + S - 16
plane stamped before it
any other cycle                                    R + 1
=================================================  ===========================================

R never passes ``time_now`` less the offset. It stands still only while it
lies less than 2^15 - 1,024 cycles behind ``time_now`` less the offset, and
runs on after that. R does not follow a cell while a plane shows a waiting
head with an earlier stamp, so that a cell stamped during a hold and merged
ahead of older heads does not add the hold to their delays. The heads are
those that the slice judged in the cell's merge decision.

A cell is filed under its timestamp less the current offset, which is zero
after reset. The merge takes a cell only when that filing time is at or
before w + S - 16. A cell with a later filing time waits at the head of its
plane's receive queue, with the cells behind it, and its credit is not
returned. The cells stamped in the cycles after a stall began therefore
wait until the walk has moved on, and they keep their delays because R
stood still.

When the planes show at least one head and none of them fits, the planes
stopped stamping during a stall and these heads were stamped after it. The
slice then sets a new offset, which files the earliest head shown at R less
its delay against ``time_now``. If one after the latest filing time, or w,
is later, it is filed there instead, but never after w + S - 16. The walk
does not pass that filing time before the head is merged, so the head is
not late. Every later cell takes the same offset, so the cells merged after
the hold keep their timestamp order and follow every cell filed before it.
A plane that shows no head gives no stamp, and its later cells are filed at
R less their own delay under the new offset. The offset only grows.

The order of the cells of one context is kept across an output hold of up to
2^15 - 1,024 cycles, provided each sender keeps the timestamp order on its
plane (section 5.1), so that the earliest head shown is the earliest stamp
still to come on the planes that show one. After a longer hold R runs on,
the cells that waited are late, and they can leave out of order (section
6.2).

7 Reassembly
============

7.1 Contexts
------------

Released cells are linked into packets per context. A context is idle, open
(a packet is being built) or discarding (later cells of a closed errored
packet are being thrown away). The rules are given in this table. A
discarded cell is freed and counted in DISCARD. A dropped packet is an
errored packet: its cells are freed without being sent, and it is counted
in PKTS_DROP.

==============  ===========  ===================================================
Context state   Cell         Outcome
==============  ===========  ===================================================
idle            sop          opens a packet (a cell with sop and eop is complete)
idle            no sop       discarded
open            no sop       appended; with eop the packet is complete
open            sop          open packet dropped, new packet opened
discarding      sop          opens a packet
discarding      no sop       discarded; with eop the context becomes idle
==============  ===========  ===================================================

7.2 Limits and eviction
-----------------------

A packet is closed as errored, and its context set to discarding, in
three cases:

- Cell limit: appending a cell would give the packet more than CELL_LIMIT
  cells. The packet is dropped, and LIMIT counts the event. The cell is
  discarded and counted in DISCARD. With eop on that cell, the context
  becomes idle instead.
- Eviction: the free slots of the buffer (1,024 less OCCUPANCY) are fewer
  than RESERVE, and no complete or errored packet still has cells in the
  buffer. The open context with the most cells is dropped, and EVICT counts
  it. The counts are compared by a sweep over the contexts that takes 64
  cycles, so a count may be up to one sweep old, and of two equal contexts
  either may be chosen. The next eviction is decided only after the evicted
  packet's cells have been freed.
- Timeout: a packet has been open for TIMEOUT counted cycles since its
  first cell was released. It is dropped between TIMEOUT and
  2 x TIMEOUT + 1,024 counted cycles after that, and TIMEOUT counts it. A
  cycle is not counted while the merge is stalled for walk lag, while all
  12 beats held by the output wait for ``pkt_ready``, or while the release
  waits for the packet queue, because the missing cells cannot arrive then.

7.3 Lost cells
--------------

A packet that lost its first cell to a CRC error is discarded cell by cell
(idle, no sop). One that lost its last cell stays open until a new packet of
its context, a timeout or an eviction closes it, and is then dropped. One
that lost a middle cell completes without it. When a packet loses its last
cell and the next packet of its context loses its first, reassembly joins
the two into one packet. Reassembly cannot tell these two cases from good
packets, and the output marks both (section 8.2).

8 Packet output
===============

8.1 Beats
---------

Complete packets are sent in the order in which they complete. The beats of
one packet are sent back to back in cell order, without beats of another
packet between them. Each beat is one whole cell as it was received, header
and CRC included, after memory error correction. ``pkt_sop`` marks the first
beat and ``pkt_eop`` the last. ``pkt_bytes`` is the bytes field of the beat's
header. ``pkt_err`` marks a beat whose memory word had an uncorrectable
error, or a packet with a sequence gap (section 8.2). Such a beat is sent
as read.

A beat is transferred in a cycle in which both ``pkt_valid`` and
``pkt_ready`` are high. Once ``pkt_valid`` is high, it and the other output
signals hold until the transfer. While ``pkt_ready`` is low the buffer fills,
and the merge, and then the plane credits, stop. No packet is lost to
backpressure.

Packets of one context leave in the order of their cells' timestamps. The
order between packets of different contexts is free.

8.2 Sequence check
------------------

Every beat that does not carry ``pkt_sop`` is compared with the beat before
it. When its sequence field is not exactly one more, modulo 256, than that
of the beat before, ``pkt_err`` is asserted on that beat and on every later
beat of the packet, up to and including the beat with ``pkt_eop``. The
first beat of a packet is not compared, and its ``pkt_err`` shows only a
memory error. A marked packet is otherwise sent as read and counted in
PKTS_OUT, and no counter counts the gaps. The faults of section 7.3 and of
late cells are seen at the output as this table gives.

=====================================  =========================================
Fault                                  Seen at ``pkt_data``
=====================================  =========================================
middle cell lost                       ``pkt_err`` from the cell after the hole
last cell and next first cell lost     one packet, ``pkt_err`` from the first
                                       cell after the join
late cell linked out of order          ``pkt_err`` from the first cell whose
                                       number is out of step
first cell lost                        not sent, the other cells discarded
last cell lost                         not sent, the packet dropped
=====================================  =========================================

The check has these limits:

- A hole of 256 cells, or of any multiple of 256, leaves a step of one and
  is not seen.
- Cells lost between two packets, or a whole packet lost, leave no fault in
  a sent packet and are not seen.
- An uncorrectable memory error can change the sequence field, and the
  beats after it in the packet are then marked as well.

9 Ingress bus
=============

``ibus_out_valid`` and ``ibus_out_data`` repeat ``ibus_in_valid`` and
``ibus_in_data`` exactly two cycles later. The data is only defined when the
valid bit is high. Neither reset affects the bus, so the neighbouring slice
loses no word while this slice is reset.

10 Register interface
=====================

10.1 Protocol
-------------

The AXI4-Lite slave takes one write and one read at a time. The write
address and data may arrive in either order. ``axi_bresp`` and ``axi_rresp``
are OKAY (0) for a mapped address and SLVERR (2) for an unmapped or
unaligned one (address bits 1:0 not zero). A
write that is unmapped, or that is to a read-only register, changes nothing.
Byte strobes are honoured on configuration registers. Any write to a counter
clears it, whatever the strobes.

When a write and a read are both ready to be performed in one ``clk_axi``
cycle, the write is performed first and the read returns the new value.

10.2 Registers
--------------

The register map is given in this table. Addresses are byte addresses.
Configuration takes effect within four ``clk`` cycles of the write
response.

=======  ============  ======  ===========  ====================================================
Address  Name          Access  Reset        Description
=======  ============  ======  ===========  ====================================================
0x000    ID            RO      0x52535101   block identifier
0x004    STATUS        RO      0            bit 0: merge stalled by walk lag, bit 1: free slots below RESERVE
0x010    MARGIN        RW      16           threshold margin, cycles, bits 15:0
0x014    WINDOW        RW      1024         window length, cycles, bits 15:0, 0 reads as 1
0x018    RESERVE       RW      64           free-slot reserve, bits 9:0
0x01C    CELL_LIMIT    RW      512          cells per packet, bits 9:0
0x020    TIMEOUT       RW      16384        packet timeout, cycles, bits 15:0
0x024    ECC_INJECT    RW      0            bit 0: single, bit 1: double error in the next cell; clears when used
0x030    THRESHOLD     RO      16           current threshold T, bits 15:0
0x034    OCCUPANCY     RO      0            cells in the buffer, bits 10:0
0x100+   counters      RO/C    0            18 event counters, one word each, in the order below
=======  ============  ======  ===========  ====================================================

Bits outside a field read 0 and are not stored. ECC_INJECT is written only
when the strobe of byte 0 is set.

ECC_INJECT flips data bit 0 (single) or data bits 0 and 1 (double) of the
first 64-bit word of the next cell to be merged, as it is written into the
buffer. The register clears when the cell is written. A single error is
corrected on the way out and counted in ECC_CORR. A double error is sent
with ``pkt_err`` high, uncorrected, and counted in ECC_UNCORR.

10.3 Event counters
-------------------

Each counter is 32 bits wide, saturates at its maximum, and is cleared by a
write. An event in the cycle of the clear is counted after it, so the
counter then reads 1. Events of one cycle on several planes are all counted.
The counters are given in this table.

======  ============  ==============================================
Offset  Counter       Counts
======  ============  ==============================================
0x100   CRC_DROP0     cells dropped for a bad CRC on plane 0
0x104   CRC_DROP1     the same on plane 1
0x108   CRC_DROP2     the same on plane 2
0x10C   CRC_DROP3     the same on plane 3
0x110   CELLS_IN      cells merged into the buffer
0x114   LATE          cells merged behind the walk time
0x118   AHEAD         cells whose timestamp was ahead of time_now
0x11C   CLAMP         cells that took the threshold over S - 208
0x120   LAG_STALL     cycles with the merge stalled by walk lag or
                      by late cells (section 6.2)
0x124   EVICT         packets dropped by eviction
0x128   LIMIT         packets dropped at the cell limit
0x12C   TIMEOUT       packets dropped by timeout
0x130   DISCARD       single cells discarded by reassembly
0x134   ECC_CORR      beats with a corrected memory error
0x138   ECC_UNCORR    beats with an uncorrectable memory error
0x13C   PKTS_OUT      packets sent
0x140   CELLS_OUT     beats sent
0x144   PKTS_DROP     errored packets dropped, all causes, but no
                      discarded cell, which is counted in DISCARD only
======  ============  ==============================================

11 Resets
=========

The two resets are active low and synchronous to their own clocks. Each can
be asserted alone, at any time, and for as little as one cycle.

- ``rst_n`` alone clears the buffer, the calendar, reassembly, the plane
  receivers, the configuration registers and the counters, which return to
  their reset values. No cell and no event from before the reset is sent or
  counted after it. Counted from the first cycle with ``rst_n`` low, and
  whatever the length of the reset, ``planeN_credit`` is low from the third
  cycle until the credits of section 5.2 are granted, and ``pkt_valid``
  from the third cycle until cells merged after the reset are released. A
  beat shown on ``pkt_data`` in the first two cycles is void, even when
  ``rst_n`` has already risen. From the third cycle with ``rst_n`` low
  until it rises, the AXI4-Lite ready signals stay low, so that no register
  access is accepted. A transfer that was accepted before the reset,
  including one whose handshake falls on the first ``clk_axi`` edge with
  ``rst_n`` low, is completed. Whether a write whose handshake falls on that
  edge outlasts the reset is free. The ingress bus runs on.
- ``rst_axi_n`` alone resets the AXI4-Lite slave. A transaction in progress
  is abandoned without a response. A write is performed if ``rst_axi_n`` is
  still high at the ``clk_axi`` edge that issues it to the core, the first
  edge after its last handshake at which no other request is in flight.
  While ``rst_axi_n`` is low, the ready and valid outputs of the register
  port are low. Traffic runs on with the last configuration, and the
  counters keep counting.

An access that starts in the first ``clk_axi`` cycle after either reset
ends is accepted and completed normally.

After ``rst_n`` rises, the calendar clears its context table for 128 cycles.
Cells are merged during that time, but none is released until it ends, so a
cell merged just after a reset leaves up to 128 cycles later than it would
in a running slice. Inside the slice every reset lasts two cycles longer
than ``rst_n`` is low, whatever its length.

12 Where requests meet
======================

The outcome is fixed, or the order stated to be free, wherever two
requests can meet on one resource.

==================================================  ===================================================
Case                                                Outcome
==================================================  ===================================================
counter event in the cycle its clear is written     counted after the clear: the counter reads 1
AXI write and read ready in one cycle               write first, the read returns the new value
write to ECC_INJECT while a cell is being merged    applies to the next cell merged after the write
two or more cells with equal timestamps             released in merge order
merge into the bucket under the walk                released in this walk, after the cells before it
late cell and cells filed at w that have not left   late cell first
late cell and other late cells that wait            filing-time order, equal times in merge order
merge nearer than the walk's next occupied bucket   released before that bucket's cells
back-to-back cells of one context                   linked in release order, no stall
read and write of one buffer bank in one cycle      never issued: the write goes to another bank
CRC drops on several planes in one cycle            each counted on its own plane
packets of different contexts                       order free
equal cell counts of two contexts at eviction       either may be dropped
free slots below RESERVE while a packet waits       no eviction until its cells have been read or freed
==================================================  ===================================================

13 Latency
==========

The dequeue of a packet's first cell to its first beat at ``pkt_data`` takes
at most nine cycles, with ``pkt_ready`` high and the output empty. Seen at
the ports, a single-cell packet sent to an idle slice, with MARGIN at zero,
a timestamp equal to ``time_now`` in the cycle of its first beat, and no
cell merged in the two windows before, appears at ``pkt_data`` at most 48
cycles after its last beat is valid at the plane port.
