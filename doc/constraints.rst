.. ---------------------------------------------------------------------------
.. constraints.rst
.. Timing constraints, synthesis settings and scan chains
.. ---------------------------------------------------------------------------

===========
Constraints
===========

1 Design
========

Each level has one SDC body and one small file per mode that sets the clock
periods and the value of ``scan_en`` before it sources the body. Sign-off
reads the mode files. The place-and-route flow reads the functional file with
the environment variable ``SCAN_EN_FREE`` set, which leaves ``scan_en`` free
(section 4). All times are in ps and all loads in fF. The files are listed in
this table.

=====================  ====================================================
File                   Use
=====================  ====================================================
rsq_bank_func.sdc      bank partition, functional mode
rsq_bank_shift.sdc     bank partition, scan shift
rsq_bank.sdc           bank body: clock, derates, mode, port budgets
rsq_cal_func.sdc       calendar partition, functional mode
rsq_cal_shift.sdc      calendar partition, scan shift
rsq_cal.sdc            calendar body
rsq_top_func.sdc       top level, functional mode
rsq_top_shift.sdc      top level, scan shift
rsq_top.sdc            top body: both clocks, derates, mode, port budgets
=====================  ====================================================

The synthesis script is flow/synth.tcl (section 7), and the scan scripts are
flow/scan_swap.tcl and flow/scan_stitch.tcl (section 8).

2 Clocks
========

Both clocks are created on their ports. ``clk_axi`` is divided from ``clk``
outside the slice, and it is created on its own port with rising edges at
time 0 and on every second edge of ``clk``, so paths between the two clocks
are timed as ordinary synchronous paths. The partitions have ``clk`` only. The
clocks are given in this table.

=======  =========  ==========  ==========  ===========  ===========
Clock    Levels     Functional  Scan shift  Setup        Hold
                                            uncertainty  uncertainty
=======  =========  ==========  ==========  ===========  ===========
clk      all        1136        10000       34.1         8
clk_axi  rsq_top    2272        10000       68.2         8
=======  =========  ==========  ==========  ===========  ===========

Setup uncertainty is 3% of the period, rounded up to the next 0.1 ps, so that
it never falls below the specification's figure. In scan shift that gives
300 ps for both clocks. The ``clk_axi`` waveform is {0 1136} in functional
mode and {0 5000} in scan shift.

3 Derates
=========

Cells and nets are derated by 0.95 early and 1.05 late. The fakeram and
fakeregfile macros have a typical view only, and their cell delays take 0.90
early and 1.10 late. The top has no macro of its own and sets only the first
pair. A macro's access time of 218 ps is therefore timed as 239.8 ps at SS.

4 Modes and case analysis
=========================

``scan_en`` is held at 0 in the functional SDC and at 1 in the scan-shift SDC
by ``set_case_analysis``. Capture is timed in functional mode. No other pin or
port is held, and ``rst_n`` and ``rst_axi_n`` are timed in both modes.

The flow sets ``SCAN_EN_FREE`` before it reads the functional SDC. The case
analysis is then left out, so the shift paths from each flop's QN to the next
SI are timed and repaired for hold in placement and after the clock tree. In
that case ``scan_en`` gets a multicycle path of four core cycles (-setup 4,
-hold 3), because it changes only between shift and capture at the shift rate.
At the top the path is given per capture clock, as two ``clk_axi`` cycles
(-setup 2, -hold 1 -end) for the AXI registers. A single -hold 3 counts
launch cycles of ``clk`` and asked 3.4 ns of hold at the ``clk_axi``
registers.
Sign-off never sets the variable and never sees the multicycle path.

Note that OpenSTA passes no clock edge through an ICG whose SE is held at 1.
In scan shift the registers behind clock gates are therefore untimed in a
plain OpenSTA session, while sign-off times them.

5 Port budgets
==============

5.1 Rules
---------

Every budget counts from the mean clock arrival at the registers. The SDC
sources /opt/signoff/sdc.tcl and takes the clock words from
``at_mean_arrival``, which gives ``-clock`` alone before the clock tree and
adds a reference pin after it. Each input and output gets ``-max`` at the
budget and ``-min`` at 0. Every input, the clocks included, is driven by
BUFx4_ASAP7_75t_R (pin Y), and every output is loaded with 10 fF. In scan
shift every port keeps its functional share of the 10 ns period.

