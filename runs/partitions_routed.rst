.. ---------------------------------------------------------------------------
.. partitions_routed.rst
.. Detailed route, route ECO and sign-off of both partitions
.. ---------------------------------------------------------------------------

======================================
Partitions: routed (runs 96 to 104)
======================================

1 Runs
======

These runs take the bank from its global route with the clock on M5 and M6
(run 65) to a routed, repaired and finished database, and the calendar from
its global route of run 62 to a routed database without the repair round.
Both are of the RTL of commit ``aa07b95``. The calendar was then given its
summary word (commit ``5ef6046``) and taken to global route again (runs 103
and 104). The bank's detailed route used four threads, and the calendar's
and every ECO eight. The machine ran other jobs beside them, so the run
times are longer than the routes alone would take.

2 Bank detailed route
=====================

Run 96 routed run 65 clean in eight iterations. The clock on M5 and M6
and the cut stack-gap rows left more markers after the first iteration than
run 58 did, but the route converged the same way.

=========  ========================  ========================
Iteration  Run 58 (markers)          Run 96 (markers)
=========  ========================  ========================
0          6,665                     7,313
1          983                       1,081
2          660                       639
3          33                        16
4 to 7     0                         6, 2, 2, 0
=========  ========================  ========================

The route has 304,085 um of wire and 254,554 vias, against 302,542 um and
260,146 vias in run 58, and took 2 h 28 min on four threads.

3 Route ECO
===========

The route ECO stage of run 59 extracted the routed database in the session
that then repaired and rerouted it. Extraction drops the router's patch
wires from the database in memory, and the incremental route met every one
of them as a marker (392,358 at 30% of its first iteration). The stage now
reads parasitics that ``flow/extract.tcl`` writes in a session of its own.
It also locks every cell that the repair left alone while the placer
legalizes, and it no longer counts a threshold swap as a changed pin,
because the three flavours of a cell share one pin layout.

Run 98 repeated the ECO on run 58's routed bank with these changes. Its
route left 1,650 markers after the first iteration and 113 after the
second, and it was stopped there to free memory for the calendar.

Run 99 is the ECO on run 96. The repair on extracted parasitics took the
bank from -49.6 ps of setup and +3.5 ps of hold to +0.4 ps and +9.7 ps.

::

    Routed, before repair
    worst slack max -49.63
    tns max -184.97
    worst slack min 3.53
    [INFO RSZ-0038] Inserted 16 buffers in 15 nets.
    [INFO RSZ-0051] Resized 18 instances: 1 up, 0 up match, 0 down, 17 VT
    [INFO RSZ-0032] Inserted 9 hold buffers.
    Cells locked        25147
    Nets rerouted       82

The first detailed route stopped in pin access on a scan enable pin beside
a moved cell, on a net that the repair had not touched.

::

    [ERROR DRT-1231] Pin u_plane_rx.u_queue.g_entry\[2\].entry_data\[6\]$_DFF_P_/SE does not have access point

The stage now removes the wires of such a pin's net and routes again, four
times at most. Run 99 needed one retry. Its route then ran all 64 of its
iterations and left 223 markers (139 shorts, 45 metal spacing, 33
end-of-line keep-outs), most of them on M3 at x = 19.8 um, beside the
memories' pins, where the repair's slew buffers stand. Extracted again, the
bank read -75.1 ps of setup and +6.2 ps of hold, worse than before the
round.

::

    Nets rerouted       82
    Router violations   223
    Rerouted, after repair
    worst slack max -75.11
    tns max -186.33
    worst slack min 6.15

The bank was therefore finished from run 96 as routed (run 100), and the
finish stage now takes the detailed route as it stands unless it is given
``ROUTE_ECO=1``. Why the router could not mend the markers beside the
memories was not found.

4 Bank sign-off
===============

Run 100 is the bank finished from run 96 as routed, and its whole
``signoff run`` on this tree. It ended SIGNOFF FAIL with 23 checks passed.
DRC, LVS, routing, equivalence, the netlist simulation, hold, port skew,
power (68.4 mW on the workload at TT) and the bank's own mutants (30 of 30,
18 of 20 in control) pass. The clocks check failed only because the
pending list still held its row from run 60. Setup, slew and IR drop stay
open.

::

    fail setup/func/SS: -0.04418 ns (at least 0), wr_data[82] to u_store.g_macro[1].u_sram.wd_in[18]$_DFF_P_/D; 9 of 11706 endpoints miss, by 0.1171 ns in all
    fail output_setup/func/SS: -0.010846 ns (at least 0), rd_data[491]$_DFF_P_/QN to rd_data[491]; 21 of 1112 endpoints miss, by 0.0544 ns in all
    fail slew/func/SS: 12 pins over; worst _17300_/A 0.4064 ns (at most 0.32)
    fail drop/VDD: 1.093 % (at most 1), 7.65 mV at u_free_list.u_list.u_macro (107.698, 128.4)
    fail drop/VSS: 1.0181 % (at most 1), 7.13 mV at u_free_list.u_list.u_macro (107.698, 128.4)

