.. ---------------------------------------------------------------------------
.. partitions_third_pass.rst
.. Third pass of both partitions to GDS and sign-off
.. ---------------------------------------------------------------------------

====================================================
Partitions: third pass (runs 105 to 109, 135 to 137)
====================================================

1 Runs
======

These runs take both partitions of the current RTL from synthesis to GDS
and a whole ``signoff run``: the bank with the chain ends beside their scan
ports, and the calendar with its summary word. Each ran with seven threads,
side by side, from the flow of commits ``e2228f1`` and ``8efb28e``, and
run 109 from the global route stage of commit ``350bb0a``. Runs 105
and 106 were stopped at the start of detailed route and in global route,
when the first global route of the bank showed what its repair lost in
legalization (section 3).

2 Bank's sign-off misses of run 100
===================================

The worst setup endpoints of run 100 were nine write-data inputs of the
bank. Each passed an HB4xp67 delay cell that hold repair had put at the
input port during global route, where the capture register, on the delayed
register tree, left a hold shortfall of about 3 ps at FF. The cell gave
84 ps at FF and 213 ps at SS, and drove the 11.5 fF wire to the register.

::

    1   12.2565    0.0585    0.0305    1.0960 ^ wr_data[82] (in)
    1   11.5434    0.2727    0.2135    1.3095 ^ hold10374/Y (HB4xp67_ASAP7_75t_R)
    1    0.8112    0.0227    0.0836    1.3931 ^ input700/Y (BUFx2_ASAP7_75t_R)
                                        -0.0442   slack (VIOLATED)

The same endpoint had +107 ps of hold at FF in that sign-off run. The
global route stage now steps every hold cell on a path within the setup
margin down through the smaller delay cells to a buffer, as far as hold
keeps 15 ps. Tried on run 65's global route, two cells were stepped down
and setup went from -25.1 ps to +0.4 ps, with hold at +11.0 ps.

The free list's memory (fakeregfile_64x64) is 8.36 um wide and had two VDD
straps of the core grid's 5.4 um pitch over its 18 supply bars. Its pins
read 7.65 mV of static drop, against under 4 mV anywhere else, so it gets a
macro grid of its own with M5 straps at 1.35 um: six straps of each net and
138 VDD vias over it, against two and 46.

Slew at sign-off exceeded the 0.32 ns limit on 12 pins of the bank that
had met it at global route, so repair_design keeps a margin of 20% there.

3 Global route repair in two rounds
===================================

The first global route of the bank with these changes (run 105) repaired
setup to +15.8 ps and hold to +15.0 ps, and then lost 24 ps of setup and
17 ps of hold to the legalization of the new buffers and the incremental
route.

::

    After repair
    worst slack max -8.73
    tns max -8.73
    worst slack min -2.37

The stage now runs two rounds of setup repair, hold repair and hold-cell
step-down, each followed by legalization, the incremental route and new
parasitics. The step-down takes every hold cell within the 20 ps setup
margin, not only those that fail. The table gives the global routes before
and after.

=========================  ==============  ==============  ==============
Figure                     Bank, run 105   Bank, run 107   Cal, run 108
=========================  ==============  ==============  ==============
Setup before repair, SS    -25.7 ps        -25.7 ps        -43.8 ps
Setup after repair, SS     -8.7 ps         +16.7 ps        +20.0 ps
Total negative slack       -8.7 ps         0               0
Hold after repair          -2.4 ps         +15.0 ps        +15.0 ps
Hold cells stepped down    0               6 and 1         1 and 0
Overflow                   0               0               0
Design area (um2)          10,938          10,939          7,434
=========================  ==============  ==============  ==============

4 Bank detailed route and sign-off (run 107)
============================================

Run 107 routed the bank clean in 1 h 5 min, with 7,183 markers after the
first iteration, and the finish read -17.1 ps of setup and +5.5 ps of hold
at FF. The five failing endpoints were write-data inputs again, each behind
an HB4xp67 that hold repair had put there at the clock tree stage and that
the step-down had left alone, since those paths still had more than 20 ps
of setup at global route. Each such cell drove the wire from the port to the
input buffer beside the register and lost about 35 ps of setup in detailed
route.

::

     1   11.23   55.62   28.87 1100.25 ^ wr_data[501] (in)
     1    9.50  227.98  192.56 1292.80 ^ hold9267/Y (HB4xp67_ASAP7_75t_R)
     1    0.83   21.21   77.37 1370.17 ^ input590/Y (BUFx2_ASAP7_75t_R)
                                -17.12   slack (VIOLATED)

Its whole ``signoff run`` (bank-so5) passed 24 checks, among them DRC,
LVS, routing, equivalence, the netlist simulation, hold, clocks, power
(68.5 mW) and the bank's own mutants (30 of 30, and 18 of 20 in control).
The free list's own grid took the static drop from 1.09% to 0.55% on VDD
and from 1.02% to 0.53% on VSS, and the worst point is now a clock buffer
(3.83 mV at clkbuf_leaf_5_clk), so the IR check failed only on its pending
row. Setup and slew stayed open, both at those hold cells.

::

    fail setup/func/SS: -0.010695 ns (at least 0), wr_data[501] to u_store.g_macro[7].u_sram.wd_in[53]$_DFF_P_/D; 2 of 11706 endpoints miss, by 0.0157 ns in all
    fail slew/func/SS: 5 pins over; worst u_store.g_macro[0].u_sram.wd_in[34]$_DFF_P_/D 0.3495 ns (at most 0.32)
    pass drop/VDD: 0.54743 % (at most 1), 3.83 mV at clkbuf_leaf_5_clk (31.32, 52.65)

