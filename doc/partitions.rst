.. ---------------------------------------------------------------------------
.. partitions.rst
.. Partition ports and their cycle rules
.. ---------------------------------------------------------------------------

====================================
Partition interfaces and cycle rules
====================================

1 Conventions
=============

Every partition output is driven by a flip-flop inside the partition, and
every partition input goes straight into a flip-flop inside the partition.
No combinational path crosses a partition edge. A signal is "visible in
cycle n" when the flip-flop that drives it was loaded at the rising edge
that starts cycle n. The top wires the partitions together through its hub
logic, and adds a register stage only where its own timing needs one.

All ports below are on ``clk``. Each partition also has ``clk``, ``rst_n``,
``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``. Scan outputs are tied
low in the RTL and are stitched by the flow.

2 rsq_bank
==========

The bank partition ports are given in this table. The top ties
``bank_id`` to the instance number.

=============  =====  =====  ==================================================
Port           Dir    Width  Function
=============  =====  =====  ==================================================
bank_id        in     2      bank number, tied
plane_data     in     128    plane beat, from planeN_data
plane_valid    in     1      beat valid
plane_credit   out    1      credit to the sender
rx_valid       out    1      a queued cell is at the head of the receive queue
rx_data        out    576    head cell, SEC-DED coded
rx_take        in     1      pop the head cell
wr_en          in     1      write the broadcast cell into this bank
wr_slot        in     8      slot to write, broadcast
wr_data        in     576    coded cell, broadcast
rd_en          in     1      read a slot and return its cell
rd_free        in     1      put the slot back on the free list
rd_slot        in     8      slot to read or free
rd_valid       out    1      returned cell valid
rd_data        out    512    corrected cell
rd_err         out    1      uncorrectable error in the returned cell
fs_valid       out    1      one free slot for the hub's prefetch queue
fs_slot        out    8      that slot
fs_credit      in     1      the hub has taken a slot from its queue
ev_crc_drop    out    1      a cell was dropped for a bad CRC
ev_ecc_corr    out    1      a returned cell had a corrected error
ev_ecc_uncorr  out    1      a returned cell had an uncorrectable error
=============  =====  =====  ==================================================

The coded cell holds the 512 cell bits in place at bits 511:0 and eight
check bytes at 575:512. Check byte w covers cell bits 64w+63 to 64w, as an
extended Hamming (72,64) code that corrects one error and detects two.

The cycle rules are as follows.

- Receive queue. ``rx_valid`` and ``rx_data`` show the head of the queue.
  When ``rx_take`` is visible in cycle n and ``rx_valid`` is high in cycle
  n + 1, the head is popped at the end of cycle n + 1, and the new head is
  visible in cycle n + 2. The hub must therefore never take one plane in two
  decisions closer than three cycles apart, and with its head copies it
  keeps them four cycles apart (section 4). A take while the queue is empty
  is an error.
- Write. ``wr_en``, ``wr_slot`` and ``wr_data`` visible in cycle m are
  registered at the bank's edge, and the SRAM write takes place at the end
  of cycle m + 1.
- Read. ``rd_en`` and ``rd_slot`` visible in cycle m give ``rd_valid`` and
  ``rd_data`` in cycle m + 3. ``rd_free`` visible in cycle m puts the slot on
  the free list. Both may be set together.
- Conflict. ``rd_en`` and ``wr_en`` are never visible in the same cycle,
  since the SRAM is single-port. An assertion in the bank checks this.
- Free slots. After reset the bank holds all 256 slots free and FS_CREDITS
  (4) credits. It sends one slot with ``fs_valid`` in a cycle when it holds
  a credit and a free slot, and spends the credit. Each ``fs_credit`` pulse
  returns one credit. Slots are handed out first in order 0 to 255 after
  reset, then from the free list in the order they were freed.
- Credits to the plane follow section 5.2 of the interface datasheet.

3 rsq_cal
=========

The calendar partition ports are given in this table.

================  =====  =====  ===============================================
Port              Dir    Width  Function
================  =====  =====  ===============================================
time_now          in     16     time base
ins_valid         in     1      a cell was merged and written
ins_cell          in     10     its cell identifier {bank, slot}
ins_ts            in     16     its timestamp
ins_ctx           in     8      its context {source, priority}
ins_sop           in     1      first cell of a packet
ins_eop           in     1      last cell of a packet
ins_stall         out    1      walk lag: stop merging
ins_limit         out    16     latest stamp that files inside the window
ins_open          out    1      every stamp files inside the window
ins_far           in     1      request for a new offset, no head shown fits
ins_far_ts        in     16     earliest filing stamp of the heads shown
ins_hold          in     1      a head fits but no bank has a free slot open
deq_ann_valid     out    1      a read request follows in the next cycle
deq_ann_bank      out    2      the bank of that read
deq_valid         out    1      read or free request
deq_cell          out    10     cell identifier
deq_read          out    1      1: read and send, 0: free only
deq_sop           out    1      first beat of a packet
deq_eop           out    1      last beat of a packet
deq_credit        in     1      one output beat has left the slice
cfg_margin        in     16     MARGIN register
cfg_window        in     16     WINDOW register
cfg_reserve       in     10     RESERVE register
cfg_cell_limit    in     10     CELL_LIMIT register
cfg_timeout       in     16     TIMEOUT register
stat_threshold    out    16     current threshold T
stat_occupancy    out    11     cells in the buffer
stat_low_free     out    1      free slots below RESERVE
ev_late           out    1      late cell
ev_ahead          out    1      timestamp ahead of time
ev_clamp          out    1      threshold clamped
ev_lag_stall      out    1      merge stalled this cycle
ev_evict          out    1      packet dropped by eviction
ev_limit          out    1      packet dropped at the cell limit
ev_timeout        out    1      packet dropped by timeout
ev_discard        out    1      single cell discarded
ev_pkts_drop      out    1      errored packet dropped
================  =====  =====  ===============================================

