.. ---------------------------------------------------------------------------
.. integration.rst
.. What the chip must provide around the slice
.. ---------------------------------------------------------------------------

=========================================
Myeik-RSQ egress slice: integration notes
=========================================

1 Design
========

The slice is delivered as one hard block, rsq_top, routed on M1 to M7 with
its supply straps on M7. The chip places eight blocks, one per 400G port. Each
takes cells from four fabric plane links on its south edge, sends packets on
its north edge, and carries the ingress slice's 640-bit cell bus from west to
east. The hand-off views are GDS, LEF, Liberty, netlist, SPEF and SDC
(section 11). The ports and their behaviour are specified in the Interface
datasheet, and the design in the Specification.

The outline at the RTL freeze was 571.104 x 308.880 um (Specification,
section 7.4), with a spine of 120 um above the partition row. The
partitions take their width from their cell area, and the calendar with the
late queue is 83.808 um wide, against 76.032 um at the freeze, so the top
placed on the current views is 578.880 x 308.880 um. The partitions' LEF
and Liberty views are built from their routed databases. The RTL behind
each level's routed layout, views and sign-off result is given in this
table by its commit, with the state of the current RTL. The bank
partition's RTL has not changed since commit badf59a. The calendar's
current RTL is that of commit e4835f3, and the top's that of commit
fbd1251.

========  ===========================  ===========================  ===========================
Level     Routed layout and views      Sign-off                     Current RTL
========  ===========================  ===========================  ===========================
rsq_bank  commit badf59a (run 218,     passed on commit 39053f2     routed and signed off
          rebuilt as runs 233, 238     (bank-so21, bank-so22)
          and 247)
rsq_cal   commit e4835f3 (run 248)     passed on commit e30abd8     routed and signed off
                                       (cal-so23, cal-so24)
rsq_top   commit 3d6c9c7, on the       not passed on commit         laid out to its global
          partitions' views of         3d6c9c7 (run 223)            route only (run 249), not
          commit badf59a (runs 223                                  signed off
          and 235)
========  ===========================  ===========================  ===========================

Run 223 routed the top to its GDS with no router violation, and at
sign-off it misses setup by 375.7 ps and hold by 96.9 ps. The top's
hand-off constraints are built, and no other hand-off view of rsq_top
(section 11).

2 Clocks
========

``clk_axi`` must be made by the chip from ``clk`` by division by two, with its
rising edges aligned with every second rising edge of ``clk`` (Interface
datasheet, section 3), and must reach the block as a clock on its port, not as
an enable. The block has no synchronizer and times the paths between the two
clocks as synchronous, with both edges at the same time at the ports. The chip
must balance the two clock arrivals and check any difference left between them
against the hold slack of the crossing paths in the block's timing report. In
scan shift both clock ports run at 100 MHz.

3 Resets and the plane links
============================

3.1 Reset timing
----------------

Both resets are active low, synchronous to their clocks and released by the
chip's reset controller. Each can be asserted alone, at any time, with the
effect given in the Interface datasheet, section 11. ``rst_n`` is registered
at its pin, and the block leaves the chip 50% of the ``clk`` period to bring
it there. ``rst_axi_n`` takes the 45% of the AXI4-Lite port (section 8).

The block's response to ``rst_n`` at its ports is given in this table, with
cycle 1 the first cycle with ``rst_n`` low and cycle r the first with
``rst_n`` high again.

==============================  ===========================================
Port                            Behaviour
==============================  ===========================================
``planeN_credit``               void in cycles 1 and 2, low from cycle 3
                                until the grant, six pulses in consecutive
                                cycles starting within r + 4
``pkt_valid``                   void in cycles 1 and 2, low from cycle 3
                                until cells merged after the reset are
                                released, for a reset of any length
AXI4-Lite ready signals         low from cycle 3 until ``rst_n`` rises, an
                                access in the first ``clk_axi`` cycle after
                                it is accepted
``ibus_out_*``                  unaffected
==============================  ===========================================

A sender must ignore a credit pulse in the first two cycles of a reset, and
the packet sink must discard a beat that is transferred in those cycles.

After ``rst_n`` rises the block merges cells at once, but it releases none
for 128 cycles while it clears its context table. A cell that arrives just
after a reset therefore leaves up to 128 cycles later than in a running
block, which a latency budget at chip level must allow for.

3.2 Plane link reset
--------------------