5.2 Top level
-------------

The top budgets are given in this table. The shares of the plane, packet,
ingress bus and AXI4-Lite ports are the specification's. Those of
``rst_axi_n``, ``rst_n``, ``time_now`` and the scan ports are chosen for this
slice, with the reasons below the table.

===========  ===============================================  ========  =======  ========  ========
Interface    Ports                                            Clock     Share    880 MHz   915 MHz
===========  ===============================================  ========  =======  ========  ========
Plane        ``planeN_data``, ``planeN_valid``,               clk       55%      624.8     601.1
             ``planeN_credit``
Packet       ``pkt_*``                                        clk       40%      454.4     437.2
Ingress bus  ``ibus_in_*``, ``ibus_out_*``                    clk       45%      511.2     491.8
AXI4-Lite    ``axi_*``, ``rst_axi_n``                         clk_axi   45%      1022.4    983.6
Reset        ``rst_n``                                        clk       50%      568.0     546.5
Time base    ``time_now``                                     clk       30%      340.8     327.9
Scan         ``scan_en``, ``scan_in``, ``scan_out``           clk       20%      227.2     218.6
===========  ===============================================  ========  =======  ========  ========

``rst_axi_n`` comes from the chip's reset controller on ``clk_axi`` and only
reaches the AXI4-Lite slave, so it takes the share of the AXI4-Lite port.
``rst_n`` is registered at its pin before it fans out over the die, so the
slice needs little of the cycle before that register, and the chip keeps
half the cycle to bring one reset to eight slices. ``time_now`` runs
unregistered from its pin to u_cal, and the top keeps 35% of the cycle for
that route (section 5.3). It also feeds the hub's window compare in the top
(Top level micro-architecture, section 2.5), which registers its result. The
scan ports are used at the 100 MHz shift rate, where 20% is 2 ns for the
tester, and the top keeps the rest for the route from its pins to the far
partitions.

5.3 Partitions
--------------

Every partition input goes straight into a register and every output comes
straight from one. A partition's budget is therefore the top's share of the
cycle, and the partition keeps the rest for its edge register and its own wire
to the pin. The top's side of an input holds a register's clock-to-output and
a wire, while its side of an output holds a wire and the hub logic, so outputs
get the larger share. The budgets are given in this table, in ps.

=========  ======  ========  ========  ==================  ==================
Direction  Share   880 MHz   915 MHz   Partition, 880 MHz  Partition, 915 MHz
=========  ======  ========  ========  ==================  ==================
Inputs     65%     738.4     710.4     363.5               349.7
Outputs    80%     908.8     874.3     193.1               185.8
=========  ======  ========  ========  ==================  ==================

The last two columns are what the partition keeps, less the setup
uncertainty. For the ports that reach the top's pins, the top's share holds
the outside share of section 5.2 and the top's own wire, as this table gives.

=================================  =========  =======  =========
Partition ports                    Direction  Outside  Top wire
                                                       and logic
=================================  =========  =======  =========
``plane_data``, ``plane_valid``    in         55%      10%
``plane_credit``                   out        55%      25%
``time_now`` (rsq_cal)             in         30%      35%
``scan_en``, ``scan_in``           in         20%      45%
``scan_out``                       out        20%      60%
=================================  =========  =======  =========

All other ports face the hub, the read crossbar, the registers or a tie cell
(``bank_id``), and the whole share is the top's. ``rst_n`` comes from the
top's port register.

The spine shares are set by the farthest bank pin, about 270 um by Manhattan
distance from the centre of the hub (Specification, section 9.2). A buffered
LVT wire at SS took about 0.7 ps per um in a trial placement with the
platform's wire parasitics, and 1 ps per um is allowed for detours and RVT
buffers. The tightest crossing is the merge: ``rx_valid`` of the far bank
through the round-robin choice and the 576-bit select into the hub's
``wr_data`` register. Its top side is given in this table.

