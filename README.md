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

![Routed bank partition, run 109](runs/rsq_bank_final.png)

## Status

The design is **not signed off**. Its function passes every sign-off
check that the RTL can be given alone: lock, design, bench (16 of 16
items), coverage and mutants pass in the command that CI runs (`signoff run
signoff/rsq_top.toml --only lock,design,bench,coverage,mutants`), and each
partition's own mutant draw meets its bars. Packet order survives output
holds of any length up to 2^15 - 1,024 cycles (DR-15).

Both partitions of the current RTL are routed clean, finished and streamed
to GDS, and each has had a whole `signoff run` in both modes at every
corner on its extracted parasitics (`runs/partitions_third_pass.rst`). The
bank (run 109) meets setup and hold at every corner, static IR drop (0.55%
on VDD), DRC, LVS, equivalence, the netlist simulation and its own mutants,
and misses only slew on 5 pins (0.349 ns against 0.32 ns, each on the one
wire from an input's buffer to a write-data register). The calendar (run
108) meets setup, IR drop, DRC, LVS and equivalence, and misses hold by
10.8 ps at SS on one endpoint, where `scan_in[3]` met its chain's first
flop with no port buffer, and slew on 21 pins of two nets of 69 and 70
loads. The flow now buffers every scan input and holds fanout to 32, so
both misses of the calendar are mended for its next pass, which is not yet
run. The route ECO round still leaves markers (846 at 60% of its first
iteration on the calendar, run 135, stopped), so the last violations are
not yet mended on a routed database.

`rsq_top` is placed with the partitions as blocks. Keeping its cells out
of the channels and of a band above the partitions' spine pins, during
global placement as well, cut its global-route overflow to 11,510 after
ten rounds (run 129, DR-10), which still blocks its detailed route, GDS and
sign-off. That placement used run 48's floorplan; the current netlist now
places from its own floorplan, at -133.4 ps on a merge-window compare path
(run 124).

The function figures come from the run of commit `760fd5d`'s tree on this
machine, and the CI command passed on a clean checkout of commit `b8a707f`.
The layout figures are the runs of `runs/runs.rst`, with their records:
`runs/partitions_third_pass.rst` (runs 105 to 109 and 135 to 137),
`runs/partitions_routed.rst` (runs 96 to 104),
`runs/partitions_second_pass.rst` (runs 37 to 65) and `runs/top_spine.rst`.
The top's placements used the partitions' views of the first pass, kept
with `make -o`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 880 MHz at SS, 0.63 V, 100 C, 5% OCV | rsq_bank routed and extracted +6.2 ps at sign-off (every corner and both modes met); rsq_cal +12.2 ps at sign-off; rsq_top placed -26.7 ps on run 48's floorplan, -133.4 ps from the current netlist's own floorplan | runs 109, 108, 123, 124 |
| Hold | 8 ps uncertainty, SS and FF | rsq_bank met at sign-off (+5.3 ps at FF); rsq_cal -10.8 ps at SS on one endpoint (`scan_in[3]`, no port buffer) | runs 109, 108 |
| LINK and PLINK loops | at most 700 ps | 655.1 ps and 684.2 ps on the calendar with the summary word, placed (typical-only macro view: estimate) | run 104 |
| 915 MHz by ECO | +4.0% on the frozen netlist | not started | |
| Sustained rate | 0.995 cells in and out per cycle | 1.000 in, 0.996 out; with T at its clamp 1.000 in, 0.998 out | bench, workload and backpressure, tree of commit `760fd5d` |
| Order after output holds | order kept through any hold | kept after holds of 1,000, 2,000 and 20,000 cycles at full load, with no cell late or clamped (backpressure run with seeds 1 to 22, commit `720ff62`) | bench, backpressure, passing on the tree of commit `d799e6f` |
| Dequeue to first beat | at most 9 cycles | 9 on the RTL (`make dequeue-latency-rtl`) | checks, RTL of commit `2e9e540` |
| Cells | about 115,000 placed | synthesized: bank 15,966 x 4, cal 26,052, top 24,216 (114,132); placed bank 18,666, cal 25,425, top 32,440 | synthesis, runs 105, 106, 123 |
| SRAMs | 49 | 49 (36 fakeram_256x64, 4 fakeregfile_64x64, 9 fakeregfile_128x64) | |
| SLVT share | at most 32% of cells | bank 7.8%, cal 6.6%, top 8.6%, placed | runs 105, 106, 48 |
| Utilization | 50% bank, 52% calendar at floorplan | 52.2% and 52.3% after placement, with taps and macros | runs 105, 106 |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.7% of branches | tree of commit `760fd5d` |
| Mutants | 26 of 30, 14 of 20 in control | top draw 27 of 30, 18 of 20 in control (survivors 2, 7, 8, 91 and 94); bank draw 30 of 30, 18 of 20; calendar draw 26 of 30, 15 of 20 (Verification plan, section 5) | tree of commit `760fd5d`, runs 109 and 108 |
| Static IR drop | 3% per rail, 1% partitions and 2% top | rsq_bank 0.55% VDD and 0.53% VSS, at 68.5 mW; rsq_cal 0.65% VDD and 0.79% VSS, at 71.3 mW (typical-only memory views: estimates) | runs 109, 108, sign-off |
| DRC and LVS | no class of error beyond a stock block's | rsq_bank and rsq_cal pass both | runs 109, 108 |
| Spine height | set by the top's worst cut (DR-10) | 120 um; after ten rounds the worst cut needs 94% of its tracks, and 11,510 of overflow remain, most west of u_cal and over the partitions | run 129 |

