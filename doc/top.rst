.. ---------------------------------------------------------------------------
.. top.rst
.. Micro-architecture of the top level rsq_top
.. ---------------------------------------------------------------------------

=============================
Top level micro-architecture
=============================

1 Design
========

The top level rsq_top holds the logic between the partitions: the merge hub
with its write crossbar, the read crossbar and output stage, the two ingress
bus stages, and the register port with its configuration registers and event
counters. It instantiates the four bank partitions (u_bank0 to u_bank3, with
``bank_id`` tied to 0 to 3) and the calendar partition (u_cal). Every signal
that the top drives into a partition comes straight from a flip-flop, and
every wire from a bank is given a whole cycle. The top's own units are listed
in this table.

================  ==================  ===================================================
Instance          Module              Function
================  ==================  ===================================================
u_hub             rsq_hub             plane and bank choice, write broadcast, insert
u_hub.g_queue     rsq_hub_slot_queue  four prefetched free slots per bank
u_read_xbar       rsq_read_xbar       read requests to the banks, return multiplexer
u_out             rsq_out_stage       output FIFO, output register, output credits
u_ibus_west       rsq_ibus_pipe       first ingress bus stage
u_ibus_east       rsq_ibus_pipe       second ingress bus stage
u_axi             rsq_axi_slave       AXI4-Lite slave on ``clk_axi``
u_regs            rsq_regs            configuration, status and request strobe on ``clk``
u_regs.g_counter  rsq_counter         18 saturating event counters
================  ==================  ===================================================

``rst_n`` is registered once at the port (``core_rst_n``) and then reaches
every ``clk`` register of the top and the partitions with a full cycle. The
partitions therefore see the reset one cycle after the port. This is the top
register stage of the Specification, section 5.2. ``core_rst_n`` rises only
with the third high sample of ``rst_n`` in a row (section 6).

2 Merge hub
===========

2.1 Decision cycle
------------------

The hub decides at most one merge per cycle. All inputs of the decision in
cycle n are flip-flop outputs, the calendar's announce register among them,
and all its results are registered and visible in cycle n + 1. The receive heads of the banks are registered at the hub's
input (section 2.7), so the decision in cycle n judges the heads that the
banks showed in cycle n - 1. The cycles around one decision are given in
this table.

=====  ==============================================================================
Cycle  Event
=====  ==============================================================================
n - 1  ``rx_valid`` and ``rx_data`` visible, loaded into the head copies
n      ``deq_ann_valid`` and ``deq_ann_bank`` visible from the calendar's register
n      decision from the head copies, ``ins_stall``, ``head_fit`` (section 2.5), the
       slot queue heads and the announce
n + 1  the hub's ``rx_take``, write, ``fs_credit`` and ``ins_*`` visible; the write
       loads the copy of the chosen bank in the write stage (section 2.8)
n + 2  ``wr_en``, ``wr_slot`` and ``wr_data`` visible at the bank, with ``rd_en`` of
       the read announced in cycle n
n + 2  receive queue popped
n + 3  bank SRAM write at the end of the cycle
n + 3  new head of the taken plane visible at the bank, loaded into its copy
n + 4  new head of the taken plane visible in its copy
=====  ==============================================================================

A merge takes place in cycle n when ``ins_stall`` is low, at least one plane
is eligible and at least one bank is open. ``fs_credit`` is driven by the
``wr_en`` register, since every write uses exactly one prefetched slot.

2.2 Plane choice
----------------

A plane is eligible when its copy shows a head, it was not taken in cycle
n - 1, n - 2 or n - 3, and its head fits the calendar's window (section
2.5). Its ``rx_take`` register and two registers behind it
(``take_before`` and ``take_earlier``) mark those three cycles, because the
copy shows the old head until the pop reaches it. Among the eligible planes
the hub takes the first after the plane of the last merge, in the order 0,
1, 2, 3. With every plane backlogged the planes are therefore taken in
strict rotation. A plane is taken at most once in four cycles, which is
exactly the rate of a plane at one beat per cycle.