The step-down now takes every hold cell on a path with less than 50 ps of
setup at global route, and run 109 repeats the bank from its global route
so. It stepped down 58 of 66 such cells in the first round and 3 in the
second.

5 Calendar detailed route and sign-off (run 108)
================================================

Run 108 routed the calendar clean in 2 h 33 min (9,592 markers after the
first iteration, then 1,423, 928, 42, 6, 6 and 0), and the finish read
+14.5 ps of setup and -11.8 ps of hold at SS, on one endpoint.

::

      0.00  157.56 v input external delay
     29.43  186.99 v scan_in[3] (in)
      0.00  186.99 v u_reasm.mark[87]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)

The scan input met its chain's first flop straight, with no cell between
them. buffer_ports leaves an input with no load alone, and the chain is
stitched after it, so the port kept no buffer and the repairs had no cell
to size. The path had met hold at global route, and the routed clock
tree moved its capture edge by about 27 ps. The calendar's whole ``signoff
run`` (cal-so5) passed DRC, LVS, routing, IR drop, clocks, power and the
rest of the physical checks, and missed hold on that endpoint at every
corner (-10.8 ps at SS) and slew on 21 pins.

::

    fail hold/func/SS: -0.010787 ns (at least 0), scan_in[3] to u_reasm.mark[87]$_SDFF_PN0_/SI; 1 of 12358 endpoints miss, by 0.01079 ns in all
    fail slew/func/SS: 21 pins over; worst _41245_/A2 0.3516 ns (at most 0.32), _41251_/B1 0.3514 ns (at most 0.32)

The slew misses all lie on two nets of 69 and 70 loads, each driven by
one buffer from placement (BUFx8 and BUFx10). They met the limit on the
flow's parasitics and not on sign-off's extraction, at every corner alike,
so the wire dominates. The place and global route stages now hold fanout
to 32 in the flow (not in the SDC), and scan stitching gives every scan
input with no buffer a BUFx2 at its port. On the calendar's floorplan the
port buffers left placed timing unchanged (+3.4 ps, +10.7 ps of hold).

The run's bench, coverage and mutant checks failed on the calendar's own
list of runs, which left out the upsets of the errors run. That list now
holds all twelve runs of the top bench (Verification plan, section 5). The
run also showed the pending rows for equivalence, the RTL and the netlist
simulation to be met, since the routed calendar is now of the current RTL.

6 Bank with the wider step-down (run 109)
=========================================

Run 109 repeated the bank from its global route with the step-down taking
every hold cell on a path with less than 50 ps of setup. Global route ended
at the same +16.7 ps and +15.0 ps, and detailed route took 1 h 21 min
(7,407 markers after the first iteration, then 978, 674, 30, 11, 11 and 0).
The finish read +3.2 ps of setup and +5.3 ps of hold at FF.

Its whole ``signoff run`` (bank-so6) met setup and hold at every corner in
both modes, and passed DRC, LVS, routing, IR drop, equivalence, the netlist
simulation, clocks and power. Its slack and IR checks failed only on the
pending rows of run 100, which are now removed. Slew stays open on 5 pins.
Each lies on the one wire from an input's BUFx2 and a BUFx3 from placement
to a write-data register beside its memory, and the flow's own extraction
reads the same 0.349 ns, so it is the global route's estimate of that wire
that falls short, not the extraction.

::

    fail slew/func/SS: 5 pins over; worst u_store.g_macro[0].u_sram.wd_in[34]$_DFF_P_/D 0.3493 ns (at most 0.32), u_store.g_macro[3].u_sram.wd_in[45]$_DFF_P_/D 0.341 ns (at most 0.32)

7 Route ECO on the calendar (run 135)
=====================================

The route ECO round was tried on run 108 to mend its one hold miss. On the
extracted parasitics it added one buffer for slew and two hold buffers and
rerouted 8 nets, but the detailed route of the round reported 552 markers
at 30% of its first iteration and 846 at 60%, after 23 minutes, and was
stopped. The bank's round of run 99 had ended the same way, so the round
stays off, and the next pass of the calendar takes the port buffers and
the fanout limit from placement on.

8 Partition views
=================

The LEF and the Liberty views at SS, FF and TT of both partitions were
written from runs 109 and 108, with the routed parasitics, one corner a
session. The clock-to-output of ``rd_data[0]`` at the smallest load reads
420 ps at SS, 255 ps at FF and 315 ps at TT, so the fast view does not
carry the slow corner's delays. The top has not yet been placed with them.

9 Next pass to global route (runs 136 and 137)
==============================================

Both partitions were taken again to global route with the scan input
buffers and the fanout limit of commit ``c9f9f8e``, and not routed in
detail. The calendar reached +20.1 ps of setup and +15.1 ps of hold with
no overflow. The bank's placement and tree match run 105 within a few
picoseconds, and its global route ended at -8.5 ps on one output,
``rd_data[438]``, whose register stands far from its port behind a BUFx12f
with 117 ps of wire, against +16.7 ps in run 109.

=========================  ==============  ==============
Figure                     Bank, run 136   Cal, run 137
=========================  ==============  ==============
Placed cells               18,769          25,881
Setup placed, SS           -17.0 ps        -4.9 ps
Setup after tree, SS       -11.4 ps        +0.1 ps
Setup at global route      -8.5 ps         +20.1 ps
Hold at global route       +15.0 ps        +15.1 ps
Hold cells stepped down    60 and 0        96 and 1
Overflow                   0               0
=========================  ==============  ==============

10 Not run
==========

Neither partition has a passing ``signoff run`` yet, so runs/signoff.csv
has no row. Runs 136 and 137 are not routed in detail.