## Closed and open

Closed: the specification (`doc/`), the message and pipeline models (`make
model`), the RTL of every level at full size with the calendar's summary
word, review cases 1 to 6 (DR-14 to DR-18), the testbench with twelve runs,
coverage and mutants at their bars (each partition's own draw too),
constraints per level and mode, synthesis and placement of every level, the
partitions' clock trees, global routes, detailed routes and GDS of the
current RTL, a whole `signoff run` of each partition in both modes, the
partitions' views from their routed databases, and the project's own checks (scan flush,
flat timing, outline figures, dequeue latency and the four-state
simulation), each written and seen to fail on its bad case. `make signoff`
runs the whole sign-off of every level and the checks; it stops at the top,
whose route and finish stages are not written.

Open:

- `rsq_bank` (run 109): slew on 5 pins, each on the one wire from an
  input's buffers to a write-data register beside its memory.
- `rsq_cal` (run 108): hold on `scan_in[3]`, which met its first flop with
  no port buffer, and slew on 21 pins of two nets of 69 and 70 loads. The
  flow now gives each scan input a port buffer and holds fanout to 32,
  and with them the calendar reaches +20.1 ps and +15.1 ps at global
  route (run 137); it is to be routed in detail and signed off again. The
  bank's global route with them ends at -8.5 ps on one output (run 136).
- The route ECO round: its reroute of the bank left 223 markers (run 99)
  and that of the calendar 846 at 60% of its first iteration (run 135), so
  the finish takes the detailed route as it stands.
- `rsq_top`: 11,510 of global-route overflow after ten rounds (DR-10),
  4,706 of it in the first 25 um of the spine, most west of u_cal, and
  5,835 over the partitions. The data points to a wider pin pitch on the
  banks' spine edges. The current netlist places from its own floorplan
  at -133.4 ps on a merge-window compare path from a bank's `rx_data`
  (run 124), an RTL pipelining change that is not yet made. Then the
  tree against the partitions' routed views (written from runs 108 and 109,
  one corner a session), detailed route, GDS and sign-off.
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
| `make cts-LEVEL`, `global-route-LEVEL`, `route-LEVEL`, `route-eco-LEVEL`, `final-LEVEL` | the later stages of a partition, each from the checkpoint before it |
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