2.3 Bank choice
---------------

A bank is open when its prefetch queue holds a slot and it is not the bank
that the calendar announces in the same cycle. Among the open banks the hub takes the first after the
bank of the last merge. The rotation spreads the writes evenly over the banks,
so each queue has about four cycles to refill and the buffer fills evenly.
When no bank is open the merge stalls, and the plane credits wait. If a
plane was eligible in that decision cycle n and ``ins_stall`` was low, the
hub's ``ins_hold`` register is high in cycle n + 1. The calendar stops R
in every held cycle, so the heads that wait for a slot do not age, and it
does not rejoin ``time_now`` while the hold lasts (Calendar partition
datasheet, section 6.2). A full buffer therefore holds the merge
without making the waiting cells late.

2.4 Free-slot prefetch
----------------------

Each bank has a queue of FS_CREDITS (4) slots in the hub. A slot offered with
``fs_valid`` is written into the queue at the end of the cycle in which it is
visible, and the queue head is available for the decision in the next cycle.
A slot taken in decision cycle n sends ``fs_credit`` in cycle n + 1. With the
bank's answer of the Specification, section 11.2, the new slot can be taken
in cycle n + 4. The queue never overflows, because the bank holds only as many
credits as the queue has entries. An assertion in the queue checks both
bounds.

2.5 Calendar window
-------------------

A head fits when ``ins_open`` is high or its filing stamp is not after
``ins_limit``, as a signed 16-bit difference. The filing stamp is the
timestamp (bits 15:0 of its copy), or ``time_now`` + 8 when the timestamp
reads as after that, which a stamp 2^15 or more cycles old does. The
calendar files a stamp that reads as ahead of its own ``time_now`` at that
time less the offset, a few cycles after the hub's compare, so the hub
never judges a head earlier than the calendar files it. The hub takes
``time_now`` from the port for this. The four compares run from the head
copies and the calendar registers, and their results are registered with
``ins_open`` (``head_fit``), so the plane choice reads one more flip-flop
and no compare. The register holds only while the head stays: a plane
whose copy loads at the end of the cycle (taken three decisions before) or
whose copy shows no head registers no fit from its compare. A new head is
therefore eligible in its first cycle only while ``ins_open`` was high, and
otherwise one cycle later. Outside a long output hold ``ins_open`` is high,
so the merge rate does not change.
While ``ins_open`` is low, a backlogged plane is taken at most once in five
cycles, so four planes whose heads fit only by the compare merge at most
0.8 cells per cycle. A head that waits at the window keeps its plane's
credits, which stops that plane's sender.

A synthesis of the hub alone with the flow's settings, before the head
copies were added, timed at SS with an ideal clock and every input at time
zero, gave a latest register input of 490 ps before the window and 580 ps
with it, against a 1,093 ps period. The same hub with the window logic but
without ``head_fit`` in the eligibility gave 574 ps, so the decision itself
grows by about 6 ps, and the rest is the mapping of the larger module.

When at least one copy shows a head in cycle n, none of the heads shown
fits, ``ins_open`` is low, no plane was taken in the three decisions before
and ``ins_stall`` is low, the hub registers that it found a request. In
cycle n + 1 the copies still hold those heads; the hub registers each
copy's filing stamp, judged at ``time_now`` + 8 of that cycle, with its
valid bit, and that the request still stands, unless ``ins_stall`` is high
or no copy shows a head. In cycle n + 2 two levels of signed compares find
the earliest of the registered stamps that belong to a head. A plane
without a head gives no stamp, because every later cell on it files at R
less its own delay under the new offset. The hub sets ``ins_far`` in cycle
n + 3 with that stamp in ``ins_far_ts``, unless ``ins_stall`` is high in
cycle n + 2. The search and ``ins_far_ts`` run in every cycle, request or
not, and the calendar lets R follow a merged cell only when no head of the
cell's decision cycle has an earlier stamp (Partition interfaces and cycle
rules, section 3). The judge compare ends at a register and the search starts
at one, so the wire from a far bank ends before either (run 216 placed the
judge and the search in one cycle at -160.1 ps). The
calendar answers with a new offset (Calendar partition datasheet, section
6.2), which moves the window so that the earliest head fits, and keeps the
walk behind that head until it is merged.

