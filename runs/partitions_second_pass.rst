.. ---------------------------------------------------------------------------
.. partitions_second_pass.rst
.. Second pass of both partitions from the current RTL
.. ---------------------------------------------------------------------------

===================================
Partitions: second pass (37 to 57)
===================================

1 Runs
======

The second pass takes both partitions from the current RTL, with the
changes that the first sign-off run of the bank called for. Every run used
four threads, the slow and fast corners and the constraints of the
functional mode, with ``scan_en`` at 0 for setup and free for hold. The
bank's RTL is that of commit ``8912fc6``. The calendar was placed once on
that RTL (runs 37, 40, 42 and 47) and then on the RTL with the merge window
(runs 54, 55 and 57), which changes its insert ports.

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
