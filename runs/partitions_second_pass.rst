.. ---------------------------------------------------------------------------
.. partitions_second_pass.rst
.. Second pass of both partitions from the current RTL
.. ---------------------------------------------------------------------------

===================================
Partitions: second pass (37 to 65)
===================================

1 Runs
======

The second pass takes both partitions from the current RTL, with the
changes that the first sign-off run of the bank called for. Every run used
four threads, the slow and fast corners and the constraints of the
functional mode, with ``scan_en`` at 0 for setup and free for hold. The
bank's RTL is that of commit ``8912fc6``. The calendar was placed once on
that RTL (runs 37, 40, 42 and 47) and then on the RTL with the merge window
(runs 54, 55, 57, 61 and 62), which changes its insert ports.

2 Power grid
============

The first sign-off run of the bank read 13.6 mV of static drop on VSS,
1.94% of the supply against the partition's share of 1.0%. The drop rose
smoothly from x = 20 um to a peak at x = 54 um along the row at
y = 55.08 um, and every other row stayed under 0.4 mV.

::

    clkbuf_leaf_128_clk_regs,VSS,M1,54.8640,55.0800,0.013568
    y=30.24 max=0.22 mV    y=55.08 max=13.57 mV    y=80.19 max=0.00 mV

That row lies in the 3.36 um gap between the first and second macro rows
of the stack. The halos leave four rows there, and their rails get no via
to the M5 straps, so the rail was fed only from its ends. The rows are now
cut across both gaps. A placement blockage over the gaps (run 38) was
rejected by ``check_placement``, because the tap and end cells had been put
into the blocked rows, so the tap cell halo is raised to 1.89 um in y
instead, which removes the rows.

With the unfed rail gone, the rest of the bank dropped at most 0.4 mV at an
M5 pitch of 2.7 um, far below the vectorless estimate that had set that
pitch. The M5 pitch is 5.4 um again, which halves the M2 to M5 via stacks.

3 Ports and scan chains
=======================

Every partition port now gets a BUFx2, as the top's ports did. The
``scan_out`` ports are driven by a tie until the chains are stitched, so
``buffer_ports`` leaves them alone, and the stitch adds their buffers.

The worst paths of the placed bank then ran from the last flop of a chain
to its ``scan_out`` port, which keeps only 20% of the cycle (193 ps) inside
the partition. In run 39 the QN of ``rd_data[142]`` drove 19 fF, most of it
wire to ``scan_out[7]``. With a buffer beside the last flop (run 44), the
path still crossed 150 um from a chain in the south bands to the north
edge.

::

    rd_data[142]$_DFF_P_/QN (SDFHx1)   cap 19.24   slew 249.86   delay 151.26
    scan_out_port_buffer_0/Y           cap 10.40   delay 120.18   slack -25.93

Each chain now runs out over every second flop of its band group and back
over the others, so that both of its ends lie near its scan input. The bank
then placed at -1.8 ps (run 45), its worst path an ``rd_data`` output. In
the calendar the pin placer had put the scan outputs 53 um west of the scan
inputs, and three of them missed setup by up to 47 ps after the clock tree
(run 47). The calendar's scan ports now stand together in the last 12 um
of its north edge, and its worst scan output came to -9.6 ps (run 55).

4 Clock tree
============

4.1 Memory clock pins
---------------------

In the first pass the memories' clock pins were taken off the tree and
joined to the leaf net of the nearest flop, which put them 40 to 46 ps after
the register mean and broke the clock slew limit at TT on four flops that
shared a leaf with a memory. Three ways were tried on the bank and the
calendar, with the figures in this table.

==================================  ======  ======  ======  =======  =======  ==========
Memory clock pin                    Run     WNS     Hold    Spread   Hold     Global
                                            (ps)    (ps)    SS (ps)  buffers  route (ps)
==================================  ======  ======  ======  =======  =======  ==========
bank, on the net above the leaf     41      -33.2   +11.4   176.8    \-       \-
bank, own buffer beside the leaf    43, 46  -4.5    +12.5   87.4     4,709    -73.7
bank, tree builder's macro tree     52      -6.6    +13.0   58.2     392      -34.0
calendar, own buffer                42      -11.9   +14.1   34.4     \-       \-
calendar, macro tree                55      -9.6    +12.8   66.9     3,650    -30.4
==================================  ======  ======  ======  =======  =======  ==========