The request describes heads that the banks showed four cycles before it
is visible, and it is still correct for the following reasons.

- The heads shown are unchanged. The copies of cycle n hold the heads that
  the banks showed in cycle n - 1. A head is popped at the end of the
  second cycle after its decision, and no plane was taken in cycles n - 1
  to n - 3, so the banks still show those heads in cycles n to n + 2 and
  the copies in cycles n to n + 3. A plane taken in cycle n or later is
  popped only after the request is visible. A plane taken in cycle n - 3
  is popped at the end of cycle n - 1, so its copy would still show the
  merged head in cycle n. Only a copy that showed no head can load one at
  the end of cycle n, and its stamp is then registered in cycle n + 1 and
  takes part in the search of cycle n + 2, so the request names the
  earliest head that the planes show.
- A merge decided in cycle n, n + 1 or n + 2 makes the request stale,
  since the merged head leaves. Its insert reaches the calendar's edge register no
  later than the request, and the calendar drops a switch while an insert
  is in its edge, classify or write stage, so the stale request changes
  nothing.
- A request repeats in every cycle while the condition holds, and runs on
  for the three cycles of its pipeline after the window has moved. Each repeat computes the
  offset afresh from the current time and the same stamp, and the offset is
  loaded only when it is larger, which moves the window forward and never
  back. A repeat therefore does what a new request in its cycle would do.
- ``ins_stall`` is low in the cycle that finds the request and in the two
  cycles before it is visible, so no request follows a visible stall, as before
  (Partition interfaces and cycle rules, section 3).

After a long hold the window therefore moves two cycles later than it did
with the request in cycle n + 1: the register of the judged stamps adds
one, and the head copies one more from the banks' heads to the request.

2.6 Write crossbar and error injection
--------------------------------------

The coded cell of the chosen plane is selected from the head copies by an
AND-OR multiplexer and loaded into the ``wr_data`` register, which is
broadcast to the four banks.
The payload group (``wr_data``, ``wr_slot``, the bank number and the injection
flags, 588 flip-flops) is clock-gated by the merge decision.

ECC_INJECT is held in the hub. A register write reaches it through a
registered pulse from u_regs, two ``clk`` cycles after the request strobe.
The value is applied as an XOR mask on data bits 0 and 1 of codeword 0 while
the cell is loaded into ``wr_data``: bit 0 for a single error, bits 0 and 1
when bit 1 is set. The register clears in the cycle of the merge that uses
it. A write in the same cycle as a merge leaves that cell with the old value
and keeps the new one for the next cell.

The insert descriptor shares the ``wr_data`` register. ``ins_ts``,
``ins_ctx``, ``ins_sop`` and ``ins_eop`` are taken from the header bits of
``wr_data``, and ``ins_cell`` is the bank number with ``wr_slot``. Data bits 0
and 1 are timestamp bits 0 and 1, so the injection flags are kept beside the
register and undo the flip on ``ins_ts``. The calendar sees the true
timestamp.

2.7 Receive head stage
----------------------

The hub registers ``rx_valid`` of every plane (``head_valid``, with reset)
and its 576-bit ``rx_data`` (``head_data``, without reset), and every use of
a head reads these copies: the eligibility, ``head_fit`` and its compare,
the offset request and the write-data select. A bank's head changes only
when its queue was empty or when a pop becomes visible, in the third cycle
after the decision. The data copy of each plane is therefore behind its own
clock gate, enabled while the copy shows no head or while ``take_earlier``
is set. Both enable terms are hub registers, so the gate does not wait for
the wire from the bank.

