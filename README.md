# Myeik-RSQ egress resequencing slice

Myeik-RSQ is the egress cell resequencing and reassembly slice of a
switch-fabric interface chip, in ASAP7. Cells sprayed over four fabric
planes arrive out of order on four 128-bit plane ports. Each bank partition
checks a cell's CRC-32, codes it with SEC-DED and stores it, a calendar puts
the cells back in timestamp order behind an adaptive threshold, and
reassembly rebuilds packets for 256 source and priority contexts and sends
them on one 512-bit valid/ready port. The top level, `rsq_top`, holds four
bank partitions (`rsq_bank`, 10 macros each), one calendar partition
(`rsq_cal`, 9 macros), the merge hub, the read path, the ingress slice's
640-bit bus pipeline and the AXI4-Lite registers: 49 SRAMs in all. The slice
is closed at 880 MHz and is to be raised to 915 MHz by timing ECO.

![Routed top level, run 223: the spine above the five partitions, drawn as their abstracts](runs/rsq_top_final_223.png)

## Status

The slice is **not signed off**. The calendar's RTL was repaired for
order through slot holds, where R stands from the first held cycle and the
threshold's windows count the steps of R (DR-24 and DR-25), and for the
sustained rate, with more room below the stall at the clamp and a wait
after a raise of T that blocks only the later buckets (DR-26 and DR-27,
`runs/clamp_room_raise_wait.rst`). Both partitions are laid out again on
this RTL and pass sign-off on it, the top's write stage included, which
their benches read (bank-so17 and cal-so16, on GDS files that are now
written with fixed record times). The top holds every bank's write for one
cycle in a copy between the hub and the bank (DR-28, Top level
micro-architecture, section 2.8). With the copies over their banks' pins,
70 um up the spine, it is routed in detail with no violation on the
RTL before DR-29 to DR-31 and the partitions' views (run 223), but misses setup by
375.7 ps and hold by 96.9 ps at sign-off. The top now has a repair stage
on its routed wires (`flow/route_eco.tcl` with `flow/clock_trim.tcl`,
`runs/top_route_eco.rst`): leaf splits of slow clock nets, a trim of the
port registers' clock arrivals, slew and hold repair, sizing and
repeaters on long wires, then a global route of every net and a detailed
route of the whole top. Every level was rebuilt from synthesis in an
empty build folder (runs 233 to 235): both partitions repeated their
layouts and sign-off figures exactly, and the top repeated its placement
and clock tree but not its global route (-398.2 ps against run 228's
-308.0 ps). The top's route ECO stage with its whole detailed route has
not run yet (probe 236 ran its steps up to the detailed route on run
235), so the top has no new sign-off result. The review of the
calendar's and hub's changed architecture found three faults, DR-29 to
DR-31, each with a bench run that failed on the RTL. The calendar's RTL
is now repaired for DR-30 (the raise test at a window edge) and DR-31 (R
no longer follows a cell while an earlier head waits), and its walk
releases a bucket only while it is due at the current T (DR-29), but the
DR-29 case still fails. These repairs postdate every layout and sign-off
result below: the partitions' results are those of the RTL and bench of
commit `badf59a`. The repaired calendar is laid out to its global route
(run 237: +19.0 ps, no overflow, LINK loop 621.9 ps at placement), and
is to be routed and signed off again.

- `rsq_bank` (run 218, rebuilt as run 233) passes sign-off on the RTL
  and bench of commit `badf59a`: `SIGNOFF PASS`, 27 checks, with its figures
  recorded (bank-so17, repeated by bank-so18 and bank-so19: +8.1 ps setup,
  +5.1 ps hold at FF, 66.8 mW on the top's workload; static drop 0.44% on
  VDD and 0.57% on VSS in bank-so15 on the same layout).
