.. ---------------------------------------------------------------------------
.. late_chain.rst
.. Calendar laid out with the late chain
.. ---------------------------------------------------------------------------

=====================================
Calendar laid out with the late chain
=====================================

1 Starting point
================

The build folder was lost with its machine again, so no database of runs
233 to 237 was left. The calendar's walk now places a late cell at the
read position, in a late chain that the walk reads ahead of its bucket
(DR-29, Calendar partition datasheet, section 3.5). Its RTL changed four
times in this work, and each change was laid out as far as the next one
came:

==========  ===========================================================
Commit      Change
==========  ===========================================================
ce21bd2     late chain in arrival order, resume register, SAVED source
f0c598f     a late cell filed before the chain's head goes ahead of it
            (DR-32), and the LINK select and other cell kept as nets
f83a16c     a latest filing time for the head insert test
d8ad6cb     that latest time dropped, since its compare never decided
==========  ===========================================================

The bank's RTL did not change, so run 238 rebuilt it from synthesis only
to give the top and the bank's own sign-off a database, with ``make
final-rsq_bank abstract-rsq_bank THREADS=7``. It repeats runs 218 and 233
at every stage (finish +12.04 ps, hold +5.10 ps).

2 LINK loop and kept nets
=========================

Run 239 laid out the calendar of commit ``ce21bd2``. It placed at
-2.06 ps (TNS -5.23 ps, hold +10.46 ps) and met timing after its global
route's repair (+19.04 ps, hold +15.01 ps, no overflow), but its LINK
loop read 824.4 ps at placement, against the budget of 700 ps and 621.9
ps on run 237. Its path shows the cause:

::

   239.80  239.80 v u_walk.g_link[1].u_link.u_macro/rdata_out[26]
    75.56  315.36 v _35641_/Y (AO222x2_ASAP7_75t_R)
    38.63  353.99 v _35642_/Y (AO21x1_ASAP7_75t_R)
    97.71  451.70 v _35643_/Y (AO221x1_ASAP7_75t_R)
   118.57  570.27 v _35644_/Y (AO221x1_ASAP7_75t_R)
    78.99  649.26 v _35645_/Y (AO21x2_ASAP7_75t_R)
    ...
    13.04  774.43 v u_walk.g_link[1].u_link.u_macro/raddr_in[6]

The LINK data enters the first of five gates. ABC takes every input as
arriving at time zero, so with one more source for the walk's next cell
it folded the cell choice in behind the LINK data, where the RTL meant it
to meet one AND-OR level. Commit ``f0c598f`` keeps the select and the
other cell as nets (``(* keep *)``), which ABC treats as ports. Probe 240
placed the RTL of ``ce21bd2`` with the two nets kept, in a build of its
own (``make place-rsq_cal THREADS=4``), at -6.24 ps with the LINK loop at
641.1 ps and the PLINK loop at 651.5 ps. Run 239 was stopped in its
detailed route.

3 Runs 241 to 243
=================

Run 241 laid out commit ``f0c598f`` and was stopped in its detailed route
when the head insert's compare changed. Run 242 (commit ``f83a16c``) was
stopped during its layout, because its latest-time register was found
never to decide, and run 243 lays out commit ``d8ad6cb`` with
``make final-rsq_cal abstract-rsq_cal THREADS=8``. Their figures are given
in this table, in ps. The loops go through typical-only macro views, so
they are estimates.

=============================  ===================  ===================
Stage                          Run 241              Run 243
=============================  ===================  ===================
Synthesized cells              \-                   28,097
Placed cells, area (um2)       28,136, 6,937        27,892, 6,954
Placement, WNS / TNS / hold    +0.18 / 0 / +10.42   -0.54 / -0.88 /
                                                    +9.52
LINK loop, placed              630.8                653.4
PLINK loop, placed             631.5                770.8
Clock tree, WNS / TNS / hold   -0.90 / -1.75 /      +2.80 / 0 / +11.71
                               +12.49
Global route, WNS before and   -51.83, +20.09 /     -43.11, +20.02 /
after repair / hold            +15.00               +15.06
Detailed route                 stopped              stopped, 955
                                                    violations
=============================  ===================  ===================

The PLINK loop of run 243 is over the budget by 70.8 ps. The output
walker's RTL did not change, and its path has the same shape as run 239's
LINK path: the PLINK data enters an AO222 and then four more gates. The
output walker's select is not kept, so ABC's structure there follows small
changes elsewhere in the netlist (631.5 ps on run 241). Both loops meet
the clock, with 331 ps of slack on PLINK at placement. Commit ``ff32ca5``
keeps the output walker's select and other cell as nets, as the walk's
are, and probe 244 placed it in a build of its own (``make place-rsq_cal
THREADS=6``): 28,256 cells synthesized, 28,154 placed (6,923 um2), -1.43
ps (hold +11.56 ps), with the LINK loop at 633.5 ps and the PLINK loop at
547.4 ps. Its placement is drawn in rsq_cal_place_244.png.

4 Detailed route
================

The detailed route of run 243 ran at eight threads beside the bank's
sign-off and the function checks. Its first iteration took 48 minutes
and left 9,627 violations, mostly end-of-line keep-outs (3,471) and
shorts (740) on M2. The second took 59 minutes and left 1,332, and the
third stood at 80% with 955 after 33 minutes when the run was stopped for
the end of its session. Run 219 routed the calendar with no violation in
1 h 12 min, so this route was about twice as slow at the same stage.
Runs 239 and 241 had read 1,904 and 2,266 violations at half of their
first iterations, and run 243 2,170, so the kept nets do not explain it. The
load of the machine and the larger cell count (28,097 synthesized against
26,920 for run 219) were not separated.

5 Sign-off
==========

The bank's sign-off ran on run 238 with the calendar RTL of commit
``d8ad6cb`` around it, which its bench and its rtl and gatesim checks
read (``make signoff-rsq_bank SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record``,
bank-so20). It passed all 27 checks in 53 minutes, with every figure of
``runs/signoff.csv`` unchanged, since the layout repeats run 233. Its
draw caught 30 of 30 and 18 of 20 in control (survivors 94 and 104), as
before.

The calendar's layout of the current RTL has no sign-off yet. Its
function checks ran alone on commit ``69b6dd8`` (``signoff run -j 4
signoff/rsq_cal.toml --only lock,design,bench,coverage,mutants``) and
passed: the bench, coverage at 860 of 867 lines and 364 of 371 branches,
and a draw of 26 of 30 (one more proved equivalent) and 16 of 20, whose
survivors the Verification plan, section 5, gives. Survivor 0 is in the
late chain and is not reached by any run.