The plane links belong to the ``rst_n`` domain of the chip, and the reset
controller must hold the four plane senders of a block in reset with that
block's ``rst_n``. In reset a sender holds ``planeN_valid`` low and its credit
count at zero, and afterwards it starts only with the credits that the block
grants (Interface datasheet, section 5.3). A sender that keeps its credits
across the block's reset stops the link or overflows the receive queue, and a
link that leaves reset in mid-cell loses its framing (DR-3). The ingress bus
stages have no reset, and the neighbouring blocks lose no word while this one
is reset.

4 Time base
===========

``time_now`` must count core cycles (Interface datasheet, section 3) and must
be the time base that stamps cells at the fabric's ingress. A fixed offset
that makes delays larger adds the same amount to each age and to T, and the
release times do not change, but it takes that amount out of the clamp range
(Specification, section 11.4). An offset that puts ``time_now`` behind the
timestamps makes cells appear ahead of time, and they are counted in AHEAD and
filed as if stamped at ``time_now``. ``time_now`` must also be valid while
``rst_n`` is low, because the block loads its walk time from it during reset.
The block cannot absorb a step of ``time_now`` while ``rst_n`` is high, so a
correction of the fabric time must be made while the block's ``rst_n`` is low,
with the corrected time on ``time_now`` before ``rst_n`` rises. Resilient Cell
Resequencing in Terabit Routers, section 2, advises incremental adjustments
for the same reason. ``time_now`` runs unregistered to the calendar
partition and to the hub's window compare, and the chip keeps 30% of the
``clk`` period for it.

5 Plane links
=============

The block grants six credits per plane after reset and returns one for each
cell that leaves a receiver. Full rate on a plane needs a sender that starts a
cell within four cycles of a credit, counted at the block's ports: a credit
in cycle n allows a first beat in cycle n + 4 at the latest (Interface
datasheet, section 5.2). Each register stage that the chip places on the
credit wire or on the beat wires counts against those four cycles, together
with the sender's reaction time. The workload run of the Verification plan
holds every sender at four cycles and measured 1.0000 cells per cycle. A slower
sender still works, at a lower rate (Specification, section 11.1).

6 Ingress bus
=============

The block carries the ingress slice's bus from ``ibus_in`` on the west edge to
``ibus_out`` on the east edge with a fixed latency of two cycles (Interface
datasheet, section 9). The data is defined only while the valid bit is high.
Both ends are on ``clk``, and the blocks at each end must be on the same
clock. The budget at each end (Specification, section 9.1) leaves little
wire, and a neighbour must launch from, and capture into, a register near the
common edge.

7 Partitions and scan
=====================

Inside the block the partitions stand in one row along the south edge, from
west to east as this table gives, with their scan chains. The instance names
are fixed for the flow, sign-off and the ECO, and ``bank_id`` is tied to the
plane number. The bits of ``scan_in`` and ``scan_out`` are assigned alike.

=========  ========  =====  ===========  =========  ======  ==================
Instance   Master    Plane  Orientation  Scan bits  Chains  Chain clock
=========  ========  =====  ===========  =========  ======  ==================
u_bank0    rsq_bank  0      R0           [7:0]      8       clk
u_bank1    rsq_bank  1      R0           [15:8]     8       clk
u_cal      rsq_cal   \-     R0           [39:32]    8       clk
u_bank2    rsq_bank  2      MY           [23:16]    8       clk
u_bank3    rsq_bank  3      MY           [31:24]    8       clk
top level  rsq_top   \-     \-           [43:40]    4       clk for three,
                                                            clk_axi for one
=========  ========  =====  ===========  =========  ======  ==================

The top's own four chains are stitched by the flow after placement, which
assigns the ``clk_axi`` chain to one of the bits 43 to 40. ``scan_en`` must be
0 in functional operation, and the macros are disabled while it is high. Each
chain stays within one clock domain, and no lockup latch is needed at the
chip's ends. A chain of odd length delivers its input inverted at
``scan_out``. The scan ports take 20% of the 100 MHz shift period at the
chip.

8 Pins
======

The ports are placed on the edges given in this table, with the share of the
period that the block leaves outside at each (Constraints, section 5.2). The
west and east pins lie beside the spine, from its bottom at 186.84 um to the
top of the core at 306.72 um above the south edge.