The cycle rules are as follows.

- Insert. ``ins_valid`` is visible one cycle before the matching ``wr_en``
  at the bank, so the cell is in its bank three cycles later. At most one
  insert per cycle.
- Stall. While ``ins_stall`` is visible the hub starts no merge. A merge
  already decided may still arrive in the next two cycles.
- Window. The hub merges a cell only while ``ins_open`` is high or its
  filing stamp is not after ``ins_limit``, as a signed 16-bit difference.
  The filing stamp is the timestamp, or ``time_now`` + 8 of the compare
  cycle when the timestamp is after that, as a stamp 2^15 or more cycles
  old reads. Both window outputs are one cycle old when visible. The window
  never moves back, and ``ins_open`` is set only while ``time_now`` + 8
  files inside it, so the hub may use either one more cycle late. A cell
  past the window waits at the head of its receive queue.
- Offset request. ``ins_far`` is high in cycle n + 3 when each of these
  holds:

  - At least one queue showed a head in cycle n - 1, and none of those
    heads fitted the window visible in cycle n at its filing stamp.
  - ``ins_open`` and ``ins_stall`` were low in cycle n, and no plane was
    taken in cycles n - 1 to n - 3.
  - A queue showed a head in cycle n, and ``ins_stall`` was low in cycles
    n + 1 and n + 2.

  ``ins_far_ts`` then holds the earliest filing stamp of the heads that the
  queues showed in cycle n, taken at ``time_now`` + 8 of cycle n + 1. A
  queue without a head gives no stamp. The partition may refuse the request
  while an insert is in its pipeline, and the hub repeats it as long as the
  condition holds. While ``ins_far`` is high and during the three switch
  stages after it, the walk does not move over empty buckets and R does not
  rejoin ``time_now``.
- Earliest head. In every cycle n + 2, ``ins_far_ts`` holds the earliest
  filing stamp of the heads that the hub's copies show in decision cycle
  n, taken at ``time_now`` + 8 of that cycle, so a cell merged in cycle n
  finds its own stamp among them. A plane taken in the three decisions
  before still shows the head that it gave. R follows a cell filed after
  it only when that stamp, less the offset, is not before the cell's
  filing time. The value is not defined after a cycle in which no copy
  showed a head.
- Hold. ``ins_hold`` is high in cycle n + 1 when in decision cycle n a
  plane was eligible (section 4), no bank was open and ``ins_stall`` was
  low. The bank that the announce names for cycle n counts as not open. The
  partition registers ``ins_hold`` at its edge like its other inputs. R
  stands in every cycle in which that register is high, and once the
  walk-lag stall, alone or after a hold, has lasted FREEZE (8) cycles, and
  stays while either lasts. R does not rejoin ``time_now`` while
  ``ins_hold`` is high, nor within 16 cycles after it falls.
- Announce. ``deq_ann_valid`` with ``deq_ann_bank`` = b visible in cycle
  k - 1 if and only if ``deq_valid`` with ``deq_read`` = 1 and
  ``deq_cell[9:8]`` = b is visible in cycle k. Free-only requests are not
  announced.
- Dequeue. At most one request per cycle. A read needs an output credit.
  The partition starts with OUT_CREDITS (12) and gets one back with each
  ``deq_credit`` pulse.
- Occupancy counts inserts less frees, and every request frees its cell.

4 Hub in rsq_top
================

The hub decides one merge per cycle. It registers ``rx_valid`` and
``rx_data`` of every bank at its input, so the decision in cycle n judges
the heads that the banks showed in cycle n - 1. In decision cycle n it picks
a plane round-robin among those whose copy shows a head and that were not
taken in cycles n - 1 to n - 3, and a bank with a prefetched free slot that
is not the bank read in cycle n. A plane is eligible only if its head fits
the window of section 3 at its filing stamp, for which the hub takes
``time_now``. The compare of each head with ``ins_limit`` is registered and
used in the next cycle while the head stays, and a head that has just
reached its copy is eligible at once only if ``ins_open`` was set. It
registers ``rx_take`` for the chosen plane, the 576-bit coded cell with any
injected error, the write, ``fs_credit`` and the insert descriptor, all
visible in cycle n + 1. The top's write stage holds the write for one more
cycle, so ``wr_en``, ``wr_slot`` and ``wr_data`` are visible at the bank in
cycle n + 2. When a plane is eligible but no bank is open, and
``ins_stall`` is low, it sets ``ins_hold`` for cycle n + 1 instead.

A read request visible at the top in cycle k (``deq_valid``) is registered
and reaches the bank as ``rd_en`` in cycle k + 1, the same cycle as the
write of decision cycle k - 1. The announce of cycle k - 1 tells the hub
the bank to avoid in decision cycle k - 1. The returned cell is registered in the
read crossbar, then in the output stage, whose register drives ``pkt_data``
when the output FIFO is empty. The output FIFO holds OUT_CREDITS (12) beats,
and a ``deq_credit`` pulse is sent when a beat leaves the slice.
