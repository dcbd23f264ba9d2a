.. ---------------------------------------------------------------------------
.. partitions_first_pass.rst
.. Clock trees, routes and sign-off of the two partitions
.. ---------------------------------------------------------------------------

==========================================
Partitions: clock trees, route and finish
==========================================

1 Runs
======

Both partitions were taken from the placements of runs 11 and 12 through
the new stages of ``mk/pnr.mk``: ``flow/cts.tcl`` (4_cts),
``flow/global_route.tcl`` (5_1_global_route), ``flow/route.tcl`` (5_route),
``flow/route_eco.tcl`` (5_2_route_eco) and ``flow/finish.tcl`` with
``flow/gds.py`` (6_final). Every stage ran with four threads. Timing is at
SS with 5% OCV, the 1.136 ns clock and the specification's uncertainty, with
``scan_en`` at 0 for setup and free for hold. The placements repeated runs
11 and 12 exactly.

2 Clock trees
=============

Each tree is built from LVT buffers (BUFx16f at the root, BUFx12 below)
with M5's wire resistance. The memories' clock pins are taken off the clock
net before the tree is built and joined to the leaf net of the nearest flop
afterwards, because the tree builder would otherwise give them a tree of
their own. The clock gates get that separate tree instead, two to five
buffers deep. The latency figures in this table are the arrival of the
rising edge at every register and memory clock pin (``4_cts.rpt``).

=========================  ==============  ==============
Figure                     rsq_bank        rsq_cal
=========================  ==============  ==============
Clock sinks                5,454           5,256
Tree cells                 1,201           1,539
Latency at SS (ps)         252.3 to 332.1  292.1 to 342.6
Mean at SS (ps)            285.6           303.1
Spread at SS (ps)          79.8            50.5
Latency at FF (ps)         149.3 to 214.9  166.9 to 204.0
Mean at FF (ps)            166.2           176.8
Spread at FF (ps)          65.5            37.1
Hold buffers               4,675           3,877
=========================  ==============  ==============

The latest sinks are the memories. In the bank they arrive 46 ps after the
register mean at SS (``u_store.g_macro[2].u_sram.u_macro/clk`` at 332.1 ps
on a leaf 28.8 um from its flop), which makes the memories' 50 ps input hold
harder still. The clock gates are reached first (96 ps in the bank and 179 ps in the
calendar at SS), so ``report_clock_skew`` reads 195 ps and 192 ps of setup
skew between a flop and a gate's enable. Hold repair needed 4,675 and 3,877
buffers. The bank's first tree stopped at the resizer's standard limit
(``RSZ-0060 Max buffer count reached`` after 4,445), because each of its
800 memory inputs needs about 50 ps of hold, so the limit is raised to 50%
of the instances.


3 Global route
==============

Both partitions routed globally on M2 to M6 without overflow, with a layer
adjustment of 0.35 on M2 and 0.25 above. The bank's last lines were these.

::

    M3              465455        210398           45.20%             0 /  0 /  0
    M5              397035        147242           37.09%             0 /  0 /  0
    Total          1860371        514993           27.68%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 341475 um

The calendar used 22.3% of its resources (M3 41.0%) for 224,298 um of wire.
Repair on global-route parasitics gave the figures in this table (ps).

=============  ===========  ==========  ==========  ==========
Figure         Bank before  Bank after  Cal before  Cal after
=============  ===========  ==========  ==========  ==========
WNS            -73.5        -65.0       -23.6       -6.9
TNS            -7,248       -1,408      -26.7       -7.4
Hold (worst)   -26.9        +3.6        -4.4        +11.7
=============  ===========  ==========  ==========  ==========

The bank's worst endpoints after repair are the write-data edge registers
(``u_store.g_macro[N].u_sram.wd_in``), fed from the ``wr_data`` ports. Each
carries a delay cell and a buffer that hold repair added, as in this path.

::

    738.40 1018.01 ^ input external delay
     18.68 1036.69 ^ wr_data[22] (in)
    212.22 1248.92 ^ hold9555/Y (HB4xp67_ASAP7_75t_R)
    127.83 1376.75 ^ hold9366/Y (BUFx2_ASAP7_75t_R)
                                -64.98   slack (VIOLATED)

The same path has 106 ps of hold slack at FF, so the delay was not needed.
With both corners in one session, the hold repair judged the setup cost of
its cells at the fast corner only, where the HB4xp67 takes 86 ps, and at
the slow corner it takes 212 ps. The setup repair had run before it.

4 Detailed route
================

The bank's detailed route ended clean after 2 h 40 min on four threads, with
this sequence of violation counts at the end of each iteration: 5,884,
1,350, 946, 35, 6, 6 and 0. It holds 300,430 um of wire and 265,165 vias.
The calendar's route ended its iterations with 9,417, 5,440 and 1,720
violations, and was stopped in its fourth, at 1,319, after 4 h 15 min, when
all runs were stopped. It left no database.

Most of the time went into the first three iterations. The grid ties the
M2 rails to the M5 straps every 2.7 um, so M3 and M4 carry a via stack at
every rail crossing, and the first iteration left 5,884 violations. The
machine ran other jobs at the same time (a load of about 15 on 15 cores).

5 Finish and extracted timing
=============================

The bank was finished from the detailed route as it stood (``ROUTE_ECO=0``),
so that sign-off could run on it the same day. Fill took 262,677 filler
cells of the three threshold flavours, since ``filler_placement`` wants
fillers for every implant (``DPL-0050 No fillers found for LVTN`` with R
alone). The GDS merge wrote 134 cells with 13 via cells, and the memories'
cells stay empty because the platform has no layout for them. Timing with
OpenRCX parasitics gave the figures in this table (ps).