==================================================  ======
Part of the merge path, far bank                    ps
==================================================  ======
wire, 270 um at 1 ps per um                         270
hub logic at synthesis, 12 gate levels              400
select fanout over the hub after placement          100
setup of the hub register                           20
Sum                                                 790
Top share of an output, 80% at 880 MHz              908.8
Top share of an output, 80% at 915 MHz              874.3
==================================================  ======

By this estimate the merge path keeps about 85 ps at 915 MHz for the clock
skew between the levels. If the placed timing takes that away, the far-bank
register stage of the Specification, section 9.2, takes the path out of the
cycle. Every other hub path has less logic behind the wire. A path from a hub
register to a bank input needs about 60 ps of clock-to-output and 270 ps of
wire, far inside 738.4 ps.

On the partition's side, an output needs the clock-to-output and the inverter
on QN (about 80 ps), a port buffer and the wire to the pin, about 140 ps of
the 193.1 ps. An input needs an input buffer, about 40 um of wire to the edge
register and its setup, about 80 ps of the 363.5 ps. The rest covers the clock
skew between the levels and the hold buffers.

Partition inputs have ``-min 0``, so every partition repairs hold on its own
side for an arrival at the mean clock edge. The top's shortest path to a
partition pin is a register's clock-to-output and a wire, which arrives later,
so the top needs no hold repair at partition inputs. This costs hold buffers on
the wide inputs (``wr_data``, ``plane_data``) inside each bank.

The sign-off configuration of each partition must hold these budgets as
``[[timing.port]]`` entries (``input_pct`` of [0, 65] and ``output_pct`` of
[0, 80]), with the driver and load of section 5.1. The top's configuration
needs the same for ``rst_n``, ``rst_axi_n``, ``time_now`` and the scan ports,
and for every port in scan shift, since the specification's entries cover the
functional mode only.

6 Exceptions
============

The only exception in sign-off is the case analysis on ``scan_en`` (section
4). No path is false, and there is no multicycle path, clock group or
maximum delay, because every crossing is synchronous and both resets are
synchronous to their clocks. The flow alone adds the multicycle path on
``scan_en`` of section 4.

7 Synthesis
===========

7.1 Flow
--------

flow/synth.tcl synthesises one level, named by ``LEVEL``, into
``$BUILD/<level>/synth/<level>.v`` and writes ``stat.txt`` beside it. The
make targets are ``synth-rsq_bank``, ``synth-rsq_cal`` and ``synth-rsq_top``.
Each level reads its own uncompressed copy of the SS Liberty files of LVT,
RVT and SLVT under ``$BUILD/<level>/synth/lib``. The settings are given by
stage in this table.

==============  ===================================================================
Stage           Setting
==============  ===================================================================
Read            Liberty of all cells and macros as black boxes, RTL by read_slang
                with assertions ignored. The top reads rsq_bank and rsq_cal as
                black boxes with the ports of their RTL.
Generic         ``synth -flatten -noabc``, with the Kogge-Stone carry tree in place
                of the kit's full-adder cells, which are slow at SS.
Register names  ``splitnets`` and ``rename -wire`` on every flip-flop before mapping,
                for the equivalence checks.
Flip-flops      DFFHQNx1 in LVT. DFFHQx4, the negative-edge and the asynchronous
                flops have no scan twin and are barred, so such a register in
                the RTL stops synthesis.
Logic           ABC with a delay target of 450 ps over the 12 SS Liberty files,
                BUFx2 as driver and 3.9 fF as load. The platform's small cells
                (``*x1p*``, ``*xp*``), SDF, ICG and DFFHQx4 are barred.
Ties            one tie cell for each constant pin, and a buffer on each port
                that another port or a constant drives.
==============  ===================================================================

Every file in rtl/ is read at every level, and slang elaborates only the
level's own hierarchy, so a file that does not parse stops all three.

7.2 Delay target
----------------

ABC takes every register output and every partition pin as arriving at
time 0. The latest of them in the slice is a far bank's output at the hub,
which arrives after the bank's clock-to-output and 270 um of wire. The target
is derived from the 915 MHz period, so that synthesis leaves the ECO its room,
as this table gives.