===========================  ======================================  ====================  ==============
Interface                    Ports                                   Edge                  Outside share
===========================  ======================================  ====================  ==============
Plane receive                ``planeN_*``                            south, under u_bankN  55% of clk
Packet output                ``pkt_*``                               north, above u_cal    40% of clk
Ingress bus in and out       ``ibus_in_*``, ``ibus_out_*``           west and east         45% of clk
AXI4-Lite                    ``axi_*``                               west                  45% of clk_axi
Core reset                   ``rst_n``                               north                 50% of clk
Time base                    ``time_now``                            north                 30% of clk
Core clock                   ``clk``                                 north                 \-
Register clock and reset     ``clk_axi``, ``rst_axi_n``              west                  45% of clk_axi
Scan                         ``scan_en``, ``scan_in``, ``scan_out``  west                  20% of clk
===========================  ======================================  ====================  ==============

The shares count from the mean clock arrival at the port registers. Each port
is timed as driven by a BUFx4_ASAP7_75t_R and loaded with 10 fF, and a weaker
driver or a larger load must be checked at chip level.

9 Power
=======

The chip must feed the block's M7 straps from above at points no more than
40 um apart along each strap, the pitch that the block's IR analysis assumes.
The specification's static IR-drop limit of 3% per rail is spent inside the
block (Specification, section 8), and the chip's drop up to those points comes
from the chip's budget.

10 Chip requirements
====================

The chip must provide the items in this table, which sums up sections 2 to 9.

=========================  ====================================================  =======
Item                       Requirement                                           Section
=========================  ====================================================  =======
``clk_axi``                ``clk`` divided by two, edges aligned, as a clock     2
Clock arrival              two clocks balanced at the ports                      2
``rst_n``                  at the pin within 50% of the ``clk`` period           3.1
Plane senders              reset with ``rst_n``, credits from zero               3.2
Packet sink                beats in the first two cycles of a reset discarded    3.1
Sender latency             first beat within four cycles of a credit             5
``time_now``               ingress time base, valid in reset, stepped only       4
                           while ``rst_n`` is low
Ingress neighbours         on ``clk``, registers at the common edge              6
``scan_en``                0 in functional operation                             7
Supply                     M7 straps fed at 40 um or closer                      9
=========================  ====================================================  =======

11 Hand-off views
=================

``make handoff`` gathers the block's hand-off views in ``build/handoff``, as
this table gives. Every view but the constraints comes from the routed top.
The constraints name ports only, so they are written from the synthesized
netlist and are ready before layout (``make handoff-sdc``).

====================================  ======================================  ============
File                                  View                                    Stage
====================================  ======================================  ============
``rsq_top.gds``                       layout, with the partitions' layouts    finish, GDS
``rsq_top.lef``                       LEF abstract                            abstract
``rsq_top_slow.lib``                  timing view at SS                       abstract
``rsq_top_fast.lib``                  timing view at FF                       abstract
``rsq_top_typ.lib``                   timing view at TT                       abstract
``rsq_top.v``                         netlist, the partitions as instances    finish
``rsq_bank.v``, ``rsq_cal.v``         netlists of the partitions              finish
``rsq_top.spef``                      parasitics of the top                   finish
``rsq_bank.spef``, ``rsq_cal.spef``   parasitics of the partitions            finish
``rsq_top_func.sdc``                  constraints in functional mode          hand-off SDC
``rsq_top_shift.sdc``                 constraints in scan shift               hand-off SDC
====================================  ======================================  ============

Each timing view is written in an OpenROAD session with only its own corner
loaded, because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses at chip level. Neither clock port has
a driving cell in the views, since the model would add the cell's delay to
every arc. The insertion delay of the block's clock tree is in the views as
the clock pins' clock_tree_path arcs. Each level has one SPEF for every
corner, because the platform has one set of extraction rules.

The constraint files hold literal values in ps and fF and use plain SDC
commands only. OpenSTA writes them from the project's constraints of each
mode, and a second session reads each file back alone and must find the
same slack at every endpoint of the synthesized netlist. ``scan_en`` is held
by case analysis, at 0 in functional mode and at 1 in scan shift. The port
delays count from the clock edge at the block's clock pin. Sign-off counts
the same shares from the mean clock arrival at the port registers
(section 8). That arrival differs by corner and is known only once the block
is routed, and chip timing takes it from the timing views.

Only the constraints have been built so far. ``make abstract-rsq_top`` and
``make handoff`` have not run, because the views wait for a top that passes
sign-off.