- `rsq_cal` (run 219, rebuilt as run 234) passes sign-off on the RTL
  and bench of commit `badf59a`, before the repairs of DR-29 to DR-31: `SIGNOFF PASS`, 27 checks, with its figures
  recorded (cal-so16, repeated by cal-so17 and cal-so18: +18.0 ps setup,
  +7.7 ps hold at FF, 71.6 mW; static drop 0.79% on VDD and 0.91% on VSS
  in cal-so15 on the same layout).
- `rsq_top` (run 223, `runs/write_stage.rst`) is laid out to its GDS on
  the RTL before DR-29 to DR-31 and the views of runs 218 and 219:
  placed at +2.3 ps,
  clock tree at -10.0 ps, global route at -257.0 ps with 343 of overflow
  (765 on run 220 without the write stage), detailed route with no
  violation, and -375.7 ps of setup (TNS -93,642 ps) and -96.9 ps of
  hold at the finish stage. Its sign-off checks (top-so4, two runs of
  `--only`) are given under Closed and open. The write copies' paths are
  not among the worst: the core reset into u_bank3 and u_bank2 and the
  output stage's count into `pkt_data` are, on wires and fanout buffers
  that no repair after global route resizes.
- `rsq_top` run 228 (`runs/top_route_eco.rst`) on the same RTL and views,
  at eight threads in every stage: placed at -7.5 ps with the cut rows'
  taps, clock tree at -2.5 ps, global route at -308.0 ps with 375 of
  overflow, detailed route with no violation in 1 h 55 min, and -471.0 ps
  of setup and -132.0 ps of hold on its extracted wires before the route
  ECO stage. The stage's fifth run on it rerouted 12,952 nets and met
  98,711 router markers at 70% of its first detailed iteration, and was
  stopped there with no database written.
- `rsq_top` run 235 (`runs/top_route_eco.rst`, section 8) on the same RTL
  and views, at eight threads: placed at -7.5 ps and clock tree at -2.5 ps
  as run 228, global route at -398.2 ps (TNS -92,466 ps) with 376 of
  overflow, its worst path the hub's select into `hub_wr_data[155]`,
  launched 148 ps after its capture register is clocked; detailed route
  with no violation in 1 h 30 min (30.7 GB peak), and -495.3 ps of setup
  (TNS -153,897 ps) and -137.9 ps of hold on its extracted wires before
  the route ECO stage. The stage's steps before its detailed route ran
  on it as probe 236 (section 10 of the record); the stage itself has not
  run.
- `rsq_top` runs 220 to 222 and 224 to 226 on the same views: without the
  stage (run 220) the global route overflowed 765 times at -797.1 ps;
  copies midway or 40 um up overflowed 19,040, 1,339, 984 and 1,130
  times; the top's repair rounds on run 223's global route (probe 226)
  reached -238.6 ps but hold -134.6 ps and 608 of overflow.
- `rsq_top` run 217, on the RTL before DR-24 to DR-27, was routed to its
  GDS with -578.2 ps of setup and -100.7 ps of hold. On earlier RTL a whole
  `signoff run` of the top (run 199, top-so2) failed with setup -460.1 ps
  at SS, hold -137.9 ps at FF, 10,202 pins over the 320 ps slew limit,
  port skew 111.2 ps against 56.8 ps, and static drop of 4.09% on VDD and
  4.63% on VSS against 2%.