==========================  ===================  ===================
Figure                      Run 60               Run 100
==========================  ===================  ===================
Setup at SS                 -82.1 ps, 249 ends   -44.2 ps, 9 ends
Output setup at SS          -14.3 ps             -10.8 ps, 21 ends
Hold at FF                  -11.6 ps             met
Port skew at SS             58.6 ps (56.8)       met
Slew at SS                  4 pins, 0.372 ns     12 pins, 0.406 ns
IR drop VDD, VSS            1.09%, 1.64%         1.09%, 1.02%
Mutants                     24 of 30             30 of 30
Checks passed               20                   23
==========================  ===================  ===================

The drop on VSS in the stack gap is gone with the rows there. Both rails
now peak at the free list's 64x64 memory at the east edge. The finished
bank is in rsq_bank_final.png, and the finished calendar of run 102 in
rsq_cal_final.png.

5 Calendar detailed route
=========================

Run 97 routed the calendar's run 62 on eight threads beside the bank's
route and run 98. The three routers held about 12.5 GB each, and the
machine's memory limit stopped the calendar's in its second iteration.
Run 101 repeated it alone beside the bank. It routed clean in seven
iterations (8,948, 1,270, 768, 21, 4, 4 and 0 markers) in 2 h 34 min. Run
102 finished it as routed, without the repair round. The flow's own report
on extracted parasitics read +6.3 ps of setup and +5.8 ps of hold.

Run 102's whole ``signoff run`` was made in a checkout of commit
``aa07b95``, whose RTL the database holds, with the calendar's rows taken
out of its pending list so that each check speaks for itself. It passes
DRC, LVS, routing, IR drop (0.69% on VDD, 0.61% on VSS), power (71.2 mW),
equivalence, the RTL comparison, the netlist simulation, clocks and
crossings, and misses by little.

::

    fail output_setup/func/SS: -0.013333 ns (at least 0), u_reasm.count_array[1425]$_DFF_P_/QN to scan_out[2]; 1 of 80 endpoints miss
    fail hold/func/SS: -0.001168 ns (at least 0), scan_in[1] to u_reasm.count_array[1359]$_DFF_P_/SI; 1 of 12294 endpoints miss
    fail hold/func/FF: -0.001752 ns (at least 0), cfg_cell_limit[7] to cfg_cell_limit_q[7]$_DFF_P_/D; 1 of 12294 endpoints miss
    fail slew/func/SS: 65 pins over; worst _42678_/B 0.3267 ns (at most 0.32)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1]

The output miss is a chain end far from its port, which the chain-end rule
of section 6 removes. The calendar's own mutant draw caught 18 of 30 (60%, at least
85%) and 18 of 20 in control, with twelve survivors in reassembly and the
walk (1, 3, 16, 17, 19, 20, 21, 22 and four more), on the bench of commit
``aa07b95``. That draw has not been run on the current bench and RTL.

6 Calendar with the summary word
================================

The summary word adds 32 flip-flops and a word search to the bitmap (Calendar
partition datasheet, section 3). Run 103 took the new RTL from synthesis to
global route on the flow of commit ``5ef6046``. Its worst paths ran from the
last flop of each chain to ``scan_out``, where chain 0 ended about 100 um
from its port and took 106 ps through the port buffer.

::

    u_reasm.count_array[2202]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    68.98  435.92
    scan_out_tail_buffer_0/Y (BUFx10_ASAP7_75t_SL)                33.08  469.00
    scan_out_port_buffer_0/Y (BUFx12f_ASAP7_75t_SL)              106.39  575.39
    output external delay                                       -908.80  537.30
    slack (VIOLATED)                                                      -40.20

The out-and-back chains end near their first flop, which lies near the
scan ports only when the chain's bands do. A chain whose last flop is more
than 20 um from its ``scan_out`` now ends on the flop of its domain nearest
that port. In run 104 every chain ends 4.1 to 6.3 um from its port.
Run 104 took that flop out of the chain that held it, which changes the
chains' lengths, and the floorplan check failed a bank placed so (8 chains
of 673 to 682 flops). The flop now trades places with the old last flop,
and the bank placed by CI with the swap has chains of 680 and 681 flops.
Run 104 has not been repeated with the swap.

=================================  ==============  ==============
Figure                             Run 103         Run 104
=================================  ==============  ==============
Placed WNS, TNS (ps)               -39.0, -129.5   +3.4, 0
Placed hold (ps)                   +10.7           +10.7
Placed cells                       25,409          25,419
Tree WNS, TNS (ps)                 -57.5, -107.7   -0.1, -0.1
Tree hold (ps)                     +13.7           +13.7
Global route WNS, TNS (ps)         -40.2, -66.6    +0.8, 0
Global route hold (ps)             +14.3           +14.3
Global route overflow              0               0
=================================  ==============  ==============

The LINK and PLINK loops measure 655.1 ps and 684.2 ps at placement,
against 640.5 ps and 587.5 ps in run 54, with the typical-only view of the
memories (estimates). The PLINK cells are unchanged and were placed
further apart. The bank's chains end 42 to 111 um from their ports (run
63), so the new rule changes the bank's chains too, and the bank is to be
placed again with it.

7 Not done
==========

- The calendar of the current RTL (run 104) is to be routed in detail,
  repaired and finished. The routed calendar of section 5 is of the RTL
  before the summary word.
- The partitions' views for the top are still those of the first pass.
  They are to be written from the routed databases, one corner a session.
- The bank is to be placed again with the new chain ends.
- The calendar's own mutants (18 of 30 in run 102) need better tests.
