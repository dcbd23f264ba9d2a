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

The slice is **not signed off**: its top level is routed and has a GDS
(run 199), but misses setup by 460.1 ps and hold by 139.5 ps on the flow's
own extracted timing. Its first detailed route (run 189) stopped in pin
access (`[ERROR DRT-0073] No access point for u_bank2/ev_crc_drop
(rsq_bank)`): the M3 grid (9 nm + 36 nm k) and the kit's M5 grid (12 nm +
48 nm k) have no mirror axis in common, so a mirrored (MY) bank had every
M5 pin 6 nm off the top's tracks, and the kit's M5 width table has no width
between 24 nm and 120 nm to widen a wire into the pin. The floorplan stage
now lays the M5 tracks at 9 nm at every level (commit `36d9bac`), and the
floorplan check of the top finds every pin shape of every partition on the
top's tracks (1,850 of 1,850 on each bank, 229 of 229 on the calendar).
The top's detailed route then completed pin access on all 50,895
instances with no DRT-0073 and no DRT-0085 (run 199), and its passes went
from 50,850 markers, in the hub region at the foot of the spine, to 0 in
1 h 47 min at seven threads, with no unrouted net. Its finish stage wrote
the final database, netlist, parasitics and the GDS merged with the
partitions' layouts. On the extracted wires the top misses setup by
460.1 ps (TNS -143,136 ps) and hold by 139.5 ps; the hold misses are clock
skew on the routed clock nets (the output stage's `pkt_data` registers are
clocked 180 ps after the `ret_data` registers that feed them), and the
setup misses run through the reset tree, the read crossbar's return mask
and the hub's queue counts into the calendar's insert port. A first whole
`signoff run` of the top (top-so1) passed or cleared its first 18 checks,
from lock to macros, but had not reached routing, timing, power, DRC or LVS
when this commit was made, and no sign-off figure of the top exists. On that
run's global route the top read -457.0 ps of setup and -87.0 ps of hold
before repair, with 926 of overflow; with the top's fanout limit at 16
(run 198, now in the place stage, commit `f48855c`) -410.7 ps, -102.8 ps
and 833. A signal wire estimate at 1.6 times the platform's, which the
routed spine nets' capacitance called for, overflowed the global route
by 7,340 (run 200) and is not in the flow.

Both partitions are signed off with those tracks. They were rebuilt from
synthesis in an empty build folder on a new machine (runs 193 to 197,
`make final-LEVEL abstract-LEVEL THREADS=7`). The new tracks changed the
bank's placement, and its read-data output `rd_data[482]` missed setup by
24.8 ps after routing (run 193), on a 100 um wire that the congestion-only
layer assignment had put on a slow layer. The global route stage now
assigns layers by resistance as well for the bank and the top (commit
`bb2da32`), and the finish stage swaps cells one step slower on paths
within 5 ps of hold (commit `4960eca`). On the flow of commit `4960eca`
both passed a whole `signoff run --record` in both modes at every corner,
on their extracted parasitics: bank-so12 (run 196, `SIGNOFF PASS rsq_bank:
26 passed`, +8.1 ps setup, +5.1 ps hold) and cal-so11 (run 197, `SIGNOFF
PASS rsq_cal: 26 passed`, +23.7 ps, +8.0 ps). Their figures are in
`runs/signoff.csv`, written by `signoff run --record`. The calendar's
global route ran under commit `36d9bac`, whose commands for the calendar
commit `bb2da32` leaves as they were.

The function passes every sign-off check that the RTL can be given alone:
lock, design, bench (16 of 16 items), coverage and mutants pass in the
command that CI runs (`signoff run signoff/rsq_top.toml --only
lock,design,bench,coverage,mutants`), and each partition's own mutant draw
meets its bars. Packet order survives output holds of any length up to
2^15 - 1,024 cycles (DR-15). `make top-lint`, `bank-lint` and `cal-lint`
pass, with each waiver's reason in its `.vlt` file.

The top's global route no longer blocks it (DR-10). The repair buffers
that meet the 320 ps slew limit on the partitions' pins held the spine
nets' trunks in the spine's first 12 um, and 33,084 of overflow remained
after ten rounds (run 173). The place stage now lifts those buffer trees
to heights of their own over the lower 60 um of the spine
(`flow/lift.tcl`), and puts back a tree whose setup slack the lift takes
below 0 ps. The top placed the current netlist at +8.1 ps (run 185), and
its ten-round global route left 655 of overflow (run 188). The clock tree
stage now balances `clk_axi` with a chain of 23 LVT buffers, which follows
the core tree at both corners, where the HB4 delay cells left hold at
-61.3 ps at FF (run 185); after the tree setup was -15.1 ps and hold
+12.1 ps (run 187). On the global route's wires, before repair, setup was
-450.5 ps and hold -121.1 ps (run 188): the rounds that remove the overflow
detour the reset's fanout tree and the merge path of DR-11, and the same
tree routed without rounds read -133.6 ps. The global route stage's repair
ran for over two hours on the routed wires without finishing its first pass,
and run 188 was stopped in it; the stage now leaves the top unrepaired
(commit `5cfeaaf`). Runs 198 to 200 repeat the top's stages to global
route on the rebuilt partitions, with the figures above. Detailed route,
GDS and sign-off of the top are open.