The top's setup misses were the write broadcast, which the hub sent over
up to 450 um of the spine in one cycle (-578.2 ps on run 217). With the
register stage of DR-28 and the copies over their banks' pins, no write
path is among the worst of run 223. Its misses are the core reset's wire
buffers (one BUFx16f takes 436 ps into u_bank3's `rst_n`), the output
stage's count through BUFx2 fanout buffers on up to 63.5 fF, and hold on
the scan paths from the write copies into the output stage and on the head
copies' capture of the banks' `rx_data`. Resizing four buffers of the
count's tree on the routed database, with the parasitics held, took its
path from -368.9 ps to -105.5 ps (run record, section 6). The top's
static drop, once two gaps in its grid were closed (commit `78155ff`), is
0.45% on VDD and 1.28% on VSS on run 223, under the top's 2% (top-so4a).
Flat timing across the three final netlists of run
199 read -535.3 ps of setup and -139.3 ps of hold at SS, 75 ps worse than
on the partitions' views.

The RTL function is frozen with the outline of the Specification, section
7.4 (rsq_bank 114.048 x 181.440 um, rsq_cal 76.032 x 181.440 um, rsq_top
571.104 x 308.880 um); the repairs change neither outline nor pins other
than the calendar partition's new input `ins_hold`. The function passes
every sign-off check that the RTL can be given alone: lock, design, bench
(16 of 16 items, twelve runs), coverage and mutants pass in the command
that CI runs (`signoff run signoff/rsq_top.toml --only
lock,design,bench,coverage,mutants`; all five in the CI run named below,
on the repaired calendar RTL). `make top-lint`,
`bank-lint` and `cal-lint` pass, with each waiver's reason in its `.vlt`
file.

The bank's figures come from run 218 (commit `9693310`, flow of commit
`3a39023`) with bank-so15 and bank-so17, the calendar's from run 219
(commit `9693310`) with cal-so15 and cal-so16; bank-so17 and cal-so16 ran
on commit `03537e2` (the RTL of commit `3d6c9c7` and GDS written again
with fixed record times from the same DEF). Runs 233 to 235, bank-so18
and cal-so17 ran on commit `8f98e84` (the same RTL and flow through
detailed route), and bank-so19 and cal-so18 on commit `badf59a`, whose
bench adds raise_order to run 4. Run 228's figures come from
the RTL of commit `3d6c9c7` and the flow of commit `e0f7a65` through
detailed route (run at commit `03537e2`), and from the route ECO stage of
commit `e83641f`; the top's from run 223 and top-so4 (RTL of commit
`3d6c9c7`, flow of commit `dfade10`, whose `flow/guides.tcl` gives a
database equal byte for byte to the one of the run), from runs 220 to 222
and 224 to 227 (commits `6fe37de`, `3d6c9c7` and `ccfa79f`, with the
columns and the taps that `runs/write_stage.rst` gives), from run 217 (RTL of commit `9d0ee9d`, flow of commit `64b6f6c`) with
top-so3a and top-so3b, from run 199 (flow of commit `4960eca`) and
top-so2, and from runs 202 to 212 (`runs/top_spine.rst`, sections 15 and
16). The function figures come from the bench and the
sign-off function checks on commit `9693310`, and again on commit
`3d6c9c7` with the write stage. There three figures moved, since the
hub now chooses banks against the announce of the same cycle: the lowest
rate of the clamp room test from 0.9988 to 0.9962 cells per cycle, the
change of rate with bursts at the clamp from -0.0032 to -0.0073, and the
idle plane test's LAG_STALL from 13,716 to 13,692 cycles; the others are
equal. The CI command passed on a
clean checkout of commit `40577a1`, which holds the repaired calendar RTL;
the commits after it change documents and pictures only. The layout figures are the runs of
`runs/runs.rst`, with their records: `runs/write_stage.rst` (runs 220 to
227), `runs/partitions_hold_rate.rst` (runs
218 and 219), `runs/calendar_time_limits.rst` (runs 213 to 217), `runs/first_full_pass.rst`, `runs/partitions_rebuilt.rst`,
`runs/partitions_fourth_pass.rst`, `runs/partitions_third_pass.rst`,
`runs/partitions_routed.rst`, `runs/partitions_second_pass.rst` and
`runs/top_spine.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 880 MHz at SS, 0.63 V, 100 C, 5% OCV | rsq_bank +8.1 ps and rsq_cal +18.0 ps at sign-off on the RTL before DR-29 to DR-31, every corner and both modes; rsq_top -375.7 ps at sign-off on the RTL before DR-29 to DR-31 (764 of 32,006 endpoints, output setup -167.3 ps); -578.2 ps on the RTL before DR-24 to DR-27; -460.1 ps at sign-off and -535.3 ps flat on the RTL before the receive head stage | runs 218 (bank-so17), 219 (cal-so16), 223 (top-so4a), 217 (top-so3a), 199 (top-so2) |
| Hold | 8 ps uncertainty, SS and FF | rsq_bank +5.1 ps and rsq_cal +7.7 ps at sign-off on the RTL before DR-29 to DR-31; rsq_top -96.9 ps at SS (653 endpoints) and -84.6 ps at FF (2,427 endpoints) at sign-off on the RTL before DR-29 to DR-31; -100.7 ps at FF on the RTL before DR-24 to DR-27; -137.9 ps at FF on the RTL before the receive head stage | runs 218, 219, 223 (top-so4a), 217 (top-so3a), 199 (top-so2) |
| LINK and PLINK loops | at most 700 ps | 621.9 ps and 693.7 ps placed on the RTL with the repairs of DR-29 to DR-31; 720.3 ps and 669.2 ps placed on the signed-off layout's RTL, over the budget on LINK (typical-only macro view: estimates) | runs 237, 234 |
| 915 MHz by ECO | +4.0% on the frozen netlist | not started | |
| Sustained rate | 0.995 cells in and out per cycle | 1.000 in, 0.996 out; with T at its clamp 1.000 in, 0.998 out, and 1.000 in, 0.996 out or more with senders that stamp whenever their queue of eight has room (0.997 or more before the write stage); bursts of 16 to 56 equal stamps every 16 cycles at the clamp 1.000 in, 0.998 out or more; plane delays that drift by up to 6 cycles a cell with MARGIN 1 to 8 and short windows 1.000 in, 0.998 out or more | bench, commit `3d6c9c7` (commit `9693310` before the write stage) |
| Order after output holds | order kept through any hold | kept, with no cell late, after holds of 1,000, 2,000 and 20,000 cycles at full load, holds that fill the buffer (slot_hold), holds with one plane idle (idle_plane), holds over 2^15 cycles in total (hold_total), the offset switch after a hold (offset_walk) and with a later head merged first (offset_guard), heads held at the window's edge (window_edge), a held merge that resumes (hold_resume) and holds longer than two windows (hold_window); a cell whose delay raises T is not late (delay_rise, raise_order), also at a window edge (window_raise), and a fresh cell merged after a slot hold adds no hold to the waiting heads' delays (hold_jump); not met where a cell raises T while the walk releases its bucket and the packet's earlier cell comes later (raise_walk, DR-29) | bench, commit `9693310` (raise_order on commit `badf59a`, window_raise, hold_jump and raise_walk on commit `645c119`) |
| Dequeue to first beat | at most 9 cycles | 9 on the RTL and 9 on the final netlists of all three levels | checks, runs 196, 197, 199 |
| Cells | about 115,000 placed | synthesized: bank 15,966 x 4, cal 26,920 (27,459 with the repairs of DR-29 to DR-31), top 31,721 with the write stage (122,505; top 27,074 without it); routed logic cells before the repairs: bank 25,064 x 4, cal 31,356, top 45,126 (176,738, with the tree, repair and hold buffers) | synthesis (top: run 221, commit `3d6c9c7`), runs 210, 211, 199 |
| SRAMs | 49 | 49 (36 fakeram_256x64, 4 fakeregfile_64x64, 9 fakeregfile_128x64) | |
| SLVT share | at most 32% of cells | bank 7.9%, cal 6.5%, top 3.2%, slice 6.5%, routed | runs 196, 197, 199 |
| Utilization | 50% bank, 52% calendar at floorplan | 50.0% and 51.9% | runs 196, 197 |
| Channel width | at most 12 um | 8.64 um to 8.66 um | run 199 |
| Coverage | 90% of lines and branches | 99.50% of lines, 99.15% of branches | CI run on commit `645c119` |
| Mutants | 26 of 30, 14 of 20 in control | top draw 26 of 30, 19 of 20 in control (survivors 3, 6, 7 and 27, control 94; 27 of 30 before the repairs of DR-29 to DR-31); bank draw 30 of 30, 18 of 20 (survivors 94 and 104); calendar draw 27 of 30, 16 of 20 (survivors 1, 19 and 23, control 91, 98, 101 and 106), the same on the repaired RTL | top draw in the CI run on commit `645c119`, bank-so19, cal-so18 and the calendar's function checks on commit `cd47821`, whose RTL and bench commit `645c119` holds |
| Static IR drop | 3% per rail, 1% partitions and 2% top | rsq_bank 0.44% (VDD) and 0.57% (VSS), rsq_cal 0.79% and 0.91%, rsq_top 0.45% (VDD) and 1.28% (VSS) on the RTL before DR-29 to DR-31 (typical-only memory views: estimates) | runs 218, 219, 223 (top-so4a) |
| Power | no target (IR assumes 3 mW per 256x64 and 2 mW per 1R1W macro) | rsq_bank 68.5 mW and rsq_cal 71.6 mW on the RTL before DR-29 to DR-31; slice 396 mW at TT on the workload before DR-24 to DR-27 (estimates) | runs 218, 219, 217 (top-so3a) |
| DRC and LVS | no class of error beyond a stock block's | nothing fails under drc or lvs at any level (rsq_top: 0 router violations, 216,882 markers in 15 stock-broken rules not judged, on 360 of 1,798 windows) | runs 196, 197, 223 (top-so4b) |
| Scan | chains stitched by location, flushed | every chain of every level flushes: 8 in rsq_bank, 8 in rsq_cal, 44 at the top ports (37,028 flops) | runs 196, 197, 199 |
| Spine height | set by the top's worst cut (DR-10) | 120 um; the top routes in detail with 0 violations after ten global route rounds that leave 343 to 951 of overflow; with the write stage's copies 70 um up the spine 343, and 984 to 19,040 with them lower | runs 199, 202 to 207, 212, 217, 220 to 225 |

## Closed and open

Closed: the specification (`doc/`), its review, including the review of
the merge window, DR-19 to DR-27 and the write stage that gave DR-29 to
DR-31 (Design review, section 3), the message and pipeline models (`make
model`), the RTL of every level at full size, frozen with its outline
(Specification, section 7.4), review cases 1 to 6 (DR-14 to DR-18), the
repairs of the calendar's time limits, order after holds and lulls, rate
at the clamp, offset switch and short core resets, each with a bench test
that failed before it (DR-19 to DR-23 and `runs/calendar_time_limits.rst`),
R and the threshold's windows through slot holds, the room at the clamp
and the raise wait, each with a bench test that failed before it (DR-24
and DR-25, and DR-26 and DR-27 in `runs/clamp_room_raise_wait.rst`),
the repairs of DR-30 and DR-31 found by the review, each with a bench test
that failed before it (window_raise and hold_jump),
both partitions laid out and signed off again on that RTL (runs 218 and
219, bank-so15 and cal-so15) and signed off once more on the RTL before DR-29 to DR-31
with the write stage (bank-so17 and cal-so16), a GDS rule that follows
content and GDS records with fixed times, so that a fresh checkout keeps
a signed-off partition GDS byte for byte, rows without a tap removed at the floorplan,
the top's write stage with a hub unit bench check that failed before
it (DR-28), its copies placed over their banks' pins, where the top's
global route overflows less than without the stage (343 against 765, runs
223 and 220),
the testbench with twelve runs of one or more tests each, coverage and mutants at their bars (each
partition's own draw too), constraints per level and mode, every level
through synthesis, placement, clock tree, global and detailed route and
GDS on the RTL of the first full pass and again on the RTL before DR-29 to DR-31 (runs
218, 219 and 223), a whole `signoff run` of every
level in both modes at every corner (both partitions pass it on the
RTL before DR-29 to DR-31, runs 218 and 219), the partitions' views from their routed
databases, the top's detailed route with no violation and its merged GDS
(runs 199, 217 and 223), the top's static drop under 2% with the grid fix
(top-so3a and top-so4a),
lint of every level, the top's hand-off constraints of both modes with
literal values (`make handoff-sdc`, read back alone to the same slack at
each of 21,788 endpoints in functional mode and 1,020 in scan shift), and
the project's own checks run on the final netlists of all three levels
(scan flush, flat timing, outline figures, dequeue latency; the four-state
simulation on the RTL), each written and seen to fail on its bad case,
and coverage and mutants in CI from the freeze on. `make signoff` runs the whole sign-off of every level and the
checks. From an empty build folder it rebuilt both partitions and passed
their sign-off (runs 210 and 211, 3 h 49 min); its top part was stopped at
the floorplan on purpose, because the hub's RTL changed during the run, so
it has not yet run to its end as one command.

Open:

- `rsq_top` sign-off (run 223, on the RTL before DR-29 to DR-31). Two runs of `--only`
  on its final database and GDS, top-so4a (the logic, layout and timing
  checks) and top-so4b (drc and lvs), gave these results. Size,
  structure, crossings, grid, power, macros, parasitics, corners,
  exceptions, constrained, sdc, ir, routing, lvs and drc pass (the deck
  on 360 of the die's 1,798 windows, 6,763 s). These fail:
  - slack: setup -375.7 ps at SS (764 of 32,006 endpoints), output setup
    -167.3 ps on `ibus_out_data`, hold -96.9 ps at SS (653 endpoints) and
    -84.6 ps at FF (2,427 endpoints), and output hold -1.0 ps at FF on
    `plane0_credit`.
  - electrical: 3,697 pins over the 320 ps slew limit at SS (up to 0.993
    ns), and 4 head-copy outputs over the capacitance limit.
  - placement: 13 cells more than 30 um from a tap in their row, up to
    40.7 um, in the first rows above the partitions' halo, which the cut
    at the keep-outs leaves with few taps. The place stage now adds taps
    there (commit `a693909`), and its placement probe (run 227) reads at
    most 24.9 um, but the top has not been routed with it.
  - clocks: port skew 120.6 ps at SS against 56.8 ps (650 of 1,848 port
    registers), and clock slew 126.2 ps at TT against 60 ps on 8 head
    copies.
  - levels: the partitions' runs then (bank-so15, cal-so15) predated the
    write stage's changes to `rtl/rsq_top.sv` and `rtl/rsq_hub.sv`, which
    they read through the top's bench. Both partitions pass on the RTL
    before DR-29 to DR-31 (bank-so19, cal-so18), on GDS files written with fixed
    record times, which run 223's GDS does not hold; the top's check has
    not been run on them.
  Power of the top's own cells on the workload is 46.2 mW at TT (estimate,
  typical-only memory views).
  Gatesim, equiv, rtl, rebuilt, goals, faults and record, and the whole
  `signoff run` of the top, were not run on this layout.
- `rsq_top` timing on runs 223 and 235. No write copy's path is among
  the worst on run 223, and the worst are repair left undone at the top:
  the core reset's last wire buffer into u_bank3 (436 ps), the output
  stage's count through BUFx2 fanout buffers into `pkt_data`, slews up to
  0.99 ns, and hold on the scan paths from the write copies into the
  output stage's entries, which are clocked 201 ps later. On run 235 the
  worst is the hub's select into `hub_wr_data`, launched 148 ps after its
  capture register is clocked, over two long wires. The route ECO stage
  answers these on the routed database, but has not yet given a rerouted
  result:
  - The top's stage now removes every signal wire and routes the whole
    top again in detail from a whole global route, since on run 228 the
    route of the changed nets between the kept wires met 98,711 markers
    at 70% of its first iteration. The whole detailed route of run 235
    took 1 h 30 min, which the stage adds to the top's run.
  - Its timing before the reroute leaves out every new wire: the resizer
    has no estimate for new nets on extracted parasitics (`EST-0027`).
    On run 235 (probe 236) it read -245.4 ps after sizing, -48.0 ps after
    21 repeaters and -46.6 ps after hold repair (+8.0 ps, 1,683 delay
    cells), with 3,419 slew buffers and 13,332 changed nets.
  - The clock trim reads the routed tree. A lifted clock pin, which has no
    wire before the reroute, is now judged at the arrival of the input pin
    of the buffer it passed: on probe 236 the port registers stand within
    19.6 ps of their mean at SS and 32.5 ps at FF with three lifted
    registers at those estimates, against 56.8 ps, as timed before the
    reroute.
  - A buffered tree of its own for the core reset is not built; the
    repeaters stand in for it on the routed wires.
- Two flow settings live in top-only files while their home is a shared
  stage script, which the partitions' stamps hold: the tap repair of the
  rows cut at the keep-outs is in `flow/lift.tcl` beside the tapless-row
  removal of `flow/floorplan.tcl`, with the 25 um reach of that file's
  tapcell step, and the route ECO stage repeats the layers and layer
  adjustments of `flow/global_route.tcl`. Runs 233 and 234 kept the
  scripts as they were, to repeat runs 218 and 219. Both settings are to
  move into the shared scripts with the partitions' next layout, which
  the calendar's repairs of DR-29 to DR-31 need.
- Flat timing reads setup 75 ps worse than the partitions' views on the
  same wires. On u_bank3's `rx_valid` net the views put the hub's NAND2
  output at 1,046.3 ps and the flat netlists at 1,339.6 ps, with the same
  78.1 fF of top wire; the cause is not yet traced, and the top's sign-off,
  which times the partitions by their views, may read boundary paths too
  well.
- The banks' spine pins spread over 100 um took 61% off the top's overflow
  (run 156) but are not in the flow: the bank with them missed by 12.6 ps
  on a read-data output at sign-off (bank-so10).
- The route ECO round of the partitions: its reroute of the bank left 223
  markers (run 99) and that of the calendar 846 at 60% of its first
  iteration (run 135); the finish stage mends small setup misses by
  threshold swaps on the routed wires instead.
- Mutants 3, 6, 7 and 27 survive the top's draw on the repaired RTL and 94
  its control draw (3, 6 and 7 before the repairs of DR-29 to DR-31, and 3,
  7 and 8 on the RTL before the write stage). Survivor 27 holds bit 12 of
  the difference in the walk's new due test at 1, where the compare reads
  only the difference's sign bit, so no input can show it; the check's
  own proof did not decide it, and no other proof has been run. Survivor
  6 turns the constant 29 into 28 in the calendar bitmap's `INDEX(i) <
  limit_index`, and a Yosys equivalence check proves the bitmap's outputs
  unchanged from any state, so no input can show it (Verification plan,
  section 5). 94 and 104 survive the bank's
  draw, and 1, 19 and 23 (and control 91, 98, 101 and 106) the
  calendar's (cal-so18), each with its reason in the Verification plan,
  section 5, none with a proof. The raise_order test now catches the
  calendar's mutant 15 (bit 13 of the kept raise time read as 0). The
  analysis of the earlier draws' mutant 2 rests on the walk edge before
  the repairs and has not been redone.
- The top's hand-off views other than its constraints. `make
  abstract-rsq_top` writes its LEF and one Liberty view per corner from the
  routed database, and `make handoff` gathers them with the GDS, netlists,
  SPEF and constraints, but neither has run. The top is routed (run
  223), but its views wait for a top that passes sign-off.
- The clamp of T is now S - 208 = 304 cycles (DR-26), so the tolerated
  plane skew is 304 cycles (345 ns), below the 368 of DR-22 and the
  "about 512" that the bucket count alone would give.
- `make signoff` as one command from a clean checkout, and the 915 MHz
  timing ECO.
- DR-29, found by the review of the merge window (DR-15), the repairs
  DR-19 to DR-27 and the write stage (DR-28) (Design review, sections 1
  to 3), is open. A cell that raises T can join the bucket that the walk
  is releasing. The walk now releases its bucket only while it is due at
  the current T, so the cells in it wait for the T that the cell raises,
  but the raise_walk case still fails (LATE 6, six packets lost): the
  first cell of each packet, stamped one earlier, is merged after the
  walk has entered the later bucket, so it is late by the Interface
  datasheet, section 6.2, and joins the bucket behind the last cell.
  Passing it needs a late cell put ahead of the walk's bucket, which
  changes the rule for late cells. `make bench-review` runs it, outside
  the sign-off bench. DR-30 and DR-31 are repaired in the RTL, and their
  cases (window_raise, hold_jump) joined the sign-off bench and pass. The
  review did not build cases for a WINDOW of 1, nor for a long stall from
  a guard after an offset switch combined with cells filed far ahead of
  the walk.
- The calendar's layout and the partitions' sign-off predate the repairs
  of DR-29 to DR-31, which add 539 cells to the calendar's synthesis
  (27,459) and a registered due test to the walk's LINK select. Placed
  on that RTL (run 237), the calendar reads -0.3 ps with the LINK loop at
  621.9 ps and the PLINK loop at 693.7 ps, within the 700 ps budget, and
  +19.0 ps with no overflow after its global route's repair; the
  signed-off layout's placement (run 234, as run 219) had LINK at
  720.3 ps. The calendar is to be laid out and signed off again, and the
  top on its new views. After the repair of DR-31, THRESHOLD reads 207, 45, 8 and 8 cycles
  2,000 cycles after the four holds of hold_jump, where it read 207, 270,
  185 and 201 before, because the offset switch then files the first head
  after the fresh cell (Verification plan, section 4.5).

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
1.6 or later), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, rumur (for `make model`, installed by it), Python 3
with pytest, ImageMagick for pictures, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, read where it lies.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, `signoff` on lock, design, bench, coverage and mutants, synthesis of every level, rsq_bank through placement, `signoff --early` on every level, the floorplan check, the four-state simulation, and the failing cases of the project's own checks |
| `make bench` | builds the testbench with Verilator and runs the twelve runs that design.json lists, as the sign-off command does |
| `make model` | both Murphi models (outside CI) |
| `make synth-LEVEL`, `make place-LEVEL` | one level through synthesis or placement |
| `make cts-LEVEL`, `global-route-LEVEL`, `route-LEVEL`, `route-eco-LEVEL`, `final-LEVEL` | the later stages of a level, each from the checkpoint before it (the top's clock tree is `cts-rsq_top`) |
| `make abstract-LEVEL` | a level's LEF and its Liberty views at SS, TT and FF, one corner per session (a partition's with `ABSTRACT_STAGE=4_cts` before routing, the top's from its routed database only) |
| `make handoff-sdc`, `make handoff` | the top's constraints of both modes with literal values, read back in a session of their own; the hand-off views gathered in `build/handoff` (Integration notes, section 11) |
| `make place-rsq_top`, `cts-rsq_top`, `grt-rsq_top` | the top with the partitions as blocks, its clock tree and its global route with the congestion map |
| `make fourstate`, `make checks`, `make checks-bad` | the four-state simulation, the project's own checks on the final netlists, and their failing cases |
| `make signoff`, `make signoff-LEVEL` | every level to GDS and its whole `signoff run`, then the project's checks (outside CI) |

Give `build/` as a link to a folder under `/var/cache` to keep runs between
checkouts; a stage is redone only when its inputs' content changes. Every
run takes `THREADS` (4 unless given), and `THREADS_LEVEL` sets one level's
count; `SIGNOFF_JOBS` (and `SIGNOFF_JOBS_LEVEL`) sets the cores of each
sign-off run and `SIGNOFF_FLAGS` adds flags such as `--record`. The
partitions' part of `make -k -j3 signoff THREADS=7 THREADS_rsq_top=12
SIGNOFF_JOBS=3 SIGNOFF_JOBS_rsq_top=12` took 3 h 49 min on 15 cores.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the macros and the clock gate |
| `tb/` | top-level testbench and unit benches |
| `model/` | Python reference model and the Murphi models |
| `constraints/` | SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, partitions, micro-architecture, review, integration |
| `runs/` | run table, run records and layout pictures |