The stage was added because the routed top missed setup on the gather. At
sign-off on run 199 the top missed by 460.1 ps at SS, and flat timing across
the three final netlists read -535.3 ps on the path from u_bank3's
``rx_valid`` through ``plane_eligible``, ``plane_grant`` and the write-data
select into ``u_hub.wr_data[377]`` (First full pass, section 3.1). Two
rounds of repair, each followed by a whole global route, left the worst
paths near -320 ps (Top placement, spine route and clock tree, section 15).
Each wire from a bank now ends at a copy, and the decision starts from hub
registers. The gain has not yet been measured by placement.

The head stage left the write broadcast, the announce register and the
bank choice as they were, so the bank-conflict rule of the Specification,
section 10, held as before; the write stage of section 2.8 later took the
announce register out. The head stage adds one cycle to
the plane credit loop and to the path from a cell's last beat to its
insert (Specification, sections 11.1 and 11.5).

2.8 Write stage
---------------

Each bank has its own copy of the write in the top (``g_write_stage``): the
enable with reset, and the slot and the 576-bit coded cell behind a clock
gate that the hub's enable for that bank opens. The copy stands in the
middle of the way from the hub to the bank's pins, so the broadcast crosses
the spine in two cycles. On run 217, with the broadcast in one, the write
data from the hub to u_bank3 and u_bank0 missed setup by 578.2 ps after
routing (Calendar time limits, order and rate repairs, section 5): its wires ran 400 um for
100 um stages, round the full horizontal tracks over the hub.

The Specification, section 9.2, lets the top add such a stage where the
wire needs one, provided the write scheduler allows for it. A write decided
in cycle n reaches its bank in cycle n + 2, with the read announced in cycle
n, so the hub judges each decision against the announce as it arrives from
the calendar's register, where it had registered it first. The
bank-conflict rule of the Specification, section 10, holds as before. The
hub's unit bench checks that no write leaves the hub one cycle after the
announce of its bank, and fails on the hub with the announce register; the
top's assertion against a read and a write of one bank in one cycle runs in
every bench run. A cell's insert keeps its cycle, so its SRAM write comes
one cycle later against it (cycle n + 3). The calendar's insert alone takes
three cycles and the read path four more from the output walker's commit to
the macro (Specification, sections 3.4 and 11.5), so the earliest read of
the cell reaches the macro well after the write (Specification, section
10, rule 2).

3 Read path
===========

3.1 Requests and returns
------------------------

A dequeue visible at the top in cycle k is registered into ``rd_en``,
``rd_free`` and ``rd_slot`` for cycle k + 1. ``rd_free`` is set for every
request and ``rd_en`` only for a read. ``rd_slot`` is broadcast to the four
banks. The one-hot read bank and the packet marks travel along a three-stage
shift register and select the returning bank's ``rd_data`` and ``rd_err`` in
cycle k + 4. The read pipeline is given in this table.

=====  =======================================================  ========
Cycle  Visible                                                  Level
=====  =======================================================  ========
k      ``deq_valid``, ``deq_cell``, ``deq_read``, marks         rsq_cal
k + 1  ``rd_en``, ``rd_free``, ``rd_slot`` at the banks         rsq_top
k + 4  ``rd_valid``, ``rd_data``, ``rd_err`` at the top         rsq_bank
k + 5  return register (``ret_*``)                              rsq_top
k + 6  output register drives ``pkt_*`` when the FIFO is empty  rsq_top
=====  =======================================================  ========

A read visible in cycle k therefore gives its first beat at ``pkt_data`` in
cycle k + 6. Counted from the output walker's commit, two cycles earlier, this
is the eighth cycle of the Specification, section 3.4, and the ninth is left
for a far-bank stage. An assertion checks that ``rd_valid`` arrives exactly
with the tracked bank. The return register is clock-gated by the tracked
valid bit.

The last stage of the tracked bank has a copy for each group of 64 bits of
the return multiplexer, loaded in the same cycle as that stage, so that
each copy drives 64 multiplexers near them instead of one register driving
all 512 through a fanout tree, which missed setup by 14.9 ps at the top's
placement (run 169). The copies carry a ``keep`` attribute, because
synthesis merges equal registers, and an assertion checks in every cycle
that each equals the tracked bank.

3.2 Output stage
----------------

