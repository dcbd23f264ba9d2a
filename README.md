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

The slice is **not signed off**. The bank passes `signoff run` on the
current RTL, and so does the calendar with the late queue. The top is
laid out on the current views up to its global route only, where its
timing is far from met.

The calendar's walk places a late cell at the read position, ahead of
every cell of the bucket at the walk time that has not left, and releases
it under that bucket's due test (DR-29, Calendar partition datasheet,
section 3.5). Late cells wait in a queue of 16 entries in filing-time
order, and the merge stalls while 11 or more wait (DR-32, DR-33). The core
reset is held for three cycles after the last low sample of `rst_n` from
any power-up state (DR-34). The tests late_between, late_insert,
late_sort and late_place, and power_up, fail on the RTL of commit
`b2c9c08` and pass on the current RTL in the sign-off bench.

- `rsq_bank` (run 247, which repeats run 238 stage for stage) passes
  sign-off with the current RTL around it: `SIGNOFF PASS`, 27 checks
  with `--record` (bank-so21) and 28 with every figure compared with
  `runs/signoff.csv` (bank-so22): +8.1 ps setup, +5.1 ps hold at FF,
  66.8 mW on the top's workload, static drop 0.43% on VDD and 0.56% on
  VSS.
- `rsq_cal` (run 248, RTL of commit `e4835f3`, flow of commit
  `90f3b8f`) passes sign-off with the bench of commit `e30abd8`:
  `SIGNOFF PASS`, 27 checks with `--record` (cal-so23) and 28 with every figure compared
  with `runs/signoff.csv` (cal-so24, record 74 of 74): +14.5
  ps setup, +1.1 ps hold, 72.9 mW on the top's workload, static drop 0.83%
  on VDD and 0.79% on VSS, worst at HT 1's supply pin. Its draw catches 26
  of 30 and 15 of 20. cal-so21, on the same layout with the calendar's
  bench list still without the late tests, failed the draw alone (25 of
  30), and late_place was written for its survivors in the queue. Placed,
  its LINK and PLINK loops read 644.8 ps and 580.5 ps.
- `rsq_top` (run 249, RTL of commit `fbd1251`, on the views of runs 247
  and 248) is placed (+11.7 ps), has its clock tree (-10.5 ps) and is
  globally routed with 356 of overflow at -293.2 ps setup and -124.9 ps
  hold, with 2,640 pins over the 320 ps slew limit, because the top is
  not repaired on its global-route wires. Its detailed route was not
  started. Its die is 578.880 x 308.880 um. The last routed top is run
  223, on the partitions' views of commit `badf59a`, which misses setup by
  375.7 ps and hold by 96.9 ps at sign-off (top-so4a); its database was
  lost with an earlier machine.

