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

![Routed top level, run 199: the spine above the five partitions, drawn as their abstracts](runs/rsq_top_final_199.png)

## Status

The slice is **not signed off**. Both partitions pass sign-off on the
current RTL. The top passed through detailed route, GDS and a whole
`signoff run` on the RTL before the hub's receive head stage (the first
full pass, recorded in `runs/first_full_pass.rst`); with that stage it
reaches global route and stops there on an overflow of 1,019, above the
stage's stop at 1,000 (run 212, `runs/top_spine.rst`, section 16).

- `rsq_bank` (run 210) and `rsq_cal` (run 211), rebuilt from an empty build
  folder by `make signoff` on commit `965bb0f`: `SIGNOFF PASS`, 27 checks
  each (bank-so13: +8.1 ps setup, +5.1 ps hold at FF, the figures of run
  196 to the last digit; cal-so12: +19.5 ps, +7.5 ps). Runs 196 and 197 of
  the first full pass gave +8.1 ps and +5.1 ps, and +23.7 ps and +8.0 ps.
- `rsq_top` (run 199, flow of commit `4960eca`, on the partitions' views), top-so2 on
  commit `212c1d0`: `SIGNOFF FAIL rsq_top (not signed off): 18 passed;
  failed: routing, power, drc, lvs, corners, parasitics, levels, record;
  open: ir, slack, clocks, electrical`. The eight failed checks failed only
  on pending rows that asked for them to stay open; those rows are removed,
  and those checks have nothing failing under them (0 router violations, no
  open or short, no DRC marker outside the rules that stock blocks break,
  the GDS traced to every pin). The open checks are the top's misses:
  setup -460.1 ps at SS on 1,358 of 22,653 endpoints and hold -137.9 ps at
  FF on 6,857; 10,202 pins over the 320 ps slew limit at SS; port skew
  111.2 ps against 56.8 ps; and static drop of 4.09% on VDD and 4.63% on
  VSS against 2%.

The IR drop at the top is two gaps in its grid, at the edges of the
partition row: the band of port buffers under the partitions had no VDD
strap with vias (90 `PDN-0110` warnings), and the first row above each
partition a VSS rail on the halo's edge without a via. The power grid
stage now closes both (commit `78155ff`). On placed databases the flow's
own drop analysis (placement parasitics, an input activity of 0.2, the
partitions' power left out: an estimate) read 1.90% on VDD and 3.24% on
VSS with the old grid (run 199's placement, worst points in the band and
at 186.84 um) and 0.92% and 0.98% with the new one (run 207's placement,
worst points in the hub). Run 207, which also carries the batch repair
probe below, is the first top with it; its detailed route was at 219
markers after fourteen passes when this commit was made and ends with the
session, so the fix has no sign-off figure yet.

The top's setup misses are wires. The hub gathers each bank's receive data
and broadcasts the write data to four banks over up to 450 um of the spine
in one cycle each, and at the foot of the spine those wires run on M2 to M4
with 180 ps to 270 ps between buffers. Runs 202 to 209 (`runs/top_spine.rst`,
section 15) tried the levers that the flow has: the top's scan chains now
follow a Hilbert curve over the die (scan wire 37.3 mm to 27.9 mm, links
over 20 um from 356 to 77, no setup gain at global route); the top's clock
nets may now run east on M4 as well, whose resistance per micron is M5's
(global-route hold from -94.1 ps to -58.8 ps, overflow 842 to 534, on the
same tree). A batch repair at global route on the routed wires, with every
unchanged cell locked, halves the slew misses (3,333 to 1,896 pins), but
the route of the changed nets undoes its setup gain (-348.4 ps before,
-405.8 ps after, run 206; -428.3 ps and -487.0 ps, run 207), so it is not
in the flow; routed again in full after the repair, run 206's database read
-325.9 ps and a TNS of -19,217 ps, with the overflow at 1,403 (run 208),
and two rounds of repair and whole route on run 207's tree took it from
-428.3 ps to -325.3 ps and its TNS from -49,425 ps to -18,062 ps (run 209).
The worst paths stay near -320 ps: they need a register stage on the hub's
gather or write broadcast in the RTL, which the freeze allows with these
reports. The gather now has that stage: the hub registers each bank's
receive head at its input (Top level micro-architecture, section 2.7), and
the first top with it (run 212) placed at +8.3 ps and left an overflow of
1,019 at global route, all of it at the foot of the spine above the
calendar, where the receive wires now run to the copies beside the hub's
select; the stage stopped there, before the repair rounds that now follow
the top's global route. Timed on that route, it read -475.0 ps of setup
with a TNS of -167,906 ps, against -428.3 ps and -49,425 ps for run 207
without the stage, so the stage as placed does not pay yet: the copies
are to be placed near their banks next, so that the stage splits the wire. Flat timing across the three final netlists, with every
net annotated, reads -535.3 ps of setup and -139.3 ps of hold at SS, 75 ps
worse than on the partitions' views, most of it on partition outputs that
drive long top nets (section 3.1 of the first full pass record).

The RTL is frozen at the tree of commit `0853d6b`, which every run of the
first full pass used, with the outline that it reached (Specification,
section 7.4): rsq_bank 114.048 x 181.440 um (20,693 um2), rsq_cal 76.032 x
181.440 um (13,795 um2), rsq_top 571.104 x 308.880 um (176,403 um2). The
first full pass called for no RTL change; where the repaired top still
misses on a path that the RTL sets (the core reset's one-cycle fanout, the
hub's gather and write broadcast), the change will cite that report. The
hub's receive head stage is such a change, for run 199's -460.1 ps at SS at
sign-off and -535.3 ps flat. It adds one cycle to the plane credit loop and
to the idle latency (22 cycles against 48), and the top synthesizes to
26,501 cells with it.

The function passes every sign-off check that the RTL can be given alone:
lock, design, bench (16 of 16 items), coverage and mutants pass in the
command that CI runs (`signoff run signoff/rsq_top.toml --only
lock,design,bench,coverage,mutants`), and each partition's own mutant draw
meets its bars. Packet order survives output holds of any length up to
2^15 - 1,024 cycles (DR-15). `make top-lint`, `bank-lint` and `cal-lint`
pass, with each waiver's reason in its `.vlt` file.

The partitions' figures come from runs 210 and 211 and their sign-off
runs, made by `make signoff` on commit `965bb0f`, and from runs 196 and 197
of the first full pass; the top's from run 199 (flow of commit `4960eca`)
and top-so2, and from runs 202 to 209 with the flows that
`runs/top_spine.rst`, section 15, names, and from run 212 (section 16).
The function figures come from the bench run on the RTL with the receive
head stage (commit `e7ed9c4`), except where a row names another. The CI command passed on a clean checkout of commit `545525d`. The
layout figures are the runs of `runs/runs.rst`, with their records:
`runs/first_full_pass.rst` (the first full pass of every level),
`runs/partitions_rebuilt.rst` (runs 160 to 162, 165, 168, 190 to 197, 210 and 211),
`runs/partitions_fourth_pass.rst`, `runs/partitions_third_pass.rst`,
`runs/partitions_routed.rst`, `runs/partitions_second_pass.rst` and
`runs/top_spine.rst` (the top, runs 144 to 212).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 880 MHz at SS, 0.63 V, 100 C, 5% OCV | rsq_bank +8.1 ps and rsq_cal +19.5 ps at sign-off, every corner and both modes; rsq_top -460.1 ps at sign-off (1,358 endpoints), -535.3 ps flat with the partitions' netlists, before the receive head stage | runs 210, 211, 199 (top-so2) |
| Hold | 8 ps uncertainty, SS and FF | rsq_bank +5.1 ps and rsq_cal +7.5 ps at FF, at sign-off; rsq_top -137.9 ps at FF (6,857 endpoints) and -126.4 ps at SS at sign-off, -139.3 ps at SS flat | runs 210, 211, 199 (top-so2) |
| LINK and PLINK loops | at most 700 ps | 655.1 ps and 684.2 ps on the calendar with the summary word, placed (typical-only macro view: estimate) | run 104 |
| 915 MHz by ECO | +4.0% on the frozen netlist | not started | |
| Sustained rate | 0.995 cells in and out per cycle | 1.000 in, 0.996 out; with T at its clamp 1.000 in, 0.998 out | bench, workload and backpressure, commit `e7ed9c4` |
| Order after output holds | order kept through any hold | kept after holds of 1,000, 2,000 and 20,000 cycles at full load, with no cell late or clamped (backpressure run with seeds 1 to 22, commit `720ff62`) | bench, backpressure, passing on the tree of commit `d799e6f` |
| Dequeue to first beat | at most 9 cycles | 9 on the RTL and 9 on the final netlists of all three levels | checks, runs 196, 197, 199 |
| Cells | about 115,000 placed | synthesized: bank 15,966 x 4, cal 26,052, top 26,501 with the receive head stage (116,417); routed logic cells: bank 25,064 x 4, cal 31,356, top 45,126 before that stage (176,738, with the tree, repair and hold buffers) | synthesis, runs 210, 211, 199 |
| SRAMs | 49 | 49 (36 fakeram_256x64, 4 fakeregfile_64x64, 9 fakeregfile_128x64) | |
| SLVT share | at most 32% of cells | bank 7.9%, cal 6.5%, top 3.2%, slice 6.5%, routed | runs 196, 197, 199 |
| Utilization | 50% bank, 52% calendar at floorplan | 50.0% and 51.9% | runs 196, 197 |
| Channel width | at most 12 um | 8.64 um to 8.66 um | run 199 |
| Coverage | 90% of lines and branches | 99.25% of lines, 98.72% of branches | commit `e7ed9c4` |
| Mutants | 26 of 30, 14 of 20 in control | top draw 27 of 30, 19 of 20 in control (survivors 3, 7, 8 and 94); bank draw 30 of 30, 18 of 20; calendar draw 26 of 30, 15 of 20 (Verification plan, section 5) | top draw on commit `e7ed9c4`, bank draw with the same memory model, calendar run 161 |
| Static IR drop | 3% per rail, 1% partitions and 2% top | rsq_bank 0.57%, rsq_cal 0.64%, rsq_top 4.09% (VDD) and 4.63% (VSS); summed 4.73% and 5.26% (typical-only memory views: estimates) | runs 210, 211, 199 (top-so2) |
| Power | no target (IR assumes 3 mW per 256x64 and 2 mW per 1R1W macro) | rsq_bank 68.5 mW, rsq_cal 71.4 mW, slice 393.5 mW at TT on the workload (estimate) | runs 210, 211, top-so2 |
| DRC and LVS | no class of error beyond a stock block's | nothing fails under drc or lvs at any level (rsq_top: 0 router violations, 201,521 markers of stock-broken rules not judged) | runs 196, 197, 199 |
| Scan | chains stitched by location, flushed | every chain of every level flushes: 8 in rsq_bank, 8 in rsq_cal, 44 at the top ports (37,028 flops) | runs 196, 197, 199 |
| Spine height | set by the top's worst cut (DR-10) | 120 um; the top routes in detail with 0 violations after ten global route rounds that leave 534 to 926 of overflow; with the receive head stage the foot of the spine leaves 1,019 | runs 199, 202 to 207, 212 |

## Closed and open

Closed: the specification (`doc/`), the message and pipeline models (`make
model`), the RTL of every level at full size, frozen with its outline
(Specification, section 7.4), review cases 1 to 6 (DR-14 to DR-18), the
testbench with thirteen runs, coverage and mutants at their bars (each
partition's own draw too), constraints per level and mode, every level
through synthesis, placement, clock tree, global and detailed route and
GDS on the RTL of the first full pass, a whole `signoff run` of every
level in both modes at every corner (the partitions pass it, again on the
current RTL in runs 210 and 211), the partitions' views from their routed
databases, the top's detailed route with no violation and its merged GDS,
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

- `rsq_top` timing: -460.1 ps of setup and -137.9 ps of hold at sign-off
  (run 199), -535.3 ps and -139.3 ps flat. The setup misses are the hub's
  gather and write broadcast over the spine and the read return, on wires
  that the route leaves at 180 ps to 270 ps a segment; the repair at global
  route does not survive the route of its changed nets (run 206). The hold
  misses are skew between the read return's and the output stage's gated
  clock branches on the routed clock nets. Two rounds of repair, each
  followed by a whole global route, reach -325.3 ps (TNS -18,062 ps, run
  209) and no further; the worst paths need a register stage on the hub's
  gather or write broadcast in the RTL, which the freeze allows with these
  reports, and the repair with a whole route after it is the next form of
  the global route stage. The gather's stage is in the RTL, and the repair
  rounds now follow the top's global route (`flow/repair_route.tcl`, not
  yet run on a top). With the stage the top's global route overflows
  1,019 at the foot of the spine above the calendar, above the stage's
  stop at 1,000 (run 212), so the top is not yet routed on the current RTL;
  the write broadcast has no stage.
- `rsq_top` electrical and clocks: 10,202 slew misses (halved by the
  repair at global route), port skew 111.2 ps against 56.8 ps, and the
  clock slew of five counter registers at TT.
- `rsq_top` IR drop: the grid fix of commit `78155ff` is not yet measured
  by sign-off; no top with it has been routed in detail to its end (run
  207 was stopped in detailed route, run 212 at global route).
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
- Mutants 3, 7 and 8 survive the top's draw and 94 its control draw,
  94 and 104 the bank's, and 1, 19 and 23 (and control 91, 96, 99, 104 and
  109) the calendar's, with the reasons in the Verification plan, section
  5.
- The top's hand-off views other than its constraints. `make
  abstract-rsq_top` writes its LEF and one Liberty view per corner from the
  routed database, and `make handoff` gathers them with the GDS, netlists,
  SPEF and constraints, but neither has run, since the top is not yet
  routed on the current RTL.
- `make signoff` as one command from a clean checkout, and the 915 MHz
  timing ECO.
- The merge window is a change of the architecture that no review has read
  yet (Design review, DR-15).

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
| `make bench` | builds the testbench with Verilator and runs every run |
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