The output register drives ``pkt_data``, ``pkt_sop``, ``pkt_eop`` and
``pkt_err``. ``pkt_bytes`` is wired from bits 31:26 of ``pkt_data``, so it
needs no storage. The register is free in a cycle when ``pkt_valid`` is low
or ``pkt_ready`` is high. A free register loads the FIFO head when the FIFO
holds a beat, and otherwise loads the returned beat directly. A returned beat
that cannot be loaded is pushed into the FIFO, so beats leave in the order of
their reads. ``pkt_valid`` and the data hold until the transfer.

The sequence check of the Interface datasheet, section 8.2, is made on the
returned beat before it is loaded or pushed. A register holds the sequence
field (bits 39:32) of the last returned cell, and a flag holds whether a
gap was seen earlier in the packet. Both load on every return. A returned
cell without sop has its error bit set when its field is not the held one
plus one or when the flag is set. Otherwise the bit is the bank's
``rd_err``. The output walker reads each packet whole and frees an errored packet without
reading it, so the cell before a returned cell without sop is always the
one before it in its packet. The compare starts at the return register and
ends at the FIFO entries and the output register.

``deq_credit`` is the registered transfer (``pkt_valid`` and ``pkt_ready``),
one cycle after the beat leaves. The same register counts CELLS_OUT, and a
second one with ``pkt_eop`` counts PKTS_OUT.

3.3 FIFO size
-------------

The read pipeline cannot stall, so every beat that holds an output credit
needs a place when ``pkt_ready`` is low. u_cal holds OUT_CREDITS (12) credits,
and a credit comes back only after its beat has left the output register. At
most 12 beats are thus in flight, and the output register and FIFO together
hold 12. The FIFO has 11 entries of 515 bits (cell, sop, eop, err) with
one-hot read and write pointers. Each entry has its own clock gate, enabled
when the entry is written. The head is selected by an AND-OR multiplexer from
the read pointer. The loop that the credits cover is derived in the
Specification, section 11.3. An assertion checks that the FIFO never
overflows.

4 Ingress bus
=============

The bus passes through two instances of the same stage, u_ibus_west and
u_ibus_east, at about one third and two thirds of the die width. Each stage
registers the valid bit on every cycle and the 640 data bits behind a clock
gate enabled by the incoming valid bit. Neither stage has a reset, so the
fixed latency of two cycles holds in every reset state.

5 Register port
===============

5.1 AXI4-Lite slave
-------------------

u_axi runs on ``clk_axi`` and resets with ``rst_axi_n``. It holds one write
address, one write data word and one read address. Each ready signal is high
while its holding register is empty and the core domain is out of reset. A
held write is issued to the ``clk`` domain once both halves are present, and
its address and data are kept until the write response is accepted. A read is
issued when no write can be issued in the same ``clk_axi`` cycle, so a write
and a read that become ready together are performed in that order. Only one
request is in flight at a time.

The byte address is decoded in full. An address with bits 1:0 not zero is
unmapped and answered with SLVERR.

5.2 Crossing to clk
-------------------

``clk_axi`` is ``clk`` divided by two with aligned edges, so the crossing uses
plain timed paths with one ``clk`` period in each direction. A request is a
toggle. u_axi flips ``req_toggle`` and sets ``req_pending`` on a ``clk_axi``
edge, and u_regs copies the toggle into ``ack_toggle`` on every ``clk`` edge.
The strobe is ``req_pending`` with the two toggles unequal, which lasts for
exactly one ``clk`` cycle, although the request is held for two. The steps of
one access are given in this table, counted in ``clk`` edges from the
``clk_axi`` edge that issues the request.

=====  ========  =================================================================
Edge   Clock     Event
=====  ========  =================================================================
0      both      ``req_toggle`` flipped, address and data held
0 - 1  clk       strobe high, address decoded
1      clk       configuration written or counter cleared, read data loaded,
                 ``ack_toggle`` equal to ``req_toggle``
2      both      ``axi_bvalid`` or ``axi_rvalid`` set with the response
=====  ========  =================================================================