The top's setup misses on run 223 are the core reset's wire buffers (one
BUFx16f takes 436 ps into u_bank3's `rst_n`), the output stage's count
through BUFx2 fanout buffers on up to 63.5 fF, and hold on the scan paths
from the write copies into the output stage and on the head copies'
capture of the banks' `rx_data`; on run 235 the hub's select into
`hub_wr_data`, launched 148 ps after its capture register is clocked.
The route ECO stage (`flow/route_eco.tcl` with `flow/clock_trim.tcl`,
`runs/top_route_eco.rst`) answers these on the routed wires. The top's
static drop is 0.45% on VDD and 1.28% on VSS on run 223 (top-so4a).
Flat timing across the three final netlists of run 199 read 75 ps worse
than on the partitions' views. On run 249's global route the worst path
runs from a head copy in the hub to `far_found`, with 157 ps of clock skew
against it and the head copy's scan flop driving 38.5 fF at 508 ps of
slew (`runs/late_queue.rst`, section 5).

The RTL function passes every sign-off check that the RTL can be given
alone: lock, design, bench (twelve runs), coverage and mutants pass in
the command that CI runs (`signoff run signoff/rsq_top.toml --only
lock,design,bench,coverage,mutants`; all five pass in the CI runs on
clean checkouts of commit `e30abd8`, which holds the current RTL and
tests, and of commit `785188c`, which adds the layout records, with the top's draw at 26 of 30 and 19 of 20 and the same
survivors as before), and `make top-lint`, `bank-lint` and
`cal-lint` pass, with each waiver's reason in its `.vlt` file. `make
model` and `make model-bug` pass on the current RTL's rules (Protocol
models). The partitions take their width from their cell area
(Floorplan, section 2.1). The bank is 114.048 x 181.440 um, as at the RTL
freeze (Specification, section 7.4). The calendar is 83.808 x 181.440 um
on the current RTL, against 76.032 um of width at the freeze, and the top
placed on the current views is 578.880 x 308.880 um, against 571.104 x
308.880 um at the freeze.

The bank's figures come from run 247 with bank-so21 and bank-so22, the
calendar's from run 248 with cal-so23 and cal-so24 (`runs/late_queue.rst`, RTL of
commit `e4835f3` with the tests of commit `e30abd8`), and the top's on the
current RTL from run 249 (RTL of commit `fbd1251`), all with the flow of
commit `90f3b8f`. The top's routed figures come from run 223 and top-so4 (RTL of commit
`3d6c9c7`, flow of commit `dfade10`), from runs 228 and 235 and probe
236 (`runs/top_route_eco.rst`), from run 217 with top-so3a and top-so3b,
and from run 199 with top-so2. The function figures come from the CI
run named above. The layout figures are the runs of `runs/runs.rst`, with
their records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 880 MHz at SS, 0.63 V, 100 C, 5% OCV | rsq_bank +8.1 ps and rsq_cal +14.5 ps at sign-off, every corner and both modes; rsq_top -293.2 ps at global route on the current views, not routed; -375.7 ps at sign-off on the partitions' views of commit `badf59a` (764 of 32,006 endpoints, output setup -167.3 ps); -460.1 ps at sign-off and -535.3 ps flat on the RTL before the receive head stage | runs 247 (bank-so21), 248 (cal-so23), 249, 223 (top-so4a), 199 (top-so2) |
| Hold | 8 ps uncertainty, SS and FF | rsq_bank +5.1 ps and rsq_cal +1.1 ps at sign-off; rsq_top -124.9 ps at global route on the current views; -96.9 ps at SS (653 endpoints) and -84.6 ps at FF (2,427 endpoints) at sign-off on the partitions' views of commit `badf59a`; -137.9 ps at FF on the RTL before the receive head stage | runs 247, 248, 249, 223 (top-so4a), 199 (top-so2) |
| LINK and PLINK loops | at most 700 ps | 644.8 ps and 580.5 ps placed on the current RTL, with both selects kept as nets; 633.5 ps and 547.4 ps before the late queue (typical-only macro view: estimates) | run 248, probe 244 |
| 915 MHz by ECO | +4.0% on the frozen netlist | not started | |
| Sustained rate | 0.995 cells in and out per cycle | 1.000 in, 0.996 out; with T at its clamp 1.000 in, 0.998 out, and 1.000 in, 0.996 out or more with senders that stamp whenever their queue of eight has room (0.997 or more before the write stage); bursts of 16 to 56 equal stamps every 16 cycles at the clamp 1.000 in, 0.997 out or more; plane delays that drift by up to 6 cycles a cell with MARGIN 1 to 8 and short windows 1.000 in, 0.998 out or more | bench, commit `3d6c9c7` (commit `9693310` before the write stage, clamp bursts on commit `fbd1251`) |
| Order after output holds | order kept through any hold | kept, with no cell late, after holds of 1,000, 2,000 and 20,000 cycles at full load, holds that fill the buffer (slot_hold), holds with one plane idle (idle_plane), holds over 2^15 cycles in total (hold_total), the offset switch after a hold (offset_walk) and with a later head merged first (offset_guard), heads held at the window's edge (window_edge), a held merge that resumes (hold_resume) and holds longer than two windows (hold_window); a cell whose delay raises T is not late (delay_rise, raise_order), also at a window edge (window_raise), and a fresh cell merged after a slot hold adds no hold to the waiting heads' delays (hold_jump); late cells of a packet leave in order ahead of cells that wait for a raised T, while the walk holds its bucket and while it holds none (raise_walk, late_pair, late_both, late_order, late_run), also when filed between late cells that wait, with up to 16 waiting and the merge stalled, and late cells that wait together leave in stamp order (late_between, late_insert, late_sort, late_place, DR-33) | bench, commit `9693310`; the late cases in the CI run named under Status |
| Dequeue to first beat | at most 9 cycles | 9 on the RTL and 9 on the final netlists of all three levels | checks, runs 196, 197, 199 |
| Cells | about 115,000 placed | synthesized: bank 15,966 x 4, cal 31,625, top 31,764 (127,253); routed logic cells of the first full pass: bank 25,064 x 4, cal 31,356, top 45,126 (176,738, with the tree, repair and hold buffers) | synthesis (bank-so21, cal-so23, run 249), runs 210, 211, 199 |
| SRAMs | 49 | 49 (36 fakeram_256x64, 4 fakeregfile_64x64, 9 fakeregfile_128x64) | |
| SLVT share | at most 32% of cells | bank 7.9%, cal 6.5%, top 3.2%, slice 6.5%, routed | runs 196, 197, 199 |
| Utilization | 50% bank, 52% calendar at floorplan | 50.0% and 51.9% | runs 196, 197 |
| Channel width | at most 12 um | 8.64 um to 8.66 um | run 199 |
| Coverage | 90% of lines and branches | 99.72% of lines, 99.50% of branches | CI run on commit `e30abd8` |
| Mutants | 26 of 30, 14 of 20 in control | top draw 26 of 30, 19 of 20 in control (survivors 3, 6, 7 and 27, control 94); bank draw 30 of 30, 18 of 20 (survivors 94 and 104); calendar draw 26 of 30 (one more proved equivalent) and 15 of 20 (survivors 1, 11, 23 and 27, control 92, 99, 101, 104 and 109) | top draw in the CI run on commit `e30abd8`, bank-so21, cal-so23 |
| Static IR drop | 3% per rail, 1% partitions and 2% top | rsq_bank 0.43% (VDD) and 0.56% (VSS), rsq_cal 0.83% (VDD) and 0.79% (VSS), rsq_top 0.45% (VDD) and 1.28% (VSS) on the partitions' views of commit `badf59a` (typical-only memory views: estimates) | runs 247 (bank-so21), 248 (cal-so23), 223 (top-so4a) |
| Power | no target (IR assumes 3 mW per 256x64 and 2 mW per 1R1W macro) | rsq_bank 66.8 mW and rsq_cal 72.9 mW; slice 396 mW at TT on the workload before DR-24 to DR-27 (estimates) | runs 247, 248 (cal-so23), 217 (top-so3a) |
| DRC and LVS | no class of error beyond a stock block's | nothing fails under drc or lvs at any level (rsq_top: 0 router violations, 216,882 markers in 15 stock-broken rules not judged, on 360 of 1,798 windows) | runs 196, 197, 223 (top-so4b) |
| Scan | chains stitched by location, flushed | every chain of every level flushes: 8 in rsq_bank, 8 in rsq_cal, 44 at the top ports (37,028 flops) | runs 196, 197, 199 |
| Spine height | set by the top's worst cut (DR-10) | 120 um; the top routes in detail with 0 violations after ten global route rounds that leave 343 to 951 of overflow; with the write stage's copies 70 um up the spine 343, and 984 to 19,040 with them lower | runs 199, 202 to 207, 212, 217, 220 to 225 |

## Closed and open

Closed:

- The specification (`doc/`) and its review (Design review), including
  the reviews of the late chain and of the late queue, which repair
  DR-29, DR-32 and DR-33, and the message and pipeline models on the
  current rules (`make model`, `make
  model-bug`, Protocol models).
- The RTL of every level at full size, frozen with its outline, and every
  repair of the review from DR-14 to DR-34, each with a bench test that
  failed before it, except late_order, which was written after the late
  chain's head insert and has not been run on an earlier RTL.
- The testbench with twelve runs of one or more tests each, coverage and
  mutants at their bars (each partition's own draw too), lint of every
  level, and the four-state simulation.
- Constraints per level and mode, and the top's hand-off constraints of
  both modes with literal values (`make handoff-sdc`).
- Both partitions laid out to GDS on the current RTL and passing a whole
  `signoff run` in both modes at every corner (bank-so21 and bank-so22,
  cal-so23 and cal-so24), with their views built from their routed
  databases. The
  calendar's grid has strap pairs of its own at the row ends that lie
  far from a strap (Floorplan, section 5.4).
- The top through synthesis, placement, clock tree, global and detailed
  route and GDS on the partitions' earlier views (runs 199, 217 and 223),
  with no router violation, its write stage (DR-28) and its static drop
  under 2% with the grid fix (top-so3a and top-so4a).
- The project's own checks on the final netlists of all three levels
  (scan flush, flat timing, outline figures, dequeue latency), each
  written and seen to fail on its bad case.

Open:

- `rsq_top` is laid out on the current RTL and views only to its global
  route (run 249: -293.2 ps setup, -124.9 ps hold, 356 of overflow, 2,640
  pins over the slew limit), because it has no repair on its global-route
  wires and its timing is far from met there, and it has no sign-off
  pass. Its last sign-off (top-so4a and top-so4b, run 223, on the
  partitions' views of commit `badf59a`) passes size, structure,
  crossings, grid, power, macros, parasitics, corners, exceptions,
  constrained, sdc, ir, routing, lvs and drc, and fails slack (setup
  -375.7 ps, hold -96.9 ps at SS and -84.6 ps at FF), electrical (3,697
  pins over the 320 ps slew limit), placement (13 cells more than 30 um
  from a tap, which the place stage's tap repair of commit `a693909`
  answers), clocks (port skew 120.6 ps against 56.8 ps) and levels (the
  partitions' sign-off then predated the top's RTL). The rows of
  `signoff/pending` give each figure.
- The top's route ECO stage (`flow/route_eco.tcl`,
  `runs/top_route_eco.rst`) has run only up to its detailed route (probe
  236 on run 235: -46.6 ps and +8.0 ps before the reroute, with every new
  wire timed as zero length, EST-0027, and the port registers within 19.6
  ps of their mean at SS). Its whole reroute, about 2.5 h on run 235's
  size, has not run. The top's global route did not repeat between runs
  228 and 235 (-308.0 ps against -398.2 ps), and the cause is not traced;
  run 249 reads -293.2 ps on its own views.
  A buffered tree of its own for the core reset is not built.
- The late queue's limits, found by the review and by late_sort: while
  11 or more late cells wait the merge stalls without stopping R, so the
  heads at the planes age and the cells merged after the stall raise T,
  up to its clamp in a long run of late cells, and during an output hold
  that falls in such a stall the heads age until the walk lag stops R. At
  T's clamp, late cells that arrive in falling stamp order take the
  release cycle with each insert ahead of the head, so they can fill the
  queue and stall the merge although the bucket at w is due. No test
  places a cell beside a release while all 16 entries are valid, which
  the stall rules out.
- The review did not build cases for a WINDOW of 1, nor for a long stall
  from a guard after an offset switch combined with cells filed far ahead
  of the walk.
- Two flow settings live in top-only files while their home is a shared
  stage script, which the partitions' stamps hold: the tap repair of the
  rows cut at the keep-outs (`flow/lift.tcl`) and the route ECO stage's
  copy of the layers and adjustments of `flow/global_route.tcl`. Runs 238
  and 243 kept the shared scripts as they were, so that the bank repeated
  runs 218 and 233. Likewise the row-end straps (`flow/pdn_edges.tcl`)
  run for the calendar only, so that the bank's signed-off layout stands,
  though the bank's rows end up to 4.27 um past their last strap at three
  edges (its drop is 0.43% and 0.56%).
- Flat timing reads setup 75 ps worse than the partitions' views on the
  same wires (u_bank3's `rx_valid`: 1,046.3 ps against 1,339.6 ps flat);
  the cause is not traced.
- The banks' spine pins spread over 100 um took 61% off the top's
  overflow (run 156) but are not in the flow: the bank with them missed
  by 12.6 ps on a read-data output at sign-off (bank-so10).
- The partitions' route ECO round: its reroute of the bank left 223
  markers (run 99) and that of the calendar 846 at 60% of its first
  iteration (run 135); the finish stage mends small setup misses by
  threshold swaps on the routed wires instead.
- Mutants 3, 6, 7 and 27 survive the top's draw and 94 its control draw,
  94 and 104 the bank's control draw, and 1, 11, 23 and 27 (control 92,
  99, 101, 104 and 109) the calendar's, each with its reason in the
  Verification plan, section 5. Survivor 11 of the calendar's draw (a
  time write of the late queue sent eight entries away) and survivor 101
  of its control draw (a cell placed at one entry in a release cycle
  dropped) are in the late queue and need a test that places a cell at
  every entry in a release cycle. Survivor 6 of the top's draw
  (the constant 29 read as 28 in the bitmap's `INDEX(i) < limit_index`) is
  proved equivalent by a Yosys equivalence check of the bitmap's outputs.
  Survivor 27 of the top's draw holds bit 12 of the difference in the walk's due test at 1,
  where the compare reads only the sign bit; it is argued equivalent, not
  proved. The others have no proof.
- The top's hand-off views other than its constraints (`make
  abstract-rsq_top`, `make handoff`), which wait for a top that passes
  sign-off.
- The clamp of T is S - 208 = 304 cycles (DR-26), so the tolerated plane
  skew is 304 cycles (345 ns), below the 368 of DR-22 and the "about 512"
  that the bucket count alone would give.
- `make signoff` as one command from a clean checkout, and the 915 MHz
  timing ECO.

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