The partitions' figures come from runs 196 and 197 and their sign-off runs,
made with the flow of commit `4960eca`. The function figures come from the
run of commit `760fd5d`'s tree and the bench of commit `cc65e74`, and the
bench, coverage and mutants pass on commit `0853d6b` with the read return's
select copies. The top's runs 183 to 188 were made with the flow of commit
`0ce2170` (runs 183, 184 and 186 with the place stage's variants that they
name, run 185 with the clk_axi chain of delay cells, run 188 with the clock
nets' rules taken off, which commit `721b26f` adds; commit `45f5aa9` then
rewrites the clock tree and global route scripts with the same commands).
The top's run 199 was made with the flow of commit `4960eca`, run 198 with
the fanout limit of commit `f48855c` on it, and run 200 with that limit and
the scaled wire estimate of a probe that is not in the flow.
The CI command passed on a clean checkout of commit `1942f33`. The layout figures are the runs of
`runs/runs.rst`, with their records:
`runs/partitions_rebuilt.rst` (runs 160 to 162, 165, 168 and 190 to 197),
`runs/partitions_fourth_pass.rst` (runs 138 to 143, 147 and 148),
`runs/partitions_third_pass.rst` (runs 105 to 109 and 135 to 137),
`runs/partitions_routed.rst`, `runs/partitions_second_pass.rst` and
`runs/top_spine.rst` (the top, runs 144 to 146 and 150 to 159 in sections
8 and 9, runs 163, 164, 166, 167 and 169 in section 10, runs 170 to 181 in
section 11, runs 182 to 188 in section 12, the repair probe, run 189
and the pin access probe in section 13, and runs 198 to 200 in section
14).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 880 MHz at SS, 0.63 V, 100 C, 5% OCV | rsq_bank +8.1 ps and rsq_cal +23.7 ps at sign-off, routed and extracted, every corner and both modes; rsq_top placed +5.6 ps, -13.4 ps after its clock tree, -457.0 ps on the global route's wires before repair (-410.7 ps with the fanout limit of 16), -460.1 ps routed and extracted (flow) | runs 196, 197, 199, 198 |
| Hold | 8 ps uncertainty, SS and FF | rsq_bank +5.1 ps and rsq_cal +8.0 ps at FF, at sign-off; rsq_top -139.5 ps at SS and -137.9 ps at FF, routed and extracted (flow) | runs 196, 197, 199 |
| LINK and PLINK loops | at most 700 ps | 655.1 ps and 684.2 ps on the calendar with the summary word, placed (typical-only macro view: estimate) | run 104 |
| 915 MHz by ECO | +4.0% on the frozen netlist | not started | |
| Sustained rate | 0.995 cells in and out per cycle | 1.000 in, 0.996 out; with T at its clamp 1.000 in, 0.998 out | bench, workload and backpressure, sign-off runs of runs 160 and 161 |
| Order after output holds | order kept through any hold | kept after holds of 1,000, 2,000 and 20,000 cycles at full load, with no cell late or clamped (backpressure run with seeds 1 to 22, commit `720ff62`) | bench, backpressure, passing on the tree of commit `d799e6f` |
| Dequeue to first beat | at most 9 cycles | 9 on the RTL (`make dequeue-latency-rtl`) | checks, RTL of commit `2e9e540` |
| Cells | about 115,000 placed | synthesized: bank 15,966 x 4, cal 26,052, top 24,329 (114,245); routed bank 25,287, cal 31,617 without taps and fill; placed top 34,514 (35,398 with the fanout limit of 16) | synthesis, runs 160, 161, 199, 198 |
| SRAMs | 49 | 49 (36 fakeram_256x64, 4 fakeregfile_64x64, 9 fakeregfile_128x64) | |
| SLVT share | at most 32% of cells | bank 7.6%, cal 6.7%, top 2.9%, placed (before the finish swaps) | runs 193, 194, 199 |
| Utilization | 50% bank, 52% calendar at floorplan | 52.2% and 52.3% after placement, with taps and macros | runs 141, 106 |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.7% of branches | tree of commit `760fd5d` |
| Mutants | 26 of 30, 14 of 20 in control | top draw 27 of 30, 18 of 20 in control (survivors 3, 7, 8, 91 and 94); bank draw 30 of 30, 18 of 20; calendar draw 26 of 30, 15 of 20 (Verification plan, section 5) | tree of commit `0853d6b`, runs 160 and 161 |
| Static IR drop | 3% per rail, 1% partitions and 2% top | rsq_bank 0.57%, at 68.5 mW; rsq_cal 0.64%, at 71.4 mW (typical-only memory views: estimates) | runs 196, 197, sign-off |
| DRC and LVS | no class of error beyond a stock block's | rsq_bank and rsq_cal pass both; rsq_top routed with 0 router violations | runs 196, 197, 199 |
| Spine height | set by the top's worst cut (DR-10) | 120 um; with the repair buffer trees lifted in the place stage, 926 of overflow after ten rounds on the clock tree's database (833 with the fanout limit of 16), left to the detailed router, whose first three passes left 50,850, 19,120 and 19,389 markers in the hub region (33,084 of overflow without the lift); 140 um gave no less overflow on the clock-tree views | runs 199, 198, 173, 164, 166 |