The edges stay aligned at the registers only if the two clock trees arrive
together. The core tree is balanced against the partitions and arrives about
560 ps after the small ``clk_axi`` tree, so the layout delays ``clk_axi`` at
its port to match (Floorplan, section 7.3).

A request issues on the ``clk_axi`` edge after its last handshake, so the
response is visible two ``clk_axi`` cycles after the address and data have
been taken. ``resp_error`` and the read data are loaded on the strobe even
while the core domain is in reset, so that an accepted request always gets an
answer. A ``rst_axi_n`` reset clears ``req_pending`` and ``req_toggle``
together, and since ``ack_toggle`` follows the toggle within one ``clk``
cycle, the next request cannot see a stale difference.

5.3 Configuration and status
----------------------------

MARGIN, WINDOW, RESERVE, CELL_LIMIT and TIMEOUT are one clock-gated group in
u_regs, loaded on a configuration write or reset. Each byte is written only
when its strobe is set. A WINDOW value of zero is stored as one. The
registers drive the ``cfg_`` inputs of u_cal directly and take effect in the
cycle after the strobe, well before the write response.

STATUS (``ins_stall`` and ``stat_low_free``), THRESHOLD and OCCUPANCY are
registered once from u_cal and read from those registers, one cycle old.
ECC_INJECT is read back from the hub. A write to a read-only register is
answered with OKAY and changes nothing.

5.4 Event counters
------------------

The 18 counters run on ``clk``. Every event input is registered once on its
way in, because u_bank3 lies at the far end of the die from the registers,
and the ECC events of the four banks are combined by an OR before that
register. The sources are listed in this table.

================  ================================================
Counter           Source
================  ================================================
CRC_DROP0 to 3    ``ev_crc_drop`` of u_bank0 to u_bank3
CELLS_IN          ``ins_valid`` of the hub
LATE to DISCARD   ``ev_`` outputs of u_cal
ECC_CORR          OR of ``ev_ecc_corr`` of the four banks
ECC_UNCORR        OR of ``ev_ecc_uncorr`` of the four banks
PKTS_OUT          registered transfer with ``pkt_eop``
CELLS_OUT         ``deq_credit``
PKTS_DROP         ``ev_pkts_drop`` of u_cal
================  ================================================

Each counter has its own clock gate, enabled by reset, a clear, or an event
below saturation. A clear loads the event bit of the same cycle, so a clear
and an event together leave a count of one. A write to any counter address
clears it, whatever the strobes.

6 Resets
========

The effect of each reset on the top's own logic is given in this table.

==========================  ==============================  ==========================
Part                        ``rst_n`` alone                 ``rst_axi_n`` alone
==========================  ==============================  ==========================
Hub, queues, read path      cleared, one cycle after port   run on
Output stage                ``pkt_valid`` low, FIFO empty   run on
Configuration, counters     reset values                    kept, counting
AXI4-Lite slave             ready signals low               cleared, no response
Ingress bus stages          not reset                       not reset
==========================  ==============================  ==========================

The core reset rises only with the third high sample of ``rst_n`` in a row,
so it is held low for three cycles after the last low sample and lasts two
cycles longer than the ``rst_n`` pulse, whatever its length. The register
counts samples of ``rst_n`` alone, because its own state can power up as if
a reset had already been held. u_cal registers its ``rst_n`` once more, so
its outputs are cleared one cycle later than those of the top and the banks,
and the counters take their events through a register without reset. After a
core reset of one or two cycles the top would run while u_cal still showed a
dequeue or an event from before the reset, and the read crossbar would send
that cell or a counter would count that event. After three cycles the valid,
status and event outputs of u_cal and the event register hold only values
from inside the reset. ``ins_limit`` has no reset and is still one cycle old
then, but the hub holds no head to compare with it until cells arrive after
the reset. A bank then returns its first credit four cycles after the first
cycle with ``rst_n`` high, as the Interface datasheet, section 5.2,
requires.