=====================  ==============
Figure                 rsq_bank
=====================  ==============
WNS at SS              -96.2
TNS at SS              -3,622
Hold at SS             +7.9
Hold at FF             +8.9
Latency at SS          208.1 to 328.3
Clock skew at SS       120.2
Design area            10,761 um2
=====================  ==============

The worst path is again a write-data input, now 96 ps short through the
same kind of delay cell, and eight pins break the 320 ps slew limit, six of
them on the write-data registers and their delay cells. The round in
``flow/route_eco.tcl`` repairs on the extracted parasitics with a setup
pass after the hold pass, and re-routes only the nets whose pins changed.
Its first run stopped in setup repair on the routed database's global-route
trees (``RSZ-0074 Failed to build tree from global routes``), so its setup
passes insert no buffers. The second run resized 198 cells and added 4 hold
buffers, which took the bank from -96.2 ps (TNS -3,622 ps) to -47.4 ps
(TNS -146 ps on 10 endpoints, the worst at ``scan_out[3]``) with hold at
+10.0 ps. These figures are from the parasitics extracted before the repair,
and the re-route of the 555 changed nets was stopped in pin access, about
half an hour in, when all runs were stopped. The bank's sign-off figures
are therefore those of the first routed pass, without the ECO.

6 Layout
========

This picture is the bank's routed layout, written by ``flow/picture.py``
from ``6_final.odb``.

.. image:: rsq_bank_final.png
   :width: 60%

7 Sign-off of the bank
======================

``signoff run signoff/rsq_bank.toml`` ran on this database in both modes
and at every corner, and ended with these lines.

::

    figures: synth_cells=15957 die_area_um2=20693 core_area_um2=19435 cell_area_um2=4123
             wire_length_um=3.0032e+05 period_ns=1.136 setup_slack_ns=-0.1114
             hold_slack_ns=0.007943 timed_endpoints=25625
    SIGNOFF FAIL rsq_bank (not signed off)

Equivalence, RTL, crossings, placement, macros, grid, routing, antenna, DRC,
LVS, corners, parasitics, size, exceptions, constraints and SDC passed. The
run failed them only because their pending rows were still listed. The
bench, coverage, mutants, gate simulation, power and drop checks did not
build, because the bank's configuration lacked the model of the calendar's
memory, which the slice bench also holds. A second run of bench, coverage,
gate simulation, power and drop with the model added is in section 8.
Mutants were not run again. The misses are given by class in this table.

==============  ===================================================================
Check           Miss
==============  ===================================================================
slack           setup -111.4 ps at SS (func), 165 of 11,706 endpoints, 5.443 ns in all
slack           output setup -32.2 ps, ``scan_out[3]``
electrical      8 pins over the 0.32 ns slew limit at SS, worst 0.353 ns
electrical      84 ports meet logic without a buffer (``rst_n``, ``rx_take`` and more)
clocks          clock pin slew at TT 66.2 ps against 60 ps, 4 of 5,444 pins
structure       ``bank_id[0]`` and ``bank_id[1]`` are read by nothing
record          no row in ``runs/signoff.csv``
==============  ===================================================================

DRC ran on 46 of the die's 228 windows, and its 25,678 markers lie in 12
rules that stock blocks break too. The deck has no layout for the memories
and takes them as their LEF pins, and LVS traced metal and vias to the cell
pins, since the kit has no LVS deck.

8 Second run of the bench checks
================================

``signoff run signoff/rsq_bank.toml --only bench,gatesim,coverage,power,ir``
was run with the memory model added. The bench passed all 11 items through
the four bank copies of the slice bench (1 cell in and 0.996 out per
cycle), and coverage passed. Power passed at 67.7 mW, of which 56.9 mW is
the memories' estimate from the specification. These two checks failed.

::

    OPEN  ir           1 of 2 items passed, 824 s
            fail drop/VSS: 1.9383 % (at most 1), 13.6 mV at clkbuf_leaf_128_clk_regs (54.864, 55.08)
    fail final/test=workload: fails from seed1, seed2, seed3, ones: %Error: rsq_reasm_fifo.sv:89:
            Assertion failed in rsq_tb.dut.u_cal.u_fifo: packet FIFO overflow

The gate simulation stops at 1 ns on every run, on an assertion in the
calendar's RTL that fires from the random and all-ones starts before reset
has acted. The bank's own netlist is not the cause, since it stops the
same way on the synthesized netlist and equivalence passed. The drop on
VSS is near the middle of the logic area, under a leaf clock buffer.

9 Open points
=============

The calendar's detailed route of the run-12 netlist had not ended when this
record was written, so it has no GDS and no sign-off run yet. The calendar's
RTL has since changed (runs 22 to 24). The points that the next pass of
both partitions needs are these:

- The hold repair's delay cells on the write-data inputs must give way to
  setup, either by running ``flow/route_eco.tcl`` (the default of
  ``make final-rsq_bank``) or by a setup pass after the hold pass at the
  clock tree and global route.
- The memories' clock pins arrive 40 to 46 ps after the register mean, which
  costs hold buffers on every memory input. Hanging them one buffer level
  higher in the tree would put them near the mean.
- The partitions' ports get no buffer in placement (84 ports in the bank),
  while the top's do.
- The detailed route took 2 h 40 min on four threads. The M2-to-M5 via
  stacks of the grid and the first iteration's 5,884 violations are where
  the time goes.

9 Gate simulation after the fix
===============================

The checks of the RTL now start at the first reset, so that a register's
power-up value can't fire them. The testbench also counts power-up as a
reset that starts in the first cycle, so that the output rules of the
Interface datasheet hold from its third cycle, as they do for a later
reset. The bank's gate simulation was not run again on the routed netlist.