## Closed and open

Closed: the specification (`doc/`), the message and pipeline models (`make
model`), the RTL of every level at full size with the calendar's summary
word, review cases 1 to 6 (DR-14 to DR-18), the testbench with twelve runs,
coverage and mutants at their bars (each partition's own draw too),
constraints per level and mode, synthesis and placement of every level,
both partitions through clock tree, global and detailed route, GDS and a
whole `signoff run` that passes (`SIGNOFF PASS`), the partitions' views
from their routed databases, the top's placement within 5% of the period
with the repair buffer trees lifted, its clock tree, its global route
within the overflow that the detailed router takes (DR-10), its detailed
route with no violation and its merged GDS (run 199), lint of every
level, and the project's own checks (scan flush, flat timing, outline figures,
dequeue latency and the four-state simulation), each written and seen to
fail on its bad case. `make signoff` runs the whole sign-off of every level
and the checks; it has not been run as one command, and its stages have
been run one level at a time (`make final-LEVEL`, `signoff run`).

Open:

- `rsq_top` timing: -460.1 ps of setup and -139.5 ps of hold on the
  routed, extracted top (run 199, flow figures). The hold misses are clock
  skew on the routed clock nets, which the top routes without the tree's
  double-spacing rule through the hub region's congestion; the setup
  misses are slews and detours on the spine nets. The global route stage
  does not repair at the top (commit `5cfeaaf`), since that repair ran for
  over two hours and, batched, its reroute through the hub left -474.7 ps
  of setup and -536.2 ps of hold; the route ECO round is not yet run at
  the top. The stage's overflow check sums the congestion report's gcells
  (477 in run 199), which reads lower than the router's own total (926).
  No run has been made with commit `f48855c`'s place stage itself.
- The banks' spine pins spread over 100 um took 61% off the top's overflow
  (run 156) and met the merge path of DR-11 at the top (runs 164 and 166),
  but are not in the flow: the bank with them reached global route at
  -15.1 ps on a read-data output (run 162), and after its detailed route and
  threshold swaps it missed by 1.9 ps on that output (run 168), and by
  12.6 ps at sign-off, which it passed in every other check (bank-so10).
  Giving the read return 5% more of the cycle moved the decoder away from
  the memories and cost 59.8 ps (run 165), so the budget stays at 80%.
- The route ECO round: its reroute of the bank left 223 markers (run 99)
  and that of the calendar 846 at 60% of its first iteration (run 135). The
  finish stage mends small setup misses by threshold swaps on the routed
  wires instead.
- The read-data outputs of the bank are its tightest paths (+8.1 ps at
  sign-off, bank-so12), because their registers are placed up to 108 um
  from their ports; on the congestion-only layer assignment one missed by
  24.8 ps (run 193).
- Mutants 2, 7 and 8 survive the top's draw, 94 and 104 the bank's, and 1,
  19 and 23 (and control 91, 96, 99, 104 and 109) the calendar's, with the
  reasons in the Verification plan, section 5.
- Flat timing, the summed IR drop and the top's scan flush, which need the
  routed top; RTL freeze with the outline; the 915 MHz timing ECO.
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
| `make abstract-LEVEL` | a partition's LEF and its Liberty views at SS, TT and FF, one corner per session (`ABSTRACT_STAGE=4_cts` before routing) |
| `make place-rsq_top`, `cts-rsq_top`, `grt-rsq_top` | the top with the partitions as blocks, its clock tree and its global route with the congestion map |
| `make fourstate`, `make checks`, `make checks-bad` | the four-state simulation, the project's own checks on the final netlists, and their failing cases |
| `make signoff`, `make signoff-LEVEL` | every level to GDS and its whole `signoff run`, then the project's checks (outside CI) |

Give `build/` as a link to a folder under `/var/cache` to keep runs between
checkouts; a stage is redone only when its inputs' content changes.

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