The WNS and hold columns are after the tree's repair, and the last column
is the setup slack at the start of the global route stage, before its
repair. On the net above the leaf, the wire to a memory loaded a whole
branch and put one leaf 130 ps late. A buffer of its own beside the leaf
kept the flops balanced, but the bank's tree then needed 4,709 hold
buffers, and at the global route the memories of the bank arrived up to
141 ps after the flops that feed them at FF. On the tree builder's macro
tree the bank needed 392, and its global route started 40 ps better. The
memories now stay on the macro tree.

4.2 Write-data inputs
---------------------

The bank's worst setup paths after the global route (run 53) run from a
``wr_data`` port through two HB4xp67 delay cells into the write edge
register of a memory.

::

    wr_data[120] (in)                         1095.03
    hold10628/Y (HB4xp67_ASAP7_75t_R)   132.86  1227.89
    hold5487/Y (HB4xp67_ASAP7_75t_R)    168.31  1396.20
    input167/Y (BUFx2_ASAP7_75t_R)       58.52  1454.72
    slack (VIOLATED)                            -43.69

The input's hold counts from the mean clock arrival, which the constraints
take at one reference flop (``rx_data[112]``). At SS the edge register is
clocked 22 ps before that flop, and at FF 58 ps after it, because its clock
branch runs around the macros with more wire and fewer buffers. The hold
at FF needs one delay cell, which costs 133 ps at SS, and the second, from
the global route's hold repair, takes the rest of the 35% of the cycle that
the partition keeps for an input. The route ECO stage therefore repairs hold
with HB1xp67 and HB2xp67 only.

5 Global route
==============

A first global route of the bank with layer adjustments of 0.5 on M2, 0.4
on M3 and 0.3 above (run 49), to leave the detailed router more room, still
had overflow after 17 extra rounds and was stopped. The stage keeps 0.35 on
M2 and 0.25 above. Both partitions then routed without overflow. Repair on
global-route parasitics gave the figures in this table.

=============  ===========  ==========  ==========  ==========
Figure         Bank before  Bank after  Cal before  Cal after
=============  ===========  ==========  ==========  ==========
WNS (ps)       -34.0        -43.7       -30.4       +0.9
TNS (ps)       -2,384       -3,105      -604        0
Hold (ps)      -26.7        +5.0        -5.8        +15.0
Wire (um)      \-           342,075     \-          238,898
=============  ===========  ==========  ==========  ==========

The calendar's loops after placement were 640.5 ps (LINK) and 587.5 ps
(PLINK) on the RTL with the merge window (run 54), against a budget of
700 ps each, with the typical-only memory view (an estimate).

6 Detailed route
================

The bank routed clean in 1 h 52 min on four threads (run 58), against
2 h 40 min in the first pass, with these markers after each iteration.

::

    [INFO DRT-0199]   Number of violations = 6665.
    [INFO DRT-0199]   Number of violations = 983.
    [INFO DRT-0199]   Number of violations = 660.
    [INFO DRT-0199]   Number of violations = 33.
    [INFO DRT-0199]   Number of violations = 0.

The first iteration left 6,665 markers, against 8,653 in the first pass,
most of them end-of-line keep-outs and spacing on M2 and M3. The route has
302,542 um of wire and 260,146 vias. The calendar's first iteration left
9,255 markers (3,288 of them end-of-line keep-outs on M2), and its route was
stopped in the second iteration to take the change of section 8.

7 Route ECO and finish
======================

On extracted parasitics the routed bank read -75.7 ps of setup and
-11.6 ps of hold. The ECO stage's repair brought setup to -20.7 ps by 246
threshold-voltage swaps and 11 upsizes, and hold to +7.8 ps with 14 delay
cells, and rerouted 617 nets (run 59). Its detailed route then reported
392,358 markers at 30% of its first iteration, with warnings on nets far
from any change, and was stopped. The stage did not lock the unchanged
cells around its legalization, and why the router saw the kept wiring as
violations was not found. The bank was finished from the detailed route
without the ECO (``ROUTE_ECO=0``).

8 Clock routing layers
======================

The finished bank's tree spread from 255.0 ps to 387.9 ps at SS, against
58.2 ps of spread after the clock tree stage, and the write edge registers
of ``g_macro[4]`` were the latest sinks. The routed clock nets lay on these
layers.