The slave samples ``rst_n`` directly and closes its ready signals at the first
``clk_axi`` edge at which ``rst_n`` is low. A handshake on that same edge was
offered before the reset was visible and is completed. u_regs also drives
``core_ready``, which stays low until one cycle after its own reset ends, so
that a ``rst_n`` pulse of a single ``clk`` cycle still closes the port and no
request reaches registers that are still in reset.

7 Clock gating
==============

All gates are ``rsq_clock_gate`` instances with the test enable on
``scan_en``. The gated groups are given in this table.

====================  ======  ==========  ============================================
Group                 Gates   Flip-flops  Enable
====================  ======  ==========  ============================================
Ingress bus data      2       1,280       valid bit entering the stage
Receive head copies   4       2,304       copy without a head, or ``take_earlier``
Hub payload           1       588         merge decision
Return register       1       515         tracked read valid
Output FIFO entries   11      5,665       push into that entry
Output register       1       515         output free and a beat available
Configuration         1       68          configuration write or reset
Event counters        18      576         clear, event below saturation, or reset
====================  ======  ==========  ============================================

8 Size
======

The top was synthesized to ASAP7 cells at SS by the project's synthesis flow,
with the partitions as black boxes. The figures are given in this table.

=====================  ======================  ===========
Item                   Before the head copies  With them
=====================  ======================  ===========
cells                  24,329                  26,501
flip-flops             9,765                   12,013
clock gates            35                      39
buffers                1,566                   1,592
SLVT share             5.7%                    5.1%
cell area, um2         4,284                   4,957
=====================  ======================  ===========

The output FIFO and output register hold 6,180 of the flip-flops and the
ingress stages 1,282. The hub holds 766 before the head copies and 3,014
with them, because the copies and the third take register add 2,312
flip-flops and the stamp register of the offset request, 64 flip-flops, is
no longer needed. The cell count is above the estimate of the
Specification, section 6, for the reasons given there.

9 Verification
==============

Three unit testbenches cover the top's own logic, run by ``make top-sim``.
``make top-lint`` runs Verilator lint with all warnings on the whole tree.
The benches and what each checks are given in this table.

==============  ==================================================================
Testbench       Checks
==============  ==================================================================
rsq_hub_tb      no write leaving the hub one cycle after the announce of its
                bank (it meets that read at the bank through the write
                stage), plane take rules (three
                decisions between takes of one plane), data and descriptor of
                every write, slot order and credits per bank, ``ins_stall``,
                round-robin fairness, spread over banks, merge rate with four
                planes at full rate, ECC_INJECT against a model, no head merged
                past the window at its filing stamp, ``ins_far``,
                ``ins_far_ts``, ``ins_valid`` and ``ins_hold`` against a model
                in every cycle, with four planes, with one, with sparse heads,
                with random stalls, with stamps near ``time_now`` (some after
                it, some near 2^15 before it), with the window open for one to
                three cycles at a time, and with banks that offer no slot
rsq_regs_tb     reset values, byte strobes, WINDOW of zero, SLVERR, read-only
                writes, one strobe per access, every counter and its source,
                clear with an event in the same cycle, saturation, ECC_INJECT,
                write before read, ``rst_n`` hold-off and the first access after
                it, ``rst_axi_n`` alone in mid-read
rsq_read_tb     requests per dequeue, data, marks and error of every beat, order,
                hold under backpressure, six-cycle latency, credits, a long hold
                that spends every credit
==============  ==================================================================

The results of the last run are given in this table.

===============================================  ===========  ========
Figure                                           Required     Measured
===============================================  ===========  ========
merges per cycle, four planes at full rate       0.995        1.0000
merges per plane, all backlogged, 397 merges     within one   99 to 100
dequeue visible to beat at ``pkt_data``          6 cycles     6
cells flipped by ECC_INJECT writes               model        135
===============================================  ===========  ========

The hub bench models the bank's free-slot answer as two cycles after
``fs_credit``. The merge rate stays at 1.0 up to an answer of 11 cycles.
Counter saturation is checked by forcing a counter to two below its maximum,
because four thousand million events are out of reach in simulation.