==================================================  ======
Part of the 915 MHz period                          ps
==================================================  ======
period                                              1093
setup uncertainty                                   -33
far bank's clock-to-output and 270 um of wire       -370
setup of the capturing register                     -20
fanout trees, detours and skew after placement      -220
ABC delay target                                    450
==================================================  ======

A macro output (240 ps with its derate) arrives earlier than that and is
covered too. ABC also picks the threshold voltage of each gate. Gates on
paths that meet the target with room stay RVT or LVT, and only the paths near
it take SLVT. The script stops with an error if SLVT cells exceed 32% of the
standard cells of a level.

7.3 Report
----------

``stat.txt`` opens with the figures in this table, followed by the cell table
of ``stat -liberty``.

===============  ==================================================
Figure           Meaning
===============  ==================================================
cells            every instance, macros and partitions included
logic_cells      cells less buffers and tie cells
cells_allowed    1.5 times the specification's planned cells
flops            DFFHQN flip-flops, before the scan swap
clock_gates      ICG cells
macros           fakeram and fakeregfile instances
partitions       rsq_bank and rsq_cal instances (top only)
buffers          BUF cells
lvt_cells        standard cells of each threshold voltage
rvt_cells
slvt_cells
slvt_share_pct   SLVT cells over all standard cells, percent
area_um2         total area, with macros
cell_area_um2    standard-cell area
macro_area_um2   macro area
===============  ==================================================

8 Scan
======

8.1 Swap
--------

flow/scan_swap.tcl runs in the floorplan stage, before any placement. It
replaces every DFFHQNx<n> of any threshold voltage by SDFHx<n> of the same
one, under the same instance name, with CLK, D and QN on their nets and SE on
``scan_en``. SI stays open until the stitch. A flip-flop of any other kind
stops the flow. The clock gates already have SE on ``scan_en`` in the RTL.

8.2 Stitch
----------

flow/scan_stitch.tcl runs after global placement and before the clock tree.
The chains of each level are given in this table.

========  ======  ============================  ==================
Level     Chains  Ports                         Clock domains
========  ======  ============================  ==================
rsq_bank  8       ``scan_in[7:0]``,             clk
                  ``scan_out[7:0]``
rsq_cal   8       ``scan_in[7:0]``,             clk
                  ``scan_out[7:0]``
rsq_top   4       ``scan_in[43:40]``,           clk, clk_axi
                  ``scan_out[43:40]``
========  ======  ============================  ==================

The top's ``scan_in[31:0]`` and ``scan_out[31:0]`` are wired in the RTL to the
banks, eight to each in instance order, and bits 39 to 32 to u_cal.

Each flip-flop's clock is traced back through clock gates to its port, and a
chain never holds two domains, so no lockup latch is needed. Each domain takes
one chain, and each further chain goes to the domain whose chains are then
longest. Within a domain the flip-flops of a partition are ordered as a
serpentine over bands of eight rows, and those of the top, which stand
sparse over the spine, along a Hilbert curve over the die, which keeps
neighbours close in both directions. The order is cut into chains whose
lengths differ by one at most. Each chain starts at the end nearer its ``scan_in`` pin. A chain
never ends on a synchronizer (an instance whose name holds ``sync``), whose
first stage would then drive the scan output. The last flip-flop drives
``scan_out`` in place of the RTL's tie cell, either on the port itself or on
the input of an output buffer, and the tie cell is removed.

SDFH has only QN, so each flip-flop inverts the shifted data. A chain of odd
length delivers its input inverted at ``scan_out``.

8.3 Chain report
----------------

The stitch writes ``$BUILD/<level>/scan/chains.txt`` for the scan shift
simulation. It holds one row per chain with the columns of this table,
followed by each chain's flip-flops in shift order, scan input first, under a
line ``chain <port>``. Names are those of the netlist, without the escape
character.

==========  =====================================================
Column      Meaning
==========  =====================================================
chain       index of the chain's ``scan_in`` and ``scan_out`` bit
clock       clock port of the chain's domain
scan_in     input port
scan_out    output port
length      flip-flops in the chain
inverting   yes when the length is odd
wire_um     Manhattan length from flip-flop to flip-flop
first last  first and last flip-flop
==========  =====================================================