========  =========
Layer     Wire (um)
========  =========
M2        3,569
M3        6,558
M4        4,523
M5        3,008
M6        119
========  =========

The tree was built and repaired with M5's resistance, but 57% of its wire
went to M2 and M3. The clock layers that the floorplan stage sets (M4 to
M6) were not in force in the global route, which runs in a session of its
own, so the global route stage now sets the clock layers to M5 and M6
itself. The calendar's global route was started again with that setting,
and the bank's route is to be redone from its global route.

9 Sign-off of the bank
======================

The finished bank (run 60) went through a whole ``signoff run
signoff/rsq_bank.toml``, which ended SIGNOFF FAIL in 15 minutes. The
picture is rsq_bank_final.png.

::

    SIGNOFF FAIL rsq_bank (not signed off): 20 passed; failed: gatesim, structure;
      open: mutants, ir, slack, clocks, electrical, record

The two failures are pending rows from the first pass whose checks now
pass: the netlist simulation, and the structure check with ``bank_id``
listed as an unread input. Their rows are removed. The other items are in
this table, against the first pass.

====================  ==================================  ==================================
Item                  First pass (run 32)                 Second pass (run 60)
====================  ==================================  ==================================
Setup, SS             -111.4 ps, 165 endpoints            -82.1 ps, 249 endpoints
Output setup, SS      -32.2 ps at ``scan_out[3]``         -14.3 ps at ``rd_data[475]``
Hold, FF              met                                 -11.6 ps, 3 memory inputs
Slew over 0.32 ns     8 pins                              4 pins (worst 0.372 ns)
Ports without buffer  84                                  0
Clock slew at TT      66.2 ps on 4 pins (limit 60)        met
Port skew at SS       met                                 58.6 ps on 13 registers (56.8)
IR drop VSS, VDD      1.94%, under 1%                     1.64%, 1.09%
Mutants               not judged                          24 of 30 (80%, at least 85%)
Detailed route        2 h 40 min                          1 h 52 min
====================  ==================================  ==================================

Routing, DRC (within the stock-block rules), LVS, equivalence, the RTL
comparison, crossings, grid, macros, power (68.5 mW) and the constraint
checks pass. The drop on VSS still peaks at y = 55.08 um, in the first stack
gap (11.5 mV at ``clkbuf_leaf_125_clk_regs``). The taller row halo had not
cut those rows, because the tap cell pass follows each macro's own halo,
which stayed at 1.08 um. The floorplan now gives the instances the taller
halo in y, and a floorplan of the bank from it has no rows across the gaps
outside the logic channel. It has not been routed. The setup and port skew
misses follow from the clock wiring of section 8, and the slew misses are
port buffers whose input wire from the pin is long. The survivors of the
mutants check are six in the SEC-DED decoder and the free list (7, 13, 17,
22, 23 and 25) and two in control (94 and 104).

10 Global route with both fixes
===============================

Runs 63 to 65 took the bank from its floorplan to global route again with
the instance halos and the clock on M5 and M6. The figures are in this
table, against runs 45, 52 and 53.

=================================  ==============  ==============
Figure                             Runs 45 to 53   Runs 63 to 65
=================================  ==============  ==============
Placed WNS, TNS (ps)               -1.8, -2.3      -21.3, -141.0
Placed hold (ps)                   +9.6            -2.4
Tree WNS, TNS (ps)                 -6.6, -13.9     -9.7, -85.3
Tree hold (ps)                     +13.0           +5.1
Hold buffers at the tree           392             16
Tree spread, SS and FF (ps)        58.2, 47.8      60.0, 34.2
Global route before repair (ps)    -34.0, -26.7    -18.5, -24.2
Global route after repair (ps)     -43.7, +5.0     -25.1, +12.6
Global route TNS after repair      -3,105 ps       -29.9 ps
=================================  ==============  ==============

The global route pairs are setup and hold. The clock's spread at FF fell
from 47.8 ps to 34.2 ps, and the global route's repair no longer stacks a
second delay cell on the write-data inputs. The detailed route of run 65 has
not been run.

11 Not done
===========

- The route ECO stage needs a working incremental route (section 7).
- The bank is to be routed in detail from run 65, and the calendar from
  its global route (run 62).
- Neither partition's abstract was written from a routed database, so the
  top still reads the first pass's views.
